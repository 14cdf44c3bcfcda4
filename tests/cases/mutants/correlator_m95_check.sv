// Correlator mutant 95 equivalence

module correlator_m95_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic        start_buf,
  input  logic        cfg_fit,
  input  logic [11:0] cfg_phase,
  input  logic [10:0] cfg_cut_cap,
  input  logic [31:0] seq,
  input  logic [63:0] a_word,
  input  logic [63:0] b_word,
  input  logic        take
);

  // Use the lane count of the engine
  localparam int LANES = 3;

  logic       free;
  logic       done;
  logic [3:0] tile_zero_original;
  logic [3:0] tile_zero_mutant;

  correlator #(
    .LANES (LANES)
  ) original (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .start       (start),
    .start_buf   (start_buf),
    .cfg_fit     (cfg_fit),
    .cfg_phase   (cfg_phase),
    .cfg_cut_cap (cfg_cut_cap),
    .seq         (seq),
    .rd_en       (),
    .a_addr      (),
    .b_addr      (),
    .rd_buf      (),
    .a_word      (a_word),
    .b_word      (b_word),
    .free        (free),
    .done        (done),
    .take        (take),
    .offset_x    (),
    .offset_y    (),
    .tile_edge   (),
    .tile_zero   (tile_zero_original),
    .tile_used   (),
    .fallback    (),
    .tile_peaks  (),
    .out_fit     (),
    .out_phase   (),
    .out_cut_cap (),
    .out_seq     ()
  );

  correlator_mutant #(
    .LANES (LANES)
  ) mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .start       (start),
    .start_buf   (start_buf),
    .cfg_fit     (cfg_fit),
    .cfg_phase   (cfg_phase),
    .cfg_cut_cap (cfg_cut_cap),
    .seq         (seq),
    .rd_en       (),
    .a_addr      (),
    .b_addr      (),
    .rd_buf      (),
    .a_word      (a_word),
    .b_word      (b_word),
    .free        (),
    .done        (),
    .take        (take),
    .offset_x    (),
    .offset_y    (),
    .tile_edge   (),
    .tile_zero   (tile_zero_mutant),
    .tile_used   (),
    .fallback    (),
    .tile_peaks  (),
    .out_fit     (),
    .out_phase   (),
    .out_cut_cap (),
    .out_seq     ()
  );

  // Compare the registers that the change leaves alone
  logic             same_control;
  logic             same_rows;
  logic [LANES-1:0] same_lane;
  logic             same_data;

  assign same_control = mutant.free == original.free && mutant.done == original.done
      && mutant.running == original.running && mutant.prologue == original.prologue
      && mutant.base == original.base && mutant.row == original.row
      && mutant.dy == original.dy && mutant.tile == original.tile
      && mutant.tailing == original.tailing && mutant.tail_count == original.tail_count
      && mutant.fetch_active == original.fetch_active && mutant.fetch_count == original.fetch_count
      && mutant.real_d1 == original.real_d1 && mutant.load_d1 == original.load_d1
      && mutant.report_d1 == original.report_d1 && mutant.base_d1 == original.base_d1
      && mutant.real_d2 == original.real_d2 && mutant.load_d2 == original.load_d2
      && mutant.report_d2 == original.report_d2 && mutant.base_d2 == original.base_d2
      && mutant.tree_valid == original.tree_valid && mutant.tree_first == original.tree_first
      && mutant.tree_last == original.tree_last && mutant.sum_ready == original.sum_ready
      && mutant.square_second == original.square_second && mutant.mag_valid == original.mag_valid
      && mutant.pos_x == original.pos_x && mutant.pos_y == original.pos_y
      && mutant.tile_ready == original.tile_ready && mutant.post_state == original.post_state
      && mutant.post_tile == original.post_tile && mutant.mean_count == original.mean_count
      && mutant.u_fit.phase == original.u_fit.phase && mutant.u_fit.ready == original.u_fit.ready;

  always_comb begin
    same_rows = mutant.a_current == original.a_current && mutant.b_current == original.b_current;
    for (int j = 0; j < 8; j++)
      if (mutant.a_next[j] != original.a_next[j])
        same_rows = 1'b0;
    for (int j = 0; j < 9; j++)
      if (mutant.b_next[j] != original.b_next[j])
        same_rows = 1'b0;
  end

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [4:0] same_sums;

    for (genvar d = 0; d < 5; d++) begin : lag
      assign same_sums[d] = mutant.g_lane[l].u_lane.g_lag[d].lag_re == original.g_lane[l].u_lane.g_lag[d].lag_re
          && mutant.g_lane[l].u_lane.g_lag[d].lag_im == original.g_lane[l].u_lane.g_lag[d].lag_im;
    end

    assign same_lane[l] = &same_sums
        && mutant.g_lane[l].u_lane.a_pixel == original.g_lane[l].u_lane.a_pixel
        && mutant.g_lane[l].u_lane.b_pixel == original.g_lane[l].u_lane.b_pixel
        && mutant.g_lane[l].u_lane.product_re == original.g_lane[l].u_lane.product_re
        && mutant.g_lane[l].u_lane.product_im == original.g_lane[l].u_lane.product_im
        && mutant.g_lane[l].u_lane.lag == original.g_lane[l].u_lane.lag
        && mutant.g_lane[l].u_lane.accum_hit == original.g_lane[l].u_lane.accum_hit
        && mutant.g_lane[l].u_lane.lag_first == original.g_lane[l].u_lane.lag_first;
  end

  assign same_data = same_rows && &same_lane
      && mutant.tree_re_held == original.tree_re_held && mutant.tree_im_held == original.tree_im_held
      && mutant.sum_re == original.sum_re && mutant.sum_im == original.sum_im
      && mutant.magnitude == original.magnitude && mutant.best == original.best;

  // Give equal sums and products for equal operands
  // The script cuts the adders and multipliers of both copies and drives
  // their outputs with free values. Equal operands give equal results in
  // both copies, as the logic would, and the solver need not compare the
  // two circuits bit by bit.
  for (genvar l = 0; l < LANES; l++) begin : operand
    always_comb begin
      if (mutant.g_lane[l].u_lane.a_pixel == original.g_lane[l].u_lane.a_pixel
          && mutant.g_lane[l].u_lane.b_pixel == original.g_lane[l].u_lane.b_pixel)
        assume (mutant.g_lane[l].u_lane.pair_re == original.g_lane[l].u_lane.pair_re
            && mutant.g_lane[l].u_lane.pair_im == original.g_lane[l].u_lane.pair_im);
      if (mutant.g_lane[l].u_lane.restart == original.g_lane[l].u_lane.restart
          && mutant.g_lane[l].u_lane.held_re == original.g_lane[l].u_lane.held_re
          && mutant.g_lane[l].u_lane.held_im == original.g_lane[l].u_lane.held_im
          && mutant.g_lane[l].u_lane.product_re == original.g_lane[l].u_lane.product_re
          && mutant.g_lane[l].u_lane.product_im == original.g_lane[l].u_lane.product_im)
        assume (mutant.g_lane[l].u_lane.next_re == original.g_lane[l].u_lane.next_re
            && mutant.g_lane[l].u_lane.next_im == original.g_lane[l].u_lane.next_im);
    end
  end

  logic same_reports;

  always_comb begin
    same_reports = 1'b1;
    for (int l = 0; l < LANES; l++)
      if (mutant.lane_re[l] != original.lane_re[l] || mutant.lane_im[l] != original.lane_im[l])
        same_reports = 1'b0;
  end

  always_comb begin
    if (same_reports)
      assume (mutant.tree_re == original.tree_re && mutant.tree_im == original.tree_im);
    if (mutant.square_abs == original.square_abs && mutant.square_second == original.square_second
        && mutant.magnitude == original.magnitude)
      assume (mutant.square_total == original.square_total);
  end

  // Start in reset with both copies alike
  // The registers without reset start equal, as in two builds of one module.
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first) begin
      assume (!rst_n);
      assume (same_data);
      assume (tile_zero_mutant == tile_zero_original);
    end

  // Keep functional mode
  // Test mode enables every clock gate (Interface, Test).
  always_comb
    assume (!test_mode);

  // Start only while free and take only while done
  // The loader stages a patch only when the correlator is free or taken and
  // commits it three edges later, and stage R takes the patch only while
  // done is high (Engine plan, Unit interfaces).
  always_comb begin
    if (start)
      assume (free);
    if (take)
      assume (done);
  end

  // Name the state of the original
  logic       running;
  logic       tailing;
  logic [6:0] tail_count;
  logic [2:0] post_state;
  logic [2:0] phase;
  logic       fitted;
  logic       fitting;
  logic       quiet;
  logic [5:0] fit_left;
  logic [4:0] tile_left;
  logic [6:0] post_left;

  assign running = original.running;
  assign tailing = original.tailing;
  assign tail_count = original.tail_count;
  assign post_state = original.post_state;
  assign phase = original.u_fit.phase;
  assign fitted = original.u_fit.ready;

  // Post states 1 and 2 are the two fits, 3 records a tile and 4 forms the mean.
  assign fitting = post_state == 3'd1 || post_state == 3'd2;

  assign quiet = !running && !tailing && !original.report_d1 && !original.report_d2
      && !original.tree_valid && !original.sum_ready && !original.square_second
      && !original.mag_valid && !original.tile_ready && post_state == 3'd0 && phase == 3'd0 && !fitted;

  // Count the edges until the tile results are collected
  // This holds only once no further tile is ready.
  assign fit_left = fitted ? 6'd1 : 6'd9 - 6'(phase);
  assign tile_left = original.post_tile == 2'd3 ? 5'd12 : 5'd1;

  always_comb
    case (post_state)
      3'd1: post_left = 7'(fit_left) + 7'd8 + 7'(tile_left);
      3'd2: post_left = 7'(fit_left) + 7'(tile_left);
      3'd3: post_left = 7'(tile_left);
      3'd4: post_left = 7'd11 - 7'(original.mean_count);
      default: post_left = '0;
    endcase

  // Check ownership and the step sequence
  always_comb begin
    assert (!(free && done));
    assert (free || done || running || tailing);
    if (running || tailing)
      assert (!free && !done);
    if (free || done)
      assert (quiet);
    if (running && !tailing)
      assert (original.tile <= 3'd3);
    if (tailing) begin
      assert (tail_count <= 7'd94);
      if (running)
        assert (tail_count <= 7'd26 && original.tile == 3'd4 && !original.prologue && original.base == 7'd3 * tail_count);
      else
        assert (tail_count >= 7'd27);
    end
  end

  // Check the tile result sequence and its fit
  always_comb begin
    assert (post_state <= 3'd4);
    if (post_state == 3'd4)
      assert (original.mean_count <= 4'd10);
    if (fitting)
      assert ((phase != 3'd0) != fitted);
    else
      assert (phase == 3'd0 && !fitted);
  end

  // Check that the tail drains the results
  // The last lags are reported in the step of tile 4, which ends at tail
  // count 27, and the results of tile 3 must be collected before done rises
  // at tail count 94.
  always_comb
    if (tailing) begin
      if (tail_count >= 7'd28)
        assert (!original.report_d1);
      if (tail_count >= 7'd29)
        assert (!original.report_d2);
      if (tail_count >= 7'd30)
        assert (!original.tree_valid && !original.tree_last);
      if (tail_count >= 7'd31)
        assert (!original.sum_ready);
      if (tail_count >= 7'd32)
        assert (!original.square_second);
      if (tail_count >= 7'd33)
        assert (!original.mag_valid);
      if (tail_count >= 7'd34) begin
        assert (!original.tile_ready);
        assert (tail_count + post_left <= 7'd94);
      end
    end

  // Compare both copies
  always_comb begin
    assert (same_control);
    assert (same_data);
    assert (tile_zero_mutant == tile_zero_original);
  end

endmodule
