// Match-table payload: 32 line addresses of 46 bits, one read and one write port
module hake_payload_ram (
  input  logic        clk,
  input  logic        read,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        write,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata
);

  fakeregfile_32x46 u_macro (
    .rclk(clk),
    .ren_in(read),
    .raddr_in(raddr),
    .rdata_out(rdata),
    .wclk(clk),
    .wen_in(write),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({46{1'b1}})
  );

endmodule
