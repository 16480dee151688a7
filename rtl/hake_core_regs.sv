// Core side of the register block.
// Control requests arrive from the APB domain as levels, one per kind, and are
// answered by a held acknowledge that carries the accept or reject decision.
// The block keeps the enabled state, the error logs and the credit release,
// and offers a held copy of everything that APB reads, reloaded each time the
// APB domain has echoed the previous one.
module hake_core_regs #(
  parameter int WAYS = hake_pkg::WAYS
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Core state as seen by the APB domain
  output logic                       core_active,
  input  logic                       core_active_seen,

  // Requests from the APB domain
  input  logic                       enable_request,
  input  logic                       start_request,
  input  logic                       clear_ecc_request,
  input  logic                       clear_proto_request,
  output logic                       request_ack,
  output logic                       request_accept,

  // Held copy for the APB domain
  output logic                       status_toggle,
  input  logic                       status_echo,
  output logic [4:0]                 hold_status,
  output logic [4*WAYS-1:0]          hold_slice_fail,
  output logic [2:0]                 hold_top_fail,
  output logic [11:0]                hold_cycles,
  output logic [26:0]                hold_ecc_log,
  output logic [2:0]                 hold_proto_err,

  // Slices and BIST
  input  logic [3:0]                 init_done,
  input  logic [3:0][WAYS-1:0]       slice_bist_fail,
  input  logic                       bist_fail_hreq,
  input  logic                       bist_fail_dreq,
  input  logic                       bist_fail_payload,
  input  logic                       bist_busy,
  input  logic                       bist_done,
  input  logic [11:0]                bist_cycles,
  output logic                       bist_start,

  // Errors
  input  logic [3:0]                 ecc_uncorrectable,
  input  logic [3:0]                 ecc_corrected,
  input  logic [3:0][9:0]            ecc_index,
  input  logic                       rsp_unexpected,
  input  logic                       res_credit_overflow,
  input  logic                       snp_credit_overflow,

  // Request path
  output logic                       credit_release
);

  // Request synchronizers. They have no reset, so a level left high by the
  // APB side across a core reset is seen on the first cycle after it.
  logic enable_seen;
  logic start_seen;
  logic clear_ecc_seen;
  logic clear_proto_seen;

  hake_sync u_enable_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(enable_request),
    .sync_out(enable_seen)
  );

  hake_sync u_start_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(start_request),
    .sync_out(start_seen)
  );

  hake_sync u_clear_ecc_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(clear_ecc_request),
    .sync_out(clear_ecc_seen)
  );

  hake_sync u_clear_proto_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(clear_proto_request),
    .sync_out(clear_proto_seen)
  );

  // Active state, read by the APB domain as STATUS.core_in_reset. After a
  // core reset it stays low until the APB domain has seen it low, so that a
  // reset of any length is seen there.
  logic active_echo;

  hake_sync u_active_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(core_active_seen),
    .sync_out(active_echo)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else if (!active_echo) begin
      core_active <= 1'b1;
    end
  end

  // Request decision. The acknowledge runs through a core reset, so that
  // every access that waits on the core is answered by the core, also while
  // the core is in reset. A request is refused while the core is in reset,
  // and after it until the request has been seen low once, since a level
  // raised before or during the reset belongs to an access that the reset
  // ended.
  logic request_seen;
  logic request_stale;
  logic request_new;
  logic request_allowed;
  logic enabled;

  assign request_seen = enable_seen || start_seen || clear_ecc_seen || clear_proto_seen;
  assign request_new = request_seen && !request_ack;
  assign request_allowed = rst_n && !request_stale && !(start_seen && enabled) && !((start_seen || enable_seen) && bist_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_stale <= 1'b1;
    end else if (!request_seen) begin
      request_stale <= 1'b0;
    end
  end

  // No reset: at power-up the acknowledge falls once the APB domain's reset
  // has cleared the request levels.
  always_ff @(posedge clk) begin
    if (request_new) begin
      request_ack <= 1'b1;
      request_accept <= request_allowed;
    end else if (!request_seen) begin
      request_ack <= 1'b0;
    end
  end

  // Control actions
  logic clear_ecc;
  logic clear_proto;

  assign clear_ecc = request_new && clear_ecc_seen && request_allowed;
  assign clear_proto = request_new && clear_proto_seen && request_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      bist_start <= 1'b0;
      credit_release <= 1'b0;
    end else begin
      if (request_new && enable_seen && request_allowed) begin
        enabled <= 1'b1;
      end
      bist_start <= request_new && start_seen && request_allowed;
      credit_release <= enabled && init_done == 4'hF && !bist_busy;
    end
  end

  // ECC log: counts saturate, the first uncorrectable index is kept
  logic [2:0] uncorrectable_events;
  logic [2:0] corrected_events;
  logic [9:0] first_index;

  always_comb begin
    uncorrectable_events = '0;
    corrected_events = '0;
    first_index = '0;
    for (int slice = 3; slice >= 0; slice--) begin
      uncorrectable_events = uncorrectable_events + 3'(ecc_uncorrectable[slice]);
      corrected_events = corrected_events + 3'(ecc_corrected[slice]);
      if (ecc_uncorrectable[slice]) begin
        first_index = ecc_index[slice];
      end
    end
  end

  logic [7:0] uncorrectable_count;
  logic [7:0] corrected_count;
  logic [9:0] error_index;
  logic error_index_valid;
  logic [8:0] uncorrectable_sum;
  logic [8:0] corrected_sum;
  logic keep_index;

  // Events in the cycle of a clear are counted after it
  assign uncorrectable_sum = (clear_ecc ? 9'd0 : 9'(uncorrectable_count)) + 9'(uncorrectable_events);
  assign corrected_sum = (clear_ecc ? 9'd0 : 9'(corrected_count)) + 9'(corrected_events);
  assign keep_index = error_index_valid && !clear_ecc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uncorrectable_count <= '0;
      corrected_count <= '0;
      error_index <= '0;
      error_index_valid <= 1'b0;
    end else begin
      uncorrectable_count <= uncorrectable_sum[8] ? 8'hFF : uncorrectable_sum[7:0];
      corrected_count <= corrected_sum[8] ? 8'hFF : corrected_sum[7:0];
      if (!keep_index) begin
        error_index <= first_index;
        error_index_valid <= ecc_uncorrectable != '0;
      end
    end
  end

  // Protocol errors
  logic [2:0] proto_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proto_err <= '0;
    end else begin
      proto_err <= (clear_proto ? 3'b000 : proto_err) | {snp_credit_overflow, res_credit_overflow, rsp_unexpected};
    end
  end

  // Held copy. The toggle is the inverted echo, so the copy is reloaded in
  // the cycle after each echo edge and stays put while the APB domain takes it.
  logic echo_seen;
  logic hold_load;
  logic bist_fail_any;

  hake_sync u_echo_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(status_echo),
    .sync_out(echo_seen)
  );

  assign hold_load = status_toggle == echo_seen;
  assign bist_fail_any = slice_bist_fail != '0 || bist_fail_hreq || bist_fail_dreq || bist_fail_payload;

  always_ff @(posedge clk) begin
    status_toggle <= !echo_seen;
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_status <= {bist_done && !bist_fail_any, bist_done, bist_busy, enabled, init_done == 4'hF};
      hold_slice_fail <= slice_bist_fail;
      hold_top_fail <= {bist_fail_payload, bist_fail_dreq, bist_fail_hreq};
      hold_cycles <= bist_cycles;
      hold_ecc_log <= {error_index_valid, error_index, corrected_count, uncorrectable_count};
      hold_proto_err <= proto_err;
    end
  end

endmodule
