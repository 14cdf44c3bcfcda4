// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int CORE = 0;
  localparam int HCLK = 1;
  localparam int PASS = 2;

  // Ports
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic pass_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic pass_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  icb_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .img_a_valid    (1'b0),
    .img_a_ready    (),
    .img_a_data     (64'd0),
    .img_b_valid    (1'b0),
    .img_b_ready    (),
    .img_b_data     (64'd0),
    .res_valid      (),
    .res_ready      (1'b0),
    .res_data       (),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (1'b0),
    .haddr          (12'd0),
    .htrans         (2'd0),
    .hwrite         (1'b0),
    .hsize          (3'd0),
    .hwdata         (32'd0),
    .hready         (1'b1),
    .hreadyout      (),
    .hrdata         (),
    .hresp          (),
    .pass_clk       (pass_clk),
    .pass_rst_n     (pass_rst_n),
    .pass_in_valid  (1'b0),
    .pass_in_data   (128'd0),
    .pass_out_valid (),
    .pass_out_data  (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  int bits;
  int edges [CHAINS];
  // Fixed arrays, since Verilator mixes up pushes into an array of queues
  localparam int MOST = 1 << 16;
  bit sent [CHAINS][MOST];
  bit seen [CHAINS][MOST];
  logic [30:0] prbs [CHAINS];
  int failures = 0;

  function automatic int domain_of(int chain);
    return chain < 8 ? CORE : chain == 8 ? HCLK : PASS;
  endfunction

  function automatic string clock_name(int domain);
    return domain == CORE ? "core_clk" : domain == HCLK ? "hclk" : "pass_clk";
  endfunction

  // Step the PRBS31 sequence of one chain
  function automatic bit prbs_next(int chain);
    bit value = prbs[chain][30] ^ prbs[chain][27];
    prbs[chain] = {prbs[chain][29:0], value};
    return value;
  endfunction

  task automatic set_clock(int domain, logic value);
    case (domain)
      CORE: core_clk = value;
      HCLK: hclk = value;
      default: pass_clk = value;
    endcase
  endtask

  // Shift one domain at 25 MHz with the other clocks stopped low
  task automatic shift(int domain);
    int count = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (domain_of(chain) == domain && length[chain] + bits > count)
        count = length[chain] + bits;
    if (count > MOST) begin
      $display("scan: FAIL %0d clocks exceed the bench's %0d", count, MOST);
      $fatal(1);
    end
    for (int edge_index = 0; edge_index < count; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (domain_of(chain) == domain) begin
          sent[chain][edge_index] = prbs_next(chain);
          scan_in[chain] = sent[chain][edge_index];
        end
      #20ns set_clock(domain, 1'b1);
      #20ns set_clock(domain, 1'b0);
      for (int chain = 0; chain < CHAINS; chain++)
        if (domain_of(chain) == domain)
          seen[chain][edge_index] = scan_out[chain];
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (domain_of(chain) == domain)
        edges[chain] = count;
    $display("scan: shifted %0d clocks of %s", count, clock_name(domain));
  endtask

  // Check whether the output of one chain follows the input of another after a delay
  function automatic bit follows(int chain, int source, int delay, bit inverted);
    for (int edge_index = edges[chain] - bits; edge_index < edges[chain]; edge_index++) begin
      if (edge_index - delay + 1 < 0)
        return 1'b0;
      if (seen[chain][edge_index] != (sent[source][edge_index - delay + 1] ^ inverted))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Name what the output of a failing chain shows instead
  function automatic string diagnose(int chain);
    int ones = 0;
    for (int edge_index = edges[chain] - bits; edge_index < edges[chain]; edge_index++)
      ones += seen[chain][edge_index];
    if (ones == 0 || ones == bits)
      return $sformatf("scan_out[%0d] stays at %0d", chain, ones == 0 ? 0 : 1);
    for (int source = 0; source < CHAINS; source++) begin
      if (domain_of(source) != domain_of(chain))
        continue;
      for (int delay = 1; delay <= edges[chain]; delay++)
        for (int inverted = 0; inverted < 2; inverted++)
          if (follows(chain, source, delay, inverted[0])) begin
            string kind = "pattern";
            if (inverted)
              kind = "inverted pattern";
            return $sformatf("it shows the %s of scan_in[%0d] after %0d clocks", kind, source, delay);
          end
    end
    return "it matches no pattern put in";
  endfunction

  // Compare every bit after the chain is flushed
  task automatic compare(int chain);
    int compared = 0;
    int wrong = 0;
    int first = -1;
    for (int edge_index = length[chain] - 1; edge_index < edges[chain]; edge_index++) begin
      compared++;
      if (seen[chain][edge_index] != sent[chain][edge_index - length[chain] + 1]) begin
        wrong++;
        if (first < 0)
          first = edge_index + 1;
      end
    end
    if (wrong == 0) begin
      $display("scan: chain %0d length %0d compared %0d bits on %s, all equal",
               chain, length[chain], compared, clock_name(domain_of(chain)));
    end else begin
      failures++;
      $display("scan: chain %0d length %0d compared %0d bits on %s, %0d differ from clock %0d on, %s",
               chain, length[chain], compared, clock_name(domain_of(chain)), wrong, first,
               diagnose(chain));
    end
  endtask

  initial begin
    string lengths;
    if (!$value$plusargs("bits=%d", bits))
      bits = 1024;
    if (!$value$plusargs("lengths=%s", lengths) ||
        $sscanf(lengths, "%d,%d,%d,%d,%d,%d,%d,%d,%d,%d", length[0], length[1], length[2],
                length[3], length[4], length[5], length[6], length[7], length[8], length[9]) != CHAINS) begin
      $display("scan: FAIL +lengths= must give %0d chain lengths", CHAINS);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("scan: FAIL chain %0d has no length", chain);
        $fatal(1);
      end
      prbs[chain] = 31'h2545f491 ^ (31'(chain + 1) * 31'h0bd6a3c7);
    end

    // Settle the clock gates and resets before the first edge
    #100ns;
    shift(CORE);
    shift(HCLK);
    shift(PASS);

    for (int chain = 0; chain < CHAINS; chain++)
      compare(chain);
    if (failures > 0) begin
      $display("scan: bench FAIL, %0d of %0d chains differ", failures, CHAINS);
      $fatal(1);
    end
    $display("scan: bench PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
