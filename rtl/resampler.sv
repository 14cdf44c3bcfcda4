// Resampler

module resampler (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               stall,
  input  logic               start,
  input  logic               start_buf,
  input  logic signed [15:0] offset_x,
  input  logic signed [15:0] offset_y,

  output logic               a_rd_en,
  output logic               b_rd_en,
  output logic [9:0]         a_addr,
  output logic [9:0]         b_addr,
  output logic               rd_buf,
  input  logic [63:0]        a_word,
  input  logic [63:0]        b_word,

  output logic               pix_valid,
  output logic signed [15:0] pix_ai,
  output logic signed [15:0] pix_aq,
  output logic signed [15:0] pix_bi,
  output logic signed [15:0] pix_bq,
  output logic               pix_mask,

  output logic               release_pulse,
  output logic               release_buf,
  output logic               busy
);

  // B words are requested from cycle 1 and the three lines ahead of the
  // output are in the chain by cycle 60. A pairs are then requested from
  // cycle 62, so pixels leave in cycles 65 to 2112 and the interferogram
  // finishes its last cell in cycle 2148.
  localparam logic [11:0] LAST_CYCLE = 12'd2175;
  localparam logic [11:0] A_ARM      = 12'd60;

  // Outer taps are never positive, so keep their magnitudes
  typedef struct packed {
    logic [3:0] outer0;
    logic [7:0] inner1;
    logic [6:0] inner2;
    logic [3:0] outer3;
  } taps_t;

  function automatic taps_t kernel(input logic [3:0] fraction);
    case (fraction)
      4'd0:    kernel = '{4'd0, 8'd128, 7'd0,   4'd0};
      4'd1:    kernel = '{4'd4, 8'd127, 7'd5,   4'd0};
      4'd2:    kernel = '{4'd6, 8'd123, 7'd12,  4'd1};
      4'd3:    kernel = '{4'd8, 8'd118, 7'd20,  4'd2};
      4'd4:    kernel = '{4'd9, 8'd111, 7'd29,  4'd3};
      4'd5:    kernel = '{4'd9, 8'd102, 7'd39,  4'd4};
      4'd6:    kernel = '{4'd9, 8'd93,  7'd50,  4'd6};
      4'd7:    kernel = '{4'd9, 8'd83,  7'd61,  4'd7};
      4'd8:    kernel = '{4'd8, 8'd72,  7'd72,  4'd8};
      4'd9:    kernel = '{4'd7, 8'd61,  7'd83,  4'd9};
      4'd10:   kernel = '{4'd6, 8'd50,  7'd93,  4'd9};
      4'd11:   kernel = '{4'd4, 8'd39,  7'd102, 4'd9};
      4'd12:   kernel = '{4'd3, 8'd29,  7'd111, 4'd9};
      4'd13:   kernel = '{4'd2, 8'd20,  7'd118, 4'd8};
      4'd14:   kernel = '{4'd1, 8'd12,  7'd123, 4'd6};
      default: kernel = '{4'd0, 8'd5,   7'd127, 4'd4};
    endcase
  endfunction

  function automatic logic signed [23:0] taps_front(input logic signed [15:0] first,
                                                    input logic signed [15:0] second,
                                                    input logic [3:0]         outer,
                                                    input logic [7:0]         inner);
    logic signed [20:0] product0;
    logic signed [24:0] product1;
    product0   = first * signed'({1'b0, outer});
    product1   = second * signed'({1'b0, inner});
    taps_front = 24'(product1 - product0);
  endfunction

  function automatic logic signed [23:0] taps_back(input logic signed [15:0] third,
                                                   input logic signed [15:0] fourth,
                                                   input logic [6:0]         inner,
                                                   input logic [3:0]         outer);
    logic signed [23:0] product2;
    logic signed [23:0] product3;
    product2  = third * signed'({1'b0, inner});
    product3  = fourth * signed'({1'b0, outer});
    taps_back = product2 - product3;
  endfunction

  function automatic logic signed [15:0] round_sat4(input logic signed [20:0] product0,
                                                    input logic signed [24:0] product1,
                                                    input logic signed [23:0] product2,
                                                    input logic signed [20:0] product3);
    logic signed [24:0] total;
    logic signed [17:0] scaled;
    total  = product1 + product2 - product0 - product3 + 25'sd64;
    scaled = 18'(total >>> 7);
    if (scaled > 18'sd32767)
      round_sat4 = 16'sh7fff;
    else if (scaled < -18'sd32768)
      round_sat4 = 16'sh8000;
    else
      round_sat4 = scaled[15:0];
  endfunction

  function automatic logic signed [15:0] round_sat(input logic signed [23:0] front,
                                                   input logic signed [23:0] back);
    logic signed [24:0] total;
    logic signed [17:0] scaled;
    total  = front + back + 25'sd64;
    scaled = 18'(total >>> 7);
    if (scaled > 18'sd32767)
      round_sat = 16'sh7fff;
    else if (scaled < -18'sd32768)
      round_sat = 16'sh8000;
    else
      round_sat = scaled[15:0];
  endfunction

  // Clock gates
  logic run;
  logic unit_clk;
  logic real_clk;
  logic config_clk;

  assign run = busy && !stall;

  clock_gate unit_gate (
    .clk         (clk),
    .enable      (run || start),
    .test_enable (test_mode),
    .gclk        (unit_clk)
  );

  clock_gate real_gate (
    .clk         (clk),
    .enable      (busy || start),
    .test_enable (test_mode),
    .gclk        (real_clk)
  );

  clock_gate config_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gclk        (config_clk)
  );

  // Take the patch configuration
  logic signed [2:0] int_x;
  logic signed [2:0] int_y;
  logic [3:0]        frac_x;
  logic [3:0]        frac_y;
  logic signed [2:0] low_x;
  logic signed [2:0] low_y;
  logic signed [7:0] high_x;
  logic signed [7:0] high_y;

  assign int_x  = 3'(offset_x >>> 4);
  assign int_y  = 3'(offset_y >>> 4);
  assign frac_x = offset_x[3:0];
  assign frac_y = offset_y[3:0];
  assign low_x  = 3'(frac_x != 4'd0) - int_x;
  assign low_y  = 3'(frac_y != 4'd0) - int_y;
  assign high_x = 8'sd31 - 8'(int_x) - 8'(frac_x != 4'd0) - 8'(frac_x != 4'd0);
  assign high_y = 8'sd63 - 8'(int_y) - 8'(frac_y != 4'd0) - 8'(frac_y != 4'd0);

  taps_t             range_taps;
  taps_t             azimuth_taps;
  logic              align_odd;
  logic signed [1:0] word_skew;
  logic [1:0]        first_x;
  logic [4:0]        last_x;
  logic [1:0]        first_y;
  logic [5:0]        last_y;

  always_ff @(posedge config_clk) begin
    range_taps   <= kernel(frac_x);
    azimuth_taps <= kernel(frac_y);
    align_odd    <= !int_x[0];
    word_skew    <= 2'((int_x - 3'sd1) >>> 1);
    first_x      <= low_x[2] ? 2'd0 : low_x[1:0];
    last_x       <= (high_x > 8'sd31) ? 5'd31 : high_x[4:0];
    first_y      <= low_y[2] ? 2'd0 : low_y[1:0];
    last_y       <= (high_y > 8'sd63) ? 6'd63 : high_y[5:0];
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n)
      rd_buf <= 1'b0;
    else
      rd_buf <= start_buf;
  end

  assign release_buf = rd_buf;

  // Count the stage cycles
  logic [11:0] cycle;
  logic        release_due;
  logic        steady;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      cycle       <= 12'd0;
      release_due <= 1'b0;
      steady      <= 1'b0;
    end else if (start) begin
      busy        <= 1'b1;
      cycle       <= 12'd0;
      release_due <= 1'b0;
      steady      <= 1'b0;
    end else begin
      cycle       <= cycle + 12'd1;
      release_due <= (cycle == LAST_CYCLE - 12'd1);
      if (release_due)
        busy <= 1'b0;
      if (cycle == A_ARM)
        steady <= 1'b1;
    end
  end

  // Hold the pulse through stalled cycles, so one edge takes it
  assign release_pulse = release_due && !stall;

  // Request B lines for the range filter
  logic              feed_on;
  logic              feed_gap;
  logic [6:0]        feed_line;
  logic [4:0]        feed_word;
  logic signed [7:0] source_line;
  logic signed [5:0] source_word;
  logic              b_low;
  logic              b_high;
  logic              b_pair;

  assign source_word = 6'(feed_word) + 6'(word_skew);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_on   <= 1'b0;
      feed_gap  <= 1'b0;
      feed_line <= 7'd0;
      feed_word <= 5'd0;
      b_rd_en   <= 1'b0;
      b_low     <= 1'b0;
      b_high    <= 1'b0;
      b_pair    <= 1'b0;
    end else if (start) begin
      feed_on   <= 1'b1;
      feed_gap  <= 1'b0;
      feed_line <= 7'd0;
      feed_word <= 5'd0;
      b_rd_en   <= 1'b0;
    end else if (feed_on && !feed_gap) begin
      b_rd_en  <= 1'b1;
      b_low    <= source_word < 6'sd0;
      b_high   <= source_word > 6'sd15;
      b_pair   <= feed_word >= 5'd2;
      // Leave a cycle after each steady-state word but around the line change
      feed_gap <= (feed_line >= 7'd3) && (feed_word >= 5'd2) && (feed_word <= 5'd15);
      if (feed_word == 5'd17) begin
        feed_word <= 5'd0;
        feed_line <= feed_line + 7'd1;
        if (feed_line == 7'd66)
          feed_on <= 1'b0;
      end else begin
        feed_word <= feed_word + 5'd1;
      end
    end else begin
      b_rd_en  <= 1'b0;
      feed_gap <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (start)
      source_line <= 8'(int_y) - 8'sd1;
    else if (feed_on && !feed_gap && feed_word == 5'd17)
      source_line <= source_line + 8'sd1;
  end

  always_ff @(posedge unit_clk) begin
    if (feed_on && !feed_gap) begin
      b_addr[9:4] <= source_line < 8'sd0  ? 6'd0  :
                     source_line > 8'sd63 ? 6'd63 : source_line[5:0];
      b_addr[3:0] <= source_word < 6'sd0  ? 4'd0  :
                     source_word > 6'sd15 ? 4'd15 : source_word[3:0];
    end
  end

  // Request A pairs in step with the output
  logic       a_on;
  logic       a_gap;
  logic [9:0] a_pair;
  logic       a_mask_even;
  logic       a_mask_odd;
  logic       mask_line;
  logic [4:0] even_x;

  assign even_x    = {a_pair[3:0], 1'b0};
  assign mask_line = (a_pair[9:4] < 6'(first_y)) || (a_pair[9:4] > last_y);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_on        <= 1'b0;
      a_gap       <= 1'b0;
      a_pair      <= 10'd0;
      a_rd_en     <= 1'b0;
      a_mask_even <= 1'b0;
      a_mask_odd  <= 1'b0;
    end else if (start) begin
      a_on    <= 1'b0;
      a_gap   <= 1'b0;
      a_pair  <= 10'd0;
      a_rd_en <= 1'b0;
    end else if (a_on && !a_gap) begin
      a_rd_en     <= 1'b1;
      a_mask_even <= mask_line || (even_x < 5'(first_x)) || (even_x > last_x);
      a_mask_odd  <= mask_line || ((even_x + 5'd1) < 5'(first_x)) || ((even_x + 5'd1) > last_x);
      a_gap       <= 1'b1;
      a_pair      <= a_pair + 10'd1;
      if (a_pair == 10'd1023)
        a_on <= 1'b0;
    end else begin
      a_rd_en <= 1'b0;
      a_gap   <= 1'b0;
      if (cycle == A_ARM)
        a_on <= 1'b1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (a_on && !a_gap)
      a_addr <= a_pair;
  end

  // Delay the request tags to the data
  logic [3:1] b_valid_tag;
  logic [3:1] b_low_tag;
  logic [3:1] b_high_tag;
  logic [5:1] b_pair_tag;
  logic [4:1] a_valid_tag;
  logic [3:1] a_even_tag;
  logic [3:1] a_odd_tag;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_tag <= '0;
      b_low_tag   <= '0;
      b_high_tag  <= '0;
      b_pair_tag  <= '0;
      a_valid_tag <= '0;
      a_even_tag  <= '0;
      a_odd_tag   <= '0;
    end else begin
      b_valid_tag <= {b_valid_tag[2:1], b_rd_en};
      b_low_tag   <= {b_low_tag[2:1], b_low};
      b_high_tag  <= {b_high_tag[2:1], b_high};
      b_pair_tag  <= {b_pair_tag[4:1], b_rd_en && b_pair};
      a_valid_tag <= {a_valid_tag[3:1], a_rd_en};
      a_even_tag  <= {a_even_tag[2:1], a_mask_even};
      a_odd_tag   <= {a_odd_tag[2:1], a_mask_odd};
    end
  end

  // Track the reads in flight in real time. A stall freezes the consumer
  // but not the store, so a word that lands in a stalled cycle is parked.
  logic [3:1] b_flight;
  logic [3:1] a_flight;

  always_ff @(posedge real_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_flight <= '0;
      a_flight <= '0;
    end else begin
      b_flight <= {b_flight[2:1], b_rd_en && !stall};
      a_flight <= {a_flight[2:1], a_rd_en && !stall};
    end
  end

  // Park B words
  logic            b_take;
  logic            b_empty;
  logic            b_store;
  logic            b_load;
  logic [1:0]      b_count;
  logic [1:0]      b_head;
  logic [1:0]      b_tail;
  logic [2:0][63:0] b_parked;
  logic [63:0]     b_out;

  assign b_take  = b_valid_tag[3] && !stall;
  assign b_empty = b_count == 2'd0;
  assign b_store = b_flight[3] && !(b_take && b_empty);
  assign b_load  = b_take && !b_empty;
  assign b_out   = b_empty ? b_word : b_parked[b_head];

  always_ff @(posedge real_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_count <= 2'd0;
      b_head  <= 2'd0;
      b_tail  <= 2'd0;
    end else begin
      b_count <= b_count + 2'(b_store) - 2'(b_load);
      if (b_store)
        b_tail <= (b_tail == 2'd2) ? 2'd0 : b_tail + 2'd1;
      if (b_load)
        b_head <= (b_head == 2'd2) ? 2'd0 : b_head + 2'd1;
    end
  end

  for (genvar e = 0; e < 3; e++) begin : b_entry
    logic entry_clk;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (b_store && b_tail == 2'(e)),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    logic [63:0] parked;

    always_ff @(posedge entry_clk) begin
      parked <= b_word;
    end

    assign b_parked[e] = parked;
  end

  // Park A words
  logic        a_take;
  logic        a_empty;
  logic        a_store;
  logic        a_load;
  logic [1:0]  a_count;
  logic        a_head;
  logic        a_tail;
  logic [1:0][63:0] a_parked;
  logic [63:0] a_out;

  assign a_take  = a_valid_tag[3] && !stall;
  assign a_empty = a_count == 2'd0;
  assign a_store = a_flight[3] && !(a_take && a_empty);
  assign a_load  = a_take && !a_empty;
  assign a_out   = a_empty ? a_word : a_parked[a_head];

  always_ff @(posedge real_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_count <= 2'd0;
      a_head  <= 1'b0;
      a_tail  <= 1'b0;
    end else begin
      a_count <= a_count + 2'(a_store) - 2'(a_load);
      if (a_store)
        a_tail <= !a_tail;
      if (a_load)
        a_head <= !a_head;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : a_entry
    logic entry_clk;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (a_store && a_tail == 1'(e)),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    logic [63:0] parked;

    always_ff @(posedge entry_clk) begin
      parked <= a_word;
    end

    assign a_parked[e] = parked;
  end

  // Shift B words into the range window, clamping at the line ends. The
  // window is kept aligned to the first tap, so no mux sits before the
  // multipliers.
  logic             window_clk;
  logic [63:0]      arrival;
  logic [5:0][31:0] window;

  clock_gate window_gate (
    .clk         (clk),
    .enable      (run && b_valid_tag[3]),
    .test_enable (test_mode),
    .gclk        (window_clk)
  );

  always_comb begin
    if (b_low_tag[3])
      arrival = {2{b_out[31:0]}};
    else if (b_high_tag[3])
      arrival = {2{b_out[63:32]}};
    else
      arrival = b_out;
  end

  always_ff @(posedge window_clk) begin
    window[2:0] <= window[4:2];
    window[3]   <= align_odd ? arrival[31:0] : window[5];
    window[4]   <= align_odd ? arrival[63:32] : arrival[31:0];
    window[5]   <= arrival[63:32];
  end

  // Register the four range products and leave their sum to the filter
  // register. The multiply and the sum together miss setup at the slow corner.
  logic signed [20:0] range_product0 [2][2];
  logic signed [24:0] range_product1 [2][2];
  logic signed [23:0] range_product2 [2][2];
  logic signed [20:0] range_product3 [2][2];

  always_ff @(posedge unit_clk) begin
    for (int px = 0; px < 2; px++) begin
      for (int c = 0; c < 2; c++) begin
        range_product0[px][c] <= $signed(window[px][16*c +: 16]) * signed'({1'b0, range_taps.outer0});
        range_product1[px][c] <= $signed(window[px + 1][16*c +: 16]) * signed'({1'b0, range_taps.inner1});
        range_product2[px][c] <= $signed(window[px + 2][16*c +: 16]) * signed'({1'b0, range_taps.inner2});
        range_product3[px][c] <= $signed(window[px + 3][16*c +: 16]) * signed'({1'b0, range_taps.outer3});
      end
    end
  end

  logic        filter_clk;
  logic [63:0] filtered;

  clock_gate filter_gate (
    .clk         (clk),
    .enable      (run && b_pair_tag[5]),
    .test_enable (test_mode),
    .gclk        (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    for (int px = 0; px < 2; px++) begin
      for (int c = 0; c < 2; c++) begin
        filtered[32*px + 16*c +: 16] <= round_sat4(range_product0[px][c], range_product1[px][c],
                                                   range_product2[px][c], range_product3[px][c]);
      end
    end
  end

  // Move filtered pairs into the line buffer
  logic pending;
  logic advance;

  assign advance = pending && (!steady || a_valid_tag[1]);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n)
      pending <= 1'b0;
    else
      pending <= (b_pair_tag[5]) || (pending && !advance);
  end

  // Keep three filtered lines and the pair of the fourth as one shift chain
  logic              chain_clk;
  logic [63:0]       newest;
  logic [47:0][63:0] lines;

  clock_gate chain_gate (
    .clk         (clk),
    .enable      (run && advance),
    .test_enable (test_mode),
    .gclk        (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    newest <= filtered;
    lines  <= {newest, lines[47:1]};
  end

  // Filter along azimuth, even pixel then odd pixel of each pair. Take the
  // even pixels as the chain advances, so no mux sits before the multipliers.
  logic [3:0][31:0] column_pixel;

  always_ff @(posedge unit_clk) begin
    if (advance)
      column_pixel <= {filtered[31:0], lines[33][31:0], lines[17][31:0], lines[1][31:0]};
    else
      column_pixel <= {newest[63:32], lines[32][63:32], lines[16][63:32], lines[0][63:32]};
  end

  logic signed [23:0] azimuth_front [2];
  logic signed [23:0] azimuth_back  [2];

  always_ff @(posedge unit_clk) begin
    for (int c = 0; c < 2; c++) begin
      azimuth_front[c] <= taps_front(column_pixel[0][16*c +: 16], column_pixel[1][16*c +: 16],
                                     azimuth_taps.outer0, azimuth_taps.inner1);
      azimuth_back[c]  <= taps_back(column_pixel[2][16*c +: 16], column_pixel[3][16*c +: 16],
                                    azimuth_taps.inner2, azimuth_taps.outer3);
    end
  end

  always_ff @(posedge unit_clk) begin
    pix_bi <= round_sat(azimuth_front[0], azimuth_back[0]);
    pix_bq <= round_sat(azimuth_front[1], azimuth_back[1]);
  end

  // Align A with B'
  logic        odd_clk;
  logic [31:0] a_odd;

  clock_gate odd_gate (
    .clk         (clk),
    .enable      (run && a_valid_tag[3]),
    .test_enable (test_mode),
    .gclk        (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    a_odd <= a_out[63:32];
  end

  always_ff @(posedge unit_clk) begin
    if (a_valid_tag[3]) begin
      pix_ai <= a_out[15:0];
      pix_aq <= a_out[31:16];
    end else begin
      pix_ai <= a_odd[15:0];
      pix_aq <= a_odd[31:16];
    end
  end

  logic mask_odd;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_mask  <= 1'b0;
      mask_odd  <= 1'b0;
    end else begin
      pix_valid <= a_valid_tag[3] || a_valid_tag[4];
      pix_mask  <= a_valid_tag[3] ? a_even_tag[3] : mask_odd;
      if (a_valid_tag[3])
        mask_odd <= a_odd_tag[3];
    end
  end

endmodule
