// Address-match table. Every issued request holds an entry from issue until its
// completion, and then until every holder that the completion names has answered.
// A lookup entry blocks its whole slice and set, a waiting entry only the requested
// or the victim line (12-bit tag keys). The M and I registers of both queues are
// compared with the table every cycle, and the queues register the result.
module hake_match_table
  import hake_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // Conflict check, [0] host queue, [1] device queue
  input  logic [1:0][INDEX_BITS-1:0]                stage_m_index,
  output logic [1:0]                                stage_m_conflict,
  input  logic [1:0][INDEX_BITS-1:0]                stage_i_index,
  input  logic [1:0][11:0]                          stage_i_key,
  output logic [1:0]                                stage_i_conflict,

  // Allocation
  output logic                                      alloc_ready,
  output logic [MATCH_INDEX_BITS-1:0]               alloc_mid,
  output logic                                      waiting_room,
  input  logic                                      alloc,
  input  logic [INDEX_BITS-1:0]                     alloc_index,
  input  logic [11:0]                               alloc_key,
  input  logic                                      alloc_may_wait,

  // Completions of the four slices
  input  logic [SLICES-1:0]                         cpl_valid,
  input  logic [SLICES-1:0][MATCH_INDEX_BITS-1:0]   cpl_mid,
  input  logic [SLICES-1:0][DEVICES-1:0]            cpl_holders,
  input  logic [SLICES-1:0]                         cpl_rsp_due,
  input  logic [SLICES-1:0]                         cpl_ecc_err,
  input  logic [SLICES-1:0]                         cpl_ecc_fix,
  input  logic [SLICES-1:0]                         cpl_victim,
  input  logic [SLICES-1:0][TAG_BITS-1:0]           cpl_victim_tag,
  input  logic [SLICES-1:0][DEVICES-1:0]            cpl_victim_holders,
  input  logic [SLICES-1:0]                         cpl_victim_excl,

  // Snoop responses
  input  logic                                      response_valid,
  input  logic [9:0]                                response_data,
  output logic                                      rsp_unexpected,

  // ECC events
  output logic [SLICES-1:0]                         ecc_uncorrectable,
  output logic [SLICES-1:0]                         ecc_corrected,
  output logic [SLICES-1:0][INDEX_BITS-1:0]         ecc_index,

  // Victims for the snoop builder
  output logic [SLICES-1:0]                         victim_valid,
  output logic [SLICES-1:0][MATCH_INDEX_BITS-1:0]   victim_mid,
  output logic [SLICES-1:0][TAG_BITS-1:0]           victim_tag,
  output logic [SLICES-1:0][INDEX_BITS-1:0]         victim_index,
  output logic [SLICES-1:0][DEVICES-1:0]            victim_holders,
  output logic [SLICES-1:0]                         victim_excl
);

  localparam int ENTRIES = MATCH_ENTRIES;
  localparam int KEY_BITS = 12;

  // Completion register. The copies for this table come across the die from the
  // slices' east edges, and we register them before any decoding. An entry is then
  // released a cycle after its result is queued, which only holds requests back.
  logic [SLICES-1:0]                                completion_valid;
  logic [SLICES-1:0][MATCH_INDEX_BITS-1:0]          completion_mid;
  logic [SLICES-1:0][DEVICES-1:0]                   completion_holders;
  logic [SLICES-1:0]                                completion_rsp_due;
  logic [SLICES-1:0]                                completion_ecc_err;
  logic [SLICES-1:0]                                completion_ecc_fix;
  logic [SLICES-1:0]                                completion_victim;
  logic [SLICES-1:0][TAG_BITS-1:0]                  completion_victim_tag;
  logic [SLICES-1:0][DEVICES-1:0]                   completion_victim_holders;
  logic [SLICES-1:0]                                completion_victim_excl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_valid <= '0;
    end else begin
      completion_valid <= cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    completion_mid <= cpl_mid;
    completion_holders <= cpl_holders;
    completion_rsp_due <= cpl_rsp_due;
    completion_ecc_err <= cpl_ecc_err;
    completion_ecc_fix <= cpl_ecc_fix;
    completion_victim <= cpl_victim;
    completion_victim_tag <= cpl_victim_tag;
    completion_victim_holders <= cpl_victim_holders;
    completion_victim_excl <= cpl_victim_excl;
  end

  // Entries
  logic [ENTRIES-1:0]                               entry_busy;
  logic [ENTRIES-1:0]                               entry_may_wait;
  logic [ENTRIES-1:0][INDEX_BITS-1:0]               entry_index;
  logic [ENTRIES-1:0][KEY_BITS-1:0]                 entry_key;
  logic [ENTRIES-1:0][KEY_BITS-1:0]                 entry_victim_key;
  logic [ENTRIES-1:0][DEVICES-1:0]                  entry_line_mask;
  logic [ENTRIES-1:0][DEVICES-1:0]                  entry_victim_mask;
  logic [ENTRIES-1:0]                               entry_line_wait;
  logic [ENTRIES-1:0]                               entry_victim_wait;
  logic [ENTRIES-1:0]                               entry_lookup;

  // Conflict check. The I registers get the full rule. The M registers are only
  // compared on slice and set against every busy entry, which saves the key
  // compares. A request behind a waiting entry of its set, but not of its line,
  // then spends one more cycle at I until its own I compare lets it go.
  logic [1:0][ENTRIES-1:0]                          stage_m_hits;
  logic [1:0][ENTRIES-1:0]                          stage_i_hits;

  // Masks are zero whenever an entry is not waiting, so they give the state
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_state
    assign entry_line_wait[entry] = |entry_line_mask[entry];
    assign entry_victim_wait[entry] = |entry_victim_mask[entry];
    assign entry_lookup[entry] = entry_busy[entry] & ~entry_line_wait[entry] & ~entry_victim_wait[entry];

    for (genvar queue = 0; queue < 2; queue++) begin : g_queue
      assign stage_m_hits[queue][entry] = entry_busy[entry] & (entry_index[entry] == stage_m_index[queue]);
      assign stage_i_hits[queue][entry] = (entry_index[entry] == stage_i_index[queue])
                                        & (entry_lookup[entry]
                                           | (entry_line_wait[entry] & (entry_key[entry] == stage_i_key[queue]))
                                           | (entry_victim_wait[entry] & (entry_victim_key[entry] == stage_i_key[queue])));
    end
  end

  for (genvar queue = 0; queue < 2; queue++) begin : g_conflict
    assign stage_m_conflict[queue] = |stage_m_hits[queue];
    assign stage_i_conflict[queue] = |stage_i_hits[queue];
  end

  // Allocation
  logic [ENTRIES-1:0]                               alloc_select;
  logic [ENTRIES-1:0]                               alloc_hit;
  logic [ENTRIES-1:0]                               spare;
  logic [MATCH_INDEX_BITS-1:0]                      next_mid;

  assign alloc_select = ENTRIES'(1) << alloc_mid;
  assign alloc_hit = alloc_select & {ENTRIES{alloc}};

  // The candidate for the next issue is chosen a cycle ahead, among the free
  // entries other than the one that may be taken now, to keep the priority
  // encoder off the issue path.
  assign spare = ~entry_busy & ~(alloc_select & {ENTRIES{alloc_ready}});

  always_comb begin
    next_mid = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (spare[entry]) next_mid = MATCH_INDEX_BITS'(entry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ready <= 1'b0;
    end else if (alloc | ~alloc_ready) begin
      alloc_ready <= |spare;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc | ~alloc_ready) alloc_mid <= next_mid;
  end

  // Entries that wait or may come to wait
  logic [ENTRIES-1:0]                               held;
  logic [ENTRIES/4-1:0][2:0]                        held_quads;
  logic [1:0][4:0]                                  held_halves;
  logic [5:0]                                       held_count;

  assign held = entry_busy & entry_may_wait;

  for (genvar quad = 0; quad < ENTRIES / 4; quad++) begin : g_quad
    assign held_quads[quad] = 3'(held[4*quad]) + 3'(held[4*quad+1]) + 3'(held[4*quad+2]) + 3'(held[4*quad+3]);
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign held_halves[half] = 5'(held_quads[4*half]) + 5'(held_quads[4*half+1]) + 5'(held_quads[4*half+2]) + 5'(held_quads[4*half+3]);
  end

  assign held_count = 6'(held_halves[0]) + 6'(held_halves[1]);

  // Waiting cap, from the count as it stands plus an allocation made now. Frees
  // of this cycle are seen one cycle late.
  always_ff @(posedge clk) begin
    if (alloc & alloc_may_wait) begin
      waiting_room <= held_count < 6'(PENDING_CAP - 1);
    end else begin
      waiting_room <= held_count < 6'(PENDING_CAP);
    end
  end

  // Completions by entry
  logic [SLICES-1:0][DEVICES-1:0]                   completion_line_mask;
  logic [SLICES-1:0][DEVICES-1:0]                   completion_victim_mask;
  logic [SLICES-1:0]                                completion_waits;
  logic [ENTRIES-1:0][SLICES-1:0]                   completion_select;
  logic [ENTRIES-1:0]                               completion_hit;
  logic [ENTRIES-1:0]                               completion_keeps;
  logic [ENTRIES-1:0][DEVICES-1:0]                  new_line_mask;
  logic [ENTRIES-1:0][DEVICES-1:0]                  new_victim_mask;
  logic [ENTRIES-1:0][KEY_BITS-1:0]                 new_victim_key;
  logic [SLICES-1:0][KEY_BITS-1:0]                  completion_victim_key;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_completion
    assign completion_line_mask[slice] = completion_holders[slice] & {DEVICES{completion_rsp_due[slice]}};
    assign completion_victim_mask[slice] = completion_victim_holders[slice] & {DEVICES{completion_victim[slice]}};
    assign completion_waits[slice] = |{completion_line_mask[slice], completion_victim_mask[slice]};
    assign completion_victim_key[slice] = completion_victim_tag[slice][KEY_BITS-1:0];
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_select
    logic [DEVICES-1:0] line_mask;
    logic [DEVICES-1:0] victim_mask;
    logic [KEY_BITS-1:0] victim_key;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      assign completion_select[entry][slice] = completion_valid[slice] & (completion_mid[slice] == MATCH_INDEX_BITS'(entry));
    end

    always_comb begin
      line_mask = '0;
      victim_mask = '0;
      victim_key = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        line_mask = line_mask | (completion_line_mask[slice] & {DEVICES{completion_select[entry][slice]}});
        victim_mask = victim_mask | (completion_victim_mask[slice] & {DEVICES{completion_select[entry][slice]}});
        victim_key = victim_key | (completion_victim_key[slice] & {KEY_BITS{completion_select[entry][slice]}});
      end
    end

    assign new_line_mask[entry] = line_mask;
    assign new_victim_mask[entry] = victim_mask;
    assign new_victim_key[entry] = victim_key;
    assign completion_hit[entry] = |completion_select[entry];
    assign completion_keeps[entry] = |(completion_select[entry] & completion_waits);
  end

  // Snoop responses by entry
  logic [MATCH_INDEX_BITS-1:0]                      response_mid;
  logic [DEVICES-1:0]                               response_device;
  logic                                             response_kind;
  logic [ENTRIES-1:0]                               response_hit;
  logic [ENTRIES-1:0][DEVICES-1:0]                  line_clear;
  logic [ENTRIES-1:0][DEVICES-1:0]                  victim_clear;
  logic [ENTRIES-1:0][DEVICES-1:0]                  remaining_line;
  logic [ENTRIES-1:0][DEVICES-1:0]                  remaining_victim;
  logic [ENTRIES-1:0]                               answered;
  logic [ENTRIES-1:0]                               release_entry;

  assign response_mid = response_data[MATCH_INDEX_BITS-1:0];
  assign response_device = DEVICES'(1) << response_data[8:5];
  assign response_kind = response_data[9];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_response
    assign response_hit[entry] = response_valid & (response_mid == MATCH_INDEX_BITS'(entry));
    assign line_clear[entry] = response_device & {DEVICES{response_hit[entry] & ~response_kind}};
    assign victim_clear[entry] = response_device & {DEVICES{response_hit[entry] & response_kind}};
    assign remaining_line[entry] = entry_line_mask[entry] & ~line_clear[entry];
    assign remaining_victim[entry] = entry_victim_mask[entry] & ~victim_clear[entry];
    assign answered[entry] = |{entry_line_mask[entry] & line_clear[entry], entry_victim_mask[entry] & victim_clear[entry]};
    assign release_entry[entry] = answered[entry] & ~|{remaining_line[entry], remaining_victim[entry]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_unexpected <= 1'b0;
    end else begin
      rsp_unexpected <= response_valid & ~|answered;
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_busy <= '0;
    end else begin
      entry_busy <= alloc_hit
                  | (completion_hit & completion_keeps)
                  | (~completion_hit & entry_busy & ~release_entry);
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic key_clk;
    logic wait_clk;
    logic [INDEX_BITS-1:0] index;
    logic [KEY_BITS-1:0] key;
    logic may_wait;
    logic [KEY_BITS-1:0] victim_key;
    logic [DEVICES-1:0] line_mask;
    logic [DEVICES-1:0] victim_mask;

    // Request keys, loaded at allocation
    hake_clock_gate u_key_gate (
      .clk(clk),
      .enable(alloc_hit[entry]),
      .test_enable(scan_en),
      .gated_clk(key_clk)
    );

    always_ff @(posedge key_clk) begin
      index <= alloc_index;
      key <= alloc_key;
      may_wait <= alloc_may_wait;
    end

    // Holder masks and victim key, loaded by the completion and cleared by responses
    hake_clock_gate u_wait_gate (
      .clk(clk),
      .enable(completion_hit[entry] | response_hit[entry] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(wait_clk)
    );

    // A completion finds both masks zero, and a response never meets it
    always_ff @(posedge wait_clk) begin
      if (!rst_n) begin
        line_mask <= '0;
        victim_mask <= '0;
      end else begin
        line_mask <= new_line_mask[entry] | remaining_line[entry];
        victim_mask <= new_victim_mask[entry] | remaining_victim[entry];
      end
    end

    always_ff @(posedge wait_clk) begin
      if (completion_hit[entry]) victim_key <= new_victim_key[entry];
    end

    assign entry_index[entry] = index;
    assign entry_key[entry] = key;
    assign entry_may_wait[entry] = may_wait;
    assign entry_victim_key[entry] = victim_key;
    assign entry_line_mask[entry] = line_mask;
    assign entry_victim_mask[entry] = victim_mask;
  end

  // ECC events and victims. The slice bits of the index are the slice's own number.
  logic [ENTRIES-1:0][SET_BITS-1:0]                 entry_set;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_set
    assign entry_set[entry] = entry_index[entry][SET_BITS-1:0];
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_event
    assign ecc_uncorrectable[slice] = completion_valid[slice] & completion_ecc_err[slice];
    assign ecc_corrected[slice] = completion_valid[slice] & completion_ecc_fix[slice];
    assign ecc_index[slice] = {2'(slice), entry_set[completion_mid[slice]]};
    assign victim_valid[slice] = completion_valid[slice] & completion_victim[slice];
  end

  assign victim_mid = completion_mid;
  assign victim_tag = completion_victim_tag;
  assign victim_index = ecc_index;
  assign victim_holders = completion_victim_holders;
  assign victim_excl = completion_victim_excl;

  // Checks
  bit checks_armed;

  hake_check_arm u_check_arm (
    .clk(clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      if (alloc) begin
        assert (alloc_ready) else $error("match entry allocated while none is free");
        for (int entry = 0; entry < ENTRIES; entry++) begin
          assert (!(entry_index[entry] == alloc_index
                    && (entry_lookup[entry]
                        || (entry_line_wait[entry] && entry_key[entry] == alloc_key)
                        || (entry_victim_wait[entry] && entry_victim_key[entry] == alloc_key))))
            else $error("issue of index %h conflicts with match entry %0d", alloc_index, entry);
        end
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (completion_valid[slice]) begin
          assert (entry_lookup[completion_mid[slice]])
            else $error("completion of slice %0d for match entry %0d, which holds no lookup", slice, completion_mid[slice]);
          assert (!(response_valid && response_mid == completion_mid[slice]))
            else $error("snoop response and completion for match entry %0d in one cycle", response_mid);
          assert (!completion_victim[slice] || completion_victim_holders[slice] != '0)
            else $error("victim without holders from slice %0d", slice);
          for (int other = 0; other < slice; other++) begin
            assert (!(completion_valid[other] && completion_mid[other] == completion_mid[slice]))
              else $error("two completions for match entry %0d in one cycle", completion_mid[slice]);
          end
        end
      end
    end
  end

endmodule
