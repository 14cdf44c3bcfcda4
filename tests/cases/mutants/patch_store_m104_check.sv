// Patch store mutant 104 equivalence

// Buffer macro that keeps one word
// Only the word at the watched address is stored. A read of any other
// address returns a free value, so the harness compares reads of the watched
// address alone. The watched address is a register that holds its free
// initial value, so every address is covered.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [8:0]  watch;
  logic [63:0] other;
  logic [63:0] word;

  always_ff @(posedge A_CLK)
    watch <= watch;

  // Write under the bit mask, read otherwise, as the kit model does
  always_ff @(posedge A_CLK)
    if (A_MEN && A_WEN) begin
      if (A_ADDR == watch)
        word <= (word & ~A_BM) | (A_DIN & A_BM);
      if (A_REN)
        A_DOUT <= A_DIN;
    end else if (A_MEN && A_REN) begin
      A_DOUT <= (A_ADDR == watch) ? word : other;
    end

endmodule

module patch_store_m104_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic        wr_buf,
  input  logic [9:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        cor_rd_en,
  input  logic        cor_buf,
  input  logic [9:0]  cor_addr,
  input  logic        res_rd_en,
  input  logic        res_buf,
  input  logic [9:0]  res_addr
);

  logic [63:0] cap_data0_original;
  logic [63:0] cap_data1_original;
  logic [63:0] cap_data0_mutant;
  logic [63:0] cap_data1_mutant;

  patch_store original (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (wr_en),
    .wr_buf    (wr_buf),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .cor_rd_en (cor_rd_en),
    .cor_buf   (cor_buf),
    .cor_addr  (cor_addr),
    .res_rd_en (res_rd_en),
    .res_buf   (res_buf),
    .res_addr  (res_addr),
    .cap_data0 (cap_data0_original),
    .cap_data1 (cap_data1_original)
  );

  patch_store_mutant mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (wr_en),
    .wr_buf    (wr_buf),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .cor_rd_en (cor_rd_en),
    .cor_buf   (cor_buf),
    .cor_addr  (cor_addr),
    .res_rd_en (res_rd_en),
    .res_buf   (res_buf),
    .res_addr  (res_addr),
    .cap_data0 (cap_data0_mutant),
    .cap_data1 (cap_data1_mutant)
  );

  // Watch one address in every macro
  logic [8:0] watch;

  assign watch = original.buffer[0].bank_macro[0].ram.macro.watch;

  always_comb begin
    assume (original.buffer[0].bank_macro[1].ram.macro.watch == watch);
    assume (original.buffer[1].bank_macro[0].ram.macro.watch == watch);
    assume (original.buffer[1].bank_macro[1].ram.macro.watch == watch);
    assume (mutant.buffer[0].bank_macro[0].ram.macro.watch == watch);
    assume (mutant.buffer[0].bank_macro[1].ram.macro.watch == watch);
    assume (mutant.buffer[1].bank_macro[0].ram.macro.watch == watch);
    assume (mutant.buffer[1].bank_macro[1].ram.macro.watch == watch);
  end

  // Compare the registers and the words that the change leaves alone
  logic same_registers;
  logic same_words;

  assign same_registers = mutant.write_data == original.write_data
      && mutant.buffer[0].access == original.buffer[0].access && mutant.buffer[1].access == original.buffer[1].access
      && mutant.buffer[0].write == original.buffer[0].write && mutant.buffer[1].write == original.buffer[1].write
      && mutant.buffer[0].address == original.buffer[0].address && mutant.buffer[1].address == original.buffer[1].address
      && mutant.buffer[0].bank == original.buffer[0].bank && mutant.buffer[1].bank == original.buffer[1].bank;
  assign same_words = mutant.buffer[0].bank_macro[0].ram.macro.word == original.buffer[0].bank_macro[0].ram.macro.word
      && mutant.buffer[0].bank_macro[1].ram.macro.word == original.buffer[0].bank_macro[1].ram.macro.word
      && mutant.buffer[1].bank_macro[0].ram.macro.word == original.buffer[1].bank_macro[0].ram.macro.word;

  always_comb begin
    assert (same_registers);
    assert (same_words);
  end

  // Keep the clock gates in functional mode
  always_comb
    assume (!test_mode);

  // Start in reset with both copies alike
  // The registers without reset and the macro words start equal, as two
  // builds of one module with the same contents would.
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first) begin
      assume (!rst_n);
      assume (same_registers && same_words);
      assume (mutant.buffer[1].bank_macro[1].ram.macro.word == original.buffer[1].bank_macro[1].ram.macro.word);
    end

  // Follow the fill of each buffer
  // A buffer is filled with beats 0 to 1023 in order, and a core reset
  // abandons every partly loaded patch (Interface, Image streams and Resets).
  logic [9:0] filled [2];
  logic       complete [2];

  for (genvar b = 0; b < 2; b++) begin : fill
    wire write_here = wr_en && wr_buf == 1'(b);

    always_ff @(posedge clk)
      if (!rst_n) begin
        filled[b] <= '0;
        complete[b] <= 1'b0;
      end else if (write_here) begin
        filled[b] <= filled[b] + 10'd1;
        complete[b] <= filled[b] == 10'd1023;
      end

    // Write beats in order
    always_comb
      if (write_here)
        assume (wr_addr == filled[b]);

    // Read only a buffer that holds a whole patch and is not being filled
    // The schedule gives each buffer to one user at a time: the loader while
    // it fills, then the correlator, then the resampler (Engine plan, Patch
    // buffers; Interface, Where requests meet).
    always_comb begin
      if (cor_rd_en && cor_buf == 1'(b))
        assume (complete[b] && filled[b] == 10'd0 && !write_here);
      if (res_rd_en && res_buf == 1'(b))
        assume (complete[b] && filled[b] == 10'd0 && !write_here);
    end
  end

  // Follow reads of the watched address
  // The read word is in the capture register after the third edge and is
  // taken by the consumer at the fourth (Engine plan, Patch buffers).
  logic [2:0] watched [2];

  for (genvar b = 0; b < 2; b++) begin : read
    wire       cor_here = cor_rd_en && cor_buf == 1'(b);
    wire       res_here = res_rd_en && res_buf == 1'(b);
    wire [9:0] address = cor_here ? cor_addr : res_addr;

    always_ff @(posedge clk)
      if (!rst_n)
        watched[b] <= '0;
      else
        watched[b] <= {watched[b][1:0], (cor_here || res_here) && address[8:0] == watch};
  end

  // Compare the changed word once a fill has passed its second half
  // The mutant also writes beats 0 to 511 into the second bank of buffer 1.
  // Beat 512 + watch writes the watched word again in both copies, so the
  // word is equal from then on, and always while buffer 1 can be read.
  logic pending;

  assign pending = original.buffer[1].access && original.buffer[1].write
      && original.buffer[1].address == {1'b1, watch};

  always_comb
    if (rst_n && (complete[1] || filled[1] > 10'd512 + 10'(watch)) && !pending)
      assert (mutant.buffer[1].bank_macro[1].ram.macro.word == original.buffer[1].bank_macro[1].ram.macro.word);

  // Compare the capture registers that carry a read
  always_comb begin
    if (rst_n && watched[0][2])
      assert (cap_data0_mutant == cap_data0_original);
    if (rst_n && watched[1][2])
      assert (cap_data1_mutant == cap_data1_original);
  end

endmodule
