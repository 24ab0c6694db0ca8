// Scan check summary

module scan_summary #(
    parameter CHAINS = 8
) (
    input wire [CHAINS-1:0] done,
    input wire [CHAINS-1:0] passed
);

    integer c;
    integer count;

    // Count the chains once every check is done
    initial begin
        wait (&done);
        count = 0;
        for (c = 0; c < CHAINS; c = c + 1) begin
            count = count + passed[c];
        end
        $display("scan shift: %0d passed, %0d failed", count, CHAINS - count);
        if (count != CHAINS) begin
            $fatal(1, "scan shift failed");
        end
        $finish;
    end

endmodule
