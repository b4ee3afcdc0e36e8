// Transmit path test: framing, both encoders, striping, marker insertion and the PMA
// multiplexer on a stream of pairs, checked at the PMA pins
`timescale 1ns / 1ps

module tx_path_tb;

`include "am_values.vh"

    localparam PAIR = 1088;
    localparam FIRST_PAIR = 112;
    localparam PAIRS = 24;
    localparam CHECKED_PAIRS = 23;
    localparam AM_EVERY = 4;

    // Pairs 0 and 4 are cut three and nine rows short, as at a realignment, so that the
    // AM pairs after them change the parity of their rows against the words. They restart
    // it in row 2 (line phase 1) and in row 6 (line phase 3) of a word.
    // Pairs 8 to 21 are cut to 15 to 28 rows, each length once, so that the pairs after
    // them start in every row of a word after an odd and after an even number of rows.
    function automatic integer rows_of(input integer pair);
        case (pair)
            0: rows_of = 65;
            4: rows_of = 59;
            8: rows_of = 15;
            9: rows_of = 16;
            10: rows_of = 17;
            11: rows_of = 19;
            12: rows_of = 18;
            13: rows_of = 20;
            14: rows_of = 23;
            15: rows_of = 28;
            16: rows_of = 24;
            17: rows_of = 21;
            18: rows_of = 22;
            19: rows_of = 26;
            20: rows_of = 27;
            21: rows_of = 25;
            default: rows_of = 68;
        endcase
    endfunction

    function automatic integer cut_of(input integer pair);
        cut_of = PAIR - 16 * rows_of(pair);
    endfunction

    function automatic integer sent_symbols();
        integer pair;
        sent_symbols = FIRST_PAIR;
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin
            sent_symbols = sent_symbols + PAIR - cut_of(pair);
        end
    endfunction

    // AM pairs are every fourth from pair 1 up to pair 7. The short pairs are plain, because
    // the markers would hide the lane exchange in the first rows of a pair.
    function automatic am_of(input integer pair);
        am_of = (pair % AM_EVERY == 1) && (pair < 8);
    endfunction

    localparam BEATS = sent_symbols() / 28 + 8;
    localparam STREAM = 28 * BEATS;
    localparam WORDS = STREAM / 112;

    // Pipeline from the framing input to the striping input: framing 0, encoders 4. The
    // clk_q word takes beats 4m to 4m+3 on the edge after the last one reaches the
    // striping, and the multiplexer registers it one clk_q period (four edges) later.
    localparam FRAME_TO_STRIPE = 4;
    localparam FIRST_TO_PINS = 3 + FRAME_TO_STRIPE + 1 + 4;

    // beat 0 enters at a phase-0 cycle (BASE a multiple of four)
    localparam BASE = 40;

    // Clocks: clk_q rises with every fourth clk_line edge
    reg       clk_line;
    reg       clk_q;
    reg       rst_n;
    reg [1:0] line_phase;
    integer   clock_edges = 0;

    initial begin
        clk_line = 1'b0;
        clk_q = 1'b0;
        forever begin
            #0.3294;
            clk_line = 1'b1;
            if (clock_edges % 4 == 0) begin
                clk_q = 1'b1;
            end else if (clock_edges % 4 == 2) begin
                clk_q = 1'b0;
            end
            clock_edges = clock_edges + 1;
            #0.3294;
            clk_line = 1'b0;
        end
    end

    // Transmit path
    reg  [279:0]  beat_in;
    reg  [5:0]    flags_in;
    wire [279:0]  framed_beat;
    wire [5:0]    framed_flags;
    wire [5:0]    stripe_flags;
    wire [139:0]  slice_a;
    wire [139:0]  slice_b;
    wire [139:0]  encoded_a;
    wire [139:0]  encoded_b;
    reg  [279:0]  encoded_beat;
    wire [1119:0] lane_word;
    wire          am_start;
    wire [2:0]    am_position;
    wire [1119:0] marked_word;
    wire [1119:0] pma_tx_data;

    genvar t;
    generate
        for (t = 0; t < 14; t = t + 1) begin : split
            assign slice_a[10*t +: 10] = framed_beat[20*t +: 10];
            assign slice_b[10*t +: 10] = framed_beat[20*t + 10 +: 10];
        end
    endgenerate

    integer symbol;

    always @(*) begin
        for (symbol = 0; symbol < 14; symbol = symbol + 1) begin
            encoded_beat[20*symbol +: 10] = encoded_a[10*symbol +: 10];
            encoded_beat[20*symbol + 10 +: 10] = encoded_b[10*symbol +: 10];
        end
    end

    tx_frame u_frame (
        .clk          (clk_line),
        .rst_n        (rst_n),
        .test_enable  (1'b0),
        .beat_in      (beat_in),
        .flags_in     (flags_in),
        .beat_out     (framed_beat),
        .flags_out    (framed_flags),
        .stripe_flags (stripe_flags)
    );

    rs_encoder #(.CODEWORD(0)) u_encoder_a (
        .clk         (clk_line),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .slice_in    (slice_a),
        .boundary    (framed_flags[3]),
        .start_half  (framed_flags[2:0]),
        .am_pair     (framed_flags[4]),
        .slice_out   (encoded_a)
    );

    rs_encoder #(.CODEWORD(1)) u_encoder_b (
        .clk         (clk_line),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .slice_in    (slice_b),
        .boundary    (framed_flags[3]),
        .start_half  (framed_flags[2:0]),
        .am_pair     (framed_flags[4]),
        .slice_out   (encoded_b)
    );

    tx_stripe u_stripe (
        .clk_line    (clk_line),
        .rst_line_n  (rst_n),
        .clk_q       (clk_q),
        .test_enable (1'b0),
        .line_phase  (line_phase),
        .beat        (encoded_beat),
        .flags       (stripe_flags),
        .lane_word   (lane_word),
        .am_start    (am_start),
        .am_position (am_position)
    );

    am_insert u_insert (
        .clk_q         (clk_q),
        .rst_n         (rst_n),
        .test_enable   (1'b0),
        .lane_word     (lane_word),
        .am_start      (am_start),
        .am_position   (am_position),
        .lane_word_out (marked_word)
    );

    tx_mux u_mux (
        .clk_q       (clk_q),
        .lane_word   (marked_word),
        .pma_tx_data (pma_tx_data)
    );

    // Reference arithmetic
    function [9:0] gf_multiply;
        input [9:0] a;
        input [9:0] b;
        reg   [9:0] multiple;
        integer     j;
        begin
            gf_multiply = 10'd0;
            multiple = a;
            for (j = 0; j < 10; j = j + 1) begin
                if (b[j]) begin
                    gf_multiply = gf_multiply ^ multiple;
                end
                multiple = {multiple[8:3], multiple[2] ^ multiple[9], multiple[1:0], multiple[9]};
            end
        end
    endfunction

    // Streams
    reg [9:0] stream_in [0:STREAM-1];
    reg [9:0] stream_out [0:STREAM-1];
    integer   seed = 1088;
    integer   index;

    function automatic integer pair_start_of(input integer pair);
        integer earlier;
        pair_start_of = FIRST_PAIR + pair * PAIR;
        for (earlier = 0; earlier < pair; earlier = earlier + 1) begin
            pair_start_of = pair_start_of - cut_of(earlier);
        end
    endfunction

    // First row of the pair that holds stream row r
    function automatic integer grid_row(input integer r);
        integer pair;
        grid_row = FIRST_PAIR / 16;
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin
            if (pair_start_of(pair) <= 16 * r) begin
                grid_row = pair_start_of(pair) / 16;
            end
        end
    endfunction

    initial begin
        rst_n = 1'b0;
        line_phase = 2'd0;
        beat_in = 280'd0;
        flags_in = 6'd0;
        for (index = 0; index < STREAM; index = index + 1) begin
            stream_in[index] = $random(seed);
            stream_out[index] = 10'd0;
        end
    end

    // The cycle after edge k has line_phase k mod 4, so it is 0 in every cycle that begins
    // at a clk_q rising edge. Beat n enters framing at line phase n mod 4 and reaches the
    // striping four cycles later at the same phase, in lane order.
    integer edge_number = 0;
    integer beat_number;
    integer pair;
    integer offset;

    always @(posedge clk_line) begin
        edge_number <= edge_number + 1;
        line_phase <= edge_number % 4;
        if (edge_number == 20) begin
            rst_n <= 1'b1;
        end
        beat_number = edge_number - BASE;
        if (beat_number >= 0 && beat_number < BEATS) begin
            for (offset = 0; offset < 28; offset = offset + 1) begin
                beat_in[10*offset +: 10] <= stream_in[28*beat_number + offset];
            end
            flags_in <= 6'b100000;
            for (pair = 0; pair < PAIRS; pair = pair + 1) begin
                if (pair_start_of(pair) / 28 == beat_number) begin
                    flags_in <= {1'b1, am_of(pair), 1'b1, 3'((pair_start_of(pair) % 28) / 4)};
                end
            end
        end else begin
            beat_in <= 280'd0;
            flags_in <= 6'd0;
        end
    end

    // line_phase against clk_q: the cycle that ends at a clk_q rising edge is phase 3
    integer phase_errors = 0;
    integer phase_edges = 0;

    always @(posedge clk_q) begin
        phase_edges = phase_edges + 1;
        if (phase_edges > 1 && line_phase !== 2'd3) begin
            phase_errors = phase_errors + 1;
        end
    end

    // Words at the pins: word m leaves the multiplexer FIRST_TO_PINS edges after its
    // first beat entered framing, and is read one edge later. Word m holds stream rows 7m
    // to 7m+6, and in rows of odd parity against the pairs' first row a lane carries the
    // column of the other lane of its lane pair.
    integer word;
    integer lane;
    integer position;
    integer row;
    integer row_parity;
    integer bit_index;

    always @(posedge clk_line) begin
        word = (edge_number - BASE - FIRST_TO_PINS - 1) / 4;
        if (edge_number >= BASE + FIRST_TO_PINS + 1 && (edge_number - BASE - FIRST_TO_PINS - 1) % 4 == 0
            && word < WORDS) begin
            for (lane = 0; lane < 16; lane = lane + 1) begin
                for (position = 0; position < 7; position = position + 1) begin
                    row = 7*word + position;
                    row_parity = (row + grid_row(row)) % 2;
                    for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin
                        stream_out[16*row + (lane ^ row_parity)][bit_index] =
                            pma_tx_data[280*(lane / 4) + 4*(10*position + bit_index) + lane % 4];
                    end
                end
            end
        end
    end

    // Checks once every word is out
    integer passed = 0;
    integer failed = 0;
    integer reported = 0;
    integer am_pairs = 0;
    integer cut_pairs = 0;
    integer errors;
    integer start_word;
    integer codeword;
    integer j;
    integer n;
    reg [9:0] root;
    reg [9:0] syndrome;
    reg [9:0] marker;

    task automatic result(input integer error_count, input string what, input integer which);
        if (error_count == 0) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            if (reported < 10) begin
                reported = reported + 1;
                $display("FAIL pair %0d: %s (%0d symbols)", which, what, error_count);
            end
        end
    endtask

    // Stream symbol as sent, with the markers of AM pairs
    function automatic [9:0] expected_symbol(input integer n);
        integer pair;
        integer k;
        expected_symbol = stream_in[n];
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin
            k = n - pair_start_of(pair);
            if (am_of(pair) && k >= 0 && k < 192) begin
                expected_symbol = AM_MARKERS[120*((k % 16) ^ ((k / 16) % 2)) + 10*(k / 16) +: 10];
            end
        end
    endfunction

    initial begin
        wait (edge_number == BASE + FIRST_TO_PINS + 1 + 4 * WORDS + 4);
        if (phase_errors == 0 && phase_edges > 100) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL: line_phase not 3 before %0d of %0d clk_q edges", phase_errors, phase_edges);
        end
        for (pair = 0; pair < CHECKED_PAIRS; pair = pair + 1) begin
            // start word after a pair cut within its message, every lane symbol
            if (pair > 0 && rows_of(pair - 1) <= 64) begin
                errors = 0;
                start_word = pair_start_of(pair) / 112;
                for (n = 112*start_word; n < 112*start_word + 112; n = n + 1) begin
                    if (stream_out[n] !== expected_symbol(n)) begin
                        errors = errors + 1;
                    end
                end
                result(errors, $sformatf("start in row %0d after a pair of %0d rows",
                                         (pair_start_of(pair) / 16) % 7, rows_of(pair - 1)), pair);
            end

            // markers
            if (am_of(pair)) begin
                am_pairs = am_pairs + 1;
                errors = 0;
                for (lane = 0; lane < 16; lane = lane + 1) begin
                    for (j = 0; j < 12; j = j + 1) begin
                        marker = AM_MARKERS[120*lane + 10*j +: 10];
                        if (stream_out[pair_start_of(pair) + 16*j + (lane ^ (j % 2))] !== marker) begin
                            errors = errors + 1;
                        end
                    end
                end
                result(errors, "markers", pair);
            end

            // message and pad unchanged, up to the cut of a cut pair
            errors = 0;
            for (n = am_of(pair) ? 192 : 0; n < 1028 && n < PAIR - cut_of(pair); n = n + 1) begin
                if (stream_out[pair_start_of(pair) + n] !== stream_in[pair_start_of(pair) + n]) begin
                    errors = errors + 1;
                end
            end
            result(errors, "message", pair);
            if (cut_of(pair) != 0) begin
                cut_pairs = cut_pairs + 1;
                continue;
            end

            // parity of both codewords
            for (codeword = 0; codeword < 2; codeword = codeword + 1) begin
                errors = 0;
                root = 10'd1;
                for (j = 0; j < 30; j = j + 1) begin
                    syndrome = 10'd0;
                    for (n = 0; n < 544; n = n + 1) begin
                        syndrome = gf_multiply(syndrome, root)
                                 ^ stream_out[pair_start_of(pair) + 2*n + codeword];
                    end
                    if (syndrome !== 10'd0) begin
                        errors = errors + 1;
                    end
                    root = gf_multiply(root, 10'd2);
                end
                result(errors, codeword == 0 ? "parity A" : "parity B", pair);
            end
        end
        $display("%0d pairs, %0d of them cut short and %0d AM pairs", CHECKED_PAIRS, cut_pairs, am_pairs);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1);
        end
        $finish;
    end

    initial begin
        #2000;
        $display("FAIL: watchdog");
        $fatal(1);
    end

endmodule
