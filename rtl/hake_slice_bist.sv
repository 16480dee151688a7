// BIST broadcast registered at the slice's west edge, and the collar select
module hake_slice_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_en,
  input  logic       bist_valid,
  input  logic       bist_write,
  input  logic       bist_compare,
  input  logic       bist_pattern,
  input  logic [7:0] bist_addr,
  input  logic       bist_clear,
  output logic       collar_select,
  output logic       ram_enable,
  output logic       ram_write,
  output logic [7:0] ram_address,
  output logic       pattern,
  output logic       compare,
  output logic       expected,
  output logic       clear
);

  logic operation_write;
  logic operation_compare;

  // West-edge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collar_select <= 1'b0;
      ram_enable <= 1'b0;
      clear <= 1'b0;
    end else begin
      collar_select <= bist_en;
      ram_enable <= bist_valid;
      clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    operation_write <= bist_write;
    operation_compare <= bist_compare;
    pattern <= bist_pattern;
    ram_address <= bist_addr;
  end

  assign ram_write = ram_enable && operation_write;

  // Read data is compared in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
    end else begin
      compare <= ram_enable && !operation_write && operation_compare;
    end
  end

  always_ff @(posedge clk) begin
    expected <= pattern;
  end

endmodule
