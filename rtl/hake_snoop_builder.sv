// Victim snoop builder. Up to four victims a cycle enter a 24-entry buffer, which
// cannot overflow because at most 24 match entries may wait. One victim a cycle
// leaves it, against a credit of the east snoop queue, and its rebuilt line address
// is written into the payload at its match index. The payload is read in the next
// cycle, so the snoop word is built from the address that was just written.
module hake_snoop_builder
  import hake_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // Victims from the match table
  input  logic [SLICES-1:0]                         victim_valid,
  input  logic [SLICES-1:0][MATCH_INDEX_BITS-1:0]   victim_mid,
  input  logic [SLICES-1:0][TAG_BITS-1:0]           victim_tag,
  input  logic [SLICES-1:0][INDEX_BITS-1:0]         victim_index,
  input  logic [SLICES-1:0][DEVICES-1:0]            victim_holders,
  input  logic [SLICES-1:0]                         victim_excl,

  // Snoop words to the east snoop queue
  output logic                                      snp_build_valid,
  output logic [67:0]                               snp_build_data,
  input  logic                                      snp_build_credit,

  // BIST
  input  logic                                      bist_sel,
  input  logic                                      bist_valid,
  input  logic                                      bist_write,
  input  logic                                      bist_compare,
  input  logic                                      bist_pattern,
  input  logic [7:0]                                bist_addr,
  input  logic                                      bist_clear,
  output logic                                      bist_fail
);

  localparam int BUFFER_ENTRIES = PENDING_CAP;
  localparam int SNOOP_CREDITS = 4;

  function automatic logic [BUFFER_ENTRIES-1:0] rotate(input logic [BUFFER_ENTRIES-1:0] ring, input logic [2:0] steps);
    return (ring << steps) | (ring >> (BUFFER_ENTRIES - int'(steps)));
  endfunction

  // Buffer positions, one-hot
  logic [BUFFER_ENTRIES-1:0]                        buffer_tail;
  logic [BUFFER_ENTRIES-1:0]                        buffer_head;
  logic [BUFFER_ENTRIES-1:0]                        buffer_valid;
  logic [BUFFER_ENTRIES-1:0]                        buffer_load;
  logic [SLICES-1:0][2:0]                           victim_rank;
  logic [2:0]                                       victim_count;
  logic [SLICES-1:0][BUFFER_ENTRIES-1:0]            victim_slot;
  logic [2:0]                                       snoop_credits;
  logic                                             pop;

  // Victims of one cycle take consecutive positions, slice 0 first
  always_comb begin
    victim_count = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      victim_rank[slice] = victim_count;
      victim_count = victim_count + 3'(victim_valid[slice]);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      victim_slot[slice] = rotate(buffer_tail, victim_rank[slice]) & {BUFFER_ENTRIES{victim_valid[slice]}};
    end
  end

  assign pop = |(buffer_valid & buffer_head) & (snoop_credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_tail <= BUFFER_ENTRIES'(1);
      buffer_head <= BUFFER_ENTRIES'(1);
      buffer_valid <= '0;
      snoop_credits <= 3'(SNOOP_CREDITS);
    end else begin
      buffer_tail <= rotate(buffer_tail, victim_count);
      buffer_head <= rotate(buffer_head, 3'(pop));
      buffer_valid <= (buffer_valid & ~(buffer_head & {BUFFER_ENTRIES{pop}})) | buffer_load;
      snoop_credits <= snoop_credits - 3'(pop) + 3'(snp_build_credit);
    end
  end

  // Buffer entries in four banks by position, so that a victim goes through one
  // bank input and each entry needs no input select of its own
  localparam int BANKS = 4;

  logic [BANKS-1:0]                                 tail_phase;
  logic [BANKS-1:0][TAG_BITS-1:0]                   bank_tag;
  logic [BANKS-1:0][INDEX_BITS-1:0]                 bank_index;
  logic [BANKS-1:0][MATCH_INDEX_BITS-1:0]           bank_mid;
  logic [BANKS-1:0][DEVICES-1:0]                    bank_holders;
  logic [BANKS-1:0]                                 bank_excl;
  logic [BUFFER_ENTRIES-1:0][TAG_BITS-1:0]          buffer_tag;
  logic [BUFFER_ENTRIES-1:0][INDEX_BITS-1:0]        buffer_index;
  logic [BUFFER_ENTRIES-1:0][MATCH_INDEX_BITS-1:0]  buffer_mid;
  logic [BUFFER_ENTRIES-1:0][DEVICES-1:0]           buffer_holders;
  logic [BUFFER_ENTRIES-1:0]                        buffer_excl;

  always_comb begin
    tail_phase = '0;
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
      tail_phase[entry % BANKS] = tail_phase[entry % BANKS] | buffer_tail[entry];
    end
    buffer_load = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      buffer_load = buffer_load | victim_slot[slice];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [SLICES-1:0] source;
    logic [TAG_BITS-1:0] tag;
    logic [INDEX_BITS-1:0] index;
    logic [MATCH_INDEX_BITS-1:0] mid;
    logic [DEVICES-1:0] holders;
    logic excl;

    always_comb begin
      tag = '0;
      index = '0;
      mid = '0;
      holders = '0;
      excl = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        source[slice] = victim_valid[slice] & tail_phase[(bank - int'(victim_rank[slice]) + BANKS) % BANKS];
        tag = tag | (victim_tag[slice] & {TAG_BITS{source[slice]}});
        index = index | (victim_index[slice] & {INDEX_BITS{source[slice]}});
        mid = mid | (victim_mid[slice] & {MATCH_INDEX_BITS{source[slice]}});
        holders = holders | (victim_holders[slice] & {DEVICES{source[slice]}});
        excl = excl | (victim_excl[slice] & source[slice]);
      end
    end

    assign bank_tag[bank] = tag;
    assign bank_index[bank] = index;
    assign bank_mid[bank] = mid;
    assign bank_holders[bank] = holders;
    assign bank_excl[bank] = excl;
  end

  for (genvar entry = 0; entry < BUFFER_ENTRIES; entry++) begin : g_entry
    logic entry_clk;
    logic [TAG_BITS-1:0] tag;
    logic [INDEX_BITS-1:0] index;
    logic [MATCH_INDEX_BITS-1:0] mid;
    logic [DEVICES-1:0] holders;
    logic excl;

    hake_clock_gate u_gate (
      .clk(clk),
      .enable(buffer_load[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= bank_tag[entry % BANKS];
      index <= bank_index[entry % BANKS];
      mid <= bank_mid[entry % BANKS];
      holders <= bank_holders[entry % BANKS];
      excl <= bank_excl[entry % BANKS];
    end

    assign buffer_tag[entry] = tag;
    assign buffer_index[entry] = index;
    assign buffer_mid[entry] = mid;
    assign buffer_holders[entry] = holders;
    assign buffer_excl[entry] = excl;
  end

  // Oldest victim
  logic [TAG_BITS-1:0]                              head_tag;
  logic [INDEX_BITS-1:0]                            head_index;
  logic [MATCH_INDEX_BITS-1:0]                      head_mid;
  logic [DEVICES-1:0]                               head_holders;
  logic                                             head_excl;

  always_comb begin
    head_tag = '0;
    head_index = '0;
    head_mid = '0;
    head_holders = '0;
    head_excl = 1'b0;
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
      head_tag = head_tag | (buffer_tag[entry] & {TAG_BITS{buffer_head[entry]}});
      head_index = head_index | (buffer_index[entry] & {INDEX_BITS{buffer_head[entry]}});
      head_mid = head_mid | (buffer_mid[entry] & {MATCH_INDEX_BITS{buffer_head[entry]}});
      head_holders = head_holders | (buffer_holders[entry] & {DEVICES{buffer_head[entry]}});
      head_excl = head_excl | (buffer_excl[entry] & buffer_head[entry]);
    end
  end

  // Payload write, read and snoop word
  logic                                             written_valid;
  logic [MATCH_INDEX_BITS-1:0]                      written_mid;
  logic [DEVICES-1:0]                               written_holders;
  logic                                             written_excl;
  logic                                             fetched_valid;
  logic [MATCH_INDEX_BITS-1:0]                      fetched_mid;
  logic [DEVICES-1:0]                               fetched_holders;
  logic                                             fetched_excl;
  logic [LINE_BITS-1:0]                             ram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
      fetched_valid <= 1'b0;
      snp_build_valid <= 1'b0;
    end else begin
      written_valid <= pop;
      fetched_valid <= written_valid;
      snp_build_valid <= fetched_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_mid <= head_mid;
    written_holders <= head_holders;
    written_excl <= head_excl;
    fetched_mid <= written_mid;
    fetched_holders <= written_holders;
    fetched_excl <= written_excl;
  end

  logic                                             word_clk;

  hake_clock_gate u_word_gate (
    .clk(clk),
    .enable(fetched_valid),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    snp_build_data <= {fetched_excl, fetched_mid, fetched_holders, ram_rdata};
  end

  // Payload
  logic                                             ram_read;
  logic [MATCH_INDEX_BITS-1:0]                      ram_raddr;
  logic                                             ram_write;
  logic [MATCH_INDEX_BITS-1:0]                      ram_waddr;
  logic [LINE_BITS-1:0]                             ram_wdata;

  hake_regfile_collar #(
    .ADDR_BITS(MATCH_INDEX_BITS),
    .DATA_BITS(LINE_BITS)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_sel(bist_sel),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_compare(bist_compare),
    .bist_pattern(bist_pattern),
    .bist_addr(bist_addr),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .func_read(written_valid),
    .func_raddr(written_mid),
    .func_write(pop),
    .func_waddr(head_mid),
    .func_wdata(rebuild_line(head_tag, head_index)),
    .ram_read(ram_read),
    .ram_raddr(ram_raddr),
    .ram_write(ram_write),
    .ram_waddr(ram_waddr),
    .ram_wdata(ram_wdata),
    .ram_rdata(ram_rdata)
  );

  hake_payload_ram u_ram (
    .clk(clk),
    .read(ram_read),
    .raddr(ram_raddr),
    .rdata(ram_rdata),
    .write(ram_write),
    .waddr(ram_waddr),
    .wdata(ram_wdata)
  );

  // Checks
  bit checks_armed;

  hake_check_arm u_check_arm (
    .clk(clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ((buffer_load & buffer_valid & ~(buffer_head & {BUFFER_ENTRIES{pop}})) == '0)
        else $error("victim buffer overflow");
      assert (snoop_credits <= 3'(SNOOP_CREDITS)) else $error("more snoop credits returned than given");
    end
  end

endmodule
