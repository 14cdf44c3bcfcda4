// Vectoring CORDIC

module cordic_vector #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic signed [23:0]   in_x,
  input  logic signed [23:0]   in_y,
  input  logic                 in_half,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic [24:0]          out_x,
  output logic [15:0]          out_z,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int STAGES = 14;

  function automatic logic [15:0] angle(input int step);
    case (step)
      0:       angle = 16'd8192;
      1:       angle = 16'd4836;
      2:       angle = 16'd2555;
      3:       angle = 16'd1297;
      4:       angle = 16'd651;
      5:       angle = 16'd326;
      6:       angle = 16'd163;
      7:       angle = 16'd81;
      8:       angle = 16'd41;
      9:       angle = 16'd20;
      10:      angle = 16'd10;
      11:      angle = 16'd5;
      12:      angle = 16'd3;
      default: angle = 16'd1;
    endcase
  endfunction

  // Low bits of the angle that every path through a stage gives alike,
  // because each step adds or subtracts the same multiple of their weight
  function automatic int fixed_bits(input int stage);
    logic [15:0] weight;
    fixed_bits = 15;
    for (int step = 0; step < stage; step++) begin
      weight = angle(step);
      for (int bit_index = 0; bit_index < 15; bit_index++) begin
        if (weight[bit_index]) begin
          if (bit_index + 1 < fixed_bits)
            fixed_bits = bit_index + 1;
          break;
        end
      end
    end
  endfunction

  function automatic logic [15:0] fixed_angle(input int stage);
    fixed_angle = 16'd0;
    for (int step = 0; step < stage; step++)
      fixed_angle = fixed_angle + angle(step);
  endfunction

  logic signed [24:0]     x     [STAGES + 1];
  logic signed [24:0]     y     [STAGES + 1];
  logic [15:0]            z     [STAGES + 1];
  logic [TAG_WIDTH-1:0]   tag   [STAGES + 1];
  logic [STAGES:0]        valid;

  assign x[0]     = 25'(in_x);
  assign y[0]     = 25'(in_y);
  assign z[0]     = {in_half, 15'd0};
  assign tag[0]   = in_tag;
  assign valid[0] = in_valid;

  // Rotate towards the x axis, one iteration a stage. The angle wraps at
  // 16 bits, which is all the phase needs. Its fixed low bits are wired,
  // not registered.
  for (genvar i = 0; i < STAGES; i++) begin : stage
    localparam int          FIXED = fixed_bits(i + 1);
    localparam logic [15:0] LOW   = fixed_angle(i + 1);

    logic signed [24:0] x_step;
    logic signed [24:0] y_step;
    logic [15:0]        z_next;
    logic [15:FIXED]    z_upper;

    assign x_step = x[i] >>> i;
    assign y_step = y[i] >>> i;
    assign z_next = (y[i] >= 25'sd0) ? z[i] + angle(i) : z[i] - angle(i);

    always_ff @(posedge clk) begin
      if (y[i] >= 25'sd0) begin
        x[i + 1] <= x[i] + y_step;
        y[i + 1] <= y[i] - x_step;
      end else begin
        x[i + 1] <= x[i] - y_step;
        y[i + 1] <= y[i] + x_step;
      end
      z_upper    <= z_next[15:FIXED];
      tag[i + 1] <= tag[i];
    end

    assign z[i + 1] = {z_upper, LOW[FIXED-1:0]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        valid[i + 1] <= 1'b0;
      else
        valid[i + 1] <= valid[i];
    end
  end

  assign out_valid = valid[STAGES];
  assign out_x     = x[STAGES];
  assign out_z     = z[STAGES];
  assign out_tag   = tag[STAGES];

endmodule
