// Synchronizer mutant 15 equivalence

module cdc_sync_m15_check (
  input wire clk,
  input wire rst_n,
  input wire in
);

  wire out_original;
  wire out_mutant;

  cdc_sync original (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (in),
    .out   (out_original)
  );

  cdc_sync_mutant mutant (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (in),
    .out   (out_mutant)
  );

  // Start in reset
  initial assume (!rst_n);

  // Find clock edges held inside reset
  // An edge counts only when reset was already low in the step before it,
  // because a flop takes the data of that step at the edge.
  reg  past_clk = 1'b1;
  reg  past_rst_n = 1'b1;
  reg  edge_in_reset = 1'b0;
  wire clk_rise = clk && !past_clk;

  always @($global_clock) begin
    past_clk <= clk;
    past_rst_n <= rst_n;
    if (rst_n)
      edge_in_reset <= 1'b0;
    else if (clk_rise && !past_rst_n)
      edge_in_reset <= 1'b1;
  end

  // Release reset only after such an edge
  // In functional mode the core reset synchronizer keeps rst_n low across
  // two core_clk edges after core_rst_n rises, and this needs one.
  always @*
    if (rst_n && !past_rst_n)
      assume (edge_in_reset);

  // Compare the outputs out of reset and after the first edge inside it
  always @*
    if (rst_n || edge_in_reset)
      assert (out_mutant == out_original);

endmodule
