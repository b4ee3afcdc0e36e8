// Delay buffer unit test: exact delay at several depths, flags after resets, and the cut
// bit of each pair on pair traffic with lock losses and restarts
`timescale 1ns / 1ps

module cw_delay_tb;

    localparam CYCLES = 6400;
    localparam DEPTHS = 5;
    localparam FIRST_PAIR_DEPTH = 2;

    reg          clk;
    reg          rst_n;
    reg          test_enable;
    reg  [1:0]   line_phase;
    reg  [279:0] beat_in;
    reg  [5:0]   flags_in;

    wire [279:0] beat_out [0:DEPTHS-1];
    wire [5:0]   flags_out [0:DEPTHS-1];
    wire         pair_cut [0:DEPTHS-1];

    function automatic integer depth_of(input integer index);
        case (index)
            0: depth_of = 4;
            1: depth_of = 8;
            2: depth_of = 64;
            3: depth_of = 116;
            default: depth_of = 124;
        endcase
    endfunction

    genvar d;
    generate
        for (d = 0; d < DEPTHS; d = d + 1) begin : g_dut
            cw_delay #(.DELAY(depth_of(d))) dut (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .line_phase  (line_phase),
                .beat_in     (beat_in),
                .flags_in    (flags_in),
                .beat_out    (beat_out[d]),
                .flags_out   (flags_out[d]),
                .pair_cut    (pair_cut[d])
            );
        end
    endgenerate

    initial begin
        clk = 1'b0;
        rst_n = 1'b0;
        test_enable = 1'b0;
        line_phase = 2'd0;
        beat_in = 280'd0;
        flags_in = 6'd0;
    end

    always #0.3294 clk = ~clk;

    // Stimulus history by cycle
    reg [279:0] beat_history [0:CYCLES-1];
    reg [5:0]   flags_history [0:CYCLES-1];
    integer     release_cycle;
    integer     cycle;
    integer     passed = 0;
    integer     failed = 0;
    integer     beat_errors [0:DEPTHS-1];
    integer     flag_errors [0:DEPTHS-1];
    integer     zero_checks [0:DEPTHS-1];
    integer     exact_checks [0:DEPTHS-1];
    integer     cut_errors [0:DEPTHS-1];
    integer     cut_checks [0:DEPTHS-1];
    integer     cuts_seen [0:DEPTHS-1];

    // Pair traffic: planned flags by cycle, and for each start beat whether its pair has an
    // unaligned beat before the next start beat
    reg [5:0]   planned_flags [0:CYCLES-1];
    reg         planned_cut [0:CYCLES-1];
    reg         pair_traffic;

    function automatic [279:0] random_beat();
        integer w;
        for (w = 0; w < 8; w = w + 1)
            random_beat[32*w +: 32] = $urandom;
        random_beat[279:256] = 24'($urandom);
    endfunction

    // The flags seen at the output of a buffer of the given depth in this cycle
    task automatic check_outputs(input integer now);
        integer index;
        integer depth;
        integer source;
        for (index = 0; index < DEPTHS; index = index + 1) begin
            depth = depth_of(index);
            source = now - depth;
            if (source >= release_cycle) begin
                exact_checks[index] = exact_checks[index] + 1;
                if (beat_out[index] !== beat_history[source])
                    beat_errors[index] = beat_errors[index] + 1;
                if (flags_out[index] !== flags_history[source])
                    flag_errors[index] = flag_errors[index] + 1;
                if (pair_traffic && index >= FIRST_PAIR_DEPTH && flags_history[source][3]) begin
                    cut_checks[index] = cut_checks[index] + 1;
                    if (planned_cut[source] && flags_history[source][5])
                        cuts_seen[index] = cuts_seen[index] + 1;
                    if (pair_cut[index] !== planned_cut[source]) begin
                        cut_errors[index] = cut_errors[index] + 1;
                        if (cut_errors[index] < 5)
                            $display("DELAY %0d, cycle %0d: cut bit %b for the pair of cycle %0d, expected %b",
                                     depth, now, pair_cut[index], source, planned_cut[source]);
                    end
                end
            end else begin
                zero_checks[index] = zero_checks[index] + 1;
                if (flags_out[index] !== 6'd0)
                    flag_errors[index] = flag_errors[index] + 1;
            end
        end
    endtask

    task automatic run_cycles(input integer count, input integer reset_low);
        integer c;
        for (c = 0; c < count; c = c + 1) begin
            // outputs now belong to the cycle after the last stimulus
            @(negedge clk);
            cycle = cycle + 1;
            check_outputs(cycle);
            line_phase = cycle[1:0];
            rst_n = (reset_low == 0);
            if (reset_low != 0)
                release_cycle = cycle + 1;
            beat_in = random_beat();
            flags_in = pair_traffic ? planned_flags[cycle] : 6'($urandom);
            beat_history[cycle] = beat_in;
            flags_history[cycle] = flags_in;
        end
    endtask

    // Plans pair traffic from cycle first on. Lock is lost at a chosen point of a pair and
    // regained with a new pair some beats later, as the receive side does it, and never
    // sooner than eight pairs after the last restart, since lock needs a marker and markers
    // are at least eight pairs apart. One point of the list restarts one beat after a
    // regular start, which leaves a one-beat pair and the most complete pairs waiting.
    task automatic plan_pairs(input integer first, input integer count);
        integer c;
        integer next_start;
        integer pair_beat;
        integer loss_count;
        integer drop_cycle;
        integer restart_cycle;
        integer restart_offset;
        integer pair_number;
        integer loss_point;
        integer last_restart;
        reg     aligned;
        next_start = 28 * first + 8;
        pair_beat = -1;
        pair_number = 0;
        loss_count = 0;
        drop_cycle = CYCLES;
        restart_cycle = CYCLES;
        restart_offset = 0;
        last_restart = first;
        aligned = 1'b1;
        for (c = first; c < first + count && c < CYCLES; c = c + 1) begin
            planned_cut[c] = 1'b0;
            if (c == restart_cycle) begin
                aligned = 1'b1;
                next_start = 28 * c + 4 * restart_offset;
                restart_cycle = CYCLES;
                last_restart = c;
            end
            if (c == drop_cycle) begin
                aligned = 1'b0;
                drop_cycle = CYCLES;
            end
            planned_flags[c] = {aligned, 5'd0};
            if (next_start < 28 * c + 28) begin
                planned_flags[c] = {aligned, 1'($urandom), 1'b1, 3'((next_start - 28 * c) / 4)};
                pair_beat = c;
                pair_number = pair_number + 1;
                next_start = next_start + 1088;
                // every second pair loses lock at the next point of the list
                if (pair_number % 2 == 0 && aligned) begin
                    loss_point = loss_count % 7;
                    case (loss_point)
                        0: drop_cycle = c + 1;
                        1: drop_cycle = (next_start - 1088 + 1004) / 28;
                        2: drop_cycle = next_start / 28 - 1;
                        3: drop_cycle = next_start / 28;
                        4: drop_cycle = (next_start - 1088 + 500) / 28;
                        5: drop_cycle = c;
                        default: drop_cycle = next_start / 28 + 20;
                    endcase
                    restart_cycle = drop_cycle + 20 + 4 * loss_point;
                    restart_offset = loss_count % 7;
                    if (loss_point == 6)
                        restart_cycle = next_start / 28 + 1;
                    while (restart_cycle < last_restart + 8 * 39)
                        restart_cycle = restart_cycle + 39;
                    loss_count = loss_count + 1;
                end
            end
            if (!aligned && pair_beat >= 0)
                planned_cut[pair_beat] = 1'b1;
        end
    endtask

    integer index;

    initial begin
        for (index = 0; index < DEPTHS; index = index + 1) begin
            beat_errors[index] = 0;
            flag_errors[index] = 0;
            zero_checks[index] = 0;
            exact_checks[index] = 0;
            cut_errors[index] = 0;
            cut_checks[index] = 0;
            cuts_seen[index] = 0;
        end
        cycle = 0;
        release_cycle = 1;
        pair_traffic = 1'b0;

        // Power-up reset, then traffic long enough to fill every line
        run_cycles(6, 1);
        run_cycles(400, 0);

        // Resets in mid-traffic, released in each of the four phases
        run_cycles(64, 1);
        run_cycles(300, 0);
        run_cycles(65, 1);
        run_cycles(300, 0);
        run_cycles(66, 1);
        run_cycles(300, 0);
        run_cycles(67, 1);
        run_cycles(300, 0);

        // Short resets back to back
        run_cycles(2, 1);
        run_cycles(3, 0);
        run_cycles(2, 1);
        run_cycles(300, 0);

        // Pair traffic after a reset
        run_cycles(4, 1);
        plan_pairs(cycle + 1, CYCLES - cycle - 1);
        pair_traffic = 1'b1;
        run_cycles(CYCLES - cycle - 1, 0);

        for (index = 0; index < DEPTHS; index = index + 1) begin
            if (beat_errors[index] == 0 && flag_errors[index] == 0 && exact_checks[index] > 1000
                    && zero_checks[index] > 4 * depth_of(index)) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL: DELAY %0d: %0d beat and %0d flag mismatches in %0d exact and %0d masked cycles",
                         depth_of(index), beat_errors[index], flag_errors[index], exact_checks[index],
                         zero_checks[index]);
            end
        end

        for (index = FIRST_PAIR_DEPTH; index < DEPTHS; index = index + 1) begin
            $display("DELAY %0d: %0d pairs, %0d of them cut after an aligned start", depth_of(index), cut_checks[index],
                     cuts_seen[index]);
            if (cut_errors[index] == 0 && cut_checks[index] > 30 && cuts_seen[index] > 8) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL: DELAY %0d: %0d of %0d cut bits wrong", depth_of(index), cut_errors[index],
                         cut_checks[index]);
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "cw_delay unit test failed");
        $finish;
    end

endmodule
