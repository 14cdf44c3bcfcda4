// CORDIC mutant 6 equivalence

module cordic_vector_m6_check (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [23:0] in_x,
  input  logic signed [23:0] in_y,
  input  logic               in_half,
  input  logic [33:0]        in_tag
);

  localparam int TAG_WIDTH = 34;
  localparam int STAGES = 14;

  logic                 out_valid_original;
  logic [24:0]          out_x_original;
  logic [15:0]          out_z_original;
  logic [TAG_WIDTH-1:0] out_tag_original;
  logic                 out_valid_mutant;
  logic [24:0]          out_x_mutant;
  logic [15:0]          out_z_mutant;
  logic [TAG_WIDTH-1:0] out_tag_mutant;

  cordic_vector #(
    .TAG_WIDTH (TAG_WIDTH)
  ) original (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_half   (in_half),
    .in_tag    (in_tag),
    .out_valid (out_valid_original),
    .out_x     (out_x_original),
    .out_z     (out_z_original),
    .out_tag   (out_tag_original)
  );

  cordic_vector_mutant #(
    .TAG_WIDTH (TAG_WIDTH)
  ) mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_half   (in_half),
    .in_tag    (in_tag),
    .out_valid (out_valid_mutant),
    .out_x     (out_x_mutant),
    .out_z     (out_z_mutant),
    .out_tag   (out_tag_mutant)
  );

  // Mark the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  // Compare the stage registers
  // The x, y, angle and tag registers have no reset. Both copies start them
  // equal, as two builds of one module with the same registers would.
  for (genvar i = 1; i <= STAGES; i++) begin : stage
    logic same;

    assign same = original.x[i] == mutant.x[i] && original.y[i] == mutant.y[i]
        && original.z[i] == mutant.z[i] && original.tag[i] == mutant.tag[i]
        && original.valid[i] == mutant.valid[i];

    always_comb begin
      if (first)
        assume (same);
      assert (same);
    end
  end

  // Compare the outputs
  always_comb begin
    assert (out_valid_mutant == out_valid_original);
    assert (out_x_mutant == out_x_original);
    assert (out_z_mutant == out_z_original);
    assert (out_tag_mutant == out_tag_original);
  end

endmodule
