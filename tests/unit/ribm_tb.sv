// Solver unit test against vectors from the reference model
`timescale 1ns / 1ps

module ribm_tb;

    localparam MAX_VECTORS = 1024;
    localparam LATENCY = 32;

    reg          clk;
    reg          rst_n;
    reg          test_enable;
    reg          start;
    reg  [299:0] syndromes;
    wire         done;
    wire [159:0] lambda;
    wire [149:0] omega;

    ribm dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .start       (start),
        .syndromes   (syndromes),
        .done        (done),
        .lambda      (lambda),
        .omega       (omega)
    );

    initial begin
        clk = 1'b0;
        rst_n = 1'b0;
        test_enable = 1'b0;
        start = 1'b0;
        syndromes = 300'd0;
    end

    always #0.3294 clk = ~clk;

    // Vectors
    reg [299:0] table_words [0:3*MAX_VECTORS-1];
    integer     vector_count;
    integer     passed = 0;
    integer     failed = 0;

    // Held outputs and one-cycle done
    reg         holding;
    reg [159:0] held_lambda;
    reg [149:0] held_omega;
    reg         done_previous;
    integer     hold_errors;
    integer     pulse_errors;

    initial begin
        holding = 1'b0;
        done_previous = 1'b0;
        hold_errors = 0;
        pulse_errors = 0;
    end

    always @(posedge clk) begin
        if (done && done_previous)
            pulse_errors <= pulse_errors + 1;
        done_previous <= done;
        if (holding && !done && (lambda !== held_lambda || omega !== held_omega))
            hold_errors <= hold_errors + 1;
    end

    // Garbage on the syndrome bus outside start
    function automatic [299:0] random_syndromes();
        reg [319:0] bits;
        bits = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        random_syndromes = bits[299:0] ^ {280'd0, bits[319:300]};
    endfunction

    task automatic idle_cycles(input integer count);
        integer c;
        for (c = 0; c < count; c = c + 1) begin
            @(negedge clk);
            syndromes = random_syndromes();
        end
    endtask

    // Start one vector, wait for done and compare; returns the cycles used
    task automatic run_vector(input integer index, input integer gap);
        reg [299:0] expected_syndromes;
        reg [159:0] expected_lambda;
        reg [149:0] expected_omega;
        integer     cycles;
        integer     holds_before;
        begin
            expected_syndromes = table_words[3*index];
            expected_lambda = table_words[3*index+1][159:0];
            expected_omega = table_words[3*index+2][149:0];
            holds_before = hold_errors;

            @(negedge clk);
            start = 1'b1;
            syndromes = expected_syndromes;
            @(negedge clk);
            start = 1'b0;
            cycles = 1;
            while (!done && cycles < 40) begin
                syndromes = random_syndromes();
                @(negedge clk);
                cycles = cycles + 1;
            end

            if (done && cycles == LATENCY && lambda === expected_lambda && omega === expected_omega
                && hold_errors == holds_before) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL vector %0d: done after %0d cycles, held %0d", index, cycles, hold_errors - holds_before);
                $display("  lambda %h expected %h", lambda, expected_lambda);
                $display("  omega  %h expected %h", omega, expected_omega);
            end
            held_lambda = expected_lambda;
            held_omega = expected_omega;
            holding = 1'b1;
            idle_cycles(gap - cycles - 1);
        end
    endtask

    integer index;
    integer cycles;
    integer spurious;

    initial begin
        for (index = 0; index < 3 * MAX_VECTORS; index = index + 1)
            table_words[index] = {300{1'b1}};
        $readmemh("tests/cases/ribm_vectors.hex", table_words);
        vector_count = 0;
        while (vector_count < MAX_VECTORS && table_words[3*vector_count+1][299:160] == 140'd0)
            vector_count = vector_count + 1;
        if (vector_count < 100) begin
            $display("FAIL: only %0d vectors read", vector_count);
            failed = failed + 1;
        end

        idle_cycles(3);
        rst_n = 1'b1;
        idle_cycles(2);

        // Starts at the minimum spacing, then with random gaps
        for (index = 0; index < vector_count; index = index + 1)
            run_vector(index, (index < vector_count / 2) ? 38 : 38 + $urandom_range(0, 9));

        // Reset in mid-solve: no done follows, and the next codeword is solved
        @(negedge clk);
        start = 1'b1;
        syndromes = table_words[3];
        @(negedge clk);
        start = 1'b0;
        idle_cycles(12);
        rst_n = 1'b0;
        idle_cycles(2);
        rst_n = 1'b1;
        spurious = 0;
        for (cycles = 0; cycles < 40; cycles = cycles + 1) begin
            @(negedge clk);
            if (done)
                spurious = spurious + 1;
        end
        if (spurious == 0) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL: done after a reset in mid-solve");
        end
        holding = 1'b0;
        run_vector(vector_count - 1, 38);
        run_vector(1, 38);

        if (pulse_errors != 0) begin
            failed = failed + 1;
            $display("FAIL: done held for more than one cycle %0d times", pulse_errors);
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "ribm unit test failed");
        $finish;
    end

endmodule
