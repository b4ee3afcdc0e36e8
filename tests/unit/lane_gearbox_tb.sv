// Lane gearbox unit test: entries against the symbol stream, the 7-of-8 valid pattern,
// marker tags and lane identity, with the first marker at every symbol position
`timescale 1ns / 1ps

module lane_gearbox_tb;

    reg         clk_h;
    reg         clk_q;
    reg         rst_n;
    reg         test_enable;
    reg         h_phase;
    reg  [69:0] aligned_word;
    reg         marker_valid;
    reg  [2:0]  marker_position;
    reg         locked;
    reg  [3:0]  lane_number;
    wire        entry_valid;
    wire [39:0] entry;
    wire        entry_marker;
    wire        lane_locked;
    wire [3:0]  lane_id;

    lane_gearbox dut (
        .clk_h           (clk_h),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .h_phase         (h_phase),
        .aligned_word    (aligned_word),
        .marker_valid    (marker_valid),
        .marker_position (marker_position),
        .locked          (locked),
        .lane_number     (lane_number),
        .entry_valid     (entry_valid),
        .entry           (entry),
        .entry_marker    (entry_marker),
        .lane_locked     (lane_locked),
        .lane_id         (lane_id)
    );

    // clk_q rises with every other clk_h rising edge
    initial begin
        clk_h = 1'b0;
        clk_q = 1'b0;
        rst_n = 1'b0;
        test_enable = 1'b0;
        h_phase = 1'b1;
        aligned_word = 70'd0;
        marker_valid = 1'b0;
        marker_position = 3'd0;
        locked = 1'b0;
        lane_number = 4'd0;
    end

    always begin
        #0.6588;
        clk_h = 1'b1;
        clk_q = ~clk_q;
        #0.6588;
        clk_h = 1'b0;
    end

    always @(posedge clk_h) begin
        #0.05;
        h_phase = ~clk_q;
    end

    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL: %s", what);
        end
    endtask

    // Run description
    // Markers start at symbols first_marker + k 68 P up to slip_symbol and at
    // slip_marker + k 68 P after it; the lane is locked in words lock_word to
    // unlock_word - 1 and again from relock_word.
    longint period_symbols;
    longint first_marker;
    longint slip_symbol;
    longint slip_marker;
    longint lock_word;
    longint unlock_word;
    longint relock_word;
    longint run_words;
    longint seed;
    int     lane;

    function automatic longint unsigned mix(longint unsigned value);
        longint unsigned x;
        x = value + 64'h9e3779b97f4a7c15;
        x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
        x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
        return x ^ (x >> 31);
    endfunction

    function automatic bit [9:0] symbol(longint index);
        longint unsigned value;
        value = mix(seed ^ longint'(index));
        return value[9:0];
    endfunction

    function automatic bit is_marker(longint index);
        if (index < slip_symbol)
            return index >= first_marker && (index - first_marker) % period_symbols == 0;
        return index >= slip_marker && (index - slip_marker) % period_symbols == 0;
    endfunction

    function automatic bit word_locked(longint word);
        return (word >= lock_word && (unlock_word < 0 || word < unlock_word)) || (relock_word >= 0 && word >= relock_word);
    endfunction

    // Launch side, one clk_q word after each clk_q rising edge
    longint launched;
    longint launch_cycle [longint];
    longint h_cycle;
    longint next_symbol;
    bit     aligning;
    bit     running;

    always @(posedge clk_h) begin
        h_cycle = h_cycle + 1;
    end

    always @(posedge clk_q) begin
        #0.05;
        if (running) begin
            bit [69:0] word;
            bit        has_marker;
            longint    position;
            has_marker = 1'b0;
            position = 0;
            for (longint u = 0; u < 7; u++) begin
                word = {symbol(7 * launched + u), word[69:10]};
                if (is_marker(7 * launched + u)) begin
                    has_marker = 1'b1;
                    position = u;
                end
            end
            aligned_word = word;
            locked = word_locked(launched);
            marker_valid = locked & has_marker;
            marker_position = position[2:0];
            lane_number = locked ? lane[3:0] : word[3:0];
            launch_cycle[launched] = h_cycle;
            if (!locked)
                aligning = 1'b1;
            if (aligning && marker_valid) begin
                aligning = 1'b0;
                next_symbol = 7 * launched + position;
            end
            launched = launched + 1;
        end
    end

    // Entry side
    int     entry_errors;
    int     tag_errors;
    int     pattern_errors;
    int     latency_errors;
    int     lane_errors;
    int     entries;
    int     markers;
    longint last_gap;
    bit     flowing;
    bit     positions_seen [7];

    always @(posedge clk_h) begin
        #0.1;
        if (running) begin
            if (entry_valid) begin
                bit [39:0] expected;
                longint    delay;
                for (longint k = 0; k < 4; k++)
                    expected = {symbol(next_symbol + k), expected[39:10]};
                if (entry !== expected)
                    entry_errors = entry_errors + 1;
                if (entry_marker !== is_marker(next_symbol))
                    tag_errors = tag_errors + 1;
                if (entry_marker) begin
                    markers = markers + 1;
                    positions_seen[int'(next_symbol % 7)] = 1'b1;
                end
                delay = h_cycle - launch_cycle[(next_symbol + 3) / 7];
                if (delay < 1 || delay > 2)
                    latency_errors = latency_errors + 1;
                if (!lane_locked || lane_id != lane[3:0])
                    lane_errors = lane_errors + 1;
                next_symbol = next_symbol + 4;
                entries = entries + 1;
            end else if (entry_marker) begin
                tag_errors = tag_errors + 1;
            end

            // One idle cycle in every eight once entries flow
            if (!lane_locked) begin
                flowing = 1'b0;
                last_gap = -1;
            end else if (entry_valid) begin
                flowing = 1'b1;
            end else if (flowing) begin
                if (last_gap >= 0 && h_cycle - last_gap != 8)
                    pattern_errors = pattern_errors + 1;
                last_gap = h_cycle;
            end
        end
    end

    task automatic run(input string name, input int minimum_markers);
        entry_errors = 0;
        tag_errors = 0;
        pattern_errors = 0;
        latency_errors = 0;
        lane_errors = 0;
        entries = 0;
        markers = 0;
        last_gap = -1;
        flowing = 1'b0;
        aligning = 1'b1;
        next_symbol = 0;
        launched = 0;
        launch_cycle.delete();
        @(posedge clk_q);
        rst_n = 1'b0;
        repeat (4) @(posedge clk_q);
        #0.05;
        rst_n = 1'b1;
        running = 1'b1;
        repeat (int'(run_words)) @(posedge clk_q);
        #0.2;
        running = 1'b0;
        locked = 1'b0;
        marker_valid = 1'b0;
        check(entry_errors == 0, $sformatf("%s: %0d entries differ from the stream", name, entry_errors));
        check(tag_errors == 0, $sformatf("%s: %0d marker tag errors", name, tag_errors));
        check(pattern_errors == 0, $sformatf("%s: %0d breaks of the 7 of 8 pattern", name, pattern_errors));
        check(latency_errors == 0, $sformatf("%s: %0d entries outside 1 to 2 clk_h cycles after their last word", name, latency_errors));
        check(lane_errors == 0, $sformatf("%s: %0d lane_locked or lane_id errors", name, lane_errors));
        check(markers >= minimum_markers, $sformatf("%s: %0d marker entries, %0d expected", name, markers, minimum_markers));
    endtask

    function automatic void new_run(int period, longint marker, int lane_value, longint seed_value);
        period_symbols = 68 * longint'(period);
        first_marker = marker;
        slip_symbol = 64'h7fff_ffff_ffff_ffff;
        slip_marker = 0;
        lock_word = 2;
        unlock_word = -1;
        relock_word = -1;
        lane = lane_value;
        seed = mix(seed_value);
        run_words = (first_marker + 5 * period_symbols) / 7 + 4;
    endfunction

    initial begin
        int periods [3];
        periods[0] = 9;
        periods[1] = 13;
        periods[2] = 8;
        h_cycle = 0;
        running = 1'b0;
        for (int i = 0; i < 7; i++)
            positions_seen[i] = 1'b0;

        // First marker at every position of its word, lock ahead of it or with it
        for (longint i = 0; i < 42; i++) begin
            int     period;
            longint position;
            period = periods[int'(i % 3)];
            position = i % 7;
            new_run(period, 7 * (10 + i) + position, int'(i % 16), i);
            if (i >= 21)
                lock_word = 10 + i;
            run($sformatf("P %0d, first marker at %0d", period, position), 6);
        end

        // Lock after the first marker, alignment on the second
        new_run(9, 7 * 12 + 3, 5, 100);
        lock_word = 13;
        run("lock between markers", 4);

        // Lock lost, the stream slips and lock returns at another position
        for (longint slip = 1; slip < 7; slip++) begin
            new_run(13, 7 * 8 + 2, 9, 200 + slip);
            unlock_word = (first_marker + 2 * period_symbols) / 7 + 20;
            slip_symbol = 7 * (unlock_word + 5);
            slip_marker = first_marker + 3 * period_symbols + slip;
            relock_word = unlock_word + 10;
            run_words = (slip_marker + 3 * period_symbols) / 7;
            run($sformatf("relock after a slip of %0d", slip), 6);
        end

        for (int i = 0; i < 7; i++)
            check(positions_seen[i], $sformatf("a marker entry at word position %0d", i));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "lane_gearbox_tb failed");
        $finish;
    end

endmodule
