// icb_engine testbench

`timescale 1ns/1ps

module icb_tb;

  localparam int BEATS = 1024;
  localparam int WORDS = 648;
  localparam int T_R = 2176;
  localparam int MAX_PAIRS = 16;
  localparam int NO_LIMIT = 1 << 30;

  localparam logic [11:0] R_CTRL = 12'h000;
  localparam logic [11:0] R_CUT = 12'h004;
  localparam logic [11:0] R_PHASE = 12'h008;
  localparam logic [11:0] R_FIT = 12'h00C;
  localparam logic [11:0] R_STATUS = 12'h010;
  localparam logic [11:0] R_ID = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h1CB0_0001;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int FOREIGN = 2;

  localparam int LAT_NONE = 0;
  localparam int LAT_EXACT = 1;
  localparam int LAT_AT_LEAST = 2;
  localparam int LAT_ALONE = 3;
  localparam int LAT_ALONE_AT_LEAST = 4;

  localparam int GAP_CASE = 0;
  localparam int GAP_RANDOM = 1;

  localparam int STATUS_READS = 64;
  localparam int SWEEP_HALVES = 48;
  localparam int COUNT_HALVES = 24;
  localparam real MIDDLE_SPAN = 0.025;
  localparam int MIDDLE_TRIES = 200;
  localparam real STATUS_SETTLE = 300.0;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic img_a_valid = 1'b0;
  logic [63:0] img_a_data = '0;
  logic img_b_valid = 1'b0;
  logic [63:0] img_b_data = '0;
  logic res_ready = 1'b1;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic pass_clk = 1'b0;
  logic pass_rst_n = 1'b1;
  logic pass_in_valid = 1'b0;
  logic [127:0] pass_in_data = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;

  wire img_a_ready;
  wire img_b_ready;
  wire res_valid;
  wire [31:0] res_data;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire pass_out_valid;
  wire [127:0] pass_out_data;
  wire [9:0] scan_out;

  // Another slave on the bus can hold hready low while its own data phase runs.
  logic hready_force = 1'b0;
  logic hready_value = 1'b1;
  assign hready = hready_force ? hready_value : hreadyout;

  icb_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .img_a_valid(img_a_valid),
    .img_a_ready(img_a_ready),
    .img_a_data(img_a_data),
    .img_b_valid(img_b_valid),
    .img_b_ready(img_b_ready),
    .img_b_data(img_b_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .pass_clk(pass_clk),
    .pass_rst_n(pass_rst_n),
    .pass_in_valid(pass_in_valid),
    .pass_in_data(pass_in_data),
    .pass_out_valid(pass_out_valid),
    .pass_out_data(pass_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // Core edges fall on even picoseconds and hclk and pass_clk edges on odd
  // ones, so no two clock domains ever share an edge.
  real core_period = 8.474;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.474;
    #1.300;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #3.701;
    forever begin
      hclk = 1'b1;
      #10.0;
      hclk = 1'b0;
      #10.0;
    end
  end

  initial begin
    #0.901;
    forever begin
      pass_clk = 1'b1;
      #5.0;
      pass_clk = 1'b0;
      #5.0;
    end
  end

  // reporting
  string run_name = "";
  int errors = 0;
  string first_error = "";
  real watchdog_ns = 1.0e9;

  function automatic void fail(string msg);
    errors++;
    if (errors == 1) first_error = msg;
    if (errors <= 12) $display("ERROR at %.3f ns: %s", $realtime, msg);
    if (errors >= 12) begin
      $display("BENCH FAIL %s: %0d errors, first: %s", run_name, errors, first_error);
      $finish;
    end
  endfunction

  function automatic void abort(string msg);
    $display("ERROR at %.3f ns: %s", $realtime, msg);
    $display("BENCH FAIL %s: %s", run_name, errors > 0 ? first_error : msg);
    $finish;
  endfunction

  // Choose between two strings. A ternary of literals pads the shorter one.
  function automatic string pick(bit condition, string yes, string no);
    if (condition) return yes;
    return no;
  endfunction

  function automatic void note(string msg);
    $display("[%9.3f us] %s: %s", $realtime / 1000.0, run_name, msg);
  endfunction

  task automatic finish_run(string summary);
    if (errors == 0) begin
      note(summary);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", run_name, errors, first_error);
    end
    $finish;
  endtask

  initial begin
    forever begin
      #5000.0;
      if ($realtime > watchdog_ns)
        abort($sformatf("watchdog: run not finished after %.0f us", watchdog_ns / 1000.0));
    end
  end

  // case files
  logic [63:0] a_mem [MAX_PAIRS * BEATS];
  logic [63:0] b_mem [MAX_PAIRS * BEATS];
  logic [31:0] gap_a_mem [MAX_PAIRS * BEATS];
  logic [31:0] gap_b_mem [MAX_PAIRS * BEATS];
  logic [31:0] cfg_mem [MAX_PAIRS * 3];
  logic [31:0] rec_mem [MAX_PAIRS * WORDS];
  logic [31:0] lat_mem [MAX_PAIRS * 2];
  logic [31:0] meta_mem [2];
  int npairs = 0;
  int lanes = 0;
  int t_c = 0;

  function automatic int count_values(string path);
    int fd;
    int count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      for (int i = 0; i < line.len(); i++) begin
        byte c = line[i];
        if (c == " " || c == "\t") continue;
        if ((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F")) count++;
        break;
      end
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic void need_values(string path, int expected);
    int found = count_values(path);
    if (found < 0) abort($sformatf("case file %s cannot be opened", path));
    if (found != expected)
      abort($sformatf("case file %s holds %0d values, expected %0d", path, found, expected));
  endfunction

  task automatic load_case(string name);
    string dir = {"tests/cases/", name, "/"};
    need_values({dir, "meta.hex"}, 2);
    $readmemh({dir, "meta.hex"}, meta_mem);
    npairs = int'(meta_mem[0]);
    lanes = int'(meta_mem[1]);
    if (npairs < 1 || npairs > MAX_PAIRS) abort($sformatf("case %s: %0d pairs is out of range", name, npairs));
    if (lanes < 1 || lanes > 80) abort($sformatf("case %s: LANES %0d is out of range", name, lanes));
    need_values({dir, "a.hex"}, npairs * BEATS);
    need_values({dir, "b.hex"}, npairs * BEATS);
    need_values({dir, "gap_a.hex"}, npairs * BEATS);
    need_values({dir, "gap_b.hex"}, npairs * BEATS);
    need_values({dir, "cfg.hex"}, npairs * 3);
    need_values({dir, "rec.hex"}, npairs * WORDS);
    need_values({dir, "lat.hex"}, npairs * 2);
    $readmemh({dir, "a.hex"}, a_mem);
    $readmemh({dir, "b.hex"}, b_mem);
    $readmemh({dir, "gap_a.hex"}, gap_a_mem);
    $readmemh({dir, "gap_b.hex"}, gap_b_mem);
    $readmemh({dir, "cfg.hex"}, cfg_mem);
    $readmemh({dir, "rec.hex"}, rec_mem);
    $readmemh({dir, "lat.hex"}, lat_mem);
    t_c = 13 + 320 * ((80 + lanes - 1) / lanes) + 96;
    note($sformatf("case %s: %0d pairs, LANES %0d, T_C %0d", name, npairs, lanes, t_c));
  endtask

  function automatic int lat_case(int p);
    return int'(lat_mem[2 * p]);
  endfunction

  function automatic int lat_alone(int p);
    return int'(lat_mem[2 * p + 1]);
  endfunction

  function automatic bit cfg_is_reset(int p);
    return cfg_mem[3 * p] == 32'h400 && cfg_mem[3 * p + 1] == 0 && cfg_mem[3 * p + 2] == 1;
  endfunction

  function automatic void need_uniform_cfg();
    for (int p = 1; p < npairs; p++)
      for (int k = 0; k < 3; k++)
        if (cfg_mem[3 * p + k] != cfg_mem[k])
          abort($sformatf("case patch %0d needs its own configuration, which a streamed run cannot give", p));
  endfunction

  // core clock bookkeeping
  // core_edges counts rising edges of core_clk. Readers sample it only at
  // falling edges or 1 ps after a rising edge.
  int core_edges = 0;
  real core_edge_time = 0.0;
  int core_epoch = 0;
  int core_release_edge = 0;
  bit core_acted = 1'b0;
  real en_change_time = 0.0;
  bit en_watch = 1'b0;
  int en_first_edge = 0;
  int en_changes = 0;

  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    core_edge_time = $realtime;
    if (en_watch && $realtime > en_change_time) begin
      en_first_edge = core_edges;
      en_watch = 1'b0;
    end
  end

  task automatic core_step();
    @(posedge core_clk);
    #0.001;
  endtask

  task automatic core_cycles(int n);
    repeat (n) core_step();
  endtask

  task automatic wait_edge(int e);
    while (core_edges < e) core_step();
  endtask

  task automatic hclk_step();
    @(posedge hclk);
    #0.001;
  endtask

  task automatic hclk_cycles(int n);
    repeat (n) hclk_step();
  endtask

  // AHB master
  typedef struct {
    bit sel;
    logic [1:0] trans;
    bit write;
    logic [2:0] size;
    logic [11:0] addr;
    logic [31:0] wdata;
    int expect_resp;
    int foreign_wait;
    bit check;
    logic [31:0] rexp;
    logic [31:0] rmask;
    int got;
    logic [31:0] rdata;
    real done_time;
  } ahb_item_t;

  ahb_item_t ahb_q [$];
  bit ahb_busy = 1'b0;
  bit ahb_acted = 1'b0;

  // register shadows, as written through OKAY transfers
  bit sh_enable = 1'b0;
  logic [10:0] sh_cut = 11'h400;
  logic [11:0] sh_phase = 12'h000;
  bit sh_fit = 1'b1;

  function automatic void shadow_reset();
    sh_enable = 1'b0;
    sh_cut = 11'h400;
    sh_phase = 12'h000;
    sh_fit = 1'b1;
    en_change_time = $realtime;
  endfunction

  function automatic ahb_item_t t_base();
    ahb_item_t t;
    t.sel = 1'b1;
    t.trans = 2'b10;
    t.write = 1'b0;
    t.size = 3'd2;
    t.addr = '0;
    t.wdata = '0;
    t.expect_resp = OKAY;
    t.foreign_wait = 0;
    t.check = 1'b0;
    t.rexp = '0;
    t.rmask = '0;
    t.got = -1;
    t.rdata = '0;
    t.done_time = 0.0;
    return t;
  endfunction

  function automatic ahb_item_t t_write(logic [11:0] addr, logic [31:0] data, int resp = OKAY,
                                        logic [2:0] size = 3'd2);
    ahb_item_t t = t_base();
    t.write = 1'b1;
    t.addr = addr;
    t.wdata = data;
    t.expect_resp = resp;
    t.size = size;
    return t;
  endfunction

  function automatic ahb_item_t t_read(logic [11:0] addr, int resp = OKAY, logic [2:0] size = 3'd2);
    ahb_item_t t = t_base();
    t.addr = addr;
    t.expect_resp = resp;
    t.size = size;
    return t;
  endfunction

  function automatic ahb_item_t t_read_exp(logic [11:0] addr, logic [31:0] value, logic [31:0] mask);
    ahb_item_t t = t_read(addr);
    t.check = 1'b1;
    t.rexp = value;
    t.rmask = mask;
    return t;
  endfunction

  // IDLE or BUSY to this slave: zero-wait OKAY and no effect
  function automatic ahb_item_t t_idle(logic [1:0] trans, logic [11:0] addr, logic [31:0] data);
    ahb_item_t t = t_write(addr, data);
    t.trans = trans;
    return t;
  endfunction

  // transfer to another slave, whose data phase holds hready low
  function automatic ahb_item_t t_foreign(int wait_cycles, logic [11:0] addr, logic [31:0] data);
    ahb_item_t t = t_write(addr, data, FOREIGN);
    t.sel = 1'b0;
    t.foreign_wait = wait_cycles;
    return t;
  endfunction

  task automatic ahb_begin();
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1'b1;
    ahb_q.delete();
  endtask

  task automatic ahb_end();
    ahb_busy = 1'b0;
  endtask

  function automatic logic [31:0] shadow_value(logic [11:0] addr);
    case (addr)
      R_CTRL: return {31'b0, sh_enable};
      R_CUT: return {21'b0, sh_cut};
      R_PHASE: return {20'b0, sh_phase};
      R_FIT: return {31'b0, sh_fit};
      R_ID: return ID_VALUE;
      default: return '0;
    endcase
  endfunction

  function automatic void ahb_finish_item(int k);
    ahb_item_t t = ahb_q[k];
    string what = $sformatf("AHB %s 0x%03h size %0d", pick(t.write, "write", "read"), t.addr, t.size);
    if (t.got != t.expect_resp) begin
      fail($sformatf("%s: %s response, expected %s", what, pick(t.got == ERROR, "ERROR", "OKAY"),
                     pick(t.expect_resp == ERROR, "ERROR", "OKAY")));
      return;
    end
    if (!(t.trans[1] && t.sel) || t.got != OKAY) return;
    if (t.write) begin
      case (t.addr)
        R_CTRL: begin
          if (sh_enable != t.wdata[0]) begin
            en_change_time = ahb_q[k].done_time + 10.0;
            en_watch = 1'b1;
            en_changes++;
          end
          sh_enable = t.wdata[0];
        end
        R_CUT: sh_cut = t.wdata[10:0];
        R_PHASE: sh_phase = t.wdata[11:0];
        R_FIT: sh_fit = t.wdata[0];
        default: ;
      endcase
    end else if (t.check) begin
      if ((t.rdata & t.rmask) !== (t.rexp & t.rmask))
        fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", what, t.rdata, t.rexp, t.rmask));
    end else if (t.addr == R_STATUS) begin
      if (t.rdata[15:1] !== 15'b0) fail($sformatf("%s: unused STATUS bits set in 0x%08h", what, t.rdata));
    end else if (t.rdata !== shadow_value(t.addr)) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, t.rdata, shadow_value(t.addr)));
    end
  endfunction

  // Run every transfer of ahb_q back to back. The caller owns the bus and is
  // 1 ps after an hclk edge when now is set.
  task automatic ahb_exec(bit now = 1'b0);
    int next = 0;
    int data = -1;
    int cycles = 0;
    bit error_first = 1'b0;
    bit ready;
    if (!now) hclk_step();
    while (next < ahb_q.size() || data >= 0) begin
      if (next < ahb_q.size()) begin
        hsel = ahb_q[next].sel;
        htrans = ahb_q[next].trans;
        hwrite = ahb_q[next].write;
        hsize = ahb_q[next].size;
        haddr = ahb_q[next].addr;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
      hready_force = 1'b0;
      if (data >= 0) begin
        hwdata = ahb_q[data].wdata;
        if (ahb_q[data].expect_resp == FOREIGN) begin
          hready_force = 1'b1;
          hready_value = cycles >= ahb_q[data].foreign_wait;
        end
      end
      @(negedge hclk);
      ready = hready;
      if (data >= 0 && ahb_q[data].expect_resp != FOREIGN) begin
        if (!error_first && hreadyout && !hresp) begin
          ahb_q[data].got = OKAY;
          ahb_q[data].rdata = hrdata;
        end else if (!error_first && !hreadyout && hresp) begin
          error_first = 1'b1;
        end else if (error_first && hreadyout && hresp) begin
          ahb_q[data].got = ERROR;
          error_first = 1'b0;
        end else begin
          fail($sformatf("AHB 0x%03h: hreadyout %b hresp %b in data phase cycle %0d", ahb_q[data].addr,
                         hreadyout, hresp, cycles));
          if (cycles > 4) abort("AHB data phase does not end");
        end
      end
      if (ready) begin
        if (data >= 0) begin
          if (ahb_q[data].expect_resp == FOREIGN) ahb_q[data].got = FOREIGN;
          ahb_q[data].done_time = $realtime;
          ahb_finish_item(data);
        end
        data = (next < ahb_q.size()) ? next : -1;
        if (next < ahb_q.size()) next++;
        cycles = 0;
        error_first = 1'b0;
      end else begin
        cycles++;
      end
      hclk_step();
    end
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hready_force = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, int resp = OKAY);
    ahb_begin();
    ahb_q.push_back(t_write(addr, data, resp));
    ahb_exec();
    ahb_end();
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    ahb_begin();
    ahb_q.push_back(t_read(addr));
    ahb_exec();
    data = ahb_q[0].rdata;
    ahb_end();
  endtask

  // Write ENABLE and read STATUS in the next transfer, which must show BUSY.
  task automatic set_enable(bit value);
    ahb_begin();
    ahb_q.push_back(t_write(R_CTRL, {31'b0, value}));
    ahb_q.push_back(t_read_exp(R_STATUS, 32'h1, 32'h1));
    ahb_exec();
    ahb_end();
  endtask

  task automatic wait_idle(int polls, int spacing, output logic [31:0] status);
    for (int i = 0; i < polls; i++) begin
      reg_read(R_STATUS, status);
      if (!status[0]) return;
      hclk_cycles(spacing);
    end
    fail($sformatf("STATUS.BUSY still 1 after %0d polls %0d hclk cycles apart", polls, spacing));
  endtask

  // Write the configuration of a case patch and set ENABLE, from a disabled
  // and idle engine, then let the enable cross.
  task automatic configure(int p);
    logic [31:0] status;
    if (sh_enable) set_enable(1'b0);
    wait_idle(400, 20, status);
    ahb_begin();
    ahb_q.push_back(t_write(R_CUT, cfg_mem[3 * p]));
    ahb_q.push_back(t_write(R_PHASE, cfg_mem[3 * p + 1]));
    ahb_q.push_back(t_write(R_FIT, cfg_mem[3 * p + 2]));
    ahb_q.push_back(t_read(R_CUT));
    ahb_q.push_back(t_read(R_PHASE));
    ahb_q.push_back(t_read(R_FIT));
    ahb_q.push_back(t_write(R_CTRL, 32'h1));
    ahb_q.push_back(t_read_exp(R_STATUS, 32'h1, 32'h1));
    ahb_exec();
    ahb_end();
    core_cycles(20);
  endtask

  // AHB response rules
  bit mon_dphase = 1'b0;
  bit mon_error_first = 1'b0;

  always @(negedge hclk) begin
    if (!hresetn) begin
      mon_dphase = 1'b0;
      mon_error_first = 1'b0;
    end else if (ahb_acted) begin
      if ($isunknown({hreadyout, hresp, hrdata})) fail("X on hreadyout, hresp or hrdata");
      if (mon_error_first) begin
        if (!(hreadyout && hresp)) fail($sformatf("AHB ERROR second cycle shows hreadyout %b hresp %b", hreadyout, hresp));
        mon_error_first = 1'b0;
      end else if (mon_dphase && !hreadyout && hresp) begin
        mon_error_first = 1'b1;
      end else if (!(hreadyout && !hresp)) begin
        fail($sformatf("AHB slave shows hreadyout %b hresp %b %s", hreadyout, hresp,
                       pick(mon_dphase, "in a data phase", "outside a data phase")));
      end
      if (hready) mon_dphase = hsel && htrans[1];
    end
  end

  // hresetn, asserted at a chosen point of an hclk cycle and released on an
  // hclk edge at least the given number of cycles later
  task automatic ahb_reset(int cycles, real phase);
    real start;
    @(posedge hclk);
    #(0.001 + phase * 19.99);
    start = $realtime;
    hresetn = 1'b0;
    ahb_acted = 1'b1;
    shadow_reset();
    hsel = 1'b0;
    htrans = 2'b00;
    hready_force = 1'b0;
    do @(posedge hclk); while ($realtime < start + 20.0 * cycles - 0.01);
    #0.001;
    hresetn = 1'b1;
  endtask

  // image sources
  int stream_limit [2] = '{NO_LIMIT, NO_LIMIT};
  int stream_beats [2] = '{0, 0};
  int last_edge_a [$];
  int last_edge_b [$];

  function automatic int gap_of(int s, int i, int rule);
    if (rule == GAP_CASE) return int'((s == 0) ? gap_a_mem[i] : gap_b_mem[i]);
    if ($urandom_range(0, 7) == 0) return $urandom_range(2, 12);
    return $urandom_range(0, 1);
  endfunction

  function automatic void set_beat(int s, bit valid, logic [63:0] data);
    if (s == 0) begin
      img_a_valid = valid;
      if (valid) img_a_data = data;
    end else begin
      img_b_valid = valid;
      if (valid) img_b_data = data;
    end
  endfunction

  // Beat i goes out gap[i] cycles after beat i-1 was accepted and is held
  // until accepted. A core reset ends the source.
  task automatic stream_drive(int s, int first, int count, bit immediate, int rule, int epoch);
    bit fire;
    for (int rel = 0; rel < count; rel++) begin
      int i = first + rel;
      int gap = (rel == 0 && immediate) ? 0 : gap_of(s, i, rule);
      repeat (gap) begin
        core_step();
        if (epoch != core_epoch) return;
      end
      while (stream_beats[s] >= stream_limit[s]) begin
        core_step();
        if (epoch != core_epoch) return;
      end
      set_beat(s, 1'b1, (s == 0) ? a_mem[i] : b_mem[i]);
      do begin
        @(negedge core_clk);
        fire = (s == 0) ? img_a_ready : img_b_ready;
        core_step();
        if (epoch != core_epoch) begin
          set_beat(s, 1'b0, '0);
          return;
        end
      end while (!fire);
      set_beat(s, 1'b0, '0);
      stream_beats[s]++;
      if ((rel + 1) % BEATS == 0) begin
        if (s == 0) last_edge_a.push_back(core_edges);
        else last_edge_b.push_back(core_edges);
      end
    end
  endtask

  // expected records
  typedef struct {
    int patch;
    int seq;
    int pair;
    int lat_low;
    int lat_high;
  } expect_t;

  expect_t exp_q [$];
  int pairs_fed = 0;
  bit check_cells = 1'b0;
  bit show_trailer = 1'b0;

  function automatic void lat_bounds(int rule, int p, output int low, output int high);
    low = -1;
    high = -1;
    case (rule)
      LAT_EXACT: begin low = lat_case(p); high = low; end
      LAT_AT_LEAST: low = lat_case(p);
      LAT_ALONE: begin low = lat_alone(p); high = low; end
      LAT_ALONE_AT_LEAST: low = lat_alone(p);
      default: ;
    endcase
  endfunction

  task automatic feed(int first_patch, int count, int rule_first, int rule_rest, int gap_rule, bit immediate);
    int epoch = core_epoch;
    for (int k = 0; k < count; k++) begin
      expect_t e;
      e.patch = first_patch + k;
      e.seq = pairs_fed;
      e.pair = pairs_fed;
      lat_bounds(k == 0 ? rule_first : rule_rest, e.patch, e.lat_low, e.lat_high);
      exp_q.push_back(e);
      pairs_fed++;
    end
    fork
      stream_drive(0, first_patch * BEATS, count * BEATS, immediate, gap_rule, epoch);
      stream_drive(1, first_patch * BEATS, count * BEATS, immediate, gap_rule, epoch);
    join_none
  endtask

  function automatic int pair_last(int pair);
    if (pair >= last_edge_a.size() || pair >= last_edge_b.size()) return -1;
    return (last_edge_a[pair] > last_edge_b[pair]) ? last_edge_a[pair] : last_edge_b[pair];
  endfunction

  // result monitor
  int mon_word_index = 0;
  int mon_records = 0;
  int rec_edges [$];
  real rec_times [$];
  logic [31:0] trailer [8];
  bit cell_seen [512];
  int word_errors = 0;
  string word_first = "";

  function automatic void record_word(logic [31:0] word, int edge_number);
    expect_t e;
    logic [31:0] expected;
    int j = mon_word_index;
    int last;
    int latency;
    if (exp_q.size() == 0) begin
      fail($sformatf("result word 0x%08h with no record expected", word));
      return;
    end
    e = exp_q[0];
    expected = (j == 640) ? 32'(e.seq) : rec_mem[e.patch * WORDS + j];
    if (word !== expected) begin
      word_errors++;
      if (word_errors == 1)
        word_first = $sformatf("word %0d is 0x%08h, expected 0x%08h", j, word, expected);
      if (word_errors <= 4)
        note($sformatf("record %0d (case patch %0d): word %0d is 0x%08h, expected 0x%08h", e.seq, e.patch, j,
                       word, expected));
    end
    if (j >= 128 && j < 640 && check_cells) begin
      if (cell_seen[word[31:23]]) fail($sformatf("record %0d: cell %0d reported twice", e.seq, word[31:23]));
      cell_seen[word[31:23]] = 1'b1;
    end
    if (j >= 640) trailer[j - 640] = word;
    mon_word_index++;
    if (mon_word_index < WORDS) return;

    // close the record
    mon_word_index = 0;
    exp_q.pop_front();
    mon_records++;
    rec_edges.push_back(edge_number);
    rec_times.push_back($realtime);
    last = pair_last(e.pair);
    latency = (last < 0) ? -1 : edge_number - last;
    if (word_errors > 0)
      fail($sformatf("record %0d (case patch %0d): %0d words differ, first %s", e.seq, e.patch, word_errors,
                     word_first));
    word_errors = 0;
    if (last < 0) fail($sformatf("record %0d ended before both last beats of its pair", e.seq));
    else if (e.lat_low >= 0 && latency < e.lat_low)
      fail($sformatf("record %0d (case patch %0d): latency %0d, below %0d", e.seq, e.patch, latency, e.lat_low));
    else if (e.lat_high >= 0 && latency > e.lat_high)
      fail($sformatf("record %0d (case patch %0d): latency %0d, above %0d", e.seq, e.patch, latency, e.lat_high));
    if (check_cells) begin
      for (int c = 0; c < 512; c++)
        if (!cell_seen[c]) fail($sformatf("record %0d: cell %0d missing from the phase words", e.seq, c));
      cell_seen = '{default: 1'b0};
    end
    note($sformatf("record %0d (case patch %0d) done at edge %0d, latency %0d, model %0d (alone %0d)", e.seq, e.patch,
                   edge_number, latency, lat_case(e.patch), lat_alone(e.patch)));
    if (show_trailer)
      note($sformatf("record %0d: unwrapper cycles %0d, fill regions %0d, residues %0d, cut cells %0d, capped %0d",
                     e.seq, trailer[6][12:0], trailer[6][25:16], trailer[4][9:0], trailer[5][10:0], trailer[5][16]));
  endfunction

  task automatic wait_records(int n);
    while (!(mon_records >= n)) core_step();
  endtask

  // result receiver
  int res_rule = 0;

  initial begin
    bit state = 1'b1;
    int left = 0;
    forever begin
      core_step();
      if (res_rule == 0) begin
        res_ready = 1'b1;
      end else begin
        if (left == 0) begin
          state = !state;
          if (state) left = $urandom_range(1, 30);
          else if ($urandom_range(0, 9) == 0) left = $urandom_range(100, 400);
          else left = $urandom_range(1, 40);
        end
        left--;
        res_ready = state;
      end
    end
  end

  // core port rules
  bit res_hold = 1'b0;
  logic [31:0] res_hold_data;
  int res_hold_epoch;
  bit a_hold = 1'b0;
  bit b_hold = 1'b0;
  logic [63:0] a_hold_data;
  logic [63:0] b_hold_data;
  int in_hold_epoch;

  always @(negedge core_clk) begin
    if (core_acted) begin
      if (!core_rst_n || core_edges - core_release_edge < 2) begin
        if (img_a_ready !== 1'b0 || img_b_ready !== 1'b0 || res_valid !== 1'b0)
          fail($sformatf("core in reset but img_a_ready %b img_b_ready %b res_valid %b", img_a_ready,
                         img_b_ready, res_valid));
        res_hold = 1'b0;
        a_hold = 1'b0;
        b_hold = 1'b0;
      end else begin
        if ($isunknown({img_a_ready, img_b_ready, res_valid, res_data}))
          fail("X on img_a_ready, img_b_ready, res_valid or res_data");
        if (!sh_enable && $realtime - en_change_time > 6.0 * core_period + 20.0 && (img_a_ready || img_b_ready))
          fail("an image stream is ready while ENABLE is 0");

        // result words held until accepted
        if (res_hold && res_hold_epoch == core_epoch && (!res_valid || res_data !== res_hold_data))
          fail($sformatf("result word 0x%08h withdrawn before it was accepted", res_hold_data));
        res_hold = res_valid && !res_ready;
        res_hold_data = res_data;
        res_hold_epoch = core_epoch;
        if (res_valid && res_ready) record_word(res_data, core_edges + 1);

        // source beats held until accepted
        if (in_hold_epoch == core_epoch) begin
          if (a_hold && (!img_a_valid || img_a_data !== a_hold_data)) fail("array A beat withdrawn before acceptance");
          if (b_hold && (!img_b_valid || img_b_data !== b_hold_data)) fail("array B beat withdrawn before acceptance");
        end
        a_hold = img_a_valid && !img_a_ready;
        b_hold = img_b_valid && !img_b_ready;
        a_hold_data = img_a_data;
        b_hold_data = img_b_data;
        in_hold_epoch = core_epoch;
      end
    end
  end

  // Drop every source, expected record and count of the bench, as a core
  // reset does.
  function automatic void forget_core();
    core_epoch++;
    exp_q.delete();
    last_edge_a.delete();
    last_edge_b.delete();
    rec_edges.delete();
    rec_times.delete();
    pairs_fed = 0;
    mon_word_index = 0;
    mon_records = 0;
    word_errors = 0;
    cell_seen = '{default: 1'b0};
    stream_beats = '{0, 0};
    stream_limit = '{NO_LIMIT, NO_LIMIT};
    set_beat(0, 1'b0, '0);
    set_beat(1, 1'b0, '0);
  endfunction

  // Assert core_rst_n at a point of a core cycle and release it after the
  // given time. Every source, record and count restarts.
  task automatic core_reset(real length, real phase);
    @(posedge core_clk);
    #(0.05 * core_period + phase * 0.9 * core_period);
    core_rst_n = 1'b0;
    core_acted = 1'b1;
    forget_core();
    #(length);
    core_rst_n = 1'b1;
    core_release_edge = core_edges;
  endtask

  // pass-through scoreboard
  bit pass_acted = 1'b0;
  bit pass_force = 1'b0;
  int pass_rate = 60;
  int pass_checked = 0;
  int pass_forced = 0;
  bit model_v1 = 1'b0;
  bit model_v2 = 1'b0;
  logic [127:0] model_d1;
  logic [127:0] model_d2;
  bit model_k1 = 1'b0;
  bit model_k2 = 1'b0;

  function automatic logic [127:0] random_128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Beats change 2 ps after the edge, so they follow a release made at 1 ps.
  initial begin
    forever begin
      @(posedge pass_clk);
      #0.002;
      if (pass_force && pass_rst_n) begin
        pass_in_valid = 1'b1;
        pass_force = 1'b0;
        pass_forced++;
      end else begin
        pass_in_valid = $urandom_range(0, 99) < pass_rate;
      end
      pass_in_data = random_128();
    end
  end

  always @(posedge pass_clk) begin
    if (!pass_rst_n) begin
      model_v1 = 1'b0;
      model_v2 = 1'b0;
    end else begin
      if (model_v1) begin
        model_d2 = model_d1;
        model_k2 = model_k1;
      end
      model_v2 = model_v1;
      if (pass_in_valid) begin
        model_d1 = pass_in_data;
        model_k1 = 1'b1;
      end
      model_v1 = pass_in_valid;
    end
  end

  always @(negedge pass_clk) begin
    if (pass_acted) begin
      if (pass_out_valid !== model_v2)
        fail($sformatf("pass_out_valid %b, expected %b", pass_out_valid, model_v2));
      else if (model_k2 && pass_out_data !== model_d2)
        fail($sformatf("pass_out_data 0x%032h, expected 0x%032h", pass_out_data, model_d2));
      else pass_checked++;
    end
  end

  // pass_rst_n, asserted at a point of a pass_clk cycle and released on an
  // edge at least the given number of cycles later, with a beat offered in
  // the first cycle after the release
  task automatic pass_reset(int cycles, real phase);
    real start;
    @(posedge pass_clk);
    #(0.001 + phase * 9.99);
    start = $realtime;
    pass_rst_n = 1'b0;
    pass_acted = 1'b1;
    model_v1 = 1'b0;
    model_v2 = 1'b0;
    pass_force = 1'b1;
    do @(posedge pass_clk); while ($realtime < start + 10.0 * cycles - 0.01);
    #0.001;
    pass_rst_n = 1'b1;
  endtask

  // every reset from the start of a run, or again between two cases
  task automatic reset_all();
    #1.0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    pass_rst_n = 1'b0;
    model_v1 = 1'b0;
    model_v2 = 1'b0;
    core_acted = 1'b1;
    ahb_acted = 1'b1;
    pass_acted = 1'b1;
    shadow_reset();
    core_cycles(6);
    #(0.4 * core_period);
    core_rst_n = 1'b1;
    core_release_edge = core_edges;
    @(posedge pass_clk);
    #0.001;
    pass_rst_n = 1'b1;
    @(posedge hclk);
    #0.001;
    hresetn = 1'b1;
  endtask

  // The first transfers after hresetn: a write of CTRL, BUSY when it set
  // ENABLE, the read-back and every reset value.
  task automatic after_ahb_reset(bit enable);
    ahb_begin();
    ahb_q.push_back(t_write(R_CTRL, {31'b0, enable}));
    if (enable) ahb_q.push_back(t_read_exp(R_STATUS, 32'h1, 32'h1));
    ahb_q.push_back(t_read(R_CTRL));
    if (enable) ahb_q.push_back(t_write(R_CUT, 32'h3FF, ERROR));
    ahb_q.push_back(t_read(R_CUT));
    ahb_q.push_back(t_read(R_PHASE));
    ahb_q.push_back(t_read(R_FIT));
    ahb_q.push_back(t_read(R_ID));
    ahb_exec(1'b1);
    ahb_end();
  endtask

  task automatic final_status(int records);
    logic [31:0] status;
    wait_idle(400, 20, status);
    if (status !== {16'(records), 16'h0})
      fail($sformatf("STATUS 0x%08h when idle, expected 0x%08h", status, {16'(records), 16'h0}));
  endtask

  // background STATUS reads: the record count never falls and never runs
  // ahead of the records received
  bit poll_run = 1'b0;
  bit poll_done = 1'b1;

  task automatic status_poller();
    int last = 0;
    int settled;
    int records;
    bit mid_record;
    logic [31:0] status;
    poll_done = 1'b0;
    while (poll_run) begin
      settled = 0;
      foreach (rec_times[i]) if (rec_times[i] < $realtime - 1000.0) settled++;
      records = mon_records;
      mid_record = mon_word_index > 0;
      reg_read(R_STATUS, status);
      mid_record = mid_record && mon_word_index > 0 && mon_records == records;
      if (int'(status[31:16]) < last) fail($sformatf("STATUS count fell from %0d to %0d", last, status[31:16]));
      if (int'(status[31:16]) > mon_records + 1)
        fail($sformatf("STATUS count %0d with %0d records received", status[31:16], mon_records));
      if (int'(status[31:16]) < settled)
        fail($sformatf("STATUS count %0d, but %0d records ended over 1 us ago", status[31:16], settled));
      if (mid_record && !status[0]) fail("STATUS.BUSY is 0 in the middle of a record");
      last = int'(status[31:16]);
      hclk_cycles(37);
    end
    poll_done = 1'b1;
  endtask

  task automatic stop_poller();
    poll_run = 1'b0;
    while (!poll_done) hclk_step();
  endtask

  function automatic real watch_for(int patches);
    return (15000.0 + patches * 20000.0) * core_period;
  endfunction


  // runs

  task automatic stream_case(string name, int lat_rule, bit stalls, bit cells, bit trailers);
    real figure;
    load_case(name);
    watchdog_ns = $realtime + watch_for(npairs * (stalls ? 2 : 1));
    need_uniform_cfg();
    check_cells = cells;
    show_trailer = trailers;
    reset_all();
    configure(0);
    if (stalls) res_rule = 1;
    poll_run = 1'b1;
    fork
      status_poller();
    join_none
    if (stalls) note($sformatf("streaming %0d pairs with random res_ready", npairs));
    else note($sformatf("streaming %0d pairs", npairs));
    feed(0, npairs, lat_rule, lat_rule, GAP_CASE, 1'b0);
    wait_records(npairs);
    stop_poller();
    res_rule = 0;
    if (name == "workload" && npairs > 1) begin
      figure = real'(rec_edges[npairs - 1] - rec_edges[0]) / real'(npairs - 1);
      $display("FIGURE cycles_per_patch %0d", int'(figure + 0.5));
    end
    final_status(npairs);
  endtask

  task automatic run_streamed(string name, int lat_rule, bit stalls, bit cells, bit trailers);
    stream_case(name, lat_rule, stalls, cells, trailers);
    finish_run($sformatf("%0d records checked, %0d pass-through cycles checked", npairs, pass_checked));
  endtask

  // offsets, then kernel row 11 from a fresh reset
  task automatic run_offsets();
    int records;
    stream_case("offsets", LAT_EXACT, 1'b0, 1'b0, 1'b0);
    records = npairs;
    forget_core();
    stream_case("kernel11", LAT_EXACT, 1'b0, 1'b0, 1'b0);
    finish_run($sformatf("%0d offsets and %0d kernel row 11 records checked, %0d pass-through cycles checked",
                         records, npairs, pass_checked));
  endtask

  task automatic run_ahb();
    logic [31:0] status;
    logic [31:0] patterns [6];
    logic [11:0] unmapped [12];
    logic [11:0] registers [6];
    load_case("workload");
    watchdog_ns = watch_for(2);
    reset_all();

    // reset values, from the first cycle after the release
    ahb_begin();
    ahb_q.push_back(t_read_exp(R_STATUS, 32'h0000_0001, 32'hFFFF_FFFF));
    ahb_q.push_back(t_read(R_CTRL));
    ahb_q.push_back(t_read(R_CUT));
    ahb_q.push_back(t_read(R_PHASE));
    ahb_q.push_back(t_read(R_FIT));
    ahb_q.push_back(t_read(R_ID));
    ahb_exec(1'b1);
    ahb_end();
    wait_idle(40, 1, status);
    if (status !== 32'h0) fail($sformatf("STATUS 0x%08h after reset, expected 0", status));
    note("reset values read");

    // write and read back every register with no idle cycle
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5555_5555, 32'hAAAA_AAAA, $urandom, $urandom};
    ahb_begin();
    foreach (patterns[i]) begin
      ahb_q.push_back(t_write(R_CUT, patterns[i]));
      ahb_q.push_back(t_read(R_CUT));
      ahb_q.push_back(t_write(R_PHASE, patterns[i]));
      ahb_q.push_back(t_read(R_PHASE));
      ahb_q.push_back(t_write(R_FIT, patterns[i]));
      ahb_q.push_back(t_read(R_FIT));
    end
    ahb_q.push_back(t_write(R_CUT, 32'h401));
    ahb_q.push_back(t_read(R_CUT));
    ahb_q.push_back(t_write(R_CTRL, 32'hFFFF_FFFE));
    ahb_q.push_back(t_read(R_CTRL));
    ahb_exec();
    ahb_end();
    note("read and write of every register done");

    // read-only, unmapped, misaligned and narrow transfers
    unmapped = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800,
                 12'hFFC, 12'h7F4};
    registers = '{R_CTRL, R_CUT, R_PHASE, R_FIT, R_STATUS, R_ID};
    ahb_begin();
    ahb_q.push_back(t_write(R_STATUS, 32'hFFFF_FFFF, ERROR));
    ahb_q.push_back(t_read(R_STATUS));
    ahb_q.push_back(t_write(R_ID, 32'h0, ERROR));
    ahb_q.push_back(t_read(R_ID));
    foreach (unmapped[i]) begin
      ahb_q.push_back(t_read(unmapped[i], ERROR));
      ahb_q.push_back(t_write(unmapped[i], $urandom, ERROR));
    end
    foreach (registers[i]) begin
      for (int low = 1; low < 4; low++) begin
        ahb_q.push_back(t_read(registers[i] | 12'(low), ERROR));
        ahb_q.push_back(t_write(registers[i] | 12'(low), $urandom, ERROR));
      end
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        ahb_q.push_back(t_read(registers[i], ERROR, 3'(size)));
        ahb_q.push_back(t_write(registers[i], $urandom, ERROR, 3'(size)));
      end
    end
    foreach (registers[i]) ahb_q.push_back(t_read(registers[i]));
    ahb_exec();
    ahb_end();
    note("ERROR transfers done, registers unchanged");

    // ERROR and OKAY transfers next to each other
    ahb_begin();
    ahb_q.push_back(t_write(12'h018, 32'h1, ERROR));
    ahb_q.push_back(t_write(R_CUT, 32'h123));
    ahb_q.push_back(t_read(12'h003, ERROR));
    ahb_q.push_back(t_read(R_CUT));
    ahb_q.push_back(t_write(R_ID, 32'h1, ERROR));
    ahb_q.push_back(t_write(R_PHASE, 32'h456));
    ahb_q.push_back(t_read(R_PHASE));
    ahb_exec();
    ahb_end();

    // IDLE, BUSY and transfers to another slave change nothing
    ahb_begin();
    ahb_q.push_back(t_write(R_CUT, 32'h0AA));
    ahb_q.push_back(t_idle(2'b00, R_CUT, 32'h7FF));
    ahb_q.push_back(t_idle(2'b01, R_CUT, 32'h7FF));
    ahb_q.push_back(t_foreign(0, R_CUT, 32'h155));
    ahb_q.push_back(t_read(R_CUT));
    ahb_q.push_back(t_idle(2'b01, R_CTRL, 32'h1));
    ahb_q.push_back(t_idle(2'b00, R_CTRL, 32'h1));
    ahb_q.push_back(t_read(R_CTRL));
    ahb_exec();
    ahb_end();

    // hready held low by another slave during the address phase
    ahb_begin();
    ahb_q.push_back(t_foreign(2, R_PHASE, 32'hFFF));
    ahb_q.push_back(t_write(R_PHASE, 32'h321));
    ahb_q.push_back(t_read(R_PHASE));
    ahb_q.push_back(t_foreign(3, R_CTRL, 32'h1));
    ahb_q.push_back(t_read(R_ID));
    ahb_q.push_back(t_foreign(1, R_CUT, 32'h0));
    ahb_q.push_back(t_read(12'h018, ERROR));
    ahb_q.push_back(t_foreign(2, R_CUT, 32'h0));
    ahb_q.push_back(t_write(R_CUT, 32'h7FF, ERROR, 3'd1));
    ahb_q.push_back(t_read(R_CUT));
    ahb_exec();
    ahb_end();
    note("IDLE, BUSY and hready-low transfers done");

    // enable, then configuration writes with no idle cycle
    ahb_begin();
    ahb_q.push_back(t_write(R_CTRL, 32'h1));
    ahb_q.push_back(t_write(R_CUT, 32'h055, ERROR));
    ahb_q.push_back(t_read(R_CUT));
    ahb_q.push_back(t_read_exp(R_STATUS, 32'h1, 32'h1));
    ahb_q.push_back(t_write(R_PHASE, 32'h0, ERROR));
    ahb_q.push_back(t_write(R_FIT, 32'h0, ERROR));
    ahb_q.push_back(t_read(R_FIT));
    ahb_exec();
    ahb_end();

    // BUSY clears after the ENABLE change, and a write of the same value forces nothing
    wait_idle(30, 1, status);
    ahb_begin();
    ahb_q.push_back(t_write(R_CTRL, 32'h1));
    ahb_q.push_back(t_read_exp(R_STATUS, 32'h0, 32'h1));
    ahb_exec();
    ahb_end();

    // disable, then a configuration write with no idle cycle
    ahb_begin();
    ahb_q.push_back(t_write(R_CTRL, 32'h0));
    ahb_q.push_back(t_write(R_PHASE, 32'h0F0, ERROR));
    ahb_q.push_back(t_read_exp(R_STATUS, 32'h1, 32'h1));
    ahb_q.push_back(t_read(R_PHASE));
    ahb_exec();
    ahb_end();
    wait_idle(30, 1, status);
    ahb_begin();
    ahb_q.push_back(t_write(R_PHASE, 32'h0F0));
    ahb_q.push_back(t_read(R_PHASE));
    ahb_exec();
    ahb_end();
    note("ENABLE and configuration ordering done");

    // configuration writes while a patch is in flight
    configure(0);
    feed(0, 1, LAT_ALONE, LAT_ALONE, GAP_CASE, 1'b0);
    while (!(pair_last(0) >= 0)) core_step();
    wait_edge(pair_last(0) + 40);
    ahb_begin();
    ahb_q.push_back(t_read_exp(R_STATUS, 32'h1, 32'hFFFF_FFFF));
    ahb_q.push_back(t_write(R_CUT, 32'h10, ERROR));
    ahb_q.push_back(t_write(R_CTRL, 32'h0));
    ahb_q.push_back(t_write(R_FIT, 32'h0, ERROR));
    ahb_q.push_back(t_read_exp(R_STATUS, 32'h1, 32'hFFFF_FFFF));
    ahb_q.push_back(t_read(R_FIT));
    ahb_exec();
    ahb_end();
    while (mon_records == 0 && mon_word_index < 600) begin
      ahb_begin();
      ahb_q.push_back(t_write(R_PHASE, $urandom, ERROR));
      ahb_q.push_back(t_read_exp(R_STATUS, 32'h1, 32'hFFFF_FFFF));
      ahb_exec();
      ahb_end();
      hclk_cycles(250);
    end
    wait_records(1);
    wait_idle(30, 1, status);
    if (status !== 32'h0001_0000) fail($sformatf("STATUS 0x%08h after one record, expected 0x00010000", status));
    ahb_begin();
    ahb_q.push_back(t_write(R_CUT, 32'h200));
    ahb_q.push_back(t_read(R_CUT));
    ahb_exec();
    ahb_end();
    finish_run("register map, responses and BUSY rules checked");
  endtask

  // Release the held last beats one edge at a time until the given time
  // falls between edges L + offset and L + offset + 1
  task automatic release_for_window(int offset, real effect, output int planned, output real edge_time);
    forever begin
      core_step();
      edge_time = $realtime - 0.001 + 2.0 * core_period;
      if (edge_time + offset * core_period < effect && effect <= edge_time + (offset + 1) * core_period) break;
      if (edge_time + offset * core_period >= effect) abort("bench missed its staging window");
    end
    planned = core_edges + 2;
    @(negedge core_clk);
    stream_limit = '{NO_LIMIT, NO_LIMIT};
  endtask

  // Release the held last beats so that the write of ENABLE = 0 takes
  // effect between edges L + offset and L + offset + 1, where L is the edge
  // of the later last beat.
  task automatic disable_in_staging(int offset, output int planned);
    real effect;
    real edge_time;
    ahb_begin();
    @(posedge hclk);
    effect = $realtime + 60.0;
    ahb_q.push_back(t_write(R_CTRL, 32'h0));
    ahb_q.push_back(t_read_exp(R_STATUS, 32'h1, 32'h1));
    fork
      ahb_exec();
      release_for_window(offset, effect, planned, edge_time);
    join
    ahb_end();
  endtask

  task automatic run_config();
    logic [31:0] status;
    int planned;
    int reenable;
    int latency;
    load_case("config");
    watchdog_ns = watch_for(2 * npairs);
    show_trailer = 1'b1;
    reset_all();
    for (int p = 0; p < npairs; p++) begin
      note($sformatf("patch %0d alone: CUT_CAP 0x%0h, PHASE_OFFSET 0x%0h, FIT %0d", p, cfg_mem[3 * p],
                     cfg_mem[3 * p + 1], cfg_mem[3 * p + 2]));
      configure(p);

      // The case spaces its patches for a streamed run. Alone in an idle
      // engine, beat 0 goes out at once.
      if (p == 1 || p == 2) begin
        int hold = int'(gap_a_mem[p * BEATS + BEATS - 1]);
        if (int'(gap_b_mem[p * BEATS + BEATS - 1]) > hold) hold = int'(gap_b_mem[p * BEATS + BEATS - 1]);
        stream_limit = '{stream_beats[0] + BEATS - 1, stream_beats[1] + BEATS - 1};
        feed(p, 1, LAT_NONE, LAT_NONE, GAP_CASE, 1'b1);
        while (!(stream_beats[0] >= stream_limit[0] && stream_beats[1] >= stream_limit[1])) core_step();
        core_cycles(hold + 4);
        disable_in_staging(p - 1, planned);
        while (!(pair_last(pairs_fed - 1) >= 0)) core_step();
        if (pair_last(pairs_fed - 1) != planned)
          abort($sformatf("bench: last beats taken at edge %0d, planned %0d", pair_last(pairs_fed - 1), planned));
        note($sformatf("ENABLE cleared %0d to %0d cycles after the last beat at edge %0d", p - 1, p, planned));
        wait_idle(40, 1, status);
        if (status[0] === 1'b0) note("engine idle, patch not started");
        core_cycles(120);
        if (mon_word_index != 0 || mon_records != p) fail("result words while the patch should not have started");
        set_enable(1'b1);
        while (en_watch) core_step();
        reenable = en_first_edge;
        wait_records(p + 1);
        latency = rec_edges[p] - reenable;
        if (latency < lat_alone(p) - 1 || latency > lat_alone(p) + 4)
          fail($sformatf("patch %0d ended %0d cycles after the enable crossed, expected %0d to %0d", p, latency,
                         lat_alone(p) - 1, lat_alone(p) + 4));
        else note($sformatf("patch %0d started after the new enable, record %0d cycles later", p, latency));
      end else begin
        feed(p, 1, LAT_ALONE, LAT_ALONE, GAP_CASE, 1'b1);
        wait_records(p + 1);
      end
    end
    final_status(npairs);
    finish_run($sformatf("%0d patches checked one at a time", npairs));
  endtask

  // Low coherence, unit pixels, half-turn stripes and a long cut, streamed
  // four times with no core reset between, so the STATUS record count
  // passes 16
  task automatic run_corners();
    int passes = 4;
    load_case("corners");
    watchdog_ns = watch_for(passes * npairs);
    need_uniform_cfg();
    check_cells = 1'b1;
    show_trailer = 1'b1;
    reset_all();
    configure(0);
    poll_run = 1'b1;
    fork
      status_poller();
    join_none

    // stream the case from an idle engine each time
    for (int pass = 0; pass < passes; pass++) begin
      note($sformatf("streaming %0d pairs, pass %0d", npairs, pass));
      feed(0, npairs, LAT_EXACT, LAT_EXACT, GAP_CASE, 1'b0);
      wait_records((pass + 1) * npairs);
      core_cycles(40);
    end
    stop_poller();

    // count every record since the core reset
    final_status(passes * npairs);
    finish_run($sformatf("%0d records checked, %0d pass-through cycles checked", passes * npairs, pass_checked));
  endtask

  // STATUS across core resets
  // index of the first completed STATUS read with BUSY 0, or -1
  function automatic int first_idle_read();
    for (int k = 1; k < ahb_q.size(); k++)
      if (ahb_q[k].got == OKAY && !ahb_q[k].rdata[0]) return k;
    return -1;
  endfunction

  real core_fall_time = 0.0;
  real core_rise_time = 0.0;
  real settle_worst = 0.0;

  always @(negedge core_rst_n) core_fall_time = $realtime;
  always @(posedge core_rst_n) core_rise_time = $realtime;

  // within MIDDLE_SPAN of a cycle from the middle of a core cycle
  function automatic bit mid_cycle(real when);
    real phase = when - core_edge_time;
    if (phase < 0.0) phase += core_period;
    return phase > (0.5 - MIDDLE_SPAN) * core_period && phase < (0.5 + MIDDLE_SPAN) * core_period;
  endfunction

  // Toggle ENABLE and read STATUS back to back. The read at which BUSY
  // clears ends the second status transfer after the write, and core_rst_n
  // falls the given number of half core cycles after that read, for the
  // given number of core cycles. With centred set, the toggle is repeated
  // until that read ends near the middle of a core cycle.
  task automatic status_reset_hit(int halves, real length, bit centred = 1'b0);
    int held = mon_records;
    int anchor;
    int count;
    int tries = 0;
    bit reads_done;
    bit cleared = 1'b0;
    real fall = -1.0;
    real last_read;

    // toggle ENABLE and place the reset
    do begin
      anchor = -1;
      reads_done = 1'b0;
      ahb_begin();
      ahb_q.push_back(t_write(R_CTRL, {31'b0, !sh_enable}));
      repeat (STATUS_READS) ahb_q.push_back(t_read(R_STATUS));
      fork
        begin
          ahb_exec();
          reads_done = 1'b1;
        end
        begin
          // find the read at which BUSY clears
          while (anchor < 0 && !reads_done) begin
            @(negedge hclk);
            #0.002;
            anchor = first_idle_read();
          end

          // Place the reset from there, or drop the reads not yet issued to
          // try again. Keep the reset off the falling edge, where the port
          // monitor samples ready in the same time step.
          if (anchor >= 0 && centred && !mid_cycle(ahb_q[anchor].done_time)) begin
            while (ahb_q.size() > anchor + 2) void'(ahb_q.pop_back());
          end else if (anchor >= 0) begin
            core_cycles(halves / 2);
            core_reset(length * core_period, 0.5 * (halves % 2) + 0.01 + 0.48 * random_phase());
            fall = core_fall_time;
          end
        end
      join
      ahb_end();
      if (anchor < 0) begin
        fail($sformatf("STATUS.BUSY still 1 %0d reads after a write that changed ENABLE", STATUS_READS));
        return;
      end

      // check the reads of a dropped try
      if (fall < 0.0) begin
        for (int k = 1; k < ahb_q.size(); k++)
          if (ahb_q[k].got == OKAY && (int'(ahb_q[k].rdata[31:16]) != held || (k >= anchor && ahb_q[k].rdata[0])))
            fail($sformatf("STATUS 0x%08h with the core idle and %0d records counted", ahb_q[k].rdata, held));
        tries++;
        if (tries >= MIDDLE_TRIES)
          abort($sformatf("bench: no status transfer ended near the middle of a core cycle in %0d tries", tries));
      end
    end while (fall < 0.0);

    last_read = ahb_q[ahb_q.size() - 1].done_time;
    if (last_read < fall + STATUS_SETTLE || last_read < core_rise_time + 100.0)
      abort("bench: STATUS reads end too soon after the core reset");

    // check every read against the core before and after the reset
    for (int k = 1; k < ahb_q.size(); k++) begin
      if (ahb_q[k].got != OKAY) continue;
      count = int'(ahb_q[k].rdata[31:16]);
      if (k >= anchor && ahb_q[k].rdata[0])
        fail($sformatf("STATUS 0x%08h with BUSY, %.1f ns after the core reset of an idle core", ahb_q[k].rdata,
                       ahb_q[k].done_time - fall));
      if (ahb_q[k].done_time < fall) begin
        if (count != held) fail($sformatf("STATUS count %0d before the core reset, expected %0d", count, held));
      end else if (count == 0) begin
        if (!cleared && ahb_q[k].done_time - fall > settle_worst) settle_worst = ahb_q[k].done_time - fall;
        cleared = 1'b1;
      end else if (count != held) begin
        fail($sformatf("STATUS count %0d across a core reset, neither %0d nor 0", count, held));
      end else if (cleared) begin
        fail($sformatf("STATUS count back at %0d %.1f ns after the core reset, after reading 0", count,
                       ahb_q[k].done_time - fall));
      end else if (ahb_q[k].done_time > fall + STATUS_SETTLE) begin
        fail($sformatf("STATUS count still %0d %.1f ns after the core reset", count, ahb_q[k].done_time - fall));
      end
    end
  endtask

  // Deliver records, then sweep core_rst_n over two status transfers in half
  // core cycles and finish with a record from the recovered engine. The
  // shortest reset puts both of its edges at every point, and a long one
  // keeps its release away from the transfers around its fall.
  task automatic status_under_core_reset();
    watchdog_ns = $realtime + watch_for(4);
    configure(0);
    feed(0, 2, LAT_EXACT, LAT_EXACT, GAP_CASE, 1'b0);
    wait_records(mon_records + 2);
    core_cycles(40);
    note($sformatf("%0d records delivered, STATUS read back to back across core resets", mon_records));

    // sweep the shortest reset, then a long one
    for (int halves = 0; halves < SWEEP_HALVES; halves++) status_reset_hit(halves, 2.0);
    note($sformatf("core_rst_n for 2 cycles from %0d points in half cycles, STATUS cleared within %.1f ns",
                   SWEEP_HALVES, settle_worst));
    for (int halves = 0; halves < SWEEP_HALVES; halves++) status_reset_hit(halves, 36.0);
    note($sformatf("core_rst_n for 36 cycles from %0d points in half cycles", SWEEP_HALVES));

    // recover with a record
    recover("core resets during status transfers", 0);
    configure(0);
    feed(0, 1, LAT_ALONE, LAT_ALONE, GAP_CASE, 1'b0);
    wait_records(1);
    final_status(1);
  endtask

  // Sweep core_rst_n over a status load period and more in half core
  // cycles, so that one fall clears the count in the low phase of core_clk
  // just before a status load takes it. Each core reset clears the count,
  // so every hit delivers a record first. The status loads after a transfer
  // shift by up to three core cycles with the point of the core cycle where
  // it ends, so every hit starts from a transfer that ends near the middle
  // of one, where they keep to the same edges.
  task automatic count_under_core_reset();
    watchdog_ns = $realtime + watch_for(COUNT_HALVES);
    note($sformatf("core_rst_n from %0d points in half cycles, a record counted at each", COUNT_HALVES));
    for (int halves = 0; halves < COUNT_HALVES; halves++) begin
      // count a record
      configure(0);
      feed(0, 1, LAT_ALONE, LAT_ALONE, GAP_CASE, 1'b1);
      wait_records(mon_records + 1);
      core_cycles(40);

      // reset the core under back-to-back STATUS reads
      note($sformatf("core_rst_n %0d half cycles after a status transfer, count %0d", halves, mon_records));
      status_reset_hit(halves, 2.0, 1'b1);
    end
    recover("core resets with a record counted", 0);
    note($sformatf("STATUS count held or 0 across %0d core resets, cleared within %.1f ns", COUNT_HALVES,
                   settle_worst));
  endtask

  task automatic run_status_reset();
    load_case("workload");
    watchdog_ns = watch_for(4);
    reset_all();
    status_under_core_reset();
    finish_run("STATUS checked across core resets at every point of a status transfer");
  endtask

  task automatic run_count_reset();
    load_case("workload");
    watchdog_ns = watch_for(COUNT_HALVES);
    reset_all();
    count_under_core_reset();
    finish_run("STATUS count checked across core resets with a record counted");
  endtask

  task automatic run_reset_core();
    int stage_r;
    load_case("workload");
    watchdog_ns = watch_for(3);
    reset_all();
    configure(0);

    // shortest core reset with A and B at different beats
    stream_limit = '{500, 480};
    feed(0, 2, LAT_NONE, LAT_NONE, GAP_CASE, 1'b0);
    while (!(stream_beats[0] >= 500 && stream_beats[1] >= 480)) core_step();
    core_cycles($urandom_range(0, 3));
    note("core reset for 2 cycles, A at beat 500, B at beat 480");
    core_reset(2.0 * core_period, real'($urandom_range(0, 1000)) / 1000.0);

    // restart at beat 0, offered in the first cycle after the release
    stream_limit = '{BEATS, BEATS};
    feed(0, 2, LAT_ALONE, LAT_NONE, GAP_CASE, 1'b1);
    while (!(pair_last(0) >= 0)) core_step();
    stage_r = pair_last(0) + 5 + t_c;
    wait_edge(stage_r - 700);
    stream_limit = '{BEATS + 500, BEATS + 480};
    wait_edge(stage_r + T_R / 2);
    while (!(stream_beats[0] >= BEATS + 500 && stream_beats[1] >= BEATS + 480)) core_step();
    if (mon_word_index == 0) fail("bench: no record in progress at the second core reset");
    note($sformatf("core reset for 7 cycles at record word %0d, A at beat %0d, B at beat %0d of the next patch",
                   mon_word_index, stream_beats[0] - BEATS, stream_beats[1] - BEATS));
    core_reset(7.0 * core_period, real'($urandom_range(0, 1000)) / 1000.0);
    feed(0, 1, LAT_ALONE, LAT_ALONE, GAP_CASE, 1'b1);
    wait_records(1);
    final_status(1);
    status_under_core_reset();
    count_under_core_reset();
    finish_run("records after both core resets checked");
  endtask

  task automatic ahb_hit(string where, bit enable);
    note($sformatf("hresetn during %s", where));
    ahb_begin();
    ahb_reset($urandom_range(1, 3), real'($urandom_range(0, 1000)) / 1000.0);
    ahb_end();
    after_ahb_reset(enable);
  endtask

  // Release the held last beats so that hresetn falls between edges
  // L + offset and L + offset + 1, at the given point of an hclk cycle, and
  // is released on an hclk edge one cycle later. The caller owns the bus and
  // is 1 ps after the release edge on return; lead is the time from edge
  // L + offset to the fall.
  task automatic ahb_reset_in_staging(int offset, real phase, output int planned, output real fall,
                                      output real lead);
    real edge_time;
    @(posedge hclk);
    fall = $realtime + 60.0 + 0.001 + phase * 19.99;
    fork
      begin
        hclk_cycles(2);
        ahb_reset(1, phase);
      end
      begin
        release_for_window(offset, fall, planned, edge_time);
        lead = fall - (edge_time + offset * core_period);
      end
    join
  endtask

  function automatic bit record_out_by(int index, real when);
    return rec_times.size() > index && rec_times[index] <= when;
  endfunction

  // Pulse hresetn, write ENABLE to 1 in the first transfer after the release
  // and read STATUS back to back until BUSY clears, which ends the second
  // status transfer after the release. The reads not yet issued are then
  // dropped, so the bus is free two cycles later.
  task automatic hresetn_to_transfer(output real anchor);
    bit reads_done = 1'b0;
    int index;
    anchor = -1.0;
    ahb_begin();
    ahb_reset(1, random_phase());
    ahb_q.push_back(t_write(R_CTRL, 32'h1));
    repeat (STATUS_READS) ahb_q.push_back(t_read(R_STATUS));
    fork
      begin
        ahb_exec(1'b1);
        reads_done = 1'b1;
      end
      begin
        while (anchor < 0.0 && !reads_done) begin
          @(negedge hclk);
          #0.002;
          index = first_idle_read();
          if (index >= 0) begin
            anchor = ahb_q[index].done_time;
            while (ahb_q.size() > index + 2) void'(ahb_q.pop_back());
          end
        end
      end
    join
    ahb_end();
    if (anchor < 0.0) abort($sformatf("STATUS.BUSY still 1 %0d reads after hresetn and ENABLE", STATUS_READS));
  endtask

  // A lone pair whose copy is staged at G = L + 2, with hresetn falling
  // between G + 1 and G + 2, so the copy still commits at G + 3 and the patch
  // runs with ENABLE at 0. Every STATUS read from the release on must show
  // BUSY until the record is out.
  task automatic hresetn_in_commit(real delay);
    int records = mon_records;
    int planned;
    int polls = 0;
    bit early = 1'b0;
    real anchor;
    real rest;
    real fall;
    real lead;
    real release_time;
    logic [31:0] status;
    watchdog_ns = $realtime + watch_for(2);
    configure(0);

    // stream the pair, holding both last beats
    stream_limit = '{stream_beats[0] + BEATS - 1, stream_beats[1] + BEATS - 1};
    feed(0, 1, LAT_ALONE, LAT_ALONE, GAP_CASE, 1'b0);
    while (!(stream_beats[0] >= stream_limit[0] && stream_beats[1] >= stream_limit[1])) core_step();
    core_cycles(4);

    // place hresetn in the commit window, the given time after a known transfer
    hresetn_to_transfer(anchor);
    ahb_begin();
    rest = anchor + delay - ($realtime - 0.001 + 80.0);
    if (rest < 0.0) abort($sformatf("bench: hresetn cannot fall %.0f ns after a status transfer", delay));
    hclk_cycles(int'($floor(rest / 20.0)));
    ahb_reset_in_staging(3, (rest - 20.0 * $floor(rest / 20.0)) / 20.0, planned, fall, lead);
    release_time = $realtime - 0.001;

    // read STATUS back to back from the first cycle after the release
    for (int k = 0; k < 40; k++) ahb_q.push_back(t_read(R_STATUS));
    ahb_exec(1'b1);
    ahb_end();

    // check that the scenario hit its window
    while (!(pair_last(pairs_fed - 1) >= 0)) core_step();
    if (pair_last(pairs_fed - 1) != planned)
      abort($sformatf("bench: last beats taken at edge %0d, planned %0d", pair_last(pairs_fed - 1), planned));
    note($sformatf("hresetn low from %.3f ns after edge G + 1 = %0d for %.3f ns, %.0f ns after a status transfer",
                   lead, planned + 3, release_time - fall, fall - anchor));

    // judge the back-to-back reads
    foreach (ahb_q[k]) begin
      if (!early && ahb_q[k].got == OKAY && !ahb_q[k].rdata[0] && !record_out_by(records, ahb_q[k].done_time)) begin
        fail($sformatf("STATUS.BUSY read 0 %.0f ns after the hresetn release, before the record of the patch",
                       ahb_q[k].done_time - release_time));
        early = 1'b1;
      end
    end

    // poll until BUSY clears, which must wait for the record
    forever begin
      reg_read(R_STATUS, status);
      polls++;
      if (!status[0]) begin
        if (record_out_by(records, $realtime)) break;
        if (!early)
          fail($sformatf("STATUS.BUSY polled 0 %.0f ns after the hresetn release, before the record of the patch",
                         $realtime - release_time));
        early = 1'b1;
      end
      if (polls >= 2000) begin
        fail("STATUS.BUSY still 1 after 2000 polls following hresetn");
        break;
      end
      hclk_cycles(9);
    end
    wait_records(records + 1);
    note($sformatf("record of the patch committed at edge %0d, STATUS polled %0d times", planned + 5, polls));
  endtask

  // hresetn restarts the status handshake, so the read at which BUSY clears
  // after it ends a transfer of known toggle parity. A status sampled before
  // G is left pending at the hresetn of the commit window only in a part of
  // the toggle cycle that moves with the clock phases by about 50 ns, so
  // that hresetn falls 148, 151, 154 and 157 ns after the read, one patch
  // each.
  task automatic busy_after_hresetn();
    if (!cfg_is_reset(0)) abort("case patch 0 needs the reset configuration, which hresetn restores");
    for (int k = 0; k < 4; k++) hresetn_in_commit(148.0 + 3.0 * k);
  endtask

  task automatic run_busy_hresetn();
    load_case("workload");
    watchdog_ns = watch_for(5);
    reset_all();
    busy_after_hresetn();
    final_status(4);
    finish_run("BUSY held after hresetn until the record of the committed patch");
  endtask

  task automatic run_reset_ahb();
    bit same;
    int last;
    int stage_c;
    int stage_r;
    int stage_u;
    int end_u;
    int residues;
    int cut_cycles;
    int fill;
    load_case("workload");
    watchdog_ns = watch_for(4);
    reset_all();
    configure(0);
    same = cfg_is_reset(0) && (npairs < 2 || cfg_is_reset(1));
    if (npairs < 2) abort("case workload needs two pairs");
    feed(0, 2, LAT_ALONE, LAT_ALONE_AT_LEAST, GAP_CASE, 1'b0);

    while (!(stream_beats[0] >= 500)) core_step();
    ahb_hit("the loading of patch 0", same);
    if (!same) configure(0);

    while (!(pair_last(0) >= 0)) core_step();
    last = pair_last(0);
    stage_c = last + 5;
    stage_r = stage_c + t_c;
    stage_u = stage_r + T_R;
    end_u = last + lat_alone(0) - 9;
    residues = int'(rec_mem[644][9:0]);
    cut_cycles = 2 * (residues / 2) + residues % 2 + int'(rec_mem[645][10:0]);
    fill = stage_u + 514 + cut_cycles;
    fill = (fill < end_u - 20) ? fill + (end_u - fill) / 2 : stage_u + 600;

    wait_edge(stage_c + t_c / 2);
    ahb_hit("the correlation of patch 0", same);
    wait_edge(stage_r + T_R / 2);
    ahb_hit("stage R of patch 0", same);
    wait_edge(fill);
    ahb_hit($sformatf("the fill of patch 0 (cycle %0d of stage U)", fill - stage_u), same);
    if (!same) configure(1);
    wait_records(2);
    final_status(2);
    busy_after_hresetn();
    final_status(6);
    finish_run("in-flight records and register resets checked");
  endtask

  task automatic pass_hit(int cycles);
    logic [127:0] beat;
    pass_reset(cycles, real'($urandom_range(0, 1000)) / 1000.0);
    #0.003;
    beat = pass_in_data;
    if (!pass_in_valid) fail("bench: no beat offered after the pass-through reset");
    repeat (2) @(posedge pass_clk);
    @(negedge pass_clk);
    if (pass_out_valid !== 1'b1 || pass_out_data !== beat)
      fail("the beat offered in the first cycle after pass_rst_n did not come out two cycles later");
  endtask

  task automatic run_reset_pass();
    load_case("workload");
    watchdog_ns = watch_for(2);
    reset_all();
    configure(0);
    feed(0, 1, LAT_EXACT, LAT_EXACT, GAP_CASE, 1'b0);
    for (int k = 0; k < 6; k++) begin
      repeat ($urandom_range(300, 1500)) @(posedge pass_clk);
      note($sformatf("pass_rst_n reset %0d", k));
      pass_hit(k == 0 ? 1 : $urandom_range(1, 4));
    end
    wait_records(1);
    final_status(1);
    finish_run($sformatf("%0d pass-through cycles checked across 6 resets", pass_checked));
  endtask

  task automatic recover(string where, int records);
    logic [31:0] status;
    if (sh_enable) set_enable(1'b0);
    wait_idle(40, 1, status);
    if (status !== {16'(records), 16'h0})
      fail($sformatf("after %s: STATUS 0x%08h, expected 0x%08h", where, status, {16'(records), 16'h0}));
  endtask

  function automatic real random_phase();
    return real'($urandom_range(0, 1000)) / 1000.0;
  endfunction

  task automatic run_reset_min();
    bit same;
    load_case("workload");
    watchdog_ns = watch_for(4);
    reset_all();
    configure(0);
    same = cfg_is_reset(0) && (npairs < 2 || cfg_is_reset(1));
    if (npairs < 2) abort("case workload needs two pairs");

    // core reset alone from random traffic
    res_rule = 1;
    feed(0, 2, LAT_NONE, LAT_NONE, GAP_RANDOM, 1'b0);
    core_cycles($urandom_range(100, 2500));
    note("shortest core reset from random traffic");
    core_reset(2.0 * core_period, random_phase());
    core_cycles(4);
    recover("a core reset", 0);

    // core reset at each cycle after an ENABLE change
    for (int k = 0; k < 12; k++) begin
      int changes = en_changes;
      fork
        set_enable(1'b1);
        begin
          while (en_changes == changes || en_watch) core_step();
          wait_edge(en_first_edge + k - 1);
          core_reset(2.0 * core_period, random_phase());
        end
      join
      core_cycles(4);
      recover($sformatf("a core reset %0d cycles after an ENABLE change", k), 0);
    end
    note("core resets at 12 offsets done");

    // hresetn at each hclk cycle after an ENABLE change
    for (int k = 0; k < 6; k++) begin
      set_enable(1'b1);
      hclk_cycles(k);
      ahb_begin();
      ahb_reset(1, random_phase());
      ahb_end();
      after_ahb_reset(1'b0);
      recover($sformatf("hresetn %0d cycles after an ENABLE change", k), 0);
    end
    note("hresetn at 6 offsets done");

    // pass-through reset alone
    for (int k = 0; k < 3; k++) begin
      repeat ($urandom_range(20, 200)) @(posedge pass_clk);
      pass_hit(1);
    end

    // every reset together from random traffic
    configure(0);
    feed(0, 2, LAT_NONE, LAT_NONE, GAP_RANDOM, 1'b0);
    core_cycles($urandom_range(100, 2500));
    note("every reset together");
    ahb_begin();
    fork
      core_reset(2.0 * core_period, random_phase());
      ahb_reset(1, random_phase());
      pass_reset(1, random_phase());
    join
    ahb_end();
    after_ahb_reset(1'b0);
    core_cycles(4);
    recover("every reset together", 0);

    // a patch afterwards, with hresetn alone during its correlation
    res_rule = 0;
    configure(0);
    feed(0, 2, LAT_ALONE, LAT_ALONE_AT_LEAST, GAP_RANDOM, 1'b0);
    while (!(pair_last(0) >= 0)) core_step();
    wait_edge(pair_last(0) + 10 + $urandom_range(0, t_c - 100));
    note("shortest hresetn during the correlation of patch 0");
    ahb_begin();
    ahb_reset(1, random_phase());
    ahb_end();
    after_ahb_reset(same);
    if (!same) configure(1);
    wait_records(2);
    final_status(2);
    finish_run("every reset at its shortest, recovery checked");
  endtask

  // run selection
  initial begin
    string test = "";
    int unsigned seed = 1;
    int unsigned salt = 0;
    if (!$value$plusargs("test=%s", test)) test = "";
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < test.len(); i++) salt = salt * 31 + test[i];
    void'($urandom(seed * 32'd7919 + salt));
    run_name = (test == "") ? "none" : test;
    note($sformatf("seed %0d, core_clk period %.3f ns", seed, core_period));
    case (test)
      "workload": run_streamed("workload", LAT_EXACT, 1'b0, 1'b0, 1'b0);
      "stalls": run_streamed("stalls", LAT_AT_LEAST, 1'b1, 1'b0, 1'b0);
      "ahb": run_ahb();
      "offsets": run_offsets();
      "kernel11": run_streamed("kernel11", LAT_EXACT, 1'b0, 1'b0, 1'b0);
      "ramp": run_streamed("ramp", LAT_EXACT, 1'b0, 1'b1, 1'b0);
      "corridor": run_streamed("corridor", LAT_EXACT, 1'b0, 1'b0, 1'b1);
      "config": run_config();
      "reset_core": run_reset_core();
      "status_reset": run_status_reset();
      "count_reset": run_count_reset();
      "reset_ahb": run_reset_ahb();
      "busy_hresetn": run_busy_hresetn();
      "reset_pass": run_reset_pass();
      "reset_min": run_reset_min();
      "corners": run_corners();
      default: abort($sformatf("unknown run '%s'", test));
    endcase
  end

endmodule
