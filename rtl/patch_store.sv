// Patch buffer store of one array

module patch_store (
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
  input  logic [9:0]  res_addr,

  output logic [63:0] cap_data0,
  output logic [63:0] cap_data1
);

  logic        write_clk;
  logic [63:0] write_data;

  // Share one write data register, because only the loader writes
  clock_gate write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (test_mode),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= wr_data;
  end

  for (genvar b = 0; b < 2; b++) begin : buffer

    logic       wr_hit;
    logic       cor_hit;
    logic       res_hit;
    logic       request;
    logic       request_clk;
    logic       access;
    logic       write;
    logic       capture;
    logic       capture_clk;
    logic [9:0] address;
    logic       bank;
    logic [63:0] bank_data [2];
    logic [63:0] cap_data;

    assign wr_hit  = wr_en && (wr_buf == 1'(b));
    assign cor_hit = cor_rd_en && (cor_buf == 1'(b));
    assign res_hit = res_rd_en && (res_buf == 1'(b));
    assign request = wr_hit || cor_hit || res_hit;

    // Gate the request registers from a request until its read is captured
    clock_gate request_gate (
      .clk         (clk),
      .enable      (request || access || capture),
      .test_enable (test_mode),
      .gclk        (request_clk)
    );

    // Register the request of the buffer's current user
    always_ff @(posedge request_clk or negedge rst_n) begin
      if (!rst_n) begin
        access  <= 1'b0;
        write   <= 1'b0;
        capture <= 1'b0;
      end else begin
        access  <= request;
        write   <= wr_hit;
        capture <= access && !write;
      end
    end

    always_ff @(posedge request_clk) begin
      if (wr_hit) begin
        address <= wr_addr;
      end else if (cor_hit) begin
        address <= cor_addr;
      end else if (res_hit) begin
        address <= res_addr;
      end
    end

    // Keep the bank of the access in flight for the output mux
    always_ff @(posedge request_clk) begin
      bank <= address[9];
    end

    for (genvar k = 0; k < 2; k++) begin : bank_macro
      sram_512x64 ram (
        .clk        (clk),
        .enable     (access && (address[9] == 1'(k))),
        .write      (write),
        .address    (address[8:0]),
        .write_data (write_data),
        .read_data  (bank_data[k])
      );
    end

    // Capture only the words of reads
    clock_gate capture_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (test_mode),
      .gclk        (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      cap_data <= bank ? bank_data[1] : bank_data[0];
    end

  end

  assign cap_data0 = buffer[0].cap_data;
  assign cap_data1 = buffer[1].cap_data;

endmodule
