// Simulation model of the kit's fakeregfile_32x46 with its LEF and Liberty pins
module fakeregfile_32x46 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [4:0]  raddr_in,
  output reg  [45:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [4:0]  waddr_in,
  input  wire [45:0] wdata_in,
  input  wire [45:0] wmask_in
);

  reg [45:0] mem [0:31];
  string self;
  logic [63:0] faulty;

  initial self = hake_fault_pkg::plain_path($sformatf("%m"));

  // A read of the word written in the same cycle returns the old data
  always @(posedge rclk) begin
    if (ren_in) begin
      faulty = hake_fault_pkg::apply(self, int'(raddr_in), {18'd0, mem[raddr_in]});
      rdata_out <= faulty[45:0];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

endmodule
