package hake_pkg;

  // Request word fields
  localparam int LINE_BITS = 46;
  localparam int TAG_BITS = 36;
  localparam int INDEX_BITS = 10;
  localparam int SET_BITS = 8;
  localparam int RTAG_BITS = 10;
  localparam int CACHE_ID_BITS = 4;
  localparam int OPCODE_BITS = 4;
  localparam int DEVICES = 16;
  localparam int SLICES = 4;

  // Ways per slice, chosen from the first synthesis (plan, Size)
  localparam int WAYS = 12;

  // Match table
  localparam int MATCH_ENTRIES = 32;
  localparam int MATCH_INDEX_BITS = 5;
  localparam int PENDING_CAP = 24;

  // Scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 12;
  localparam int ALL_CHAINS = TOP_CHAINS + SLICES * SLICE_CHAINS;

  // Opcodes
  localparam logic [3:0] OP_RD_SHARED = 4'h0;
  localparam logic [3:0] OP_RD_OWN = 4'h1;
  localparam logic [3:0] OP_EVICT_CLEAN = 4'h2;
  localparam logic [3:0] OP_EVICT_DIRTY = 4'h3;
  localparam logic [3:0] OP_LOOKUP = 4'h8;
  localparam logic [3:0] OP_LOOKUP_INV = 4'h9;

  // Entry states
  localparam logic [1:0] STATE_INVALID = 2'b00;
  localparam logic [1:0] STATE_SHARED = 2'b01;
  localparam logic [1:0] STATE_EXCLUSIVE = 2'b10;

  // Fold the tag onto the index bits
  function automatic logic [INDEX_BITS-1:0] fold_tag(input logic [TAG_BITS-1:0] tag);
    logic [INDEX_BITS-1:0] folded;
    folded = tag[9:0] ^ tag[19:10] ^ tag[29:20] ^ {4'b0000, tag[35:30]};
    return folded;
  endfunction

  // Slice and set of a line address
  function automatic logic [INDEX_BITS-1:0] line_index(input logic [LINE_BITS-1:0] line);
    logic [INDEX_BITS-1:0] index;
    index = line[INDEX_BITS-1:0] ^ fold_tag(line[LINE_BITS-1:INDEX_BITS]);
    return index;
  endfunction

  // Line address rebuilt from tag and index
  function automatic logic [LINE_BITS-1:0] rebuild_line(input logic [TAG_BITS-1:0] tag, input logic [INDEX_BITS-1:0] index);
    logic [LINE_BITS-1:0] line;
    line = {tag, index ^ fold_tag(tag)};
    return line;
  endfunction

endpackage
