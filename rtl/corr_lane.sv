// Correlator lane

module corr_lane #(
  parameter int LANES = 4,
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               test_enable,
  input  logic [255:0]       a_row,
  input  logic [319:0]       b_row,
  input  logic [6:0]         select_base,
  input  logic [6:0]         product_base,
  input  logic               accum_valid,
  input  logic               accum_load,
  input  logic               report,
  output logic signed [24:0] report_re,
  output logic signed [24:0] report_im
);

  // Size the sums for the products one lane takes per lag and dy.
  localparam int PER_STEP = (16 + LANES - 1) / LANES;
  localparam int PER_DY = 16 * PER_STEP;
  localparam int RE_WIDTH = $clog2(PER_DY * 32768 + 1) + 1;
  localparam int IM_WIDTH = $clog2(PER_DY * 32640 + 1) + 1;

  // select operands
  logic [6:0]  select_k;
  logic [4:0]  b_index;
  logic [15:0] a_pixel;
  logic [15:0] b_pixel;

  assign select_k = select_base + 7'(INDEX);
  assign b_index = 5'(select_k[3:0]) + 5'(select_k[6:4]);

  always_ff @(posedge clk) begin
    a_pixel <= a_row[select_k[3:0] * 16 +: 16];
    b_pixel <= b_row[b_index * 16 +: 16];
  end

  // multiply by the conjugate
  // Each radix-4 Booth term is kept as d*a - neg + 512, which is the term
  // with its sign bit inverted, so no term needs sign extension. The neg
  // bits are added back alone and the offsets fold into one constant.
  localparam logic [16:0] TERM_OFFSET = 17'(2 * 512 * 85);

  logic signed [7:0]  ai;
  logic signed [7:0]  aq;
  logic signed [7:0]  bi;
  logic signed [7:0]  bq;
  logic [16:0]        pair_re;
  logic [16:0]        pair_im;
  logic signed [16:0] product_re;
  logic signed [15:0] product_im;

  assign ai = a_pixel[7:0];
  assign aq = a_pixel[15:8];
  assign bi = b_pixel[7:0];
  assign bq = b_pixel[15:8];

  function automatic logic booth_negative(input logic [2:0] window);
    booth_negative = window[2] && !(window[1] && window[0]);
  endfunction

  function automatic logic [9:0] booth_term(input logic signed [7:0] a, input logic [2:0] window, input logic negate);
    logic       one;
    logic       two;
    logic [9:0] chosen;

    one = window[1] ^ window[0];
    two = window == 3'b011 || window == 3'b100;
    chosen = one ? 10'(a) : two ? {a[7], a, 1'b0} : '0;
    booth_term = (chosen ^ {10{booth_negative(window) ^ negate}}) ^ 10'h200;
  endfunction

  always_comb begin
    pair_re = '0;
    pair_im = '0;
    for (int j = 0; j < 4; j++) begin
      logic [2:0] window_i;
      logic [2:0] window_q;

      window_i = {bi[2 * j + 1], bi[2 * j], j == 0 ? 1'b0 : bi[(2 * j + 7) % 8]};
      window_q = {bq[2 * j + 1], bq[2 * j], j == 0 ? 1'b0 : bq[(2 * j + 7) % 8]};
      pair_re = pair_re + (17'(booth_term(ai, window_i, 1'b0)) << (2 * j))
                        + (17'(booth_term(aq, window_q, 1'b0)) << (2 * j))
                        + (17'(booth_negative(window_i)) << (2 * j))
                        + (17'(booth_negative(window_q)) << (2 * j));
      pair_im = pair_im + (17'(booth_term(aq, window_i, 1'b0)) << (2 * j))
                        + (17'(booth_term(ai, window_q, 1'b1)) << (2 * j))
                        + (17'(booth_negative(window_i)) << (2 * j))
                        + (17'(!booth_negative(window_q)) << (2 * j));
    end
  end

  always_ff @(posedge clk) begin
    product_re <= pair_re - TERM_OFFSET;
    product_im <= 16'(pair_im - TERM_OFFSET);
  end

  // accumulate per lag
  // The lag of each product is decoded a stage early and registered in the
  // lane, one-hot, to keep the select of the sums off the shared counter.
  logic [6:0]                 product_k;
  logic [4:0]                 lag;
  logic                       accum_hit;
  logic                       lag_first;
  logic                       restart;
  logic signed [RE_WIDTH-1:0] sum_re [5];
  logic signed [IM_WIDTH-1:0] sum_im [5];
  logic signed [RE_WIDTH-1:0] held_re;
  logic signed [IM_WIDTH-1:0] held_im;
  logic signed [RE_WIDTH-1:0] next_re;
  logic signed [IM_WIDTH-1:0] next_im;

  assign product_k = product_base + 7'(INDEX);

  always_ff @(posedge clk) begin
    for (int d = 0; d < 5; d++)
      lag[d] <= product_k[6:4] == 3'(d);
    accum_hit <= product_k < 7'd80;
    lag_first <= product_k[3:0] < 4'(LANES);
  end

  always_comb begin
    held_re = '0;
    held_im = '0;
    for (int d = 0; d < 5; d++) begin
      held_re = held_re | (sum_re[d] & {RE_WIDTH{lag[d]}});
      held_im = held_im | (sum_im[d] & {IM_WIDTH{lag[d]}});
    end
  end

  assign restart = accum_load && lag_first;

  assign next_re = (restart ? '0 : held_re) + RE_WIDTH'(product_re);
  assign next_im = (restart ? '0 : held_im) + IM_WIDTH'(product_im);

  // Clock each sum only when its lag takes a product.
  for (genvar d = 0; d < 5; d++) begin : g_lag
    logic                       sum_clk;
    logic signed [RE_WIDTH-1:0] lag_re;
    logic signed [IM_WIDTH-1:0] lag_im;

    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (accum_valid && accum_hit && lag[d]),
      .test_enable (test_enable),
      .gclk        (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      lag_re <= next_re;
      lag_im <= next_im;
    end

    assign sum_re[d] = lag_re;
    assign sum_im[d] = lag_im;
  end

  // Hand over the finished sum of a lag in the cycle that loads its first
  // product of the next dy, because only then is it final in every lane.
  logic reporting;

  assign reporting = report && accum_hit && lag_first;
  assign report_re = reporting ? 25'(held_re) : '0;
  assign report_im = reporting ? 25'(held_im) : '0;

endmodule
