// Patch correlator

module correlator #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               start,
  input  logic               start_buf,
  input  logic               cfg_fit,
  input  logic [11:0]        cfg_phase,
  input  logic [10:0]        cfg_cut_cap,
  input  logic [31:0]        seq,
  output logic               rd_en,
  output logic [9:0]         a_addr,
  output logic [9:0]         b_addr,
  output logic               rd_buf,
  input  logic [63:0]        a_word,
  input  logic [63:0]        b_word,
  output logic               free,
  output logic               done,
  input  logic               take,
  output logic signed [15:0] offset_x,
  output logic signed [15:0] offset_y,
  output logic [3:0]         tile_edge,
  output logic [3:0]         tile_zero,
  output logic [3:0]         tile_used,
  output logic               fallback,
  output logic [23:0]        tile_peaks,
  output logic               out_fit,
  output logic [11:0]        out_phase,
  output logic [10:0]        out_cut_cap,
  output logic [31:0]        out_seq
);

  localparam int STEP = (80 + LANES - 1) / LANES;
  localparam int TAIL = 96;
  localparam logic [6:0] BASE_STEP = 7'(LANES);
  localparam logic [6:0] BASE_LAST = 7'((STEP - 1) * LANES);
  localparam logic [6:0] BASE_FETCH = 7'((STEP - 14) * LANES);
  localparam logic [6:0] BASE_PROLOGUE = 7'((STEP - 13) * LANES);

  // A lag sum is below 2^23 in magnitude, so every magnitude is below 2^29.
  localparam int MAG_WIDTH = 29;

  // patch copies
  logic copy_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    out_fit <= cfg_fit;
    out_phase <= cfg_phase;
    out_cut_cap <= cfg_cut_cap;
    out_seq <= seq;
  end

  // ownership and completion
  logic       tailing;
  logic [6:0] tail_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      free <= 1'b1;
      done <= 1'b0;
      rd_buf <= 1'b0;
    end else begin
      if (start) begin
        free <= 1'b0;
        rd_buf <= start_buf;
      end else if (take) begin
        free <= 1'b1;
      end
      if (take)
        done <= 1'b0;
      else if (tailing && tail_count == 7'(TAIL - 2))
        done <= 1'b1;
    end

  // step sequencer
  // The prologue runs as step -1, entered partway so that it lasts 13 cycles.
  // Tile 4 is a step without products in which the lanes hand over the
  // sums of the last dy.
  logic       running;
  logic       prologue;
  logic [6:0] base;
  logic [3:0] row;
  logic [2:0] dy;
  logic [2:0] tile;
  logic       step_end;
  logic [3:0] next_row;
  logic [2:0] next_dy;
  logic [2:0] next_tile;

  assign step_end = base == BASE_LAST;

  always_comb begin
    next_row = row + 4'd1;
    next_dy = dy;
    next_tile = tile;
    if (row == 4'd15) begin
      next_dy = dy + 3'd1;
      if (dy == 3'd4) begin
        next_dy = '0;
        next_tile = tile + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running <= 1'b0;
      prologue <= 1'b0;
      base <= '0;
      row <= '0;
      dy <= '0;
      tile <= '0;
    end else if (start) begin
      running <= 1'b1;
      prologue <= 1'b1;
      base <= BASE_PROLOGUE;
      row <= '0;
      dy <= '0;
      tile <= '0;
    end else if (running) begin
      if (step_end) begin
        base <= '0;
        prologue <= 1'b0;
        if (!prologue) begin
          row <= next_row;
          dy <= next_dy;
          tile <= next_tile;
        end
        if (tile == 3'd4)
          running <= 1'b0;
      end else begin
        base <= base + BASE_STEP;
      end
    end

  // tail count
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tailing <= 1'b0;
      tail_count <= '0;
    end else if (running && step_end && !prologue && next_tile == 3'd4 && tile == 3'd3) begin
      tailing <= 1'b1;
      tail_count <= '0;
    end else if (tailing) begin
      tail_count <= tail_count + 7'd1;
      if (tail_count == 7'(TAIL - 2))
        tailing <= 1'b0;
    end

  // fetch the rows of the next step
  logic       fetch_go;
  logic       fetch_active;
  logic [3:0] fetch_count;
  logic [3:0] target_row;
  logic [2:0] target_dy;
  logic [1:0] target_tile;
  logic [5:0] target_line;
  logic [5:0] target_line_b;

  assign fetch_go = start || (running && !prologue && base == BASE_FETCH && next_tile != 3'd4);
  assign target_row = start ? 4'd0 : next_row;
  assign target_dy = start ? 3'd0 : next_dy;
  assign target_tile = start ? 2'd0 : next_tile[1:0];
  assign target_line = (target_tile[1] ? 6'd40 : 6'd8) + 6'(target_row);
  assign target_line_b = target_line + 6'(target_dy) - 6'd2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_count <= '0;
      rd_en <= 1'b0;
    end else if (fetch_go) begin
      fetch_active <= 1'b1;
      fetch_count <= '0;
      rd_en <= 1'b1;
    end else if (fetch_active) begin
      fetch_count <= fetch_count + 4'd1;
      if (fetch_count == 4'd9)
        rd_en <= 1'b0;
      if (fetch_count == 4'd12)
        fetch_active <= 1'b0;
    end

  always_ff @(posedge clk)
    if (fetch_go) begin
      a_addr <= {target_line, target_tile[0] ? 4'd7 : 4'd1};
      b_addr <= {target_line_b, target_tile[0] ? 4'd6 : 4'd0};
    end else if (fetch_active) begin
      a_addr[3:0] <= a_addr[3:0] + 4'd1;
      b_addr[3:0] <= b_addr[3:0] + 4'd1;
    end

  // row registers
  // Only the upper byte of I and Q is kept, two pixels to a 32-bit word.
  // The words of the next rows shift in as they arrive. The current rows
  // load at the step boundary, the last B word straight from the store
  // because it arrives at that same edge.
  logic [31:0]  a_upper;
  logic [31:0]  b_upper;
  logic         a_shift;
  logic         b_shift;
  logic         rows_load;
  logic         a_next_clk;
  logic         b_next_clk;
  logic         current_clk;
  logic [31:0]  a_next [8];
  logic [31:0]  b_next [9];
  logic [255:0] a_current;
  logic [319:0] b_current;

  assign a_upper = {a_word[63:56], a_word[47:40], a_word[31:24], a_word[15:8]};
  assign b_upper = {b_word[63:56], b_word[47:40], b_word[31:24], b_word[15:8]};
  assign a_shift = fetch_active && fetch_count >= 4'd3 && fetch_count < 4'd11;
  assign b_shift = fetch_active && fetch_count >= 4'd3 && fetch_count < 4'd12;
  assign rows_load = fetch_active && fetch_count == 4'd12;

  clock_gate u_a_next_gate (
    .clk         (clk),
    .enable      (a_shift),
    .test_enable (test_mode),
    .gclk        (a_next_clk)
  );

  clock_gate u_b_next_gate (
    .clk         (clk),
    .enable      (b_shift),
    .test_enable (test_mode),
    .gclk        (b_next_clk)
  );

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (rows_load),
    .test_enable (test_mode),
    .gclk        (current_clk)
  );

  always_ff @(posedge a_next_clk) begin
    a_next[7] <= a_upper;
    for (int j = 0; j < 7; j++)
      a_next[j] <= a_next[j + 1];
  end

  always_ff @(posedge b_next_clk) begin
    b_next[8] <= b_upper;
    for (int j = 0; j < 8; j++)
      b_next[j] <= b_next[j + 1];
  end

  always_ff @(posedge current_clk) begin
    for (int j = 0; j < 8; j++)
      a_current[32 * j +: 32] <= a_next[j];
    for (int j = 0; j < 9; j++)
      b_current[32 * j +: 32] <= b_next[j];
    b_current[319:288] <= b_upper;
  end

  // lane pipeline control
  logic       select_real;
  logic       select_load;
  logic       select_report;
  logic       real_d1;
  logic       load_d1;
  logic       report_d1;
  logic [6:0] base_d1;
  logic       real_d2;
  logic       load_d2;
  logic       report_d2;
  logic [6:0] base_d2;

  assign select_real = running && !prologue && tile != 3'd4;
  assign select_load = select_real && row == 4'd0;
  assign select_report = running && !prologue && row == 4'd0 && (tile != 3'd0 || dy != 3'd0);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      real_d1 <= 1'b0;
      load_d1 <= 1'b0;
      report_d1 <= 1'b0;
      base_d1 <= '0;
      real_d2 <= 1'b0;
      load_d2 <= 1'b0;
      report_d2 <= 1'b0;
      base_d2 <= '0;
    end else begin
      real_d1 <= select_real;
      load_d1 <= select_load;
      report_d1 <= select_report;
      base_d1 <= base;
      real_d2 <= real_d1;
      load_d2 <= load_d1;
      report_d2 <= report_d1;
      base_d2 <= base_d1;
    end

  // lanes
  logic               lane_clk;
  logic signed [24:0] lane_re [LANES];
  logic signed [24:0] lane_im [LANES];

  // The lanes run through the hand-over step as well, which needs their
  // registered lag select.
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (running || real_d1 || real_d2),
    .test_enable (test_mode),
    .gclk        (lane_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    corr_lane #(
      .LANES (LANES),
      .INDEX (l)
    ) u_lane (
      .clk          (lane_clk),
      .test_enable  (test_mode),
      .a_row        (a_current),
      .b_row        (b_current),
      .select_base  (base),
      .product_base (base_d1),
      .accum_valid  (real_d2),
      .accum_load   (load_d2),
      .report       (report_d2),
      .report_re    (lane_re[l]),
      .report_im    (lane_im[l])
    );
  end

  // sum the lanes per lag
  // The lanes hand over one lag within two cycles, lag by lag.
  logic               report_any;
  logic               report_first;
  logic               report_last;
  logic signed [24:0] tree_re;
  logic signed [24:0] tree_im;
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;
  logic               sum_ready;

  always_comb begin
    report_any = 1'b0;
    report_first = 1'b0;
    report_last = 1'b0;
    tree_re = '0;
    tree_im = '0;
    for (int l = 0; l < LANES; l++) begin
      logic [6:0] k;
      k = base_d2 + 7'(l);
      if (report_d2 && k < 7'd80) begin
        if (k[3:0] < 4'(LANES))
          report_any = 1'b1;
        if (k[3:0] == 4'd0)
          report_first = 1'b1;
        if (k[3:0] == 4'(LANES - 1))
          report_last = 1'b1;
      end
      tree_re = tree_re + lane_re[l];
      tree_im = tree_im + lane_im[l];
    end
  end

  // Register the lane total first and add it to the running sum in the
  // next cycle, to keep the lag select and the lane tree in a cycle of
  // their own.
  logic               tree_valid;
  logic               tree_first;
  logic               tree_last;
  logic signed [24:0] tree_re_held;
  logic signed [24:0] tree_im_held;
  logic               tree_clk;
  logic               sum_clk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tree_valid <= 1'b0;
      tree_first <= 1'b0;
      tree_last <= 1'b0;
    end else begin
      tree_valid <= report_any;
      tree_first <= report_first;
      tree_last <= report_last;
    end

  clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (report_any),
    .test_enable (test_mode),
    .gclk        (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_re_held <= tree_re;
    tree_im_held <= tree_im;
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (tree_valid),
    .test_enable (test_mode),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re <= (tree_first ? '0 : sum_re) + tree_re_held;
    sum_im <= (tree_first ? '0 : sum_im) + tree_im_held;
  end

  // square the scaled sums, real part first
  // One squarer serves both parts in consecutive cycles. The sums hold
  // still for both, because the next lag reports two cycles later at the
  // earliest. The square of |x| takes each x_i x_j (i < j) once at weight 2^(i+j+1).
  logic                 square_second;
  logic                 mag_valid;
  logic                 mag_clk;
  logic signed [15:0]   square_in;
  logic [14:0]          square_abs;
  logic [MAG_WIDTH-1:0] square_rows [15];
  logic [MAG_WIDTH-1:0] square_total;
  logic [MAG_WIDTH-1:0] magnitude;

  assign square_in = square_second ? sum_im[24:9] : sum_re[24:9];
  assign square_abs = 15'(square_in < 0 ? -square_in : square_in);

  always_comb begin
    for (int i = 0; i < 15; i++)
      square_rows[i] = square_abs[i] ? (MAG_WIDTH'(square_abs >> (i + 1)) << (2 * i + 2)) | (MAG_WIDTH'(1) << (2 * i)) : '0;
    square_total = square_second ? magnitude : '0;
    for (int i = 0; i < 15; i++)
      square_total = square_total + square_rows[i];
  end

  clock_gate u_mag_gate (
    .clk         (clk),
    .enable      (sum_ready || square_second),
    .test_enable (test_mode),
    .gclk        (mag_clk)
  );

  always_ff @(posedge mag_clk)
    magnitude <= square_total;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sum_ready <= 1'b0;
      square_second <= 1'b0;
      mag_valid <= 1'b0;
    end else begin
      sum_ready <= tree_valid && tree_last;
      square_second <= sum_ready;
      mag_valid <= square_second;
    end

  // track the peak and its neighbours
  // The lags arrive with dy outer and dx inner, so the last five values
  // hold the left neighbour and, five back, the one above.
  logic [MAG_WIDTH-1:0] recent [5];
  logic [MAG_WIDTH-1:0] best;
  logic [MAG_WIDTH-1:0] left_mag;
  logic [MAG_WIDTH-1:0] right_mag;
  logic [MAG_WIDTH-1:0] above_mag;
  logic [MAG_WIDTH-1:0] below_mag;
  logic [2:0]           pos_x;
  logic [2:0]           pos_y;
  logic [2:0]           peak_x;
  logic [2:0]           peak_y;
  logic                 new_peak;
  logic                 right_hit;
  logic                 below_hit;
  logic                 recent_clk;
  logic                 peak_clk;
  logic                 right_clk;
  logic                 below_clk;
  logic                 tile_ready;

  assign new_peak = (pos_x == 3'd0 && pos_y == 3'd0) || magnitude > best;

  assign right_hit = pos_y == peak_y && pos_x == peak_x + 3'd1;
  assign below_hit = pos_x == peak_x && pos_y == peak_y + 3'd1;

  clock_gate u_recent_gate (
    .clk         (clk),
    .enable      (mag_valid),
    .test_enable (test_mode),
    .gclk        (recent_clk)
  );

  clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (mag_valid && new_peak),
    .test_enable (test_mode),
    .gclk        (peak_clk)
  );

  clock_gate u_right_gate (
    .clk         (clk),
    .enable      (mag_valid && !new_peak && right_hit),
    .test_enable (test_mode),
    .gclk        (right_clk)
  );

  clock_gate u_below_gate (
    .clk         (clk),
    .enable      (mag_valid && !new_peak && below_hit),
    .test_enable (test_mode),
    .gclk        (below_clk)
  );

  always_ff @(posedge recent_clk) begin
    recent[0] <= magnitude;
    for (int j = 1; j < 5; j++)
      recent[j] <= recent[j - 1];
  end

  always_ff @(posedge peak_clk) begin
    best <= magnitude;
    peak_x <= pos_x;
    peak_y <= pos_y;
    left_mag <= recent[0];
    above_mag <= recent[4];
  end

  always_ff @(posedge right_clk)
    right_mag <= magnitude;

  always_ff @(posedge below_clk)
    below_mag <= magnitude;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pos_x <= '0;
      pos_y <= '0;
      tile_ready <= 1'b0;
    end else if (start) begin
      pos_x <= '0;
      pos_y <= '0;
      tile_ready <= 1'b0;
    end else begin
      tile_ready <= mag_valid && pos_x == 3'd4 && pos_y == 3'd4;
      if (mag_valid) begin
        pos_x <= pos_x == 3'd4 ? 3'd0 : pos_x + 3'd1;
        if (pos_x == 3'd4)
          pos_y <= pos_y == 3'd4 ? 3'd0 : pos_y + 3'd1;
      end
    end

  // fit, tile results and patch mean
  typedef enum logic [2:0] {
    POST_IDLE,
    POST_FIT_X,
    POST_FIT_Y,
    POST_TILE,
    POST_MEAN
  } post_state_t;

  post_state_t          post_state;
  logic [1:0]           post_tile;
  logic [3:0]           mean_count;
  logic                 fit_start;
  logic                 fit_axis_y;
  logic                 fit_ready;
  logic signed [4:0]    fit_fraction;
  logic signed [4:0]    fraction_x;
  logic signed [4:0]    fraction_y;
  logic                 fit_x_applies;
  logic                 fit_y_applies;
  logic signed [6:0]    tile_ox;
  logic signed [6:0]    tile_oy;
  logic                 tile_is_zero;
  logic signed [8:0]    total_x;
  logic signed [8:0]    total_y;
  logic [2:0]           used_count;

  assign fit_start = (post_state == POST_IDLE && tile_ready) || (post_state == POST_FIT_X && fit_ready);
  assign fit_axis_y = post_state == POST_FIT_Y || (post_state == POST_FIT_X && fit_ready);
  assign fit_x_applies = out_fit && peak_x != 3'd0 && peak_x != 3'd4;
  assign fit_y_applies = out_fit && peak_y != 3'd0 && peak_y != 3'd4;

  subpixel_fit #(
    .WIDTH (MAG_WIDTH)
  ) u_fit (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (fit_start),
    .m_minus  (fit_axis_y ? above_mag : left_mag),
    .m_center (best),
    .m_plus   (fit_axis_y ? below_mag : right_mag),
    .ready    (fit_ready),
    .fraction (fit_fraction)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      post_state <= POST_IDLE;
      post_tile <= '0;
      mean_count <= '0;
    end else if (start) begin
      post_state <= POST_IDLE;
      post_tile <= '0;
    end else begin
      case (post_state)
        POST_IDLE:
          if (tile_ready)
            post_state <= POST_FIT_X;
        POST_FIT_X:
          if (fit_ready)
            post_state <= POST_FIT_Y;
        POST_FIT_Y:
          if (fit_ready)
            post_state <= POST_TILE;
        POST_TILE: begin
          post_tile <= post_tile + 2'd1;
          mean_count <= '0;
          post_state <= post_tile == 2'd3 ? POST_MEAN : POST_IDLE;
        end
        POST_MEAN: begin
          mean_count <= mean_count + 4'd1;
          if (mean_count == 4'd10)
            post_state <= POST_IDLE;
        end
        default:
          post_state <= POST_IDLE;
      endcase
    end

  // store the fractions
  always_ff @(posedge clk)
    if (fit_ready) begin
      if (post_state == POST_FIT_X)
        fraction_x <= fit_x_applies ? fit_fraction : '0;
      else
        fraction_y <= fit_y_applies ? fit_fraction : '0;
    end

  // collect the tile results
  assign tile_ox = 7'({peak_x - 3'd2, 4'b0}) + 7'(fraction_x);
  assign tile_oy = 7'({peak_y - 3'd2, 4'b0}) + 7'(fraction_y);
  assign tile_is_zero = best == '0;

  always_ff @(posedge clk)
    if (start) begin
      total_x <= '0;
      total_y <= '0;
      used_count <= '0;
    end else if (post_state == POST_TILE) begin
      tile_edge[post_tile] <= peak_x == 3'd0 || peak_x == 3'd4 || peak_y == 3'd0 || peak_y == 3'd4;
      tile_zero[post_tile] <= tile_is_zero;
      tile_used[post_tile] <= !tile_is_zero;
      case (post_tile)
        2'd0: tile_peaks[5:0] <= {peak_y - 3'd2, peak_x - 3'd2};
        2'd1: tile_peaks[11:6] <= {peak_y - 3'd2, peak_x - 3'd2};
        2'd2: tile_peaks[17:12] <= {peak_y - 3'd2, peak_x - 3'd2};
        default: tile_peaks[23:18] <= {peak_y - 3'd2, peak_x - 3'd2};
      endcase
      if (!tile_is_zero) begin
        total_x <= total_x + 9'(tile_ox);
        total_y <= total_y + 9'(tile_oy);
        used_count <= used_count + 3'd1;
      end
    end

  // divide the totals by the used tiles
  // Restoring division of 2|total| + n by 2n, one numerator bit a cycle.
  logic [3:0] divisor;
  logic [2:0] rest_x;
  logic [2:0] rest_y;
  logic [8:0] quotient_x;
  logic [8:0] quotient_y;
  logic [3:0] trial_x;
  logic [3:0] trial_y;
  logic       negative_x;
  logic       negative_y;

  assign divisor = {used_count, 1'b0};
  assign trial_x = {rest_x, quotient_x[8]};
  assign trial_y = {rest_y, quotient_y[8]};

  always_ff @(posedge clk)
    if (post_state == POST_MEAN) begin
      if (mean_count == 4'd0) begin
        negative_x <= total_x < 0;
        negative_y <= total_y < 0;
        quotient_x <= 9'({(total_x < 0 ? -total_x : total_x), 1'b0}) + 9'(used_count);
        quotient_y <= 9'({(total_y < 0 ? -total_y : total_y), 1'b0}) + 9'(used_count);
        rest_x <= '0;
        rest_y <= '0;
      end else if (mean_count != 4'd10) begin
        rest_x <= trial_x >= divisor ? 3'(trial_x - divisor) : trial_x[2:0];
        rest_y <= trial_y >= divisor ? 3'(trial_y - divisor) : trial_y[2:0];
        quotient_x <= {quotient_x[7:0], trial_x >= divisor};
        quotient_y <= {quotient_y[7:0], trial_y >= divisor};
      end else begin
        fallback <= used_count == 3'd0;
        if (used_count == 3'd0) begin
          offset_x <= '0;
          offset_y <= '0;
        end else begin
          offset_x <= negative_x ? -16'(quotient_x) : 16'(quotient_x);
          offset_y <= negative_y ? -16'(quotient_y) : 16'(quotient_y);
        end
      end
    end

endmodule
