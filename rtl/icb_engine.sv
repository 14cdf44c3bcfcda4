// Interferometric coregistration and bathymetry engine

module icb_engine #(
  parameter int LANES = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         img_a_valid,
  output logic         img_a_ready,
  input  logic [63:0]  img_a_data,
  input  logic         img_b_valid,
  output logic         img_b_ready,
  input  logic [63:0]  img_b_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         pass_clk,
  input  logic         pass_rst_n,
  input  logic         pass_in_valid,
  input  logic [127:0] pass_in_data,
  output logic         pass_out_valid,
  output logic [127:0] pass_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  logic rst_n;

  reset_sync core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // Registers and crossings
  logic        en_sync;
  logic        cfg_fit;
  logic [11:0] cfg_phase;
  logic [10:0] cfg_cut_cap;
  logic        core_busy;
  logic [15:0] records;

  ahb_regs regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .test_mode      (test_mode),
    .core_busy      (core_busy),
    .core_records   (records),
    .en_sync        (en_sync),
    .cfg_fit        (cfg_fit),
    .cfg_phase      (cfg_phase),
    .cfg_cut_cap    (cfg_cut_cap)
  );

  // Loader
  logic        a_wr_en;
  logic        a_wr_buf;
  logic [9:0]  a_wr_addr;
  logic [63:0] a_wr_data;
  logic        b_wr_en;
  logic        b_wr_buf;
  logic [9:0]  b_wr_addr;
  logic [63:0] b_wr_data;
  logic        cor_free;
  logic        take;
  logic        cor_start;
  logic        cor_buf;
  logic        cor_cfg_fit;
  logic [11:0] cor_cfg_phase;
  logic [10:0] cor_cfg_cut_cap;
  logic [31:0] cor_seq;
  logic        release_pulse;
  logic        release_buf;
  logic        loader_busy;

  patch_loader loader (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .en_sync         (en_sync),
    .cfg_fit         (cfg_fit),
    .cfg_phase       (cfg_phase),
    .cfg_cut_cap     (cfg_cut_cap),
    .img_a_valid     (img_a_valid),
    .img_a_ready     (img_a_ready),
    .img_a_data      (img_a_data),
    .img_b_valid     (img_b_valid),
    .img_b_ready     (img_b_ready),
    .img_b_data      (img_b_data),
    .a_wr_en         (a_wr_en),
    .a_wr_buf        (a_wr_buf),
    .a_wr_addr       (a_wr_addr),
    .a_wr_data       (a_wr_data),
    .b_wr_en         (b_wr_en),
    .b_wr_buf        (b_wr_buf),
    .b_wr_addr       (b_wr_addr),
    .b_wr_data       (b_wr_data),
    .cor_free        (cor_free),
    .cor_take        (take),
    .cor_start       (cor_start),
    .cor_buf         (cor_buf),
    .cor_cfg_fit     (cor_cfg_fit),
    .cor_cfg_phase   (cor_cfg_phase),
    .cor_cfg_cut_cap (cor_cfg_cut_cap),
    .cor_seq         (cor_seq),
    .release_pulse   (release_pulse),
    .release_buf     (release_buf),
    .busy            (loader_busy)
  );

  // Patch buffers
  logic        cor_rd_en;
  logic [9:0]  cor_a_addr;
  logic [9:0]  cor_b_addr;
  logic        cor_rd_buf;
  logic        res_a_rd_en;
  logic        res_b_rd_en;
  logic [9:0]  res_a_addr;
  logic [9:0]  res_b_addr;
  logic        res_rd_buf;
  logic [63:0] a_cap0;
  logic [63:0] a_cap1;
  logic [63:0] b_cap0;
  logic [63:0] b_cap1;

  patch_store store_a (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (a_wr_en),
    .wr_buf    (a_wr_buf),
    .wr_addr   (a_wr_addr),
    .wr_data   (a_wr_data),
    .cor_rd_en (cor_rd_en),
    .cor_buf   (cor_rd_buf),
    .cor_addr  (cor_a_addr),
    .res_rd_en (res_a_rd_en),
    .res_buf   (res_rd_buf),
    .res_addr  (res_a_addr),
    .cap_data0 (a_cap0),
    .cap_data1 (a_cap1)
  );

  patch_store store_b (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (b_wr_en),
    .wr_buf    (b_wr_buf),
    .wr_addr   (b_wr_addr),
    .wr_data   (b_wr_data),
    .cor_rd_en (cor_rd_en),
    .cor_buf   (cor_rd_buf),
    .cor_addr  (cor_b_addr),
    .res_rd_en (res_b_rd_en),
    .res_buf   (res_rd_buf),
    .res_addr  (res_b_addr),
    .cap_data0 (b_cap0),
    .cap_data1 (b_cap1)
  );

  // Select each consumer's buffer ahead of its own register
  logic [63:0] cor_a_word;
  logic [63:0] cor_b_word;
  logic [63:0] res_a_word;
  logic [63:0] res_b_word;

  assign cor_a_word = cor_rd_buf ? a_cap1 : a_cap0;
  assign cor_b_word = cor_rd_buf ? b_cap1 : b_cap0;
  assign res_a_word = res_rd_buf ? a_cap1 : a_cap0;
  assign res_b_word = res_rd_buf ? b_cap1 : b_cap0;

  // Correlator
  logic               cor_done;
  logic signed [15:0] cor_offset_x;
  logic signed [15:0] cor_offset_y;
  logic [3:0]         cor_tile_edge;
  logic [3:0]         cor_tile_zero;
  logic [3:0]         cor_tile_used;
  logic               cor_fallback;
  logic [23:0]        cor_tile_peaks;
  logic [11:0]        cor_out_phase;
  logic [10:0]        cor_out_cut_cap;
  logic [31:0]        cor_out_seq;

  correlator #(.LANES(LANES)) cor (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .start       (cor_start),
    .start_buf   (cor_buf),
    .cfg_fit     (cor_cfg_fit),
    .cfg_phase   (cor_cfg_phase),
    .cfg_cut_cap (cor_cfg_cut_cap),
    .seq         (cor_seq),
    .rd_en       (cor_rd_en),
    .a_addr      (cor_a_addr),
    .b_addr      (cor_b_addr),
    .rd_buf      (cor_rd_buf),
    .a_word      (cor_a_word),
    .b_word      (cor_b_word),
    .free        (cor_free),
    .done        (cor_done),
    .take        (take),
    .offset_x    (cor_offset_x),
    .offset_y    (cor_offset_y),
    .tile_edge   (cor_tile_edge),
    .tile_zero   (cor_tile_zero),
    .tile_used   (cor_tile_used),
    .fallback    (cor_fallback),
    .tile_peaks  (cor_tile_peaks),
    .out_fit     (),
    .out_phase   (cor_out_phase),
    .out_cut_cap (cor_out_cut_cap),
    .out_seq     (cor_out_seq)
  );

  // Stage R starts once the phase map and the resampler are free
  logic res_busy;
  logic map_free;

  assign take = cor_done && map_free && !res_busy;

  // Hold the patch context for stage U and the trailer. One copy is enough
  // because stage R of the next patch starts only after this trailer.
  logic        [31:0] patch_seq;
  logic signed [15:0] patch_offset_x;
  logic signed [15:0] patch_offset_y;
  logic        [3:0]  patch_tile_edge;
  logic        [3:0]  patch_tile_zero;
  logic        [3:0]  patch_tile_used;
  logic               patch_fallback;
  logic        [23:0] patch_tile_peaks;
  logic        [10:0] patch_cut_cap;
  logic               patch_clk;

  clock_gate patch_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (test_mode),
    .gclk        (patch_clk)
  );

  always_ff @(posedge patch_clk) begin
    if (take) begin
      patch_seq        <= cor_out_seq;
      patch_offset_x   <= cor_offset_x;
      patch_offset_y   <= cor_offset_y;
      patch_tile_edge  <= cor_tile_edge;
      patch_tile_zero  <= cor_tile_zero;
      patch_tile_used  <= cor_tile_used;
      patch_fallback   <= cor_fallback;
      patch_tile_peaks <= cor_tile_peaks;
      patch_cut_cap    <= cor_out_cut_cap;
    end
  end

  // Resampler and interferogram
  logic        stall;
  logic        pix_valid;
  logic [15:0] pix_ai;
  logic [15:0] pix_aq;
  logic [15:0] pix_bi;
  logic [15:0] pix_bq;
  logic        pix_mask;

  resampler resample (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .stall         (stall),
    .start         (take),
    .start_buf     (cor_buf),
    .offset_x      (cor_offset_x),
    .offset_y      (cor_offset_y),
    .a_rd_en       (res_a_rd_en),
    .b_rd_en       (res_b_rd_en),
    .a_addr        (res_a_addr),
    .b_addr        (res_b_addr),
    .rd_buf        (res_rd_buf),
    .a_word        (res_a_word),
    .b_word        (res_b_word),
    .pix_valid     (pix_valid),
    .pix_ai        (pix_ai),
    .pix_aq        (pix_aq),
    .pix_bi        (pix_bi),
    .pix_bq        (pix_bq),
    .pix_mask      (pix_mask),
    .release_pulse (release_pulse),
    .release_buf   (release_buf),
    .busy          (res_busy)
  );

  logic        map_wr_en;
  logic [8:0]  map_wr_addr;
  logic [15:0] map_wr_data;
  logic        coh_valid;
  logic [31:0] coh_data;
  logic [16:0] coh_sum;
  logic [9:0]  masked_cells;

  interferogram ifg (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .stall        (stall),
    .start        (take),
    .cfg_phase    (cor_out_phase),
    .pix_valid    (pix_valid),
    .pix_ai       (pix_ai),
    .pix_aq       (pix_aq),
    .pix_bi       (pix_bi),
    .pix_bq       (pix_bq),
    .pix_mask     (pix_mask),
    .map_wr_en    (map_wr_en),
    .map_wr_addr  (map_wr_addr),
    .map_wr_data  (map_wr_data),
    .coh_valid    (coh_valid),
    .coh_data     (coh_data),
    .coh_sum      (coh_sum),
    .masked_cells (masked_cells)
  );

  // Unwrapper, started as stage R releases its buffers
  logic        word_valid;
  logic [31:0] word_data;
  logic        unw_done;
  logic        unw_busy;
  logic [9:0]  residues;
  logic [10:0] cut_cells;
  logic        capped;
  logic [9:0]  regions;
  logic [12:0] unw_cycles;

  unwrapper unwrap (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .start       (release_pulse),
    .cfg_cut_cap (patch_cut_cap),
    .stall       (stall),
    .map_wr_en   (map_wr_en),
    .map_wr_addr (map_wr_addr),
    .map_wr_data (map_wr_data),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .done        (unw_done),
    .busy        (unw_busy),
    .residues    (residues),
    .cut_cells   (cut_cells),
    .capped      (capped),
    .regions     (regions),
    .cycles      (unw_cycles)
  );

  // Result words and trailer
  logic stream_busy;

  result_stream results (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .coh_valid    (coh_valid),
    .coh_data     (coh_data),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .unw_start    (release_pulse),
    .unw_done     (unw_done),
    .seq          (patch_seq),
    .offset_x     (patch_offset_x),
    .offset_y     (patch_offset_y),
    .tile_edge    (patch_tile_edge),
    .tile_zero    (patch_tile_zero),
    .tile_used    (patch_tile_used),
    .fallback     (patch_fallback),
    .tile_peaks   (patch_tile_peaks),
    .coh_sum      (coh_sum),
    .masked_cells (masked_cells),
    .residues     (residues),
    .cut_cells    (cut_cells),
    .capped       (capped),
    .regions      (regions),
    .cycles       (unw_cycles),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .stall        (stall),
    .map_free     (map_free),
    .busy         (stream_busy),
    .records      (records)
  );

  assign core_busy = loader_busy || !cor_free || res_busy || unw_busy || stream_busy;

  // Pass-through on its own clock
  pass_pipe pass (
    .pass_clk   (pass_clk),
    .pass_rst_n (pass_rst_n),
    .test_mode  (test_mode),
    .in_valid   (pass_in_valid),
    .in_data    (pass_in_data),
    .out_valid  (pass_out_valid),
    .out_data   (pass_out_data)
  );

endmodule
