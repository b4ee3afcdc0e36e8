// Syndrome unit test against a slice stream from the reference model
`timescale 1ns / 1ps

module syndrome_tb;

    localparam LATENCY = 9;
    localparam MAX_SLICES = 2048;
    localparam MAX_CODEWORDS = 64;
    localparam RESET_SLICE = 500;
    localparam RESET_CYCLES = 3;

    reg          clk;
    reg          rst_n;
    reg          test_enable;
    reg  [139:0] slice;
    reg          boundary;
    reg  [2:0]   start_half;
    wire         done;
    wire [299:0] syndromes;

    syndrome dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .slice       (slice),
        .boundary    (boundary),
        .start_half  (start_half),
        .done        (done),
        .syndromes   (syndromes)
    );

    initial clk = 1'b0;
    always #0.3294 clk = ~clk;

    // Vectors
    reg [143:0] stream [0:MAX_SLICES];
    reg [299:0] expected [0:MAX_CODEWORDS-1];
    integer     slice_count;

    // Expected done times and codeword numbers; -1 marks a partial codeword
    integer due_cycle [0:MAX_CODEWORDS-1];
    integer due_word [0:MAX_CODEWORDS-1];
    integer due_head = 0;
    integer due_tail = 0;

    integer cycle = 0;
    integer passed = 0;
    integer failed = 0;
    integer partial_seen = 0;
    integer word = -1;
    reg     tracking = 1'b0;
    integer index;

    task automatic check(input bit condition, input string message);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL cycle %0d: %s", cycle, message);
        end
    endtask

    // Output checker: every done at its due cycle, none elsewhere
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (done) begin
            if (due_head == due_tail || due_cycle[due_head] != cycle) begin
                check(1'b0, "done with no boundary due");
            end else begin
                if (due_word[due_head] >= 0) begin
                    check(syndromes === expected[due_word[due_head]],
                          $sformatf("codeword %0d syndromes %h, expected %h", due_word[due_head], syndromes, expected[due_word[due_head]]));
                end else begin
                    partial_seen = partial_seen + 1;
                end
                due_head = due_head + 1;
            end
        end else if (due_head != due_tail && due_cycle[due_head] < cycle) begin
            check(1'b0, $sformatf("no done for the boundary due at cycle %0d", due_cycle[due_head]));
            due_head = due_head + 1;
        end
    end

    initial begin
        $readmemh("tests/cases/syndrome_stream.hex", stream);
        $readmemh("tests/cases/syndrome_expected.hex", expected);
        slice_count = stream[0][31:0];
        rst_n = 1'b0;
        test_enable = 1'b0;
        slice = 140'd0;
        boundary = 1'b0;
        start_half = 3'd0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Stream, with a reset in mid-codeword
        for (index = 1; index <= slice_count; index = index + 1) begin
            @(negedge clk);
            if (index == RESET_SLICE)
                rst_n = 1'b0;
            if (index == RESET_SLICE + RESET_CYCLES) begin
                rst_n = 1'b1;
                tracking = 1'b0;
            end
            {boundary, start_half, slice} = stream[index];
            if (boundary)
                word = word + 1;
            if (boundary && rst_n) begin
                due_cycle[due_tail] = cycle + LATENCY;
                due_word[due_tail] = tracking ? word - 1 : -1;
                due_tail = due_tail + 1;
                tracking = 1'b1;
            end
        end
        @(negedge clk);
        boundary = 1'b0;
        repeat (LATENCY + 4) @(negedge clk);

        check(due_head == due_tail, "boundaries left without done");
        check(partial_seen == 2, $sformatf("%0d partial codewords, expected 2", partial_seen));
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "syndrome_tb failed");
        $finish;
    end

endmodule
