// Four-state run: after reset, with defined inputs, no output may be unknown once the
// transmit pipeline has filled. Control outputs are checked from the first ring cycles.
`timescale 1ps/1ps
module four_state_tb;

    localparam integer LINE_PS = 659;
    localparam integer FILL_CYCLES = 1200;
    localparam integer RUN_CYCLES = 2400;
    localparam integer SCAN_CHAINS = 42;

    reg          clk_line = 1'b0;
    reg          clk_ring = 1'b0;
    reg          sync_in = 1'b0;
    reg          rst_line_n = 1'b0;
    reg          rst_ring_n = 1'b0;
    reg [1119:0] pma_rx_data = {1120{1'b0}};
    reg [15:0]   ring_in = 16'd0;
    wire [1119:0] pma_tx_data;
    wire [15:0]  ring_out;
    wire [SCAN_CHAINS-1:0] scan_out;

    rsfec dut (
        .clk_line    (clk_line),
        .sync_in     (sync_in),
        .rst_line_n  (rst_line_n),
        .pma_rx_data (pma_rx_data),
        .pma_tx_data (pma_tx_data),
        .clk_ring    (clk_ring),
        .rst_ring_n  (rst_ring_n),
        .ring_in     (ring_in),
        .ring_out    (ring_out),
        .ring_id     (2'd1),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     ({SCAN_CHAINS{1'b0}}),
        .scan_out    (scan_out)
    );

    always #(LINE_PS / 2) clk_line = ~clk_line;
    always #2000 clk_ring = ~clk_ring;

    integer cycle = 0;
    integer unknown_control = 0;
    integer unknown_data = 0;

    // sync every 64 cycles, random line data on every clk_line edge
    always @(posedge clk_line) begin
        cycle <= cycle + 1;
        sync_in <= (cycle % 64) == 5;
        pma_rx_data <= {35{$urandom}};
    end

    always @(posedge clk_ring) begin
        if (rst_ring_n && $isunknown({ring_out, scan_out})) begin
            unknown_control = unknown_control + 1;
        end
    end

    always @(posedge clk_line) begin
        if (cycle > FILL_CYCLES && $isunknown(pma_tx_data)) begin
            unknown_data = unknown_data + 1;
        end
    end

    initial begin
        #(LINE_PS * 20) rst_ring_n = 1'b1;
        #(LINE_PS * 200) rst_line_n = 1'b1;
        #(LINE_PS * RUN_CYCLES);
        $display("unknown control samples %0d, unknown transmit samples after fill %0d", unknown_control, unknown_data);
        if (unknown_control == 0 && unknown_data == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
            $fatal(1, "unknown outputs after reset");
        end
        $finish;
    end

endmodule
