// Counters unit test: snapshots under random increments, saturation, and both resets at
// several points of the snapshot handshake
`timescale 1ns / 1ps

module counters_tb;

    localparam COUNTERS = 36;
    localparam LINE_RESET_CYCLES = 64;
    localparam RING_RESET_CYCLES = 4;
    localparam [31:0] FULL = 32'hffffffff;

    reg           clk;
    reg           rst_n;
    reg           test_enable;
    reg           count_pair;
    reg  [1:0]    codeword_event;
    reg  [1:0]    codeword_uncorrectable;
    reg  [7:0]    codeword_errors;
    reg  [31:0]   lane_errors;
    reg           snapshot_request;
    reg           ring_reset_n;
    wire          snapshot_ack;
    wire          snapshot_ack_held;
    wire [1151:0] snapshot;

    counters dut (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .test_enable            (test_enable),
        .count_pair             (count_pair),
        .codeword_event         (codeword_event),
        .codeword_uncorrectable (codeword_uncorrectable),
        .codeword_errors        (codeword_errors),
        .lane_errors            (lane_errors),
        .snapshot_request       (snapshot_request),
        .ring_reset_n           (ring_reset_n),
        .snapshot_ack           (snapshot_ack),
        .snapshot_ack_held      (snapshot_ack_held),
        .snapshot               (snapshot)
    );

    // clk_line and an asynchronous clk_ring
    reg ring_clk;

    initial begin
        clk = 1'b0;
        ring_clk = 1'b0;
        rst_n = 1'b0;
        test_enable = 1'b0;
        count_pair = 1'b0;
        codeword_event = 2'd0;
        codeword_uncorrectable = 2'd0;
        codeword_errors = 8'd0;
        lane_errors = 32'd0;
        snapshot_request = 1'b0;
        ring_reset_n = 1'b0;
    end

    always #0.3294 clk = ~clk;

    initial begin
        #0.137;
        forever #2.0 ring_clk = ~ring_clk;
    end

    integer passed = 0;
    integer failed = 0;

    task automatic verdict(input bit ok, input string what);
        if (ok) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL: %s", what);
        end
    endtask

    // Ring side: the request toggle, the acknowledge synchronizer and the ring's reset
    reg     ring_ack_meta;
    reg     ring_ack_seen;
    bit     ring_auto = 1'b0;
    integer ring_reset_hold = 0;
    integer ring_idle = 0;
    integer ring_requests = 0;
    integer ring_completions = 0;
    reg     ring_waiting = 1'b0;

    always @(posedge ring_clk) begin
        ring_ack_meta <= snapshot_ack;
        ring_ack_seen <= ring_ack_meta;
        if (ring_reset_hold > 0) begin
            ring_reset_hold <= ring_reset_hold - 1;
            ring_reset_n <= 1'b0;
        end else begin
            ring_reset_n <= 1'b1;
        end
        if (!ring_reset_n) begin
            snapshot_request <= 1'b0;
            ring_waiting <= 1'b0;
            ring_idle <= 0;
        end else if (ring_waiting) begin
            if (ring_ack_seen == snapshot_request) begin
                ring_waiting <= 1'b0;
                ring_completions <= ring_completions + 1;
                ring_idle <= 0;
            end
        end else if (ring_auto && ring_idle >= 1 + ($urandom % 3)) begin
            snapshot_request <= ~snapshot_request;
            ring_waiting <= 1'b1;
            ring_requests <= ring_requests + 1;
        end else begin
            ring_idle <= ring_idle + 1;
        end
    end

    // Increments of the applied inputs, decoded here per codeword
    function automatic bit [71:0] decode_increments();
        integer errors;
        reg [2:0] counts [0:COUNTERS-1];
        bit [71:0] result;
        for (int k = 0; k < COUNTERS; k = k + 1)
            counts[k] = 3'd0;
        for (int lane = 0; lane < 16; lane = lane + 1)
            counts[lane] = {1'b0, lane_errors[2*lane +: 2]};
        counts[16] = {2'd0, count_pair};
        for (int d = 0; d < 2; d = d + 1) begin
            errors = codeword_errors[4*d +: 4];
            if (codeword_event[d]) begin
                if (codeword_uncorrectable[d]) begin
                    counts[18] = counts[18] + 3'd1;
                    counts[35] = counts[35] + 3'd1;
                end else begin
                    counts[19 + errors] = counts[19 + errors] + 3'd1;
                    if (errors != 0)
                        counts[17] = counts[17] + 3'd1;
                end
            end
        end
        for (int k = 0; k < COUNTERS; k = k + 1)
            result[2*k +: 2] = counts[k][1:0];
        decode_increments = result;
    endfunction

    // Cycle model of the clk_line end: synchronizers, handshake, live counters and copy
    reg        model_request_meta;
    reg        model_request;
    reg        model_ring_meta;
    reg        model_ring;
    reg        model_ack;
    reg        model_ack_held;
    reg [31:0] model_live [0:COUNTERS-1];
    reg [31:0] model_copy [0:COUNTERS-1];
    wire       model_snapshot;

    assign model_snapshot = rst_n && model_ring && (model_request != model_ack);

    // end-to-end tally of counts taken against counts copied out
    longint tally_in [0:COUNTERS-1];
    longint tally_out [0:COUNTERS-1];
    bit     tally_on = 1'b0;
    integer snapshots_taken = 0;

    always @(posedge clk) begin
        bit [71:0] step;
        longint    sum;
        step = decode_increments();
        model_request_meta <= snapshot_request;
        model_request <= model_request_meta;
        model_ring_meta <= ring_reset_n;
        model_ring <= model_ring_meta;
        // a datapath reset keeps the acknowledge, so a request in flight is answered after it
        if (!model_ring)
            model_ack <= 1'b0;
        else if (model_snapshot)
            model_ack <= ~model_ack;
        // the acknowledge as the ring reset finds it, held until the reset ends
        if (model_ring)
            model_ack_held <= model_ack ^ model_snapshot;
        if (model_snapshot)
            snapshots_taken = snapshots_taken + 1;
        for (int k = 0; k < COUNTERS; k = k + 1) begin
            sum = longint'(model_live[k]) + longint'(step[2*k +: 2]);
            if (!rst_n)
                model_live[k] <= 32'd0;
            else if (model_snapshot)
                model_live[k] <= {30'd0, step[2*k +: 2]};
            else
                model_live[k] <= (sum > longint'(FULL)) ? FULL : sum[31:0];
            // the bank changes only at a copy, never in a datapath reset
            if (model_snapshot)
                model_copy[k] <= model_live[k];
            if (tally_on && model_snapshot)
                tally_out[k] = tally_out[k] + longint'(model_live[k]);
            if (tally_on && rst_n)
                tally_in[k] = tally_in[k] + longint'(step[2*k +: 2]);
        end
    end

    // Every cycle: acknowledge and snapshot against the model
    integer ack_errors = 0;
    integer held_errors = 0;
    integer copy_errors = 0;
    integer compared_cycles = 0;
    integer live_cycles = 0;

    always @(negedge clk) begin
        if (live_cycles > 4) begin
            compared_cycles = compared_cycles + 1;
            if (snapshot_ack !== model_ack) begin
                ack_errors = ack_errors + 1;
                if (ack_errors < 5)
                    $display("%0t: acknowledge %b, expected %b", $time, snapshot_ack, model_ack);
            end
            if (snapshot_ack_held !== model_ack_held) begin
                held_errors = held_errors + 1;
                if (held_errors < 5)
                    $display("%0t: held acknowledge %b, expected %b", $time, snapshot_ack_held, model_ack_held);
            end
            for (int k = 0; k < COUNTERS; k = k + 1) begin
                if (snapshot[32*k +: 32] !== model_copy[k]) begin
                    copy_errors = copy_errors + 1;
                    if (copy_errors < 5)
                        $display("%0t: snapshot counter %0d %h, expected %h", $time, k, snapshot[32*k +: 32],
                                 model_copy[k]);
                end
            end
        end
        live_cycles = live_cycles + 1;
    end

    // Random increments, mostly dense so that every counter moves
    task automatic drive_increments(input integer density);
        lane_errors = 32'd0;
        for (int lane = 0; lane < 16; lane = lane + 1)
            if (($urandom % 8) < density)
                lane_errors[2*lane +: 2] = (($urandom % 16) == 0) ? 2'd3 : 2'($urandom_range(1, 2));
        count_pair = ($urandom % 8) < density;
        codeword_event = {2{count_pair}};
        codeword_uncorrectable = 2'($urandom) & {2{($urandom % 4) == 0}};
        codeword_errors = 8'($urandom);
        if (($urandom % 4) == 0)
            codeword_errors[7:4] = codeword_errors[3:0];
        if (density > 0 && ($urandom % 16) == 0)
            codeword_event = 2'($urandom);
    endtask

    task automatic line_cycles(input integer count, input integer density);
        for (int c = 0; c < count; c = c + 1) begin
            @(negedge clk);
            drive_increments(density);
        end
    endtask

    task automatic line_reset(input integer length);
        @(negedge clk);
        rst_n = 1'b0;
        line_cycles(length, 4);
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic wait_request_toggle();
        reg previous;
        previous = snapshot_request;
        while (snapshot_request == previous)
            line_cycles(1, 4);
    endtask

    task automatic wait_ack_toggle();
        reg previous;
        previous = snapshot_ack;
        while (snapshot_ack == previous)
            line_cycles(1, 4);
    endtask

    integer index;
    integer completions_before;
    bit     tally_ok;
    bit     saturated_ok;
    bit     kept_ok;
    bit     ack_before_reset;
    reg [1151:0] bank_before;

    initial begin
        for (index = 0; index < COUNTERS; index = index + 1) begin
            tally_in[index] = 0;
            tally_out[index] = 0;
        end

        // both resets at their minimum lengths from power-up
        ring_reset_hold = RING_RESET_CYCLES;
        line_cycles(LINE_RESET_CYCLES, 4);
        @(negedge clk);
        rst_n = 1'b1;

        // Snapshots under dense increments; a last request copies out the remainder
        tally_on = 1'b1;
        line_cycles(40, 4);
        ring_auto = 1'b1;
        line_cycles(8000, 7);
        ring_auto = 1'b0;
        line_cycles(60, 0);
        completions_before = ring_completions;
        ring_auto = 1'b1;
        wait (ring_completions > completions_before);
        ring_auto = 1'b0;
        line_cycles(60, 0);
        tally_on = 1'b0;
        tally_ok = 1'b1;
        for (index = 0; index < COUNTERS; index = index + 1)
            if (tally_in[index] != tally_out[index] || tally_in[index] < 100)
                tally_ok = 1'b0;
        verdict(tally_ok, "counts copied out differ from counts taken in");
        verdict(snapshots_taken > 200, $sformatf("only %0d snapshots under increments", snapshots_taken));

        // Saturation: counters preloaded near the top, then counted past it
        @(negedge clk);
        for (index = 0; index < COUNTERS; index = index + 1) begin
            model_live[index] = FULL - 32'(index % 3) - ((index == 16) ? 32'd40 : 32'd0);
        end
        dut.g_counter[0].live = model_live[0];
        dut.g_counter[1].live = model_live[1];
        dut.g_counter[2].live = model_live[2];
        dut.g_counter[3].live = model_live[3];
        dut.g_counter[4].live = model_live[4];
        dut.g_counter[5].live = model_live[5];
        dut.g_counter[6].live = model_live[6];
        dut.g_counter[7].live = model_live[7];
        dut.g_counter[8].live = model_live[8];
        dut.g_counter[9].live = model_live[9];
        dut.g_counter[10].live = model_live[10];
        dut.g_counter[11].live = model_live[11];
        dut.g_counter[12].live = model_live[12];
        dut.g_counter[13].live = model_live[13];
        dut.g_counter[14].live = model_live[14];
        dut.g_counter[15].live = model_live[15];
        dut.g_counter[16].live = model_live[16];
        dut.g_counter[17].live = model_live[17];
        dut.g_counter[18].live = model_live[18];
        dut.g_counter[19].live = model_live[19];
        dut.g_counter[20].live = model_live[20];
        dut.g_counter[21].live = model_live[21];
        dut.g_counter[22].live = model_live[22];
        dut.g_counter[23].live = model_live[23];
        dut.g_counter[24].live = model_live[24];
        dut.g_counter[25].live = model_live[25];
        dut.g_counter[26].live = model_live[26];
        dut.g_counter[27].live = model_live[27];
        dut.g_counter[28].live = model_live[28];
        dut.g_counter[29].live = model_live[29];
        dut.g_counter[30].live = model_live[30];
        dut.g_counter[31].live = model_live[31];
        dut.g_counter[32].live = model_live[32];
        dut.g_counter[33].live = model_live[33];
        dut.g_counter[34].live = model_live[34];
        dut.g_counter[35].live = model_live[35];
        drive_increments(7);
        line_cycles(400, 7);
        completions_before = ring_completions;
        ring_auto = 1'b1;
        wait (ring_completions > completions_before);
        ring_auto = 1'b0;
        line_cycles(10, 7);
        saturated_ok = 1'b1;
        for (index = 0; index < COUNTERS; index = index + 1)
            if (snapshot[32*index +: 32] !== FULL)
                saturated_ok = 1'b0;
        verdict(saturated_ok, "counters did not saturate");

        // Datapath reset at each of several points of a handshake
        for (int delay = 0; delay < 12; delay = delay + 1) begin
            ring_auto = 1'b1;
            wait_request_toggle();
            ring_auto = 1'b0;
            line_cycles(delay, 4);
            line_reset(LINE_RESET_CYCLES);
            line_cycles(80, 4);
            verdict(!ring_waiting, $sformatf("request pending at a reset %0d cycles after it did not complete", delay));
        end

        // Datapath reset in the cycle after the acknowledge rises, before the ring sees it:
        // the snapshot keeps its copy, which the ring end may still be reading, and the
        // acknowledge keeps its level
        ring_auto = 1'b1;
        wait_ack_toggle();
        if (snapshot_ack !== 1'b1)
            wait_ack_toggle();
        ring_auto = 1'b0;
        bank_before = snapshot;
        kept_ok = 1'b1;
        fork
            line_reset(LINE_RESET_CYCLES);
            repeat (LINE_RESET_CYCLES + 4) begin
                @(negedge clk);
                if (snapshot !== bank_before)
                    kept_ok = 1'b0;
            end
        join
        verdict(kept_ok, "snapshot changed by the datapath reset");
        verdict(snapshot_ack === 1'b1, "acknowledge level 1 not kept through the datapath reset");
        line_cycles(120, 4);

        // Ring reset at several points: request in flight, acknowledge in flight, idle
        for (int delay = 0; delay < 16; delay = delay + 2) begin
            ring_auto = 1'b1;
            wait_request_toggle();
            ring_auto = 1'b0;
            line_cycles(delay, 4);
            ring_reset_hold = RING_RESET_CYCLES;
            line_cycles(60, 4);
            verdict(snapshot_ack === 1'b0 && snapshot_request === 1'b0,
                    $sformatf("handshake not cleared by a ring reset %0d cycles after a request", delay));
            line_cycles(20, 4);
        end
        ring_auto = 1'b1;
        wait_ack_toggle();
        ring_auto = 1'b0;
        ack_before_reset = snapshot_ack;
        ring_reset_hold = RING_RESET_CYCLES;
        line_cycles(8, 4);
        verdict(snapshot_ack_held === ack_before_reset, "held acknowledge lost its level in a ring reset");
        line_cycles(72, 4);
        verdict(snapshot_ack === 1'b0, "acknowledge not cleared by a ring reset after it toggled");

        // Both resets together, then requests again
        ring_auto = 1'b1;
        wait_request_toggle();
        ring_reset_hold = RING_RESET_CYCLES;
        line_reset(LINE_RESET_CYCLES);
        line_cycles(400, 6);
        ring_auto = 1'b0;
        line_cycles(60, 6);

        verdict(ack_errors == 0, $sformatf("%0d acknowledge mismatches in %0d cycles", ack_errors, compared_cycles));
        verdict(held_errors == 0, $sformatf("%0d held acknowledge mismatches in %0d cycles", held_errors,
                                            compared_cycles));
        verdict(copy_errors == 0, $sformatf("%0d snapshot mismatches in %0d cycles", copy_errors, compared_cycles));
        verdict(ring_completions > 200, $sformatf("only %0d handshakes completed", ring_completions));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "counters unit test failed");
        $finish;
    end

    // watchdog
    initial begin
        #200000;
        $fatal(1, "counters unit test timed out");
    end

endmodule
