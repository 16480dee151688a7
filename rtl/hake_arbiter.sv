// Issue arbiter. Each cycle it issues at most one of the two I-register requests,
// taking turns when both can go, and loads the issue register that drives the
// slice bus. A request goes only with no conflict in its registered flag or with
// the issue register, a credit of its slice, a result-queue reservation, a free
// match entry and, for requests that may wait, room under the waiting cap.
module hake_arbiter
  import hake_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // M and I registers, [0] host queue, [1] device queue
  input  logic [1:0][INDEX_BITS-1:0]                stage_m_index,
  input  logic [1:0]                                stage_i_valid,
  input  logic [1:0]                                stage_i_blocked,
  input  logic [1:0][INDEX_BITS-1:0]                stage_i_index,
  input  logic [1:0][OPCODE_BITS-1:0]               stage_i_opcode,
  input  logic [1:0][CACHE_ID_BITS-1:0]             stage_i_cache_id,
  input  logic [1:0][RTAG_BITS-1:0]                 stage_i_rtag,
  input  logic [1:0][TAG_BITS-1:0]                  stage_i_tag,
  output logic [1:0]                                issue,

  // Match table
  input  logic                                      alloc_ready,
  input  logic [MATCH_INDEX_BITS-1:0]               alloc_mid,
  input  logic                                      waiting_room,
  output logic                                      alloc,
  output logic [INDEX_BITS-1:0]                     alloc_index,
  output logic [11:0]                               alloc_key,
  output logic                                      alloc_may_wait,

  // Credits
  input  logic [SLICES-1:0]                         lk_credit,
  input  logic                                      res_sent,

  // Issue register
  output logic [SLICES-1:0]                         lk_valid,
  output logic [OPCODE_BITS-1:0]                    lk_opcode,
  output logic [CACHE_ID_BITS-1:0]                  lk_cache_id,
  output logic [RTAG_BITS-1:0]                      lk_rtag,
  output logic                                      lk_src,
  output logic [SET_BITS-1:0]                       lk_set,
  output logic [TAG_BITS-1:0]                       lk_tag,
  output logic [MATCH_INDEX_BITS-1:0]               lk_mid
);

  localparam int SLICE_CREDITS = 4;
  localparam int RESERVATIONS = 16;

  logic                                             issue_any;
  logic [SLICES-1:0]                                issue_slice;

  // Slice credits. The counters choose between values formed ahead of the issue,
  // which arrives late in the cycle.
  logic [SLICES-1:0][2:0]                           slice_credits;
  logic [SLICES-1:0][2:0]                           credits_kept;
  logic [SLICES-1:0][2:0]                           credits_used;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      credits_kept[slice] = slice_credits[slice] + 3'(lk_credit[slice]);
      credits_used[slice] = credits_kept[slice] - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!rst_n) begin
        slice_credits[slice] <= 3'(SLICE_CREDITS);
      end else if (issue_slice[slice]) begin
        slice_credits[slice] <= credits_used[slice];
      end else begin
        slice_credits[slice] <= credits_kept[slice];
      end
    end
  end

  // Result-queue reservations
  logic [4:0]                                       reservations;
  logic [4:0]                                       reservations_kept;
  logic [4:0]                                       reservations_used;

  assign reservations_kept = reservations + 5'(res_sent);
  assign reservations_used = reservations_kept - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reservations <= 5'(RESERVATIONS);
    end else if (issue_any) begin
      reservations <= reservations_used;
    end else begin
      reservations <= reservations_kept;
    end
  end

  // Compare with the issue register. It is made a cycle ahead, between the request
  // being issued and the one that will be at I next, and registered to keep it off
  // the issue path. A request that stays at I meets the other queue's winner, and
  // one that moves up from M meets either winner.
  logic                                             heads_same_set;
  logic [1:0]                                       behind_own_head;
  logic [1:0]                                       behind_other_head;
  logic [1:0]                                       recent_conflict;

  assign heads_same_set = stage_i_index[0] == stage_i_index[1];

  for (genvar queue = 0; queue < 2; queue++) begin : g_behind
    assign behind_own_head[queue] = stage_m_index[queue] == stage_i_index[queue];
    assign behind_other_head[queue] = stage_m_index[queue] == stage_i_index[1-queue];
  end

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < 2; queue++) begin
      if (issue[queue]) begin
        recent_conflict[queue] <= behind_own_head[queue];
      end else if (stage_i_valid[queue]) begin
        recent_conflict[queue] <= issue[1-queue] & heads_same_set;
      end else begin
        recent_conflict[queue] <= issue[1-queue] & behind_other_head[queue];
      end
    end
  end

  // Readiness of each queue
  logic [1:0][1:0]                                  head_slice;
  logic [1:0][SET_BITS-1:0]                         head_set;
  logic [1:0]                                       may_wait;
  logic [1:0]                                       ready;
  logic                                             shared_ready;

  for (genvar queue = 0; queue < 2; queue++) begin : g_ready
    logic [INDEX_BITS-1:0] index;

    assign index = stage_i_index[queue];
    assign head_slice[queue] = index[INDEX_BITS-1:SET_BITS];
    assign head_set[queue] = index[SET_BITS-1:0];
    assign may_wait[queue] = (stage_i_opcode[queue] == OP_RD_SHARED)
                           | (stage_i_opcode[queue] == OP_RD_OWN)
                           | (stage_i_opcode[queue] == OP_LOOKUP_INV);
    assign ready[queue] = stage_i_valid[queue]
                        & ~stage_i_blocked[queue]
                        & ~recent_conflict[queue]
                        & (slice_credits[head_slice[queue]] != '0)
                        & (waiting_room | ~may_wait[queue]);
  end

  assign shared_ready = alloc_ready & (reservations != '0);

  // Turns between the queues, host first after reset
  logic                                             device_turn;

  assign issue[0] = shared_ready & ready[0] & (~ready[1] | ~device_turn);
  assign issue[1] = shared_ready & ready[1] & (~ready[0] | device_turn);
  assign issue_any = issue[0] | issue[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      device_turn <= 1'b0;
    end else if (shared_ready & ready[0] & ready[1]) begin
      device_turn <= ~device_turn;
    end
  end

  // Winner
  logic                                             winner;
  logic [TAG_BITS-1:0]                              winner_tag;

  assign winner = issue[1];
  assign winner_tag = stage_i_tag[winner];
  assign issue_slice = (SLICES'(1) << head_slice[winner]) & {SLICES{issue_any}};
  assign alloc = issue_any;
  assign alloc_index = stage_i_index[winner];
  assign alloc_key = winner_tag[11:0];
  assign alloc_may_wait = may_wait[winner];

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= '0;
    end else begin
      lk_valid <= issue_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_any) begin
      lk_opcode <= stage_i_opcode[winner];
      lk_cache_id <= stage_i_cache_id[winner];
      lk_rtag <= stage_i_rtag[winner];
      lk_src <= winner;
      lk_set <= head_set[winner];
      lk_tag <= winner_tag;
      lk_mid <= alloc_mid;
    end
  end

  // Checks
  bit checks_armed;

  hake_check_arm u_check_arm (
    .clk(clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        assert (!(issue_slice[slice] && slice_credits[slice] == '0))
          else $error("issue to slice %0d without a credit", slice);
        assert (slice_credits[slice] <= 3'(SLICE_CREDITS))
          else $error("slice %0d returned more credits than it was given", slice);
      end
      assert (reservations <= 5'(RESERVATIONS)) else $error("more results sent than reserved");
      assert (!(issue_any && reservations == '0)) else $error("issue without a result reservation");
      for (int queue = 0; queue < 2; queue++) begin
        assert (!(issue[queue] && lk_valid[head_slice[queue]] && lk_set == head_set[queue]))
          else $error("issue from queue %0d to the set of the issue register", queue);
      end
    end
  end

endmodule
