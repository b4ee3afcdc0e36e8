// Behavioural stand-ins of the kit cells that the RTL instantiates, for the project's own
// simulations (the sign-off bench builds its own from the Liberty functions)
module ICGx2_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(*) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

module BUFx4_ASAP7_75t_R (
    input  wire A,
    output wire Y
);

    assign Y = A;

endmodule
