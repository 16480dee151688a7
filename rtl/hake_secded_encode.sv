// SEC-DED encoder: extended Hamming code over the 54 entry bits
module hake_secded_encode
  import hake_slice_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [63:0]          word
);

  logic [CHECK_BITS-1:0] checks;
  logic                  parity;

  for (genvar k = 0; k < CHECK_BITS; k++) begin : g_check
    localparam logic [DATA_BITS-1:0] MASK = check_mask(k);
    assign checks[k] = ^(data & MASK);
  end

  // The overall parity is folded onto the data so that it does not wait for the check bits
  localparam logic [DATA_BITS-1:0] PARITY_MASK = parity_mask();
  assign parity = ^(data & PARITY_MASK);

  assign word = {3'b000, parity, checks, data};

endmodule
