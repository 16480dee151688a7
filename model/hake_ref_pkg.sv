// Reference model of the filter, one request at a time
package hake_ref_pkg;

  import hake_pkg::*;

  localparam int WAYS = hake_pkg::WAYS;
  localparam int SETS = 256;

  // Expected result of one request and the victim it makes
  typedef struct {
    logic [RTAG_BITS-1:0] rtag;
    logic src;
    logic [CACHE_ID_BITS-1:0] cache_id;
    logic [DEVICES-1:0] holders;
    logic hit;
    logic inv;
    logic rsp_due;
    logic ecc_err;
    logic victim;
    logic [LINE_BITS-1:0] victim_line;
    logic [DEVICES-1:0] victim_holders;
    logic victim_excl;
    int slice;
    int set;
    int way;
  } outcome_t;

  // Entries of every slice
  logic [TAG_BITS-1:0] entry_tag [SLICES][SETS][WAYS];
  logic [DEVICES-1:0] entry_presence [SLICES][SETS][WAYS];
  logic [1:0] entry_state [SLICES][SETS][WAYS];
  bit entry_bad [SLICES][SETS][WAYS];
  int pointer [SLICES];

  // State after a core reset or after BIST and its sweep
  function automatic void clear();
    for (int slice = 0; slice < SLICES; slice++) begin
      pointer[slice] = 0;
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          entry_tag[slice][set][way] = '0;
          entry_presence[slice][set][way] = '0;
          entry_state[slice][set][way] = STATE_INVALID;
          entry_bad[slice][set][way] = 1'b0;
        end
      end
    end
  endfunction

  function automatic int slice_of(logic [LINE_BITS-1:0] line);
    logic [INDEX_BITS-1:0] index;
    index = line_index(line);
    return int'(index[INDEX_BITS-1:SET_BITS]);
  endfunction

  function automatic int set_of(logic [LINE_BITS-1:0] line);
    logic [INDEX_BITS-1:0] index;
    index = line_index(line);
    return int'(index[SET_BITS-1:0]);
  endfunction

  // Line of a given slice and set
  function automatic logic [LINE_BITS-1:0] line_at(int slice, int set, logic [TAG_BITS-1:0] tag);
    logic [INDEX_BITS-1:0] index;
    index = {slice[1:0], set[SET_BITS-1:0]};
    return rebuild_line(tag, index);
  endfunction

  // Way that holds a line, or -1
  function automatic int find(logic [LINE_BITS-1:0] line);
    int slice;
    int set;
    slice = slice_of(line);
    set = set_of(line);
    for (int way = 0; way < WAYS; way++) begin
      if (!entry_bad[slice][set][way] && entry_state[slice][set][way] != STATE_INVALID && entry_tag[slice][set][way] == line[LINE_BITS-1:INDEX_BITS]) return way;
    end
    return -1;
  endfunction

  // Data bits of a stored entry, as laid out in the way macro
  function automatic logic [53:0] stored(int slice, int set, int way);
    return {entry_state[slice][set][way], entry_presence[slice][set][way], entry_tag[slice][set][way]};
  endfunction

  function automatic void mark_bad(int slice, int set, int way);
    entry_bad[slice][set][way] = 1'b1;
    entry_state[slice][set][way] = STATE_INVALID;
    entry_presence[slice][set][way] = '0;
  endfunction

  // Apply one request in execution order
  function automatic outcome_t apply(logic src, logic [63:0] word);
    outcome_t result;
    logic [3:0] opcode;
    logic [CACHE_ID_BITS-1:0] cache_id;
    logic [LINE_BITS-1:0] line;
    logic [INDEX_BITS-1:0] index;
    logic [TAG_BITS-1:0] tag;
    logic [DEVICES-1:0] device;
    logic [DEVICES-1:0] vector;
    logic [DEVICES-1:0] remaining;
    int slice;
    int set;
    int hit_way;
    int free_way;
    int fewest;
    int candidate;
    bit any_bad;

    opcode = word[63:60];
    cache_id = word[59:56];
    line = word[LINE_BITS-1:0];
    index = line_index(line);
    tag = line[LINE_BITS-1:INDEX_BITS];
    slice = int'(index[INDEX_BITS-1:SET_BITS]);
    set = int'(index[SET_BITS-1:0]);
    device = DEVICES'(1) << cache_id;

    // Reserved codes act as a plain lookup
    if (!(opcode inside {OP_RD_SHARED, OP_RD_OWN, OP_EVICT_CLEAN, OP_EVICT_DIRTY, OP_LOOKUP_INV})) opcode = OP_LOOKUP;

    // Tag match over the good ways
    hit_way = -1;
    any_bad = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      if (entry_bad[slice][set][way]) begin
        any_bad = 1'b1;
      end else if (entry_state[slice][set][way] != STATE_INVALID && entry_tag[slice][set][way] == tag) begin
        hit_way = way;
      end
    end

    result.rtag = word[55:46];
    result.src = src;
    result.cache_id = cache_id;
    result.holders = '0;
    result.hit = (hit_way >= 0);
    result.inv = 1'b0;
    result.rsp_due = 1'b0;
    result.ecc_err = any_bad;
    result.victim = 1'b0;
    result.victim_line = '0;
    result.victim_holders = '0;
    result.victim_excl = 1'b0;
    result.slice = slice;
    result.set = set;
    result.way = hit_way;

    // Hit
    if (hit_way >= 0) begin
      vector = entry_presence[slice][set][hit_way];
      case (opcode)
        OP_RD_SHARED: begin
          if (entry_state[slice][set][hit_way] == STATE_SHARED) begin
            entry_presence[slice][set][hit_way] = vector | device;
          end else if (vector != device) begin
            entry_presence[slice][set][hit_way] = vector | device;
            entry_state[slice][set][hit_way] = STATE_SHARED;
            result.holders = vector;
            result.rsp_due = 1'b1;
          end
        end
        OP_RD_OWN: begin
          result.holders = vector & ~device;
          result.inv = 1'b1;
          result.rsp_due = (result.holders != '0);
          entry_presence[slice][set][hit_way] = device;
          entry_state[slice][set][hit_way] = STATE_EXCLUSIVE;
        end
        OP_EVICT_CLEAN, OP_EVICT_DIRTY: begin
          remaining = vector & ~device;
          entry_presence[slice][set][hit_way] = remaining;
          if (remaining == '0) entry_state[slice][set][hit_way] = STATE_INVALID;
        end
        OP_LOOKUP_INV: begin
          result.holders = vector;
          result.inv = 1'b1;
          result.rsp_due = (vector != '0);
          entry_presence[slice][set][hit_way] = '0;
          entry_state[slice][set][hit_way] = STATE_INVALID;
        end
        default: begin
          result.holders = vector;
        end
      endcase
      return result;
    end

    // Miss in a set with an uncorrectable way: any device may hold the line
    if (any_bad) begin
      case (opcode)
        OP_RD_SHARED, OP_RD_OWN: begin
          result.holders = ~device;
          result.inv = 1'b1;
          result.rsp_due = 1'b1;
        end
        OP_LOOKUP_INV: begin
          result.holders = '1;
          result.inv = 1'b1;
          result.rsp_due = 1'b1;
        end
        OP_LOOKUP: begin
          result.holders = '1;
        end
        default: begin
        end
      endcase
    end

    if (!(opcode inside {OP_RD_SHARED, OP_RD_OWN})) return result;

    // Lowest free way
    free_way = -1;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!entry_bad[slice][set][way] && entry_state[slice][set][way] == STATE_INVALID) free_way = way;
    end

    // Victim with the fewest holders, first at or after the pointer
    if (free_way < 0) begin
      fewest = DEVICES + 1;
      for (int step = 0; step < WAYS; step++) begin
        candidate = (pointer[slice] + step) % WAYS;
        if (!entry_bad[slice][set][candidate] && $countones(entry_presence[slice][set][candidate]) < fewest) begin
          fewest = $countones(entry_presence[slice][set][candidate]);
          free_way = candidate;
        end
      end
      if (free_way < 0) return result;
      result.victim = 1'b1;
      result.victim_line = rebuild_line(entry_tag[slice][set][free_way], index);
      result.victim_holders = entry_presence[slice][set][free_way];
      result.victim_excl = (entry_state[slice][set][free_way] == STATE_EXCLUSIVE);
      pointer[slice] = (free_way + 1) % WAYS;
    end

    entry_tag[slice][set][free_way] = tag;
    entry_presence[slice][set][free_way] = device;
    entry_state[slice][set][free_way] = (opcode == OP_RD_OWN) ? STATE_EXCLUSIVE : STATE_SHARED;
    result.way = free_way;
    return result;
  endfunction

endpackage
