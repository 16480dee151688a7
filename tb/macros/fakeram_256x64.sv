// Simulation model of the kit's fakeram_256x64 with its LEF and Liberty pins
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];
  reg [63:0] disturbed;
  reg stale = 1'b0;
  string self;

  initial self = hake_fault_pkg::plain_path($sformatf("%m"));

  // As in the kit's model, a write cycle reads the old word and a cycle with the macro
  // disabled leaves the output unknown. Two-state simulation cannot show X, so we invert
  // the word instead, and logic that uses a read a cycle late sees wrong data.
  // The bench marks the windows in which the block has no work; an enabled cycle
  // there costs the macro's read power for nothing.
  always @(posedge clk) begin
    if (ce_in && hake_tb_check::macros_idle) begin
      hake_tb_check::fail($sformatf("%s enabled while the block is idle", self));
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= hake_fault_pkg::apply(self, int'(addr_in), mem[addr_in]);
      stale <= 1'b0;
    end else if (!stale) begin
      rd_out <= ~rd_out;
      stale <= 1'b1;
    end
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      disturbed = hake_fault_pkg::coupled(self, int'(addr_in), mem[addr_in], wd_in);
      if (disturbed != '0) mem[hake_fault_pkg::coupling_victim] <= mem[hake_fault_pkg::coupling_victim] | disturbed;
    end
  end

endmodule
