// Clock select between the functional and the test clock
module clock_mux (
    input  wire select_test,
    input  wire select_test_n,
    input  wire test_clk,
    input  wire functional_clk,
    output wire clk_out
);

    // Both selects come in so that the three muxes of the block share one inverter.
    AO22x2_ASAP7_75t_R u_cell (
        .A1 (test_clk),
        .A2 (select_test),
        .B1 (functional_clk),
        .B2 (select_test_n),
        .Y  (clk_out)
    );

endmodule
