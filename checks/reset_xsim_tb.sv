// Gate-level reset testbench

`timescale 1ns/1ps

module reset_xsim_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real HCLK_PERIOD = 20.0;
  localparam real PASS_PERIOD = 10.0;
  // hresetn and pass_rst_n leave their source registers just after a clock edge
  localparam real SOURCE_DELAY = 0.5;
  localparam int RUN_CYCLES = 40;
  localparam int CONTROLS = 6;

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

  // Hold every input at a known functional value, with the AHB bus idle
  icb_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .img_a_valid    (1'b0),
    .img_a_ready    (img_a_ready),
    .img_a_data     (64'd0),
    .img_b_valid    (1'b0),
    .img_b_ready    (img_b_ready),
    .img_b_data     (64'd0),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_data       (res_data),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (1'b0),
    .haddr          (12'd0),
    .htrans         (2'b00),
    .hwrite         (1'b0),
    .hsize          (3'd2),
    .hwdata         (32'd0),
    .hready         (1'b1),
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

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
      wrong[i] = 0;
      first_bad[i] = -1.0;
    end
  end

  task automatic sample(input int index);
    samples[index]++;
    if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
      unknown[index]++;
      if (unknown[index] + wrong[index] == 1) begin
        first_bad[index] = $realtime;
        $display("reset_xsim: %s is %b at %.3f ns", names[index], control[index], $realtime);
      end
    end else if (control[index] !== idle[index]) begin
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

  initial begin
    int failures;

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
      end
    end
    #1;

    // Report every output
    failures = 0;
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
    $display("reset_xsim: unknown data bits res_data %0d/32, hrdata %0d/32, pass_out_data %0d/128, scan_out %0d/10",
             unknown_bits(128'(res_data), 32), unknown_bits(128'(hrdata), 32),
             unknown_bits(pass_out_data, 128), unknown_bits(128'(scan_out), 10));
    if (failures == 0) begin
      $display("reset_xsim: RESULT PASS");
    end else begin
      $display("reset_xsim: RESULT FAIL %0d of %0d control outputs unknown or off their idle value",
               failures, CONTROLS);
    end
    $finish;
  end

endmodule
