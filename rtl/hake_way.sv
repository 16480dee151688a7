// One way of a slice. Its macro sits behind a BIST collar that takes the broadcast
// operation while collar_select is high. A functional read is corrected by the SEC-DED
// decoder and registered at E, and at C the registered entry is compared with the
// lookup's tag. A BIST read with compare set checks all 64 bits and sets the sticky fail bit.
module hake_way
  import hake_pkg::*;
  import hake_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Functional access
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_word,
  input  logic        capture,
  input  logic [35:0] lookup_tag,
  output entry_t      entry,
  output logic        uncorrectable,
  output logic        corrected,
  output logic        tag_match,
  output logic        occupied,
  output logic        free,
  output logic [4:0]  holder_count,

  // BIST
  input  logic        collar_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_pattern,
  input  logic        bist_compare,
  input  logic        bist_expected,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic                 ram_enable;
  logic                 ram_write;
  logic [7:0]           ram_address;
  logic [63:0]          ram_write_word;
  logic [63:0]          ram_read_word;
  entry_t               decoded;
  logic                 decoded_corrected;
  logic                 decoded_uncorrectable;
  logic [15:0]          raw_presence;
  logic [4:0]           raw_count;
  logic [4:0]           raw_count_up;
  logic [4:0]           raw_count_down;
  logic                 decoded_gain;
  logic                 decoded_loss;
  logic [4:0]           stored_count;
  logic [4:0]           stored_count_up;
  logic [4:0]           stored_count_down;
  logic                 count_gain;
  logic                 count_loss;
  logic                 valid;

  // BIST collar
  assign ram_enable = collar_select ? bist_enable : read || write;
  assign ram_write = collar_select ? bist_write : write;
  assign ram_address = collar_select ? bist_address : address;
  assign ram_write_word = collar_select ? {64{bist_pattern}} : write_word;

  hake_way_ram u_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_address),
    .wdata(ram_write_word),
    .rdata(ram_read_word)
  );

  // Correction, registered at E
  hake_secded_decode u_decode (
    .word(ram_read_word),
    .data(decoded),
    .corrected(decoded_corrected),
    .uncorrectable(decoded_uncorrectable)
  );

  // The holder count is taken from the raw word beside the decoder, to keep it off the C
  // stage. A corrected presence bit moves it by one, so the neighbouring counts are
  // registered too and C only selects.
  assign raw_presence = ram_read_word[51:36];

  hake_victim_popcount u_popcount (
    .bits(raw_presence),
    .count(raw_count)
  );

  assign raw_count_up = raw_count + 5'd1;
  assign raw_count_down = raw_count - 5'd1;
  assign decoded_gain = |(decoded.presence & ~raw_presence);
  assign decoded_loss = |(raw_presence & ~decoded.presence);

  hake_slice_register #(
    .WIDTH(DATA_BITS + 19)
  ) u_corrected (
    .clk(clk),
    .load(capture),
    .scan_en(scan_en),
    .d({decoded_uncorrectable, decoded_corrected, decoded, raw_count, raw_count_up, raw_count_down, decoded_gain, decoded_loss}),
    .q({uncorrectable, corrected, entry, stored_count, stored_count_up, stored_count_down, count_gain, count_loss})
  );

  // Tag compare and way status at C
  // A way with an uncorrectable error is neither matched nor allocated.
  assign valid = entry.state != STATE_INVALID;
  assign occupied = valid && !uncorrectable;
  assign free = !valid && !uncorrectable;
  assign tag_match = occupied && entry.tag == lookup_tag;
  assign holder_count = count_gain ? stored_count_up : count_loss ? stored_count_down : stored_count;

  // BIST compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare && ram_read_word != {64{bist_expected}}) begin
      bist_fail <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // Checks
  // Armed and kept from synthesis as in hake_slice
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Single port: the slot control never gives a read and a write in one cycle
  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      no_read_during_write : assert (!(read && write));
    end
  end
`endif

endmodule
