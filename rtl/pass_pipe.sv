// Front-end pass-through pipeline

module pass_pipe (
  input  logic         pass_clk,
  input  logic         pass_rst_n,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data
);

  logic         mid_valid;
  logic [127:0] mid_data;
  logic         first_clk;
  logic         second_clk;

  always_ff @(posedge pass_clk or negedge pass_rst_n) begin
    if (!pass_rst_n) begin
      mid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      mid_valid <= in_valid;
      out_valid <= mid_valid;
    end
  end

  // Load each data stage only with a valid beat
  clock_gate first_gate (
    .clk         (pass_clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .gclk        (first_clk)
  );

  clock_gate second_gate (
    .clk         (pass_clk),
    .enable      (mid_valid),
    .test_enable (test_mode),
    .gclk        (second_clk)
  );

  always_ff @(posedge first_clk) begin
    mid_data <= in_data;
  end

  always_ff @(posedge second_clk) begin
    out_data <= mid_data;
  end

endmodule
