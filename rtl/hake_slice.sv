// Slice partition: WAYS ways of 256 sets. A lookup waits in a four-entry queue until the
// slot control lets it read every way (R). The ways correct their words and register them
// (E), the slice compares them, picks the hit, free or victim way and merges the update (C),
// then writes that way and loads the completion register (O).
module hake_slice #(
  parameter int WAYS = hake_pkg::WAYS
) (
  // West edge
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      lk_valid,
  input  logic [3:0]                lk_opcode,
  input  logic [3:0]                lk_cache_id,
  input  logic [9:0]                lk_rtag,
  input  logic                      lk_src,
  input  logic [7:0]                lk_set,
  input  logic [35:0]               lk_tag,
  input  logic [4:0]                lk_mid,
  input  logic                      bist_en,
  input  logic                      bist_valid,
  input  logic                      bist_write,
  input  logic                      bist_compare,
  input  logic                      bist_pattern,
  input  logic [7:0]                bist_addr,
  input  logic                      bist_clear,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,

  // East edge
  output logic                      cpl_valid,
  output logic [4:0]                cpl_mid,
  output logic [9:0]                cpl_rtag,
  output logic                      cpl_src,
  output logic [3:0]                cpl_cache_id,
  output logic                      cpl_hit,
  output logic [15:0]               cpl_holders,
  output logic                      cpl_inv,
  output logic                      cpl_rsp_due,
  output logic                      cpl_ecc_err,
  output logic                      cpl_ecc_fix,
  output logic                      cpl_victim,
  output logic [35:0]               cpl_victim_tag,
  output logic [15:0]               cpl_victim_holders,
  output logic                      cpl_victim_excl,
  output logic                      cpl_next,
  output logic                      cpl_next_victim,
  output logic                      lk_credit,
  output logic                      init_done,
  output logic [WAYS-1:0]           bist_fail,
  output logic [3:0]                scan_out
);

  import hake_slice_pkg::*;

  // West-edge BIST register and collar select
  logic       collar_select;
  logic       bist_ram_enable;
  logic       bist_ram_write;
  logic [7:0] bist_ram_address;
  logic       bist_ram_pattern;
  logic       bist_read_compare;
  logic       bist_read_expected;
  logic       bist_fail_clear;

  hake_slice_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .bist_en(bist_en),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_compare(bist_compare),
    .bist_pattern(bist_pattern),
    .bist_addr(bist_addr),
    .bist_clear(bist_clear),
    .collar_select(collar_select),
    .ram_enable(bist_ram_enable),
    .ram_write(bist_ram_write),
    .ram_address(bist_ram_address),
    .pattern(bist_ram_pattern),
    .compare(bist_read_compare),
    .expected(bist_read_expected),
    .clear(bist_fail_clear)
  );

  // Initialization sweep
  logic       sweep_write;
  logic [7:0] sweep_set;

  hake_init_sweep u_init_sweep (
    .clk(clk),
    .rst_n(rst_n),
    .collar_select(collar_select),
    .sweep_write(sweep_write),
    .sweep_set(sweep_set),
    .init_done(init_done)
  );

  // Lookup queue and slots
  lookup_t lk_lookup;
  logic    head_valid;
  lookup_t head;
  logic    read_start;
  logic    correct_valid;
  logic    compare_valid;
  logic    update_valid;

  assign lk_lookup.opcode = lk_opcode;
  assign lk_lookup.cache_id = lk_cache_id;
  assign lk_lookup.rtag = lk_rtag;
  assign lk_lookup.src = lk_src;
  assign lk_lookup.set = lk_set;
  assign lk_lookup.tag = lk_tag;
  assign lk_lookup.mid = lk_mid;

  hake_slice_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(lk_valid),
    .lookup(lk_lookup),
    .pop(read_start),
    .head_valid(head_valid),
    .head(head)
  );

  hake_slice_slots u_slots (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .init_done(init_done),
    .read_start(read_start),
    .correct_valid(correct_valid),
    .compare_valid(compare_valid),
    .update_valid(update_valid)
  );

  // The credit leaves with the lookup, and the E valid flop is that same pulse.
  assign lk_credit = correct_valid;

  // Lookup through E and C
  lookup_t correct_lookup;
  lookup_t compare_lookup;

  hake_slice_register #(
    .WIDTH($bits(lookup_t))
  ) u_correct_lookup (
    .clk(clk),
    .load(read_start),
    .scan_en(scan_en),
    .d(head),
    .q(correct_lookup)
  );

  hake_slice_register #(
    .WIDTH($bits(lookup_t))
  ) u_compare_lookup (
    .clk(clk),
    .load(correct_valid),
    .scan_en(scan_en),
    .d(correct_lookup),
    .q(compare_lookup)
  );

  // Ways
  logic [7:0]      update_set;
  logic [WAYS-1:0] update_ways;
  entry_t          update_entry;
  result_t         update_result;
  logic [63:0]     encoded_word;
  logic [7:0]      way_address;
  logic [63:0]     way_word;
  entry_t          entries [WAYS];
  logic [4:0]      holders [WAYS];
  logic [WAYS-1:0] uncorrectable;
  logic [WAYS-1:0] corrected;
  logic [WAYS-1:0] hit_ways;
  logic [WAYS-1:0] occupied;
  logic [WAYS-1:0] frees;

  assign way_address = sweep_write ? sweep_set : update_valid ? update_set : head.set;
  assign way_word = sweep_write ? '0 : encoded_word;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    hake_way u_way (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .read(read_start),
      .write(sweep_write || (update_valid && update_ways[way])),
      .address(way_address),
      .write_word(way_word),
      .capture(correct_valid),
      .lookup_tag(compare_lookup.tag),
      .entry(entries[way]),
      .uncorrectable(uncorrectable[way]),
      .corrected(corrected[way]),
      .tag_match(hit_ways[way]),
      .occupied(occupied[way]),
      .free(frees[way]),
      .holder_count(holders[way]),
      .collar_select(collar_select),
      .bist_enable(bist_ram_enable),
      .bist_write(bist_ram_write),
      .bist_address(bist_ram_address),
      .bist_pattern(bist_ram_pattern),
      .bist_compare(bist_read_compare),
      .bist_expected(bist_read_expected),
      .bist_clear(bist_fail_clear),
      .bist_fail(bist_fail[way])
    );
  end

  // Victim choice and update merge at C
  logic [WAYS-1:0] victim;
  logic [WAYS-1:0] write_ways;
  entry_t          update;
  logic            evicting;
  result_t         result;

  hake_victim_choice #(
    .WAYS(WAYS)
  ) u_victim_choice (
    .clk(clk),
    .init_done(init_done),
    .advance(compare_valid && evicting),
    .candidates(occupied),
    .holders(holders),
    .victim(victim)
  );

  hake_slice_merge #(
    .WAYS(WAYS)
  ) u_merge (
    .lookup(compare_lookup),
    .entries(entries),
    .hit_ways(hit_ways),
    .frees(frees),
    .occupied(occupied),
    .uncorrectable(uncorrectable),
    .corrected(corrected),
    .victim(victim),
    .write_ways(write_ways),
    .update(update),
    .evicting(evicting),
    .result(result)
  );

  // Update register, encoded and written at O
  hake_slice_register #(
    .WIDTH(8 + WAYS + $bits(entry_t) + $bits(result_t))
  ) u_update (
    .clk(clk),
    .load(compare_valid),
    .scan_en(scan_en),
    .d({compare_lookup.set, write_ways, update, result}),
    .q({update_set, update_ways, update_entry, update_result})
  );

  hake_secded_encode u_encode (
    .data(update_entry),
    .word(encoded_word)
  );

  // Victim fields at O
  // The way registers still hold this lookup's set here, because the next read starts at C
  // at the earliest and is captured at the end of O. On an eviction the written way is the victim.
  entry_t victim_entry;

  always_comb begin
    victim_entry = '0;
    for (int way = 0; way < WAYS; way++) begin
      victim_entry = victim_entry | (entries[way] & {$bits(entry_t){update_ways[way]}});
    end
  end

  // Completion register
  result_t completion;

  hake_slice_completion u_completion (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(update_valid),
    .result(update_result),
    .victim_entry(victim_entry),
    .valid(cpl_valid),
    .completion(completion),
    .victim_tag(cpl_victim_tag),
    .victim_holders(cpl_victim_holders),
    .victim_excl(cpl_victim_excl)
  );

  assign cpl_mid = completion.mid;
  assign cpl_rtag = completion.rtag;
  assign cpl_src = completion.src;
  assign cpl_cache_id = completion.cache_id;
  assign cpl_hit = completion.hit;
  assign cpl_holders = completion.holders;
  assign cpl_inv = completion.inv;
  assign cpl_rsp_due = completion.rsp_due;
  assign cpl_ecc_err = completion.ecc_err;
  assign cpl_ecc_fix = completion.ecc_fix;
  assign cpl_victim = completion.victim;

  // Completion of the next cycle, so that the top can count arrivals from its own registers
  assign cpl_next = update_valid;
  assign cpl_next_victim = update_valid && update_result.victim;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

`ifndef SYNTHESIS
  // Checks
  // The checks wait for the reset to be low at an edge, since the slice's
  // reset arrives two flops behind the top's synchronizer. Synthesis never
  // sees them. Even an unread flop reorders the netlist that yosys-slang
  // passes on, and ABC then picks different cells.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // No second lookup to a set while one is past the queue and not yet written
  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      one_lookup_per_set_at_e : assert (!(lk_valid && correct_valid && correct_lookup.set == lk_set));
      one_lookup_per_set_at_c : assert (!(lk_valid && compare_valid && compare_lookup.set == lk_set));
      one_lookup_per_set_at_o : assert (!(lk_valid && update_valid && update_set == lk_set));
    end
  end
`endif

endmodule
