// Deskew and lane reorder unit test: skewed lanes, marker groups, lock loss and faults
`timescale 1ps / 100fs

module deskew_tb;

    localparam LANES = 16;
    localparam SKEW_WINDOW = 30;
    localparam START_LATENCY = 3;
    localparam OCCUPANCY_LIMIT = 30;
    localparam MAX_GROUPS = 64;

    // Clocks: clk_h and clk_q both rise where the clk_line count wraps
    reg       clk_line = 1'b0;
    reg       clk_h = 1'b0;
    reg       clk_q = 1'b0;
    reg [1:0] divider = 2'd0;
    reg [1:0] next_count;

    always #329.4 clk_line = ~clk_line;

    always @(posedge clk_line) begin
        next_count = divider + 2'd1;
        divider <= next_count;
        clk_h <= ~next_count[0];
        clk_q <= ~next_count[1];
    end

    // Design
    reg          rst_n;
    reg  [15:0]  entry_valid;
    reg  [639:0] entry;
    reg  [15:0]  entry_marker;
    reg  [15:0]  lane_locked;
    reg  [63:0]  lane_id;
    wire         read_valid;
    wire [639:0] read_entry;
    wire         read_marker;
    wire         aligned;
    wire [63:0]  lane_map;
    wire         out_valid;
    wire [639:0] out_entry;
    wire         out_marker;
    wire         out_aligned;

    deskew u_deskew (
        .clk_h        (clk_h),
        .rst_n        (rst_n),
        .test_enable  (1'b0),
        .entry_valid  (entry_valid),
        .entry        (entry),
        .entry_marker (entry_marker),
        .lane_locked  (lane_locked),
        .lane_id      (lane_id),
        .read_valid   (read_valid),
        .read_entry   (read_entry),
        .read_marker  (read_marker),
        .aligned      (aligned),
        .lane_map     (lane_map)
    );

    lane_reorder u_reorder (
        .clk_h       (clk_h),
        .in_valid    (read_valid),
        .in_entry    (read_entry),
        .in_marker   (read_marker),
        .in_aligned  (aligned),
        .lane_map    (lane_map),
        .out_valid   (out_valid),
        .out_entry   (out_entry),
        .out_marker  (out_marker),
        .out_aligned (out_aligned)
    );

    // Lane content: symbol j of logical lane L
    function automatic [9:0] lane_symbol(input integer logical, input integer j);
        reg [31:0] h;
        begin
            h = j * 32'h9E3779B1 + logical * 32'h85EBCA77;
            h = h ^ (h >> 15);
            h = h * 32'h2C1B3C6D;
            lane_symbol = h[21:12];
        end
    endfunction

    function automatic [39:0] lane_entry(input integer logical, input integer index);
        integer u;
        begin
            for (u = 0; u < 4; u = u + 1) begin
                lane_entry[10*u +: 10] = lane_symbol(logical, 4 * index + u);
            end
        end
    endfunction

    // Scenario settings
    integer period_pairs;
    integer period_entries;
    integer bit_delay [0:LANES-1];
    integer logical_of [0:LANES-1];
    integer lock_cycle [0:LANES-1];
    integer unlock_from [0:LANES-1];
    integer unlock_to [0:LANES-1];
    integer stall_lane;
    integer stall_from;
    integer stall_cycles;
    integer slip_lane;
    integer slip_cycle;
    bit     slipped;
    integer spurious_lane;
    integer spurious_cycle;
    integer advance_lane;
    integer advance_cycle;
    integer advance_bits;
    integer renumber_cycle [0:LANES-1];
    integer renumber_id [0:LANES-1];
    integer exchange_cycle;
    integer exchange_a;
    integer exchange_b;
    integer exchanged_logical;
    integer lock_done;
    bit     legal_input;
    integer drop_after;
    integer drop_before;
    bit     drop_seen;
    bit     ids_permutation;
    integer expect_alignments_min;
    integer expect_alignments_max;

    // Lane models: a lane's symbol j is complete in the clk_q word that holds its last bit
    integer cycle;
    integer word_count;
    integer next_index [0:LANES-1];
    integer driven_index [0:LANES-1];

    function automatic integer symbols_available(input integer p);
        integer bits;
        begin
            bits = 70 * (word_count + 1) - bit_delay[p];
            symbols_available = (bits > 0) ? bits / 10 : 0;
        end
    endfunction

    function automatic bit lane_is_locked(input integer p);
        begin
            lane_is_locked = (cycle >= lock_cycle[p]) && !(cycle >= unlock_from[p] && cycle < unlock_to[p]);
        end
    endfunction

    integer p_drive;

    always @(posedge clk_h) begin
        cycle <= cycle + 1;
        if (clk_q) begin
            word_count = word_count + 1;
        end
        if (advance_lane >= 0 && cycle == advance_cycle) begin
            bit_delay[advance_lane] = bit_delay[advance_lane] - advance_bits;
        end

        // two lanes exchange their content, and the map is wrong until they relock
        if (exchange_a >= 0 && cycle == exchange_cycle) begin
            if (!aligned) begin
                fail("not aligned when the lanes are exchanged");
            end
            exchanged_logical = logical_of[exchange_a];
            logical_of[exchange_a] = logical_of[exchange_b];
            logical_of[exchange_b] = exchanged_logical;
            legal_input = 1'b0;
        end

        for (p_drive = 0; p_drive < LANES; p_drive = p_drive + 1) begin
            entry_valid[p_drive] <= 1'b0;
            entry_marker[p_drive] <= 1'b0;
            lane_locked[p_drive] <= lane_is_locked(p_drive);
            if (renumber_cycle[p_drive] >= 0 && cycle == renumber_cycle[p_drive]) begin
                lane_id[4*p_drive +: 4] <= renumber_id[p_drive][3:0];
            end
            if (p_drive == stall_lane && cycle >= stall_from && cycle < stall_from + stall_cycles) begin
                // stalled lane writes nothing
            end else if (4 * (next_index[p_drive] + 1) <= symbols_available(p_drive)) begin
                if (p_drive == slip_lane && cycle >= slip_cycle && !slipped) begin
                    next_index[p_drive] = next_index[p_drive] + 1;
                    slipped = 1'b1;
                end
                entry_valid[p_drive] <= 1'b1;
                entry[40*p_drive +: 40] <= lane_entry(logical_of[p_drive], next_index[p_drive]);
                entry_marker[p_drive] <= lane_is_locked(p_drive)
                    && ((next_index[p_drive] % period_entries == 0)
                        || (p_drive == spurious_lane && cycle >= spurious_cycle && cycle < spurious_cycle + 1));
                driven_index[p_drive] <= next_index[p_drive];
                next_index[p_drive] = next_index[p_drive] + 1;
            end
        end
    end

    // Checks
    integer errors;
    integer alignments;
    integer max_occupancy;
    integer max_spread;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 10) begin
                $display("  error at cycle %0d: %s", cycle, message);
            end
        end
    endtask

    // Marker groups as written, a group per marker index
    integer group_first [0:MAX_GROUPS-1];
    integer group_last [0:MAX_GROUPS-1];
    integer group_count [0:MAX_GROUPS-1];
    integer written_last [0:LANES-1];
    integer written_before [0:LANES-1];
    integer last_fall;
    integer p_write;
    integer group;

    always @(posedge clk_h) begin
        for (p_write = 0; p_write < LANES; p_write = p_write + 1) begin
            if (rst_n && entry_valid[p_write]) begin
                written_last[p_write] = driven_index[p_write];
                if (entry_marker[p_write] && driven_index[p_write] % period_entries == 0) begin
                    group = driven_index[p_write] / period_entries;
                    if (group < MAX_GROUPS) begin
                        if (group_count[group] == 0) begin
                            group_first[group] = cycle;
                        end
                        group_last[group] = cycle;
                        group_count[group] = group_count[group] + 1;
                    end
                end
            end
        end
    end

    // Output stream
    integer expected_index;
    integer read_slot;
    bit     was_aligned;
    bit     reorder_expected;
    integer reorder_index;
    integer p_check;
    integer occupancy;
    integer candidate;
    integer found;

    always @(negedge clk_h) begin
        if (!rst_n) begin
            was_aligned = 1'b0;
            reorder_expected = 1'b0;
        end else begin
            // lane reorder, one cycle behind
            if (out_valid != reorder_expected) begin
                fail("reorder valid out of step");
            end
            if (reorder_expected && out_aligned && legal_input) begin
                for (p_check = 0; p_check < LANES; p_check = p_check + 1) begin
                    if (out_entry[40*p_check +: 40] != lane_entry(p_check, reorder_index)) begin
                        fail($sformatf("logical lane %0d holds the wrong entry", p_check));
                    end
                end
                if (out_marker != (reorder_index % period_entries == 0)) begin
                    fail("reorder marker");
                end
            end
            reorder_expected = read_valid;

            if (aligned && !was_aligned) begin
                // first set: a marker group whose markers all lanes wrote within the window
                alignments = alignments + 1;
                if (exchange_a >= 0 && cycle > lock_done) begin
                    legal_input = 1'b1;
                end
                found = -1;
                for (candidate = 0; candidate < MAX_GROUPS; candidate = candidate + 1) begin
                    if (read_entry[39:0] == lane_entry(logical_of[0], candidate * period_entries)) begin
                        found = candidate;
                    end
                end
                if (found < 0) begin
                    fail("alignment does not start at a marker entry");
                end else begin
                    expected_index = found * period_entries;
                    if (group_count[found] < LANES) begin
                        fail("alignment before every lane wrote its marker");
                    end
                    if (cycle - group_last[found] != START_LATENCY) begin
                        fail($sformatf("first read %0d cycles after the last marker write", cycle - group_last[found]));
                    end
                    if (group_last[found] - group_first[found] > SKEW_WINDOW) begin
                        fail("alignment on a group wider than the window");
                    end
                    if (group_first[found] <= last_fall) begin
                        fail("alignment on a group that began before the last drop");
                    end
                    if (group_last[found] - group_first[found] > max_spread) begin
                        max_spread = group_last[found] - group_first[found];
                    end
                    // occupancy in the cycle before the first read completed
                    for (p_check = 0; p_check < LANES; p_check = p_check + 1) begin
                        occupancy = written_before[p_check] - expected_index + 1;
                        if (occupancy > max_occupancy) begin
                            max_occupancy = occupancy;
                        end
                        if (occupancy > OCCUPANCY_LIMIT) begin
                            fail($sformatf("occupancy %0d on lane %0d before the first read", occupancy, p_check));
                        end
                    end
                end
                if (!read_valid) begin
                    fail("aligned without data");
                end
                read_slot = 0;
            end

            if (aligned) begin
                if (read_valid != (read_slot != 7)) begin
                    fail("reads are not seven in eight");
                end
                read_slot = (read_slot + 1) % 8;
                if (lane_map != lane_id) begin
                    fail("lane map differs from the lane numbers");
                end
            end

            if (aligned && read_valid) begin
                for (p_check = 0; p_check < LANES; p_check = p_check + 1) begin
                    if (read_entry[40*p_check +: 40] != lane_entry(logical_of[p_check], expected_index) && legal_input) begin
                        fail($sformatf("physical lane %0d out of lockstep at entry %0d", p_check, expected_index));
                    end
                    occupancy = written_last[p_check] - expected_index;
                    if (occupancy > max_occupancy) begin
                        max_occupancy = occupancy;
                    end
                    if (legal_input && (occupancy > OCCUPANCY_LIMIT || occupancy < 0)) begin
                        fail($sformatf("occupancy %0d on lane %0d", occupancy, p_check));
                    end
                end
                if (legal_input && read_marker != (expected_index % period_entries == 0)) begin
                    fail("marker flag");
                end
                reorder_index = expected_index;
                expected_index = expected_index + 1;
            end

            if (!aligned && was_aligned) begin
                last_fall = cycle;
                if (cycle > drop_after && cycle <= drop_before) begin
                    drop_seen = 1'b1;
                end
            end
            was_aligned = aligned;
            for (p_check = 0; p_check < LANES; p_check = p_check + 1) begin
                written_before[p_check] = written_last[p_check];
            end
        end
    end

    // Expected alignment: every complete group that begins after all lanes are locked,
    // while the design is collecting, must start reads
    integer checked_group;
    bit     aligned_at_first [0:MAX_GROUPS-1];
    integer g_mark;

    always @(negedge clk_h) begin
        for (g_mark = 0; g_mark < MAX_GROUPS; g_mark = g_mark + 1) begin
            if (group_count[g_mark] > 0 && group_first[g_mark] == cycle) begin
                aligned_at_first[g_mark] = aligned;
            end
        end
        if (rst_n && checked_group < MAX_GROUPS && group_count[checked_group] == LANES
            && cycle == group_last[checked_group] + START_LATENCY) begin
            if (legal_input && ids_permutation && !aligned_at_first[checked_group]
                && group_first[checked_group] > lock_done + 40
                && group_first[checked_group] > last_fall
                && group_last[checked_group] - group_first[checked_group] <= SKEW_WINDOW
                && !aligned) begin
                fail($sformatf("group %0d did not start reads", checked_group));
            end
            checked_group = checked_group + 1;
        end
    end

    // Scenario runner
    integer passed = 0;
    integer failed = 0;
    integer seed;

    task automatic shuffle_lanes(input bit duplicate);
        integer i;
        integer j;
        integer t;
        begin
            for (i = 0; i < LANES; i = i + 1) begin
                logical_of[i] = i;
            end
            for (i = LANES - 1; i > 0; i = i - 1) begin
                j = $urandom_range(i, 0);
                t = logical_of[i];
                logical_of[i] = logical_of[j];
                logical_of[j] = t;
            end
            ids_permutation = 1'b1;
            if (duplicate) begin
                logical_of[3] = logical_of[9];
                ids_permutation = 1'b0;
            end
            for (i = 0; i < LANES; i = i + 1) begin
                lane_id[4*i +: 4] = logical_of[i][3:0];
            end
        end
    endtask

    // Delays in bits from a skew in ps; a lane is 26.5625 Gb/s
    function automatic integer skew_bits(input real skew_ps);
        begin
            skew_bits = $rtoi(skew_ps * 26.5625 / 1000.0);
        end
    endfunction

    task automatic set_skews(input real max_skew_ps, input bit exact, input integer base);
        integer i;
        integer span;
        integer early;
        integer late;
        begin
            span = skew_bits(max_skew_ps);
            for (i = 0; i < LANES; i = i + 1) begin
                bit_delay[i] = base + $urandom_range(span, 0);
            end
            if (exact) begin
                early = $urandom_range(LANES - 1, 0);
                late = (early + 1 + $urandom_range(LANES - 2, 0)) % LANES;
                bit_delay[early] = base;
                bit_delay[late] = base + span;
            end
        end
    endtask

    task automatic clear_faults;
        integer i;
        begin
            stall_lane = -1;
            stall_from = 0;
            stall_cycles = 0;
            slip_lane = -1;
            slip_cycle = -1;
            spurious_lane = -1;
            spurious_cycle = -1;
            advance_lane = -1;
            advance_cycle = -1;
            advance_bits = 0;
            exchange_cycle = -1;
            exchange_a = -1;
            exchange_b = -1;
            legal_input = 1'b1;
            drop_after = -1;
            drop_before = -1;
            for (i = 0; i < LANES; i = i + 1) begin
                lock_cycle[i] = 20 + $urandom_range(60, 0);
                unlock_from[i] = -1;
                unlock_to[i] = -1;
                renumber_cycle[i] = -1;
                renumber_id[i] = 0;
            end
        end
    endtask

    task automatic run(input string name, input integer cycles);
        integer i;
        begin
            errors = 0;
            alignments = 0;
            max_occupancy = 0;
            max_spread = 0;
            last_fall = -1;
            drop_seen = 1'b0;
            checked_group = 0;
            lock_done = 0;
            for (i = 0; i < LANES; i = i + 1) begin
                if (lock_cycle[i] > lock_done) begin
                    lock_done = lock_cycle[i];
                end
                if (unlock_to[i] > lock_done) begin
                    lock_done = unlock_to[i];
                end
                next_index[i] = 0;
                written_last[i] = -1;
            end
            for (i = 0; i < MAX_GROUPS; i = i + 1) begin
                group_count[i] = 0;
                aligned_at_first[i] = 1'b0;
            end
            period_entries = 17 * period_pairs;
            @(negedge clk_h);
            rst_n = 1'b0;
            cycle = -8;
            word_count = -8;
            slipped = 1'b0;
            repeat (8) @(negedge clk_h);
            rst_n = 1'b1;
            repeat (cycles) @(negedge clk_h);
            rst_n = 1'b0;
            if (alignments < expect_alignments_min || alignments > expect_alignments_max) begin
                fail($sformatf("%0d alignments, expected %0d to %0d", alignments, expect_alignments_min, expect_alignments_max));
            end
            if (drop_after >= 0 && !drop_seen) begin
                fail($sformatf("alignment not dropped in cycles %0d to %0d", drop_after + 1, drop_before));
            end
            if (errors == 0) begin
                passed = passed + 1;
                $display("PASS %s: %0d alignments, occupancy up to %0d, marker spread up to %0d cycles",
                         name, alignments, max_occupancy, max_spread);
            end else begin
                failed = failed + 1;
                $display("FAIL %s: %0d errors", name, errors);
            end
        end
    endtask

    integer run_index;
    integer bases [0:6];

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        rst_n = 1'b0;
        entry_valid = 16'd0;
        entry_marker = 16'd0;
        lane_locked = 16'd0;
        cycle = 0;
        word_count = 0;
        period_pairs = 5;
        period_entries = 85;
        for (run_index = 0; run_index < LANES; run_index = run_index + 1) begin
            bit_delay[run_index] = 0;
            next_index[run_index] = 0;
        end
        clear_faults();
        shuffle_lanes(1'b0);
        bases[0] = 0;
        bases[1] = 13;
        bases[2] = 27;
        bases[3] = 34;
        bases[4] = 48;
        bases[5] = 55;
        bases[6] = 69;

        // random skew up to 38 ns, random lane order
        for (run_index = 0; run_index < 4; run_index = run_index + 1) begin
            clear_faults();
            shuffle_lanes(1'b0);
            set_skews(38000.0, 1'b0, $urandom_range(69, 0));
            period_pairs = 4 + run_index;
            expect_alignments_min = 1;
            expect_alignments_max = 1;
            run($sformatf("random skew, P = %0d", period_pairs), 700);
        end

        // exactly 38 ns between the first and the last lane, across marker offsets
        for (run_index = 0; run_index < 7; run_index = run_index + 1) begin
            clear_faults();
            shuffle_lanes(1'b0);
            set_skews(38000.0, 1'b1, bases[run_index]);
            period_pairs = 5;
            expect_alignments_min = 1;
            expect_alignments_max = 1;
            run($sformatf("38 ns skew, base offset %0d bits", bases[run_index]), 600);
        end

        // loss of lock while aligned, then a new alignment
        clear_faults();
        shuffle_lanes(1'b0);
        set_skews(38000.0, 1'b1, 5);
        period_pairs = 5;
        unlock_from[6] = 330;
        unlock_to[6] = 360;
        drop_after = 330;
        drop_before = 332;
        expect_alignments_min = 2;
        expect_alignments_max = 2;
        run("loss of lock", 900);

        // a marker tag on one lane only
        clear_faults();
        shuffle_lanes(1'b0);
        set_skews(20000.0, 1'b0, 30);
        period_pairs = 5;
        spurious_lane = 11;
        spurious_cycle = 350;
        legal_input = 1'b0;
        drop_after = 350;
        drop_before = 390;
        expect_alignments_min = 2;
        expect_alignments_max = 2;
        run("marker tags disagree", 800);

        // one lane drops an entry, seen at the next marker set
        clear_faults();
        shuffle_lanes(1'b0);
        set_skews(30000.0, 1'b0, 40);
        period_pairs = 5;
        slip_lane = 2;
        slip_cycle = 320;
        legal_input = 1'b0;
        drop_after = 320;
        drop_before = 460;
        expect_alignments_min = 2;
        expect_alignments_max = 2;
        run("lane slip", 900);

        // the latest lane stalls: underflow
        clear_faults();
        shuffle_lanes(1'b0);
        set_skews(38000.0, 1'b1, 0);
        period_pairs = 5;
        stall_lane = 0;
        for (run_index = 0; run_index < LANES; run_index = run_index + 1) begin
            if (bit_delay[run_index] > bit_delay[stall_lane]) begin
                stall_lane = run_index;
            end
        end
        stall_from = 300;
        stall_cycles = 4;
        legal_input = 1'b0;
        drop_after = 300;
        drop_before = 306;
        expect_alignments_min = 2;
        expect_alignments_max = 2;
        run("underflow", 800);

        // the earliest lane jumps ahead by three entries: overflow
        clear_faults();
        shuffle_lanes(1'b0);
        set_skews(38000.0, 1'b1, 200);
        period_pairs = 5;
        advance_lane = 0;
        for (run_index = 0; run_index < LANES; run_index = run_index + 1) begin
            if (bit_delay[run_index] < bit_delay[advance_lane]) begin
                advance_lane = run_index;
            end
        end
        advance_cycle = 300;
        advance_bits = 200;
        legal_input = 1'b0;
        drop_after = 300;
        drop_before = 345;
        expect_alignments_min = 1;
        expect_alignments_max = 1;
        run("overflow", 600);

        // two lanes with the same number never align
        clear_faults();
        shuffle_lanes(1'b1);
        set_skews(10000.0, 1'b0, 0);
        period_pairs = 5;
        expect_alignments_min = 0;
        expect_alignments_max = 0;
        run("lane numbers not a permutation", 600);

        // a lane holds another lane's number until it loses lock and relocks with its own
        clear_faults();
        shuffle_lanes(1'b0);
        set_skews(38000.0, 1'b0, 10);
        period_pairs = 5;
        lane_id[4*3 +: 4] = logical_of[9][3:0];
        unlock_from[3] = 300;
        unlock_to[3] = 330;
        renumber_cycle[3] = 304;
        renumber_id[3] = logical_of[3];
        expect_alignments_min = 1;
        expect_alignments_max = 1;
        run("number held twice, then relocked", 900);

        // two lanes of equal delay exchange their content while aligned; both lose lock
        // and relock with their new numbers
        clear_faults();
        shuffle_lanes(1'b0);
        set_skews(30000.0, 1'b0, 20);
        period_pairs = 5;
        exchange_a = 5;
        exchange_b = 12;
        bit_delay[exchange_b] = bit_delay[exchange_a];
        exchange_cycle = 280;
        for (run_index = 0; run_index < 2; run_index = run_index + 1) begin
            unlock_from[run_index ? exchange_b : exchange_a] = 500 + 7 * run_index;
            unlock_to[run_index ? exchange_b : exchange_a] = 540 + 11 * run_index;
            renumber_cycle[run_index ? exchange_b : exchange_a] = 504 + 7 * run_index;
        end
        renumber_id[exchange_a] = logical_of[exchange_b];
        renumber_id[exchange_b] = logical_of[exchange_a];
        drop_after = 500;
        drop_before = 502;
        expect_alignments_min = 2;
        expect_alignments_max = 2;
        run("lanes exchanged while aligned", 1000);

        // skew beyond the window never aligns
        clear_faults();
        shuffle_lanes(1'b0);
        set_skews(44000.0, 1'b1, 0);
        period_pairs = 5;
        expect_alignments_min = 0;
        expect_alignments_max = 0;
        run("44 ns skew", 600);

        // lanes lock late and one at a time
        clear_faults();
        shuffle_lanes(1'b0);
        set_skews(38000.0, 1'b0, 0);
        for (run_index = 0; run_index < LANES; run_index = run_index + 1) begin
            lock_cycle[run_index] = 20 + $urandom_range(300, 0);
        end
        period_pairs = 5;
        expect_alignments_min = 1;
        expect_alignments_max = 1;
        run("late lock", 800);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "deskew unit test failed");
        end
        $finish;
    end

    initial begin
        #50000000;
        $display("watchdog expired");
        $fatal(1, "deskew unit test hung");
    end

endmodule
