// Chien and Forney unit test: solver results from the reference model, and every
// delayed slice checked against the model's corrections
`timescale 1ns / 1ps

module chien_forney_tb;

    localparam MAX_CODEWORDS = 64;
    localparam SOLVER_LATENCY = 41;
    localparam FIRST_START = 60;

    reg          clk;
    reg          rst_n;
    reg          test_enable;
    reg          solver_done;
    reg          solver_bank;
    reg  [159:0] lambda;
    reg  [149:0] omega;
    reg          release_boundary;
    reg  [2:0]   release_half;
    wire [139:0] error_slice;
    wire         release_first;
    wire         release_uncorrectable;
    wire [3:0]   release_count;

    chien_forney dut (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_enable           (test_enable),
        .solver_done           (solver_done),
        .solver_bank           (solver_bank),
        .lambda                (lambda),
        .omega                 (omega),
        .release_boundary      (release_boundary),
        .release_half          (release_half),
        .error_slice           (error_slice),
        .release_first         (release_first),
        .release_uncorrectable (release_uncorrectable),
        .release_count         (release_count)
    );

    initial clk = 1'b0;
    always #0.3294 clk = ~clk;

    // Vectors: line 0 is the partial codeword ahead of the first boundary
    reg [159:0] solver_words [0:4*MAX_CODEWORDS];
    reg [319:0] expected_words [0:3*MAX_CODEWORDS-1];
    integer     codewords;
    integer     delay;

    // Stream layout: codeword i (line i+1) starts at cycle start_cycle[i]
    integer start_cycle [0:MAX_CODEWORDS];
    integer start_half [0:MAX_CODEWORDS];

    integer cycle = 0;
    integer passed = 0;
    integer failed = 0;
    integer index;

    task automatic check(input bit condition, input string message);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            if (failed < 20)
                $display("FAIL cycle %0d: %s", cycle, message);
        end
    endtask

    // Error value of codeword i at position, 0 where none
    function automatic [9:0] error_at(input integer word, input integer position);
        reg [319:0] entries;
        integer     slot;
        begin
            error_at = 10'd0;
            entries = expected_words[3*(word+1)+2];
            for (slot = 0; slot < 15; slot = slot + 1) begin
                if (entries[21*slot+20] && entries[21*slot+10+:10] == position[9:0])
                    error_at = entries[21*slot+:10];
            end
        end
    endfunction

    // Expected error slice of the delayed slice at this cycle
    function automatic [139:0] expected_slice(input integer now);
        integer word;
        integer lane;
        integer position;
        begin
            expected_slice = 140'd0;
            for (word = 0; word < codewords - 1; word = word + 1) begin
                for (lane = 0; lane < 14; lane = lane + 1) begin
                    position = 14 * (now - start_cycle[word] - delay) + lane - 2 * start_half[word];
                    if (now >= start_cycle[word] + delay && position >= 0 && position < 544)
                        expected_slice[10*lane+:10] = expected_slice[10*lane+:10] | error_at(word, position);
                end
            end
        end
    endfunction

    // Drive the solver results and the delayed boundaries by cycle
    always @(negedge clk) begin
        solver_done = 1'b0;
        release_boundary = 1'b0;
        // Line i holds the codeword that ends at start i
        for (index = 0; index <= codewords; index = index + 1) begin
            if (cycle == start_cycle[index] + SOLVER_LATENCY) begin
                solver_done = 1'b1;
                solver_bank = index % 2;
                lambda = solver_words[4*index+3];
                omega = solver_words[4*index+4][149:0];
            end
        end
        for (index = 0; index < codewords - 1; index = index + 1) begin
            if (cycle == start_cycle[index] + delay) begin
                release_boundary = 1'b1;
                release_half = start_half[index];
            end
        end
    end

    // Check the outputs of the previous cycle's delayed slice
    reg [139:0] due_slice;
    reg         due_first;
    reg         due_uncorrectable;
    reg [3:0]   due_count;
    reg         checking = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (checking) begin
            check(error_slice === due_slice,
                  $sformatf("error slice %h, expected %h", error_slice, due_slice));
            check(release_first === due_first, "release_first");
            if (due_first) begin
                check(release_uncorrectable === due_uncorrectable, "release_uncorrectable");
                check(release_count === due_count, $sformatf("release_count %0d, expected %0d", release_count, due_count));
            end
        end
        checking <= (cycle >= start_cycle[0] + delay) && (cycle < start_cycle[codewords-1] + delay);
        due_slice <= expected_slice(cycle);
        due_first <= 1'b0;
        for (index = 0; index < codewords - 1; index = index + 1) begin
            if (cycle == start_cycle[index] + delay) begin
                due_first <= 1'b1;
                due_uncorrectable <= expected_words[3*(index+1)][0];
                due_count <= expected_words[3*(index+1)+1][3:0];
            end
        end
    end

    // Root queue peak; the vectors reach the worst case of 11 entries
    integer queue_peak = 0;

    always @(posedge clk) begin
        if (dut.queue_used > queue_peak)
            queue_peak = dut.queue_used;
    end

    initial begin
        if (!$value$plusargs("delay=%d", delay))
            delay = 120;
        $readmemh("tests/cases/chien_solver.hex", solver_words);
        $readmemh("tests/cases/chien_expected.hex", expected_words);
        codewords = solver_words[0][31:0] - 1;

        // Codeword i starts where codeword i - 1 ends
        start_cycle[0] = FIRST_START;
        for (index = 0; index < codewords; index = index + 1) begin
            start_half[index] = solver_words[4*(index+1)+1][2:0];
            start_cycle[index+1] = start_cycle[index] + solver_words[4*(index+1)+2];
        end

        rst_n = 1'b0;
        test_enable = 1'b0;
        solver_done = 1'b0;
        solver_bank = 1'b0;
        release_boundary = 1'b0;
        release_half = 3'd0;
        lambda = 160'd0;
        omega = 150'd0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        wait (cycle > start_cycle[codewords-1] + delay + 4);
        $display("delay %0d, %0d codewords, root queue peak %0d", delay, codewords - 1, queue_peak);
        check(queue_peak == 11, $sformatf("root queue peak %0d, expected 11", queue_peak));
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "chien_forney_tb failed");
        $finish;
    end

endmodule
