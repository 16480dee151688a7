// Update merge at C. The hit way, or else the lowest free way, or else the victim takes the
// entry that the lookup's operation leaves, and the completion is formed beside it. A miss
// in a set with an uncorrectable way names every device that may hold the line, because the
// lost entry may have tracked it.
module hake_slice_merge
  import hake_pkg::*;
  import hake_slice_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  lookup_t         lookup,
  input  entry_t          entries [WAYS],
  input  logic [WAYS-1:0] hit_ways,
  input  logic [WAYS-1:0] frees,
  input  logic [WAYS-1:0] occupied,
  input  logic [WAYS-1:0] uncorrectable,
  input  logic [WAYS-1:0] corrected,
  input  logic [WAYS-1:0] victim,
  output logic [WAYS-1:0] write_ways,
  output entry_t          update,
  output logic            evicting,
  output result_t         result
);

  logic            read_shared;
  logic            read_own;
  logic            device_read;
  logic            evict;
  logic            lookup_inv;
  logic            snooping;
  logic            plain_lookup;
  logic [15:0]     requester;
  logic            hit;
  entry_t          hit_entry;
  logic [15:0]     others;
  logic            exclusive;
  logic            any_free;
  logic [WAYS-1:0] first_free;
  logic [WAYS-1:0] chosen;
  logic            write_enable;
  logic [1:0]      new_state;
  logic            ecc_miss;
  logic [15:0]     holders;

  // Operation
  assign read_shared = lookup.opcode == OP_RD_SHARED;
  assign read_own = lookup.opcode == OP_RD_OWN;
  assign evict = lookup.opcode == OP_EVICT_CLEAN || lookup.opcode == OP_EVICT_DIRTY;
  assign lookup_inv = lookup.opcode == OP_LOOKUP_INV;
  assign device_read = read_shared || read_own;
  assign snooping = device_read || lookup_inv;
  assign plain_lookup = !(snooping || evict);
  assign requester = 16'd1 << lookup.cache_id;

  // Hit entry
  always_comb begin
    hit_entry = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_entry = hit_entry | (entries[way] & {$bits(entry_t){hit_ways[way]}});
    end
  end

  assign hit = |hit_ways;
  assign others = hit_entry.presence & ~requester;
  assign exclusive = hit_entry.state == STATE_EXCLUSIVE;

  // Way to write
  // With every way uncorrectable the victim is empty, so a device read then writes nothing.
  hake_slice_first #(
    .WIDTH(WAYS)
  ) u_first_free (
    .bits(frees),
    .first(first_free)
  );

  assign any_free = |frees;
  assign evicting = device_read && !hit && !any_free && |occupied;
  assign chosen = hit ? hit_ways : any_free ? first_free : victim;
  assign write_enable = hit ? !plain_lookup : device_read;
  assign write_ways = chosen & {WAYS{write_enable}};

  // New entry
  assign update.tag = lookup.tag;
  assign update.presence = hit && read_shared ? hit_entry.presence | requester : evict ? others : requester;

  always_comb begin
    if (read_own) begin
      new_state = STATE_EXCLUSIVE;
    end else if (read_shared) begin
      new_state = hit && exclusive && others == '0 ? STATE_EXCLUSIVE : STATE_SHARED;
    end else if (evict && others != '0) begin
      new_state = hit_entry.state;
    end else begin
      new_state = STATE_INVALID;
    end
  end

  assign update.state = new_state;

  // Holders to snoop
  assign ecc_miss = !hit && |uncorrectable;

  always_comb begin
    holders = '0;
    if (hit) begin
      if (device_read) begin
        holders = read_shared && !exclusive ? '0 : others;
      end else if (!evict) begin
        holders = hit_entry.presence;
      end
    end else if (ecc_miss) begin
      if (device_read) begin
        holders = ~requester;
      end else if (!evict) begin
        holders = '1;
      end
    end
  end

  // Completion
  assign result.mid = lookup.mid;
  assign result.rtag = lookup.rtag;
  assign result.src = lookup.src;
  assign result.cache_id = lookup.cache_id;
  assign result.hit = hit;
  assign result.holders = holders;
  assign result.inv = (hit && (read_own || lookup_inv)) || (ecc_miss && snooping);
  assign result.rsp_due = snooping && |holders;
  assign result.ecc_err = |uncorrectable;
  assign result.ecc_fix = |corrected;
  assign result.victim = evicting;

endmodule
