// Bench size probe

module bench_size;

  // Print the bench's own sizing, then stop before the bench runs
  initial begin
    $display("bench size: %0d pairs, truth records of %0d words", cpg_top_tb.PAIRS, cpg_top_tb.RECORD_LENGTH);
    $finish;
  end

endmodule
