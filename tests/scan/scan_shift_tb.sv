// Scan shift of the placed netlist: a random stream into every chain, checked at its output
`timescale 1ns/10ps
module scan_shift_tb;

    localparam integer CHAINS = 42;
    localparam integer PERIOD_NS = 10;
    localparam integer MAX_CYCLES = 4096;
    localparam integer MARGIN = 256;

    reg                clock = 1'b0;
    reg [CHAINS-1:0]   scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0]  scan_out;
    wire [1119:0]      pma_tx_data;
    wire [15:0]        ring_out;

    // shift mode: every domain on the test clock, resets released
    rsfec dut (
        .clk_line    (clock),
        .clk_ring    (clock),
        .rst_line_n  (1'b1),
        .rst_ring_n  (1'b1),
        .scan_en     (1'b1),
        .sync_in     (1'b0),
        .test_mode   (1'b1),
        .pma_rx_data ({1120{1'b0}}),
        .pma_tx_data (pma_tx_data),
        .ring_id     (2'd0),
        .ring_in     (16'd0),
        .ring_out    (ring_out),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    always #(PERIOD_NS / 2) clock = ~clock;

    // expected length and inversion of each chain
    integer expected_length [0:CHAINS-1];
    integer expected_inverted [0:CHAINS-1];
    reg [MAX_CYCLES-1:0] stimulus [0:CHAINS-1];
    reg                  captured [0:CHAINS-1][0:MAX_CYCLES-1];
    reg [31:0]           state [0:CHAINS-1];
    integer cycles;

    initial begin : read_expected
        string path;
        integer file;
        integer chain;
        integer index;
        integer length;
        integer inverted;
        integer count;

        if (!$value$plusargs("expected=%s", path)) begin
            $fatal(1, "no +expected=FILE");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot read %s", path);
        end
        cycles = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            count = $fscanf(file, "%d %d %d\n", index, length, inverted);
            if (count != 3 || index != chain) begin
                $fatal(1, "%s: line %0d unreadable", path, chain + 1);
            end
            expected_length[chain] = length;
            expected_inverted[chain] = inverted;
            if (length + MARGIN > cycles) begin
                cycles = length + MARGIN;
            end
        end
        $fclose(file);
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "chains longer than %0d flops", MAX_CYCLES - MARGIN);
        end
    end

    // A 32-bit xorshift a chain, each from its own seed, so that no two chains nor any two
    // offsets of one stream agree over the compared window.
    function automatic [31:0] next_state(input [31:0] value);
        reg [31:0] shifted;
        begin
            shifted = value ^ (value << 13);
            shifted = shifted ^ (shifted >> 17);
            next_state = shifted ^ (shifted << 5);
        end
    endfunction

    // shift: sample the outputs and change the inputs on the falling edge
    initial begin : shift
        integer cycle;
        integer chain;

        #1;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            state[chain] = 32'h9e3779b9 * (chain + 1);
        end
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clock);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                captured[chain][cycle] = scan_out[chain];
                state[chain] = next_state(state[chain]);
                stimulus[chain][cycle] = state[chain][31];
                scan_in[chain] = state[chain][31];
            end
        end
        check_chains();
    end

    // The bit sampled before rising edge k left scan_in before edge k - length, and each
    // inversion on the way flips it.
    function automatic integer mismatches(input integer chain, input integer length, input integer inverted);
        integer cycle;
        integer count;
        begin
            count = 0;
            for (cycle = length; cycle < cycles; cycle = cycle + 1) begin
                if (captured[chain][cycle] !== (stimulus[chain][cycle - length] ^ inverted[0])) begin
                    count = count + 1;
                end
            end
            mismatches = count;
        end
    endfunction

    task automatic check_chains;
        integer chain;
        integer length;
        integer inverted;
        integer failed;
        integer measured;
        integer measured_inverted;
        integer unknown;
        integer cycle;
        begin
            failed = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = expected_length[chain];
                inverted = expected_inverted[chain];
                unknown = 0;
                for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                    if ($isunknown(captured[chain][cycle])) begin
                        unknown = unknown + 1;
                    end
                end
                if (mismatches(chain, length, inverted) == 0) begin
                    $display("chain %0d: %0d flops, %s, passed (output unknown for %0d cycles)",
                        chain, length, inverted ? "inverting" : "not inverting", unknown);
                end else begin
                    failed = failed + 1;

                    // find the length and polarity that the output does follow, if any
                    measured = -1;
                    measured_inverted = 0;
                    for (length = 0; length <= cycles - MARGIN / 2 && measured < 0; length = length + 1) begin
                        if (mismatches(chain, length, 0) == 0) begin
                            measured = length;
                        end else if (mismatches(chain, length, 1) == 0) begin
                            measured = length;
                            measured_inverted = 1;
                        end
                    end
                    if (measured >= 0) begin
                        $error("chain %0d: expected %0d flops %s, shifts through %0d flops %s",
                            chain, expected_length[chain], inverted ? "inverting" : "not inverting",
                            measured, measured_inverted ? "inverting" : "not inverting");
                    end else begin
                        $error("chain %0d: expected %0d flops, output follows no delay of its input (%0d of %0d samples unknown)",
                            chain, expected_length[chain], unknown, cycles);
                    end
                end
            end
            $display("%0d passed, %0d failed", CHAINS - failed, failed);
            if (failed > 0) begin
                $fatal(1, "%0d scan chains failed", failed);
            end
            $finish;
        end
    endtask

endmodule
