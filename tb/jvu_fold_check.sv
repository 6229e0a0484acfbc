module jvu_fold_check (
  input logic       clock,
  input logic       reset,
  input logic       fold_first,
  input logic [2:0] partial_full
);

  // judged from the end of a reset of eight edges, which random start values cannot fake
  int reset_edges = 0;
  bit armed = 0;

  // with two lanes a lane takes elements l and l+2 of every row, into partials 0 and 1, so neither is empty when
  // the first fold starts, and right_full there is 1 whether or not it is read from partial_full
  always @(posedge clock) begin
    if (jvu_pkg::FP_LANES == 2 && armed && !reset && fold_first)
      assert (partial_full[1:0] == 2'b11)
        else jvu_tb_pkg::error($sformatf("%m: first fold with partials full 0x%0h at two lanes", partial_full));
    reset_edges = reset ? reset_edges + 1 : 0;
    if (reset_edges >= 8)
      armed = 1;
  end

endmodule

// bound outside the sign-off's bench, which may not look inside the design; tb/fold_check.sh adds this file
bind jvu_fp_lane jvu_fold_check u_fold_check (
  .clock(clock),
  .reset(reset),
  .fold_first(fold_first),
  .partial_full(partial_full)
);
