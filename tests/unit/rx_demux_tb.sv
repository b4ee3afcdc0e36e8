// Receive demultiplex unit test: every PMA bit lands on its lane bit one clk_q cycle later
`timescale 1ns / 1ps

module rx_demux_tb;

    reg           clk_q;
    reg  [1119:0] pma_rx_data;
    wire [1119:0] lane_words;

    rx_demux dut (
        .clk_q       (clk_q),
        .pma_rx_data (pma_rx_data),
        .lane_words  (lane_words)
    );

    initial begin
        clk_q = 1'b0;
        pma_rx_data = 1120'd0;
    end

    always #1.3176 clk_q = ~clk_q;

    integer passed = 0;
    integer failed = 0;

    initial begin
        reg [1119:0] sent;
        integer      errors;
        for (int cycle = 0; cycle < 200; cycle++) begin
            @(negedge clk_q);
            for (int word = 0; word < 35; word++)
                pma_rx_data[32 * word +: 32] = $urandom;
            if (cycle % 50 == 7)
                pma_rx_data = 1120'd1 << (cycle % 1120);
            sent = pma_rx_data;
            @(negedge clk_q);
            errors = 0;
            for (int pma_lane = 0; pma_lane < 4; pma_lane++) begin
                for (int b = 0; b < 280; b++) begin
                    if (lane_words[70 * (4 * pma_lane + b % 4) + b / 4] !== sent[280 * pma_lane + b])
                        errors = errors + 1;
                end
            end
            if (errors == 0) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL: cycle %0d: %0d lane bits differ", cycle, errors);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "rx_demux_tb failed");
        $finish;
    end

endmodule
