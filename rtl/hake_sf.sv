module hake_sf #(
  parameter int WAYS = hake_pkg::WAYS
) (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // West: host requests, device requests, snoop responses
  input  logic         hreq_valid,
  input  logic [63:0]  hreq_data,
  output logic         hreq_credit,
  input  logic         dreq_valid,
  input  logic [63:0]  dreq_data,
  output logic         dreq_credit,
  input  logic         srsp_valid,
  input  logic [15:0]  srsp_data,
  output logic         srsp_credit,

  // East: lookup results and snoops
  output logic         res_valid,
  output logic [39:0]  res_data,
  input  logic         res_credit,
  output logic         snp_valid,
  output logic [67:0]  snp_data,
  input  logic         snp_credit,

  // North: APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // South: test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [hake_pkg::ALL_CHAINS-1:0] scan_in,
  output logic [hake_pkg::ALL_CHAINS-1:0] scan_out
);

  import hake_pkg::*;

  // Clocks and resets
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  logic [SLICES-1:0] slice_rst_n;

  hake_clock_mux u_core_clock_mux (
    .func_clk(clk),
    .test_clk(scan_clk),
    .select_test(test_mode),
    .clk_out(core_clk)
  );

  hake_clock_mux u_apb_clock_mux (
    .func_clk(pclk),
    .test_clk(scan_clk),
    .select_test(test_mode),
    .clk_out(apb_clk)
  );

  hake_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_rst_n)
  );

  hake_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .async_rst_n(presetn),
    .sync_rst_n(apb_rst_n)
  );

  // The synchronized core reset reaches the top's own logic and each slice
  // through one register each, so that every part of the core is reset at
  // the same edges, even when rst_n is low at a single edge. The slices'
  // registers are placed at their west edges. All five are kept, because
  // synthesis would merge them into one.
  logic top_rst_n;

  (* keep *)
  always_ff @(posedge core_clk) begin
    top_rst_n <= core_rst_n;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      slice_rst_n[slice] <= core_rst_n;
    end
  end

  // West port and request queues
  logic credit_release;
  logic [1:0] issue;
  logic [1:0] request_valid;
  logic [1:0][63:0] request_data;
  logic response_valid;
  logic [9:0] response_data;
  logic [1:0][9:0] stage_m_index;
  logic [1:0] stage_m_conflict;
  logic [1:0] stage_i_valid;
  logic [1:0] stage_i_blocked;
  logic [1:0][9:0] stage_i_index;
  logic [1:0][11:0] stage_i_key;
  logic [1:0][3:0] stage_i_opcode;
  logic [1:0][3:0] stage_i_cache_id;
  logic [1:0][9:0] stage_i_rtag;
  logic [1:0][35:0] stage_i_tag;
  logic [1:0] stage_i_conflict;

  hake_west_port u_west (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .hreq_valid(hreq_valid),
    .hreq_data(hreq_data),
    .hreq_credit(hreq_credit),
    .dreq_valid(dreq_valid),
    .dreq_data(dreq_data),
    .dreq_credit(dreq_credit),
    .srsp_valid(srsp_valid),
    .srsp_data(srsp_data),
    .srsp_credit(srsp_credit),
    .credit_release(credit_release),
    .issue(issue),
    .request_valid(request_valid),
    .request_data(request_data),
    .response_valid(response_valid),
    .response_data(response_data)
  );

  // BIST broadcast
  logic bist_start;
  logic bist_sel;
  logic collar_select;
  logic bist_valid;
  logic bist_write;
  logic bist_compare;
  logic bist_pattern;
  logic [7:0] bist_addr;
  logic bist_clear;
  logic bist_busy;
  logic bist_done;
  logic [11:0] bist_cycles;
  logic bist_fail_hreq;
  logic bist_fail_dreq;
  logic bist_fail_payload;

  hake_request_queue u_hreq_queue (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .push_valid(request_valid[0]),
    .push_data(request_data[0]),
    .stage_m_index(stage_m_index[0]),
    .stage_m_conflict(stage_m_conflict[0]),
    .stage_i_valid(stage_i_valid[0]),
    .stage_i_blocked(stage_i_blocked[0]),
    .stage_i_index(stage_i_index[0]),
    .stage_i_key(stage_i_key[0]),
    .stage_i_opcode(stage_i_opcode[0]),
    .stage_i_cache_id(stage_i_cache_id[0]),
    .stage_i_rtag(stage_i_rtag[0]),
    .stage_i_tag(stage_i_tag[0]),
    .stage_i_conflict(stage_i_conflict[0]),
    .issue(issue[0]),
    .bist_sel(collar_select),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_compare(bist_compare),
    .bist_pattern(bist_pattern),
    .bist_addr(bist_addr),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail_hreq)
  );

  hake_request_queue u_dreq_queue (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .push_valid(request_valid[1]),
    .push_data(request_data[1]),
    .stage_m_index(stage_m_index[1]),
    .stage_m_conflict(stage_m_conflict[1]),
    .stage_i_valid(stage_i_valid[1]),
    .stage_i_blocked(stage_i_blocked[1]),
    .stage_i_index(stage_i_index[1]),
    .stage_i_key(stage_i_key[1]),
    .stage_i_opcode(stage_i_opcode[1]),
    .stage_i_cache_id(stage_i_cache_id[1]),
    .stage_i_rtag(stage_i_rtag[1]),
    .stage_i_tag(stage_i_tag[1]),
    .stage_i_conflict(stage_i_conflict[1]),
    .issue(issue[1]),
    .bist_sel(collar_select),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_compare(bist_compare),
    .bist_pattern(bist_pattern),
    .bist_addr(bist_addr),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail_dreq)
  );

  // Slice completions and returns
  logic [SLICES-1:0] cpl_valid;
  logic [SLICES-1:0][4:0] cpl_mid;
  logic [SLICES-1:0][9:0] cpl_rtag;
  logic [SLICES-1:0] cpl_src;
  logic [SLICES-1:0][3:0] cpl_cache_id;
  logic [SLICES-1:0] cpl_hit;
  logic [SLICES-1:0][15:0] cpl_holders;
  logic [SLICES-1:0] cpl_inv;
  logic [SLICES-1:0] cpl_rsp_due;
  logic [SLICES-1:0] cpl_ecc_err;
  logic [SLICES-1:0] cpl_ecc_fix;
  logic [SLICES-1:0] cpl_victim;
  logic [SLICES-1:0] cpl_next;
  logic [SLICES-1:0] cpl_next_victim;
  logic [SLICES-1:0][35:0] cpl_victim_tag;
  logic [SLICES-1:0][15:0] cpl_victim_holders;
  logic [SLICES-1:0] cpl_victim_excl;
  logic [SLICES-1:0] lk_credit;
  logic [SLICES-1:0] init_done;
  logic [SLICES-1:0] init_done_relay;
  logic [SLICES-1:0][WAYS-1:0] slice_bist_fail;

  // Match table
  logic alloc_ready;
  logic [4:0] alloc_mid;
  logic waiting_room;
  logic alloc;
  logic [9:0] alloc_index;
  logic [11:0] alloc_key;
  logic alloc_may_wait;
  logic rsp_unexpected;
  logic [SLICES-1:0] ecc_uncorrectable;
  logic [SLICES-1:0] ecc_corrected;
  logic [SLICES-1:0][9:0] ecc_index;
  logic [SLICES-1:0] victim_valid;
  logic [SLICES-1:0][4:0] victim_mid;
  logic [SLICES-1:0][35:0] victim_tag;
  logic [SLICES-1:0][9:0] victim_index;
  logic [SLICES-1:0][15:0] victim_holders;
  logic [SLICES-1:0] victim_excl;

  hake_match_table u_match (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .stage_m_index(stage_m_index),
    .stage_m_conflict(stage_m_conflict),
    .stage_i_index(stage_i_index),
    .stage_i_key(stage_i_key),
    .stage_i_conflict(stage_i_conflict),
    .alloc_ready(alloc_ready),
    .alloc_mid(alloc_mid),
    .waiting_room(waiting_room),
    .alloc(alloc),
    .alloc_index(alloc_index),
    .alloc_key(alloc_key),
    .alloc_may_wait(alloc_may_wait),
    .cpl_valid(cpl_valid),
    .cpl_mid(cpl_mid),
    .cpl_holders(cpl_holders),
    .cpl_rsp_due(cpl_rsp_due),
    .cpl_ecc_err(cpl_ecc_err),
    .cpl_ecc_fix(cpl_ecc_fix),
    .cpl_victim(cpl_victim),
    .cpl_victim_tag(cpl_victim_tag),
    .cpl_victim_holders(cpl_victim_holders),
    .cpl_victim_excl(cpl_victim_excl),
    .response_valid(response_valid),
    .response_data(response_data),
    .rsp_unexpected(rsp_unexpected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .ecc_corrected(ecc_corrected),
    .ecc_index(ecc_index),
    .victim_valid(victim_valid),
    .victim_mid(victim_mid),
    .victim_tag(victim_tag),
    .victim_index(victim_index),
    .victim_holders(victim_holders),
    .victim_excl(victim_excl)
  );

  // Arbiter and issue register
  logic res_sent;
  logic [SLICES-1:0] lk_valid;
  logic [3:0] lk_opcode;
  logic [3:0] lk_cache_id;
  logic [9:0] lk_rtag;
  logic lk_src;
  logic [7:0] lk_set;
  logic [35:0] lk_tag;
  logic [4:0] lk_mid;

  hake_arbiter u_arbiter (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .stage_m_index(stage_m_index),
    .stage_i_valid(stage_i_valid),
    .stage_i_blocked(stage_i_blocked),
    .stage_i_index(stage_i_index),
    .stage_i_opcode(stage_i_opcode),
    .stage_i_cache_id(stage_i_cache_id),
    .stage_i_rtag(stage_i_rtag),
    .stage_i_tag(stage_i_tag),
    .issue(issue),
    .alloc_ready(alloc_ready),
    .alloc_mid(alloc_mid),
    .waiting_room(waiting_room),
    .alloc(alloc),
    .alloc_index(alloc_index),
    .alloc_key(alloc_key),
    .alloc_may_wait(alloc_may_wait),
    .lk_credit(lk_credit),
    .res_sent(res_sent),
    .lk_valid(lk_valid),
    .lk_opcode(lk_opcode),
    .lk_cache_id(lk_cache_id),
    .lk_rtag(lk_rtag),
    .lk_src(lk_src),
    .lk_set(lk_set),
    .lk_tag(lk_tag),
    .lk_mid(lk_mid)
  );

  // Snoop builder
  logic snp_build_valid;
  logic [67:0] snp_build_data;
  logic snp_build_credit;

  hake_snoop_builder u_snoop (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .victim_valid(victim_valid),
    .victim_mid(victim_mid),
    .victim_tag(victim_tag),
    .victim_index(victim_index),
    .victim_holders(victim_holders),
    .victim_excl(victim_excl),
    .snp_build_valid(snp_build_valid),
    .snp_build_data(snp_build_data),
    .snp_build_credit(snp_build_credit),
    .bist_sel(collar_select),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_compare(bist_compare),
    .bist_pattern(bist_pattern),
    .bist_addr(bist_addr),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail_payload)
  );

  // Slices
  hake_slice u_slice_0 (
    .clk(core_clk),
    .rst_n(slice_rst_n[0]),
    .lk_valid(lk_valid[0]),
    .lk_opcode(lk_opcode),
    .lk_cache_id(lk_cache_id),
    .lk_rtag(lk_rtag),
    .lk_src(lk_src),
    .lk_set(lk_set),
    .lk_tag(lk_tag),
    .lk_mid(lk_mid),
    .bist_en(collar_select),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_compare(bist_compare),
    .bist_pattern(bist_pattern),
    .bist_addr(bist_addr),
    .bist_clear(bist_clear),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + 0 +: 4]),
    .cpl_valid(cpl_valid[0]),
    .cpl_mid(cpl_mid[0]),
    .cpl_rtag(cpl_rtag[0]),
    .cpl_src(cpl_src[0]),
    .cpl_cache_id(cpl_cache_id[0]),
    .cpl_hit(cpl_hit[0]),
    .cpl_holders(cpl_holders[0]),
    .cpl_inv(cpl_inv[0]),
    .cpl_rsp_due(cpl_rsp_due[0]),
    .cpl_ecc_err(cpl_ecc_err[0]),
    .cpl_ecc_fix(cpl_ecc_fix[0]),
    .cpl_victim(cpl_victim[0]),
    .cpl_victim_tag(cpl_victim_tag[0]),
    .cpl_victim_holders(cpl_victim_holders[0]),
    .cpl_victim_excl(cpl_victim_excl[0]),
    .cpl_next(cpl_next[0]),
    .cpl_next_victim(cpl_next_victim[0]),
    .lk_credit(lk_credit[0]),
    .init_done(init_done[0]),
    .bist_fail(slice_bist_fail[0]),
    .scan_out(scan_out[TOP_CHAINS + 0 +: 4])
  );

  hake_slice u_slice_1 (
    .clk(core_clk),
    .rst_n(slice_rst_n[1]),
    .lk_valid(lk_valid[1]),
    .lk_opcode(lk_opcode),
    .lk_cache_id(lk_cache_id),
    .lk_rtag(lk_rtag),
    .lk_src(lk_src),
    .lk_set(lk_set),
    .lk_tag(lk_tag),
    .lk_mid(lk_mid),
    .bist_en(collar_select),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_compare(bist_compare),
    .bist_pattern(bist_pattern),
    .bist_addr(bist_addr),
    .bist_clear(bist_clear),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + 4 +: 4]),
    .cpl_valid(cpl_valid[1]),
    .cpl_mid(cpl_mid[1]),
    .cpl_rtag(cpl_rtag[1]),
    .cpl_src(cpl_src[1]),
    .cpl_cache_id(cpl_cache_id[1]),
    .cpl_hit(cpl_hit[1]),
    .cpl_holders(cpl_holders[1]),
    .cpl_inv(cpl_inv[1]),
    .cpl_rsp_due(cpl_rsp_due[1]),
    .cpl_ecc_err(cpl_ecc_err[1]),
    .cpl_ecc_fix(cpl_ecc_fix[1]),
    .cpl_victim(cpl_victim[1]),
    .cpl_victim_tag(cpl_victim_tag[1]),
    .cpl_victim_holders(cpl_victim_holders[1]),
    .cpl_victim_excl(cpl_victim_excl[1]),
    .cpl_next(cpl_next[1]),
    .cpl_next_victim(cpl_next_victim[1]),
    .lk_credit(lk_credit[1]),
    .init_done(init_done[1]),
    .bist_fail(slice_bist_fail[1]),
    .scan_out(scan_out[TOP_CHAINS + 4 +: 4])
  );

  hake_slice u_slice_2 (
    .clk(core_clk),
    .rst_n(slice_rst_n[2]),
    .lk_valid(lk_valid[2]),
    .lk_opcode(lk_opcode),
    .lk_cache_id(lk_cache_id),
    .lk_rtag(lk_rtag),
    .lk_src(lk_src),
    .lk_set(lk_set),
    .lk_tag(lk_tag),
    .lk_mid(lk_mid),
    .bist_en(collar_select),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_compare(bist_compare),
    .bist_pattern(bist_pattern),
    .bist_addr(bist_addr),
    .bist_clear(bist_clear),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + 8 +: 4]),
    .cpl_valid(cpl_valid[2]),
    .cpl_mid(cpl_mid[2]),
    .cpl_rtag(cpl_rtag[2]),
    .cpl_src(cpl_src[2]),
    .cpl_cache_id(cpl_cache_id[2]),
    .cpl_hit(cpl_hit[2]),
    .cpl_holders(cpl_holders[2]),
    .cpl_inv(cpl_inv[2]),
    .cpl_rsp_due(cpl_rsp_due[2]),
    .cpl_ecc_err(cpl_ecc_err[2]),
    .cpl_ecc_fix(cpl_ecc_fix[2]),
    .cpl_victim(cpl_victim[2]),
    .cpl_victim_tag(cpl_victim_tag[2]),
    .cpl_victim_holders(cpl_victim_holders[2]),
    .cpl_victim_excl(cpl_victim_excl[2]),
    .cpl_next(cpl_next[2]),
    .cpl_next_victim(cpl_next_victim[2]),
    .lk_credit(lk_credit[2]),
    .init_done(init_done[2]),
    .bist_fail(slice_bist_fail[2]),
    .scan_out(scan_out[TOP_CHAINS + 8 +: 4])
  );

  hake_slice u_slice_3 (
    .clk(core_clk),
    .rst_n(slice_rst_n[3]),
    .lk_valid(lk_valid[3]),
    .lk_opcode(lk_opcode),
    .lk_cache_id(lk_cache_id),
    .lk_rtag(lk_rtag),
    .lk_src(lk_src),
    .lk_set(lk_set),
    .lk_tag(lk_tag),
    .lk_mid(lk_mid),
    .bist_en(collar_select),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_compare(bist_compare),
    .bist_pattern(bist_pattern),
    .bist_addr(bist_addr),
    .bist_clear(bist_clear),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + 12 +: 4]),
    .cpl_valid(cpl_valid[3]),
    .cpl_mid(cpl_mid[3]),
    .cpl_rtag(cpl_rtag[3]),
    .cpl_src(cpl_src[3]),
    .cpl_cache_id(cpl_cache_id[3]),
    .cpl_hit(cpl_hit[3]),
    .cpl_holders(cpl_holders[3]),
    .cpl_inv(cpl_inv[3]),
    .cpl_rsp_due(cpl_rsp_due[3]),
    .cpl_ecc_err(cpl_ecc_err[3]),
    .cpl_ecc_fix(cpl_ecc_fix[3]),
    .cpl_victim(cpl_victim[3]),
    .cpl_victim_tag(cpl_victim_tag[3]),
    .cpl_victim_holders(cpl_victim_holders[3]),
    .cpl_victim_excl(cpl_victim_excl[3]),
    .cpl_next(cpl_next[3]),
    .cpl_next_victim(cpl_next_victim[3]),
    .lk_credit(lk_credit[3]),
    .init_done(init_done[3]),
    .bist_fail(slice_bist_fail[3]),
    .scan_out(scan_out[TOP_CHAINS + 12 +: 4])
  );

  // East strip
  logic [SLICES-1:0][39:0] cpl_result;
  logic res_credit_overflow;
  logic snp_credit_overflow;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_result
    assign cpl_result[slice] = {cpl_mid[slice], cpl_ecc_err[slice], cpl_rsp_due[slice], cpl_inv[slice], cpl_hit[slice], cpl_holders[slice], cpl_cache_id[slice], cpl_src[slice], cpl_rtag[slice]};
  end

  hake_east_strip u_east (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .cpl_next(cpl_next),
    .cpl_next_victim(cpl_next_victim),
    .cpl_result(cpl_result),
    .snp_build_valid(snp_build_valid),
    .snp_build_data(snp_build_data),
    .snp_build_credit(snp_build_credit),
    .res_sent(res_sent),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .snp_valid(snp_valid),
    .snp_data(snp_data),
    .snp_credit(snp_credit),
    .res_credit_overflow(res_credit_overflow),
    .snp_credit_overflow(snp_credit_overflow),
    .init_done(init_done),
    .init_done_relay(init_done_relay)
  );

  // BIST controller
  hake_bist_ctrl u_bist (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .start(bist_start),
    .init_done(init_done_relay),
    .bist_sel(bist_sel),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_compare(bist_compare),
    .bist_pattern(bist_pattern),
    .bist_addr(bist_addr),
    .bist_clear(bist_clear),
    .busy(bist_busy),
    .done(bist_done),
    .cycles(bist_cycles)
  );

  assign collar_select = bist_sel;

  // Registers, core side
  logic core_active;
  logic core_active_seen;
  logic enable_request;
  logic start_request;
  logic clear_ecc_request;
  logic clear_proto_request;
  logic request_ack;
  logic request_accept;
  logic status_toggle;
  logic status_echo;
  logic [4:0] hold_status;
  logic [4*WAYS-1:0] hold_slice_fail;
  logic [2:0] hold_top_fail;
  logic [11:0] hold_cycles;
  logic [26:0] hold_ecc_log;
  logic [2:0] hold_proto_err;

  hake_core_regs #(
    .WAYS(WAYS)
  ) u_core_regs (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .core_active(core_active),
    .core_active_seen(core_active_seen),
    .enable_request(enable_request),
    .start_request(start_request),
    .clear_ecc_request(clear_ecc_request),
    .clear_proto_request(clear_proto_request),
    .request_ack(request_ack),
    .request_accept(request_accept),
    .status_toggle(status_toggle),
    .status_echo(status_echo),
    .hold_status(hold_status),
    .hold_slice_fail(hold_slice_fail),
    .hold_top_fail(hold_top_fail),
    .hold_cycles(hold_cycles),
    .hold_ecc_log(hold_ecc_log),
    .hold_proto_err(hold_proto_err),
    .init_done(init_done_relay),
    .slice_bist_fail(slice_bist_fail),
    .bist_fail_hreq(bist_fail_hreq),
    .bist_fail_dreq(bist_fail_dreq),
    .bist_fail_payload(bist_fail_payload),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_cycles(bist_cycles),
    .bist_start(bist_start),
    .ecc_uncorrectable(ecc_uncorrectable),
    .ecc_corrected(ecc_corrected),
    .ecc_index(ecc_index),
    .rsp_unexpected(rsp_unexpected),
    .res_credit_overflow(res_credit_overflow),
    .snp_credit_overflow(snp_credit_overflow),
    .credit_release(credit_release)
  );

  // Registers, APB side
  hake_apb_regs #(
    .WAYS(WAYS)
  ) u_apb (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .core_active(core_active),
    .core_active_seen(core_active_seen),
    .enable_request(enable_request),
    .start_request(start_request),
    .clear_ecc_request(clear_ecc_request),
    .clear_proto_request(clear_proto_request),
    .request_ack(request_ack),
    .request_accept(request_accept),
    .status_toggle(status_toggle),
    .status_echo(status_echo),
    .hold_status(hold_status),
    .hold_slice_fail(hold_slice_fail),
    .hold_top_fail(hold_top_fail),
    .hold_cycles(hold_cycles),
    .hold_ecc_log(hold_ecc_log),
    .hold_proto_err(hold_proto_err)
  );

  // The top's own chains are stitched in the flow
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
