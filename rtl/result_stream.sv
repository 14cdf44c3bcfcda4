// Result stream

module result_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        coh_valid,
  input  logic [31:0] coh_data,
  input  logic        word_valid,
  input  logic [31:0] word_data,

  input  logic        unw_start,
  input  logic        unw_done,
  input  logic [31:0] seq,
  input  logic [15:0] offset_x,
  input  logic [15:0] offset_y,
  input  logic [3:0]  tile_edge,
  input  logic [3:0]  tile_zero,
  input  logic [3:0]  tile_used,
  input  logic        fallback,
  input  logic [23:0] tile_peaks,
  input  logic [16:0] coh_sum,
  input  logic [9:0]  masked_cells,
  input  logic [9:0]  residues,
  input  logic [10:0] cut_cells,
  input  logic        capped,
  input  logic [9:0]  regions,
  input  logic [12:0] cycles,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,

  output logic        stall,
  output logic        map_free,
  output logic        busy,
  output logic [15:0] records
);

  logic [31:0] store [16];
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [4:0]  stored;
  logic        unw_pending;
  logic        trailer;
  logic [2:0]  trailer_word;
  logic        trailer_push;
  logic        trailer_last;
  logic [31:0] trailer_data;
  logic        push;
  logic [31:0] push_data;
  logic        pop;
  logic        load_out;
  logic        through;
  logic        store_write;
  logic        output_load;
  logic        control_clk;
  logic        records_clk;
  logic        output_clk;

  assign stall = (stored + 5'(res_valid)) >= 5'd8;

  // Trailer words after the unwrapper is done
  assign trailer_push = trailer && !stall;
  assign trailer_last = trailer_push && (trailer_word == 3'd7);

  always_comb begin
    case (trailer_word)
      3'd0:    trailer_data = seq;
      3'd1:    trailer_data = {offset_y, offset_x};
      3'd2:    trailer_data = {19'd0, fallback, tile_used, tile_zero, tile_edge};
      3'd3:    trailer_data = {15'd0, coh_sum};
      3'd4:    trailer_data = {6'd0, masked_cells, 6'd0, residues};
      3'd5:    trailer_data = {15'd0, capped, 5'd0, cut_cells};
      3'd6:    trailer_data = {6'd0, regions, 3'd0, cycles};
      default: trailer_data = {8'd0, tile_peaks};
    endcase
  end

  // Gate the control registers
  // Every change of head, tail, stored and res_valid needs a push or a pop,
  // because stored is nonzero only while res_valid is high.
  clock_gate control_gate (
    .clk         (clk),
    .enable      (push || pop || unw_start || unw_done),
    .test_enable (test_mode),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      unw_pending  <= 1'b0;
      trailer      <= 1'b0;
      trailer_word <= '0;
    end else begin
      if (unw_start) begin
        unw_pending <= 1'b1;
      end else if (trailer_last) begin
        unw_pending <= 1'b0;
      end
      if (unw_done) begin
        trailer <= 1'b1;
      end else if (trailer_last) begin
        trailer <= 1'b0;
      end
      if (trailer_push) begin
        trailer_word <= trailer_word + 3'd1;
      end
    end
  end

  // Count the records
  clock_gate records_gate (
    .clk         (clk),
    .enable      (trailer_last),
    .test_enable (test_mode),
    .gclk        (records_clk)
  );

  always_ff @(posedge records_clk or negedge rst_n) begin
    if (!rst_n) begin
      records <= '0;
    end else begin
      records <= records + 16'd1;
    end
  end

  // Free the phase map as the last trailer word is pushed
  assign map_free = (!unw_pending && !unw_start) || trailer_last;

  assign busy = unw_pending || res_valid;

  // Word FIFO with a registered output
  assign push      = coh_valid || word_valid || trailer_push;
  assign push_data = coh_valid ? coh_data : (word_valid ? word_data : trailer_data);
  assign pop       = res_valid && res_ready;
  assign load_out  = !res_valid || pop;
  assign through   = load_out && (stored == 5'd0);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      head      <= '0;
      tail      <= '0;
      stored    <= '0;
    end else begin
      if (load_out) begin
        res_valid <= (stored != 5'd0) || push;
      end
      if (load_out && (stored != 5'd0)) begin
        head <= head + 4'd1;
      end
      if (push && !through) begin
        tail <= tail + 4'd1;
      end
      stored <= stored + 5'(push && !through) - 5'(load_out && (stored != 5'd0));
    end
  end

  // Gate each word of the store with its write strobe
  assign store_write = push && !through;

  for (genvar i = 0; i < 16; i++) begin : word

    logic        word_clk;
    logic [31:0] entry;

    clock_gate store_gate (
      .clk         (clk),
      .enable      (store_write && (tail == 4'(i))),
      .test_enable (test_mode),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      entry <= push_data;
    end

    assign store[i] = entry;

  end

  // Load the output word only when one is shown next
  // While res_valid is low res_data holds its last word, which no reader takes.
  assign output_load = load_out && ((stored != 5'd0) || push);

  clock_gate output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_mode),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= (stored != 5'd0) ? store[head] : push_data;
  end

endmodule
