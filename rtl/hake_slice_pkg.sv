package hake_slice_pkg;

  // Lookup as issued to the slice
  typedef struct packed {
    logic [3:0]  opcode;
    logic [3:0]  cache_id;
    logic [9:0]  rtag;
    logic        src;
    logic [7:0]  set;
    logic [35:0] tag;
    logic [4:0]  mid;
  } lookup_t;

  // Entry fields, bits 53:0 of the way word
  typedef struct packed {
    logic [1:0]  state;
    logic [15:0] presence;
    logic [35:0] tag;
  } entry_t;

  // Completion fields formed at C (the victim's own fields are added at O)
  typedef struct packed {
    logic [4:0]  mid;
    logic [9:0]  rtag;
    logic        src;
    logic [3:0]  cache_id;
    logic        hit;
    logic [15:0] holders;
    logic        inv;
    logic        rsp_due;
    logic        ecc_err;
    logic        ecc_fix;
    logic        victim;
  } result_t;

  // SEC-DED code
  localparam int DATA_BITS = 54;
  localparam int CHECK_BITS = 6;

  // Hamming position of a data bit: 3, 5, 6, 7, 9 and so on, skipping powers of two
  function automatic int data_position(input int index);
    int position;
    position = 2;
    for (int count = 0; count <= index; count++) begin
      position++;
      if ((position & (position - 1)) == 0) position++;
    end
    return position;
  endfunction

  // Data bits covered by Hamming check bit k
  function automatic logic [DATA_BITS-1:0] check_mask(input int k);
    logic [DATA_BITS-1:0] mask;
    for (int index = 0; index < DATA_BITS; index++) begin
      mask[index] = 1'((data_position(index) >> k) & 1);
    end
    return mask;
  endfunction

  // Data bits that reach the overall parity an even number of times through the check bits
  function automatic logic [DATA_BITS-1:0] parity_mask();
    logic [DATA_BITS-1:0] mask;
    int weight;
    for (int index = 0; index < DATA_BITS; index++) begin
      weight = 0;
      for (int k = 0; k < CHECK_BITS; k++) begin
        weight += (data_position(index) >> k) & 1;
      end
      mask[index] = 1'((weight & 1) == 0);
    end
    return mask;
  endfunction

endpackage
