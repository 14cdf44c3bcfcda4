// Interferogram

module interferogram (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               stall,
  input  logic               start,
  input  logic [11:0]        cfg_phase,

  input  logic               pix_valid,
  input  logic signed [15:0] pix_ai,
  input  logic signed [15:0] pix_aq,
  input  logic signed [15:0] pix_bi,
  input  logic signed [15:0] pix_bq,
  input  logic               pix_mask,

  output logic               map_wr_en,
  output logic [8:0]         map_wr_addr,
  output logic [15:0]        map_wr_data,
  output logic               coh_valid,
  output logic [31:0]        coh_data,
  output logic [16:0]        coh_sum,
  output logic [9:0]         masked_cells
);

  localparam int DIVIDE_STEPS = 8;

  typedef struct packed {
    logic               mask;
    logic        [33:0] power;
    logic signed [33:0] imag;
    logic signed [33:0] real_part;
  } pair_t;

  // Clock gates
  logic active;
  logic run;
  logic unit_clk;

  assign run = active && !stall;

  clock_gate unit_gate (
    .clk         (clk),
    .enable      (run || start),
    .test_enable (test_mode),
    .gclk        (unit_clk)
  );

  // Locate each pixel in the raster
  logic [10:0] pixel;
  logic [11:0] phase_offset;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n)
      pixel <= 11'd0;
    else if (start)
      pixel <= 11'd0;
    else if (pix_valid)
      pixel <= pixel + 11'd1;
  end

  always_ff @(posedge unit_clk) begin
    if (start)
      phase_offset <= cfg_phase;
  end

  // Form the operands of three products and two squares
  logic signed [15:0] first_ai;
  logic signed [15:0] first_aq;
  logic signed [15:0] first_bi;
  logic signed [16:0] sum_a;
  logic signed [16:0] sum_b;
  logic signed [16:0] diff_b;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;

  always_ff @(posedge unit_clk) begin
    first_ai  <= pix_ai;
    first_aq  <= pix_aq;
    first_bi  <= pix_bi;
    sum_a     <= 17'(pix_ai) + 17'(pix_aq);
    sum_b     <= 17'(pix_bi) + 17'(pix_bq);
    diff_b    <= 17'(pix_bi) - 17'(pix_bq);
    sum_i     <= 17'(pix_ai) + 17'(pix_bi);
    sum_q     <= 17'(pix_aq) + 17'(pix_bq);
  end

  // Take A times conj(B') with three products, and |A + B'|^2
  logic signed [32:0] cross1;
  logic signed [32:0] cross2;
  logic signed [32:0] cross3;
  logic        [32:0] square_i;
  logic        [32:0] square_q;

  always_ff @(posedge unit_clk) begin
    cross1   <= first_bi * sum_a;
    cross2   <= first_ai * sum_b;
    cross3   <= first_aq * diff_b;
    square_i <= 33'(sum_i * sum_i);
    square_q <= 33'(sum_q * sum_q);
  end

  logic signed [32:0] product_real;
  logic signed [32:0] product_imag;
  logic        [33:0] power_sum;

  always_ff @(posedge unit_clk) begin
    product_real <= cross1 - cross3;
    product_imag <= cross1 - cross2;
    power_sum    <= 34'(square_i) + 34'(square_q);
  end

  // Recover Pa + Pb from |A + B'|^2 - 2 Sr
  logic signed [32:0] pixel_real;
  logic signed [32:0] pixel_imag;
  logic        [32:0] pixel_power;
  logic        [33:0] power_full;

  assign power_full = power_sum - 34'({product_real, 1'b0});

  always_ff @(posedge unit_clk) begin
    pixel_real  <= product_real;
    pixel_imag  <= product_imag;
    pixel_power <= power_full[32:0];
  end

  logic [4:1] valid_p;
  logic [4:1] odd_x_p;
  logic [4:1] odd_line_p;
  logic [4:1] mask_p;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_p    <= '0;
      odd_x_p    <= '0;
      odd_line_p <= '0;
      mask_p     <= '0;
    end else begin
      valid_p    <= {valid_p[3:1], pix_valid};
      odd_x_p    <= {odd_x_p[3:1], pixel[0]};
      odd_line_p <= {odd_line_p[3:1], pixel[5]};
      mask_p     <= {mask_p[3:1], pix_mask};
    end
  end

  // Hold the even pixel of each pair
  logic               even_load;
  logic               even_clk;
  logic signed [32:0] even_real;
  logic signed [32:0] even_imag;
  logic        [32:0] even_power;
  logic               even_mask;

  assign even_load = valid_p[4] && !odd_x_p[4];

  clock_gate even_gate (
    .clk         (clk),
    .enable      (run && even_load),
    .test_enable (test_mode),
    .gclk        (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_real  <= pixel_real;
    even_imag  <= pixel_imag;
    even_power <= pixel_power;
    even_mask  <= mask_p[4];
  end

  // Sum pairs and delay them by one line, so the odd line finds the even one
  logic              pair_load;
  logic              pair_clk;
  pair_t             pair;
  logic              pair_odd_line;
  logic [15:0][102:0] line_delay;
  pair_t             above;

  assign pair_load = valid_p[4] && odd_x_p[4];

  clock_gate pair_gate (
    .clk         (clk),
    .enable      (run && pair_load),
    .test_enable (test_mode),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair.real_part <= 34'(even_real) + 34'(pixel_real);
    pair.imag      <= 34'(even_imag) + 34'(pixel_imag);
    pair.power     <= 34'(even_power) + 34'(pixel_power);
    pair.mask      <= even_mask || mask_p[4];
    pair_odd_line  <= odd_line_p[4];
    line_delay     <= {pair, line_delay[15:1]};
  end

  assign above = line_delay[0];

  logic pair_new;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n)
      pair_new <= 1'b0;
    else
      pair_new <= pair_load;
  end

  // Add the two lines of a cell
  logic signed [34:0] cell_real;
  logic signed [34:0] cell_imag;
  logic        [34:0] cell_power;
  logic               cell_mask;

  always_ff @(posedge unit_clk) begin
    cell_real  <= 35'(above.real_part) + 35'(pair.real_part);
    cell_imag  <= 35'(above.imag) + 35'(pair.imag);
    cell_power <= 35'(above.power) + 35'(pair.power);
    cell_mask  <= above.mask || pair.mask;
  end

  // Find the scaling shift
  logic [33:0] spread;
  logic [3:0]  shift_needed;

  assign spread = (cell_real[33:0] ^ {34{cell_real[34]}}) |
                  (cell_imag[33:0] ^ {34{cell_imag[34]}});

  always_comb begin
    shift_needed = 4'd0;
    for (int b = 22; b < 34; b++) begin
      if (spread[b])
        shift_needed = 4'(b - 21);
    end
  end

  logic signed [34:0] norm_real;
  logic signed [34:0] norm_imag;
  logic        [34:0] norm_power;
  logic        [3:0]  norm_shift;
  logic               norm_mask;

  always_ff @(posedge unit_clk) begin
    norm_real  <= cell_real;
    norm_imag  <= cell_imag;
    norm_power <= cell_power;
    norm_shift <= shift_needed;
    norm_mask  <= cell_mask;
  end

  // Scale the sums
  logic signed [34:0] shifted_real;
  logic signed [34:0] shifted_imag;
  logic        [34:0] shifted_power;

  assign shifted_real  = norm_real >>> norm_shift;
  assign shifted_imag  = norm_imag >>> norm_shift;
  assign shifted_power = norm_power >> norm_shift;

  logic signed [22:0] scaled_x;
  logic signed [22:0] scaled_y;
  logic        [32:0] scaled_power;
  logic               scaled_mask;

  // Clamp the power at 2^32. N stays below 2^24, so a larger power gives a
  // coherence of 0 just as well.
  always_ff @(posedge unit_clk) begin
    scaled_x     <= shifted_real[22:0];
    scaled_y     <= shifted_imag[22:0];
    scaled_power <= (shifted_power[34:32] != 3'd0) ? {1'b1, 32'd0} : {1'b0, shifted_power[31:0]};
    scaled_mask  <= norm_mask;
  end

  // Fold the left half plane
  logic signed [23:0] start_x;
  logic signed [23:0] start_y;
  logic               start_half;
  logic        [32:0] start_power;
  logic               start_mask;

  always_ff @(posedge unit_clk) begin
    if (scaled_x < 23'sd0) begin
      start_x <= -24'(scaled_x);
      start_y <= -24'(scaled_y);
    end else begin
      start_x <= 24'(scaled_x);
      start_y <= 24'(scaled_y);
    end
    start_half  <= scaled_x[22];
    start_power <= scaled_power;
    start_mask  <= scaled_mask;
  end

  logic [6:3] valid_c;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n)
      valid_c <= '0;
    else
      valid_c <= {valid_c[5:3], pair_new && pair_odd_line};
  end

  // Rotate
  logic        rotated_valid;
  logic [24:0] magnitude;
  logic [15:0] angle;
  logic [33:0] rotated_tag;

  cordic_vector #(
    .TAG_WIDTH (34)
  ) cordic (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .in_valid  (valid_c[6]),
    .in_x      (start_x),
    .in_y      (start_y),
    .in_half   (start_half),
    .in_tag    ({start_mask, start_power}),
    .out_valid (rotated_valid),
    .out_x     (magnitude),
    .out_z     (angle),
    .out_tag   (rotated_tag)
  );

  // Write the map word as soon as the phase is known
  logic [15:0] rounded_angle;
  logic [11:0] theta;
  logic        map_write;
  logic [8:0]  map_cell;

  assign rounded_angle = angle + 16'd8;
  assign theta         = rounded_angle[15:4];

  always_ff @(posedge unit_clk) begin
    if (rotated_valid) begin
      map_wr_addr <= map_cell;
      map_wr_data <= {theta - phase_offset, rotated_tag[33], 3'b000};
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_write    <= 1'b0;
      map_cell     <= 9'd0;
      masked_cells <= 10'd0;
    end else if (start) begin
      map_write    <= 1'b0;
      map_cell     <= 9'd0;
      masked_cells <= 10'd0;
    end else begin
      map_write <= rotated_valid;
      if (rotated_valid) begin
        map_cell     <= map_cell + 9'd1;
        masked_cells <= masked_cells + 10'(rotated_tag[33]);
      end
    end
  end

  // Scale the magnitude by 1244/1024
  logic [34:0] scale_high;
  logic [28:0] scale_low;
  logic [32:0] scale_power;

  always_ff @(posedge unit_clk) begin
    scale_high  <= {magnitude[24:0], 10'd0} + {2'd0, magnitude[24:0], 8'd0};
    scale_low   <= {magnitude[23:0], 5'd0} + {3'd0, magnitude[23:0], 2'd0};
    scale_power <= rotated_tag[32:0];
  end

  logic [34:0] numerator_full;
  logic [23:0] numerator;
  logic [32:0] divisor;

  assign numerator_full = scale_high - 35'(scale_low);

  always_ff @(posedge unit_clk) begin
    numerator <= numerator_full[33:10];
    divisor   <= scale_power;
  end

  logic [1:0] valid_s;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n)
      valid_s <= '0;
    else
      valid_s <= {valid_s[0], rotated_valid};
  end

  // Divide, one quotient bit a stage
  logic [31:0] remainder   [DIVIDE_STEPS + 1];
  logic [7:0]  quotient    [DIVIDE_STEPS + 1];
  logic [32:0] denominator [DIVIDE_STEPS + 1];
  logic        step_full   [DIVIDE_STEPS + 1];
  logic        step_zero   [DIVIDE_STEPS + 1];
  logic [DIVIDE_STEPS:0] step_valid;

  assign remainder[0]   = 32'(numerator);
  assign quotient[0]    = 8'd0;
  assign denominator[0] = divisor;
  assign step_full[0]   = 33'(numerator) >= divisor;
  assign step_zero[0]   = divisor == 33'd0;
  assign step_valid[0]  = valid_s[1];

  for (genvar k = 0; k < DIVIDE_STEPS; k++) begin : divide
    logic [32:0] doubled;
    logic [33:0] difference;

    assign doubled    = {remainder[k], 1'b0};
    assign difference = {1'b0, doubled} - {1'b0, denominator[k]};

    always_ff @(posedge unit_clk) begin
      if (difference[33]) begin
        remainder[k + 1] <= doubled[31:0];
        quotient[k + 1]  <= {quotient[k][6:0], 1'b0};
      end else begin
        remainder[k + 1] <= difference[31:0];
        quotient[k + 1]  <= {quotient[k][6:0], 1'b1};
      end
      denominator[k + 1] <= denominator[k];
      step_full[k + 1]   <= step_full[k];
      step_zero[k + 1]   <= step_zero[k];
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n)
        step_valid[k + 1] <= 1'b0;
      else
        step_valid[k + 1] <= step_valid[k];
    end
  end

  // Pack coherence words
  logic       done_valid;
  logic [7:0] coherence;
  logic [8:0] coh_cell;
  logic       last_cell;
  logic       coh_push;

  assign done_valid = step_valid[DIVIDE_STEPS];
  assign coherence  = step_zero[DIVIDE_STEPS] ? 8'd0 :
                      step_full[DIVIDE_STEPS] ? 8'd255 : quotient[DIVIDE_STEPS];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      coh_cell  <= 9'd0;
      last_cell <= 1'b0;
      coh_push  <= 1'b0;
      coh_sum   <= 17'd0;
    end else if (start) begin
      active    <= 1'b1;
      coh_cell  <= 9'd0;
      last_cell <= 1'b0;
      coh_push  <= 1'b0;
      coh_sum   <= 17'd0;
    end else begin
      coh_push  <= done_valid && coh_cell[1:0] == 2'd3;
      last_cell <= done_valid && coh_cell == 9'd511;
      if (last_cell)
        active <= 1'b0;
      if (done_valid) begin
        coh_cell <= coh_cell + 9'd1;
        coh_sum  <= coh_sum + 17'(coherence);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (done_valid)
      coh_data <= {coherence, coh_data[31:8]};
  end

  // Keep held outputs from repeating through a stall
  assign map_wr_en = map_write && !stall;
  assign coh_valid = coh_push && !stall;

endmodule
