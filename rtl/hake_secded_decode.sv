// SEC-DED decoder: corrects one bit and flags two
module hake_secded_decode
  import hake_slice_pkg::*;
(
  input  logic [63:0]          word,
  output logic [DATA_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  logic [CHECK_BITS-1:0] syndrome;
  logic                  parity;

  // Syndrome
  for (genvar k = 0; k < CHECK_BITS; k++) begin : g_syndrome
    localparam logic [DATA_BITS-1:0] MASK = check_mask(k);
    assign syndrome[k] = word[DATA_BITS + k] ^ (^(word[DATA_BITS-1:0] & MASK));
  end

  assign parity = ^word[DATA_BITS + CHECK_BITS:0];

  // Correction
  // The flip ignores the parity bit, because a double error is flagged and its data is never used.
  for (genvar index = 0; index < DATA_BITS; index++) begin : g_correct
    localparam logic [CHECK_BITS-1:0] POSITION = CHECK_BITS'(data_position(index));
    assign data[index] = word[index] ^ (syndrome == POSITION);
  end

  // Flags
  // Positions above 60 hold no bit, so a syndrome there with odd parity is a multiple error.
  assign corrected = parity && syndrome <= CHECK_BITS'(DATA_BITS + CHECK_BITS);
  assign uncorrectable = (parity && syndrome > CHECK_BITS'(DATA_BITS + CHECK_BITS)) || (!parity && syndrome != '0);

endmodule
