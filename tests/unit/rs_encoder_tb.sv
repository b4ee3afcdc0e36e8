// Encoder unit test against streams from the reference model
`timescale 1ns / 1ps

module rs_encoder_tb;

    localparam MAX_SLICES = 2048;
    localparam LATENCY = 4;

    reg clk;
    reg rst_n;
    reg test_enable;

    // Stimulus of both codewords
    reg [287:0] words_a [0:MAX_SLICES-1];
    reg [287:0] words_b [0:MAX_SLICES-1];

    reg  [139:0] slice_a;
    reg  [139:0] slice_b;
    reg          boundary;
    reg  [2:0]   start_half;
    reg          am_pair;
    wire [139:0] out_a;
    wire [139:0] out_b;

    rs_encoder #(.CODEWORD(0)) dut_a (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .slice_in    (slice_a),
        .boundary    (boundary),
        .start_half  (start_half),
        .am_pair     (am_pair),
        .slice_out   (out_a)
    );

    rs_encoder #(.CODEWORD(1)) dut_b (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .slice_in    (slice_b),
        .boundary    (boundary),
        .start_half  (start_half),
        .am_pair     (am_pair),
        .slice_out   (out_b)
    );

    always #0.3294 clk = ~clk;

    integer slice_count;
    integer index;
    integer passed = 0;
    integer failed = 0;
    integer parity_slices = 0;
    integer reported = 0;

    initial begin
        clk = 1'b0;
        rst_n = 1'b0;
        test_enable = 1'b0;
        slice_a = 140'd0;
        slice_b = 140'd0;
        boundary = 1'b0;
        start_half = 3'd0;
        am_pair = 1'b0;
        for (index = 0; index < MAX_SLICES; index = index + 1) begin
            words_a[index] = {288{1'b1}};
            words_b[index] = {288{1'b1}};
        end
        $readmemh("tests/cases/encoder_a.hex", words_a);
        $readmemh("tests/cases/encoder_b.hex", words_b);
        slice_count = 0;
        while (slice_count < MAX_SLICES && words_a[slice_count][287:285] == 3'd0) begin
            slice_count = slice_count + 1;
        end
        if (slice_count < 100) begin
            $display("FAIL: only %0d slices read", slice_count);
            $fatal(1);
        end
    end

    // Reset, then one slice a cycle, checked four cycles later
    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle == 8) begin
            rst_n <= 1'b1;
        end
        if (cycle >= 10 && cycle - 10 < slice_count) begin
            slice_a <= words_a[cycle - 10][144:5];
            slice_b <= words_b[cycle - 10][144:5];
            boundary <= words_a[cycle - 10][0];
            start_half <= words_a[cycle - 10][3:1];
            am_pair <= words_a[cycle - 10][4];
        end else begin
            slice_a <= 140'd0;
            slice_b <= 140'd0;
            boundary <= 1'b0;
            start_half <= 3'd0;
            am_pair <= 1'b0;
        end
    end

    integer position;
    integer slice_index;

    always @(negedge clk) begin
        slice_index = cycle - 11 - LATENCY;
        if (slice_index >= 0 && slice_index < slice_count) begin
            if (words_a[slice_index][284:145] != words_a[slice_index][144:5]) begin
                parity_slices = parity_slices + 1;
            end
            if (words_b[slice_index][284:145] != words_b[slice_index][144:5]) begin
                parity_slices = parity_slices + 1;
            end
            if (out_a === words_a[slice_index][284:145]) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (reported < 8) begin
                    reported = reported + 1;
                    for (position = 0; position < 14; position = position + 1) begin
                        if (out_a[10*position +: 10] !== words_a[slice_index][145 + 10*position +: 10]) begin
                            $display("A slice %0d symbol %0d: got %h, expected %h", slice_index, position,
                                     out_a[10*position +: 10], words_a[slice_index][145 + 10*position +: 10]);
                        end
                    end
                end
            end
            if (out_b === words_b[slice_index][284:145]) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (reported < 8) begin
                    reported = reported + 1;
                    for (position = 0; position < 14; position = position + 1) begin
                        if (out_b[10*position +: 10] !== words_b[slice_index][145 + 10*position +: 10]) begin
                            $display("B slice %0d symbol %0d: got %h, expected %h", slice_index, position,
                                     out_b[10*position +: 10], words_b[slice_index][145 + 10*position +: 10]);
                        end
                    end
                end
            end
        end
        if (slice_index == slice_count) begin
            $display("%0d slices a codeword, %0d of them with parity", slice_count, parity_slices);
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0 || parity_slices < 100) begin
                $fatal(1);
            end
            $finish;
        end
    end

endmodule
