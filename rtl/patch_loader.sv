// Patch loader

module patch_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        en_sync,
  input  logic        cfg_fit,
  input  logic [11:0] cfg_phase,
  input  logic [10:0] cfg_cut_cap,

  input  logic        img_a_valid,
  output logic        img_a_ready,
  input  logic [63:0] img_a_data,
  input  logic        img_b_valid,
  output logic        img_b_ready,
  input  logic [63:0] img_b_data,

  output logic        a_wr_en,
  output logic        a_wr_buf,
  output logic [9:0]  a_wr_addr,
  output logic [63:0] a_wr_data,
  output logic        b_wr_en,
  output logic        b_wr_buf,
  output logic [9:0]  b_wr_addr,
  output logic [63:0] b_wr_data,

  input  logic        cor_free,
  input  logic        cor_take,
  output logic        cor_start,
  output logic        cor_buf,
  output logic        cor_cfg_fit,
  output logic [11:0] cor_cfg_phase,
  output logic [10:0] cor_cfg_cut_cap,
  output logic [31:0] cor_seq,

  input  logic        release_pulse,
  input  logic        release_buf,
  output logic        busy
);

  logic [1:0] valid;
  logic [1:0] room;
  logic [1:0] ready;
  logic [1:0] accept;
  logic [1:0] last_beat;
  logic [1:0] fill_slot;
  logic [9:0] beat [2];
  logic [1:0] full [2];
  logic [1:0] started;
  logic       pair_slot;
  logic       pair_ready;
  logic [1:0] phase;
  logic       stage;
  logic       commit;
  logic       abort;
  logic       fill_clk;
  logic       stage_clk;

  assign valid = {img_b_valid, img_a_valid};

  // Gate the registered room flag with the synchronized enable alone, so
  // ready follows the enable in the same cycle and no input reaches it
  assign ready = room & {2{en_sync}};
  assign img_a_ready = ready[0];
  assign img_b_ready = ready[1];

  // Clock the fill registers of both arrays only on a beat or a release
  clock_gate fill_gate (
    .clk         (clk),
    .enable      (accept[0] || accept[1] || release_pulse),
    .test_enable (test_mode),
    .gclk        (fill_clk)
  );

  // Beat writes into the filling buffer of each array
  for (genvar s = 0; s < 2; s++) begin : array

    logic [1:0] full_next;
    logic       slot_next;

    assign accept[s]    = valid[s] && ready[s];
    assign last_beat[s] = accept[s] && (beat[s] == 10'd1023);

    always_comb begin
      full_next = full[s];
      if (release_pulse) begin
        full_next[release_buf] = 1'b0;
      end
      if (last_beat[s]) begin
        full_next[fill_slot[s]] = 1'b1;
      end
    end

    assign slot_next = fill_slot[s] ^ last_beat[s];

    always_ff @(posedge fill_clk or negedge rst_n) begin
      if (!rst_n) begin
        beat[s]      <= '0;
        fill_slot[s] <= 1'b0;
        full[s]      <= '0;
      end else begin
        if (accept[s]) begin
          beat[s] <= beat[s] + 10'd1;
        end
        fill_slot[s] <= slot_next;
        full[s]      <= full_next;
      end
    end

    // Keep room on the free clock: it rises at the first edge after reset,
    // with no beat or release to open the gate.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        room[s] <= 1'b0;
      end else begin
        room[s] <= !full_next[slot_next];
      end
    end

  end

  assign a_wr_en   = accept[0];
  assign a_wr_buf  = fill_slot[0];
  assign a_wr_addr = beat[0];
  assign a_wr_data = img_a_data;
  assign b_wr_en   = accept[1];
  assign b_wr_buf  = fill_slot[1];
  assign b_wr_addr = beat[1];
  assign b_wr_data = img_b_data;

  // Register pair completion one edge after the later last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_ready <= 1'b0;
    end else begin
      pair_ready <= (phase == 2'd0) && full[0][pair_slot] && full[1][pair_slot] && !started[pair_slot];
    end
  end

  // Stage, then commit three edges later unless the enable dropped
  assign stage  = (phase == 2'd0) && pair_ready && en_sync && (cor_free || cor_take);
  assign commit = (phase == 2'd3) && en_sync;
  assign abort  = (phase != 2'd0) && !en_sync;

  assign cor_start = commit;
  assign busy      = (phase != 2'd0);

  // Clock the staging registers only at a stage or while busy
  clock_gate stage_gate (
    .clk         (clk),
    .enable      (stage || busy),
    .test_enable (test_mode),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= 2'd0;
      pair_slot <= 1'b0;
      cor_seq   <= '0;
    end else begin
      if (stage) begin
        phase <= 2'd1;
      end else if (abort || commit) begin
        phase <= 2'd0;
      end else if (phase != 2'd0) begin
        phase <= phase + 2'd1;
      end

      if (commit) begin
        pair_slot <= !pair_slot;
        cor_seq   <= cor_seq + 32'd1;
      end
    end
  end

  // Mark a buffer pair started at commit and free at its release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= '0;
    end else begin
      if (release_pulse) begin
        started[release_buf] <= 1'b0;
      end
      if (commit) begin
        started[pair_slot] <= 1'b1;
      end
    end
  end

  // Copy the hclk-domain configuration as held data at the staging edge
  always_ff @(posedge stage_clk) begin
    if (stage) begin
      cor_buf         <= pair_slot;
      cor_cfg_fit     <= cfg_fit;
      cor_cfg_phase   <= cfg_phase;
      cor_cfg_cut_cap <= cfg_cut_cap;
    end
  end

endmodule
