// Delay buffer unit test: exact delay at several depths, flags after resets
`timescale 1ns / 1ps

module cw_delay_tb;

    localparam CYCLES = 2400;
    localparam DEPTHS = 5;

    reg          clk;
    reg          rst_n;
    reg          test_enable;
    reg  [1:0]   line_phase;
    reg  [279:0] beat_in;
    reg  [5:0]   flags_in;

    wire [279:0] beat_out [0:DEPTHS-1];
    wire [5:0]   flags_out [0:DEPTHS-1];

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
                .flags_out   (flags_out[d])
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
            flags_in = 6'($urandom);
            beat_history[cycle] = beat_in;
            flags_history[cycle] = flags_in;
        end
    endtask

    integer index;

    initial begin
        for (index = 0; index < DEPTHS; index = index + 1) begin
            beat_errors[index] = 0;
            flag_errors[index] = 0;
            zero_checks[index] = 0;
            exact_checks[index] = 0;
        end
        cycle = 0;
        release_cycle = 1;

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

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "cw_delay unit test failed");
        $finish;
    end

endmodule
