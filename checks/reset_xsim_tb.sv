// Gate-level reset and patch testbench

`timescale 1ns/1ps

module reset_xsim_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real HCLK_PERIOD = 20.0;
  localparam real PASS_PERIOD = 10.0;
  // hresetn and pass_rst_n leave their source registers just after a clock edge
  localparam real SOURCE_DELAY = 0.5;
  // Stimulus changes this long after a rising edge, well after the 0.1 ns flop delay
  localparam real DRIVE_DELAY = 0.5;
  localparam int RUN_CYCLES = 40;
  localparam int CONTROLS = 6;
  localparam int BEATS = 1024;
  localparam int WORDS = 648;
  localparam int MAX_PAIRS = 16;

  localparam logic [11:0] R_CTRL = 12'h000;
  localparam logic [11:0] R_CUT = 12'h004;
  localparam logic [11:0] R_PHASE = 12'h008;
  localparam logic [11:0] R_FIT = 12'h00C;
  localparam logic [11:0] R_STATUS = 12'h010;
  localparam logic [11:0] R_ID = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h1CB0_0001;

  // Stage lengths and margins of the cycle budget (Engine plan, Schedule)
  localparam int T_R = 2176;
  localparam int ENABLE_CYCLES = 10;
  localparam int STAGE_CYCLES = 5;
  localparam int TRAILER_CYCLES = 9;
  localparam int T_CUT_MAX = 2 * 256 + 1 + 1024;
  localparam int T_SWEEP_MAX = 7 * 512;
  localparam int T_U_MAX = 1 + 513 + T_CUT_MAX + T_SWEEP_MAX;

  // clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic pass_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic pass_rst_n = 1'b1;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;
  always #(PASS_PERIOD / 2) pass_clk = ~pass_clk;

  // inputs, idle until the patch phase
  logic        img_a_valid = 1'b0;
  logic [63:0] img_a_data = 64'd0;
  logic        img_b_valid = 1'b0;
  logic [63:0] img_b_data = 64'd0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = 32'd0;
  logic        bus_follows = 1'b0;
  wire         hready;

  // outputs
  wire         img_a_ready;
  wire         img_b_ready;
  wire         res_valid;
  wire [31:0]  res_data;
  wire         hreadyout;
  wire [31:0]  hrdata;
  wire         hresp;
  wire         pass_out_valid;
  wire [127:0] pass_out_data;
  wire [9:0]   scan_out;

  // The engine is the only slave, so hready is its own hreadyout once the bus is used
  assign hready = bus_follows ? hreadyout : 1'b1;

  // Hold every other input at a known functional value
  icb_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .img_a_valid    (img_a_valid),
    .img_a_ready    (img_a_ready),
    .img_a_data     (img_a_data),
    .img_b_valid    (img_b_valid),
    .img_b_ready    (img_b_ready),
    .img_b_data     (img_b_data),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_data       (res_data),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (3'd2),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .pass_clk       (pass_clk),
    .pass_rst_n     (pass_rst_n),
    .pass_in_valid  (1'b0),
    .pass_in_data   (128'd0),
    .pass_out_valid (pass_out_valid),
    .pass_out_data  (pass_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // control outputs and their idle values
  string names [CONTROLS] = '{"img_a_ready", "img_b_ready", "res_valid", "hreadyout", "hresp",
                              "pass_out_valid"};
  logic  idle [CONTROLS] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
  wire   control [CONTROLS];

  assign control[0] = img_a_ready;
  assign control[1] = img_b_ready;
  assign control[2] = res_valid;
  assign control[3] = hreadyout;
  assign control[4] = hresp;
  assign control[5] = pass_out_valid;

  int  samples [CONTROLS];
  int  unknown [CONTROLS];
  int  wrong [CONTROLS];
  real first_bad [CONTROLS];
  bit  core_watch = 1'b0;
  bit  hclk_watch = 1'b0;
  bit  pass_watch = 1'b0;
  bit  active = 1'b0;

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
      wrong[i] = 0;
      first_bad[i] = -1.0;
    end
  end

  // Once the engine is used, only unknown values count
  task automatic sample(input int index);
    samples[index]++;
    if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
      unknown[index]++;
      if (unknown[index] + wrong[index] == 1) begin
        first_bad[index] = $realtime;
        $display("reset_xsim: %s is %b at %.3f ns", names[index], control[index], $realtime);
      end
    end else if (!active && control[index] !== idle[index]) begin
      wrong[index]++;
      if (unknown[index] + wrong[index] == 1) begin
        first_bad[index] = $realtime;
        $display("reset_xsim: %s is %b at %.3f ns, not %b", names[index], control[index], $realtime,
                 idle[index]);
      end
    end
  endtask

  // Sample each output at the edges of its own clock, from its reset on
  always @(posedge core_clk) begin
    if (core_watch) begin
      sample(0);
      sample(1);
      sample(2);
    end
  end

  always @(posedge hclk) begin
    if (hclk_watch) begin
      sample(3);
      sample(4);
    end
  end

  always @(posedge pass_clk) begin
    if (pass_watch) begin
      sample(5);
    end
  end

  function automatic int unknown_bits(input logic [127:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) count++;
    end
    return count;
  endfunction

  function automatic int unknown_controls();
    int count = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (control[i] !== 1'b0 && control[i] !== 1'b1) count++;
    end
    return count;
  endfunction

  function automatic int unknown_samples();
    int count = 0;
    for (int i = 0; i < CONTROLS; i++) count += unknown[i];
    return count;
  endfunction

  function automatic int report_controls();
    int failures = 0;
    $display("reset_xsim: %-16s %-6s %8s %8s %8s %12s", "control output", "value", "samples",
             "unknown", "wrong", "first bad");
    for (int i = 0; i < CONTROLS; i++) begin
      string first;
      first = "-";
      if (first_bad[i] >= 0.0) $sformat(first, "%.3f ns", first_bad[i]);
      $display("reset_xsim: %-16s %-6b %8d %8d %8d %12s", names[i], control[i], samples[i],
               unknown[i], wrong[i], first);
      if (samples[i] == 0 || unknown[i] > 0 || wrong[i] > 0) failures++;
    end
    return failures;
  endfunction

  // core edge count
  int core_edges = 0;

  always @(posedge core_clk)
    core_edges++;

  // patch files, cut from the case by the script
  logic [31:0] meta_mem [2];
  logic [31:0] cfg_mem [3];
  logic [31:0] lat_mem [2];
  logic [63:0] a_mem [BEATS];
  logic [63:0] b_mem [BEATS];
  logic [31:0] gap_mem [2][BEATS];
  logic [31:0] gap_a_mem [BEATS];
  logic [31:0] gap_b_mem [BEATS];
  logic [31:0] rec_mem [WORDS];

  // AHB master, one transfer at a time
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output bit error, output logic [31:0] read_data);
    bit first_error = 1'b0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge hclk);
      if (hreadyout === 1'b1) begin
        error = first_error || hresp !== 1'b0;
        read_data = hrdata;
        return;
      end
      first_error = hresp === 1'b1;
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    error = 1'b1;
    read_data = 'x;
    $display("reset_xsim: AHB data phase at 0x%03h does not end, hreadyout %b hresp %b", address,
             hreadyout, hresp);
  endtask

  int  ahb_errors = 0;

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit          error;
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data, error, ignored);
    if (error) begin
      ahb_errors++;
      $display("reset_xsim: %.3f ns, wrote 0x%08h to 0x%03h, ERROR", $realtime, data, address);
    end else begin
      $display("reset_xsim: %.3f ns, wrote 0x%08h to 0x%03h, OKAY", $realtime, data, address);
    end
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected);
    bit          error;
    logic [31:0] value;
    ahb_transfer(1'b0, address, 32'd0, error, value);
    if (error || value !== expected) ahb_errors++;
    if (error)
      $display("reset_xsim: %.3f ns, read from 0x%03h, ERROR", $realtime, address);
    else
      $display("reset_xsim: %.3f ns, read 0x%08h from 0x%03h, expected 0x%08h", $realtime, value, address,
               expected);
  endtask

  // image sources
  // Beat i is presented gap[i] cycles after beat i - 1 was accepted and held
  // until accepted, as the case files assume.
  int accepted [2] = '{0, 0};
  int last_beat_edge [2] = '{-1, -1};

  task automatic drive_stream(input int stream);
    bit fire;
    for (int i = 0; i < BEATS; i++) begin
      repeat (gap_mem[stream][i]) begin
        if (stream == 0) img_a_valid = 1'b0;
        else img_b_valid = 1'b0;
        @(posedge core_clk);
        #(DRIVE_DELAY);
      end
      if (stream == 0) begin
        img_a_valid = 1'b1;
        img_a_data = a_mem[i];
      end else begin
        img_b_valid = 1'b1;
        img_b_data = b_mem[i];
      end
      do begin
        @(negedge core_clk);
        fire = (stream == 0) ? img_a_ready === 1'b1 : img_b_ready === 1'b1;
        @(posedge core_clk);
        #(DRIVE_DELAY);
      end while (!fire);
      accepted[stream]++;
    end
    last_beat_edge[stream] = core_edges;
    if (stream == 0) img_a_valid = 1'b0;
    else img_b_valid = 1'b0;
  endtask

  // result receiver, ready throughout
  bit  receiving = 1'b0;
  int  words = 0;
  int  word_errors = 0;
  int  last_word_edge = -1;

  always @(negedge core_clk) begin
    if (receiving && res_valid === 1'b1 && words < WORDS) begin
      if (res_data !== rec_mem[words]) begin
        word_errors++;
        if (word_errors <= 4)
          $display("reset_xsim: %.3f ns, record word %0d is 0x%08h, expected 0x%08h", $realtime, words,
                   res_data, rec_mem[words]);
      end
      words++;
      if (words == WORDS) last_word_edge = core_edges + 1;
    end
  end

  initial begin
    int    failures;
    string case_dir;
    bit    patch;
    int    lanes;
    int    t_c;
    int    loading;
    int    budget;
    int    enable_edge;
    int    latency;
    int    expected_latency;
    logic [31:0] status;

    patch = $value$plusargs("patch=%s", case_dir);

    // Run the clocks with every flop unknown
    repeat (4) @(posedge core_clk);
    #1;
    $display("reset_xsim: %.3f ns, before any reset %0d of %0d control outputs are unknown",
             $realtime, unknown_controls(), CONTROLS);

    // Assert all three resets for their minimum lengths
    $display("reset_xsim: %.3f ns, asserting core_rst_n, hresetn and pass_rst_n", $realtime);
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        #0.1 core_watch = 1'b1;
        repeat (2) @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("reset_xsim: %.3f ns, released core_rst_n after 2 core_clk cycles", $realtime);
      end
      begin
        @(posedge hclk);
        #(SOURCE_DELAY) hresetn = 1'b0;
        #0.1 hclk_watch = 1'b1;
        @(posedge hclk);
        #(SOURCE_DELAY) hresetn = 1'b1;
        $display("reset_xsim: %.3f ns, released hresetn after 1 hclk cycle", $realtime);
      end
      begin
        @(posedge pass_clk);
        #(SOURCE_DELAY) pass_rst_n = 1'b0;
        #0.1 pass_watch = 1'b1;
        @(posedge pass_clk);
        #(SOURCE_DELAY) pass_rst_n = 1'b1;
        $display("reset_xsim: %.3f ns, released pass_rst_n after 1 pass_clk cycle", $realtime);
      end
    join

    // Run on after the release
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (cycle % 10 == 0) begin
        $display("reset_xsim: %.3f ns, %0d core_clk cycles after release, %0d control outputs unknown",
                 $realtime, cycle, unknown_controls());
        $fflush();
      end
    end
    #1;

    // Report every output
    failures = report_controls();
    $display("reset_xsim: unknown data bits res_data %0d/32, hrdata %0d/32, pass_out_data %0d/128, scan_out %0d/10",
             unknown_bits(128'(res_data), 32), unknown_bits(128'(hrdata), 32),
             unknown_bits(pass_out_data, 128), unknown_bits(128'(scan_out), 10));
    if (failures > 0) begin
      $display("reset_xsim: RESULT FAIL %0d of %0d control outputs unknown or off their idle value",
               failures, CONTROLS);
      $finish;
    end
    if (!patch) begin
      $display("reset_xsim: RESULT PASS");
      $finish;
    end
    $display("reset_xsim: reset phase passed, patch phase with %s", case_dir);

    // Read the patch
    $readmemh({case_dir, "/meta.hex"}, meta_mem);
    $readmemh({case_dir, "/cfg.hex"}, cfg_mem);
    $readmemh({case_dir, "/lat.hex"}, lat_mem);
    $readmemh({case_dir, "/a.hex"}, a_mem);
    $readmemh({case_dir, "/b.hex"}, b_mem);
    $readmemh({case_dir, "/gap_a.hex"}, gap_a_mem);
    $readmemh({case_dir, "/gap_b.hex"}, gap_b_mem);
    $readmemh({case_dir, "/rec.hex"}, rec_mem);
    lanes = meta_mem[1];
    if ($isunknown({meta_mem[1], cfg_mem[2], lat_mem[1], a_mem[BEATS - 1], b_mem[BEATS - 1],
                    gap_a_mem[BEATS - 1], gap_b_mem[BEATS - 1], rec_mem[WORDS - 1]})
        || lanes < 1 || lanes > 80) begin
      $display("reset_xsim: RESULT FAIL patch files in %s are incomplete or out of range", case_dir);
      $finish;
    end
    for (int i = 0; i < BEATS; i++) begin
      gap_mem[0][i] = gap_a_mem[i];
      gap_mem[1][i] = gap_b_mem[i];
    end

    // Derive the cycle budget from the schedule
    t_c = 13 + 320 * ((80 + lanes - 1) / lanes) + 96;
    loading = 0;
    for (int stream = 0; stream < 2; stream++) begin
      int cycles;
      cycles = BEATS;
      for (int i = 0; i < BEATS; i++) cycles += gap_mem[stream][i];
      if (cycles > loading) loading = cycles;
    end
    budget = ENABLE_CYCLES + loading + STAGE_CYCLES + t_c + T_R + T_U_MAX + TRAILER_CYCLES;
    $display("reset_xsim: LANES %0d, loading %0d, T_C %0d, T_R %0d, T_U at most %0d, budget %0d core_clk cycles",
             lanes, loading, t_c, T_R, T_U_MAX, budget);

    // Configure and enable the engine over AHB-Lite
    active = 1'b1;
    bus_follows = 1'b1;
    status = 32'h1;
    for (int poll = 0; poll < 20 && status[0] !== 1'b0; poll++) begin
      bit error;
      ahb_transfer(1'b0, R_STATUS, 32'd0, error, status);
      if (error) ahb_errors++;
    end
    $display("reset_xsim: %.3f ns, STATUS 0x%08h", $realtime, status);
    if (status[0] !== 1'b0) ahb_errors++;
    reg_check(R_ID, ID_VALUE);
    reg_write(R_CUT, cfg_mem[0]);
    reg_write(R_PHASE, cfg_mem[1]);
    reg_write(R_FIT, cfg_mem[2]);
    reg_check(R_CUT, cfg_mem[0] & 32'h7ff);
    reg_check(R_PHASE, cfg_mem[1] & 32'hfff);
    reg_check(R_FIT, cfg_mem[2] & 32'h1);
    reg_write(R_CTRL, 32'h1);
    enable_edge = core_edges;
    $fflush();
    if (ahb_errors > 0) begin
      void'(report_controls());
      $display("reset_xsim: RESULT FAIL %0d AHB transfers with ERROR or an unexpected value", ahb_errors);
      $finish;
    end

    // Feed one patch pair and take its record
    // The run stops at the first unknown control output.
    @(posedge core_clk);
    #(DRIVE_DELAY);
    receiving = 1'b1;
    fork
      drive_stream(0);
      drive_stream(1);
    join_none
    while (words < WORDS && core_edges - enable_edge < budget && unknown_samples() == 0) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      if ((core_edges - enable_edge) % 1000 == 0) begin
        $display("reset_xsim: %.3f ns, %0d core_clk cycles after the enable, beats %0d and %0d, %0d record words",
                 $realtime, core_edges - enable_edge, accepted[0], accepted[1], words);
        $fflush();
      end
    end
    repeat (20) @(posedge core_clk);
    #1;

    // Report the patch
    failures = report_controls();
    latency = last_word_edge - ((last_beat_edge[0] > last_beat_edge[1]) ? last_beat_edge[0] : last_beat_edge[1]);
    expected_latency = lat_mem[1];
    $display("reset_xsim: beats %0d and %0d, record words %0d of %0d, %0d differ from the model", accepted[0],
             accepted[1], words, WORDS, word_errors);
    if (words == WORDS) begin
      $display("reset_xsim: record done %0d cycles after the enable, budget %0d, latency %0d, model %0d",
               last_word_edge - enable_edge, budget, latency, expected_latency);
    end
    if (failures > 0) begin
      $display("reset_xsim: RESULT FAIL %0d of %0d control outputs unknown during the patch", failures,
               CONTROLS);
    end else if (words < WORDS) begin
      $display("reset_xsim: RESULT FAIL record not complete within %0d core_clk cycles after the enable, %0d of %0d words",
               budget, words, WORDS);
    end else if (word_errors > 0 || latency != expected_latency) begin
      $display("reset_xsim: RESULT FAIL record differs from the model in %0d words, latency %0d, model %0d",
               word_errors, latency, expected_latency);
    end else begin
      $display("reset_xsim: RESULT PASS");
    end
    $finish;
  end

endmodule
