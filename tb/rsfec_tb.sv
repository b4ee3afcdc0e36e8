`timescale 1ns / 1fs
/* verilator lint_off ZERODLY */

// Top-level testbench of the retimer, written from the specification. A far-end transmitter
// builds scrambled, framed and RS-encoded codeword pairs with injected errors, spreads them
// over 16 skewed lanes and four PMA lanes, and a checker rebuilds the pairs from the transmit
// lanes and compares them with what was sent. A ring master plays the control hub, and each
// run (+test=NAME) exercises one group of cases.

module rsfec_tb;

    localparam int SCAN_CHAINS = 42;

    // register map
    localparam bit [11:0] ADDR_ID = 12'h000;
    localparam bit [11:0] ADDR_CONTROL = 12'h001;
    localparam bit [11:0] ADDR_AM_PERIOD = 12'h002;
    localparam bit [11:0] ADDR_STATUS = 12'h003;
    localparam bit [11:0] ADDR_SNAPSHOT = 12'h004;
    localparam bit [31:0] ID_VALUE = 32'h0544_0514;

    // counter vector: 0..15 lane errors, 16 pairs, 17 corrected, 18 uncorrectable, 19..34 by count, 35 over
    localparam int NUM_COUNTERS = 36;
    localparam int CNT_PAIRS = 16;
    localparam int CNT_CORRECTED = 17;
    localparam int CNT_UNCORRECTABLE = 18;
    localparam int CNT_BY_COUNT = 19;
    localparam int CNT_OVER = 35;

    // ring flit expectations
    localparam int PASS = 0;
    localparam int SERVE = 1;
    localparam int EITHER = 2;

    localparam int PAIR_BITS = 10880;
    localparam int LANE_PAIR_BITS = 680;
    localparam int SKEW_BITS = 1009;
    localparam int BUFFER_BITS = 8192;
    localparam int PAIR_SLOTS = 1024;

    // ports
    logic clk_line = 1'b0;
    logic sync_in = 1'b0;
    logic rst_line_n = 1'b0;
    logic [1119:0] pma_rx_data = '0;
    wire [1119:0] pma_tx_data;
    logic clk_ring = 1'b0;
    logic rst_ring_n = 1'b0;
    logic [15:0] ring_in = 16'h0000;
    wire [15:0] ring_out;
    logic [1:0] ring_id = 2'd0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [SCAN_CHAINS-1:0] scan_in = '0;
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
        .ring_id     (ring_id),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // run options
    string test_name = "workload";
    int seed = 1;
    real period_ns = 0.6588;
    real half_period = 0.3294;
    real ring_offset = 1.2345;
    real rx_delay = 0.4;
    int am_period_option = 0;
    int pairs_option = 0;
    int sweep_step = 1;
    int sparse_step = 19;
    int sparse_symbol = 53;
    int sparse_trials = 6;

    // verdict
    int errors = 0;
    bit finished = 1'b0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 40) begin
            $display("ERROR %0.3f ns: %s", $realtime, message);
        end
    endfunction

    // random numbers (own generator, so that a reseeded $urandom changes nothing)
    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic int unsigned random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[47:16];
    endfunction

    bit [31:0] bit_pool;
    int bit_pool_left = 0;

    function automatic bit random_bit();
        if (bit_pool_left == 0) begin
            bit_pool = random32();
            bit_pool_left = 32;
        end
        bit_pool_left--;
        return bit_pool[bit_pool_left];
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random32() % (high - low + 1));
    endfunction

    // GF(2^10), p(x) = x^10 + x^3 + 1
    int gf_exp[2048];
    int gf_log[1024];
    int generator_poly[31];

    // product tables: feedback times each generator coefficient, and x times alpha^j
    bit [9:0] feedback_product[1024][30];
    bit [9:0] alpha_product[30][1024];

    function automatic void gf_setup();
        int value = 1;
        for (int i = 0; i < 1023; i++) begin
            gf_exp[i] = value;
            gf_exp[i + 1023] = value;
            gf_log[value] = i;
            value = value << 1;
            if ((value & 1024) != 0) begin
                value = value ^ 'h409;
            end
        end
        gf_exp[2046] = gf_exp[0];
        gf_exp[2047] = gf_exp[1];
        gf_log[0] = 0;
        for (int i = 0; i < 31; i++) begin
            generator_poly[i] = 0;
        end
        generator_poly[0] = 1;
        for (int j = 0; j < 30; j++) begin
            for (int i = j + 1; i > 0; i--) begin
                generator_poly[i] = generator_poly[i - 1] ^ gf_mul(gf_exp[j], generator_poly[i]);
            end
            generator_poly[0] = gf_mul(gf_exp[j], generator_poly[0]);
        end
        for (int value = 0; value < 1024; value++) begin
            for (int j = 0; j < 30; j++) begin
                feedback_product[value][j] = 10'(gf_mul(value, generator_poly[29 - j]));
                alpha_product[j][value] = 10'(gf_mul(value, gf_exp[j]));
            end
        end
    endfunction

    function automatic int gf_mul(int a, int b);
        if (a == 0 || b == 0) begin
            return 0;
        end
        return gf_exp[gf_log[a] + gf_log[b]];
    endfunction

    // codeword scratch: message in, parity out, syndromes of whole codewords
    int codeword[544];

    function automatic void rs_encode();
        int remainder[30];
        int feedback;
        for (int j = 0; j < 30; j++) begin
            remainder[j] = 0;
        end
        for (int i = 0; i < 514; i++) begin
            feedback = codeword[i] ^ remainder[0];
            for (int j = 0; j < 29; j++) begin
                remainder[j] = remainder[j + 1] ^ int'(feedback_product[feedback][j]);
            end
            remainder[29] = int'(feedback_product[feedback][29]);
        end
        for (int j = 0; j < 30; j++) begin
            codeword[514 + j] = remainder[j];
        end
    endfunction

    function automatic bit syndromes_zero();
        int value;
        for (int j = 0; j < 30; j++) begin
            value = 0;
            for (int i = 0; i < 544; i++) begin
                value = int'(alpha_product[j][value]) ^ codeword[i];
            end
            if (value != 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Symbol distribution of IEEE 802.3 Clause 119. Pair symbol k = 16r + c is symbol r of the
    // pair on PCS lane c XOR (r mod 2), so lanes 2j and 2j+1 carry symbol 8r+j of A and B in
    // even rows and of B and A in odd rows.
    function automatic int lane_of_pair_symbol(int k);
        return (k % 16) ^ ((k / 16) % 2);
    endfunction

    function automatic int pair_symbol_on_lane(int lane, int row);
        return 16 * row + (lane ^ (row % 2));
    endfunction

    // alignment markers: UP0, UP1, UP2, UM0, UM1 and UM2 of each lane (IEEE 802.3 Table 119-2)
    bit [7:0] lane_bytes[16][6] = '{
        '{8'hB6, 8'hD9, 8'h26, 8'h01, 8'h71, 8'hF3},
        '{8'h04, 8'h67, 8'h98, 8'h5A, 8'hDE, 8'h7E},
        '{8'h46, 8'hFE, 8'h01, 8'h3E, 8'hF3, 8'h56},
        '{8'h5A, 8'h84, 8'h7B, 8'h86, 8'h80, 8'hD0},
        '{8'hE1, 8'h19, 8'hE6, 8'h2A, 8'h51, 8'hF2},
        '{8'hF2, 8'h4E, 8'hB1, 8'h12, 8'h4F, 8'hD1},
        '{8'h3D, 8'hEE, 8'h11, 8'h42, 8'h9C, 8'hA1},
        '{8'h22, 8'h32, 8'hCD, 8'hD6, 8'h76, 8'h5B},
        '{8'h60, 8'h9F, 8'h60, 8'hE1, 8'h73, 8'h75},
        '{8'h6B, 8'hA2, 8'h5D, 8'h71, 8'hC4, 8'h3C},
        '{8'hFA, 8'h04, 8'hFB, 8'h95, 8'hEB, 8'hD8},
        '{8'h6C, 8'h71, 8'h8E, 8'h22, 8'h66, 8'h38},
        '{8'h18, 8'h5B, 8'hA4, 8'hA2, 8'hF6, 8'h95},
        '{8'h14, 8'hCC, 8'h33, 8'h31, 8'h97, 8'hC3},
        '{8'hD0, 8'hB1, 8'h4E, 8'hCA, 8'hFB, 8'hA6},
        '{8'hB4, 8'h56, 8'hA9, 8'hA6, 8'hBA, 8'h79}
    };
    bit [119:0] marker_bits[16];
    bit [9:0] marker_symbols[16][12];

    function automatic void marker_setup();
        bit [7:0] bytes[15];
        for (int lane = 0; lane < 16; lane++) begin
            bytes[0] = 8'h9A;
            bytes[1] = 8'h4A;
            bytes[2] = 8'h26;
            bytes[3] = lane_bytes[lane][0];
            bytes[4] = ~8'h9A;
            bytes[5] = ~8'h4A;
            bytes[6] = ~8'h26;
            bytes[7] = lane_bytes[lane][1];
            bytes[8] = lane_bytes[lane][3];
            bytes[9] = lane_bytes[lane][4];
            bytes[10] = lane_bytes[lane][5];
            bytes[11] = lane_bytes[lane][2];
            bytes[12] = ~lane_bytes[lane][3];
            bytes[13] = ~lane_bytes[lane][4];
            bytes[14] = ~lane_bytes[lane][5];
            for (int b = 0; b < 120; b++) begin
                marker_bits[lane][b] = bytes[b / 8][b % 8];
            end
            for (int s = 0; s < 12; s++) begin
                for (int i = 0; i < 10; i++) begin
                    marker_symbols[lane][s][i] = marker_bits[lane][10 * s + i];
                end
            end
        end
    endfunction

    // one codeword pair as the far end sent it
    class PairRecord;
        int index;
        bit am;
        bit [9:0] clean[1088];
        bit [9:0] received[1088];
        bit data[10280];
        bit uncorrectable[2];
        int error_count[2];
        int corrected_symbols[$];
        int marker_errors;
        int parity_errors;
        bit sparse;
    endclass

    // far-end transmitter
    PairRecord pairs[PAIR_SLOTS];
    bit [9:0] line_symbols[PAIR_SLOTS][1088];
    bit [9:0] sent_symbols[PAIR_SLOTS][1088];
    int pairs_made = 0;
    int next_am = 0;
    int far_period = 9;
    bit [57:0] scrambler = '0;
    bit message[10280];

    // Sparse pairs: zeros but for one symbol in 64 (lane 4, fourth symbol of each deskew
    // entry). They are sent where a datapath reset stops the receive side, so that its
    // registers hold such a word.
    int sparse_from = -1;
    int sparse_to = -1;
    bit gen_sparse;
    bit sparse_message[10280];

    // one physical lane with bad markers in three AM pairs in a row, so it loses lock
    int loss_lane = -1;
    int loss_am[3] = '{-1, -1, -1};

    // the pair being made
    int gen_index;
    bit gen_am;
    bit [9:0] gen_clean[1088];
    bit [9:0] gen_received[1088];
    bit gen_data[10280];
    bit gen_uncorrectable[2];
    int gen_error_count[2];
    int gen_corrected[$];
    int gen_marker_errors;
    int gen_parity_errors;

    // Marker-loss sweep: the physical lane in place i of the sweep gets a bad marker in the
    // sweep's AM pairs i, i+1, i+3, i+4 and i+5 and a good one in i+2, and random errors keep
    // off the markers meanwhile.
    localparam bit [5:0] SWEEP_PATTERN = 6'b111011;
    bit sweep_on = 1'b0;
    int sweep_first = -1;
    int sweep_spacing = 9;
    int sweep_place[16];

    function automatic bit sweep_bad(int physical, int pair_index);
        int step;
        if (!sweep_on || sweep_first < 0 || pair_index < sweep_first || (pair_index - sweep_first) % sweep_spacing != 0) begin
            return 1'b0;
        end
        step = (pair_index - sweep_first) / sweep_spacing - sweep_place[physical];
        return step >= 0 && step < 6 && SWEEP_PATTERN[step];
    endfunction

    // error plans: 0 none, 1 light, 2 workload, 3 uncorrectable mix, 4 markers and parity,
    // 5 light and the last six symbols of each codeword
    int error_mode = 0;
    bit acquiring = 1'b1;
    int am_pairs_made = 0;

    // In the fifteen-error phase of the errors run, both codewords of a pair carry exactly 15
    // errors. The last one is on message symbol 513 in the first 14 pairs and on 512 in the
    // next 14, so that a lost correction changes the output data and not only parity that
    // is regenerated. Each pair starts two lanes earlier in the decoder slice than the one
    // before, and a decoder's codewords alternate between its two result banks. The fifteenth
    // correction thus lands on every slice lane in both banks of both decoders.
    localparam int FIFTEEN_PAIRS = 28;
    int fifteen_from = -1;

    function automatic void make_pair();
        PairRecord record = new;
        int first_block;
        bit header[5];
        int bit_index;
        bit scrambled;
        gen_index = pairs_made;
        gen_am = (pairs_made == next_am);
        gen_sparse = !gen_am && pairs_made >= sparse_from && pairs_made <= sparse_to;
        gen_marker_errors = 0;
        gen_parity_errors = 0;
        gen_corrected.delete();
        if (gen_am) begin
            next_am = pairs_made + far_period;
            am_pairs_made++;
        end
        for (int n = 0; n < 10280; n++) begin
            message[n] = 1'b0;
            gen_data[n] = 1'b0;
            sparse_message[n] = 1'b0;
        end
        if (gen_sparse) begin
            for (int k = sparse_symbol; k < 1028; k = k + 64) begin
                int value = random_range(1, 1023);
                for (int b = 0; b < 10; b++) begin
                    sparse_message[10 * k + b] = value[b];
                end
            end
        end

        // marker group and pad
        first_block = gen_am ? 8 : 0;
        if (gen_am) begin
            for (int k = 0; k < 192; k++) begin
                for (int b = 0; b < 10; b++) begin
                    message[10 * k + b] = marker_symbols[lane_of_pair_symbol(k)][k / 16][b];
                end
            end
            for (int n = 1920; n < 2056; n++) begin
                message[n] = random_bit();
            end
        end

        // data blocks, scrambled over the data-block stream
        for (int block = first_block; block < 40; block++) begin
            if (random32() % 2 == 1) begin
                header[0] = 1'b1;
                for (int b = 1; b < 5; b++) begin
                    header[b] = random_bit();
                end
            end else begin
                int control_type = random_range(0, 14);
                header[0] = 1'b0;
                for (int b = 1; b < 5; b++) begin
                    header[b] = control_type[b - 1];
                end
            end
            for (int b = 0; b < 257; b++) begin
                bit_index = 257 * block + b;
                gen_data[bit_index] = (b < 5) ? header[b] : random_bit();
                if (gen_sparse) begin
                    gen_data[bit_index] = sparse_message[bit_index] ^ scrambler[38] ^ scrambler[57];
                end
                scrambled = gen_data[bit_index] ^ scrambler[38] ^ scrambler[57];
                scrambler = {scrambler[56:0], scrambled};
                message[bit_index] = scrambled;
            end
        end

        // codewords A and B
        for (int cw = 0; cw < 2; cw++) begin
            for (int i = 0; i < 514; i++) begin
                int k = 2 * i + cw;
                codeword[i] = 0;
                for (int b = 0; b < 10; b++) begin
                    codeword[i] = codeword[i] | (int'(message[10 * k + b]) << b);
                end
            end
            rs_encode();
            for (int i = 0; i < 544; i++) begin
                gen_clean[2 * i + cw] = codeword[i][9:0];
            end
        end
        gen_received = gen_clean;
        plan_errors();
        record.index = gen_index;
        record.am = gen_am;
        record.clean = gen_clean;
        record.received = gen_received;
        record.data = gen_data;
        record.uncorrectable = gen_uncorrectable;
        record.error_count = gen_error_count;
        record.corrected_symbols = gen_corrected;
        record.marker_errors = gen_marker_errors;
        record.parity_errors = gen_parity_errors;
        record.sparse = gen_sparse;
        pairs[pairs_made % PAIR_SLOTS] = record;
        for (int k = 0; k < 1088; k++) begin
            line_symbols[pairs_made % PAIR_SLOTS][k] = gen_received[k];
            sent_symbols[pairs_made % PAIR_SLOTS][k] = gen_clean[k];
        end
        pairs_made++;
    endfunction

    // marker symbol of an AM pair: pair symbol below 192
    function automatic bit allowed_error(int k, int per_lane[16], int limit);
        int marker_symbol;
        if (!gen_am || k >= 192) begin
            return 1'b1;
        end
        marker_symbol = k / 16;
        if (sweep_on) begin
            return 1'b0;
        end
        if (acquiring && marker_symbol > 5) begin
            return 1'b0;
        end
        return per_lane[lane_of_pair_symbol(k)] < limit;
    endfunction

    // positions: 0 anywhere, 1 in markers, 2 in parity; single-bit values when bit_errors is set;
    // with highest set, one error there and the rest below it
    function automatic void add_errors(int cw, int count, int where, bit bit_errors, int highest = -1);
        bit used[544];
        int per_lane[16];
        int limit;
        int placed = 0;
        int tries = 0;
        int i;
        int k;
        int value;
        for (int n = 0; n < 544; n++) begin
            used[n] = 1'b0;
        end
        for (int lane = 0; lane < 16; lane++) begin
            per_lane[lane] = 0;
        end
        limit = (!acquiring && am_pairs_made % 3 == 0) ? 3 : 1;
        if (gen_am) begin
            for (int n = 0; n < 192; n++) begin
                if (gen_received[n] != gen_clean[n]) begin
                    per_lane[lane_of_pair_symbol(n)]++;
                end
            end
        end
        while (placed < count && tries < 10000) begin
            tries++;
            if (highest >= 0 && placed == 0) begin
                i = highest;
            end else if (where == 1 && gen_am) begin
                i = random_range(0, 95);
            end else if (where == 2) begin
                i = random_range(514, 543);
            end else if (highest >= 0) begin
                i = random_range(0, highest - 1);
            end else begin
                i = random_range(0, 543);
            end
            k = 2 * i + cw;
            if (used[i] || !allowed_error(k, per_lane, limit)) begin
                continue;
            end
            used[i] = 1'b1;
            value = bit_errors ? (1 << random_range(0, 9)) : random_range(1, 1023);
            gen_received[k] = gen_received[k] ^ value[9:0];
            if (gen_am && k < 192) begin
                per_lane[lane_of_pair_symbol(k)]++;
                gen_marker_errors++;
            end
            if (i >= 514) begin
                gen_parity_errors++;
            end
            placed++;
        end
        gen_error_count[cw] = placed;
        gen_uncorrectable[cw] = placed > 15;
    endfunction

    function automatic void plan_errors();
        int count[2];
        int where;
        bit heavy;
        int highest = -1;
        count[0] = 0;
        count[1] = 0;
        case (error_mode)
            1, 5: begin
                count[0] = random_range(0, 3);
                count[1] = random_range(0, 3);
            end
            2: begin
                count[0] = random_range(0, 15);
                count[1] = random_range(0, 15);
            end
            3: begin
                heavy = (gen_index % 3 == 0) || (gen_index % 11 == 5);
                if (fifteen_from >= 0 && gen_index >= fifteen_from && gen_index < fifteen_from + FIFTEEN_PAIRS) begin
                    heavy = 1'b0;
                    highest = (gen_index - fifteen_from < FIFTEEN_PAIRS / 2) ? 513 : 512;
                end
                if (acquiring) begin
                    heavy = 1'b0;
                end
                for (int cw = 0; cw < 2; cw++) begin
                    count[cw] = (random32() % 5 == 0) ? 0 : random_range(1, 15);
                end
                if (highest >= 0) begin
                    count[0] = 15;
                    count[1] = 15;
                end
                if (heavy) begin
                    case (random_range(0, 2))
                        0: count[0] = random_range(16, 30);
                        1: count[1] = random_range(16, 30);
                        default: begin
                            count[0] = random_range(16, 30);
                            count[1] = random_range(16, 30);
                        end
                    endcase
                end
            end
            default: begin
            end
        endcase
        for (int cw = 0; cw < 2; cw++) begin
            gen_error_count[cw] = 0;
            gen_uncorrectable[cw] = 1'b0;
        end
        if (error_mode == 4) begin
            // markers: symbol and single-bit errors, then parity, then a few anywhere
            for (int cw = 0; cw < 2; cw++) begin
                int in_markers = gen_am ? random_range(0, 6) : 0;
                int in_parity = random_range(0, 5);
                int anywhere = random_range(0, 3);
                add_errors(cw, in_markers, 1, random32() % 2 == 1);
                count[cw] = gen_error_count[cw];
                add_errors(cw, in_parity, 2, 1'b0);
                count[cw] = count[cw] + gen_error_count[cw];
                add_errors(cw, anywhere, 0, 1'b0);
                count[cw] = count[cw] + gen_error_count[cw];
            end
        end else begin
            for (int cw = 0; cw < 2; cw++) begin
                add_errors(cw, count[cw], 0, 1'b0, highest);
                count[cw] = gen_error_count[cw];
            end
        end

        if (error_mode == 5) begin
            for (int cw = 0; cw < 2; cw++) begin
                for (int i = 538; i < 544; i++) begin
                    gen_received[2 * i + cw] = gen_received[2 * i + cw] ^ 10'(random_range(1, 1023));
                end
            end
        end

        // the sweep's bad markers: one bit in CM0 and one in CM4, so neither half matches
        if (gen_am) begin
            for (int p = 0; p < 16; p++) begin
                if (sweep_bad(p, gen_index) || (p == loss_lane && gen_index inside {loss_am[0], loss_am[1], loss_am[2]})) begin
                    int lane = lane_of_physical[p];
                    int cm0_symbol = pair_symbol_on_lane(lane, 0);
                    int cm4_symbol = pair_symbol_on_lane(lane, 4);
                    gen_received[cm0_symbol] = gen_received[cm0_symbol] ^ 10'(1 << random_range(0, 7));
                    gen_received[cm4_symbol] = gen_received[cm4_symbol] ^ 10'(1 << random_range(0, 7));
                    gen_marker_errors = gen_marker_errors + 2;
                end
            end
        end

        // a position is counted once even if two plans hit it
        for (int cw = 0; cw < 2; cw++) begin
            count[cw] = 0;
            for (int i = 0; i < 544; i++) begin
                if (gen_received[2 * i + cw] != gen_clean[2 * i + cw]) begin
                    count[cw]++;
                end
            end
            gen_error_count[cw] = count[cw];
            gen_uncorrectable[cw] = count[cw] > 15;
        end
        for (int k = 0; k < 1088; k++) begin
            if (gen_received[k] != gen_clean[k] && !gen_uncorrectable[k % 2]) begin
                gen_corrected.push_back(k);
            end
        end
    endfunction

    function automatic int slot_of(int index);
        while (pairs_made <= index) begin
            make_pair();
        end
        return index % PAIR_SLOTS;
    endfunction

    // lanes: logical lane of each physical lane, per-lane delay in lane bits
    int lane_of_physical[16];
    longint lane_delay[16];
    bit lane_bad[16];
    bit noise_input = 1'b0;

    // Lane placement. Runs about other subjects put every marker at one bit offset, the
    // first that marker lock searches after a reset, so they acquire in about two periods;
    // the skew run places one lane at each offset.
    localparam int LANES_EXACT = 0;
    localparam int LANES_ONE_OFFSET = 1;
    localparam int FIRST_SEARCHED_OFFSET = 1;

    function automatic void arrange_lanes(int skew_bits, int placement);
        int order[16];
        int swap;
        int base;
        for (int p = 0; p < 16; p++) begin
            order[p] = p;
        end
        for (int p = 15; p > 0; p--) begin
            int other = random_range(0, p);
            swap = order[p];
            order[p] = order[other];
            order[other] = swap;
        end
        for (int p = 0; p < 16; p++) begin
            lane_of_physical[p] = order[p];
        end
        if (placement == LANES_ONE_OFFSET) begin
            base = 10 * random_range(0, 6) + FIRST_SEARCHED_OFFSET;
            for (int lane = 0; lane < 16; lane++) begin
                lane_delay[lane] = longint'(base) + longint'(10 * random_range(0, skew_bits / 10));
            end
        end else begin
            // the two extremes, then one lane at each residue modulo 10
            int low_lane;
            int high_lane;
            int residue = 0;
            base = random_range(0, 69);
            low_lane = random_range(0, 15);
            high_lane = (low_lane + random_range(1, 15)) % 16;
            for (int lane = 0; lane < 16; lane++) begin
                if (lane != low_lane && lane != high_lane) begin
                    lane_delay[lane] = longint'(base) + longint'(10 * random_range(1, 99)) + longint'(residue);
                    residue = (residue + 1) % 10;
                end
            end
            lane_delay[low_lane] = longint'(base);
            lane_delay[high_lane] = longint'(base) + longint'(skew_bits);
        end
    endfunction

    // lane stream: lane bits 10r to 10r+9 of a pair are its symbol in row r
    longint rx_word = 0;
    real rx_word_time = 0.0;

    // Lane changes upstream, from word lane_change_word on: a one-bit slip of PMA lane
    // slip_pma, or an exchange of two physical lanes.
    localparam int LANE_SLIP = 1;
    localparam int LANE_EXCHANGE = 2;
    int lane_change = 0;
    longint lane_change_word = -1;
    int slip_pma = 3;
    int exchanged[2] = '{0, 1};

    function automatic void apply_lane_change();
        int logical[16];
        if (rx_word != lane_change_word) begin
            return;
        end
        logical = lane_of_physical;
        if (lane_change == LANE_SLIP) begin
            // Every bit of the PMA lane moves on to the next of its PCS lanes, and the one that
            // wraps round to the first arrives a lane bit late.
            for (int r = 1; r < 4; r++) begin
                lane_of_physical[4 * slip_pma + r] = logical[4 * slip_pma + r - 1];
            end
            lane_of_physical[4 * slip_pma] = logical[4 * slip_pma + 3];
            lane_delay[logical[4 * slip_pma + 3]]++;
        end else if (lane_change == LANE_EXCHANGE) begin
            lane_of_physical[exchanged[0]] = logical[exchanged[1]];
            lane_of_physical[exchanged[1]] = logical[exchanged[0]];
        end
        lane_change_word = -1;
    endfunction

    function automatic logic [1119:0] build_rx_word();
        logic [1119:0] word;
        bit [95:0] noise;
        bit [69:0] bits;
        int slot;
        longint position;
        int pair_index;
        int symbol;
        int bit_in_symbol;
        int lane;
        rx_word_time = $realtime;
        apply_lane_change();
        for (int p = 0; p < 16; p++) begin
            lane = lane_of_physical[p];
            position = 70 * rx_word - lane_delay[lane];
            noise = {random32(), random32(), random32()};
            if (noise_input || lane_bad[p] || position < 0) begin
                bits = noise[69:0];
                if (!noise_input && !lane_bad[p] && position > -70) begin
                    // the lane's first bits
                    for (int t = int'(-position); t < 70; t++) begin
                        bits[t] = lane_bit(lane, position + longint'(t));
                    end
                end
            end else begin
                note_marker_end(p, position);
                pair_index = int'(position / longint'(LANE_PAIR_BITS));
                symbol = int'(position % longint'(LANE_PAIR_BITS)) / 10;
                bit_in_symbol = int'(position % 10);
                slot = slot_of(pair_index);
                for (int t = 0; t < 70; t++) begin
                    bits[t] = line_symbols[slot][pair_symbol_on_lane(lane, symbol)][bit_in_symbol];
                    bit_in_symbol++;
                    if (bit_in_symbol == 10) begin
                        bit_in_symbol = 0;
                        symbol++;
                        if (symbol == 68) begin
                            symbol = 0;
                            pair_index++;
                            slot = slot_of(pair_index);
                        end
                    end
                end
            end
            for (int t = 0; t < 70; t++) begin
                word[280 * (p / 4) + 4 * t + (p % 4)] = bits[t];
            end
        end
        rx_word++;
        return word;
    endfunction

    // Time at which the word holding the last bit of a pair's marker position reaches the
    // physical lane's input, for every pair.
    real marker_time[16][PAIR_SLOTS];
    int marker_pair[16][PAIR_SLOTS];

    function automatic void note_marker_end(int physical, longint position);
        longint last = position + 69;
        longint pair_index;
        if (last < 119) begin
            return;
        end
        pair_index = (last - 119) / longint'(LANE_PAIR_BITS);
        if (pair_index * longint'(LANE_PAIR_BITS) + 119 >= position) begin
            marker_time[physical][int'(pair_index % longint'(PAIR_SLOTS))] = $realtime + rx_delay;
            marker_pair[physical][int'(pair_index % longint'(PAIR_SLOTS))] = int'(pair_index);
        end
    endfunction

    function automatic bit lane_bit(int lane, longint position);
        int slot = slot_of(int'(position / longint'(LANE_PAIR_BITS)));
        int offset = int'(position % longint'(LANE_PAIR_BITS));
        return line_symbols[slot][pair_symbol_on_lane(lane, offset / 10)][offset % 10];
    endfunction

    // clocks, sync pulse and the PMA clk_q
    longint line_cycle = 0;
    longint next_sync_edge = 8;
    int sync_spacing = 64;
    int phase_now = 0;
    int phase_next = 0;
    longint sync_seen_cycle = -1;
    real window_open = -100.0;
    real window_previous = -100.0;
    bit timing_monitor = 1'b0;
    event line_edge;

    initial begin
        forever begin
            #(half_period);
            clk_line = ~clk_line;
        end
    end

    initial begin
        #(ring_offset);
        forever begin
            clk_ring = 1'b1;
            #2.0;
            clk_ring = 1'b0;
            #2.0;
        end
    end

    always @(posedge clk_line) begin
        line_cycle++;
        phase_now = phase_next;
        if (sync_in) begin
            phase_next = 0;
            sync_seen_cycle = line_cycle;
        end else begin
            phase_next = (phase_now + 1) % 4;
        end
        if (phase_now == 0) begin
            pma_rx_data <= #(rx_delay) build_rx_word();
        end
        if (line_cycle == next_sync_edge) begin
            next_sync_edge = next_sync_edge + longint'(sync_spacing);
        end
        sync_in <= #(0.3) (line_cycle + 1 == next_sync_edge);
        ->line_edge;
    end

    // Scan outputs are tied low in the RTL but carry the chains' last flops in a netlist,
    // so only an unknown or floating value fails.
    always @(posedge clk_ring) begin
        if ($isunknown(scan_out)) begin
            fail($sformatf("scan_out is %h", scan_out));
        end
    end

    // transmit sampling before each clk_q edge, and the output change window
    always @(negedge clk_line) begin
        if (phase_next == 0) begin
            window_previous = window_open;
            window_open = $realtime + half_period;
            check_word(pma_tx_data);
        end
    end

    always @(pma_tx_data) begin
        real now;
        bit in_window;
        now = $realtime;
        in_window = (now >= window_open - 0.0001 && now <= window_open + 1.05)
            || (now >= window_previous - 0.0001 && now <= window_previous + 1.05);
        if (timing_monitor && !in_window) begin
            fail($sformatf("pma_tx_data changed %0.3f ns after a clk_q edge", now - (now >= window_open ? window_open : window_previous)));
        end
    end

    // clk_q edges as seen at the transmit port, where every word of data traffic differs from
    // the one before: four clk_line cycles apart, and across a moved sync pulse at edge S one
    // cycle stretched to five to seven, ending on edge S + 1 + 4n
    bit edge_watch = 1'b0;
    longint tx_change_edge = -1;
    longint moved_sync_edge = -1;
    int stretches_checked = 0;

    function automatic longint line_edge_at(real time_ns);
        return longint'($floor((time_ns - half_period) / period_ns + 0.5)) + 1;
    endfunction

    always @(pma_tx_data) begin
        longint edge_now;
        longint gap;
        if (edge_watch) begin
            edge_now = line_edge_at($realtime);
            gap = edge_now - tx_change_edge;
            if (tx_change_edge >= 0 && gap > 0) begin
                if (moved_sync_edge >= 0 && edge_now > moved_sync_edge) begin
                    if (gap < 4 || gap > 7) begin
                        fail($sformatf("clk_q cycle of %0d clk_line cycles across the sync pulse at edge %0d", gap, moved_sync_edge));
                    end else if ((edge_now - moved_sync_edge - 1) % 4 != 0) begin
                        fail($sformatf("clk_q rose %0d clk_line cycles after the sync pulse", edge_now - moved_sync_edge));
                    end else begin
                        stretches_checked++;
                        $display("INFO clk_q cycle of %0d clk_line cycles across the sync pulse", gap);
                    end
                    moved_sync_edge = -1;
                end else if (gap != 4) begin
                    fail($sformatf("clk_q cycle of %0d clk_line cycles", gap));
                end
            end
            if (gap != 0) begin
                tx_change_edge = edge_now;
            end
        end
    end

    // transmit checker
    bit out_bits[16][BUFFER_BITS];
    longint out_count = 0;
    bit synced = 1'b0;
    longint scan_position = 0;
    longint grid_start = 0;
    bit data_synced = 1'b0;
    int expected_index = 0;
    bit disrupt = 1'b1;
    bit need_framed = 1'b1;
    bit previous_valid = 1'b0;
    bit previous_exact = 1'b0;
    bit [57:0] previous_tail;
    int period_in_use = 4096;
    longint last_framed_am = -1;
    int framed_since_am = 0;
    bit cadence_known = 1'b0;
    int cadence_grace = 0;

    // statistics
    int strict_pairs = 0;
    int clean_pairs = 0;
    int uncorrectable_pairs = 0;
    int framed_pairs = 0;
    int marked_pairs = 0;
    int resyncs = 0;
    int unclassified = 0;
    int marker_error_pairs = 0;
    int parity_error_pairs = 0;
    int am_pairs_checked = 0;
    int block0_after_clean = 0;
    int clean_after_uncorrectable = 0;
    int fifteen_checked = 0;
    bit [6:0] offsets_uncorrectable = '0;
    bit previous_uncorrectable = 1'b0;
    real window_start_time = 0.0;
    real window_end_time = 0.0;
    int window_pairs = -1;
    int window_skip = 10;
    bit window_on = 1'b0;
    int framed_cadence_checks = 0;
    int notes = 0;

    // The last data pair and its grid. A pair cut short by alignment begins while the
    // stream is unaligned, so framed pairs always stand between an aligned pair and the
    // next alignment; grid_moves_allowed covers a phase slip, which moves the output.
    bit last_was_data = 1'b0;
    longint last_data_grid = 0;
    bit grid_moves_allowed = 1'b0;
    int last_clean_index = -1;
    int first_pairs_strict = 0;

    // counted pairs since the last datapath reset
    PairRecord tally[$];
    bit keep_tally_at_cut = 1'b0;
    bit tally_valid = 1'b0;
    bit tally_open = 1'b0;

    bit [9:0] out_symbols[1088];
    bit out_message[10280];

    function automatic bit strict();
        return data_synced && !disrupt;
    endfunction

    // Marker groups are also found by their common bytes alone, so that wrong lane bytes are
    // reported even when the receive side never aligns. A group that alignment cuts short
    // carries its markers up to the clk_q word in which the first aligned pair starts, so a
    // whole group follows it within 190 lane bits. Output sampled in test mode, during a
    // datapath reset or a phase slip, or while the transmit pipeline fills after a reset is
    // left out.
    localparam int FILL_WORDS = 64;
    localparam int CUT_GROUP_BITS = 190;
    bit out_unsettled[BUFFER_BITS];
    int fill_left = FILL_WORDS;
    longint group_scan = 0;
    int marker_groups_checked = 0;

    function automatic void check_word(logic [1119:0] word);
        int base = int'(out_count % longint'(BUFFER_BITS));
        for (int j = 0; j < 4; j++) begin
            for (int b = 0; b < 280; b++) begin
                out_bits[4 * j + (b % 4)][(base + b / 4) & (BUFFER_BITS - 1)] = word[280 * j + b];
            end
        end
        if (!rst_line_n || test_mode) begin
            fill_left = FILL_WORDS;
        end else if (fill_left > 0) begin
            fill_left--;
        end
        for (int b = 0; b < 70; b++) begin
            out_unsettled[(base + b) & (BUFFER_BITS - 1)] = fill_left > 0 || grid_moves_allowed;
        end
        out_count = out_count + 70;
        check_marker_groups();
        forever begin
            if (!synced) begin
                if (!search_markers()) begin
                    break;
                end
            end else if (out_count >= grid_start + longint'(LANE_PAIR_BITS)) begin
                process_pair();
            end else begin
                break;
            end
        end
    endfunction

    function automatic bit markers_at(longint start);
        int base = int'(start % longint'(BUFFER_BITS));
        for (int lane = 0; lane < 16; lane++) begin
            for (int b = 0; b < 120; b++) begin
                if (out_bits[lane][(base + b) & (BUFFER_BITS - 1)] != marker_bits[lane][b]) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    // markers over the first lane bits only, for a marker group cut short
    function automatic bit marker_prefix_at(longint start, int length);
        int base = int'(start % longint'(BUFFER_BITS));
        for (int lane = 0; lane < 16; lane++) begin
            for (int b = 0; b < 120 && b < length; b++) begin
                if (out_bits[lane][(base + b) & (BUFFER_BITS - 1)] != marker_bits[lane][b]) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    function automatic bit common_markers_at(longint start);
        int base = int'(start % longint'(BUFFER_BITS));
        for (int lane = 0; lane < 16; lane++) begin
            for (int b = 0; b < 56; b++) begin
                if ((b < 24 || b >= 32) && out_bits[lane][(base + b) & (BUFFER_BITS - 1)] != marker_bits[lane][b]) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    function automatic bit [119:0] marker_sent(longint start, int lane);
        bit [119:0] bits;
        int base = int'(start % longint'(BUFFER_BITS));
        for (int b = 0; b < 120; b++) begin
            bits[b] = out_bits[lane][(base + b) & (BUFFER_BITS - 1)];
        end
        return bits;
    endfunction

    // UP0, UP1, UP2, UM0, UM1 and UM2 of a marker
    function automatic string lane_byte_text(bit [119:0] marker);
        int positions[6] = '{24, 56, 88, 64, 72, 80};
        string text = "";
        for (int n = 0; n < 6; n++) begin
            if (n > 0) begin
                text = {text, " "};
            end
            text = {text, $sformatf("%02h", marker[positions[n] +: 8])};
        end
        return text;
    endfunction

    function automatic void check_marker_group(longint start);
        int wrong_lanes = 0;
        int first_wrong = -1;
        for (int shift = 0; shift < CUT_GROUP_BITS; shift++) begin
            if (markers_at(start + longint'(shift))) begin
                if (shift == 0) begin
                    marker_groups_checked++;
                end
                return;
            end
        end
        for (int b = 0; b < CUT_GROUP_BITS + 120; b++) begin
            if (out_unsettled[int'((start + longint'(b)) % longint'(BUFFER_BITS))]) begin
                return;
            end
        end
        for (int lane = 0; lane < 16; lane++) begin
            if (marker_sent(start, lane) != marker_bits[lane]) begin
                wrong_lanes++;
                if (first_wrong < 0) begin
                    first_wrong = lane;
                end
            end
        end
        fail($sformatf("marker group at lane bit %0d differs from Table 119-2 on %0d lanes: lane %0d sends UP0 UP1 UP2 UM0 UM1 UM2 = %s, expected %s",
            start, wrong_lanes, first_wrong, lane_byte_text(marker_sent(start, first_wrong)), lane_byte_text(marker_bits[first_wrong])));
    endfunction

    // the last lane bits wait, so that a cut group can be told from a wrong one
    function automatic void check_marker_groups();
        if (group_scan < out_count - longint'(BUFFER_BITS) + longint'(800)) begin
            group_scan = out_count - longint'(BUFFER_BITS) + longint'(800);
        end
        while (group_scan + longint'(CUT_GROUP_BITS) + 120 <= out_count) begin
            if (common_markers_at(group_scan)) begin
                check_marker_group(group_scan);
            end
            group_scan++;
        end
    endfunction

    function automatic bit search_markers();
        if (scan_position < out_count - longint'(BUFFER_BITS) + longint'(800)) begin
            scan_position = out_count - longint'(BUFFER_BITS) + longint'(800);
        end
        while (scan_position + 120 <= out_count) begin
            if (markers_at(scan_position)) begin
                synced = 1'b1;
                grid_start = scan_position;
                previous_valid = 1'b0;
                previous_exact = 1'b0;
                cadence_known = 1'b0;
                return 1'b1;
            end
            scan_position++;
        end
        return 1'b0;
    endfunction

    // The framed pair that alignment cuts short: its message bits up to the first aligned pair
    // are zeros, apart from the marked headers and its own markers.
    bit framed_grid = 1'b0;
    longint truncated_start = -1;
    bit truncated_am = 1'b0;
    int truncated_checked = 0;
    int long_cuts = 0;

    function automatic void check_truncated(longint first_aligned);
        int base = int'(truncated_start % longint'(BUFFER_BITS));
        int length = int'(first_aligned - truncated_start);
        int first_block;
        int ones = 0;
        int first_one = -1;
        int marked_length = int'(first_aligned - first_aligned % 70 - truncated_start);
        // The transmit side keeps the AM cadence while unaligned, so the cut pair can be an
        // AM pair cut inside its markers. Marker insertion starts the new group in the clk_q
        // word of the first aligned pair and drops what is left of the cut pair's group in
        // that word, so the cut pair carries its markers only up to that word and zeros after.
        if (marked_length > 120) begin
            marked_length = 120;
        end
        if (!truncated_am && marked_length > 0 && marker_prefix_at(truncated_start, marked_length)) begin
            truncated_am = 1'b1;
        end
        first_block = truncated_am ? 8 : 0;
        for (int lane = 0; lane < 16; lane++) begin
            for (int position = 0; position < length; position++) begin
                int k = pair_symbol_on_lane(lane, position / 10);
                int n = 10 * k + position % 10;
                if (k >= 1028 || (truncated_am && n < 1920 && position < marked_length) || is_header_bit(n, first_block)) begin
                    continue;
                end
                if (out_bits[lane][(base + position) & (BUFFER_BITS - 1)]) begin
                    ones++;
                    if (first_one < 0 || n < first_one) begin
                        first_one = n;
                    end
                end
            end
        end
        truncated_checked++;
        if (length == 500 && first_aligned % 70 == 60) begin
            long_cuts++;
        end
        $display("INFO %0.3f ns: framed pair cut after %0d lane bits, first aligned pair at bit %0d of the clk_q word",
            $realtime, length, int'(first_aligned % 70));
        if (ones > 0) begin
            fail($sformatf("framed pair cut short by alignment has %0d message bits set, the first at bit %0d", ones, first_one));
        end
    endfunction

    function automatic void lose_grid(string reason);
        framed_grid = 1'b0;
        truncated_start = -1;
        if (!strict() && notes < 20) begin
            notes++;
            $display("NOTE %0.3f ns: grid at lane bit %0d dropped: %s (parity %s)", $realtime, grid_start, reason,
                out_parity_valid() ? "valid" : "invalid");
        end
        if (strict()) begin
            fail($sformatf("expected pair %0d at lane bit %0d: %s", expected_index, grid_start, reason));
        end
        if (data_synced && tally.size() > 0 && !(keep_tally_at_cut && last_clean_index == expected_index - 1)) begin
            tally_valid = 1'b0;
        end
        synced = 1'b0;
        data_synced = 1'b0;
        scan_position = grid_start + 1;
        resyncs++;
    endfunction

    // descrambled header of each data block; -1 skipped, 0 fine, else the first bad block
    bit descrambled[10280];

    function automatic void descramble_pair(int first_block);
        bit [57:0] history = previous_tail;
        bit value;
        for (int n = 257 * first_block; n < 10280; n++) begin
            value = out_message[n];
            descrambled[n] = value ^ history[38] ^ history[57];
            history = {history[56:0], value};
        end
    endfunction

    function automatic int bad_header_block(int first_block);
        for (int block = first_block; block < 40; block++) begin
            if (block == first_block && !previous_valid) begin
                continue;
            end
            if (descrambled[257 * block] != 0) begin
                return block;
            end
            for (int b = 1; b < 5; b++) begin
                if (descrambled[257 * block + b] != 1) begin
                    return block;
                end
            end
        end
        return -1;
    endfunction

    function automatic bit out_parity_valid();
        for (int cw = 0; cw < 2; cw++) begin
            for (int i = 0; i < 544; i++) begin
                codeword[i] = int'(out_symbols[2 * i + cw]);
            end
            if (!syndromes_zero()) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic bit is_header_bit(int n, int first_block);
        return n >= 257 * first_block && (n % 257) < 5;
    endfunction

    function automatic void remember_tail(int first_block);
        for (int i = 0; i < 58; i++) begin
            previous_tail[i] = out_message[10279 - i];
        end
        previous_valid = 1'b1;
    endfunction

    // The pair in progress when alignment ends. While armed, the first pair at the expected
    // place that does not leave as sent is taken for it, and a framed error pair must follow.
    bit cut_armed = 1'b0;
    bit cut_seen = 1'b0;
    bit cut_framed_next = 1'b0;
    bit cut_carries_data = 1'b0;
    int cut_symbol = -1;
    int cut_pair_index = -1;
    int cuts_checked = 0;
    int cuts_early = 0;
    int cuts_late = 0;
    int cuts_in_parity = 0;
    int cuts_between_pairs = 0;

    function automatic void process_pair();
        bit am_here;
        int first_block;
        int ones = 0;
        PairRecord record;
        int base = int'(grid_start % longint'(BUFFER_BITS));
        for (int k = 0; k < 1088; k++) begin
            for (int b = 0; b < 10; b++) begin
                out_symbols[k][b] = out_bits[lane_of_pair_symbol(k)][(base + 10 * (k / 16) + b) & (BUFFER_BITS - 1)];
            end
        end
        for (int n = 0; n < 10280; n++) begin
            out_message[n] = out_symbols[n / 10][n % 10];
        end
        am_here = markers_at(grid_start);
        first_block = am_here ? 8 : 0;
        descramble_pair(first_block);

        // data pair expected next
        if (data_synced) begin
            record = pairs[expected_index % PAIR_SLOTS];
            if (cut_armed && expected_index < pairs_made && record.index == expected_index && !leaves_as_sent(record)) begin
                check_cut_pair(record, am_here, first_block);
                return;
            end
            if (expected_index < pairs_made && record.index == expected_index && record.am == am_here
                && match_count(record) > 700) begin
                accept_data(record, am_here);
                return;
            end
            lose_grid(am_here ? "found an AM pair" : "content does not match the sent pair");
            return;
        end

        if (cut_framed_next) begin
            cut_framed_next = 1'b0;
            if (!framed_valid(am_here, first_block)) begin
                fail($sformatf("the pair after pair %0d, which alignment ended in, is not a framed error pair", cut_pair_index));
            end
        end

        // framed error pair
        for (int n = am_here ? 1920 : 0; n < 10280; n++) begin
            if (!is_header_bit(n, first_block) && out_message[n]) begin
                ones++;
            end
        end
        if (ones < 100) begin
            if (framed_valid(am_here, first_block)) begin
                framed_pairs++;
                last_was_data = 1'b0;
                need_framed = 1'b0;
                framed_grid = 1'b1;
                truncated_start = -1;
                if (am_here) begin
                    if (cadence_grace > 0) begin
                        cadence_grace--;
                    end else if (cadence_known && framed_since_am != period_in_use) begin
                        fail($sformatf("framed AM pairs %0d pairs apart, period %0d", framed_since_am, period_in_use));
                    end else if (cadence_known) begin
                        framed_cadence_checks++;
                    end
                    cadence_known = 1'b1;
                    framed_since_am = 0;
                end
                framed_since_am++;
                remember_tail(first_block);
                previous_exact = 1'b0;
                previous_uncorrectable = 1'b0;
                grid_start = grid_start + longint'(LANE_PAIR_BITS);
                return;
            end
            cut_framed_pair(am_here);
            lose_grid("framed pair invalid");
            remember_cut();
            unclassified++;
            return;
        end

        // data pair after a resync
        if (!need_framed) begin
            for (int index = pairs_made - 1; index >= 0 && index >= pairs_made - 80; index--) begin
                record = pairs[index % PAIR_SLOTS];
                if (record.am == am_here && !record.sparse && match_count(record) > 700) begin
                    accept_data(record, am_here);
                    return;
                end
            end
        end
        unclassified++;
        cut_framed_pair(am_here);
        lose_grid("unknown content");
        remember_cut();
    endfunction

    // a pair that breaks a run of framed pairs may be cut short by alignment
    longint cut_start = -1;
    bit cut_am = 1'b0;

    function automatic void cut_framed_pair(bit am_here);
        cut_start = framed_grid ? grid_start : -1;
        cut_am = am_here;
    endfunction

    function automatic void remember_cut();
        truncated_start = cut_start;
        truncated_am = cut_am;
        cut_start = -1;
    endfunction

    function automatic int match_count(PairRecord record);
        int count = 0;
        int slot = record.index % PAIR_SLOTS;
        for (int k = 0; k < 1028; k++) begin
            if (out_symbols[k] == sent_symbols[slot][k]) begin
                count++;
            end
        end
        return count;
    endfunction

    // Symbols as the corrector should leave them; the marked headers of an uncorrectable
    // pair and the parity over them are left out.
    function automatic bit leaves_as_sent(PairRecord record);
        int first_block = record.am ? 8 : 0;
        if (!record.uncorrectable[0] && !record.uncorrectable[1]) begin
            for (int k = 0; k < 1088; k++) begin
                if (out_symbols[k] != record.clean[k]) begin
                    return 1'b0;
                end
            end
            return 1'b1;
        end
        for (int n = 0; n < 10280; n++) begin
            int k = n / 10;
            bit expected = record.uncorrectable[k % 2] ? record.received[k][n % 10] : record.clean[k][n % 10];
            if (!is_header_bit(n, first_block) && out_message[n] != expected) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // The pair in progress when alignment ended keeps its place and length, with valid
    // parity and every block header marked. Its symbols after the cut are not defined, so
    // only the first change from the sent pair is noted.
    function automatic void check_cut_pair(PairRecord record, bit am_here, int first_block);
        int bad_block = bad_header_block(first_block);
        cut_symbol = 1028;
        for (int n = am_here ? 1920 : 0; n < 10280 && cut_symbol == 1028; n++) begin
            int k = n / 10;
            if (!is_header_bit(n, first_block) && out_message[n] != record.clean[k][n % 10]
                && out_message[n] != record.received[k][n % 10]) begin
                cut_symbol = k;
            end
        end
        cut_carries_data = !framed_valid(am_here, first_block);
        cut_pair_index = record.index;
        $display("INFO %0.3f ns: pair %0d %s", $realtime, record.index,
            !cut_carries_data ? "left as a framed error pair" : $sformatf("cut by the end of alignment, first change at symbol %0d", cut_symbol));
        if (!out_parity_valid()) begin
            fail($sformatf("pair %0d, which alignment ended in, leaves with invalid parity", record.index));
        end else if (am_here != record.am) begin
            fail($sformatf("pair %0d, which alignment ended in, leaves %s markers", record.index, am_here ? "with" : "without"));
        end else if (bad_block >= 0) begin
            fail($sformatf("pair %0d, which alignment ended in (first change at symbol %0d), leaves block %0d without the error header",
                record.index, cut_symbol, bad_block));
        end
        cuts_checked++;
        if (!cut_carries_data) begin
            cuts_between_pairs++;
        end else if (cut_symbol >= 1028) begin
            cuts_in_parity++;
        end else if (cut_symbol > 972) begin
            cuts_late++;
        end else begin
            cuts_early++;
        end

        // framed error pairs follow on the same grid, on the cadence of the aligned pairs
        cut_armed = 1'b0;
        cadence_known = 1'b0;
        cut_seen = 1'b1;
        cut_framed_next = 1'b1;
        disrupt = 1'b1;
        need_framed = 1'b1;
        data_synced = 1'b0;
        framed_grid = 1'b0;
        truncated_start = -1;
        last_was_data = 1'b1;
        last_data_grid = grid_start;
        remember_tail(first_block);
        previous_exact = 1'b0;
        grid_start = grid_start + longint'(LANE_PAIR_BITS);
    endfunction

    function automatic bit framed_valid(bit am_here, int first_block);
        if (!out_parity_valid()) begin
            return 1'b0;
        end
        for (int n = am_here ? 1920 : 0; n < 10280; n++) begin
            if (!is_header_bit(n, first_block) && out_message[n]) begin
                return 1'b0;
            end
        end
        return bad_header_block(first_block) < 0;
    endfunction

    // compare a data pair with what the far end sent
    function automatic void accept_data(PairRecord record, bit am_here);
        bit uncorrectable = record.uncorrectable[0] || record.uncorrectable[1];
        bit [9:0] clean[1088] = record.clean;
        bit [9:0] received[1088] = record.received;
        bit data[10280] = record.data;
        bit uncorrectable_cw[2] = record.uncorrectable;
        int first_block = am_here ? 8 : 0;
        string problem = "";
        int bad_block;
        int offset = int'(grid_start % 70);
        bit first_after_cut = truncated_start >= 0 && grid_start > truncated_start
            && grid_start < truncated_start + longint'(LANE_PAIR_BITS);
        bit was_strict = strict() || (first_after_cut && !disrupt);

        if (!data_synced && last_was_data && !grid_moves_allowed
            && (grid_start - last_data_grid) % longint'(LANE_PAIR_BITS) != 0) begin
            fail($sformatf("pair %0d follows the data pair at lane bit %0d after %0d lane bits, with no framed pair between",
                record.index, last_data_grid, grid_start - last_data_grid));
        end
        if (first_after_cut && !disrupt) begin
            first_pairs_strict++;
        end

        if (!out_parity_valid()) begin
            problem = "codeword parity invalid";
        end else if (!uncorrectable) begin
            for (int k = 0; k < 1088; k++) begin
                if (out_symbols[k] != clean[k]) begin
                    problem = $sformatf("symbol %0d is %03h, sent %03h", k, out_symbols[k], clean[k]);
                    break;
                end
            end
            if (problem == "") begin
                for (int n = 257 * first_block; n < 10280; n++) begin
                    if (n < 257 * first_block + 58 && !(previous_valid && previous_exact)) begin
                        continue;
                    end
                    if (descrambled[n] != data[n]) begin
                        problem = $sformatf("descrambled bit %0d differs from the sent block", n);
                        break;
                    end
                end
            end
        end else begin
            for (int n = 0; n < 10280; n++) begin
                int k = n / 10;
                bit expected;
                if (is_header_bit(n, first_block)) begin
                    continue;
                end
                if (am_here && n < 1920) begin
                    expected = clean[k][n % 10];
                end else begin
                    expected = uncorrectable_cw[k % 2] ? received[k][n % 10] : clean[k][n % 10];
                end
                if (out_message[n] != expected) begin
                    problem = $sformatf("message bit %0d (symbol %0d) is %0d, expected %0d", n, k, out_message[n], expected);
                    break;
                end
            end
            bad_block = bad_header_block(first_block);
            if (problem == "" && bad_block >= 0) begin
                problem = $sformatf("block %0d does not descramble to header 0,1,1,1,1", bad_block);
            end
        end

        if (problem != "") begin
            // while disrupted, a pair that the retimer marked as an error pair is fine
            if (!was_strict && out_parity_valid() && bad_header_block(first_block) < 0) begin
                marked_pairs++;
                last_was_data = 1'b1;
                last_data_grid = grid_start;
                truncated_start = -1;
                framed_grid = 1'b0;
                tally_valid = 1'b0;
                data_synced = 1'b1;
                expected_index = record.index + 1;
                remember_tail(first_block);
                previous_exact = 1'b0;
                grid_start = grid_start + longint'(LANE_PAIR_BITS);
                return;
            end
            if (!was_strict && notes < 10) begin
                notes++;
                $display("NOTE %0.3f ns: pair %0d not accepted while not yet checking strictly: %s", $realtime, record.index, problem);
            end
            if (was_strict) begin
                fail($sformatf("pair %0d (%s, errors A %0d B %0d): %s", record.index,
                    uncorrectable ? "uncorrectable" : "correctable", record.error_count[0], record.error_count[1], problem));
                data_synced = 1'b0;
                tally_valid = 1'b0;
            end
            unclassified++;
            lose_grid(problem);
            return;
        end

        // accepted
        if (truncated_start >= 0 && grid_start > truncated_start && grid_start < truncated_start + longint'(LANE_PAIR_BITS)) begin
            check_truncated(grid_start);
        end
        truncated_start = -1;
        framed_grid = 1'b0;
        if (!data_synced && tally_open) begin
            if (tally.size() == 0 && record.am) begin
                tally_valid = 1'b1;
            end else begin
                tally_valid = 1'b0;
            end
        end
        data_synced = 1'b1;
        expected_index = record.index + 1;
        if (tally_open) begin
            tally.push_back(record);
        end
        if (offset % 10 != 0) begin
            fail($sformatf("pair %0d starts at bit %0d of the clk_q word, not on a symbol", record.index, offset));
        end
        if (strict()) begin
            strict_pairs++;
            if (uncorrectable) begin
                uncorrectable_pairs++;
                offsets_uncorrectable[offset / 10] = 1'b1;
                if (previous_valid && previous_exact) begin
                    block0_after_clean++;
                end
            end else begin
                clean_pairs++;
                if (previous_uncorrectable) begin
                    clean_after_uncorrectable++;
                end
            end
            if (record.am) begin
                am_pairs_checked++;
            end
            if (fifteen_from >= 0 && record.index >= fifteen_from && record.index < fifteen_from + FIFTEEN_PAIRS
                && record.error_count[0] == 15 && record.error_count[1] == 15) begin
                fifteen_checked++;
            end
            if (record.marker_errors > 0) begin
                marker_error_pairs++;
            end
            if (record.parity_errors > 0) begin
                parity_error_pairs++;
            end
            if (window_on) begin
                if (window_pairs < 0) begin
                    window_skip--;
                    if (window_skip <= 0) begin
                        window_pairs = 0;
                        window_start_time = $realtime;
                    end
                end else begin
                    window_pairs++;
                    window_end_time = $realtime;
                end
            end
        end
        previous_uncorrectable = uncorrectable;
        remember_tail(first_block);
        previous_exact = !uncorrectable;
        last_was_data = 1'b1;
        last_data_grid = grid_start;
        last_clean_index = record.index;
        grid_start = grid_start + longint'(LANE_PAIR_BITS);
    endfunction

    // counters against the tally: a snapshot cuts the pair list, and the pair at the cut may be split
    longint cumulative[NUM_COUNTERS];
    int counter_checks = 0;
    bit [31:0] last_snapshot[NUM_COUNTERS];
    bit last_snapshot_known = 1'b1;

    function automatic void add_codeword(ref longint totals[NUM_COUNTERS], input PairRecord record, input int cw);
        if (record.uncorrectable[cw]) begin
            totals[CNT_UNCORRECTABLE]++;
            totals[CNT_OVER]++;
        end else begin
            totals[CNT_BY_COUNT + record.error_count[cw]]++;
            if (record.error_count[cw] > 0) begin
                totals[CNT_CORRECTED]++;
            end
        end
    endfunction

    function automatic bit histogram_matches(longint totals[NUM_COUNTERS]);
        for (int c = CNT_CORRECTED; c < NUM_COUNTERS; c++) begin
            if (totals[c] != cumulative[c]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic bit lanes_match(longint totals[NUM_COUNTERS]);
        for (int c = 0; c < 16; c++) begin
            if (totals[c] != cumulative[c]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic bit check_counts();
        longint prefix[NUM_COUNTERS];
        longint trial[NUM_COUNTERS];
        longint pairs_counted = cumulative[CNT_PAIRS];
        bit histogram_found = 1'b0;
        bit lanes_found = 1'b0;
        int low = int'(pairs_counted) - 8;
        int high = int'(pairs_counted) + 2;
        if (low < 0) begin
            low = 0;
        end
        if (high > tally.size() - 1) begin
            high = tally.size() - 1;
        end
        for (int c = 0; c < NUM_COUNTERS; c++) begin
            prefix[c] = 0;
        end
        for (int j = 0; j <= high; j++) begin
            if (j >= low) begin
                for (int subset = 0; subset < 4; subset++) begin
                    trial = prefix;
                    for (int cw = 0; cw < 2; cw++) begin
                        if (subset[cw]) begin
                            add_codeword(trial, tally[j], cw);
                        end
                    end
                    if (histogram_matches(trial)) begin
                        histogram_found = 1'b1;
                    end
                end
                trial = prefix;
                if (lanes_match(trial)) begin
                    lanes_found = 1'b1;
                end
                foreach (tally[j].corrected_symbols[s]) begin
                    trial[lane_of_pair_symbol(tally[j].corrected_symbols[s])]++;
                    if (lanes_match(trial)) begin
                        lanes_found = 1'b1;
                    end
                end
            end
            add_codeword(prefix, tally[j], 0);
            add_codeword(prefix, tally[j], 1);
            foreach (tally[j].corrected_symbols[s]) begin
                prefix[lane_of_pair_symbol(tally[j].corrected_symbols[s])]++;
            end
        end
        if (!histogram_found || !lanes_found) begin
            string which = "";
            if (!histogram_found) begin
                which = "codeword histogram";
            end
            if (!lanes_found) begin
                which = {which, which == "" ? "" : " and ", "lane errors"};
            end
            fail($sformatf("counters after %0d pairs do not match the tally: %s", pairs_counted, which));
            print_counts(pairs_counted);
            return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic void print_counts(longint pairs_counted);
        longint expected[NUM_COUNTERS];
        for (int c = 0; c < NUM_COUNTERS; c++) begin
            expected[c] = 0;
        end
        for (int j = 0; longint'(j) < pairs_counted && j < tally.size(); j++) begin
            add_codeword(expected, tally[j], 0);
            add_codeword(expected, tally[j], 1);
            foreach (tally[j].corrected_symbols[s]) begin
                expected[lane_of_pair_symbol(tally[j].corrected_symbols[s])]++;
            end
        end
        expected[CNT_PAIRS] = pairs_counted;
        for (int c = 0; c < NUM_COUNTERS; c++) begin
            if (expected[c] != cumulative[c]) begin
                $display("  counter %0d: read %0d, tally at the pair cut %0d", c, cumulative[c], expected[c]);
            end
        end
    endfunction

    // ring master: a queue of flits driven one a cycle, and a monitor two cycles downstream
    typedef struct {
        bit [15:0] value;
        int kind;
        int expect_mode;
        int request;
    } flit_t;

    flit_t ring_queue[$];
    flit_t flit_now;
    flit_t flit_before;
    flit_t flit_two_before;
    longint ring_cycle = 0;
    int request_count = 0;
    bit [15:0] response_high[int];
    bit [31:0] response[int];
    bit response_done[int];
    real request_end_time[int];
    real request_start_time[int];
    bit header_filler = 1'b0;

    always @(posedge clk_ring) begin
        flit_t next;
        if (ring_queue.size() > 0) begin
            next = ring_queue.pop_front();
        end else begin
            next.value = 16'h0000;
            next.kind = 0;
            next.expect_mode = PASS;
            next.request = -1;
        end
        flit_two_before = flit_before;
        flit_before = flit_now;
        flit_now = next;
        ring_cycle++;
        if (next.kind == 1) begin
            request_start_time[next.request] = $realtime + 1.0;
        end
        if (next.kind == 3) begin
            request_end_time[next.request] = $realtime + 1.0;
        end
        ring_in <= #(1.0) next.value;
    end

    always @(negedge clk_ring) begin
        if (ring_cycle > 3) begin
            if (flit_two_before.expect_mode == PASS) begin
                if (ring_out !== flit_two_before.value) begin
                    fail($sformatf("ring flit %04h left as %04h (request %0d, flit %0d)", flit_two_before.value,
                        ring_out, flit_two_before.request, flit_two_before.kind));
                end
            end else if (flit_two_before.kind == 2) begin
                response_high[flit_two_before.request] = ring_out;
            end else if (flit_two_before.kind == 3) begin
                response[flit_two_before.request] = {response_high[flit_two_before.request], ring_out};
            end
            if (flit_two_before.kind == 3) begin
                response_done[flit_two_before.request] = 1'b1;
            end
        end
    end

    function automatic int ring_send(bit write, bit [1:0] block, bit [11:0] address, bit [31:0] data, int expect_mode);
        flit_t flit;
        int id = request_count;
        bit [15:0] filler[2];
        request_count++;
        flit.request = id;
        flit.value = {1'b1, write, block, address};
        flit.kind = 1;
        flit.expect_mode = PASS;
        ring_queue.push_back(flit);

        // read slots carry whatever the hub puts there, often header-like
        filler[0] = random_bit() ? {1'b1, 1'b1, ring_id, ADDR_CONTROL} : 16'(random32());
        filler[1] = 16'(random32());
        if (header_filler) begin
            filler[0] = {1'b1, 1'b1, ring_id, ADDR_CONTROL};
            filler[1] = {1'b1, 1'b1, ring_id, ADDR_SNAPSHOT};
        end
        for (int half = 0; half < 2; half++) begin
            flit.kind = 2 + half;
            flit.value = write ? (half == 0 ? data[31:16] : data[15:0]) : filler[half];
            flit.expect_mode = (!write && block == ring_id) ? expect_mode : PASS;
            ring_queue.push_back(flit);
        end
        return id;
    endfunction

    task automatic ring_wait(int id, output bit [31:0] data);
        int guard = 0;
        while (!response_done.exists(id)) begin
            @(negedge clk_ring);
            guard++;
            if (guard > 4000) begin
                fail($sformatf("ring request %0d never returned", id));
                data = '0;
                return;
            end
        end
        data = response.exists(id) ? response[id] : 32'h0;
    endtask

    task automatic ring_read(bit [11:0] address, output bit [31:0] data);
        int id = ring_send(1'b0, ring_id, address, 32'h0, SERVE);
        ring_wait(id, data);
    endtask

    task automatic ring_write(bit [11:0] address, bit [31:0] data);
        bit [31:0] ignored;
        int id = ring_send(1'b1, ring_id, address, data, PASS);
        ring_wait(id, ignored);
    endtask

    task automatic ring_idle(int cycles);
        repeat (cycles) begin
            @(posedge clk_ring);
        end
    endtask

    task automatic expect_read(bit [11:0] address, bit [31:0] mask, bit [31:0] value, string what);
        bit [31:0] data;
        ring_read(address, data);
        if ((data & mask) != value) begin
            fail($sformatf("%s: register %03h read %08h, expected %08h under mask %08h", what, address, data, value, mask));
        end
    endtask

    // requests to the other blocks, back to back, to be passed unchanged
    task automatic other_traffic(int requests);
        bit [1:0] block;
        int id = -1;
        bit [31:0] ignored;
        for (int r = 0; r < requests; r++) begin
            block = 2'(int'(ring_id) + random_range(1, 3));
            id = ring_send(random_bit(), block, 12'(random32()), random32(), PASS);
        end
        if (id >= 0) begin
            ring_wait(id, ignored);
        end
    endtask

    // snapshots and counters
    function automatic bit [11:0] counter_address(int c);
        if (c < 16) begin
            return 12'(16 + c);
        end else if (c < 19) begin
            return 12'(32 + c - 16);
        end else if (c < 35) begin
            return 12'(48 + c - 19);
        end
        return 12'h040;
    endfunction

    task automatic read_counters(output bit [31:0] values[NUM_COUNTERS]);
        int ids[NUM_COUNTERS];
        for (int c = 0; c < NUM_COUNTERS; c++) begin
            ids[c] = ring_send(1'b0, ring_id, counter_address(c), 32'h0, SERVE);
        end
        for (int c = 0; c < NUM_COUNTERS; c++) begin
            ring_wait(ids[c], values[c]);
        end
    endtask

    task automatic poll_snapshot(output bit [31:0] status, input int limit);
        status = '0;
        for (int poll = 0; poll < limit; poll++) begin
            ring_read(ADDR_SNAPSHOT, status);
            if (status[0]) begin
                return;
            end
        end
    endtask

    // request, with a read behind the write and counter reads while pending
    task automatic snapshot(output bit [31:0] status);
        int write_id;
        int read_id;
        int pairs_id;
        bit [31:0] during;
        bit [31:0] pairs_during;
        write_id = ring_send(1'b1, ring_id, ADDR_SNAPSHOT, random32(), PASS);
        pairs_id = ring_send(1'b0, ring_id, 12'h020, 32'h0, SERVE);
        read_id = ring_send(1'b0, ring_id, ADDR_SNAPSHOT, 32'h0, SERVE);
        ring_wait(pairs_id, pairs_during);
        ring_wait(read_id, during);
        if (!during[0] && !during[2]) begin
            fail($sformatf("SNAPSHOT read right after the write gave %08h, neither pending nor complete", during));
        end
        if (last_snapshot_known && !during[0] && pairs_during != last_snapshot[CNT_PAIRS]) begin
            fail($sformatf("PAIRS read while pending gave %0d, previous snapshot %0d", pairs_during, last_snapshot[CNT_PAIRS]));
        end
        poll_snapshot(status, 200);
        if (!status[0]) begin
            fail("snapshot never completed");
        end
    endtask

    task automatic snapshot_and_check();
        bit [31:0] status;
        bit [31:0] values[NUM_COUNTERS];
        int guard = 0;
        snapshot(status);
        if (status[2:0] != 3'b001) begin
            fail($sformatf("snapshot completed with SNAPSHOT = %08h", status));
        end
        read_counters(values);
        for (int c = 0; c < NUM_COUNTERS; c++) begin
            cumulative[c] = cumulative[c] + longint'(values[c]);
            last_snapshot[c] = values[c];
        end
        last_snapshot_known = 1'b1;
        if (!tally_valid) begin
            $display("NOTE %0.3f ns: counters read (%0d pairs) but not compared, the pair list is incomplete",
                $realtime, cumulative[CNT_PAIRS]);
            return;
        end
        while (longint'(tally.size()) < cumulative[CNT_PAIRS] + 3 && guard < 100000) begin
            @(posedge clk_line);
            guard++;
        end
        if (!tally_valid) begin
            $display("NOTE %0.3f ns: the pair list broke while waiting; counters not compared", $realtime);
            return;
        end
        if (longint'(tally.size()) < cumulative[CNT_PAIRS] + 3) begin
            fail($sformatf("PAIRS counts %0d, more than the %0d pairs seen", cumulative[CNT_PAIRS], tally.size()));
            return;
        end
        if (check_counts()) begin
            counter_checks++;
        end
    endtask

    function automatic void clear_counts();
        for (int c = 0; c < NUM_COUNTERS; c++) begin
            cumulative[c] = 0;
        end
    endfunction

    // resets
    longint line_reset_cycle = 0;

    // The minimum length, and at power-up one sync pulse, since the divider's count is
    // unknown until the first pulse; later resets need no pulse, as the divider keeps its phase.
    function automatic bit line_reset_done();
        return line_cycle >= line_reset_cycle + 64 && sync_seen_cycle >= 0;
    endfunction

    task automatic assert_line_reset();
        @(negedge clk_line);
        rst_line_n = 1'b0;
        line_reset_cycle = line_cycle;
        disrupt = 1'b1;
        data_synced = 1'b0;
        synced = 1'b0;
        framed_grid = 1'b0;
        truncated_start = -1;
        scan_position = out_count;
        need_framed = 1'b1;
        tally.delete();
        tally_valid = 1'b0;
        tally_open = 1'b0;
        clear_counts();
        last_was_data = 1'b0;
        grid_moves_allowed = 1'b0;
    endtask

    // release so that the first edge that samples it high has the given line phase
    task automatic release_line_reset(int phase);
        @(negedge clk_line);
        while (!line_reset_done() || phase_next != phase) begin
            @(negedge clk_line);
        end
        rst_line_n = 1'b1;
        tally_open = 1'b1;
        disrupt = 1'b0;
    endtask

    // The far end changes its marker spacing from its next AM pair on. Once that pair is sent,
    // every lane is past the last marker at the old spacing.
    task automatic switch_period(int period);
        int switch_am = next_am;
        far_period = period;
        while (pairs_made <= switch_am) begin
            @(posedge clk_line);
        end
    endtask

    task automatic wait_lines(int cycles);
        repeat (cycles) begin
            @(posedge clk_line);
        end
    endtask

    task automatic wait_aligned(string what);
        int span = 40 * 15 * (period_in_use + 4);
        longint limit = line_cycle + longint'(span);
        while (!strict() && line_cycle < limit) begin
            @(posedge clk_line);
        end
        if (!strict()) begin
            fail($sformatf("%s: no aligned pair came out within %0d cycles", what, limit));
        end else begin
            $display("INFO %0.3f ns: %s aligned, pair %0d", $realtime, what, expected_index - 1);
            acquiring = 1'b0;
        end
    endtask

    task automatic wait_strict_pairs(int count);
        int target = strict_pairs + count;
        int span = 40 * (count + 20);
        longint limit = line_cycle + longint'(span);
        while (strict_pairs < target && line_cycle < limit) begin
            @(posedge clk_line);
        end
        if (strict_pairs < target) begin
            fail($sformatf("only %0d of %0d pairs checked in time", strict_pairs - (target - count), count));
        end
    endtask

    task automatic wait_framed(int count, string what);
        int target = framed_pairs + count;
        int span = 40 * (period_in_use + count + 30);
        longint limit = line_cycle + longint'(span);
        while (framed_pairs < target && line_cycle < limit) begin
            @(posedge clk_line);
        end
        if (framed_pairs < target) begin
            fail($sformatf("%s: framed error pairs expected, %0d seen", what, framed_pairs - (target - count)));
        end
    endtask

    // power-up: ring reset released, AM_PERIOD written while the datapath is in reset
    task automatic bring_up(int period_write, int period_use, int release_phase);
        bit [31:0] data;
        rst_line_n = 1'b0;
        ring_idle(6);
        @(posedge clk_ring);
        #1.0;
        rst_ring_n = 1'b1;
        ring_idle(6);
        expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
        expect_read(ADDR_AM_PERIOD, 32'h0000_FFFF, 32'd4096, "AM_PERIOD after reset");
        ring_write(ADDR_AM_PERIOD, period_write);
        ring_idle(12);
        expect_read(ADDR_AM_PERIOD, 32'h0000_FFFF, period_use, "AM_PERIOD taken during datapath reset");
        expect_read(ADDR_STATUS, 32'h0000_0004, 32'h0000_0004, "STATUS in datapath reset");
        period_in_use = period_use;
        wait_lines(20);
        release_line_reset(release_phase);
        timing_monitor_on_later();
    endtask

    task automatic timing_monitor_on_later();
        fork
            begin
                wait_lines(80);
                timing_monitor = 1'b1;
            end
        join_none
    endtask

    task automatic check_status_aligned(string what);
        expect_read(ADDR_STATUS, 32'hFFFF_0007, 32'hFFFF_0001, what);
    endtask

    // the runs
    task automatic run_workload();
        int target = pairs_option > 0 ? pairs_option : 110;
        far_period = am_period_option > 0 ? am_period_option : 9;
        error_mode = 2;
        arrange_lanes(SKEW_BITS, LANES_ONE_OFFSET);
        bring_up(far_period, far_period, 0);
        wait_aligned("workload");
        check_status_aligned("STATUS while aligned");
        window_on = 1'b1;
        wait_strict_pairs(30);
        snapshot_and_check();
        wait_strict_pairs(target - 30);
        snapshot_and_check();
        if (window_pairs < target - 40) begin
            fail($sformatf("throughput window holds %0d pairs", window_pairs));
        end else begin
            real gbps = window_pairs * PAIR_BITS / (window_end_time - window_start_time);
            $display("FIGURE throughput_gbps %0.2f", gbps);
            $display("FIGURE workload_start_ns %0.1f", window_start_time);
            $display("FIGURE workload_end_ns %0.1f", window_end_time);
            $display("INFO throughput window: %0d pairs in %0.1f ns", window_pairs, window_end_time - window_start_time);
        end
        required("checked pairs", strict_pairs, target);
        required("counter comparisons", counter_checks, 2);
        required("marker groups checked lane by lane", marker_groups_checked, target / far_period);
    endtask

    task automatic run_errors();
        int target = pairs_option > 0 ? pairs_option : 90;
        far_period = am_period_option > 0 ? am_period_option : 9;
        error_mode = 3;
        arrange_lanes(SKEW_BITS, LANES_ONE_OFFSET);
        bring_up(far_period, far_period, 1);
        wait_aligned("errors");
        wait_strict_pairs(target / 2);
        snapshot_and_check();
        fifteen_from = pairs_made;
        wait_strict_pairs(target / 2 + FIFTEEN_PAIRS);
        snapshot_and_check();
        required("checked pairs", strict_pairs, target + FIFTEEN_PAIRS);
        required("pairs with 15 errors in each codeword", fifteen_checked, FIFTEEN_PAIRS);
        required("uncorrectable pairs", uncorrectable_pairs, target / 4);
        required("uncorrectable block 0 after a clean pair", block0_after_clean, 5);
        required("clean pairs after an uncorrectable one", clean_after_uncorrectable, 5);
        required("pair-boundary offsets with uncorrectable pairs", $countones(offsets_uncorrectable), 7);
        required("counter comparisons", counter_checks, 2);
    endtask

    task automatic run_markers();
        int target = pairs_option > 0 ? pairs_option : 60;
        far_period = am_period_option > 0 ? am_period_option : 9;
        error_mode = 4;
        arrange_lanes(SKEW_BITS, LANES_ONE_OFFSET);
        bring_up(far_period, far_period, 2);
        wait_aligned("markers");
        wait_strict_pairs(target);
        snapshot_and_check();
        required("checked pairs", strict_pairs, target);
        required("AM pairs with marker errors", marker_error_pairs, target / far_period - 2);
        required("pairs with parity errors", parity_error_pairs, target / 2);
        required("counter comparisons", counter_checks, 1);
        required("marker groups checked lane by lane", marker_groups_checked, target / far_period);
    endtask

    task automatic run_skew();
        int target = pairs_option > 0 ? pairs_option : 30;
        error_mode = 1;
        for (int round = 0; round < 2; round++) begin
            if (round == 1) begin
                acquiring = 1'b1;
                far_period = 8;
                assert_line_reset();
                arrange_lanes(SKEW_BITS, LANES_EXACT);
                switch_period(8);
                ring_write(ADDR_AM_PERIOD, far_period);
                ring_idle(12);
                expect_read(ADDR_AM_PERIOD, 32'h0000_FFFF, far_period, "AM_PERIOD taken during datapath reset");
                period_in_use = far_period;
                release_line_reset(3);
                timing_monitor_on_later();
            end else begin
                far_period = 9;
                arrange_lanes(SKEW_BITS, LANES_EXACT);
                bring_up(far_period, far_period, 3);
            end
            $display("INFO round %0d: lane delays %0d..%0d bits, period %0d", round, min_delay(), max_delay(), far_period);
            if (max_delay() - min_delay() != longint'(SKEW_BITS)) begin
                fail("skew arrangement is not exactly 38 ns");
            end
            wait_aligned($sformatf("skew round %0d", round));
            wait_strict_pairs(target);
            snapshot_and_check();
        end
        required("checked pairs", strict_pairs, 2 * target);
        required("counter comparisons", counter_checks, 2);
    endtask

    function automatic longint min_delay();
        longint value = lane_delay[0];
        for (int lane = 1; lane < 16; lane++) begin
            if (lane_delay[lane] < value) begin
                value = lane_delay[lane];
            end
        end
        return value;
    endfunction

    function automatic longint max_delay();
        longint value = lane_delay[0];
        for (int lane = 1; lane < 16; lane++) begin
            if (lane_delay[lane] > value) begin
                value = lane_delay[lane];
            end
        end
        return value;
    endfunction

    // STATUS reads with the times of their header and of their last flit
    typedef struct {
        real start;
        real finish;
        bit [31:0] value;
    } status_read_t;

    status_read_t status_log[$];

    task automatic logged_status_read(output bit [31:0] data);
        int id = ring_send(1'b0, ring_id, ADDR_STATUS, 32'h0, SERVE);
        status_read_t entry;
        ring_wait(id, data);
        entry.start = request_start_time[id];
        entry.finish = $realtime;
        entry.value = data;
        status_log.push_back(entry);
    endtask

    // Every physical lane loses lock once through bad markers, and STATUS is read back to
    // back meanwhile. A lane must read locked in every read that ends before its third bad
    // marker in a row has arrived, and unlocked from shortly after that marker until the
    // second marker after it, the earliest that can confirm a new lock. The lock status
    // reaches STATUS through the lane pipeline and the ring synchronizer within the latency.
    localparam real LOCK_LATENCY_NS = 60.0;

    task automatic marker_loss_sweep();
        int order[16];
        int swap;
        int last_pair;
        int place;
        int lanes_checked = 0;
        real marker_at[8];
        bit [31:0] data;
        longint limit;
        for (int p = 0; p < 16; p++) begin
            order[p] = p;
        end
        for (int p = 15; p > 0; p--) begin
            int other = random_range(0, p);
            swap = order[p];
            order[p] = order[other];
            order[other] = swap;
        end
        for (int i = 0; i < 16; i++) begin
            sweep_place[order[i]] = i;
        end
        sweep_spacing = far_period;
        sweep_first = next_am + far_period;
        sweep_on = 1'b1;
        disrupt = 1'b1;
        need_framed = 1'b1;
        $display("INFO %0.3f ns: marker-loss sweep from pair %0d, physical lanes %p", $realtime, sweep_first, order);

        // reads until the last lane's second marker after its loss has arrived
        status_log.delete();
        last_pair = sweep_first + (15 + 7) * sweep_spacing;
        while (marker_pair[order[15]][last_pair % PAIR_SLOTS] != last_pair
               || $realtime < marker_time[order[15]][last_pair % PAIR_SLOTS] + 20.0) begin
            logged_status_read(data);
        end

        for (int p = 0; p < 16; p++) begin
            int before_loss = 0;
            int after_loss = 0;
            place = sweep_place[p];
            for (int k = 0; k < 8; k++) begin
                int index = sweep_first + (place + k) * sweep_spacing;
                if (marker_pair[p][index % PAIR_SLOTS] != index) begin
                    fail($sformatf("no arrival time for the marker of pair %0d on physical lane %0d", index, p));
                end
                marker_at[k] = marker_time[p][index % PAIR_SLOTS];
            end
            foreach (status_log[r]) begin
                bit locked = status_log[r].value[16 + p];
                if (status_log[r].finish < marker_at[5] - 6.0 && !locked) begin
                    fail($sformatf("physical lane %0d read unlocked at %0.1f ns, before its third bad marker in a row (%0.1f ns)",
                        p, status_log[r].finish, marker_at[5]));
                    break;
                end
                if (status_log[r].start > marker_at[5] + LOCK_LATENCY_NS && status_log[r].finish < marker_at[7] && locked) begin
                    fail($sformatf("physical lane %0d read locked at %0.1f ns, after its third bad marker in a row (%0.1f ns)",
                        p, status_log[r].start, marker_at[5]));
                    break;
                end
                if (status_log[r].start > marker_at[4] + LOCK_LATENCY_NS && status_log[r].finish < marker_at[5] - 6.0) begin
                    before_loss++;
                end
                if (status_log[r].start > marker_at[5] + LOCK_LATENCY_NS && status_log[r].finish < marker_at[7]) begin
                    after_loss++;
                end
            end
            if (before_loss > 0 && after_loss > 0) begin
                lanes_checked++;
            end
        end
        required("lanes read locked after two bad markers and unlocked after three", lanes_checked, 16);

        // every lane locks again and the receive side aligns
        acquiring = 1'b1;
        limit = line_cycle + longint'(40 * 14 * far_period);
        data = 32'h0;
        while (line_cycle < limit && data[31:16] != 16'hFFFF) begin
            ring_idle(20);
            ring_read(ADDR_STATUS, data);
        end
        if (data[31:16] != 16'hFFFF) begin
            fail($sformatf("lanes not locked again after the marker-loss sweep, STATUS %08h", data));
        end
        disrupt = 1'b0;
        wait_aligned("after the marker-loss sweep");
        sweep_on = 1'b0;
    endtask

    // Beat offset of a pair from the transmit grid: a pair that starts at lane bit 10m of
    // the clk_q word starts at beat symbol 16m mod 28, offset 4m mod 7, and the next pair
    // starts six offsets on.
    function automatic int pair_offset_of(int index);
        int offset_now = (4 * (int'(grid_start % 70) / 10)) % 7;
        return ((offset_now - (index - expected_index)) % 7 + 7) % 7;
    endfunction

    function automatic bit is_am_index(int index);
        return index >= next_am && (index - next_am) % far_period == 0;
    endfunction

    function automatic int latest_physical_lane();
        int latest = 0;
        for (int p = 1; p < 16; p++) begin
            if (lane_delay[lane_of_physical[p]] > lane_delay[lane_of_physical[latest]]) begin
                latest = p;
            end
        end
        return latest;
    endfunction

    // Counters against every pair of the tally while no pair is being counted. The pair in
    // progress when alignment ended is counted once more, with its two codewords in any class
    // and at most 15 corrections each on any lanes. A pair that alignment ended at its very
    // start may go uncounted.
    function automatic bit whole_tally_matches(bit cut_may_be_uncounted = 1'b1);
        longint totals[NUM_COUNTERS];
        longint extra_pairs;
        longint extra_codewords = 0;
        longint extra_corrected = 0;
        longint extra_lane_errors = 0;
        for (int c = 0; c < NUM_COUNTERS; c++) begin
            totals[c] = 0;
        end
        foreach (tally[j]) begin
            totals[CNT_PAIRS]++;
            add_codeword(totals, tally[j], 0);
            add_codeword(totals, tally[j], 1);
            foreach (tally[j].corrected_symbols[s]) begin
                totals[lane_of_pair_symbol(tally[j].corrected_symbols[s])]++;
            end
        end
        extra_pairs = cumulative[CNT_PAIRS] - totals[CNT_PAIRS];
        if (extra_pairs != 1 && !(extra_pairs == 0 && cut_may_be_uncounted)) begin
            return 1'b0;
        end
        for (int c = CNT_BY_COUNT; c <= CNT_OVER; c++) begin
            if (cumulative[c] < totals[c]) begin
                return 1'b0;
            end
            extra_codewords = extra_codewords + cumulative[c] - totals[c];
            if (c > CNT_BY_COUNT && c < CNT_OVER) begin
                extra_corrected = extra_corrected + cumulative[c] - totals[c];
            end
        end
        for (int c = 0; c < 16; c++) begin
            if (cumulative[c] < totals[c]) begin
                return 1'b0;
            end
            extra_lane_errors = extra_lane_errors + cumulative[c] - totals[c];
        end
        return extra_codewords == 2 * extra_pairs
            && cumulative[CNT_CORRECTED] - totals[CNT_CORRECTED] == extra_corrected
            && cumulative[CNT_UNCORRECTABLE] - totals[CNT_UNCORRECTABLE] == cumulative[CNT_OVER] - totals[CNT_OVER]
            && extra_lane_errors <= 30 * extra_pairs;
    endfunction

    // Lock lost at the marker of a pair that starts at beat offset 5 or 6. When the datapath
    // drops alignment in the last word of the pair before it, that pair still leaves whole,
    // and its last symbols share a beat with the unaligned start of the next pair. It was
    // counted from its first beat, so every corrected symbol of it must be counted, those in
    // the shared beat too. The lane with the longest delay loses lock, because its marker
    // arrives last, as the read side reaches the end of that pair.
    task automatic lock_loss_at_pair_end(int attempts);
        int target;
        int offset;
        bit [31:0] status;
        bit [31:0] values[NUM_COUNTERS];
        int clean_cuts = 0;
        int compared = 0;
        int framed_before;
        longint limit;
        error_mode = 5;
        for (int attempt = 0; attempt < attempts && compared == 0; attempt++) begin
            wait_strict_pairs(2);
            target = next_am;
            while (target - 2 * far_period <= pairs_made + 1
                   || !(pair_offset_of(target) inside {5, 6})) begin
                target = target + far_period;
            end
            offset = pair_offset_of(target);
            loss_lane = latest_physical_lane();
            loss_am = '{target - 2 * far_period, target - far_period, target};
            disrupt = 1'b1;
            need_framed = 1'b1;
            keep_tally_at_cut = 1'b1;
            framed_before = framed_pairs;
            limit = line_cycle + 40 * longint'(target - expected_index + 20);
            while (framed_pairs == framed_before && line_cycle < limit) begin
                @(posedge clk_line);
            end
            if (framed_pairs == framed_before) begin
                fail($sformatf("no framed pair after physical lane %0d lost lock at pair %0d", loss_lane, target));
            end
            snapshot(status);
            read_counters(values);
            for (int c = 0; c < NUM_COUNTERS; c++) begin
                cumulative[c] = cumulative[c] + longint'(values[c]);
                last_snapshot[c] = values[c];
            end
            if (tally_valid && last_clean_index == target - 1) begin
                $display("INFO %0.3f ns: physical lane %0d lost lock at pair %0d (offset %0d); pair %0d left whole and %0d pairs are compared",
                    $realtime, loss_lane, target, offset, target - 1, tally.size());
                compared++;
                if (whole_tally_matches()) begin
                    clean_cuts++;
                end else begin
                    fail($sformatf("counters after pair %0d, which ended as lock was lost, do not match its %0d pairs",
                        target - 1, tally.size()));
                    print_counts(cumulative[CNT_PAIRS]);
                end
            end else begin
                $display("INFO %0.3f ns: physical lane %0d lost lock at pair %0d (offset %0d); counters not compared",
                    $realtime, loss_lane, target, offset);
            end
            keep_tally_at_cut = 1'b0;
            loss_lane = -1;
            tally.delete();
            tally_valid = 1'b0;
            clear_counts();
            acquiring = 1'b1;
            disrupt = 1'b0;
            wait_aligned("after the lock loss at the end of a pair");
        end
        error_mode = 1;
        required("pairs that ended as lock was lost, counted whole", clean_cuts, 1);
    endtask

    // Datapath resets while a sparse pair is read. The receive registers then keep a word of
    // zeros with a few symbols, which the decoders see as a short codeword that they can
    // correct. Its corrections must stay inside it: the first aligned pair, which is
    // checked strictly, must come out whole, and the lane counters must count only its own
    // corrections. Releases one pair period apart put the short codeword in either result
    // bank, and steps of sparse_step cycles move the cut.
    task automatic resets_on_sparse_pairs(int trials);
        int lag[4] = '{300, 380, 340, 420};
        int first;
        int strict_before = first_pairs_strict;
        for (int trial = 0; trial < trials; trial++) begin
            first = pairs_made + 1;
            while (is_am_index(first) || is_am_index(first + 1)) begin
                first++;
            end
            sparse_from = first;
            sparse_to = first + 1;
            while (70 * rx_word - max_delay() < longint'(LANE_PAIR_BITS) * longint'(first) + longint'(lag[trial % 4])) begin
                @(posedge clk_line);
            end
            acquiring = 1'b1;
            assert_line_reset();
            wait_lines(64 + 39 * (trial % 2) + sparse_step * (trial / 2));
            release_line_reset(trial % 4);
            wait_aligned($sformatf("after a reset on sparse pairs %0d and %0d", first, first + 1));
            wait_strict_pairs(2);
            snapshot_and_check();
        end
        sparse_from = -1;
        sparse_to = -1;
        required("first pairs after a reset on sparse pairs, checked strictly", first_pairs_strict - strict_before, trials);
    endtask

    task automatic run_lockloss();
        int target = pairs_option > 0 ? pairs_option : 30;
        int bad = random_range(0, 15);
        int framed_before;
        int marked_before;
        bit [31:0] data;
        longint limit;
        far_period = 9;
        error_mode = 1;
        arrange_lanes(SKEW_BITS, LANES_ONE_OFFSET);
        bring_up(9, 9, 0);
        wait_aligned("lockloss");
        wait_strict_pairs(target);
        snapshot_and_check();
        marker_loss_sweep();
        wait_strict_pairs(10);
        lock_loss_at_pair_end(6);

        // lane goes bad: error pairs, then lock lost and framed error pairs
        disrupt = 1'b1;
        need_framed = 1'b1;
        framed_before = framed_pairs;
        marked_before = marked_pairs;
        lane_bad[bad] = 1'b1;
        $display("INFO %0.3f ns: physical lane %0d goes bad", $realtime, bad);
        limit = line_cycle + 40 * 8 * far_period;
        data = 32'h1;
        while (line_cycle < limit && (data[0] || data[16 + bad])) begin
            ring_idle(20);
            ring_read(ADDR_STATUS, data);
        end
        if (data[0] || data[16 + bad]) begin
            fail($sformatf("lock not lost with a bad lane, STATUS %08h", data));
        end
        wait_framed(3, "lane lost");
        if (marked_pairs == marked_before) begin
            fail("no pair was marked as an error pair while the lane was bad");
        end

        // new period written, read back as the value in use until the restart
        lane_bad[bad] = 1'b0;
        ring_write(ADDR_AM_PERIOD, 13);
        expect_read(ADDR_AM_PERIOD, 32'h0000_FFFF, 9, "AM_PERIOD before the restart");
        ring_write(ADDR_CONTROL, 32'hFFFF_FFFE);
        ring_write(12'h101, 32'h1);
        ring_write(12'h801, 32'h1);
        ring_idle(12);
        expect_read(ADDR_AM_PERIOD, 32'h0000_FFFF, 9, "AM_PERIOD after writes that are not a restart");
        switch_period(13);
        acquiring = 1'b1;
        need_framed = 1'b1;
        data_synced = 1'b0;
        ring_write(ADDR_CONTROL, 32'h1);
        period_in_use = 13;
        cadence_grace = 2;
        expect_read(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL reads 0");
        ring_idle(12);
        expect_read(ADDR_AM_PERIOD, 32'h0000_FFFF, 13, "AM_PERIOD after the restart");
        disrupt = 1'b0;
        wait_aligned("after lock restart");
        wait_strict_pairs(target);
        check_status_aligned("STATUS after the restart");
        required("checked pairs", strict_pairs, 2 * target + 10);
        required("framed pairs cut short by alignment and checked", truncated_checked, 2);
        required("framed error pairs", framed_pairs - framed_before, 3);
        required("marked pairs while the lane was bad", marked_pairs - marked_before, 1);
    endtask

    // unlisted addresses, some of them listed ones with upper address bits set
    task automatic unlisted_reads();
        bit [11:0] addresses[17] = '{12'h006, 12'h00F, 12'h023, 12'h02F, 12'h041, 12'h04F, 12'h050, 12'h0F0,
            12'h100, 12'h110, 12'h120, 12'h130, 12'h140, 12'h402, 12'h803, 12'h804, 12'hFFF};
        int ids[17];
        bit [31:0] data;
        for (int n = 0; n < 17; n++) begin
            ids[n] = ring_send(1'b0, ring_id, addresses[n], 32'h0, SERVE);
        end
        for (int n = 0; n < 17; n++) begin
            ring_wait(ids[n], data);
            if (data != 0) begin
                fail($sformatf("unlisted address %03h read %08h", addresses[n], data));
            end
        end
    endtask

    // Writes to read-only registers, to aliases of CONTROL and SNAPSHOT, and to CONTROL with
    // bit 0 clear. Lock stays (strict checking goes on), and the held snapshot, STATUS and the
    // value in use stay.
    task automatic ignored_writes();
        bit [11:0] addresses[8] = '{ADDR_STATUS, 12'h020, 12'h010, 12'h040, 12'h101, 12'h801, 12'h104, ADDR_CONTROL};
        bit [31:0] values[8] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0000, 32'h1234_5678, 32'h1, 32'h1, 32'h0,
            32'hFFFF_FFFE};
        for (int n = 0; n < 8; n++) begin
            void'(ring_send(1'b1, ring_id, addresses[n], values[n], PASS));
        end
        ring_idle(40);
        expect_read(ADDR_SNAPSHOT, 32'h0000_0007, 32'h1, "SNAPSHOT after writes to other addresses");
        expect_read(12'h020, 32'hFFFF_FFFF, last_snapshot[CNT_PAIRS], "PAIRS after writes to other addresses");
        expect_read(12'h010, 32'hFFFF_FFFF, last_snapshot[0], "LANE_ERRORS_0 after writes to other addresses");
        expect_read(12'h040, 32'hFFFF_FFFF, last_snapshot[CNT_OVER], "ERRORS_OVER after writes to other addresses");
        expect_read(ADDR_AM_PERIOD, 32'h0000_FFFF, 9, "AM_PERIOD after writes to other addresses");
        check_status_aligned("STATUS after writes to other addresses");
    endtask

    // Ring reset of minimum length. Four idle flits follow the release, two for the
    // synchronizer and two that the node waits for, and the read right behind them is served.
    task automatic ring_reset_then_read();
        bit [31:0] data;
        int id;
        while (ring_queue.size() > 0) begin
            @(posedge clk_ring);
        end
        ring_idle(4);
        #1.0;
        rst_ring_n = 1'b0;
        ring_idle(4);
        #1.0;
        rst_ring_n = 1'b1;
        ring_idle(3);
        @(negedge clk_ring);
        id = ring_send(1'b0, ring_id, ADDR_ID, 32'h0, SERVE);
        ring_wait(id, data);
        if (data != ID_VALUE) begin
            fail($sformatf("ID read %08h in the first request after a ring reset", data));
        end
        expect_read(ADDR_SNAPSHOT, 32'h0000_0007, 32'h0, "SNAPSHOT after a ring reset");
        for (int c = 0; c < NUM_COUNTERS; c++) begin
            last_snapshot[c] = 0;
        end
    endtask

    task automatic run_resets();
        int target = pairs_option > 0 ? pairs_option : 25;
        bit [31:0] data;
        int id;
        int other;
        int quiet_read;
        int quiet_write;
        bit [1:0] other_block;
        far_period = 9;
        error_mode = 1;
        arrange_lanes(SKEW_BITS, LANES_ONE_OFFSET);
        bring_up(9, 9, 1);
        wait_aligned("resets");

        // register map basics
        expect_read(12'h005, 32'hFFFF_FFFF, 32'h0, "unlisted address");
        expect_read(12'h7FF, 32'hFFFF_FFFF, 32'h0, "unlisted address");
        ring_write(ADDR_ID, 32'h1234_5678);
        expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
        expect_read(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL reads 0");
        other_traffic(6);

        // three snapshots, so the handshake toggles an odd number of times
        wait_strict_pairs(target);
        for (int s = 0; s < 3; s++) begin
            snapshot_and_check();
        end

        // with a snapshot held, unlisted addresses still read 0, and writes that must change nothing
        unlisted_reads();
        ignored_writes();
        wait_strict_pairs(5);

        // ring reset alone in mid-traffic and in the middle of a request to another block
        other_block = ring_id + 2'd1;
        ring_write(ADDR_AM_PERIOD, 23);
        expect_read(ADDR_AM_PERIOD, 32'h0000_FFFF, 9, "AM_PERIOD before any restart");
        // the write's data flits and the read's slots look like headers to this block
        header_filler = 1'b1;
        other = ring_send(1'b1, other_block, ADDR_CONTROL, {1'b1, 1'b1, ring_id, ADDR_SNAPSHOT, 1'b1, 1'b1, ring_id, ADDR_CONTROL}, PASS);
        void'(ring_send(1'b0, other_block, ADDR_STATUS, 32'h0, PASS));
        header_filler = 1'b0;
        @(negedge clk_ring);
        while (flit_now.request != other || flit_now.kind != 1) begin
            @(negedge clk_ring);
        end
        rst_ring_n = 1'b0;
        repeat (5) begin
            @(posedge clk_ring);
        end
        #1.0;
        rst_ring_n = 1'b1;

        // released in the middle of the read to another block; a read and a write right behind it are not taken
        header_filler = 1'b1;
        quiet_read = ring_send(1'b0, ring_id, ADDR_ID, 32'h0, PASS);
        header_filler = 1'b0;
        quiet_write = ring_send(1'b1, ring_id, ADDR_SNAPSHOT, 32'h0, PASS);
        ring_wait(quiet_write, data);
        ring_idle(6);
        expect_read(ADDR_SNAPSHOT, 32'h0000_0007, 32'h0, "SNAPSHOT after ring reset");
        expect_read(ADDR_AM_PERIOD, 32'h0000_FFFF, 9, "AM_PERIOD after ring reset (value in use)");
        expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after ring reset");
        ring_reset_then_read();
        snapshot_and_check();
        wait_strict_pairs(10);

        // a lock restart now takes the ring copy, which the ring reset returned to 4,096 and a
        // write to an alias of AM_PERIOD leaves alone
        ring_write(12'h102, 32'd23);
        disrupt = 1'b1;
        ring_write(ADDR_CONTROL, 32'h1);
        ring_idle(12);
        expect_read(ADDR_AM_PERIOD, 32'h0000_FFFF, 4096, "AM_PERIOD after a restart that follows a ring reset");

        // datapath reset alone, with a read in the first ring cycle after it
        ring_write(ADDR_AM_PERIOD, 13);
        expect_read(ADDR_AM_PERIOD, 32'h0000_FFFF, 4096, "AM_PERIOD before the datapath reset");
        acquiring = 1'b1;
        assert_line_reset();
        wait_lines(20);
        expect_read(ADDR_STATUS, 32'h0000_0004, 32'h0000_0004, "STATUS during datapath reset");
        switch_period(13);
        release_line_reset(2);
        period_in_use = 13;
        id = ring_send(1'b0, ring_id, 12'h020, 32'h0, SERVE);
        void'(ring_send(1'b0, ring_id, ADDR_AM_PERIOD, 32'h0, SERVE));
        for (int c = 0; c < 4; c++) begin
            void'(ring_send(1'b0, ring_id, counter_address(c * 11), 32'h0, SERVE));
        end
        ring_wait(id, data);
        if (data != 0) begin
            fail($sformatf("PAIRS read %0d right after the datapath reset, which clears the snapshot", data));
        end
        ring_wait(id + 1, data);
        if (data[15:0] != 13) begin
            fail($sformatf("AM_PERIOD read %0d right after the datapath reset, expected 13", data[15:0]));
        end
        for (int c = 0; c < 4; c++) begin
            ring_wait(id + 2 + c, data);
            if (data != 0) begin
                fail($sformatf("counter %0d read %0d after the datapath reset, which clears the snapshot", c * 11, data));
            end
        end
        for (int c = 0; c < NUM_COUNTERS; c++) begin
            last_snapshot[c] = 0;
        end
        wait_aligned("after datapath reset");
        wait_strict_pairs(target);
        snapshot_and_check();
        required("checked pairs", strict_pairs, 2 * target);
        required("counter comparisons", counter_checks, 5);
    endtask

    // snapshot handshake cut by resets of minimum length; the input is noise, so every count is 0
    task automatic run_snapreset();
        bit [31:0] data;
        bit [31:0] values[NUM_COUNTERS];
        real handshake;
        real strict_limit;
        real write_time;
        real last_pending;
        int id;
        int strict_trials = 0;
        int trials = 0;
        noise_input = 1'b1;
        period_in_use = 9;
        bring_up(9, 9, 0);
        wait_lines(200);
        wait_framed(2, "no alignment");

        // plain snapshots, timed by back-to-back polls started 0, 1 and 2 cycles after the write
        last_pending = 0.0;
        for (int gap = 0; gap < 3; gap++) begin
            int polls[12];
            bit [31:0] answer;
            bit seen_complete = 1'b0;
            id = ring_send(1'b1, ring_id, ADDR_SNAPSHOT, 32'h0, PASS);
            for (int idle = 0; idle < gap; idle++) begin
                ring_queue.push_back('{value: 16'h0000, kind: 0, expect_mode: PASS, request: -1});
            end
            for (int poll = 0; poll < 12; poll++) begin
                polls[poll] = ring_send(1'b0, ring_id, ADDR_SNAPSHOT, 32'h0, SERVE);
            end
            for (int poll = 0; poll < 12; poll++) begin
                ring_wait(polls[poll], answer);
                if (!answer[0] && !seen_complete) begin
                    // a read latches at its header, sampled 3 ns after the header is driven
                    real latch = request_end_time[polls[poll]] - 8.0 + 3.0 - (request_end_time[id] + 3.0);
                    if (latch > last_pending) begin
                        last_pending = latch;
                    end
                end
                if (answer[0] && !seen_complete) begin
                    seen_complete = 1'b1;
                    data = answer;
                end
            end
            if (!seen_complete || data[2:0] != 3'b001) begin
                fail($sformatf("plain snapshot gave SNAPSHOT %08h", data));
            end
            ring_idle(4);
        end
        write_time = 0.0;
        handshake = last_pending - write_time;
        strict_limit = handshake - 8.0;
        $display("INFO snapshot still pending %0.1f ns after the write; strict sweep below %0.1f ns", handshake, strict_limit);
        read_counters(values);
        check_zero_counts(values, "plain snapshot");

        // datapath reset in every clk_line cycle of the handshake
        for (real delay = 0.0; delay < handshake + 4.0; delay = delay + sweep_step * period_ns) begin
            id = ring_send(1'b1, ring_id, ADDR_SNAPSHOT, 32'h0, PASS);
            wait_until(id, delay);
            rst_line_n = 1'b0;
            line_reset_cycle = line_cycle;
            poll_snapshot(data, 100);
            if (!data[0]) begin
                fail($sformatf("snapshot cut by the datapath reset %0.2f ns after the write never completed", delay));
            end else if (delay < strict_limit && !data[1]) begin
                fail($sformatf("snapshot cut by the datapath reset %0.2f ns after the write completed without bit 1 (%08h)", delay, data));
            end
            if (delay < strict_limit) begin
                strict_trials++;
            end
            trials++;
            while (!line_reset_done()) begin
                @(posedge clk_line);
            end
            #0.1;
            rst_line_n = 1'b1;
            wait_status_running();
        end
        snapshot_after("datapath reset sweep");

        // a snapshot written while the datapath is in reset completes with bit 1
        @(posedge clk_line);
        #0.1;
        rst_line_n = 1'b0;
        line_reset_cycle = line_cycle;
        ring_idle(6);
        ring_write(ADDR_SNAPSHOT, 32'h0);
        poll_snapshot(data, 20);
        if (data[1:0] != 2'b11) begin
            fail($sformatf("snapshot during datapath reset gave %08h", data));
        end

        // AM_PERIOD settings, in use at once while the datapath is in reset
        period_write(32'd65535, 65535);
        period_write(32'd7, 8);
        period_write(32'd0, 8);
        period_write(32'hFFFF_000A, 10);
        period_write(32'd9, 9);
        while (!line_reset_done()) begin
            @(posedge clk_line);
        end
        #0.1;
        rst_line_n = 1'b1;
        wait_status_running();

        // a write that meets the late answer to a request cut by a datapath reset
        for (int trial = 0; trial < 2; trial++) begin
            late_answer_trial();
            trials++;
        end

        // ring reset of minimum length at each phase of the handshake
        for (real delay = 0.0; delay < handshake + 12.0; delay = delay + 2.3 * sweep_step) begin
            ring_reset_during_snapshot(delay, 1'b0);
            trials++;
        end

        // both resets together
        for (real delay = 0.0; delay < handshake + 12.0; delay = delay + 4.7 * sweep_step) begin
            ring_reset_during_snapshot(delay, 1'b1);
            trials++;
        end
        $display("INFO %0d reset trials, %0d with the datapath reset checked strictly", trials, strict_trials);
        required("strict datapath-reset trials", strict_trials, 3);
    endtask

    task automatic period_write(bit [31:0] value, int in_use);
        ring_write(ADDR_AM_PERIOD, value);
        ring_idle(8);
        expect_read(ADDR_AM_PERIOD, 32'h0000_FFFF, 32'(in_use), $sformatf("AM_PERIOD in datapath reset after writing %08h", value));
    endtask

    // A SNAPSHOT write lands as a datapath reset starts, so the ring end completes it with
    // bit 1 and the clk_line end answers it once the reset ends. The release is placed so
    // that a second write is taken in the clk_ring cycle after the ring end sees the
    // datapath running, ahead of that late answer. The second snapshot completes, and the
    // handshake stays whole for the one after it.
    task automatic late_answer_trial();
        bit [31:0] data;
        real now;
        real first_sample;
        real line_edge_before;
        real release_time;
        int first_write;
        int second_write;
        while (ring_queue.size() > 0) begin
            @(posedge clk_ring);
        end
        ring_idle(4);
        @(negedge clk_ring);
        first_write = ring_send(1'b1, ring_id, ADDR_SNAPSHOT, 32'h0, PASS);
        ring_idle(4);
        #0.5;
        rst_line_n = 1'b0;
        line_reset_cycle = line_cycle;
        poll_snapshot(data, 20);
        if (data[2:0] != 3'b011) begin
            fail($sformatf("snapshot written as the datapath reset starts gave SNAPSHOT %08h", data));
        end
        while (!line_reset_done()) begin
            @(posedge clk_line);
        end

        // The second write's header leaves at the next clk_ring edge, and the write is taken
        // two edges after first_sample, where the ring end's synchronizer first samples the
        // released reset. That edge is aimed between the clk_line edge that ends the reset
        // inside the block and the next one, which carries the late answer.
        forever begin
            @(posedge clk_ring);
            now = $realtime;
            first_sample = now + 12.0;
            line_edge_before = half_period * (2.0 * $floor((first_sample / half_period - 1.0) / 2.0) + 1.0);
            if (line_edge_before >= first_sample) begin
                line_edge_before = line_edge_before - period_ns;
            end
            if (first_sample - line_edge_before > 0.1 && first_sample - line_edge_before < period_ns - 0.1) begin
                break;
            end
        end
        release_time = line_edge_before - 1.5 * period_ns;
        @(negedge clk_ring);
        second_write = ring_send(1'b1, ring_id, ADDR_SNAPSHOT, 32'h0, PASS);
        #(release_time - $realtime);
        rst_line_n = 1'b1;
        ring_wait(second_write, data);
        poll_snapshot(data, 20);
        if (!data[0] || data[2]) begin
            fail($sformatf("snapshot written as the datapath reset ends gave SNAPSHOT %08h", data));
        end
        snapshot_after("a write at the end of a datapath reset");
    endtask

    // a delay after the clk_ring edge that samples the request's second data flit
    task automatic wait_until(int id, real delay);
        real target;
        @(negedge clk_ring);
        while (!request_end_time.exists(id)) begin
            @(negedge clk_ring);
        end
        target = request_end_time[id] + 3.0 + delay;
        if (target > $realtime) begin
            #(target - $realtime);
        end
    endtask

    task automatic wait_status_running();
        bit [31:0] data = 32'h4;
        int guard = 0;
        while (data[2] && guard < 50) begin
            ring_read(ADDR_STATUS, data);
            guard++;
        end
        if (data[2]) begin
            fail("STATUS still shows the datapath in reset");
        end
    endtask

    // the next snapshot after a trial, with four counters read in turn, so all are read in a sweep
    int counter_turn = 0;

    task automatic snapshot_after(string what);
        bit [31:0] data;
        int ids[4];
        ring_write(ADDR_SNAPSHOT, 32'h0);
        poll_snapshot(data, 100);
        if (data[2:0] != 3'b001) begin
            fail($sformatf("%s: next snapshot gave SNAPSHOT %08h", what, data));
        end
        for (int n = 0; n < 4; n++) begin
            ids[n] = ring_send(1'b0, ring_id, counter_address((counter_turn + n) % NUM_COUNTERS), 32'h0, SERVE);
        end
        for (int n = 0; n < 4; n++) begin
            ring_wait(ids[n], data);
            if (data != 0) begin
                fail($sformatf("%s: counter %0d reads %0d with no aligned pair", what, (counter_turn + n) % NUM_COUNTERS, data));
            end
        end
        counter_turn = (counter_turn + 4) % NUM_COUNTERS;
    endtask

    function automatic void check_zero_counts(bit [31:0] values[NUM_COUNTERS], string what);
        for (int c = 0; c < NUM_COUNTERS; c++) begin
            if (values[c] != 0) begin
                fail($sformatf("%s: counter %0d reads %0d with no aligned pair", what, c, values[c]));
            end
        end
    endfunction

    task automatic ring_reset_during_snapshot(real delay, bit with_line);
        bit [31:0] data;
        int id = ring_send(1'b1, ring_id, ADDR_SNAPSHOT, 32'h0, PASS);
        wait_until(id, delay);
        rst_ring_n = 1'b0;
        if (with_line) begin
            rst_line_n = 1'b0;
            line_reset_cycle = line_cycle;
        end
        repeat (4) begin
            @(posedge clk_ring);
        end
        #1.0;
        rst_ring_n = 1'b1;
        ring_idle(6);
        ring_read(ADDR_SNAPSHOT, data);
        if (data[2:0] != 3'b000) begin
            fail($sformatf("SNAPSHOT %08h after a ring reset %0.2f ns into the handshake", data, delay));
        end
        if (with_line) begin
            while (!line_reset_done()) begin
                @(posedge clk_line);
            end
            #0.1;
            rst_line_n = 1'b1;
            wait_status_running();
        end
        ring_idle(12);
        ring_read(ADDR_SNAPSHOT, data);
        if (data[2:0] != 3'b000) begin
            fail($sformatf("stale handshake: SNAPSHOT %08h after a ring reset %0.2f ns into the handshake", data, delay));
        end
        snapshot_after($sformatf("ring reset %0.2f ns into the handshake", delay));
    endtask

    // Ring resets of minimum length 0 to 7 clk_ring cycles after a SNAPSHOT write, on aligned
    // traffic with corrections. The clk_line end may have copied the counters already, and the
    // ring reset may clear the copy before anyone reads it, yet every count must still reach a
    // snapshot that the bench reads.
    task automatic snapshot_ring_reset_trial(int offset);
        int id;
        wait_strict_pairs(6);
        while (ring_queue.size() > 0) begin
            @(posedge clk_ring);
        end
        @(negedge clk_ring);
        id = ring_send(1'b1, ring_id, ADDR_SNAPSHOT, random32(), PASS);
        wait_until(id, 4.0 * offset + 1.0);
        rst_ring_n = 1'b0;
        repeat (4) begin
            @(posedge clk_ring);
        end
        #1.0;
        rst_ring_n = 1'b1;
        for (int c = 0; c < NUM_COUNTERS; c++) begin
            last_snapshot[c] = 0;
        end
        ring_idle(3);
        @(negedge clk_ring);
        expect_read(ADDR_SNAPSHOT, 32'h0000_0007, 32'h0, $sformatf("SNAPSHOT after a ring reset %0d cycles after the write", offset));
        $display("INFO %0.3f ns: ring reset %0d cycles after the SNAPSHOT write", $realtime, offset);
        snapshot_and_check();
    endtask

    task automatic run_snap_ring_reset();
        far_period = 9;
        error_mode = 1;
        arrange_lanes(SKEW_BITS, LANES_ONE_OFFSET);
        bring_up(9, 9, 0);
        wait_aligned("snapringreset");
        wait_strict_pairs(5);
        snapshot_and_check();

        // After a failed comparison a datapath reset starts the tally again. It takes AM_PERIOD
        // from the ring copy, which the ring reset returned to 4,096, so the period is written first.
        for (int offset = 0; offset < 8; offset++) begin
            int checks_before = counter_checks;
            snapshot_ring_reset_trial(offset);
            if (counter_checks == checks_before) begin
                ring_write(ADDR_AM_PERIOD, far_period);
                acquiring = 1'b1;
                assert_line_reset();
                release_line_reset(random_range(0, 3));
                wait_aligned("after a failed comparison");
                wait_strict_pairs(5);
                snapshot_and_check();
            end
        end
        required("counter comparisons", counter_checks, 9);
    endtask

    // A datapath reset that starts as a counter read latches. The read returns the last
    // complete snapshot or 0, never the live count. Reads of every counter follow, and once
    // one returns 0 for a nonzero snapshot, the later ones must too. The ring end sees the
    // reset two or three clk_ring cycles late, so reads latched 24 ns or more after the fall
    // must return 0.
    task automatic reset_read_trial(int edges);
        int ids[NUM_COUNTERS];
        int order[NUM_COUNTERS];
        bit [31:0] value;
        bit cleared = 1'b0;
        real latch;
        real fall;
        wait_aligned($sformatf("reset %0d edges before a read", edges));
        wait_strict_pairs(4);
        snapshot_and_check();
        wait_strict_pairs(12);

        // PAIRS first, then the others in address order
        order[0] = CNT_PAIRS;
        for (int c = 0; c < NUM_COUNTERS; c++) begin
            order[c + (c < CNT_PAIRS ? 1 : 0)] = c;
        end
        while (ring_queue.size() > 0) begin
            @(posedge clk_ring);
        end
        @(negedge clk_ring);

        // Four idle flits go first, so the header is driven 18 ns from now and sampled 3 ns
        // later, and the read latches on the clk_ring edge after that. The fall goes on the
        // clk_line falling edge that leaves the given number of rising edges before the latch.
        latch = $realtime + 18.0 + 4.0 + 4.0;
        fall = period_ns * $ceil((latch - (edges + 0.5) * period_ns) / period_ns);
        for (int idle = 0; idle < 4; idle++) begin
            ring_queue.push_back('{value: 16'h0000, kind: 0, expect_mode: PASS, request: -1});
        end
        for (int n = 0; n < NUM_COUNTERS; n++) begin
            ids[n] = ring_send(1'b0, ring_id, counter_address(order[n]), 32'h0, SERVE);
        end
        #(fall - 0.1 - $realtime);
        acquiring = 1'b1;
        assert_line_reset();
        if ($realtime - fall > 0.01 || fall - $realtime > 0.01) begin
            fail($sformatf("datapath reset fell at %0.3f ns, aimed at %0.3f ns", $realtime, fall));
        end

        for (int n = 0; n < NUM_COUNTERS; n++) begin
            ring_wait(ids[n], value);
            if (n == 0) begin
                $display("INFO %0.3f ns: PAIRS read %0d with %0d clk_line edges between the reset and the latch, snapshot %0d",
                    $realtime, value, edges, last_snapshot[CNT_PAIRS]);
            end
            if (latch + 12.0 * n - fall >= 24.0 && value != 0) begin
                fail($sformatf("counter %0d read %0d %0.1f ns after the datapath reset started", order[n], value,
                    latch + 12.0 * n - fall));
            end else if (value != last_snapshot[order[n]] && value != 0) begin
                fail($sformatf("counter %0d read %0d in read %0d after a datapath reset %0d edges before the first latch, snapshot %0d",
                    order[n], value, n, edges, last_snapshot[order[n]]));
            end else if (value != 0 && cleared) begin
                fail($sformatf("counter %0d read its snapshot %0d after an earlier read returned the cleared value",
                    order[n], value));
            end
            if (value == 0 && last_snapshot[order[n]] != 0) begin
                cleared = 1'b1;
            end
        end
        for (int c = 0; c < NUM_COUNTERS; c++) begin
            last_snapshot[c] = 0;
        end
        release_line_reset(random_range(0, 3));
    endtask

    task automatic run_reset_read();
        far_period = 9;
        error_mode = 1;
        arrange_lanes(SKEW_BITS, LANES_ONE_OFFSET);
        bring_up(9, 9, 0);

        // every edge up to 7, then every other one until well after the ring end sees the reset
        for (int edges = 0; edges < 24; edges = edges + (edges < 7 ? 1 : 2)) begin
            reset_read_trial(edges);
        end
        wait_aligned("after the last reset");
        wait_strict_pairs(10);
        snapshot_and_check();
        required("counter comparisons", counter_checks, 17);
    endtask

    // Test mode at power-up, as in scan capture: the ring works and STATUS follows rst_line_n.
    task automatic test_mode_start();
        test_mode = 1'b1;
        ring_idle(4);
        #1.0;
        rst_ring_n = 1'b1;
        ring_idle(4);
        expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in test mode");
        expect_read(ADDR_STATUS, 32'h0000_0004, 32'h0000_0004, "STATUS in test mode with rst_line_n low");
        @(negedge clk_line);
        rst_line_n = 1'b1;
        ring_idle(4);
        expect_read(ADDR_STATUS, 32'h0000_0004, 32'h0, "STATUS in test mode with rst_line_n high");
        @(negedge clk_line);
        rst_line_n = 1'b0;
        ring_idle(4);
        expect_read(ADDR_STATUS, 32'h0000_0004, 32'h0000_0004, "STATUS in test mode after rst_line_n falls");
        #1.0;
        rst_ring_n = 1'b0;
        ring_idle(2);
        test_mode = 1'b0;
        line_reset_cycle = line_cycle;
    endtask

    // datapath reset released in each line phase; the transmit lanes keep their timing
    task automatic run_phases();
        int target = pairs_option > 0 ? pairs_option : 30;
        far_period = 8;
        error_mode = 1;
        arrange_lanes(SKEW_BITS, LANES_ONE_OFFSET);
        test_mode_start();
        bring_up(2, 8, 0);
        wait_framed(far_period + 2, "after the first reset");
        for (int phase = 1; phase < 4; phase++) begin
            assert_line_reset();
            release_line_reset(phase);
            wait_framed(far_period + 2, $sformatf("reset released in phase %0d", phase));
        end
        assert_line_reset();
        release_line_reset(0);
        wait_aligned("phases");
        wait_strict_pairs(target);
        snapshot_and_check();
        required("checked pairs", strict_pairs, target);
        required("framed AM cadence checks", framed_cadence_checks, 4);
        resets_on_sparse_pairs(sparse_trials);
    endtask

    // Sparse pairs whose symbols 9 mod 64 are set leave a stale word that gives codeword B
    // two symbols every clk_q cycle. The fourth reset then cuts a codeword after 500 lane bits
    // with 14 such symbols, which the decoder corrects and places as if the codeword ended at
    // its full length, the later ones on the first slices of the first aligned pair. None of
    // these values may reach the output or the lane counters.
    task automatic run_cut_corrections();
        sparse_symbol = 9;
        sparse_step = 12;
        sparse_trials = 4;
        run_phases();
        required("framed pairs cut after 500 lane bits, first aligned pair at bit 60", long_cuts, 1);
    endtask

    // Sync pulses one, two and three cycles early, in turn, so that each finds the divider at
    // another count out of phase. Each sets PHASE_SLIP and only stretches clk_q, and a datapath
    // reset recovers.
    task automatic run_slip();
        int target = pairs_option > 0 ? pairs_option : 30;
        int early;
        longint slip_edge;
        far_period = 9;
        error_mode = 1;
        arrange_lanes(SKEW_BITS, LANES_ONE_OFFSET);
        bring_up(9, 9, 0);
        wait_aligned("slip");
        wait_strict_pairs(10);
        for (int round = 0; round < 3; round++) begin
            early = 1 + (round + seed) % 3;
            expect_read(ADDR_STATUS, 32'h0000_0002, 32'h0, "PHASE_SLIP before the slip");
            disrupt = 1'b1;
            timing_monitor = 1'b0;
            @(negedge clk_line);
            while (next_sync_edge - line_cycle < 40) begin
                @(negedge clk_line);
            end
            tx_change_edge = -1;
            edge_watch = 1'b1;
            next_sync_edge = next_sync_edge - longint'(early);
            slip_edge = next_sync_edge;
            moved_sync_edge = slip_edge;
            grid_moves_allowed = 1'b1;
            $display("INFO %0.3f ns: sync pulse moved to edge %0d, %0d early", $realtime, slip_edge, early);
            while (line_cycle < slip_edge + 40) begin
                @(negedge clk_line);
            end
            edge_watch = 1'b0;
            if (moved_sync_edge >= 0) begin
                fail("no clk_q edge seen after the moved sync pulse");
                moved_sync_edge = -1;
            end
            wait_lines(100);
            expect_read(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, "PHASE_SLIP after the slip");
            ring_idle(20);
            expect_read(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, "PHASE_SLIP is sticky");

            acquiring = 1'b1;
            assert_line_reset();
            release_line_reset(0);
            timing_monitor_on_later();
            ring_idle(10);
            expect_read(ADDR_STATUS, 32'h0000_0002, 32'h0, "PHASE_SLIP after the datapath reset");
            wait_aligned("after the slip");
            wait_strict_pairs(round == 2 ? target : 10);
        end
        snapshot_and_check();
        required("checked pairs", strict_pairs, 30 + target);
        required("clk_q cycles checked across a moved sync pulse", stretches_checked, 3);
        required("framed pairs cut short by alignment and checked", truncated_checked, 3);
    endtask

    // Alignment ends in mid-traffic, first by lock restarts aimed across the whole pair,
    // then by one lane losing lock. The pair in progress must leave with every block header
    // marked, and the counters must hold the pairs before it as sent and the cut pair once.
    int restart_trials = 24;
    int cut_counts_compared = 0;

    // Cut symbol against the latest lane's place when the restart is taken, and the cuts
    // that restarts aim at with it
    int restart_offsets[$];
    localparam int LATE_TARGETS = 8;
    int late_targets[LATE_TARGETS] = '{980, 996, 1004, 1012, 1024, 1044, 1064, 1084};

    // Cuts that lock losses aim at; -1 is the latest lane, which places the others.
    localparam int LOSS_TRIALS = 7;
    int loss_targets[LOSS_TRIALS] = '{-1, 1004, 1040, 1056, 1072, 1084, 500};

    task automatic run_cutpair();
        int aim_start;
        int anchor;
        int mover;
        int offset;
        void'($value$plusargs("restart_trials=%d", restart_trials));
        far_period = 8;
        error_mode = 1;
        arrange_lanes(SKEW_BITS, LANES_ONE_OFFSET);

        // The anchor lane comes last, 1,000 lane bits after the earliest, so another lane can
        // be moved to any lead on it up to a pair and the skew stays within 38 ns.
        anchor = random_range(0, 15);
        mover = (anchor + random_range(1, 15)) % 16;
        lane_delay[lane_of_physical[anchor]] = min_delay() + 1000;
        bring_up(far_period, far_period, 0);
        wait_aligned("cutpair");
        wait_strict_pairs(4);

        // restarts across the pair, then aimed at its end with the cuts that the first ones gave
        aim_start = random_range(0, LANE_PAIR_BITS - 1);
        for (int trial = 0; trial < restart_trials; trial++) begin
            restart_trial((aim_start + trial * LANE_PAIR_BITS / restart_trials) % LANE_PAIR_BITS, trial);
        end
        offset = median_offset(restart_offsets);
        foreach (late_targets[t]) begin
            restart_trial(((late_targets[t] - offset + 2176) % 1088) * 10 / 16 % LANE_PAIR_BITS, restart_trials + t);
        end

        // lock losses
        for (int trial = 0; trial < LOSS_TRIALS; trial++) begin
            loss_trial(loss_targets[trial] < 0 ? anchor : mover, loss_targets[trial]);
        end

        required("pairs cut by the end of alignment, checked", cuts_checked, restart_trials + LATE_TARGETS + 2 * LOSS_TRIALS - 1);
        required("cuts before symbol 973", cuts_early, restart_trials / 2);
        required("cuts at symbols 973 to 1027", cuts_late, 2);
        required("cuts in the parity", cuts_in_parity, 1);
        required("cuts at a pair boundary", cuts_between_pairs, 0);
        required("counter comparisons after a cut", cut_counts_compared, restart_trials + LATE_TARGETS + 2 * LOSS_TRIALS - 3);
    endtask

    task automatic restart_trial(int aim, int trial);
        string what = $sformatf("restart %0d", trial);
        arm_cut();
        restart_at(aim);
        wait_cut(what);
        if (cut_seen && cut_carries_data && cut_symbol < 1028) begin
            restart_offsets.push_back(((cut_symbol - 16 * aim / 10) % 1088 + 1088) % 1088);
        end
        realign(what);
    endtask

    // median on the circle of 1,088 symbols, taken around the first value
    function automatic int median_offset(int offsets[$]);
        int unwrapped[$];
        if (offsets.size() == 0) begin
            return 0;
        end
        foreach (offsets[i]) begin
            int value = offsets[i];
            if (value - offsets[0] > 544) begin
                value = value - 1088;
            end else if (offsets[0] - value > 544) begin
                value = value + 1088;
            end
            unwrapped.push_back(value);
        end
        unwrapped.sort();
        return (unwrapped[unwrapped.size() / 2] % 1088 + 1088) % 1088;
    endfunction

    // Latest lane's place in its pair, in lane bits, when a lane whose delay is lane_bits
    // takes the word that ends the marker of pair index.
    function automatic int place_at_marker(longint lane_bits, int index);
        longint marker_end = longint'(LANE_PAIR_BITS) * longint'(index) + 119;
        longint word = (marker_end + lane_bits) / 70;
        return int'((70 * word - max_delay()) % longint'(LANE_PAIR_BITS));
    endfunction

    // Cut symbol against the latest lane's place when lock is lost, learnt from the first
    // lock loss that cuts inside the message
    int loss_cut_offset = -1;

    // One lane loses lock at pair target, by bad markers there and in the two AM pairs
    // before it. To aim the cut, the lane is first moved during a restart, while every lane
    // searches for its markers again.
    task automatic loss_trial(int lane, int aim);
        int target;
        int place;
        int predicted = -1;
        longint best_delay;
        string what = $sformatf("lock loss aimed at symbol %0d", aim);
        target = next_am;
        while (target - 2 * far_period <= pairs_made + (aim >= 0 ? 6 : 1) * far_period) begin
            target = target + far_period;
        end
        if (aim >= 0) begin
            int best_miss = LANE_PAIR_BITS * 4;
            int first_target = target;
            best_delay = lane_delay[lane_of_physical[lane]];
            if (loss_cut_offset >= 0) begin
                // the cut moves by whole clk_q words with the lead, and by 50 lane bits a pair
                // with the pair, so seven AM pairs in a row reach every symbol place
                for (int index = first_target; index < first_target + 7 * far_period; index = index + far_period) begin
                    for (int lead = 0; lead < LANE_PAIR_BITS; lead = lead + 10) begin
                        int guess = (16 * place_at_marker(max_delay() - lead, index) / 10 + loss_cut_offset) % 1088;
                        int miss = guess - aim;
                        miss = miss < -544 ? miss + 1088 : (miss >= 544 ? miss - 1088 : miss);
                        miss = miss < 0 ? -miss : miss;
                        if (miss < best_miss) begin
                            best_miss = miss;
                            best_delay = max_delay() - lead;
                            predicted = guess;
                            target = index;
                        end
                    end
                end
            end else begin
                best_delay = max_delay() - LANE_PAIR_BITS / 2;
            end
            // The restart takes effect within four clk_q cycles of the write, so the lane moves
            // only after every lane has dropped lock.
            arm_cut();
            restart_at(random_range(0, LANE_PAIR_BITS - 1));
            #20.0;
            lane_delay[lane_of_physical[lane]] = best_delay;
            wait_cut($sformatf("restart before the %s", what));
            realign($sformatf("restart before the %s", what));
        end
        place = place_at_marker(lane_delay[lane_of_physical[lane]], target);
        if (target - 2 * far_period <= pairs_made) begin
            fail($sformatf("%s: realigned too late for bad markers from pair %0d", what, target - 2 * far_period));
        end
        loss_lane = lane;
        loss_am = '{target - 2 * far_period, target - far_period, target};
        $display("INFO %0.3f ns: physical lane %0d, %0d lane bits before the latest, loses lock at pair %0d (latest lane at bit %0d%s)",
            $realtime, lane, max_delay() - lane_delay[lane_of_physical[lane]], target, place,
            predicted < 0 ? "" : $sformatf(", cut expected near symbol %0d", predicted));
        arm_cut();
        wait_cut(what);
        loss_lane = -1;
        if (loss_cut_offset < 0 && cut_seen && cut_carries_data && cut_symbol < 1028) begin
            loss_cut_offset = ((cut_symbol - 16 * place / 10) % 1088 + 1088) % 1088;
        end
        realign(what);
    endtask

    task automatic arm_cut();
        cut_seen = 1'b0;
        cut_armed = 1'b1;
        acquiring = 1'b1;
    endtask

    // A CONTROL restart taken at the clk_ring edge where the latest lane's input is about
    // aim lane bits into a pair. The header goes out on the next edge after the queue is
    // filled, and the node takes the write at the edge that samples the second data flit.
    task automatic restart_at(int aim);
        longint delay = max_delay();
        real word_period = 4.0 * period_ns;
        real take = 0.0;
        real position;
        real miss;
        int lead = -1;
        int id;
        longint word;
        bit [31:0] ignored;
        while (ring_queue.size() > 0) begin
            @(posedge clk_ring);
        end
        @(negedge clk_ring);
        for (int k = 0; k < 64 && lead < 0; k++) begin
            take = $realtime + 2.0 + 4.0 * k + 12.0;
            position = 70.0 * (real'(rx_word - 1) + (take - rx_word_time - rx_delay) / word_period) - real'(delay);
            miss = position - real'(aim);
            miss = miss - real'(LANE_PAIR_BITS) * $floor(miss / real'(LANE_PAIR_BITS) + 0.5);
            if (miss >= -11.0 && miss <= 11.0) begin
                lead = k;
            end
        end
        word = rx_word - 1 + longint'($ceil((take - rx_word_time - rx_delay) / word_period));
        repeat (lead) begin
            @(negedge clk_ring);
        end
        id = ring_send(1'b1, ring_id, ADDR_CONTROL, 32'h1, PASS);
        ring_wait(id, ignored);
        $display("INFO %0.3f ns: restart taken at %0.3f ns, latest lane near bit %0d of a pair (next word from bit %0d)",
            $realtime, take, aim, int'((70 * word - delay) % longint'(LANE_PAIR_BITS)));
    endtask

    // Wait for the cut pair and the framed pair after it, and compare the counters while no
    // pair is counted.
    task automatic wait_cut(string what);
        bit [31:0] status;
        bit [31:0] values[NUM_COUNTERS];
        longint limit = line_cycle + longint'(40 * 12 * far_period);
        while ((!cut_seen || cut_framed_next) && line_cycle < limit) begin
            @(posedge clk_line);
        end
        if (!cut_seen) begin
            fail($sformatf("%s: every pair left as sent, and alignment did not end", what));
            cut_armed = 1'b0;
        end
        snapshot(status);
        read_counters(values);
        for (int c = 0; c < NUM_COUNTERS; c++) begin
            cumulative[c] = cumulative[c] + longint'(values[c]);
            last_snapshot[c] = values[c];
        end
        if (cut_seen && tally_valid && !data_synced) begin
            cut_counts_compared++;
            if (!whole_tally_matches(!cut_carries_data)) begin
                fail($sformatf("%s: counters after pair %0d, which alignment ended in, do not match the %0d pairs before it and the cut pair",
                    what, cut_pair_index, tally.size()));
                print_counts(cumulative[CNT_PAIRS]);
            end
        end else begin
            $display("NOTE %0.3f ns: %s: counters not compared", $realtime, what);
        end
    endtask

    task automatic realign(string what);
        tally.delete();
        tally_valid = 1'b0;
        clear_counts();
        disrupt = 1'b0;
        wait_aligned($sformatf("after the %s", what));
        wait_strict_pairs(2);
    endtask

    // Lanes changed upstream in mid-traffic: PMA receive lane 3 slips by one bit, then two
    // physical lanes of equal skew are exchanged. The four PCS lanes of a PMA lane have
    // equal skew, as they leave one far-end PCS.
    int lock_losses_seen = 0;
    int realignments = 0;

    task automatic run_bitslip();
        int target = pairs_option > 0 ? pairs_option : 10;
        int pma;
        far_period = 8;
        error_mode = 1;
        arrange_lanes(SKEW_BITS, LANES_ONE_OFFSET);
        for (int p = 0; p < 16; p++) begin
            lane_delay[lane_of_physical[p]] = lane_delay[lane_of_physical[p - p % 4]];
        end
        bring_up(far_period, far_period, 0);
        wait_aligned("bitslip");
        wait_strict_pairs(target);

        slip_pma = 3;
        lane_event(LANE_SLIP, "PMA receive lane 3 slipped by one bit");
        wait_strict_pairs(target);

        // the slipped PMA lane no longer has equal skew on its four lanes
        pma = (slip_pma + random_range(1, 3)) % 4;
        exchanged[0] = 4 * pma + random_range(0, 3);
        exchanged[1] = 4 * pma + (exchanged[0] % 4 + random_range(1, 3)) % 4;
        lane_event(LANE_EXCHANGE, $sformatf("physical lanes %0d and %0d exchanged", exchanged[0], exchanged[1]));
        wait_strict_pairs(target);

        required("checked pairs", strict_pairs, 3 * target);
        required("lanes that lost lock after three markers", lock_losses_seen, 6);
        required("alignments regained within the bound", realignments, 2);
    endtask

    // Bound for aligning again, in marker periods from the change: the third marker after it
    // ends lock (3), the search tries at most ten symbol alignments for one period each (10),
    // the next marker confirms (1), and deskew starts at the marker group after that (1).
    // Skew and the status path add at most 38 ns and LOCK_LATENCY_NS.
    localparam int REALIGN_PERIODS = 15;
    localparam real PAIR_NS = 25.6;
    localparam real SKEW_NS = 38.0;

    task automatic lane_event(int kind, string what);
        longint word = rx_word + 4;
        longint latest = max_delay();
        int period = far_period;
        bit affected[16];
        int first_marker[16];
        real change_time;
        real bound_time;
        real third_at[16];
        real fifth_at[16];
        real last_loss;
        real aligned_at = -1.0;
        bit [31:0] data = 32'h0;
        bit losses_over;
        bit lost = 1'b0;

        // the latest lane two pairs past an AM pair, so no lane is inside a marker
        while ((((70 * word - latest) / LANE_PAIR_BITS - next_am) % period + period) % period != 2) begin
            word++;
        end
        for (int p = 0; p < 16; p++) begin
            affected[p] = kind == LANE_SLIP ? p / 4 == slip_pma : (p == exchanged[0] || p == exchanged[1]);
            first_marker[p] = int'((70 * word - lane_delay[lane_of_physical[p]]) / LANE_PAIR_BITS) + 1;
            while (((first_marker[p] - next_am) % period + period) % period != 0) begin
                first_marker[p]++;
            end
        end
        lane_change = kind;
        lane_change_word = word;
        while (lane_change_word >= 0) begin
            @(posedge clk_line);
        end
        change_time = rx_word_time + rx_delay;
        bound_time = change_time + REALIGN_PERIODS * period * PAIR_NS + SKEW_NS + LOCK_LATENCY_NS;
        $display("INFO %0.3f ns: %s", change_time, what);
        disrupt = 1'b1;
        need_framed = 1'b1;
        acquiring = 1'b1;

        // STATUS back to back until aligned again after every lost lock, or the bound
        status_log.delete();
        forever begin
            logged_status_read(data);
            lost = lost || !data[0];
            losses_over = lost;
            for (int p = 0; p < 16; p++) begin
                int third = first_marker[p] + 2 * period;
                if (affected[p] && (marker_pair[p][third % PAIR_SLOTS] != third
                    || $realtime < marker_time[p][third % PAIR_SLOTS] + LOCK_LATENCY_NS)) begin
                    losses_over = 1'b0;
                end
            end
            if (losses_over && data[0] && data[31:16] == 16'hFFFF) begin
                aligned_at = status_log[status_log.size() - 1].start;
                break;
            end
            if ($realtime > bound_time) begin
                break;
            end
        end

        // untouched lanes stay locked; the changed ones read locked until their third marker
        // and unlocked from then until the second marker after it
        last_loss = change_time;
        for (int p = 0; p < 16; p++) begin
            int unlocked_reads = 0;
            int third = first_marker[p] + 2 * period;
            int fifth = first_marker[p] + 4 * period;
            if (!affected[p]) begin
                foreach (status_log[r]) begin
                    if (!status_log[r].value[16 + p]) begin
                        fail($sformatf("%s: physical lane %0d read unlocked at %0.1f ns", what, p, status_log[r].finish));
                        break;
                    end
                end
                continue;
            end
            if (marker_pair[p][third % PAIR_SLOTS] != third || marker_pair[p][fifth % PAIR_SLOTS] != fifth) begin
                fail($sformatf("%s: no arrival time for the markers of pairs %0d and %0d on physical lane %0d", what, third, fifth, p));
                continue;
            end
            third_at[p] = marker_time[p][third % PAIR_SLOTS];
            fifth_at[p] = marker_time[p][fifth % PAIR_SLOTS];
            if (third_at[p] > last_loss) begin
                last_loss = third_at[p];
            end
            foreach (status_log[r]) begin
                bit locked = status_log[r].value[16 + p];
                if (status_log[r].finish < third_at[p] - 6.0 && !locked) begin
                    fail($sformatf("%s: physical lane %0d read unlocked at %0.1f ns, before its third marker after the change (%0.1f ns)",
                        what, p, status_log[r].finish, third_at[p]));
                    break;
                end
                if (status_log[r].start > third_at[p] + LOCK_LATENCY_NS && status_log[r].finish < fifth_at[p]) begin
                    if (locked) begin
                        fail($sformatf("%s: physical lane %0d read locked at %0.1f ns, after its third marker after the change (%0.1f ns)",
                            what, p, status_log[r].start, third_at[p]));
                        break;
                    end
                    unlocked_reads++;
                end
            end
            if (unlocked_reads > 0) begin
                lock_losses_seen++;
            end
        end

        if (aligned_at < 0.0) begin
            if (!lost) begin
                fail($sformatf("%s: STATUS read aligned throughout %0.1f ns after the change", what, $realtime - change_time));
            end else begin
                fail($sformatf("%s: not aligned again %0.1f ns after the change (bound %0d periods), STATUS %08h",
                    what, $realtime - change_time, REALIGN_PERIODS, data));
            end

            // a restart, so that the next case starts aligned
            ring_write(ADDR_CONTROL, 32'h1);
            wait_framed(1, $sformatf("restart after %s", what));
        end else begin
            $display("INFO %0.3f ns: aligned again %0.1f ns after the change and %0.1f ns after the last lock loss",
                aligned_at, aligned_at - change_time, aligned_at - last_loss);
            realignments++;
        end
        disrupt = 1'b0;
        wait_aligned($sformatf("after %s", what));
    endtask

    // minimum counts for a passing run
    int shortfalls = 0;

    function automatic void required(string what, int count, int minimum);
        $display("COUNT %s: %0d (at least %0d)", what, count, minimum);
        if (count < minimum) begin
            shortfalls++;
        end
    endfunction

    task automatic finish_bench();
        $display("COUNT pairs checked %0d, clean %0d, uncorrectable %0d, framed %0d, marked while disrupted %0d, resyncs %0d",
            strict_pairs, clean_pairs, uncorrectable_pairs, framed_pairs, marked_pairs, resyncs);
        $display("FIGURE cycles %0d", line_cycle);
        if (errors == 0 && shortfalls == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors, %0d counts short)", errors, shortfalls);
        end
        finished = 1'b1;
        $finish;
    endtask

    // watchdog
    initial begin
        real limit_ns;
        limit_ns = 60000.0;
        void'($value$plusargs("watchdog_ns=%f", limit_ns));
        #(limit_ns);
        fail("watchdog expired");
        finish_bench();
    end

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            half_period = period_ns / 2.0;
        end
        void'($value$plusargs("am_period=%d", am_period_option));
        void'($value$plusargs("pairs=%d", pairs_option));
        void'($value$plusargs("sweep_step=%d", sweep_step));
        void'($value$plusargs("sparse_step=%d", sparse_step));
        random_state = random_state ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
        for (int i = 0; i < 20; i++) begin
            void'(random32());
        end
        ring_id = 2'(random32());
        ring_offset = 0.7 + (random32() % 2600) / 1000.0;
        rx_delay = 0.05 + (random32() % 1000) / 1000.0;
        gf_setup();
        marker_setup();
        for (int p = 0; p < 16; p++) begin
            lane_bad[p] = 1'b0;
        end
        clear_counts();
        for (int c = 0; c < NUM_COUNTERS; c++) begin
            last_snapshot[c] = 0;
        end
        $display("INFO test %s seed %0d clk_line %0.4f ns ring_id %0d ring offset %0.3f ns rx delay %0.3f ns",
            test_name, seed, period_ns, ring_id, ring_offset, rx_delay);
        case (test_name)
            "workload": run_workload();
            "errors": run_errors();
            "markers": run_markers();
            "skew": run_skew();
            "lockloss": run_lockloss();
            "resets": run_resets();
            "snapreset": run_snapreset();
            "snapringreset": run_snap_ring_reset();
            "resetread": run_reset_read();
            "phases": run_phases();
            "cutcorrections": run_cut_corrections();
            "slip": run_slip();
            "cutpair": run_cutpair();
            "bitslip": run_bitslip();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_bench();
    end

endmodule
