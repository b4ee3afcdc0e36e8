// Corrector unit test: scrambled pair streams with AM pairs, restarts, lock losses at
// chosen points of a pair and a reset; every output bit is compared, and every marked
// header is descrambled
`timescale 1ns / 1ps

module corrector_tb;

    localparam BEATS = 4400;
    localparam SYMBOLS = 28 * BEATS;
    localparam BITS = 10 * SYMBOLS;
    localparam MAX_PAIRS = 128;
    localparam CUT_KINDS = 5;
    localparam MAX_HEADERS = 40 * MAX_PAIRS;
    localparam AM_PERIOD = 3;
    localparam RESET_LENGTH = 64;
    localparam LATENCY = 4;
    localparam COUNT_LATENCY = 2;
    localparam LANE_LATENCY = 3;

    reg          clk;
    reg          rst_n;
    reg          test_enable;
    reg  [1:0]   line_phase;
    reg  [279:0] beat_in;
    reg  [5:0]   flags_in;
    reg          pair_cut;
    reg  [139:0] error_slice0;
    reg  [139:0] error_slice1;
    reg          release_first0;
    reg          release_first1;
    reg          release_uncorrectable0;
    reg          release_uncorrectable1;
    reg  [3:0]   release_count0;
    reg  [3:0]   release_count1;
    wire         release_boundary;
    wire [2:0]   release_half;
    wire [279:0] beat_out;
    wire [5:0]   flags_out;
    wire         count_pair;
    wire [1:0]   codeword_event;
    wire [1:0]   codeword_uncorrectable;
    wire [7:0]   codeword_errors;
    wire [31:0]  lane_errors;

    corrector dut (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .test_enable            (test_enable),
        .line_phase             (line_phase),
        .beat_in                (beat_in),
        .flags_in               (flags_in),
        .pair_cut               (pair_cut),
        .release_boundary       (release_boundary),
        .release_half           (release_half),
        .error_slice0           (error_slice0),
        .error_slice1           (error_slice1),
        .release_first0         (release_first0),
        .release_first1         (release_first1),
        .release_uncorrectable0 (release_uncorrectable0),
        .release_uncorrectable1 (release_uncorrectable1),
        .release_count0         (release_count0),
        .release_count1         (release_count1),
        .beat_out               (beat_out),
        .flags_out              (flags_out),
        .count_pair             (count_pair),
        .codeword_event         (codeword_event),
        .codeword_uncorrectable (codeword_uncorrectable),
        .codeword_errors        (codeword_errors),
        .lane_errors            (lane_errors)
    );

    initial begin
        clk = 1'b0;
        rst_n = 1'b0;
        test_enable = 1'b0;
        line_phase = 2'd0;
        beat_in = 280'd0;
        flags_in = 6'd0;
        pair_cut = 1'b0;
        error_slice0 = 140'd0;
        error_slice1 = 140'd0;
        release_first0 = 1'b0;
        release_first1 = 1'b0;
        release_uncorrectable0 = 1'b0;
        release_uncorrectable1 = 1'b0;
        release_count0 = 4'd0;
        release_count1 = 4'd0;
    end

    always #0.3294 clk = ~clk;

    // Stream by symbol and bit
    bit [9:0] received_symbol [0:SYMBOLS-1];
    bit [9:0] slice_symbol [0:SYMBOLS-1];
    bit [9:0] expected_symbol [0:SYMBOLS-1];
    int       pair_of [0:SYMBOLS-1];
    int       data_position [0:BITS-1];
    byte      bit_class [0:BITS-1];
    bit       scrambled [0:BITS-1];
    bit       observed_bit [0:BITS-1];
    bit       observed_written [0:BITS-1];
    int       data_length;

    // Beats
    bit [5:0] beat_flags [0:BEATS-1];
    bit       beat_aligned [0:BEATS-1];
    bit       reset_cycle [0:BEATS+15];

    // Pairs
    int       pair_count;
    int       pair_start [0:MAX_PAIRS-1];
    int       pair_length [0:MAX_PAIRS-1];
    int       pair_start_beat [0:MAX_PAIRS-1];
    int       pair_drop_beat [0:MAX_PAIRS-1];
    int       pair_segment [0:MAX_PAIRS-1];
    bit       pair_am [0:MAX_PAIRS-1];
    bit       pair_aligned [0:MAX_PAIRS-1];
    bit [1:0] pair_uncorrectable [0:MAX_PAIRS-1];
    bit [1:0] pair_missing [0:MAX_PAIRS-1];
    bit [3:0] pair_errors0 [0:MAX_PAIRS-1];
    bit [3:0] pair_errors1 [0:MAX_PAIRS-1];
    bit       pair_marked [0:MAX_PAIRS-1];
    bit       pair_cut_by [0:MAX_PAIRS-1];
    int       pair_cut_kind [0:MAX_PAIRS-1];
    bit       pair_skip_first [0:MAX_PAIRS-1];
    bit       pair_tail_error [0:MAX_PAIRS-1];

    // Headers: data position of bit 0, pair, block, beats of first and last bit
    int       header_count;
    int       header_position [0:MAX_HEADERS-1];
    int       header_pair [0:MAX_HEADERS-1];
    int       header_block [0:MAX_HEADERS-1];
    int       header_first_beat [0:MAX_HEADERS-1];
    int       header_last_beat [0:MAX_HEADERS-1];
    byte      header_class [0:MAX_HEADERS-1];

    int       bit_of [0:BITS-1];
    integer   passed = 0;
    integer   failed = 0;

    task automatic verdict(input bit ok, input string what);
        if (ok) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL: %s", what);
        end
    endtask

    function automatic bit random_bit();
        random_bit = $urandom % 2;
    endfunction

    function automatic bit [9:0] random_error();
        bit [9:0] value;
        value = 10'($urandom);
        if (value == 10'd0)
            value = 10'd1;
        random_error = value;
    endfunction

    // Opens a pair at a stream symbol
    int segment;
    int segment_index;
    int reset_beat;

    task automatic open_pair(input int start, input int beat, input bit aligned);
        int p;
        int j;
        int kind;
        p = pair_count;
        j = segment_index;
        pair_start[p] = start;
        pair_length[p] = 1088;
        pair_start_beat[p] = beat;
        pair_drop_beat[p] = BEATS;
        pair_segment[p] = segment;
        pair_am[p] = (j % AM_PERIOD) == 0;
        pair_aligned[p] = aligned;
        pair_uncorrectable[p] = 2'b00;
        pair_missing[p] = 2'b00;
        pair_skip_first[p] = 1'b0;
        pair_tail_error[p] = 1'b0;
        pair_cut_by[p] = 1'b0;
        pair_cut_kind[p] = -1;
        pair_errors0[p] = 4'($urandom);
        pair_errors1[p] = 4'($urandom);

        // Segment 1 marks every odd pair, which puts a marked plain pair and a marked AM
        // pair after a clean one at every offset; later segments mark at random.
        kind = -1;
        if (segment == 1 && (j % 2) == 1)
            kind = (j / 2) % 5;
        if (segment == 2 && (j == 0 || ($urandom % 2) == 0))
            kind = $urandom % 5;
        if (segment >= 3 && (j == 0 || ($urandom % 3) == 0))
            kind = $urandom % 5;
        case (kind)
            0: pair_uncorrectable[p] = 2'b01;
            1: pair_uncorrectable[p] = 2'b10;
            2: pair_uncorrectable[p] = 2'b11;
            3: pair_missing[p] = 2'b01;
            4: pair_missing[p] = 2'b10;
            default: ;
        endcase
        if (segment == 3 && j == 0)
            pair_skip_first[p] = 1'b1;
        pair_marked[p] = !aligned || pair_uncorrectable[p] != 2'b00 || pair_missing[p] != 2'b00;

        if (p > 0 && pair_start[p-1] + pair_length[p-1] > start)
            pair_length[p-1] = start - pair_start[p-1];
        pair_count = pair_count + 1;
        segment_index = segment_index + 1;
    endtask

    // Builds the beat schedule and the pair list
    task automatic build_schedule();
        int b;
        int next_start;
        int restart_request;
        int restart_offset;
        bit restart_forced;
        int drop_beat;
        int glitch_beat;
        int current;
        int position;
        bit aligned;
        bit restart_now;
        int new_start;
        int next_pair_beat;
        int cut;
        int cut_segment;

        pair_count = 0;
        segment = 0;
        segment_index = 0;
        next_start = 28 * 8 + 16;
        restart_request = 130;
        restart_offset = 2;
        restart_forced = 1'b0;
        drop_beat = BEATS;
        glitch_beat = BEATS;
        reset_beat = BEATS;
        cut_segment = -1;
        aligned = 1'b0;
        for (b = 0; b < BEATS + 16; b = b + 1)
            reset_cycle[b] = (b < 4);

        for (b = 0; b < BEATS; b = b + 1) begin
            current = pair_count - 1;
            restart_now = 1'b0;
            // A pair starts on column 0, which offset 4q reaches in beats b with b mod 4 = q mod 4.
            if (b >= restart_request && (b % 4) == (restart_offset % 4)) begin
                position = (current < 0) ? 500 : 28 * b + 4 * restart_offset - pair_start[current];
                if (restart_forced || (position >= 300 && position <= 1000))
                    restart_now = 1'b1;
            end
            if (restart_now) begin
                new_start = 28 * b + 4 * restart_offset;
                segment = segment + 1;
                segment_index = 0;
                aligned = 1'b1;
                restart_request = BEATS;
                next_start = new_start;
            end
            if (b == drop_beat)
                aligned = 1'b0;
            if (b == glitch_beat)
                aligned = 1'b0;
            if (b == glitch_beat + 3)
                aligned = 1'b1;

            beat_aligned[b] = aligned;
            beat_flags[b] = {aligned, 5'd0};
            if (next_start >= 28 * b && next_start < 28 * b + 28) begin
                open_pair(next_start, b, aligned);
                beat_flags[b] = {aligned, pair_am[pair_count-1], 1'b1, 3'((next_start - 28 * b) / 4)};
                next_start = next_start + 1088;

                // schedule of later events, by pairs of each segment
                // Lock is lost after the tail of a clean pair has passed, so the next pair
                // starts unaligned and is cut short by the restart.
                if (segment == 1 && segment_index == 43) begin
                    drop_beat = b + 38;
                    restart_request = b + 110;
                    restart_offset = 5;
                end
                // a short loss of alignment inside a pair, with no restart
                if (segment == 3 && segment_index == 3) begin
                    glitch_beat = b + 15;
                end
                // Segments 3 to 7 each lose lock once in their sixth pair, which is otherwise
                // clean, and restart: in the beat after the start beat, at pair symbol 1004,
                // in the beat before the next pair's start beat, in that start beat itself
                // (which only takes parity of this pair), and at symbol 500.
                if (segment >= 3 && segment < 3 + CUT_KINDS && segment_index >= 6 && cut_segment != segment) begin
                    cut = segment - 3;
                    next_pair_beat = next_start / 28;
                    if ((cut == 2 && (next_start % 28) == 0) || (cut == 3 && (next_start % 28) != 0) ||
                            (cut != 2 && cut != 3)) begin
                        case (cut)
                            0: drop_beat = b + 1;
                            1: drop_beat = (next_start - 1088 + 1004) / 28;
                            2: drop_beat = next_pair_beat - 1;
                            3: drop_beat = next_pair_beat;
                            default: drop_beat = (next_start - 1088 + 500) / 28;
                        endcase
                        pair_cut_kind[pair_count-1] = cut;
                        pair_uncorrectable[pair_count-1] = 2'b00;
                        pair_missing[pair_count-1] = 2'b00;
                        pair_marked[pair_count-1] = !aligned;
                        cut_segment = segment;
                        restart_request = drop_beat + 45;
                        restart_offset = cut + 1;
                    end
                end
                if (segment == 2 && segment_index == 13) begin
                    // The reset ends in a beat where the restart's first pair starts on column 0.
                    reset_beat = 4 * ((b + 12) / 4);
                    restart_request = reset_beat + RESET_LENGTH;
                    restart_offset = 0;
                    restart_forced = 1'b1;
                    for (int r = 0; r < RESET_LENGTH; r = r + 1)
                        reset_cycle[reset_beat + r] = 1'b1;
                end
            end
        end

        // First beat after each alignment loss inside a pair. An aligned pair with an
        // unaligned beat before the next pair's start beat is cut and marked whole.
        for (int p = 0; p < pair_count; p = p + 1) begin
            for (b = pair_start_beat[p] + 1; b < BEATS && 28 * b < pair_start[p] + pair_length[p]; b = b + 1) begin
                if (!beat_aligned[b] && pair_drop_beat[p] == BEATS)
                    pair_drop_beat[p] = b;
            end
            next_pair_beat = (p + 1 < pair_count) ? pair_start_beat[p+1] : (pair_start[p] + pair_length[p] + 27) / 28;
            pair_cut_by[p] = pair_aligned[p] && pair_drop_beat[p] < next_pair_beat;
        end
    endtask

    // Fills the symbols: scrambled data blocks, markers and pad at random, parity at random
    task automatic build_symbols();
        int i;
        int p;
        int m;
        int n;
        int first_block;
        int bit_index;
        int ps;
        int limit;
        bit plain;

        for (i = 0; i < SYMBOLS; i = i + 1) begin
            pair_of[i] = -1;
            received_symbol[i] = 10'($urandom);
        end
        for (i = 0; i < BITS; i = i + 1) begin
            data_position[i] = -1;
            bit_class[i] = 0;
            observed_written[i] = 1'b0;
        end

        data_length = 0;
        for (p = 0; p < pair_count; p = p + 1) begin
            for (ps = 0; ps < pair_length[p] && pair_start[p] + ps < SYMBOLS; ps = ps + 1)
                pair_of[pair_start[p] + ps] = p;
            first_block = pair_am[p] ? 8 : 0;
            limit = 10 * pair_length[p];
            if (limit > 10280)
                limit = 10280;
            for (m = 257 * first_block; m < limit; m = m + 1) begin
                bit_index = 10 * pair_start[p] + m;
                if (bit_index >= BITS)
                    break;
                n = m / 257;
                plain = ((m % 257) == 0) ? 1'b1 : random_bit();
                if (data_length < 58)
                    scrambled[data_length] = random_bit();
                else
                    scrambled[data_length] = plain ^ scrambled[data_length-39] ^ scrambled[data_length-58];
                data_position[bit_index] = data_length;
                received_symbol[bit_index / 10][bit_index % 10] = scrambled[data_length];
                data_length = data_length + 1;
            end
        end
    endtask

    // Errors, error slices and the expected output
    task automatic build_errors();
        int p;
        int i;
        int ps;
        int d;
        int e;
        int count;
        int b;
        bit zeroed;

        for (i = 0; i < SYMBOLS; i = i + 1)
            slice_symbol[i] = 10'd0;

        for (p = 0; p < pair_count; p = p + 1) begin
            for (d = 0; d < 2; d = d + 1) begin
                count = $urandom % 5;
                for (e = 0; e < count; e = e + 1) begin
                    ps = 2 * ($urandom % 544) + d;
                    if (ps < pair_length[p] && pair_start[p] + ps < SYMBOLS) begin
                        i = pair_start[p] + ps;
                        slice_symbol[i] = random_error();
                        received_symbol[i] = received_symbol[i] ^ slice_symbol[i];
                    end
                end
                // errors in the last message symbols, which the next pair's first block uses
                if ((p % 2) == 0 && pair_length[p] == 1088) begin
                    ps = 1022 + d + 2 * ($urandom % 3);
                    i = pair_start[p] + ps;
                    if (i < SYMBOLS) begin
                        slice_symbol[i] = random_error();
                        received_symbol[i] = received_symbol[i] ^ slice_symbol[i];
                        pair_tail_error[p] = 1'b1;
                    end
                end
                // an uncorrectable codeword keeps its errors; an unaligned pair gets garbage
                if (pair_uncorrectable[p][d] || !pair_aligned[p]) begin
                    for (ps = d; ps < pair_length[p] && pair_start[p] + ps < SYMBOLS; ps = ps + 2) begin
                        i = pair_start[p] + ps;
                        if (pair_aligned[p])
                            slice_symbol[i] = 10'd0;
                        else if (($urandom % 16) == 0)
                            slice_symbol[i] = random_error();
                    end
                end
            end
        end

        // noise on symbols before the first pair
        for (i = 0; i < pair_start[0]; i = i + 1)
            slice_symbol[i] = (($urandom % 8) == 0) ? random_error() : 10'd0;

        for (i = 0; i < SYMBOLS; i = i + 1) begin
            p = pair_of[i];
            b = i / 28;
            zeroed = !beat_aligned[b] || p < 0;
            if (p >= 0)
                zeroed = zeroed || !pair_aligned[p] || b >= pair_drop_beat[p];
            expected_symbol[i] = zeroed ? 10'd0 : (received_symbol[i] ^ slice_symbol[i]);
        end
    endtask

    // Header list and bit classes: 0 compared, 1 descrambled, 2 not checked, 3 forced with
    // a zero history (the first data block after a reset)
    task automatic build_headers();
        int p;
        int n;
        int first_block;
        int bit_index;
        int first_beat;
        int last_beat;
        int next_beat;
        byte kind;

        header_count = 0;
        for (p = 0; p < pair_count; p = p + 1) begin
            first_block = pair_am[p] ? 8 : 0;
            next_beat = (p + 1 < pair_count) ? pair_start_beat[p+1] : BEATS;
            for (n = first_block; n < 40; n = n + 1) begin
                bit_index = 10 * pair_start[p] + 257 * n;
                if (257 * n + 5 > 10 * pair_length[p] || bit_index + 5 > BITS)
                    break;
                first_beat = bit_index / 280;
                last_beat = (bit_index + 4) / 280;
                if (last_beat >= next_beat || !reset_free(first_beat, last_beat + LATENCY))
                    kind = 2;
                else if (pair_skip_first[p] && n == first_block)
                    kind = 3;
                else if (pair_marked[p] || pair_cut_by[p])
                    kind = 1;
                else if (pair_drop_beat[p] <= last_beat)
                    kind = 2;
                else
                    kind = 0;
                for (int k = 0; k < 5; k = k + 1)
                    bit_class[bit_index + k] = kind;
                header_position[header_count] = data_position[bit_index];
                header_pair[header_count] = p;
                header_block[header_count] = n;
                header_first_beat[header_count] = first_beat;
                header_last_beat[header_count] = last_beat;
                header_class[header_count] = kind;
                header_count = header_count + 1;
            end
        end
    endtask

    // Per-cycle checks
    integer bit_checks = 0;
    integer bit_errors = 0;
    integer flag_checks = 0;
    integer flag_errors = 0;
    integer lane_checks = 0;
    integer lane_mismatches = 0;
    integer count_checks = 0;
    integer count_mismatches = 0;
    integer release_errors = 0;
    integer pairs_counted = 0;

    function automatic bit reset_free(input int from_cycle, input int to_cycle);
        reset_free = 1'b1;
        for (int c = from_cycle; c <= to_cycle; c = c + 1)
            if (c < 0 || reset_cycle[c])
                reset_free = 1'b0;
    endfunction

    function automatic int pair_starting(input int b);
        pair_starting = -1;
        for (int p = 0; p < pair_count; p = p + 1)
            if (pair_start_beat[p] == b)
                pair_starting = p;
    endfunction

    task automatic check_cycle(input int c);
        int b;
        int i;
        int p;
        int bit_index;
        bit [31:0] lanes;
        bit [1:0] lane_value;
        int lane;
        bit [5:0] expected_flags;

        // decoder release outputs follow the flags applied now
        if (release_boundary !== flags_in[3] || release_half !== flags_in[2:0])
            release_errors = release_errors + 1;

        // beat and flags
        b = c - LATENCY;
        expected_flags = (b >= 0 && b < BEATS && reset_free(b, c - 1)) ? beat_flags[b] : 6'd0;
        flag_checks = flag_checks + 1;
        if (flags_out !== expected_flags) begin
            flag_errors = flag_errors + 1;
            if (flag_errors < 5)
                $display("cycle %0d: flags %h, expected %h", c, flags_out, expected_flags);
        end
        if (b >= 0 && b < BEATS && reset_free(b, c - 1)) begin
            for (int s = 0; s < 28; s = s + 1) begin
                i = 28 * b + s;
                for (int k = 0; k < 10; k = k + 1) begin
                    bit_index = 10 * i + k;
                    observed_bit[bit_index] = beat_out[10*s+k];
                    observed_written[bit_index] = 1'b1;
                    if (bit_class[bit_index] == 0) begin
                        bit_checks = bit_checks + 1;
                        if (beat_out[10*s+k] !== expected_symbol[i][k]) begin
                            bit_errors = bit_errors + 1;
                            if (bit_errors < 8)
                                $display("cycle %0d beat %0d symbol %0d bit %0d (pair %0d): %b, expected %b",
                                         c, b, s, k, pair_of[i], beat_out[10*s+k], expected_symbol[i][k]);
                        end
                    end
                end
            end
        end

        // Lane counts of the beat three cycles back. The lane output has no reset of its own,
        // so a reset in the last cycle before it does not clear it, and it is unknown until the
        // second clock edge.
        b = c - LANE_LATENCY;
        lanes = 32'd0;
        if (b >= 0 && b < BEATS && reset_free(b, c - 2)) begin
            for (int s = 0; s < 28; s = s + 1) begin
                i = 28 * b + s;
                p = pair_of[i];
                if (p >= 0 && pair_aligned[p] && slice_symbol[i] != 10'd0) begin
                    lane = (i % 16) ^ (((i - pair_start[p]) / 16) % 2);
                    lane_value = lanes[2*lane +: 2];
                    lanes[2*lane +: 2] = lane_value + 2'd1;
                end
            end
        end
        if (c >= 2)
            lane_checks = lane_checks + 1;
        if (c >= 2 && lane_errors !== lanes) begin
            lane_mismatches = lane_mismatches + 1;
            if (lane_mismatches < 5)
                $display("cycle %0d: lane errors %h, expected %h", c, lane_errors, lanes);
        end

        // codeword counts of the beat two cycles back
        b = c - COUNT_LATENCY;
        p = (b >= 0 && b < BEATS && reset_free(b, c - 1)) ? pair_starting(b) : -1;
        count_checks = count_checks + 1;
        if (p >= 0 && pair_aligned[p]) begin
            pairs_counted = pairs_counted + 1;
            if (count_pair !== 1'b1 || codeword_event !== 2'b11 ||
                    codeword_uncorrectable !== (pair_uncorrectable[p] | pair_missing[p]) ||
                    codeword_errors !== {pair_errors1[p], pair_errors0[p]})
                count_mismatches = count_mismatches + 1;
        end else begin
            if (count_pair !== 1'b0 || codeword_event !== 2'b00 || codeword_uncorrectable !== 2'b00 ||
                    codeword_errors !== 8'd0)
                count_mismatches = count_mismatches + 1;
        end
    endtask

    // Drives the inputs of cycle c: beat c, and the slices and decisions of beat c-1
    task automatic drive_cycle(input int c);
        int b;
        int p;
        b = c;
        rst_n = !reset_cycle[c];
        line_phase = 2'(c);
        if (b < BEATS) begin
            for (int s = 0; s < 28; s = s + 1)
                beat_in[10*s +: 10] = received_symbol[28*b+s];
            flags_in = beat_flags[b];
        end else begin
            beat_in = 280'd0;
            flags_in = 6'd0;
        end
        // The cut bit only counts with a start flag, so other beats get noise.
        p = (b < BEATS) ? pair_starting(b) : -1;
        pair_cut = (p >= 0) ? pair_cut_by[p] : random_bit();
        b = c - 1;
        error_slice0 = 140'd0;
        error_slice1 = 140'd0;
        release_first0 = 1'b0;
        release_first1 = 1'b0;
        release_uncorrectable0 = random_bit();
        release_uncorrectable1 = random_bit();
        release_count0 = 4'($urandom);
        release_count1 = 4'($urandom);
        if (b >= 0 && b < BEATS) begin
            for (int u = 0; u < 14; u = u + 1) begin
                error_slice0[10*u +: 10] = slice_symbol[28*b+2*u];
                error_slice1[10*u +: 10] = slice_symbol[28*b+2*u+1];
            end
            p = pair_starting(b);
            if (p >= 0) begin
                release_first0 = !pair_missing[p][0];
                release_first1 = !pair_missing[p][1];
                release_uncorrectable0 = pair_uncorrectable[p][0];
                release_uncorrectable1 = pair_uncorrectable[p][1];
                release_count0 = pair_errors0[p];
                release_count1 = pair_errors1[p];
            end
        end
    endtask

    // Marked headers after the run
    integer header_checks = 0;
    integer header_errors = 0;
    integer header_unobserved = 0;
    integer clean_headers = 0;
    integer first_after_clean [0:6];
    integer am_first [0:6];
    integer straddled = 0;
    integer after_drop = 0;
    integer after_missing = 0;
    integer after_tail_error = 0;
    integer after_restart = 0;
    integer after_reset = 0;
    integer unaligned_headers = 0;
    integer cut_headers [0:CUT_KINDS-1];
    integer cut_early_headers = 0;
    integer shared_clean_headers = 0;

    task automatic check_headers();
        int h;
        int dp;
        int p;
        int q;
        bit ok;
        bit seen;
        bit value;
        bit previous_clean;

        // stream bit of each data position
        for (int index = 0; index < BITS; index = index + 1)
            if (data_position[index] >= 0)
                bit_of[data_position[index]] = index;

        for (int k = 0; k < 7; k = k + 1) begin
            first_after_clean[k] = 0;
            am_first[k] = 0;
        end

        for (int k = 0; k < CUT_KINDS; k = k + 1)
            cut_headers[k] = 0;

        for (h = 0; h < header_count; h = h + 1) begin
            if (header_class[h] == 0)
                clean_headers = clean_headers + 1;
            if (header_class[h] == 0 && pair_cut_kind[header_pair[h]] == 3)
                shared_clean_headers = shared_clean_headers + 1;
            if (header_class[h] == 3) begin
                dp = header_position[h];
                ok = 1'b1;
                for (int k = 0; k < 5; k = k + 1)
                    if (!observed_written[bit_of[dp+k]] || observed_bit[bit_of[dp+k]] != (k != 0))
                        ok = 1'b0;
                after_reset = after_reset + 1;
                if (!ok) begin
                    header_errors = header_errors + 1;
                    $display("first header after the reset is not 01111");
                end
            end
            if (header_class[h] != 1)
                continue;
            dp = header_position[h];
            if (dp < 58) begin
                header_unobserved = header_unobserved + 1;
                continue;
            end
            seen = 1'b1;
            for (int k = -58; k < 5; k = k + 1)
                if (!observed_written[bit_of[dp+k]])
                    seen = 1'b0;
            if (!seen) begin
                header_unobserved = header_unobserved + 1;
                continue;
            end
            ok = 1'b1;
            for (int k = 0; k < 5; k = k + 1) begin
                value = observed_bit[bit_of[dp+k]] ^ observed_bit[bit_of[dp+k-39]] ^ observed_bit[bit_of[dp+k-58]];
                if (value != (k != 0))
                    ok = 1'b0;
            end
            header_checks = header_checks + 1;
            p = header_pair[h];
            if (!ok) begin
                header_errors = header_errors + 1;
                if (header_errors < 8)
                    $display("header of pair %0d block %0d (offset %0d, AM %0d) does not descramble to 01111",
                             p, header_block[h], (pair_start[p] % 28) / 4, pair_am[p]);
                continue;
            end

            // coverage of the cases that matter
            q = (pair_start[p] % 28) / 4;
            previous_clean = p > 0 && pair_aligned[p-1] && !pair_marked[p-1] && pair_drop_beat[p-1] == BEATS &&
                             pair_length[p-1] == 1088;
            if (header_block[h] == 0 && previous_clean)
                first_after_clean[q] = first_after_clean[q] + 1;
            if (header_block[h] == 8 && pair_am[p])
                am_first[q] = am_first[q] + 1;
            if (header_first_beat[h] != header_last_beat[h])
                straddled = straddled + 1;
            if (pair_aligned[p] && !pair_marked[p])
                after_drop = after_drop + 1;
            if (pair_missing[p] != 2'b00 && pair_uncorrectable[p] == 2'b00)
                after_missing = after_missing + 1;
            if ((header_block[h] == 0 || (header_block[h] == 8 && pair_am[p])) && previous_clean &&
                    pair_tail_error[p-1])
                after_tail_error = after_tail_error + 1;
            if ((header_block[h] == 0 || (header_block[h] == 8 && pair_am[p])) && p > 0 &&
                    pair_length[p-1] < 1088 && pair_segment[p] != pair_segment[p-1])
                after_restart = after_restart + 1;
            if (!pair_aligned[p])
                unaligned_headers = unaligned_headers + 1;
            if (pair_cut_by[p] && pair_cut_kind[p] >= 0)
                cut_headers[pair_cut_kind[p]] = cut_headers[pair_cut_kind[p]] + 1;
            if (pair_cut_by[p] && header_last_beat[h] < pair_drop_beat[p])
                cut_early_headers = cut_early_headers + 1;
        end
    endtask

    integer cycle;
    integer covered_offsets;

    initial begin
        build_schedule();
        build_symbols();
        build_errors();
        build_headers();

        for (cycle = 0; cycle < BEATS + 8; cycle = cycle + 1) begin
            @(negedge clk);
            check_cycle(cycle);
            drive_cycle(cycle);
        end

        check_headers();

        verdict(pair_count > 60 && reset_beat < BEATS - 200, $sformatf("schedule: %0d pairs, reset at beat %0d",
                pair_count, reset_beat));
        verdict(bit_errors == 0 && bit_checks > 700000,
                $sformatf("%0d of %0d compared output bits wrong", bit_errors, bit_checks));
        verdict(flag_errors == 0, $sformatf("%0d of %0d flag outputs wrong", flag_errors, flag_checks));
        verdict(release_errors == 0, $sformatf("%0d release outputs wrong", release_errors));
        verdict(lane_mismatches == 0, $sformatf("%0d of %0d lane error outputs wrong", lane_mismatches, lane_checks));
        verdict(count_mismatches == 0 && pairs_counted > 50,
                $sformatf("%0d of %0d codeword count outputs wrong, %0d pairs counted", count_mismatches,
                count_checks, pairs_counted));
        verdict(header_errors == 0 && header_checks > 800,
                $sformatf("%0d of %0d marked headers wrong", header_errors, header_checks));
        verdict(header_unobserved <= 2, $sformatf("%0d marked headers not observed", header_unobserved));
        verdict(clean_headers > 1000, $sformatf("only %0d unmarked headers compared", clean_headers));

        covered_offsets = 0;
        for (int k = 0; k < 7; k = k + 1)
            if (first_after_clean[k] > 0 && am_first[k] > 0)
                covered_offsets = covered_offsets + 1;
        verdict(covered_offsets == 7, "first blocks of marked plain and AM pairs after clean pairs, at all offsets");
        verdict(straddled > 10, $sformatf("only %0d marked headers across beats", straddled));
        verdict(after_drop > 10, $sformatf("only %0d headers marked after a lock loss", after_drop));
        $display("cut pairs: %0d, %0d, %0d, %0d headers marked by kind, %0d ahead of the loss; %0d clean with the loss in the next start beat",
                 cut_headers[0], cut_headers[1], cut_headers[2], cut_headers[4], cut_early_headers, shared_clean_headers);
        verdict(cut_early_headers > 100, $sformatf("only %0d headers of cut pairs marked ahead of the loss",
                cut_early_headers));
        for (int k = 0; k < CUT_KINDS; k = k + 1)
            if (k != 3)
                verdict(cut_headers[k] >= 32, $sformatf("lock loss of kind %0d: %0d headers of the cut pair marked",
                        k, cut_headers[k]));
        verdict(shared_clean_headers >= 32, $sformatf("lock loss in the next pair's start beat: %0d headers left clean",
                shared_clean_headers));
        verdict(after_missing > 10, $sformatf("only %0d headers marked for a missing decision", after_missing));
        verdict(after_tail_error > 3, $sformatf("only %0d first blocks after a corrected tail", after_tail_error));
        verdict(after_restart > 0, "first block after a truncated pair");
        verdict(after_reset == 1, "first block after the reset");
        verdict(unaligned_headers > 100, $sformatf("only %0d headers of unaligned pairs", unaligned_headers));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "corrector unit test failed");
        $finish;
    end

endmodule
