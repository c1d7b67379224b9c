// Top of the bench: the testbench and the checks that watch its ports
module icu_bench;

  icu_tb tb ();

  icu_east_idle east_idle (
    .clk            (tb.clk),
    .rst_n          (tb.rst_n),
    .out_valid      (tb.out_valid),
    .out_slot_start (tb.out_slot_start)
  );

endmodule
