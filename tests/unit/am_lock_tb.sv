// Marker lock unit test: lane streams with markers every 680 P bits, checked against a
// model of the search schedule, confirmation and loss rules
`timescale 1ns / 1ps

module am_lock_tb;

    `include "am_values.vh"

    localparam MAX_MARKERS = 64;
    localparam MAX_FAKES = 2;
    localparam MAX_EVENTS = 16;
    localparam RESET_WORDS = 4;

    // Search schedule of the design: the timer starts 127 symbols before a pair boundary
    localparam SEARCH_START = 127;

    reg         clk_q;
    reg         rst_n;
    reg         test_enable;
    reg         restart;
    reg  [15:0] am_period;
    reg  [69:0] lane_word;
    wire [69:0] aligned_word;
    wire        marker_valid;
    wire [2:0]  marker_position;
    wire        locked;
    wire [3:0]  lane_number;

    am_lock dut (
        .clk_q           (clk_q),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .restart         (restart),
        .am_period       (am_period),
        .lane_word       (lane_word),
        .aligned_word    (aligned_word),
        .marker_valid    (marker_valid),
        .marker_position (marker_position),
        .locked          (locked),
        .lane_number     (lane_number)
    );

    initial begin
        clk_q = 1'b0;
        rst_n = 1'b0;
        test_enable = 1'b0;
        restart = 1'b0;
        am_period = 16'd9;
        lane_word = 70'd0;
    end

    always #1.3176 clk_q = ~clk_q;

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
    longint     period_bits;
    longint     start_bit;
    longint     run_seed;
    longint     run_words;
    longint     restart_word;
    longint     dwell;
    int         run_lane;
    longint     grid_offset;
    bit [119:0] marker_flip [MAX_MARKERS];
    int         marker_lane [MAX_MARKERS];
    longint     fake_bit [MAX_FAKES];
    int         fake_count;

    function automatic longint unsigned mix(longint unsigned value);
        longint unsigned x;
        x = value + 64'h9e3779b97f4a7c15;
        x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
        x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
        return x ^ (x >> 31);
    endfunction

    function automatic bit [119:0] lane_marker(int lane);
        return AM_MARKERS[120 * lane +: 120];
    endfunction

    function automatic bit [119:0] sent_marker(longint index);
        if (index < MAX_MARKERS)
            return lane_marker(marker_lane[int'(index)]) ^ marker_flip[int'(index)];
        return lane_marker(run_lane);
    endfunction

    function automatic bit [69:0] overlay(bit [69:0] word, longint first, longint marker_start, bit [119:0] bits);
        for (longint b = 0; b < 120; b++) begin
            longint place;
            place = marker_start + b - first;
            if (place >= 0 && place < 70)
                word[place[6:0]] = bits[b[6:0]];
        end
        return word;
    endfunction

    // Data bits at stream positions that are multiples of 4 are zero, which no CM half
    // can match at any alignment, so the data never holds a false candidate.
    function automatic bit [69:0] make_word(longint index);
        bit [127:0] random;
        bit [69:0]  word;
        longint     first;
        longint     last_marker;
        first = 70 * index;
        random = {mix(run_seed ^ (2 * index)), mix(run_seed ^ (2 * index + 1))};
        word = random[69:0];
        for (longint i = 0; i < 70; i++) begin
            if ((first + i) % 4 == 0)
                word[i[6:0]] = 1'b0;
        end
        if (first + 69 >= start_bit) begin
            last_marker = (first + 69 - start_bit) / period_bits;
            for (longint m = last_marker - 1; m <= last_marker; m++) begin
                if (m >= 0)
                    word = overlay(word, first, start_bit + m * period_bits, sent_marker(m));
            end
        end
        for (int f = 0; f < fake_count; f++)
            word = overlay(word, first, fake_bit[f], lane_marker(run_lane));
        return word;
    endfunction

    // Model of the marker rules
    function automatic longint marker_word(longint marker_start);
        return (marker_start + 9 - grid_offset) / 70;
    endfunction

    function automatic bit good_cm(longint index);
        bit [119:0] bits;
        bits = sent_marker(index);
        return (bits[23:0] == AM_COMMON) || (bits[55:32] == ~AM_COMMON);
    endfunction

    function automatic int number_lane(bit [119:0] bits);
        if (bits[103:96] != ~bits[71:64])
            return -1;
        for (int lane = 0; lane < 16; lane++) begin
            if (bits[71:64] == AM_UM0[8 * lane +: 8])
                return lane;
        end
        return -1;
    endfunction

    // A locked lane needs its own number in UM0 or, complemented, in UM3
    function automatic bit own_number(bit [119:0] bits, int lane);
        bit [7:0] own;
        own = AM_UM0[8 * lane +: 8];
        return (bits[71:64] == own) || (bits[103:96] == ~own);
    endfunction

    longint expected_word [MAX_EVENTS];
    bit     expected_level [MAX_EVENTS];
    int     expected_lane [MAX_EVENTS];
    int     expected_count;

    function automatic void add_event(longint word, bit level, int lane);
        if (word < run_words && expected_count < MAX_EVENTS) begin
            expected_word[expected_count] = word;
            expected_level[expected_count] = level;
            expected_lane[expected_count] = lane;
            expected_count = expected_count + 1;
        end
    endfunction

    // Search window q: after a reset or restart in cycle base the search starts at offset
    // 0, after a failure in cycle base it stays at the offset it had. The first word after
    // an offset step is masked.
    function automatic void search_window(bit after_fail, longint base, int q, output longint low, output longint high);
        if (after_fail && q == 0) begin
            low = base;
            high = base + dwell - 1;
        end else if (after_fail) begin
            low = base + 10 * q * dwell + 1;
            high = base + (10 * q + 1) * dwell - 1;
        end else begin
            low = base + (10 * q + grid_offset) * dwell + 1;
            high = base + (10 * q + grid_offset + 1) * dwell - 1;
        end
    endfunction

    // First detectable item in words low to high: a marker (index >= 0) or a fake (-1 - f)
    function automatic bit find_candidate(longint low, longint high, output longint item, output longint start);
        bit found;
        found = 1'b0;
        for (longint m = 0; m < MAX_MARKERS + 8; m++) begin
            longint marker_start;
            marker_start = start_bit + m * period_bits;
            if (!found && marker_word(marker_start) >= low && marker_word(marker_start) <= high && good_cm(m)) begin
                found = 1'b1;
                item = m;
                start = marker_start;
            end
        end
        for (int f = 0; f < fake_count; f++) begin
            if (marker_word(fake_bit[f]) >= low && marker_word(fake_bit[f]) <= high && (!found || fake_bit[f] < start)) begin
                found = 1'b1;
                item = -1 - longint'(f);
                start = fake_bit[f];
            end
        end
        return found;
    endfunction

    function automatic void build_expectations();
        bit     after_fail;
        longint base;
        longint restart_at;
        bit     done;
        expected_count = 0;
        after_fail = 1'b0;
        base = RESET_WORDS - 1;
        restart_at = restart_word;
        done = 1'b0;
        while (!done) begin
            longint item;
            longint item_start;
            longint item_word;
            longint predicted;
            longint predicted_word;
            bit     found;
            bit     restarted;
            bit [119:0] candidate_bits;
            found = 1'b0;
            restarted = 1'b0;
            for (int q = 0; q < 4 && !found; q++) begin
                longint low;
                longint high;
                search_window(after_fail, base, q, low, high);
                found = find_candidate(low, high, item, item_start);
            end
            if (found)
                item_word = marker_word(item_start);

            // Restart ahead of the candidate's checks
            if (restart_at >= 0 && (!found || restart_at <= item_word + 2)) begin
                after_fail = 1'b0;
                base = restart_at;
                restart_at = -1;
                continue;
            end
            if (!found || item_word + 2 >= run_words) begin
                done = 1'b1;
                continue;
            end

            candidate_bits = (item >= 0) ? sent_marker(item) : lane_marker(run_lane);
            if (number_lane(candidate_bits) < 0) begin
                after_fail = 1'b1;
                base = item_word + 2;
                continue;
            end

            // Confirmation one period on
            predicted = item_start + period_bits;
            predicted_word = marker_word(predicted);
            if (restart_at >= 0 && restart_at <= predicted_word + 2) begin
                after_fail = 1'b0;
                base = restart_at;
                restart_at = -1;
                continue;
            end
            if (predicted_word + 2 >= run_words) begin
                done = 1'b1;
                continue;
            end
            if (item < 0 || !good_cm(item + 1)) begin
                after_fail = 1'b1;
                base = predicted_word + 1;
                continue;
            end
            if (number_lane(sent_marker(item + 1)) != number_lane(candidate_bits)) begin
                after_fail = 1'b1;
                base = predicted_word + 2;
                continue;
            end
            add_event(predicted_word + 2, 1'b1, number_lane(candidate_bits));

            // Locked: three predicted markers in a row that fail drop the lock. The CM
            // bits are judged one word after the marker word, the number one word later.
            begin
                int     misses;
                int     lane;
                longint next_marker;
                misses = 0;
                lane = number_lane(candidate_bits);
                next_marker = item + 2;
                while (!restarted && !done) begin
                    longint next_word;
                    longint decided;
                    bit     cm_fails;
                    next_word = marker_word(start_bit + next_marker * period_bits);
                    cm_fails = !good_cm(next_marker);
                    decided = cm_fails ? next_word + 1 : next_word + 2;
                    if (restart_at >= 0 && restart_at <= decided) begin
                        add_event(restart_at, 1'b0, 0);
                        after_fail = 1'b0;
                        base = restart_at;
                        restart_at = -1;
                        restarted = 1'b1;
                    end else if (decided >= run_words) begin
                        done = 1'b1;
                    end else begin
                        misses = (cm_fails || !own_number(sent_marker(next_marker), lane)) ? misses + 1 : 0;
                        if (misses == 3) begin
                            add_event(decided, 1'b0, 0);
                            after_fail = 1'b1;
                            base = decided;
                            restarted = 1'b1;
                        end
                        next_marker = next_marker + 1;
                    end
                end
            end
        end
    endfunction

    // Clean run set-up
    function automatic void new_run(int period, longint start, int lane, longint seed);
        period_bits = 680 * longint'(period);
        start_bit = start;
        run_lane = lane;
        run_seed = mix(seed);
        grid_offset = (start % 10 + 9) % 10;
        dwell = 1 + (SEARCH_START + 68 * (longint'(period) - 1)) / 7;
        run_words = RESET_WORDS + 2 + (grid_offset + 4) * dwell;
        restart_word = -1;
        fake_count = 0;
        for (int m = 0; m < MAX_MARKERS; m++) begin
            marker_flip[m] = 120'd0;
            marker_lane[m] = lane;
        end
    endfunction

    // Drives one run and checks it against the stream and the expected events
    longint lock_words;

    task automatic run(input string name, input int period);
        bit [69:0] words [2];
        bit        locked_before;
        int        lane_expected;
        int        next_event;
        int        content_errors;
        int        tag_errors;
        int        tags;
        longint    first_lock;
        am_period = period[15:0];
        build_expectations();
        next_event = 0;
        content_errors = 0;
        tag_errors = 0;
        tags = 0;
        locked_before = 1'b0;
        lane_expected = 0;
        first_lock = -1;
        words[0] = 70'd0;
        words[1] = 70'd0;
        for (longint w = 0; w <= run_words; w++) begin
            @(negedge clk_q);

            // Outputs for word w - 1
            if (w >= 1) begin
                longint     index;
                longint     grid_start;
                bit [139:0] pair;
                bit [69:0]  expected_symbols;
                bit         expected_marker;
                int         expected_position;
                index = w - 1;
                if (locked !== locked_before) begin
                    if (next_event < expected_count && expected_word[next_event] == index && expected_level[next_event] == locked) begin
                        passed = passed + 1;
                        lane_expected = expected_lane[next_event];
                    end else begin
                        failed = failed + 1;
                        $display("FAIL: %s: locked went %0d after word %0d, expected %0s", name, locked, index,
                                 (next_event < expected_count) ? $sformatf("%0d after word %0d", expected_level[next_event], expected_word[next_event]) : "no change");
                    end
                    next_event = next_event + 1;
                    if (locked && first_lock < 0)
                        first_lock = index;
                end
                locked_before = locked;

                grid_start = 70 * index - 9 + grid_offset;
                pair = {words[1], words[0]};
                pair = pair >> (61 + grid_offset);
                expected_symbols = pair[69:0];
                expected_marker = 1'b0;
                expected_position = 0;
                for (int u = 0; u < 7; u++) begin
                    if (grid_start + 10 * u >= start_bit && (grid_start + 10 * u - start_bit) % period_bits == 0) begin
                        expected_marker = 1'b1;
                        expected_position = u;
                    end
                end
                if (locked) begin
                    if (aligned_word !== expected_symbols)
                        content_errors = content_errors + 1;
                    if (marker_valid !== expected_marker || (expected_marker && marker_position != expected_position[2:0]))
                        tag_errors = tag_errors + 1;
                    if (expected_marker)
                        tags = tags + 1;
                    if (lane_number != lane_expected[3:0])
                        tag_errors = tag_errors + 1;
                end else if (marker_valid) begin
                    tag_errors = tag_errors + 1;
                end
            end

            // Word w
            words[0] = words[1];
            words[1] = make_word(w);
            lane_word = words[1];
            rst_n = (w >= RESET_WORDS);
            restart = (w == restart_word);
        end
        check(next_event == expected_count, $sformatf("%s: %0d of %0d lock events seen", name, next_event, expected_count));
        check(expected_count > 0, $sformatf("%s: the run locks", name));
        check(content_errors == 0, $sformatf("%s: %0d aligned words differ from the stream", name, content_errors));
        check(tag_errors == 0, $sformatf("%s: %0d marker tag or lane number errors", name, tag_errors));
        lock_words = first_lock - RESET_WORDS + 1;
    endtask

    // Marker faults
    function automatic void flip(int index, int bit_index);
        marker_flip[index][bit_index] = ~marker_flip[index][bit_index];
    endfunction

    function automatic void corrupt_both_halves(int index);
        flip(index, 5);
        flip(index, 44);
    endfunction

    // UM0 or UM3 of one marker shows another lane's number
    function automatic void other_um0(int index, int lane);
        marker_flip[index][71:64] = marker_flip[index][71:64] ^ AM_UM0[8 * run_lane +: 8] ^ AM_UM0[8 * lane +: 8];
    endfunction

    function automatic void other_um3(int index, int lane);
        marker_flip[index][103:96] = marker_flip[index][103:96] ^ AM_UM0[8 * run_lane +: 8] ^ AM_UM0[8 * lane +: 8];
    endfunction

    initial begin
        int     periods [4];
        longint lock_time;
        periods[0] = 9;
        periods[1] = 13;
        periods[2] = 23;
        periods[3] = 10;

        // Every start bit offset within the word, at several periods and lanes
        for (longint i = 0; i < 140; i++) begin
            int period;
            period = periods[int'(i % 4)];
            new_run(period, 70 * (RESET_WORDS + 2 + longint'(mix(i) % (680 * period / 70))) + i % 70, int'(i % 16), i);
            run($sformatf("offset %0d, P %0d", i % 70, period), period);
        end

        // Standard spacing: lock and one more marker
        new_run(4096, 70 * 40 + 31, 9, 1000);
        run_words = marker_word(start_bit + 2 * period_bits) + 3;
        run("P 4096", 4096);
        check(lock_words == marker_word(start_bit + period_bits) + 2 - RESET_WORDS + 1, "P 4096: lock at the second marker");
        lock_time = lock_words;
        $display("P 4096: locked %0d clk_q cycles after reset (%0.1f us)", lock_time, lock_time * 2.6352e-3);

        // One corrupted half still matches
        new_run(13, 70 * 10 + 1, 3, 2001);
        flip(0, 0);
        flip(0, 23);
        flip(1, 32);
        flip(2, 7);
        flip(2, 12);
        flip(3, 50);
        run("one half corrupted", 13);
        check(lock_words == marker_word(start_bit + period_bits) + 2 - RESET_WORDS + 1, "one half corrupted: lock at the second marker");

        // Both halves corrupted do not confirm
        new_run(13, 70 * 12 + 41, 7, 2002);
        corrupt_both_halves(1);
        run("second marker corrupted", 13);
        new_run(13, 70 * 9 + 51, 8, 2003);
        corrupt_both_halves(0);
        corrupt_both_halves(2);
        run("first and third markers corrupted", 13);

        // Lane number rules
        new_run(9, 70 * 11 + 61, 2, 2004);
        marker_lane[1] = 12;
        run("lane numbers differ", 9);
        new_run(9, 70 * 11 + 21, 14, 2005);
        flip(0, 99);
        run("UM3 not the complement of UM0", 9);
        new_run(9, 70 * 11 + 11, 15, 2006);
        flip(0, 66);
        flip(0, 98);
        run("UM0 not in the table", 9);
        new_run(23, 70 * 7 + 1, 0, 2007);
        flip(0, 64);
        flip(0, 96);
        flip(1, 70);
        flip(1, 102);
        flip(2, 71);
        flip(2, 103);
        run("corrupted lane numbers", 23);

        // Loss and regain: two misses and a hit keep lock, three misses drop it
        new_run(13, 70 * 10 + 1, 11, 2008);
        run_words = marker_word(start_bit + 14 * period_bits) + 4;
        corrupt_both_halves(3);
        corrupt_both_halves(4);
        flip(5, 3);
        corrupt_both_halves(6);
        corrupt_both_halves(7);
        corrupt_both_halves(8);
        run("loss and regain", 13);
        check(expected_count == 3, "loss and regain: three lock events modelled");

        // Markers of another lane at the predicted place: lost after three, locked again
        // on the new number
        new_run(13, 70 * 10 + 31, 11, 2013);
        run_words = marker_word(start_bit + 9 * period_bits) + 4;
        for (int m = 3; m < MAX_MARKERS; m++)
            marker_lane[m] = 12;
        run("another lane's markers", 13);
        check(expected_count == 3, "another lane's markers: three lock events modelled");
        check(lane_number == 4'd12, "another lane's markers: locked again as lane 12");

        // Two markers whose UM0 and UM3 both read as another lane lock on that number,
        // which the own markers after them drop
        new_run(13, 70 * 10 + 41, 11, 2018);
        run_words = marker_word(start_bit + 8 * period_bits) + 4;
        for (int m = 0; m < 2; m++) begin
            other_um0(m, 12);
            other_um3(m, 12);
        end
        run("wrong number from two markers", 13);
        check(expected_count == 3, "wrong number from two markers: three lock events modelled");
        check(lane_number == 4'd11, "wrong number from two markers: locked again as lane 11");

        // Failed CM bits and other numbers count together
        new_run(9, 70 * 9 + 21, 3, 2014);
        run_words = marker_word(start_bit + 9 * period_bits) + 4;
        corrupt_both_halves(3);
        marker_lane[4] = 15;
        marker_lane[5] = 0;
        run("CM miss, then two other numbers", 9);
        check(expected_count == 3, "CM miss, then two other numbers: three lock events modelled");
        new_run(9, 70 * 9 + 41, 8, 2015);
        run_words = marker_word(start_bit + 9 * period_bits) + 4;
        marker_lane[3] = 9;
        marker_lane[4] = 7;
        corrupt_both_halves(5);
        run("two other numbers, then a CM miss", 9);
        check(expected_count == 3, "two other numbers, then a CM miss: three lock events modelled");

        // Another number in one UM half only is the own number with bit errors
        new_run(13, 70 * 10 + 51, 5, 2016);
        run_words = marker_word(start_bit + 10 * period_bits) + 4;
        for (int m = 2; m < 5; m++)
            other_um0(m, 6);
        for (int m = 5; m < 8; m++)
            other_um3(m, 4);
        flip(8, 66);
        flip(9, 101);
        run("another number in one half", 13);
        check(expected_count == 1, "another number in one half: lock kept");

        // Bit errors in both UM halves fail the marker; two and a good one keep lock
        new_run(13, 70 * 10 + 21, 13, 2017);
        run_words = marker_word(start_bit + 12 * period_bits) + 4;
        for (int m = 2; m < 4; m++) begin
            flip(m, 64 + m);
            flip(m, 99);
        end
        for (int m = 5; m < 8; m++) begin
            flip(m, 70);
            flip(m, 96 + m);
        end
        run("both UM halves corrupted", 13);
        check(expected_count == 3, "both UM halves corrupted: three lock events modelled");

        // Four markers missing
        new_run(9, 70 * 8 + 1, 6, 2009);
        run_words = marker_word(start_bit + 12 * period_bits) + 4;
        for (int m = 4; m < 8; m++)
            corrupt_both_halves(m);
        run("markers missing", 9);

        // Restart while locked and while confirming
        new_run(13, 70 * 10 + 11, 4, 2010);
        restart_word = marker_word(start_bit + 4 * period_bits) + 30;
        run_words = restart_word + 14 * dwell;
        run("restart while locked", 13);
        check(expected_count == 3, "restart while locked: three lock events modelled");
        new_run(13, 70 * 10 + 1, 5, 2011);
        restart_word = marker_word(start_bit) + 40;
        run_words = restart_word + 14 * dwell;
        run("restart while confirming", 13);

        // A marker copy off the period grid is a candidate that fails to confirm
        new_run(9, 70 * 50 + 1, 10, 2012);
        fake_bit[0] = 70 * 20 + 11;
        fake_count = 1;
        run("false candidate", 9);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "am_lock_tb failed");
        $finish;
    end

endmodule
