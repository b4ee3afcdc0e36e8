// Ring node and register unit test, written from the interface specification
`timescale 1ns / 1ps

module ring_tb;

    localparam LINE_RESET_CYCLES = 64;
    localparam RING_RESET_CYCLES = 4;
    localparam SLOTS = 16384;
    localparam COUNTERS = 36;
    localparam real LINE_PERIOD = 0.6588;
    localparam real RING_PERIOD = 4.0;
    localparam real Q_PERIOD = 4.0 * LINE_PERIOD;
    localparam [31:0] FULL = 32'hffffffff;

    localparam [11:0] ADDRESS_ID = 12'h000;
    localparam [11:0] ADDRESS_CONTROL = 12'h001;
    localparam [11:0] ADDRESS_AM_PERIOD = 12'h002;
    localparam [11:0] ADDRESS_STATUS = 12'h003;
    localparam [11:0] ADDRESS_SNAPSHOT = 12'h004;
    localparam [31:0] ID_VALUE = 32'h05440514;

    // flit expectations on ring_out
    localparam TAG_PASS = 0;
    localparam TAG_HIGH = 1;
    localparam TAG_LOW = 2;
    localparam TAG_EITHER_HIGH = 3;
    localparam TAG_EITHER_LOW = 4;
    localparam TAG_LAST = 8;

    localparam SERVE_NO = 0;
    localparam SERVE_YES = 1;
    localparam SERVE_EITHER = 2;

    // clocks
    reg       clk_ring = 1'b0;
    reg       clk_line = 1'b0;
    reg       clk_q = 1'b0;
    reg [1:0] quarter_count = 2'd0;

    // ring_shift lengthens one low phase of clk_ring, which moves its phase against clk_q
    real ring_shift = 0.0;

    initial begin
        #0.37;
        forever begin
            #(RING_PERIOD / 2.0);
            clk_ring = ~clk_ring;
            if (!clk_ring && ring_shift > 0.0) begin
                #(ring_shift);
                ring_shift = 0.0;
            end
        end
    end

    always #(LINE_PERIOD / 2.0) clk_line = ~clk_line;

    always @(posedge clk_line) begin
        quarter_count <= quarter_count + 2'd1;
        clk_q <= ~quarter_count[1];
    end

    // resets
    reg  rst_line_n = 1'b0;
    reg  rst_ring_n = 1'b0;
    wire rst_line_sync_n;
    wire rst_q_sync_n;
    wire rst_ring_sync_n;

    reset_synchronizer u_line_reset (
        .clk         (clk_line),
        .reset_in_n  (rst_line_n),
        .test_mode   (1'b0),
        .reset_out_n (rst_line_sync_n)
    );

    reset_synchronizer u_q_reset (
        .clk         (clk_q),
        .reset_in_n  (rst_line_n),
        .test_mode   (1'b0),
        .reset_out_n (rst_q_sync_n)
    );

    reset_synchronizer u_ring_reset (
        .clk         (clk_ring),
        .reset_in_n  (rst_ring_n),
        .test_mode   (1'b0),
        .reset_out_n (rst_ring_sync_n)
    );

    // units under test, connected as in the block
    reg  [1:0]    ring_id = 2'd0;
    reg  [15:0]   ring_in = 16'h0000;
    wire [15:0]   ring_out;
    wire          read_strobe;
    wire [11:0]   read_address;
    wire [31:0]   read_data;
    wire          write_strobe;
    wire [11:0]   write_address;
    wire [31:0]   write_data;
    reg           aligned = 1'b0;
    reg           phase_slip = 1'b0;
    reg  [15:0]   lane_locked = 16'h0000;
    wire [15:0]   am_period;
    wire          lock_restart;
    wire          snapshot_request;
    wire          snapshot_ack;
    wire          snapshot_ack_held;
    wire [1151:0] snapshot;
    reg           count_pair = 1'b0;
    reg  [1:0]    codeword_event = 2'd0;
    reg  [1:0]    codeword_uncorrectable = 2'd0;
    reg  [7:0]    codeword_errors = 8'd0;
    reg  [31:0]   lane_errors = 32'd0;

    ring_node u_ring_node (
        .clk_ring      (clk_ring),
        .rst_n         (rst_ring_sync_n),
        .ring_id       (ring_id),
        .ring_in       (ring_in),
        .ring_out      (ring_out),
        .read_strobe   (read_strobe),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_strobe  (write_strobe),
        .write_address (write_address),
        .write_data    (write_data)
    );

    regs u_regs (
        .clk_ring         (clk_ring),
        .rst_ring_n       (rst_ring_sync_n),
        .clk_q            (clk_q),
        .rst_q_n          (rst_q_sync_n),
        .read_strobe      (read_strobe),
        .read_address     (read_address),
        .read_data        (read_data),
        .write_strobe     (write_strobe),
        .write_address    (write_address),
        .write_data       (write_data),
        .aligned          (aligned),
        .phase_slip       (phase_slip),
        .datapath_reset_n (rst_line_sync_n),
        .lane_locked      (lane_locked),
        .am_period        (am_period),
        .lock_restart     (lock_restart),
        .snapshot_request (snapshot_request),
        .snapshot_ack      (snapshot_ack),
        .snapshot_ack_held (snapshot_ack_held),
        .snapshot          (snapshot)
    );

    counters u_counters (
        .clk                    (clk_line),
        .rst_n                  (rst_line_sync_n),
        .test_enable            (1'b0),
        .count_pair             (count_pair),
        .codeword_event         (codeword_event),
        .codeword_uncorrectable (codeword_uncorrectable),
        .codeword_errors        (codeword_errors),
        .lane_errors            (lane_errors),
        .snapshot_request       (snapshot_request),
        .ring_reset_n           (rst_ring_sync_n),
        .snapshot_ack           (snapshot_ack),
        .snapshot_ack_held      (snapshot_ack_held),
        .snapshot               (snapshot)
    );

    // verdicts
    integer passed = 0;
    integer failed = 0;
    string  phase = "start";

    function automatic void verdict(input bit ok, input string what);
        if (ok) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL [%s]: %s", phase, what);
        end
    endfunction

    // Ring driver and monitor. Every flit is compared with the flit that was sampled on
    // ring_in two clk_ring edges earlier; data flits of served reads are captured instead.
    logic [15:0] queue_flit[$];
    int          queue_tag[$];
    int          queue_id[$];
    bit          random_idles = 1'b1;
    int          drive_tag = TAG_PASS;
    int          drive_id = -1;
    logic [15:0] history_flit [0:2];
    int          history_tag [0:2];
    int          history_id [0:2];
    int          ring_cycle = 0;
    int          flits_checked = 0;
    int          flits_changed = 0;
    int          next_id = 0;
    logic [31:0] result_data [0:SLOTS-1];
    bit          result_done [0:SLOTS-1];
    bit          result_substituted [0:SLOTS-1];
    int          result_cycle [0:SLOTS-1];

    always @(posedge clk_ring) begin
        logic [15:0] out_flit;
        int          base;
        int          slot;

        ring_cycle = ring_cycle + 1;
        out_flit = ring_out;
        history_flit[2] = history_flit[1];
        history_tag[2] = history_tag[1];
        history_id[2] = history_id[1];
        history_flit[1] = history_flit[0];
        history_tag[1] = history_tag[0];
        history_id[1] = history_id[0];
        history_flit[0] = ring_in;
        history_tag[0] = drive_tag;
        history_id[0] = drive_id;

        // check the flit that arrived two edges ago
        if (ring_cycle > 3) begin
            base = history_tag[2] & 7;
            slot = history_id[2] % SLOTS;
            flits_checked = flits_checked + 1;
            if (base == TAG_PASS) begin
                if (out_flit !== history_flit[2]) begin
                    flits_changed = flits_changed + 1;
                    if (flits_changed <= 20)
                        $display("FAIL [%s]: ring cycle %0d: flit %h left as %h", phase, ring_cycle - 2,
                                 history_flit[2], out_flit);
                end
            end else begin
                if (out_flit !== history_flit[2])
                    result_substituted[slot] = 1'b1;
                if (base == TAG_HIGH || base == TAG_EITHER_HIGH)
                    result_data[slot][31:16] = out_flit;
                else
                    result_data[slot][15:0] = out_flit;
            end
            if ((history_tag[2] & TAG_LAST) != 0)
                result_done[slot] = 1'b1;
        end

        // next flit
        if (queue_flit.size() > 0) begin
            ring_in <= queue_flit.pop_front();
            drive_tag = queue_tag.pop_front();
            drive_id = queue_id.pop_front();
            if (drive_id >= 0 && result_cycle[drive_id % SLOTS] < 0)
                result_cycle[drive_id % SLOTS] = ring_cycle + 1;
        end else begin
            ring_in <= random_idles ? {1'b0, 15'($urandom)} : 16'h0000;
            drive_tag = TAG_PASS;
            drive_id = -1;
        end
    end

    // SNAPSHOT writes that find a snapshot pending at the ring end
    int snapshot_writes_pending = 0;

    always @(posedge clk_ring) begin
        if (write_strobe === 1'b1 && write_address === ADDRESS_SNAPSHOT && u_regs.snapshot_pending === 1'b1)
            snapshot_writes_pending = snapshot_writes_pending + 1;
    end

    function automatic void push_flit(input logic [15:0] flit, input int tag, input int id);
        queue_flit.push_back(flit);
        queue_tag.push_back(tag);
        queue_id.push_back(id);
    endfunction

    function automatic int new_request();
        int id;
        int slot;
        id = next_id;
        next_id = next_id + 1;
        slot = id % SLOTS;
        result_done[slot] = 1'b0;
        result_substituted[slot] = 1'b0;
        result_data[slot] = 32'd0;
        result_cycle[slot] = -1;
        return id;
    endfunction

    // header, then two data flits; a read's data flits carry random hub data
    function automatic int push_request(input bit write, input logic [1:0] block, input logic [11:0] address,
                                        input logic [31:0] data, input int serve);
        int id;
        int high_tag;
        int low_tag;
        id = new_request();
        high_tag = TAG_PASS;
        low_tag = TAG_PASS;
        if (!write && serve == SERVE_YES) begin
            high_tag = TAG_HIGH;
            low_tag = TAG_LOW;
        end else if (!write && serve == SERVE_EITHER) begin
            high_tag = TAG_EITHER_HIGH;
            low_tag = TAG_EITHER_LOW;
        end
        push_flit({1'b1, write, block, address}, TAG_PASS, id);
        push_flit(data[31:16], high_tag, id);
        push_flit(data[15:0], low_tag | TAG_LAST, id);
        return id;
    endfunction

    function automatic int push_read(input logic [11:0] address);
        return push_request(1'b0, ring_id, address, $urandom, SERVE_YES);
    endfunction

    function automatic int push_write(input logic [11:0] address, input logic [31:0] data);
        return push_request(1'b1, ring_id, address, data, SERVE_NO);
    endfunction

    task automatic wait_done(input int id);
        int waited;
        waited = 0;
        while (!result_done[id % SLOTS] && waited < 20000) begin
            @(negedge clk_ring);
            waited = waited + 1;
        end
        if (!result_done[id % SLOTS])
            verdict(1'b0, $sformatf("request %0d never left the node", id));
    endtask

    task automatic wait_queue_empty();
        while (queue_flit.size() > 0)
            @(negedge clk_ring);
    endtask

    function automatic logic [31:0] result(input int id);
        return result_data[id % SLOTS];
    endfunction

    task automatic read_register(input logic [11:0] address, output logic [31:0] value);
        int id;
        id = push_read(address);
        wait_done(id);
        value = result(id);
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        int id;
        id = push_write(address, data);
        wait_done(id);
    endtask

    task automatic ring_cycles(input int count);
        repeat (count) @(negedge clk_ring);
    endtask

    // Line side: increments and the bench's own tally. The acknowledge toggles on the edge
    // that takes a snapshot, and that edge's increments go to the new count. A datapath
    // reset clears the live counts and the snapshot but keeps a request that is in flight,
    // which the clk_line end answers after the reset.
    int          traffic = 0;
    longint      live_count [0:COUNTERS-1];
    longint      snapshot_count [0:COUNTERS-1];
    int          increment_previous [0:COUNTERS-1];
    bit          reset_previous = 1'b0;
    logic        ack_before = 1'b0;
    int          ring_quiet = 0;
    int          ring_quiet_previous = 0;
    int          ring_low = 0;
    int          snapshot_events = 0;
    int          snapshot_expected = 0;
    int          spurious_snapshots = 0;
    int          snapshots_with_increment = 0;
    realtime     last_take_time = 0.0;

    function automatic void increments_now(output int increment [0:COUNTERS-1]);
        int lane;
        int decoder;
        int errors;
        for (int c = 0; c < COUNTERS; c = c + 1)
            increment[c] = 0;
        for (lane = 0; lane < 16; lane = lane + 1)
            increment[lane] = lane_errors[2*lane +: 2];
        increment[16] = count_pair;
        for (decoder = 0; decoder < 2; decoder = decoder + 1) begin
            errors = codeword_errors[4*decoder +: 4];
            if (codeword_event[decoder]) begin
                if (codeword_uncorrectable[decoder]) begin
                    increment[18] = increment[18] + 1;
                    increment[35] = increment[35] + 1;
                end else begin
                    increment[19 + errors] = increment[19 + errors] + 1;
                    if (errors != 0)
                        increment[17] = increment[17] + 1;
                end
            end
        end
    endfunction

    always @(posedge clk_line) begin
        logic ack_now;
        bit   changed;
        bit   any;
        int   increment [0:COUNTERS-1];
        longint sum;

        ack_now = snapshot_ack;
        changed = (ack_now !== ack_before) && (ack_now !== 1'bx) && (ack_before !== 1'bx);
        if (!reset_previous) begin
            for (int c = 0; c < COUNTERS; c = c + 1) begin
                live_count[c] = 0;
                snapshot_count[c] = 0;
            end
        end else if (changed && (ack_now == 1'b1 || ring_quiet_previous >= 6)) begin
            snapshot_events = snapshot_events + 1;
            last_take_time = $realtime - LINE_PERIOD;
            if (snapshot_expected > 0) begin
                snapshot_expected = snapshot_expected - 1;
            end else begin
                spurious_snapshots = spurious_snapshots + 1;
                $display("NOTE [%s]: snapshot taken with no request at %0t", phase, $realtime);
            end
            any = 1'b0;
            for (int c = 0; c < COUNTERS; c = c + 1) begin
                snapshot_count[c] = live_count[c];
                live_count[c] = increment_previous[c];
                if (increment_previous[c] != 0)
                    any = 1'b1;
            end
            if (any)
                snapshots_with_increment = snapshots_with_increment + 1;
        end else begin
            for (int c = 0; c < COUNTERS; c = c + 1) begin
                sum = live_count[c] + increment_previous[c];
                live_count[c] = (sum > FULL) ? FULL : sum;
            end
        end

        // ring reset seen from this domain
        ring_quiet_previous = ring_quiet;
        if (!rst_ring_n || rst_ring_sync_n !== 1'b1)
            ring_quiet = 0;
        else if (ring_quiet < 100)
            ring_quiet = ring_quiet + 1;
        if (rst_ring_sync_n !== 1'b1)
            ring_low = ring_low + 1;
        else
            ring_low = 0;
        if (ring_low >= 4)
            snapshot_expected = 0;

        increments_now(increment);
        for (int c = 0; c < COUNTERS; c = c + 1)
            increment_previous[c] = increment[c];
        reset_previous = (rst_line_sync_n === 1'b1);
        ack_before = ack_now;

        // next increments
        case (traffic)
            0: begin
                count_pair <= 1'b0;
                codeword_event <= 2'd0;
                codeword_uncorrectable <= 2'd0;
                codeword_errors <= 8'd0;
                lane_errors <= 32'd0;
            end
            1: begin
                logic [31:0] lanes;
                lanes = $urandom;
                for (int lane = 0; lane < 16; lane = lane + 1)
                    if (lanes[2*lane +: 2] == 2'd3)
                        lanes[2*lane +: 2] = 2'd2;
                count_pair <= ($urandom % 4) == 0;
                codeword_event <= $urandom;
                codeword_uncorrectable <= (($urandom % 4) == 0) ? 2'($urandom) : 2'd0;
                codeword_errors <= $urandom;
                lane_errors <= lanes;
            end
            default: begin
                count_pair <= $urandom;
                codeword_event <= $urandom;
                codeword_uncorrectable <= (($urandom % 4) == 0) ? 2'($urandom) : 2'd0;
                codeword_errors <= $urandom;
                lane_errors <= 32'haaaaaaaa;
            end
        endcase
    end

    // Value in use: AM_PERIOD changes only in a datapath reset or at a lock restart
    logic [15:0] am_period_seen;
    bit          am_allowed_1 = 1'b1;
    bit          am_allowed_2 = 1'b1;
    bit          restart_before = 1'b0;
    int          restart_pulses = 0;
    int          am_period_jumps = 0;

    always @(posedge clk_q) begin
        bit allowed_now;
        allowed_now = (rst_q_sync_n !== 1'b1) || (lock_restart === 1'b1);
        if (am_period !== am_period_seen && !(allowed_now || am_allowed_1 || am_allowed_2)) begin
            am_period_jumps = am_period_jumps + 1;
            $display("FAIL [%s]: am_period moved from %0d to %0d at %0t with no restart or datapath reset",
                     phase, am_period_seen, am_period, $realtime);
        end
        if (lock_restart === 1'b1 && !restart_before)
            restart_pulses = restart_pulses + 1;
        restart_before = (lock_restart === 1'b1);
        am_period_seen = am_period;
        am_allowed_2 = am_allowed_1;
        am_allowed_1 = allowed_now;
    end

    // A read latches AM_PERIOD from the clk_q register with no synchronizer (a static
    // crossing), so the value in use must not change in the clk_ring cycle in which the
    // node decodes the read's header, nor within CAPTURE_HOLD after the edge that latches it.
    localparam real CAPTURE_HOLD = 1.0;
    realtime am_changed = -1000.0;
    realtime ring_edge_before = -1000.0;
    realtime am_captured = -1000.0;
    int      am_captures = 0;
    int      am_capture_faults = 0;

    always @(am_period) begin
        am_changed = $realtime;
        if (am_changed - am_captured < CAPTURE_HOLD) begin
            am_capture_faults = am_capture_faults + 1;
            $display("FAIL [%s]: am_period changed to %0d at %0t, %0.3f ns after a read latched it", phase, am_period,
                     $realtime, am_changed - am_captured);
        end
    end

    always @(posedge clk_ring) begin
        if (read_strobe === 1'b1 && read_address === ADDRESS_AM_PERIOD) begin
            am_captures = am_captures + 1;
            am_captured = $realtime;
            if (am_changed > ring_edge_before) begin
                am_capture_faults = am_capture_faults + 1;
                $display("FAIL [%s]: am_period changed at %0t, inside the decode cycle of the read latched at %0t", phase,
                         am_changed, $realtime);
            end
        end
        ring_edge_before = $realtime;
    end

    // The ring's AM_PERIOD register reaches clk_q with no common clock. For one clk_q period
    // after each change, the bound on that crossing, its bits are shown as X, so a clk_q flop
    // that takes them then becomes X, as a flop of the chip could take old bits, new bits or
    // go metastable. The value in use must never be unknown.
    bit          period_in_flight = 1'b0;
    logic [15:0] period_arrived;
    int          am_period_unknown = 0;

    always @(u_regs.period_setting) begin
        if (!period_in_flight && !$isunknown(u_regs.period_setting)) begin
            period_in_flight = 1'b1;
            period_arrived = u_regs.period_setting;
            force u_regs.period_setting = 16'hxxxx;
            #(Q_PERIOD);
            force u_regs.period_setting = period_arrived;
            release u_regs.period_setting;
            period_in_flight = 1'b0;
        end
    end

    always @(posedge clk_q) begin
        if ($isunknown(am_period) && rst_ring_n === 1'b1 && $realtime > 100.0) begin
            am_period_unknown = am_period_unknown + 1;
            if (am_period_unknown <= 5)
                $display("FAIL [%s]: am_period %h in use at %0t", phase, am_period, $realtime);
        end
    end

    // clk_q phase of the clk_ring edge that takes a lock restart
    realtime q_rise = 0.0;
    realtime restart_phase = -1.0;

    always @(posedge clk_q)
        q_rise = $realtime;

    always @(posedge clk_ring) begin
        if (write_strobe === 1'b1 && write_address === ADDRESS_CONTROL && write_data[0] === 1'b1)
            restart_phase = $realtime - q_rise;
    end

    // register model
    logic [15:0] am_ring_copy = 16'd4096;
    logic [15:0] am_in_use = 16'd4096;
    logic [2:0]  snapshot_status = 3'b000;
    logic [31:0] shadow [0:COUNTERS-1];
    int          restarts_expected = 0;

    function automatic logic [15:0] am_stored(input logic [31:0] data);
        return (data[15:0] < 16'd8) ? 16'd8 : data[15:0];
    endfunction

    function automatic int counter_index(input logic [11:0] address);
        if (address >= 12'h010 && address <= 12'h01f)
            return address - 12'h010;
        if (address >= 12'h020 && address <= 12'h022)
            return 16 + address - 12'h020;
        if (address >= 12'h030 && address <= 12'h03f)
            return 19 + address - 12'h030;
        if (address == 12'h040)
            return 35;
        return -1;
    endfunction

    function automatic logic [11:0] counter_address(input int index);
        if (index < 16)
            return 12'h010 + 12'(index);
        if (index < 19)
            return 12'h020 + 12'(index - 16);
        if (index < 35)
            return 12'h030 + 12'(index - 19);
        return 12'h040;
    endfunction

    function automatic string register_name(input logic [11:0] address);
        int index;
        index = counter_index(address);
        case (address)
            ADDRESS_ID: return "ID";
            ADDRESS_CONTROL: return "CONTROL";
            ADDRESS_AM_PERIOD: return "AM_PERIOD";
            ADDRESS_STATUS: return "STATUS";
            ADDRESS_SNAPSHOT: return "SNAPSHOT";
            default: ;
        endcase
        if (index < 0)
            return $sformatf("unlisted 0x%03h", address);
        if (index < 16)
            return $sformatf("LANE_ERRORS_%0d", index);
        if (index == 16)
            return "PAIRS";
        if (index == 17)
            return "CORRECTED";
        if (index == 18)
            return "UNCORRECTABLE";
        if (index < 35)
            return $sformatf("ERRORS_%0d", index - 19);
        return "ERRORS_OVER";
    endfunction

    function automatic logic [31:0] expected_register(input logic [11:0] address);
        int index;
        index = counter_index(address);
        case (address)
            ADDRESS_ID: return ID_VALUE;
            ADDRESS_CONTROL: return 32'd0;
            ADDRESS_AM_PERIOD: return {16'd0, am_in_use};
            ADDRESS_STATUS: return {lane_locked, 13'd0, ~rst_line_n, phase_slip, aligned};
            ADDRESS_SNAPSHOT: return {29'd0, snapshot_status};
            default: ;
        endcase
        if (index < 0)
            return 32'd0;
        if (snapshot_status[2])
            return 32'd0;
        return shadow[index];
    endfunction

    function automatic void check_read(input int id, input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] got;
        got = result(id);
        verdict(got === expected,
                $sformatf("%s read at ring cycle %0d: expected %h, got %h", register_name(address),
                          result_cycle[id % SLOTS], expected, got));
    endfunction

    task automatic check_register(input logic [11:0] address);
        int id;
        logic [31:0] expected;
        expected = expected_register(address);
        id = push_read(address);
        wait_done(id);
        check_read(id, address, expected);
    endtask

    // all counters in one burst of back-to-back reads
    task automatic check_counters(input string label);
        int          ids [0:COUNTERS-1];
        logic [31:0] expected [0:COUNTERS-1];
        int          wrong;
        wrong = 0;
        for (int c = 0; c < COUNTERS; c = c + 1) begin
            expected[c] = expected_register(counter_address(c));
            ids[c] = push_read(counter_address(c));
        end
        wait_done(ids[COUNTERS-1]);
        for (int c = 0; c < COUNTERS; c = c + 1) begin
            if (result(ids[c]) !== expected[c]) begin
                wrong = wrong + 1;
                if (wrong <= 4)
                    $display("  %s: %s read at ring cycle %0d: expected %h, got %h", label,
                             register_name(counter_address(c)), result_cycle[ids[c] % SLOTS], expected[c],
                             result(ids[c]));
            end
        end
        verdict(wrong == 0, $sformatf("%s: %0d of %0d counters differ", label, wrong, COUNTERS));
    endtask

    function automatic void shadow_from_tally();
        for (int c = 0; c < COUNTERS; c = c + 1)
            shadow[c] = snapshot_count[c][31:0];
    endfunction

    function automatic void shadow_clear();
        for (int c = 0; c < COUNTERS; c = c + 1)
            shadow[c] = 32'd0;
    endfunction

    function automatic bit shadow_matches_tally();
        for (int c = 0; c < COUNTERS; c = c + 1)
            if (shadow[c] !== snapshot_count[c][31:0])
                return 1'b0;
        return 1'b1;
    endfunction

    // poll SNAPSHOT until complete; returns the final status or 3'bxxx
    task automatic poll_snapshot(input int limit, output logic [2:0] status, output int polls);
        logic [31:0] value;
        status = 3'bxxx;
        polls = 0;
        while (polls < limit) begin
            read_register(ADDRESS_SNAPSHOT, value);
            polls = polls + 1;
            if (value[0] === 1'b1) begin
                status = value[2:0];
                verdict(value[31:3] === 29'd0, $sformatf("SNAPSHOT read %h has bits above 2", value));
                return;
            end
            if (value !== 32'h4)
                verdict(1'b0, $sformatf("SNAPSHOT read %h while waiting: expected 00000004", value));
        end
    endtask

    int    stale_reads = 0;
    string first_stale = "";

    // sweep faults, each class reported once with its first case
    int    sweep_faults [string];
    string sweep_first [string];

    function automatic void sweep_check(input bit ok, input string fault, input string example);
        if (!sweep_faults.exists(fault)) begin
            sweep_faults[fault] = 0;
            sweep_first[fault] = "";
        end
        if (!ok) begin
            sweep_faults[fault] = sweep_faults[fault] + 1;
            if (sweep_faults[fault] == 1)
                sweep_first[fault] = example;
        end
    endfunction

    function automatic void sweep_report(input string prefix, input int cases);
        foreach (sweep_faults[fault])
            if (fault.substr(0, prefix.len() - 1) == prefix)
                verdict(sweep_faults[fault] == 0, $sformatf("%s: %0d of %0d cases; first: %s", fault,
                                                            sweep_faults[fault], cases, sweep_first[fault]));
    endfunction

    // counters compared quietly; returns the first difference or an empty string
    task automatic compare_counters(output string difference);
        int          ids [0:COUNTERS-1];
        logic [31:0] expected [0:COUNTERS-1];
        difference = "";
        for (int c = 0; c < COUNTERS; c = c + 1) begin
            expected[c] = expected_register(counter_address(c));
            ids[c] = push_read(counter_address(c));
        end
        wait_done(ids[COUNTERS-1]);
        for (int c = 0; c < COUNTERS; c = c + 1)
            if (result(ids[c]) !== expected[c] && difference == "")
                difference = $sformatf("%s read at ring cycle %0d: expected %h, got %h",
                                       register_name(counter_address(c)), result_cycle[ids[c] % SLOTS], expected[c],
                                       result(ids[c]));
    endtask

    // a snapshot in normal operation, with exact counts
    task automatic snapshot_normal(input string label);
        int          write_id;
        int          read_id;
        int          events;
        int          polls;
        logic [2:0]  status;
        events = snapshot_events;
        snapshot_expected = snapshot_expected + 1;
        write_id = push_write(ADDRESS_SNAPSHOT, $urandom);
        read_id = push_read(ADDRESS_SNAPSHOT);
        wait_done(read_id);
        if (result(read_id) !== 32'h4) begin
            stale_reads = stale_reads + 1;
            if (stale_reads == 1)
                first_stale = $sformatf("SNAPSHOT read right behind its write at ring cycle %0d: expected 00000004, got %h",
                                        result_cycle[read_id % SLOTS], result(read_id));
        end
        poll_snapshot(100, status, polls);
        verdict(status === 3'b001, $sformatf("%s: snapshot ended with status %b after %0d polls", label, status,
                                             polls));
        verdict(snapshot_events == events + 1,
                $sformatf("%s: %0d snapshots taken for one request", label, snapshot_events - events));
        snapshot_status = 3'b001;
        shadow_from_tally();
        check_counters(label);
    endtask

    // The first SNAPSHOT write after a ring reset that cut off an unread copy completes at
    // once with that copy, and takes no new one.
    task automatic snapshot_kept(input string label);
        int write_id;
        int read_id;
        int events;
        events = snapshot_events;
        write_id = push_write(ADDRESS_SNAPSHOT, $urandom);
        read_id = push_read(ADDRESS_SNAPSHOT);
        wait_done(read_id);
        verdict(result(read_id) === 32'h1,
                $sformatf("%s: SNAPSHOT read right behind the write: expected 00000001, got %h", label,
                          result(read_id)));
        ring_cycles(12);
        verdict(snapshot_events == events,
                $sformatf("%s: %0d copies taken, expected none", label, snapshot_events - events));
        snapshot_status = 3'b001;
        shadow_from_tally();
        check_counters(label);
    endtask

    // a snapshot polled to completion with no counter read
    task automatic snapshot_unread(input string label);
        int         polls;
        logic [2:0] status;
        snapshot_expected = snapshot_expected + 1;
        write_register(ADDRESS_SNAPSHOT, 32'd0);
        poll_snapshot(100, status, polls);
        verdict(status === 3'b001, $sformatf("%s: snapshot ended with status %b", label, status));
        snapshot_status = 3'b001;
        shadow_from_tally();
    endtask

    task automatic ring_reset_alone();
        ring_reset_start();
        ring_release(RING_RESET_CYCLES);
        ring_reset_end();
        ring_cycles(40);
    endtask

    task automatic line_reset(input int cycles);
        rst_line_n = 1'b0;
        aligned = 1'b0;
        phase_slip = 1'b0;
        lane_locked = 16'h0000;
        repeat (cycles) @(posedge clk_line);
        #0.1;
        rst_line_n = 1'b1;
        am_in_use = am_ring_copy;
        shadow_clear();
    endtask

    task automatic restart_lock();
        restarts_expected = restarts_expected + 1;
        write_register(ADDRESS_CONTROL, 32'h1);
        am_in_use = am_ring_copy;
        ring_cycles(12);
    endtask

    task automatic check_configuration(input string label);
        ring_cycles(4);
        verdict(am_period === am_in_use, $sformatf("%s: am_period %0d in use, expected %0d", label, am_period,
                                                   am_in_use));
        verdict(restart_pulses == restarts_expected,
                $sformatf("%s: %0d lock restarts, expected %0d", label, restart_pulses, restarts_expected));
        restarts_expected = restart_pulses;
        check_register(ADDRESS_AM_PERIOD);
    endtask

    // Ring reset: asserted after the queued flits start, released so that the flits given
    // afterwards are sampled from the first edge after the release.
    task automatic ring_reset_start();
        @(negedge clk_ring);
        rst_ring_n = 1'b0;
    endtask

    task automatic ring_reset_end();
        am_ring_copy = 16'd4096;
        snapshot_status = 3'b000;
        shadow_clear();
    endtask

    // flits sampled at the edges after a ring reset release
    task automatic ring_release(input int hold);
        repeat (hold - 1) @(negedge clk_ring);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
    endtask

    // requests back to back, with random gaps and hub data, checked against the model
    task automatic random_stream(input int count, input string label);
        int          ids [$];
        logic [11:0] addresses [$];
        logic [31:0] expected [$];
        int          wrong;
        logic [11:0] address;
        logic [1:0]  block;
        bit          write;
        int          choice;
        int          gap;
        wrong = 0;
        for (int request = 0; request < count; request = request + 1) begin
            choice = $urandom % 8;
            if (choice < 4)
                address = 12'($urandom % 6);
            else if (choice < 6)
                address = counter_address($urandom % COUNTERS);
            else
                address = 12'($urandom);
            block = (($urandom % 2) == 0) ? ring_id : 2'($urandom);
            write = ($urandom % 3) == 0;
            if (block == ring_id && write) begin
                // own writes that leave every read unchanged
                if (address == ADDRESS_SNAPSHOT)
                    address = ADDRESS_STATUS;
                if (address == ADDRESS_CONTROL) begin
                    void'(push_request(1'b1, block, address, $urandom & 32'hfffffffe, SERVE_NO));
                end else begin
                    logic [31:0] data;
                    data = $urandom;
                    if (address == ADDRESS_AM_PERIOD)
                        am_ring_copy = am_stored(data);
                    void'(push_request(1'b1, block, address, data, SERVE_NO));
                end
            end else if (block == ring_id) begin
                addresses.push_back(address);
                expected.push_back(expected_register(address));
                ids.push_back(push_request(1'b0, block, address, {1'b1, 15'($urandom), 1'b1, 15'($urandom)},
                                           SERVE_YES));
            end else begin
                // other blocks' data flits often look like this block's headers
                void'(push_request(write, block, address, {2'b10, ring_id, 12'($urandom), 2'b11, ring_id,
                                                           12'($urandom)}, SERVE_NO));
            end
            gap = (($urandom % 4) == 0) ? 1 + $urandom % 3 : 0;
            for (int idle = 0; idle < gap; idle = idle + 1)
                push_flit({1'b0, 15'($urandom)}, TAG_PASS, -1);
        end
        wait_queue_empty();
        ring_cycles(4);
        for (int index = 0; index < ids.size(); index = index + 1) begin
            if (result(ids[index]) !== expected[index]) begin
                wrong = wrong + 1;
                if (wrong <= 4)
                    $display("  %s: %s read at ring cycle %0d: expected %h, got %h", label,
                             register_name(addresses[index]), result_cycle[ids[index] % SLOTS], expected[index],
                             result(ids[index]));
            end
        end
        verdict(wrong == 0, $sformatf("%s: %0d of %0d reads differ", label, wrong, ids.size()));
    endtask

    // every address read back to back
    task automatic read_all_addresses(input string label);
        int          ids [0:4095];
        logic [31:0] expected [0:4095];
        int          wrong;
        wrong = 0;
        for (int address = 0; address < 4096; address = address + 1) begin
            expected[address] = expected_register(12'(address));
            ids[address] = push_read(12'(address));
        end
        wait_done(ids[4095]);
        for (int address = 0; address < 4096; address = address + 1) begin
            if (result(ids[address]) !== expected[address]) begin
                wrong = wrong + 1;
                if (wrong <= 6)
                    $display("  %s: %s read at ring cycle %0d: expected %h, got %h", label,
                             register_name(12'(address)), result_cycle[ids[address] % SLOTS], expected[address],
                             result(ids[address]));
            end
        end
        verdict(wrong == 0, $sformatf("%s: %0d of 4096 addresses read wrong", label, wrong));
    endtask

    // line side of a test start
    task automatic expect_no_spurious(input string label);
        verdict(spurious_snapshots == 0, $sformatf("%s: %0d snapshots taken with no request", label,
                                                   spurious_snapshots));
        spurious_snapshots = 0;
    endtask

    int changes_before;
    int cases;

    // A write of AM_PERIOD, the restart in the next request and three reads of AM_PERIOD
    // right behind it, all back to back. The ring clock is first shifted so that the edge
    // that takes the restart falls at the given clk_q phase; offset is that edge's phase
    // less the reference edge's, measured by a first call with no shift.
    task automatic restart_then_reads(input logic [15:0] value, input real target, input real offset,
                                      output real measured, output real reference);
        int          ids [0:2];
        logic [15:0] previous;
        real         shift;
        previous = am_in_use;
        wait_queue_empty();
        ring_cycles(2);
        @(posedge clk_ring);
        reference = $realtime - q_rise;
        shift = target - reference - offset;
        while (shift < 0.0)
            shift = shift + Q_PERIOD;
        while (shift >= Q_PERIOD)
            shift = shift - Q_PERIOD;
        if (target >= 0.0)
            ring_shift = shift;
        #0.1;
        void'(push_write(ADDRESS_AM_PERIOD, {16'd0, value}));
        void'(push_write(ADDRESS_CONTROL, 32'd1));
        for (int n = 0; n < 3; n = n + 1)
            ids[n] = push_read(ADDRESS_AM_PERIOD);
        am_ring_copy = value;
        restarts_expected = restarts_expected + 1;
        wait_done(ids[2]);
        measured = restart_phase;
        verdict(result(ids[0]) === {16'd0, previous},
                $sformatf("AM_PERIOD read right behind its restart returned %h, expected the old value %h",
                          result(ids[0]), previous));
        for (int n = 1; n < 3; n = n + 1)
            verdict(result(ids[n]) === {16'd0, value},
                    $sformatf("AM_PERIOD read %0d requests behind its restart returned %h, expected %h", n + 1,
                              result(ids[n]), value));
        am_in_use = value;
        ring_cycles(12);
        check_configuration($sformatf("restart taken at clk_q phase %0.2f ns", measured));
    endtask

    initial begin
        int          seed;
        int          id;
        int          ids [$];
        logic [31:0] value;
        logic [2:0]  status;
        int          polls;
        int          events;
        realtime     reference_time;
        realtime     reset_time;
        bit          took;
        int          writes_pending;
        logic        request_before;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        for (int c = 0; c < COUNTERS; c = c + 1) begin
            live_count[c] = 0;
            snapshot_count[c] = 0;
            increment_previous[c] = 0;
        end
        shadow_clear();
        for (int slot = 0; slot < SLOTS; slot = slot + 1)
            result_cycle[slot] = -1;

        // both resets from power-up; flits pass while the ring is in reset
        phase = "power-up";
        ring_cycles(2);
        id = push_request(1'b0, ring_id, ADDRESS_ID, 32'h8000_8000, SERVE_NO);
        id = push_request(1'b1, 2'd1, ADDRESS_AM_PERIOD, 32'h0000_0009, SERVE_NO);
        repeat (LINE_RESET_CYCLES + 8) @(posedge clk_line);
        #0.1;
        rst_line_n = 1'b1;
        wait_queue_empty();
        ring_cycles(2);
        rst_ring_n = 1'b1;
        ring_cycles(6);
        check_register(ADDRESS_ID);
        check_configuration("after power-up");

        // every register, then every address
        phase = "register reads";
        aligned = 1'b1;
        lane_locked = 16'ha5c3;
        ring_cycles(8);
        ids.delete();
        for (int address = 0; address <= 12'h040; address = address + 1)
            if (address <= 4 || counter_index(12'(address)) >= 0)
                check_register(12'(address));
        read_all_addresses("every address before any snapshot");
        phase_slip = 1'b1;
        aligned = 1'b0;
        lane_locked = 16'h5a3c;
        ring_cycles(8);
        check_register(ADDRESS_STATUS);
        phase_slip = 1'b0;
        aligned = 1'b1;
        lane_locked = 16'hffff;
        ring_cycles(8);
        check_register(ADDRESS_STATUS);

        // writes and read-back; AM_PERIOD reads return the value in use
        phase = "AM_PERIOD";
        id = push_write(ADDRESS_AM_PERIOD, 32'h0000_0009);
        am_ring_copy = 16'd9;
        id = push_read(ADDRESS_AM_PERIOD);
        wait_done(id);
        check_read(id, ADDRESS_AM_PERIOD, 32'd4096);
        ring_cycles(20);
        check_configuration("after a write, before the restart");
        restart_lock();
        check_configuration("after the restart");
        id = push_read(ADDRESS_CONTROL);
        wait_done(id);
        check_read(id, ADDRESS_CONTROL, 32'd0);
        write_register(ADDRESS_CONTROL, 32'hfffffffe);
        ring_cycles(12);
        check_configuration("CONTROL written with bit 0 clear");
        begin
            logic [31:0] values [0:6];
            values[0] = 32'd0;
            values[1] = 32'd7;
            values[2] = 32'd8;
            values[3] = 32'd65535;
            values[4] = 32'hffff_0010;
            values[5] = 32'h0001_0003;
            values[6] = 32'd13;
            for (int index = 0; index < 7; index = index + 1) begin
                write_register(ADDRESS_AM_PERIOD, values[index]);
                am_ring_copy = am_stored(values[index]);
                check_configuration($sformatf("AM_PERIOD %h written, no restart", values[index]));
                restart_lock();
                check_configuration($sformatf("AM_PERIOD %h written, restarted", values[index]));
            end
        end

        // a write and the restart in the next request, no idle between
        id = push_write(ADDRESS_AM_PERIOD, 32'd23);
        id = push_write(ADDRESS_CONTROL, 32'd1);
        am_ring_copy = 16'd23;
        restarts_expected = restarts_expected + 1;
        wait_done(id);
        am_in_use = 16'd23;
        ring_cycles(12);
        check_configuration("write and restart back to back");

        // a read right behind the restart sees the old or the new value
        write_register(ADDRESS_AM_PERIOD, 32'd31);
        am_ring_copy = 16'd31;
        restarts_expected = restarts_expected + 1;
        id = push_write(ADDRESS_CONTROL, 32'd1);
        ids.push_back(push_read(ADDRESS_AM_PERIOD));
        wait_done(ids[0]);
        verdict(result(ids[0]) === 32'd23 || result(ids[0]) === 32'd31,
                $sformatf("AM_PERIOD read behind its restart returned %h", result(ids[0])));
        ids.delete();
        am_in_use = 16'd31;
        ring_cycles(12);
        check_configuration("read behind the restart");

        // datapath reset takes the ring copy (DR-13)
        write_register(ADDRESS_AM_PERIOD, 32'd13);
        am_ring_copy = 16'd13;
        check_configuration("written before a datapath reset");
        line_reset(LINE_RESET_CYCLES);
        ring_cycles(12);
        check_configuration("after the datapath reset");
        line_reset(LINE_RESET_CYCLES);
        ring_cycles(12);
        check_configuration("after a datapath reset with no write");
        aligned = 1'b1;
        lane_locked = 16'h0f0f;

        // ring reset alone: the datapath keeps its value, which reads return; once after
        // an even and once after an odd number of restarts
        for (int parity = 0; parity < 2; parity = parity + 1) begin
            string label;
            label = $sformatf("ring reset alone after %0d lock restarts", restart_pulses);
            ring_reset_start();
            ring_release(RING_RESET_CYCLES);
            ring_reset_end();
            ring_cycles(8);
            check_configuration(label);
            write_register(ADDRESS_AM_PERIOD, 32'd17 + parity);
            am_ring_copy = 16'd17 + 16'(parity);
            restart_lock();
            check_configuration({label, ", then a restart"});
            if (parity == 0) begin
                write_register(ADDRESS_AM_PERIOD, 32'd13);
                am_ring_copy = 16'd13;
                restart_lock();
                restart_lock();
                check_configuration("two restarts of 13");
            end
        end
        write_register(ADDRESS_AM_PERIOD, 32'd21);
        am_ring_copy = 16'd21;
        ring_reset_start();
        ring_release(RING_RESET_CYCLES);
        ring_reset_end();
        ring_cycles(8);
        check_configuration("ring reset after a write with no restart");
        restart_lock();
        check_configuration("restart after the ring reset takes 4,096");

        // datapath reset after an odd and an even number of restarts
        for (int parity = 0; parity < 2; parity = parity + 1) begin
            string label;
            label = $sformatf("datapath reset after %0d lock restarts", restart_pulses);
            write_register(ADDRESS_AM_PERIOD, 32'd25 + parity);
            am_ring_copy = 16'd25 + 16'(parity);
            line_reset(LINE_RESET_CYCLES);
            ring_cycles(12);
            check_configuration(label);
            restart_lock();
            check_configuration({label, ", then a restart"});
        end
        write_register(ADDRESS_AM_PERIOD, 32'd9);
        am_ring_copy = 16'd9;
        restart_lock();
        check_configuration("back to 9");
        verdict(am_period_jumps == 0, $sformatf("%0d changes of am_period outside a restart or reset",
                                               am_period_jumps));

        // back-to-back requests, other blocks' requests pass unchanged
        phase = "request stream";
        changes_before = flits_changed;
        random_stream(400, "random requests");
        restarts_expected = restarts_expected + 1;
        write_register(ADDRESS_CONTROL, 32'd1);
        am_in_use = am_ring_copy;
        ring_cycles(12);
        check_configuration("restart after the stream takes the last AM_PERIOD write");
        random_idles = 1'b0;
        random_stream(100, "random requests, zero idles");
        random_idles = 1'b1;
        verdict(flits_changed == changes_before,
                $sformatf("%0d flits changed or late in the request stream", flits_changed - changes_before));

        // RO registers and unlisted addresses ignore writes
        phase = "ignored writes";
        for (int address = 0; address < 4096; address = address + 1) begin
            if (address != ADDRESS_CONTROL && address != ADDRESS_AM_PERIOD && address != ADDRESS_SNAPSHOT)
                void'(push_write(12'(address), FULL));
        end
        wait_queue_empty();
        ring_cycles(8);
        verdict(snapshot_events == 0, "a write to another address took a snapshot");
        read_all_addresses("every address after writes of all ones");
        check_configuration("after writes of all ones");
        restart_lock();
        check_configuration("restart after writes of all ones keeps the ring copy");

        // snapshots with increments in every cycle (DR-14)
        phase = "snapshot";
        traffic = 1;
        ring_cycles(50);
        snapshot_normal("first snapshot");
        ring_cycles(37);
        snapshot_normal("second snapshot");
        snapshot_normal("snapshot right behind the last");
        read_all_addresses("every address after a snapshot");

        // counter reads while pending
        events = snapshot_events;
        snapshot_expected = snapshot_expected + 1;
        id = push_write(ADDRESS_SNAPSHOT, 32'd0);
        for (int pair = 0; pair < 6; pair = pair + 1) begin
            ids.push_back(push_read(counter_address(pair * 7)));
            ids.push_back(push_read(ADDRESS_SNAPSHOT));
        end
        wait_done(ids[ids.size() - 1]);
        verdict(result(ids[0]) === 32'd0, $sformatf("LANE_ERRORS_0 read right behind SNAPSHOT: expected 0, got %h",
                                                    result(ids[0])));
        for (int pair = 1; pair < 6; pair = pair + 1) begin
            if (result(ids[2*pair+1]) === 32'h4)
                verdict(result(ids[2*pair]) === 32'd0,
                        $sformatf("%s read while pending: expected 0, got %h", register_name(counter_address(pair * 7)),
                                  result(ids[2*pair])));
        end
        ids.delete();
        poll_snapshot(100, status, polls);
        verdict(status === 3'b001, $sformatf("snapshot with reads while pending ended with status %b", status));
        snapshot_status = 3'b001;
        shadow_from_tally();
        check_counters("after reads while pending");

        // A second write while pending is ignored. Back to back, the second write takes
        // effect in the clk_ring cycle in which the first one's acknowledge completes it,
        // which still finds it pending, so the read behind it sees the first snapshot
        // pending or complete.
        events = snapshot_events;
        writes_pending = snapshot_writes_pending;
        snapshot_expected = snapshot_expected + 1;
        id = push_write(ADDRESS_SNAPSHOT, 32'd0);
        id = push_write(ADDRESS_SNAPSHOT, 32'd0);
        id = push_read(ADDRESS_SNAPSHOT);
        wait_done(id);
        verdict(snapshot_writes_pending == writes_pending + 1,
                $sformatf("%0d of two back-to-back SNAPSHOT writes found the snapshot pending, expected 1",
                          snapshot_writes_pending - writes_pending));
        verdict(result(id) === 32'h4 || result(id) === 32'h1,
                $sformatf("SNAPSHOT read behind a second write at ring cycle %0d: expected 00000004 or 00000001, got %h",
                          result_cycle[id % SLOTS], result(id)));
        poll_snapshot(100, status, polls);
        verdict(status === 3'b001, $sformatf("snapshot with a second write ended with status %b", status));
        ring_cycles(30);
        verdict(snapshot_events == events + 1,
                $sformatf("second write while pending: %0d snapshots taken", snapshot_events - events));
        snapshot_status = 3'b001;
        shadow_from_tally();
        check_counters("after a second write while pending");
        expect_no_spurious("second write");

        // large counts: a read latches all 32 bits at its header, so it never tears
        phase = "no tearing";
        traffic = 2;
        repeat (34000) @(posedge clk_line);
        snapshot_expected = snapshot_expected + 1;
        id = push_write(ADDRESS_SNAPSHOT, 32'd0);
        for (int pair = 0; pair < 10; pair = pair + 1) begin
            ids.push_back(push_read(12'h010 + 12'(pair % 2) * 12'h00f));
            ids.push_back(push_read(ADDRESS_SNAPSHOT));
        end
        wait_done(ids[ids.size() - 1]);
        ring_cycles(4);
        shadow_from_tally();
        verdict(shadow[0] > 32'h10000 && shadow[15] > 32'h10000,
                $sformatf("counts %h and %h too small to show tearing", shadow[0], shadow[15]));
        begin
            bit complete_seen;
            complete_seen = 1'b0;
            for (int pair = 0; pair < 10; pair = pair + 1) begin
                logic [31:0] counter_value;
                logic [31:0] status_value;
                int          index;
                index = (pair % 2) * 15;
                counter_value = result(ids[2*pair]);
                status_value = result(ids[2*pair+1]);
                if (complete_seen)
                    verdict(counter_value === shadow[index],
                            $sformatf("LANE_ERRORS_%0d after completion: expected %h, got %h", index,
                                      shadow[index], counter_value));
                else if (status_value === 32'h4)
                    verdict(counter_value === 32'd0,
                            $sformatf("LANE_ERRORS_%0d while pending: expected 0, got %h", index, counter_value));
                else
                    verdict(counter_value === 32'd0 || counter_value === shadow[index],
                            $sformatf("LANE_ERRORS_%0d torn: %h, snapshot %h", index, counter_value,
                                      shadow[index]));
                if (status_value === 32'h1)
                    complete_seen = 1'b1;
            end
        end
        ids.delete();
        poll_snapshot(100, status, polls);
        snapshot_status = 3'b001;
        check_counters("large counts");
        traffic = 1;
        expect_no_spurious("large counts");

        // a datapath reset clears the snapshot; SNAPSHOT keeps its complete bit
        phase = "datapath reset";
        snapshot_normal("before a datapath reset");
        line_reset(LINE_RESET_CYCLES);
        aligned = 1'b1;
        ring_cycles(8);
        check_counters("after a datapath reset, no new snapshot");
        check_register(ADDRESS_SNAPSHOT);
        expect_no_spurious("datapath reset");
        snapshot_normal("first snapshot after a datapath reset");

        // SNAPSHOT written while the datapath is in reset
        rst_line_n = 1'b0;
        aligned = 1'b0;
        ring_cycles(8);
        check_register(ADDRESS_STATUS);
        events = snapshot_events;
        write_register(ADDRESS_SNAPSHOT, 32'd0);
        ring_cycles(6);
        read_register(ADDRESS_SNAPSHOT, value);
        verdict(value === 32'h3, $sformatf("SNAPSHOT written in datapath reset: read %h 6 cycles later, expected 3",
                                           value));
        snapshot_status = 3'b011;
        shadow_clear();
        check_counters("snapshot in datapath reset");
        ring_cycles(4);
        #0.1;
        rst_line_n = 1'b1;
        ring_cycles(40);
        verdict(snapshot_events == events, "a snapshot was taken after the datapath reset with no new request");
        expect_no_spurious("snapshot in datapath reset");
        aligned = 1'b1;
        check_register(ADDRESS_STATUS);
        snapshot_normal("after the snapshot in datapath reset");

        // rst_line_n asserted in every clk_line cycle of the handshake (R2-3)
        phase = "R2-3";
        cases = 0;
        for (int offset = -6; offset < 60; offset = offset + 1) begin
            for (int level = 0; level < 2; level = level + 1) begin
                string   label;
                string   difference;
                label = $sformatf("rst_line_n %0d clk_line cycles after the SNAPSHOT write, acknowledge level %0d",
                                  offset, level);
                if (snapshot_ack !== level[0])
                    snapshot_normal("setting the acknowledge level");
                wait_queue_empty();
                ring_cycles(3);
                cases = cases + 1;
                events = snapshot_events;
                snapshot_expected = snapshot_expected + 1;
                request_before = snapshot_request;
                @(negedge clk_ring);
                id = push_write(ADDRESS_SNAPSHOT, 32'd0);
                // the second data flit is sampled on the fourth edge from here
                @(posedge clk_ring);
                @(posedge clk_ring);
                fork
                    begin
                        #(2.0 * RING_PERIOD + offset * LINE_PERIOD + 0.05);
                        reset_time = $realtime;
                        rst_line_n = 1'b0;
                        aligned = 1'b0;
                        repeat (LINE_RESET_CYCLES) @(posedge clk_line);
                        #0.1;
                        rst_line_n = 1'b1;
                    end
                    begin
                        poll_snapshot(100, status, polls);
                    end
                join
                ring_cycles(12);
                took = (snapshot_events != events);
                sweep_check(status[0] === 1'b1 && status[2] === 1'b0, "R2-3 completion never came",
                            $sformatf("%s: status %b after %0d polls", label, status, polls));
                if (!took)
                    sweep_check(status === 3'b011, "R2-3 request dropped but completed without bit 1",
                                $sformatf("%s: status %b, expected 011", label, status));
                else if (reset_time - last_take_time > 3.0 * RING_PERIOD)
                    sweep_check(status === 3'b001, "R2-3 acknowledge already in but bit 1 set",
                                $sformatf("%s: acknowledge %0.1f ns before the reset, status %b, expected 001",
                                          label, reset_time - last_take_time, status));

                // a request that crossed to the clk_line end is answered once, after the reset if need be
                if (snapshot_request !== request_before)
                    sweep_check(snapshot_events == events + 1, "R2-3 request sent but not answered once",
                                $sformatf("%s: %0d snapshots taken", label, snapshot_events - events));

                // the reset cleared the snapshot, so counters read 0 whatever the status
                snapshot_status = status;
                shadow_clear();
                compare_counters(difference);
                sweep_check(difference == "", "R2-3 counters not 0 after the datapath reset",
                            {label, ": ", difference});
                sweep_check(spurious_snapshots == 0, "R2-3 snapshot taken with no request",
                            $sformatf("%s: %0d", label, spurious_snapshots));
                spurious_snapshots = 0;
                aligned = 1'b1;
            end
        end
        sweep_report("R2-3", cases);
        snapshot_normal("after the R2-3 sweep");

        // SNAPSHOT written around the end of a datapath reset
        phase = "datapath reset release";
        cases = 0;
        for (int offset = -20; offset <= 24; offset = offset + 2) begin
            string label;
            string difference;
            label = $sformatf("SNAPSHOT write %0d clk_line cycles after rst_line_n rises", offset);
            wait_queue_empty();
            cases = cases + 1;
            rst_line_n = 1'b0;
            aligned = 1'b0;
            events = snapshot_events;
            repeat (LINE_RESET_CYCLES) @(posedge clk_line);
            if (offset <= 0) begin
                @(negedge clk_ring);
                id = push_write(ADDRESS_SNAPSHOT, 32'd0);
                repeat (4) @(posedge clk_ring);
                reference_time = $realtime;
                #(-offset * LINE_PERIOD + 0.1);
                rst_line_n = 1'b1;
                reset_time = $realtime;
                wait (rst_line_sync_n === 1'b1);
                repeat (2) @(posedge clk_line);
                snapshot_expected = 1;
            end else begin
                #0.1;
                rst_line_n = 1'b1;
                reset_time = $realtime;
                wait (rst_line_sync_n === 1'b1);
                repeat (2) @(posedge clk_line);
                snapshot_expected = 1;
                #(offset * LINE_PERIOD);
                @(negedge clk_ring);
                id = push_write(ADDRESS_SNAPSHOT, 32'd0);
                repeat (4) @(posedge clk_ring);
                reference_time = $realtime;
            end
            aligned = 1'b1;
            poll_snapshot(100, status, polls);
            ring_cycles(12);
            sweep_check(status[0] === 1'b1 && status[2] === 1'b0, "release: completion never came",
                        $sformatf("%s: status %b", label, status));
            if (reference_time - reset_time > 4.0 * RING_PERIOD)
                sweep_check(status === 3'b001, "release: write after the reset ended completed with bit 1",
                            $sformatf("%s (%0.1f ns after the release): status %b, expected 001", label,
                                      reference_time - reset_time, status));
            snapshot_status = status;
            if (status === 3'b001) begin
                sweep_check(snapshot_events == events + 1, "release: normal completion without one snapshot",
                            $sformatf("%s: %0d snapshots taken", label, snapshot_events - events));
                shadow_from_tally();
            end else begin
                sweep_check(snapshot_events == events, "release: completed in reset but a snapshot was taken",
                            $sformatf("%s: %0d snapshots taken", label, snapshot_events - events));
                snapshot_expected = 0;
                shadow_clear();
            end
            compare_counters(difference);
            sweep_check(difference == "", "release: counts wrong", {label, ": ", difference});
            sweep_check(spurious_snapshots == 0, "release: snapshot taken with no request",
                        $sformatf("%s: %0d", label, spurious_snapshots));
            spurious_snapshots = 0;
        end
        sweep_report("release", cases);
        snapshot_normal("after the release sweep");

        // ring reset alone after an odd number of snapshots (DR-12)
        phase = "DR-12";
        if (snapshot_ack !== 1'b1)
            snapshot_normal("making the count odd");
        verdict(snapshot_ack === 1'b1, "acknowledge level not 1 after an odd number of snapshots");
        events = snapshot_events;
        ring_reset_start();
        ring_release(RING_RESET_CYCLES);
        ring_reset_end();
        ring_cycles(40);
        verdict(snapshot_events == events, "the ring reset took a snapshot");
        check_register(ADDRESS_SNAPSHOT);
        check_counters("after a ring reset, before any snapshot");
        snapshot_normal("first snapshot after the ring reset");
        expect_no_spurious("DR-12");

        // ring reset while a snapshot is pending, in each clk_ring cycle of the handshake
        for (int offset = 0; offset < 10; offset = offset + 1) begin
            string label;
            label = $sformatf("ring reset %0d clk_ring cycles after the SNAPSHOT write", offset);
            if (snapshot_ack !== 1'b0)
                snapshot_normal("making the count even");
            wait_queue_empty();
            events = snapshot_events;
            snapshot_expected = snapshot_expected + 1;
            id = push_write(ADDRESS_SNAPSHOT, 32'd0);
            repeat (3 + offset) @(negedge clk_ring);
            rst_ring_n = 1'b0;
            ring_release(RING_RESET_CYCLES);
            ring_reset_end();
            ring_cycles(40);
            took = (snapshot_events != events);
            check_register(ADDRESS_SNAPSHOT);
            check_counters({label, ", counters"});
            expect_no_spurious(label);
            if (took)
                snapshot_kept({label, ", copy taken before the reset"});
            snapshot_normal({label, ", next snapshot"});
        end

        // A completed snapshot with no counter read is kept through a ring reset, and through
        // a second one; one with a counter read is not. A datapath reset drops a kept copy.
        snapshot_unread("completed, unread");
        ring_reset_alone();
        check_register(ADDRESS_SNAPSHOT);
        check_counters("completed, unread, after a ring reset");
        ring_reset_alone();
        snapshot_kept("completed, unread, after two ring resets");
        ring_reset_alone();
        snapshot_normal("kept copy read, then a ring reset");
        snapshot_unread("completed, one counter read");
        check_register(12'h020);
        ring_reset_alone();
        snapshot_normal("completed, one counter read, after a ring reset");
        snapshot_unread("completed, unread, before a datapath reset");
        ring_reset_alone();
        line_reset(LINE_RESET_CYCLES);
        aligned = 1'b1;
        ring_cycles(8);
        check_counters("kept copy after a datapath reset");
        snapshot_normal("kept copy dropped by a datapath reset");
        expect_no_spurious("kept copies");

        // ring reset in the middle of requests (DR-4), then the two-idle rule
        phase = "DR-4";
        changes_before = flits_changed;
        events = snapshot_events;
        wait_queue_empty();
        id = push_request(1'b0, ring_id + 2'd1, ADDRESS_ID, 32'hc005_8000, SERVE_NO);
        id = push_request(1'b1, ring_id + 2'd2, ADDRESS_SNAPSHOT, {2'b11, ring_id, 12'h004, 2'b10, ring_id, 12'h000},
                          SERVE_NO);
        id = push_request(1'b1, ring_id + 2'd3, ADDRESS_CONTROL, 32'h0000_0001, SERVE_NO);
        @(negedge clk_ring);
        @(negedge clk_ring);
        rst_ring_n = 1'b0;
        // own requests sampled while the node is in reset pass as they came
        wait_queue_empty();
        id = push_request(1'b0, ring_id, ADDRESS_ID, 32'h1234_5678, SERVE_NO);
        id = push_request(1'b1, ring_id, ADDRESS_SNAPSHOT, 32'h0, SERVE_NO);
        wait_queue_empty();
        // flits sampled on the first edges after the release
        push_flit({2'b10, ring_id, ADDRESS_ID}, TAG_PASS, -1);
        push_flit({2'b11, ring_id, ADDRESS_SNAPSHOT}, TAG_PASS, -1);
        push_flit((ring_id == 2'd0) ? 16'hc005 : {2'b11, ring_id, 12'h005}, TAG_PASS, -1);
        push_flit({2'b10, ring_id, ADDRESS_ID}, TAG_PASS, -1);
        push_flit(16'h0000, TAG_PASS, -1);
        push_flit({2'b11, ring_id, ADDRESS_AM_PERIOD}, TAG_PASS, -1);
        push_flit(16'h0000, TAG_PASS, -1);
        push_flit(16'h0011, TAG_PASS, -1);
        id = push_read(ADDRESS_ID);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
        ring_reset_end();
        wait_done(id);
        check_read(id, ADDRESS_ID, ID_VALUE);
        verdict(flits_changed == changes_before,
                $sformatf("%0d flits changed around the ring reset", flits_changed - changes_before));
        ring_cycles(40);
        verdict(snapshot_events == events, "a flit after the ring reset was taken for a SNAPSHOT write");
        check_register(ADDRESS_SNAPSHOT);
        restart_lock();
        check_configuration("restart after the idle-rule sequence (AM_PERIOD must be 4,096)");
        expect_no_spurious("DR-4");

        // one idle flit is not enough
        changes_before = flits_changed;
        wait_queue_empty();
        ring_reset_start();
        repeat (RING_RESET_CYCLES - 1) @(negedge clk_ring);
        push_flit(16'h8000, TAG_PASS, -1);
        push_flit(16'h8000, TAG_PASS, -1);
        push_flit(16'h0000, TAG_PASS, -1);
        push_flit({2'b10, ring_id, ADDRESS_ID}, TAG_PASS, -1);
        push_flit(16'hffff, TAG_PASS, -1);
        push_flit(16'h0000, TAG_PASS, -1);
        push_flit(16'h0000, TAG_PASS, -1);
        id = push_read(ADDRESS_ID);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
        ring_reset_end();
        wait_done(id);
        check_read(id, ADDRESS_ID, ID_VALUE);
        verdict(flits_changed == changes_before, "a header after one idle flit was served");
        check_configuration("after the ring reset of the one-idle case");

        // a read header after two idles that arrived while the synchronized reset was still low
        wait_queue_empty();
        ring_reset_start();
        repeat (RING_RESET_CYCLES - 1) @(negedge clk_ring);
        push_flit(16'h0000, TAG_PASS, -1);
        push_flit(16'h0000, TAG_PASS, -1);
        id = push_request(1'b0, ring_id, ADDRESS_ID, 32'h0000_0000, SERVE_EITHER);
        ids.push_back(id);
        id = push_read(ADDRESS_ID);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
        ring_reset_end();
        wait_done(id);
        check_read(id, ADDRESS_ID, ID_VALUE);
        $display("NOTE: a header on the third edge after the ring reset port rises was %s",
                 result_substituted[ids[0] % SLOTS] ? "served" : "not served");
        if (result_substituted[ids[0] % SLOTS])
            verdict(result(ids[0]) === ID_VALUE, "early header served with wrong data");
        ids.delete();

        // ring reset while this block's read is under way: data pass or carry the register
        wait_queue_empty();
        id = push_request(1'b0, ring_id, ADDRESS_ID, 32'h0000_0000, SERVE_EITHER);
        @(negedge clk_ring);
        @(negedge clk_ring);
        rst_ring_n = 1'b0;
        ring_release(RING_RESET_CYCLES);
        ring_reset_end();
        wait_done(id);
        if (result_substituted[id % SLOTS])
            verdict(result(id) == ID_VALUE || result(id) == {16'h0544, 16'h0000} ||
                    result(id) == {16'h0000, 16'h0514},
                    $sformatf("read cut by a ring reset carried %h", result(id)));
        ring_cycles(10);
        check_register(ADDRESS_ID);

        // another strap value
        phase = "ring_id 3";
        rst_ring_n = 1'b0;
        ring_cycles(2);
        ring_id = 2'd3;
        ring_release(RING_RESET_CYCLES);
        ring_reset_end();
        ring_cycles(6);
        check_register(ADDRESS_ID);
        random_stream(150, "random requests, ring_id 3");
        snapshot_normal("ring_id 3");
        restart_lock();
        check_configuration("ring_id 3");

        // AM_PERIOD read at the minimum request spacing behind a restart, with the clk_ring
        // edge that takes the restart placed in each eighth of the clk_q period
        phase = "AM_PERIOD capture";
        begin
            real      measured;
            real      reference;
            real      offset;
            bit [7:0] eighths;
            restart_then_reads(16'd17, -1.0, 0.0, measured, reference);
            offset = measured - reference;
            eighths = 8'd0;
            for (int step = 0; step < 8; step = step + 1) begin
                restart_then_reads(16'(18 + step), (step + 0.5) * Q_PERIOD / 8.0, offset, measured, reference);
                if (measured >= 0.0 && measured < Q_PERIOD)
                    eighths[int'($floor(measured / (Q_PERIOD / 8.0)))] = 1'b1;
            end
            verdict(eighths == 8'hff, $sformatf("restart edges covered clk_q phase eighths %b", eighths));
            $display("restart edges in clk_q phase eighths %b, %0d AM_PERIOD reads latched so far", eighths,
                     am_captures);
        end

        // A PAIRS read latched around the start of a datapath reset returns the last snapshot
        // or 0, never the live count. The read is pushed on a falling clk_ring edge; its header
        // is driven on the next rising edge and sampled on the one after, and the read latches
        // on the third, 10 ns from the push.
        phase = "read at a datapath reset";
        traffic = 1;
        cases = 0;
        for (int step = 0; step < 36; step = step + 1) begin
            logic [31:0] held_count;
            real         lead;
            string       label;
            snapshot_normal("before a read at a datapath reset");
            held_count = shadow[16];
            ring_cycles(30);
            wait_queue_empty();
            lead = 0.1 + step * LINE_PERIOD / 3.0;
            label = $sformatf("PAIRS read latched %0.2f ns after rst_line_n falls", lead);
            cases = cases + 1;
            @(negedge clk_ring);
            id = push_read(12'h020);
            fork
                begin
                    #(10.0 - lead);
                    line_reset(LINE_RESET_CYCLES);
                end
                wait_done(id);
            join
            sweep_check(result(id) === held_count || result(id) === 32'd0, "read at reset: live count returned",
                        $sformatf("%s: got %h, snapshot %h", label, result(id), held_count));
            aligned = 1'b1;
            ring_cycles(8);
        end
        sweep_report("read at reset", cases);
        expect_no_spurious("read at a datapath reset");

        // AM_PERIOD written while the datapath is in reset, with 4,096 in use and the reset
        // released from 6 ns before to 16 ns after the clk_ring edge that takes the write.
        // The value in use must be the old or the new value, never a mix.
        phase = "AM_PERIOD at a datapath reset release";
        cases = 0;
        for (int step = 0; step < 40; step = step + 1) begin
            logic [15:0] written;
            real         lead;
            string       label;
            int          read_id;
            written = 16'h0400 + 16'(step);
            lead = -6.0 + step * 0.55;
            label = $sformatf("AM_PERIOD %0d written %0.2f ns before rst_line_n rises", written, lead);
            cases = cases + 1;
            write_register(ADDRESS_AM_PERIOD, 32'd4096);
            am_ring_copy = 16'd4096;
            restart_lock();
            check_configuration("4,096 in use before the release sweep");
            rst_line_n = 1'b0;
            aligned = 1'b0;
            repeat (LINE_RESET_CYCLES) @(posedge clk_line);
            wait_queue_empty();
            @(negedge clk_ring);
            id = push_write(ADDRESS_AM_PERIOD, {16'd0, written});
            read_id = push_read(ADDRESS_AM_PERIOD);
            am_ring_copy = written;
            fork
                begin
                    #(10.0 + lead);
                    rst_line_n = 1'b1;
                end
                wait_done(read_id);
            join
            ring_cycles(12);
            sweep_check(result(read_id) === 32'd4096, "release: read right behind the write not the old value",
                        $sformatf("%s: got %h", label, result(read_id)));
            sweep_check(am_period === 16'd4096 || am_period === written, "release: value in use neither old nor new",
                        $sformatf("%s: %h in use", label, am_period));
            if (lead > 14.0)
                sweep_check(am_period === written, "release: write long before the release not taken",
                            $sformatf("%s: %h in use", label, am_period));
            if (lead < -5.0)
                sweep_check(am_period === 16'd4096, "release: write after the release taken",
                            $sformatf("%s: %h in use", label, am_period));
            am_in_use = am_period;
            shadow_clear();
            aligned = 1'b1;
            check_configuration(label);
        end
        sweep_report("release:", cases);

        // In a datapath reset, a read right behind an AM_PERIOD write returns the old value
        // and the next request the new one, at every clk_ring phase against clk_q
        rst_line_n = 1'b0;
        aligned = 1'b0;
        repeat (LINE_RESET_CYCLES) @(posedge clk_line);
        for (int step = 0; step < 16; step = step + 1) begin
            logic [15:0] previous;
            logic [15:0] written;
            int          read_ids [0:1];
            previous = am_period;
            written = 16'h0800 + 16'(step);
            wait_queue_empty();
            ring_cycles(1 + step % 3);
            id = push_write(ADDRESS_AM_PERIOD, {16'd0, written});
            read_ids[0] = push_read(ADDRESS_AM_PERIOD);
            read_ids[1] = push_read(ADDRESS_AM_PERIOD);
            am_ring_copy = written;
            wait_done(read_ids[1]);
            verdict(result(read_ids[0]) === {16'd0, previous},
                    $sformatf("AM_PERIOD read right behind its write in a datapath reset: got %h, expected %h",
                              result(read_ids[0]), previous));
            verdict(result(read_ids[1]) === {16'd0, written},
                    $sformatf("AM_PERIOD read two requests behind its write in a datapath reset: got %h, expected %h",
                              result(read_ids[1]), written));
        end
        #0.1;
        rst_line_n = 1'b1;
        am_in_use = am_ring_copy;
        shadow_clear();
        aligned = 1'b1;
        ring_cycles(12);
        check_configuration("after writes in a datapath reset");

        // summary
        phase = "end";
        verdict(stale_reads == 0, $sformatf("%0d SNAPSHOT reads right behind a SNAPSHOT write returned the old status; first: %s",
                                            stale_reads, first_stale));
        traffic = 0;
        ring_cycles(20);
        verdict(flits_changed == 0, $sformatf("%0d of %0d flits changed or late", flits_changed, flits_checked));
        verdict(am_period_jumps == 0, $sformatf("%0d changes of am_period outside a restart or reset",
                                               am_period_jumps));
        verdict(am_period_unknown == 0, $sformatf("am_period unknown in %0d clk_q cycles", am_period_unknown));
        verdict(am_capture_faults == 0 && am_captures > 20,
                $sformatf("%0d of %0d AM_PERIOD reads met a change of the value in use", am_capture_faults,
                          am_captures));
        verdict(snapshots_with_increment > 10,
                $sformatf("only %0d snapshots had increments in their own cycle", snapshots_with_increment));
        $display("%0d flits checked, %0d snapshots taken, %0d with increments in the snapshot cycle", flits_checked,
                 snapshot_events, snapshots_with_increment);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "ring unit test failed");
        $finish;
    end

    // watchdog
    initial begin
        #2000000;
        $fatal(1, "ring unit test timed out");
    end

endmodule
