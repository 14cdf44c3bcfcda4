// AHB-Lite registers and crossings

module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        core_busy,
  input  logic [15:0] core_records,
  output logic        en_sync,

  output logic        cfg_fit,
  output logic [11:0] cfg_phase,
  output logic [10:0] cfg_cut_cap
);

  localparam logic [31:0] BLOCK_ID = 32'h1CB0_0001;

  logic        enable;
  logic        write_ctrl;
  logic        write_cut_cap;
  logic        write_phase;
  logic        write_fit;
  logic        error_wait;
  logic [1:0]  status_wait;
  logic        status_busy;
  logic [15:0] status_records;
  logic        status_capture;
  logic        request_seen;
  logic        acknowledge;

  logic        core_request;
  logic        core_acknowledge;
  logic        status_load;
  logic        status_clk;
  logic        held_busy;
  logic [15:0] held_records;
  logic [15:0] records_first;
  logic [15:0] records_second;
  logic        records_agree;

  // Registers as the next transfer sees them, with the write in its data phase
  logic        enable_now;
  logic        enable_change;
  logic [10:0] cut_cap_now;
  logic [11:0] phase_now;
  logic        fit_now;
  logic        busy_now;

  assign enable_change = write_ctrl && (hwdata[0] != enable);
  assign enable_now    = write_ctrl ? hwdata[0] : enable;
  assign cut_cap_now   = write_cut_cap ? hwdata[10:0] : cfg_cut_cap;
  assign phase_now     = write_phase ? hwdata[11:0] : cfg_phase;
  assign fit_now       = write_fit ? hwdata[0] : cfg_fit;
  assign busy_now      = enable_change || (status_wait != 2'd0) || status_busy;

  // Address phase decode
  logic        taken;
  logic        known;
  logic        config_reg;
  logic        read_only;
  logic        refused;
  logic [31:0] read_data;

  assign taken = hsel && hready && htrans[1];

  always_comb begin
    known      = 1'b1;
    config_reg = 1'b0;
    read_only  = 1'b0;
    read_data  = '0;
    case (haddr)
      12'h000: read_data = {31'd0, enable_now};
      12'h004: begin
        config_reg = 1'b1;
        read_data  = {21'd0, cut_cap_now};
      end
      12'h008: begin
        config_reg = 1'b1;
        read_data  = {20'd0, phase_now};
      end
      12'h00C: begin
        config_reg = 1'b1;
        read_data  = {31'd0, fit_now};
      end
      12'h010: begin
        read_only = 1'b1;
        read_data = {status_records, 15'd0, busy_now};
      end
      12'h014: begin
        read_only = 1'b1;
        read_data = BLOCK_ID;
      end
      default: known = 1'b0;
    endcase
  end

  assign refused = !known || (hsize != 3'd2) ||
                   (hwrite && read_only) ||
                   (hwrite && config_reg && (enable_now || busy_now));

  // Answer OKAY at once or ERROR over two cycles
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout  <= 1'b1;
      hresp      <= 1'b0;
      error_wait <= 1'b0;
      hrdata     <= '0;
    end else begin
      if (error_wait) begin
        hreadyout  <= 1'b1;
        hresp      <= 1'b1;
        error_wait <= 1'b0;
      end else if (taken && refused) begin
        hreadyout  <= 1'b0;
        hresp      <= 1'b1;
        error_wait <= 1'b1;
      end else begin
        hreadyout  <= 1'b1;
        hresp      <= 1'b0;
      end
      if (taken && !refused && !hwrite) begin
        hrdata <= read_data;
      end
    end
  end

  // Writes complete in the data phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_ctrl    <= 1'b0;
      write_cut_cap <= 1'b0;
      write_phase   <= 1'b0;
      write_fit     <= 1'b0;
      enable        <= 1'b0;
      cfg_cut_cap   <= 11'h400;
      cfg_phase     <= '0;
      cfg_fit       <= 1'b1;
    end else begin
      write_ctrl    <= taken && !refused && hwrite && (haddr == 12'h000);
      write_cut_cap <= taken && !refused && hwrite && (haddr == 12'h004);
      write_phase   <= taken && !refused && hwrite && (haddr == 12'h008);
      write_fit     <= taken && !refused && hwrite && (haddr == 12'h00C);
      enable        <= enable_now;
      cfg_cut_cap   <= cut_cap_now;
      cfg_phase     <= phase_now;
      cfg_fit       <= fit_now;
    end
  end

  // Enable into the core domain
  cdc_sync #(.WIDTH(1)) enable_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .in    (enable),
    .out   (en_sync)
  );

  // The core side of the status handshake is reset with the hclk side, by
  // hresetn taken into core_clk, and never by the core reset: while a
  // transfer is pending its request and held data stay still
  logic status_rst_n;

  reset_sync status_reset (
    .clk       (core_clk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (status_rst_n)
  );

  // Resend the core status once the last one is acknowledged
  cdc_sync #(.WIDTH(1)) acknowledge_sync (
    .clk   (core_clk),
    .rst_n (status_rst_n),
    .in    (acknowledge),
    .out   (core_acknowledge)
  );

  // Two samples of the record count at successive core_clk edges. The core
  // reset clears the count between edges, so a sample taken as it clears
  // can hold bits of the count before and after it. The held count is
  // loaded from the second sample, and only while both agree, so it is
  // always a count that the core had.
  always_ff @(posedge core_clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      {records_second, records_first} <= '0;
    end else begin
      {records_second, records_first} <= {records_first, core_records};
    end
  end

  assign records_agree = (records_first == records_second);
  assign status_load   = (core_acknowledge == core_request) && records_agree;

  clock_gate status_gate (
    .clk         (core_clk),
    .enable      (status_load),
    .test_enable (test_mode),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      core_request <= 1'b0;
      held_busy    <= 1'b0;
      held_records <= '0;
    end else if (status_load) begin
      core_request <= !core_request;
      held_busy    <= core_busy;
      held_records <= records_second;
    end
  end

  // Capture the held status in the hclk domain and acknowledge it
  cdc_sync #(.WIDTH(1)) request_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .in    (core_request),
    .out   (request_seen)
  );

  assign status_capture = (request_seen != acknowledge);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      acknowledge    <= 1'b0;
      status_busy    <= 1'b0;
      status_records <= '0;
      status_wait    <= 2'd2;
    end else begin
      if (status_capture) begin
        acknowledge    <= request_seen;
        status_busy    <= held_busy;
        status_records <= held_records;
      end
      if (enable_change) begin
        status_wait <= 2'd2;
      end else if (status_capture && (status_wait != 2'd0)) begin
        status_wait <= status_wait - 2'd1;
      end
    end
  end

  // Check that the request and the held data change only while no
  // transfer is pending
  always @(core_request, held_busy, held_records) begin
    if (hresetn) begin
      assert (request_seen == acknowledge);
    end
  end

  // Check that the count a status load takes has stayed still since the
  // last falling edge of core_clk, so that no load samples it as it changes
  always @(records_second) begin
    if (status_rst_n && !core_clk) begin
      assert (!status_load);
    end
  end

endmodule
