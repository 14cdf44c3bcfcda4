// Patch buffer store of one array

module patch_store (
  input  logic        clk,
  input  logic        rst_n,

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

  logic [63:0] write_data;
  logic [63:0] cap_data [2];

  // Share one write data register, because only the loader writes
  always_ff @(posedge clk) begin
    if (wr_en) begin
      write_data <= wr_data;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : buffer

    logic       wr_hit;
    logic       cor_hit;
    logic       res_hit;
    logic       access;
    logic       write;
    logic [9:0] address;
    logic       bank;
    logic [63:0] bank_data [2];

    assign wr_hit  = wr_en && (wr_buf == 1'(b));
    assign cor_hit = cor_rd_en && (cor_buf == 1'(b));
    assign res_hit = res_rd_en && (res_buf == 1'(b));

    // Register the request of the buffer's current user
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        access <= 1'b0;
        write  <= 1'b0;
      end else begin
        access <= wr_hit || cor_hit || res_hit;
        write  <= wr_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (wr_hit) begin
        address <= wr_addr;
      end else if (cor_hit) begin
        address <= cor_addr;
      end else if (res_hit) begin
        address <= res_addr;
      end
    end

    // Keep the bank of the access in flight for the output mux
    always_ff @(posedge clk) begin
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

    always_ff @(posedge clk) begin
      cap_data[b] <= bank ? bank_data[1] : bank_data[0];
    end

  end

  assign cap_data0 = cap_data[0];
  assign cap_data1 = cap_data[1];

endmodule
