// Unwrapper mutant 21 equivalence

// Map and queue macro that returns a free word
// Each read loads a free word, and the output holds between reads as in the
// kit model. Both copies get the same writes and reads, so the harness makes
// the free words of the two copies equal.
module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  logic [15:0] word_a;
  logic [15:0] word_b;

  always_ff @(posedge A_CLK)
    if (A_MEN && A_REN)
      A_DOUT <= word_a;

  always_ff @(posedge B_CLK)
    if (B_MEN && B_REN)
      B_DOUT <= word_b;

endmodule

module unwrapper_m21_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic [10:0] cfg_cut_cap,
  input  logic        stall,
  input  logic        map_wr_en,
  input  logic [8:0]  map_wr_addr,
  input  logic [15:0] map_wr_data
);

  logic        done;
  logic [9:0]  regions_original;
  logic [9:0]  regions_mutant;

  unwrapper original (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .start       (start),
    .cfg_cut_cap (cfg_cut_cap),
    .stall       (stall),
    .map_wr_en   (map_wr_en),
    .map_wr_addr (map_wr_addr),
    .map_wr_data (map_wr_data),
    .word_valid  (),
    .word_data   (),
    .done        (done),
    .busy        (),
    .residues    (),
    .cut_cells   (),
    .capped      (),
    .regions     (regions_original),
    .cycles      ()
  );

  unwrapper_mutant mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .start       (start),
    .cfg_cut_cap (cfg_cut_cap),
    .stall       (stall),
    .map_wr_en   (map_wr_en),
    .map_wr_addr (map_wr_addr),
    .map_wr_data (map_wr_data),
    .word_valid  (),
    .word_data   (),
    .done        (),
    .busy        (),
    .residues    (),
    .cut_cells   (),
    .capped      (),
    .regions     (regions_mutant),
    .cycles      ()
  );

  // Read the same free words in both copies
  always_comb begin
    assume (mutant.phase_map.macro.word_a == original.phase_map.macro.word_a);
    assume (mutant.phase_map.macro.word_b == original.phase_map.macro.word_b);
    assume (mutant.fill_queue.macro.word_a == original.fill_queue.macro.word_a);
    assume (mutant.fill_queue.macro.word_b == original.fill_queue.macro.word_b);
  end

  // Compare the registers that the change leaves alone
  logic same_control;
  logic same_data;
  logic same_lines;

  assign same_control = mutant.state == original.state && mutant.busy == original.busy
      && mutant.done_q == original.done_q && mutant.word_valid_q == original.word_valid_q
      && mutant.cycles == original.cycles && mutant.scan_count == original.scan_count
      && mutant.part_valid == original.part_valid && mutant.residues == original.residues
      && mutant.pair_count == original.pair_count && mutant.odd_done == original.odd_done
      && mutant.cut_cells == original.cut_cells && mutant.capped == original.capped
      && mutant.sweep_cell == original.sweep_cell && mutant.lookup_cell == original.lookup_cell
      && mutant.pend_valid == original.pend_valid && mutant.head_valid == original.head_valid
      && mutant.queue_head == original.queue_head && mutant.queue_tail == original.queue_tail
      && mutant.tail_grow == original.tail_grow && mutant.fetch_arrive == original.fetch_arrive
      && mutant.forward_arrive == original.forward_arrive && mutant.fetch_word == original.fetch_word
      && mutant.fetch_store == original.fetch_store && mutant.exam_valid == original.exam_valid
      && mutant.late_cut == original.late_cut;

  always_comb begin
    same_lines = 1'b1;
    for (int j = 0; j < 16; j++)
      if (mutant.line[j] != original.line[j])
        same_lines = 1'b0;
  end

  assign same_data = same_lines && mutant.scan_word == original.scan_word
      && mutant.part_sum == original.part_sum && mutant.part_masked == original.part_masked
      && mutant.part_cell == original.part_cell && mutant.last_residue == original.last_residue
      && mutant.cut_cell == original.cut_cell && mutant.cut_end == original.cut_end
      && mutant.word_q == original.word_q && mutant.head_cell == original.head_cell
      && mutant.head_k == original.head_k && mutant.head_fresh == original.head_fresh
      && mutant.head_w == original.head_w && mutant.head_residue == original.head_residue
      && mutant.head_seed == original.head_seed && mutant.head_parent_w == original.head_parent_w
      && mutant.read_cell == original.read_cell && mutant.exam_w == original.exam_w
      && mutant.exam_k == original.exam_k && mutant.exam_cell == original.exam_cell
      && mutant.late_cell == original.late_cell && mutant.late_w == original.late_w
      && mutant.late_parent_w == original.late_parent_w && mutant.late_k == original.late_k
      && mutant.forward_entry == original.forward_entry && mutant.exam_inside == original.exam_inside
      && mutant.pend_cell == original.pend_cell && mutant.visited == original.visited
      && mutant.map_a_q == original.map_a_q && mutant.map_b_q == original.map_b_q
      && mutant.queue_a_q == original.queue_a_q && mutant.queue_b_q == original.queue_b_q;

  // Start in reset with both copies alike
  // The registers without reset start equal, as in two builds of one module.
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first) begin
      assume (!rst_n);
      assume (same_data);
    end

  // Keep functional mode
  // Test mode enables every clock gate (Interface, Test).
  always_comb
    assume (!test_mode);

  // Follow the trailer of each patch
  // The result stream pushes the eight trailer words after done, one in
  // each cycle without stall (Engine plan, Unwrapper and result stream).
  // Word 6 carries regions (Processing and number formats, Result record).
  logic       trailer;
  logic [3:0] pushed;

  always_ff @(posedge clk)
    if (!rst_n) begin
      trailer <= 1'b0;
      pushed <= '0;
    end else if (done) begin
      trailer <= 1'b1;
      pushed <= '0;
    end else if (trailer && !stall) begin
      pushed <= pushed + 4'd1;
      if (pushed == 4'd7)
        trailer <= 1'b0;
    end

  // Hold map writes and start until the trailer is out
  // Stage R of the next patch, which writes the map, starts after the
  // trailer, and the unwrapper starts at its end (Interface, Where requests
  // meet; Engine plan, Unit interfaces).
  always_comb
    if (trailer)
      assume (!map_wr_en && !start);

  // Check the unwrapper's own state
  // State 0 is IDLE and state 12, READ_UP, is the last.
  always_comb begin
    assert (original.state <= 4'd12);
    assert (original.busy == (original.state != 4'd0));
    assert (!original.done_q || original.busy);
    assert (!trailer || original.state == 4'd0);
  end

  // Compare both copies
  always_comb begin
    assert (same_control);
    assert (same_data);
    if (original.state != 4'd0 || trailer)
      assert (regions_mutant == regions_original);
  end

endmodule
