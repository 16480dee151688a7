// East strip: result queue, snoop queue and the east port registers.
// Up to four completions a cycle enter a 16-slot result queue, slice 0 first,
// and an empty queue passes the first of them straight to the output register.
// A snoop waits in a four-entry queue until every result that was queued when
// its victim completed has left, and each channel sends only against a credit.
module hake_east_strip (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Completions, one lane per slice, announced a cycle ahead
  input  logic [3:0]             cpl_next,
  input  logic [3:0]             cpl_next_victim,
  input  logic [3:0][39:0]       cpl_result,

  // Snoop words from the snoop builder
  input  logic                   snp_build_valid,
  input  logic [67:0]            snp_build_data,
  output logic                   snp_build_credit,
  output logic                   res_sent,

  // East port
  output logic                   res_valid,
  output logic [39:0]            res_data,
  input  logic                   res_credit,
  output logic                   snp_valid,
  output logic [67:0]            snp_data,
  input  logic                   snp_credit,

  // Protocol errors
  output logic                   res_credit_overflow,
  output logic                   snp_credit_overflow,

  // Slice initialization, relayed to the west region
  input  logic [3:0]             init_done,
  output logic [3:0]             init_done_relay
);

  import hake_pkg::*;

  localparam int SLOTS = 16;
  localparam int SNOOP_SLOTS = 4;

  // Checks start once the synchronized reset has been low
  bit checks_armed;

  hake_check_arm u_check_arm (
    .clk(clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  // Completions of this cycle
  // The slices announce each completion a cycle ahead, so the slot counts
  // start from local registers and only the result words cross the die late.
  logic [3:0] cpl_valid;
  logic [3:0] cpl_victim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= '0;
      cpl_victim <= '0;
    end else begin
      cpl_valid <= cpl_next;
      cpl_victim <= cpl_next_victim;
    end
  end

  // East credit inputs
  logic res_credit_in;
  logic snp_credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_credit_in <= 1'b0;
      snp_credit_in <= 1'b0;
    end else begin
      res_credit_in <= res_credit;
      snp_credit_in <= snp_credit;
    end
  end

  // Slot of each arriving completion
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] result_count;
  logic [2:0] arriving;
  logic [SLICES-1:0][3:0] completion_slot;

  always_comb begin
    arriving = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      completion_slot[slice] = write_pointer + 4'(arriving);
      arriving = arriving + 3'(cpl_valid[slice]);
    end
  end

  // A completion lands in lane (slot mod 4) by its rank, so each lane needs
  // one input mux and every slot of the lane shares it
  logic [SLICES-1:0][39:0] lane_input;
  logic [SLOTS-1:0] slot_write;

  for (genvar lane = 0; lane < SLICES; lane++) begin : g_lane
    logic [SLICES-1:0] select;
    logic [39:0] merged;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_select
      assign select[slice] = cpl_valid[slice] && completion_slot[slice][1:0] == 2'(lane);
    end

    always_comb begin
      merged = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        merged = merged | ({40{select[slice]}} & cpl_result[slice]);
      end
    end

    assign lane_input[lane] = merged;
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_write[slot] = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        slot_write[slot] = slot_write[slot] || (cpl_valid[slice] && completion_slot[slice] == 4'(slot));
      end
    end
  end

  // Result slots
  logic [SLOTS-1:0][39:0] slot_data;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;
    logic [39:0] stored;

    hake_clock_gate u_gate (
      .clk(clk),
      .enable(slot_write[slot]),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= lane_input[slot % SLICES];
    end

    assign slot_data[slot] = stored;
  end

  // Result selection
  logic [39:0] first_result;
  logic [39:0] next_result;
  logic [4:0] res_credits;
  logic res_send;
  logic [4:0] result_count_next;

  always_comb begin
    first_result = '0;
    for (int slice = SLICES - 1; slice >= 0; slice--) begin
      if (cpl_valid[slice]) begin
        first_result = cpl_result[slice];
      end
    end
  end

  assign next_result = (result_count == '0) ? first_result : slot_data[read_pointer];
  assign res_send = (result_count != '0 || cpl_valid != '0) && res_credits != '0;
  assign result_count_next = result_count + 5'(arriving) - 5'(res_send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      result_count <= '0;
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(arriving);
      read_pointer <= read_pointer + 4'(res_send);
      result_count <= result_count_next;
      res_valid <= res_send;
      res_data <= res_send ? next_result : '0;
    end
  end

  assign res_sent = res_valid;

  // Result credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_credits <= '0;
      res_credit_overflow <= 1'b0;
    end else begin
      res_credit_overflow <= res_credit_in && !res_send && res_credits == 5'd31;
      if (res_credit_in && !res_send && res_credits != 5'd31) begin
        res_credits <= res_credits + 1'b1;
      end else if (!res_credit_in && res_send) begin
        res_credits <= res_credits - 1'b1;
      end
    end
  end

  // Victim marks: results still queued ahead of each victim's snoop. The
  // mark is taken one cycle after the completion to keep the count adder off
  // the completion path, so it is the queue count less that cycle's send. A
  // send from an empty queue is a newer completion passing through and does
  // not count.
  logic [SLICES-1:0] mark_valid;
  logic [SLICES-1:0][4:0] mark_mid;
  logic [MATCH_ENTRIES-1:0] victim_mark;
  logic [MATCH_ENTRIES-1:0][4:0] results_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= '0;
    end else begin
      mark_valid <= cpl_valid & cpl_victim;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_mark_mid
    // Taken only with a victim. Unconditional, synthesis merged it with the
    // match table's register of the same field in the west region, and the
    // completion index then crossed the die twice.
    always_ff @(posedge clk) begin
      if (cpl_valid[slice] && cpl_victim[slice]) begin
        mark_mid[slice] <= cpl_result[slice][39:35];
      end
    end

    // The mark is readable two cycles after the completion
    snoop_before_mark: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !(snp_build_valid && cpl_valid[slice] && cpl_victim[slice] && cpl_result[slice][39:35] == snp_build_data[66:62]));
  end

  always_comb begin
    victim_mark = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (mark_valid[slice]) begin
        victim_mark[mark_mid[slice]] = 1'b1;
      end
    end
  end

  // A mark is always written before its snoop word can arrive, so the
  // counters need no reset. Each keeps a registered zero flag for the snoop
  // release path.
  logic [4:0] mark_count;
  logic [MATCH_ENTRIES-1:0] ahead_clear;

  assign mark_count = result_count - 5'(res_send && result_count != '0);

  for (genvar mid = 0; mid < MATCH_ENTRIES; mid++) begin : g_mark
    always_ff @(posedge clk) begin
      if (victim_mark[mid]) begin
        results_ahead[mid] <= mark_count;
        ahead_clear[mid] <= mark_count == '0;
      end else if (res_send && !ahead_clear[mid]) begin
        results_ahead[mid] <= results_ahead[mid] - 1'b1;
        ahead_clear[mid] <= results_ahead[mid] == 5'd1;
      end
    end
  end

  // Snoop queue
  logic [1:0] snoop_write_pointer;
  logic [1:0] snoop_read_pointer;
  logic [2:0] snoop_count;
  logic [SNOOP_SLOTS-1:0][67:0] snoop_slot;

  // Every entry looks up its own mark, so the read pointer only selects the
  // answer
  logic [SNOOP_SLOTS-1:0] snoop_clear;

  for (genvar entry = 0; entry < SNOOP_SLOTS; entry++) begin : g_snoop
    logic snoop_clk;
    logic [67:0] stored;

    hake_clock_gate u_gate (
      .clk(clk),
      .enable(snp_build_valid && snoop_write_pointer == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(snoop_clk)
    );

    always_ff @(posedge snoop_clk) begin
      stored <= snp_build_data;
    end

    assign snoop_slot[entry] = stored;
    assign snoop_clear[entry] = ahead_clear[stored[66:62]];
  end

  // Snoop release
  logic [67:0] snoop_head;
  logic [4:0] snoop_mid;
  logic [4:0] snp_credits;
  logic snp_send;

  assign snoop_head = snoop_slot[snoop_read_pointer];
  assign snoop_mid = snoop_head[66:62];
  assign snp_send = snoop_count != '0 && snoop_clear[snoop_read_pointer] && snp_credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_write_pointer <= '0;
      snoop_read_pointer <= '0;
      snoop_count <= '0;
      snp_valid <= 1'b0;
      snp_data <= '0;
    end else begin
      snoop_write_pointer <= snoop_write_pointer + 2'(snp_build_valid);
      snoop_read_pointer <= snoop_read_pointer + 2'(snp_send);
      snoop_count <= snoop_count + 3'(snp_build_valid) - 3'(snp_send);
      snp_valid <= snp_send;
      snp_data <= snp_send ? snoop_head : '0;
    end
  end

  assign snp_build_credit = snp_valid;

  // Snoop credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_credits <= '0;
      snp_credit_overflow <= 1'b0;
    end else begin
      snp_credit_overflow <= snp_credit_in && !snp_send && snp_credits == 5'd31;
      if (snp_credit_in && !snp_send && snp_credits != 5'd31) begin
        snp_credits <= snp_credits + 1'b1;
      end else if (!snp_credit_in && snp_send) begin
        snp_credits <= snp_credits - 1'b1;
      end
    end
  end

  // Initialization relay
  // The east column's init_done leaves its slices 330 um from the BIST
  // controller, more than a cycle with the logic behind it, so the strip
  // registers it next to those pins and it crosses the die in a cycle of its
  // own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_relay <= '0;
    end else begin
      init_done_relay <= init_done;
    end
  end

  // Checks
  result_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    6'(result_count) + 6'(arriving) <= 6'(SLOTS));
  snoop_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !snp_build_valid || snoop_count != 3'(SNOOP_SLOTS));
  result_without_credit: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !res_send || res_credits != '0);
  snoop_without_credit: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !snp_send || snp_credits != '0);
  snoop_ahead_of_result: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !snp_send || results_ahead[snoop_mid] == '0 && ahead_clear[snoop_mid]);

endmodule
