// Receive interleave unit test: symbol order, column order against line_phase, pair flags
`timescale 1ps / 100fs

module rx_interleave_tb;

    localparam SET_SYMBOLS = 64;
    localparam PAIR_SYMBOLS = 1088;
    localparam PAIR_SETS = 17;
    localparam NEVER = -1000000;

    // Clocks: clk_h and clk_q both rise where the clk_line count wraps
    reg       clk_line = 1'b0;
    reg       clk_h = 1'b0;
    reg       clk_q = 1'b0;
    reg [1:0] divider = 2'd0;
    reg [1:0] line_phase = 2'd0;
    reg       h_phase = 1'b0;
    reg [1:0] next_count;

    always #329.4 clk_line = ~clk_line;

    always @(posedge clk_line) begin
        next_count = divider + 2'd1;
        divider <= next_count;
        clk_h <= ~next_count[0];
        clk_q <= ~next_count[1];
        line_phase <= next_count;
    end

    always @(posedge clk_h) begin
        h_phase <= ~clk_q;
    end

    // Design
    reg          rst_h_n;
    reg          rst_line_n;
    reg  [15:0]  am_period;
    reg          entry_valid;
    reg  [639:0] entries;
    reg          entry_marker;
    reg          aligned;
    wire [279:0] beat;
    wire [5:0]   beat_flags;

    rx_interleave dut (
        .clk_h        (clk_h),
        .rst_h_n      (rst_h_n),
        .clk_line     (clk_line),
        .rst_line_n   (rst_line_n),
        .test_enable  (1'b0),
        .h_phase      (h_phase),
        .line_phase   (line_phase),
        .am_period    (am_period),
        .entry_valid  (entry_valid),
        .entries      (entries),
        .entry_marker (entry_marker),
        .aligned      (aligned),
        .beat         (beat),
        .beat_flags   (beat_flags)
    );

    // Stream symbol i carries i mod 1024. Sets start on even pair rows, and in odd rows the
    // lanes of each lane pair are exchanged, so logical lane L symbol u of set s is stream
    // symbol 64s + 16u + (L xor (u mod 2)).
    function automatic [639:0] entry_set(input integer set_index);
        integer lane;
        integer u;
        integer index;
        begin
            for (lane = 0; lane < 16; lane = lane + 1) begin
                for (u = 0; u < 4; u = u + 1) begin
                    index = SET_SYMBOLS * set_index + 16 * u + (lane ^ (u % 2));
                    entry_set[40*lane + 10*u +: 10] = index[9:0];
                end
            end
        end
    endfunction

    // Scenario settings
    integer period_pairs;
    integer marker_phase;
    integer align_cycle;
    integer align_set;
    integer drop_cycle;
    integer realign_cycle;
    integer realign_set;

    // Source: seven sets in eight cycles while aligned, noise otherwise
    integer h_cycle;
    integer next_set;
    integer slot;
    bit     source_aligned;

    function automatic bit is_marker_set(input integer set_index);
        begin
            is_marker_set = (set_index % (PAIR_SETS * period_pairs) == marker_phase);
        end
    endfunction

    always @(posedge clk_h) begin
        h_cycle <= h_cycle + 1;
        if (h_cycle == align_cycle) begin
            source_aligned = 1'b1;
            next_set = align_set;
            slot = 0;
        end
        if (h_cycle == drop_cycle) begin
            source_aligned = 1'b0;
        end
        if (h_cycle == realign_cycle) begin
            source_aligned = 1'b1;
            next_set = realign_set;
            slot = 0;
        end
        if (source_aligned) begin
            aligned <= 1'b1;
            entry_valid <= (slot != 7);
            entries <= entry_set(next_set);
            entry_marker <= (slot != 7) && is_marker_set(next_set);
            if (slot != 7) begin
                next_set = next_set + 1;
            end
            slot = (slot + 1) % 8;
        end else begin
            aligned <= 1'b0;
            entry_valid <= $urandom_range(1, 0) == 1;
            entries <= {20{$urandom()}};
            entry_marker <= ($urandom_range(7, 0) == 0);
        end
    end

    // Checks
    integer errors;
    integer beat_count;
    integer beat_start;
    integer first_pair;
    integer last_pair_position;
    integer pairs_since_am;
    integer aligned_beats;
    integer pair_starts;
    integer am_pairs;
    integer latency_cycles;
    bit     was_aligned;
    bit     cadence_known;
    integer reset_cycles = 0;
    initial pairs_since_am = 0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 10) begin
                $display("  error at beat %0d: %s", beat_count, message);
            end
        end
    endtask

    wire [2:0] pair_offset = beat_flags[2:0];
    wire       pair_start = beat_flags[3];
    wire       am_pair = beat_flags[4];
    wire       beat_aligned = beat_flags[5];

    integer symbol;
    integer index;
    integer position;
    integer boundary;
    integer expected_offset;
    bit     expected_start;
    bit     expected_am;
    integer line_cycle;

    always @(posedge clk_line) begin
        line_cycle <= line_cycle + 1;
    end

    always @(negedge clk_line) begin
        if (!rst_line_n || !rst_h_n) begin
            was_aligned = 1'b0;
            cadence_known = 1'b0;
            reset_cycles = reset_cycles + 1;
            if (reset_cycles > 4 && beat_flags != 6'd0) begin
                fail("flags during reset");
            end
        end else if (beat_count >= 0) begin
            reset_cycles = 0;
            beat_count = beat_count + 1;
            position = 28 * beat_count + 4 * pair_offset;

            if (pair_start && !beat_aligned) begin
                // free cadence: pair starts on lane 0, 1,088 symbols apart
                if ((12 * line_phase + 4 * pair_offset) % 16 != 0) begin
                    fail("free pair start off lane 0");
                end
            end

            if (beat_aligned && !was_aligned) begin
                // first aligned beat: the AM pair of the marker set
                if (!pair_start || !am_pair) begin
                    fail("first aligned beat does not start an AM pair");
                end
                first_pair = SET_SYMBOLS * (source_first_set);
                beat_start = first_pair - 4 * pair_offset;
                cadence_known = 1'b0;
                latency_cycles = line_cycle - source_first_line_cycle;
            end else if (beat_aligned) begin
                beat_start = beat_start + 28;
            end

            if (beat_aligned) begin
                aligned_beats = aligned_beats + 1;
                if (((beat_start % 16) + 16) % 16 != (12 * line_phase) % 16) begin
                    fail($sformatf("beat in line phase %0d starts on column %0d", line_phase, ((beat_start % 16) + 16) % 16));
                end
                for (symbol = 0; symbol < 28; symbol = symbol + 1) begin
                    index = beat_start + symbol;
                    if (index >= first_pair && beat[10*symbol +: 10] != index[9:0]) begin
                        fail($sformatf("beat symbol %0d holds %0d, expected stream symbol %0d", symbol, beat[10*symbol +: 10], index));
                    end
                end
                // pair boundaries every 17 sets from the first marker set
                boundary = first_pair + PAIR_SYMBOLS * ((beat_start - first_pair + PAIR_SYMBOLS - 1) / PAIR_SYMBOLS);
                if (beat_start < first_pair) begin
                    boundary = first_pair;
                end
                expected_start = (boundary < beat_start + 28);
                expected_offset = (boundary - beat_start) / 4;
                expected_am = expected_start && is_marker_set(boundary / SET_SYMBOLS);
                if (pair_start != expected_start || (expected_start && pair_offset != expected_offset)) begin
                    fail($sformatf("pair start %0d offset %0d, expected %0d offset %0d", pair_start, pair_offset, expected_start, expected_offset));
                end
                if (am_pair != expected_am) begin
                    fail($sformatf("AM pair flag %0d at set %0d", am_pair, boundary / SET_SYMBOLS));
                end
            end else if (am_pair && !pair_start) begin
                fail("AM flag without pair start");
            end

            if (pair_start) begin
                pair_starts = pair_starts + 1;
                if (am_pair) begin
                    am_pairs = am_pairs + 1;
                end
                if (cadence_known && !(beat_aligned && !was_aligned)) begin
                    if (position - last_pair_position != PAIR_SYMBOLS) begin
                        fail($sformatf("pair start %0d symbols after the last", position - last_pair_position));
                    end
                    if (!beat_aligned && am_pair != (pairs_since_am + 1 == period_pairs)) begin
                        fail("free AM cadence");
                    end
                end
                if (!cadence_known && !beat_aligned && !am_pair) begin
                    fail("cadence after reset does not begin with an AM pair");
                end
                cadence_known = 1'b1;
                last_pair_position = position;
                pairs_since_am = am_pair ? 0 : pairs_since_am + 1;
            end
            was_aligned = beat_aligned;
        end
    end

    // First set sent after each alignment, for the checker
    integer source_first_set;
    integer source_first_line_cycle;

    always @(posedge clk_h) begin
        if (h_cycle == align_cycle) begin
            source_first_set = align_set;
            source_first_line_cycle = line_cycle;
        end
        if (h_cycle == realign_cycle) begin
            source_first_set = realign_set;
            source_first_line_cycle = line_cycle;
        end
    end

    // Scenario runner
    integer passed = 0;
    integer failed = 0;
    integer seed;
    integer run_index;
    integer release_order = 0;

    task automatic run(input string name, input integer h_cycles, input integer expect_aligned_min);
        begin
            errors = 0;
            aligned_beats = 0;
            pair_starts = 0;
            am_pairs = 0;
            latency_cycles = -1;
            am_period = period_pairs[15:0];
            source_aligned = 1'b0;
            @(negedge clk_h);
            rst_h_n = 1'b0;
            rst_line_n = 1'b0;
            beat_count = -1;
            h_cycle = -8 - $urandom_range(1, 0);
            repeat (8) @(negedge clk_h);
            // the two reset synchronizers may release in either order
            if (release_order == 1) begin
                rst_line_n = 1'b1;
                @(negedge clk_h);
            end else if (release_order == 2) begin
                rst_h_n = 1'b1;
                @(negedge clk_line);
            end
            rst_h_n = 1'b1;
            rst_line_n = 1'b1;
            beat_count = 0;
            repeat (h_cycles) @(negedge clk_h);
            if (aligned_beats < expect_aligned_min) begin
                fail($sformatf("%0d aligned beats", aligned_beats));
            end
            if (pair_starts < h_cycles / 20 - 2) begin
                fail($sformatf("%0d pair starts", pair_starts));
            end
            if (errors == 0) begin
                passed = passed + 1;
                $display("PASS %s: %0d aligned beats, %0d pairs, %0d AM pairs, first aligned beat %0d clk_line cycles after its set",
                         name, aligned_beats, pair_starts, am_pairs, latency_cycles);
            end else begin
                failed = failed + 1;
                $display("FAIL %s: %0d errors", name, errors);
            end
            rst_h_n = 1'b0;
            rst_line_n = 1'b0;
        end
    endtask

    task automatic schedule(input integer first_cycle, input integer first_marker);
        begin
            marker_phase = $urandom_range(PAIR_SETS * period_pairs - 1, 0);
            align_cycle = first_cycle;
            align_set = PAIR_SETS * period_pairs * first_marker + marker_phase;
            drop_cycle = NEVER;
            realign_cycle = NEVER;
            realign_set = 0;
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        rst_h_n = 1'b0;
        rst_line_n = 1'b0;
        entry_valid = 1'b0;
        entry_marker = 1'b0;
        aligned = 1'b0;
        entries = 640'd0;
        am_period = 16'd4;
        beat_count = -1;
        h_cycle = 0;
        line_cycle = 0;
        period_pairs = 4;
        align_cycle = NEVER;
        drop_cycle = NEVER;
        realign_cycle = NEVER;

        // alignment in either clk_h phase, several periods
        for (run_index = 0; run_index < 6; run_index = run_index + 1) begin
            period_pairs = 2 + run_index;
            schedule(40 + run_index, 3);
            run($sformatf("alignment, P = %0d", period_pairs), 1200, 2000);
        end

        // alignment lost and found again, with the other parity
        for (run_index = 0; run_index < 4; run_index = run_index + 1) begin
            release_order = run_index % 3;
            period_pairs = 3;
            schedule(50, 2);
            drop_cycle = 400 + run_index;
            realign_cycle = 520 + $urandom_range(1, 0);
            realign_set = align_set + 40 * PAIR_SETS * period_pairs;
            run($sformatf("drop and realign, reset release order %0d", release_order), 1000, 1000);
        end

        release_order = 0;

        // never aligned: free cadence only
        period_pairs = 3;
        schedule(NEVER, 0);
        run("free cadence", 1200, 0);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "rx_interleave unit test failed");
        end
        $finish;
    end

    initial begin
        #50000000;
        $display("watchdog expired");
        $fatal(1, "rx_interleave unit test hung");
    end

endmodule
