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

module INVx1_ASAP7_75t_L (
    input  wire A,
    output wire Y
);

    assign Y = ~A;

endmodule

module AO22x1_ASAP7_75t_L (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule
