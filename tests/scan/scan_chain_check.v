// Scan chain check

module scan_chain_check #(
    parameter INDEX = 0,
    parameter CYCLES = 1024
) (
    input  wire clk,
    input  wire scan_out,
    output reg  scan_in,
    output reg  done,
    output reg  passed
);

    reg sent [0:CYCLES];
    reg seen [0:CYCLES-1];
    reg [31:0] pattern;
    reg [8*16-1:0] key;
    integer expected;
    integer cycle;
    integer errors;
    integer measured;
    integer length;
    integer k;
    reg aligned;

    initial begin
        done = 1'b0;
        passed = 1'b0;
        expected = 0;

        // Take the length that stitching reported
        $sformat(key, "chain%0d=%%d", INDEX);
        if (!$value$plusargs(key, expected)) begin
            $display("scan: chain %0d has no expected length", INDEX);
        end

        // Shift a pseudo-random pattern in on the falling edge and read the chain there
        pattern = 32'h1234_5678 ^ (INDEX * 32'h9E37_79B9);
        if (pattern == 32'd0) begin
            pattern = 32'd1;
        end
        scan_in = pattern[0];
        sent[0] = pattern[0];
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            seen[cycle] = scan_out;
            pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
            scan_in = pattern[0];
            sent[cycle + 1] = pattern[0];
        end

        // Compare each bit out with the bit shifted in a chain length before
        errors = 0;
        if (expected < 1 || expected >= CYCLES) begin
            errors = 1;
        end else begin
            for (k = expected - 1; k < CYCLES; k = k + 1) begin
                if (seen[k] !== sent[k - expected + 1]) begin
                    errors = errors + 1;
                end
            end
        end

        // Find the length that the chain shows, if any
        measured = 0;
        for (length = 1; length < CYCLES - 64 && measured == 0; length = length + 1) begin
            aligned = 1'b1;
            for (k = length - 1; k < CYCLES; k = k + 1) begin
                if (seen[k] !== sent[k - length + 1]) begin
                    aligned = 1'b0;
                end
            end
            if (aligned) begin
                measured = length;
            end
        end

        passed = (errors == 0 && measured == expected);
        if (passed) begin
            $display("scan: chain %0d passes %0d bits through %0d flops", INDEX, CYCLES - expected + 1, expected);
        end else if (measured > 0) begin
            $display("scan: chain %0d FAIL, %0d flops in the pattern, %0d expected", INDEX, measured, expected);
        end else begin
            $display("scan: chain %0d FAIL, %0d of %0d bits differ, no chain length passes the pattern",
                     INDEX, errors, CYCLES - expected + 1);
        end
        done = 1'b1;
    end

endmodule
