// BIST collar of a one-read, one-write register file
module hake_regfile_collar #(
  parameter int ADDR_BITS = 6,
  parameter int DATA_BITS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // BIST broadcast
  input  logic                  bist_sel,
  input  logic                  bist_valid,
  input  logic                  bist_write,
  input  logic                  bist_compare,
  input  logic                  bist_pattern,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_clear,
  output logic                  bist_fail,

  // Functional side
  input  logic                  func_read,
  input  logic [ADDR_BITS-1:0]  func_raddr,
  input  logic                  func_write,
  input  logic [ADDR_BITS-1:0]  func_waddr,
  input  logic [DATA_BITS-1:0]  func_wdata,

  // Macro side
  output logic                  ram_read,
  output logic [ADDR_BITS-1:0]  ram_raddr,
  output logic                  ram_write,
  output logic [ADDR_BITS-1:0]  ram_waddr,
  output logic [DATA_BITS-1:0]  ram_wdata,
  input  logic [DATA_BITS-1:0]  ram_rdata
);

  // Broadcast registered at the collar
  logic                         collar_select;
  logic                         march_valid;
  logic                         march_write;
  logic                         march_compare;
  logic                         march_pattern;
  logic [ADDR_BITS-1:0]         march_addr;
  logic                         march_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collar_select <= 1'b0;
      march_valid <= 1'b0;
      march_clear <= 1'b0;
    end else begin
      collar_select <= bist_sel;
      march_valid <= bist_valid & (bist_addr[7:ADDR_BITS] == '0);
      march_clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    march_write <= bist_write;
    march_compare <= bist_compare;
    march_pattern <= bist_pattern;
    march_addr <= bist_addr[ADDR_BITS-1:0];
  end

  // Macro pins
  assign ram_read = collar_select ? march_valid & ~march_write : func_read;
  assign ram_raddr = collar_select ? march_addr : func_raddr;
  assign ram_write = collar_select ? march_valid & march_write : func_write;
  assign ram_waddr = collar_select ? march_addr : func_waddr;
  assign ram_wdata = collar_select ? {DATA_BITS{march_pattern}} : func_wdata;

  // Compare of the read data, one cycle after the read
  logic                         check_valid;
  logic                         check_pattern;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= march_valid & ~march_write & march_compare;
    end
  end

  always_ff @(posedge clk) begin
    check_pattern <= march_pattern;
  end

  always_ff @(posedge clk) begin
    if (!rst_n | march_clear) begin
      bist_fail <= 1'b0;
    end else if (check_valid & (ram_rdata != {DATA_BITS{check_pattern}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
