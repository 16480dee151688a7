// APB side of the register block.
// Reads are served from a copy of the core's held registers, taken whenever
// the synchronized toggle from the core changes. Writes that the core decides
// raise one request level and wait for the core's acknowledge, and complete
// with pslverr on the core's reject. The core answers also while it is in
// reset, and refuses every request then.
module hake_apb_regs #(
  parameter int WAYS = hake_pkg::WAYS
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // APB slave
  input  logic [11:0]          paddr,
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  input  logic [31:0]          pwdata,
  output logic [31:0]          prdata,
  output logic                 pready,
  output logic                 pslverr,

  // Core state
  input  logic                 core_active,
  output logic                 core_active_seen,

  // Requests to the core
  output logic                 enable_request,
  output logic                 start_request,
  output logic                 clear_ecc_request,
  output logic                 clear_proto_request,
  input  logic                 request_ack,
  input  logic                 request_accept,

  // Held copy from the core
  input  logic                 status_toggle,
  output logic                 status_echo,
  input  logic [4:0]           hold_status,
  input  logic [4*WAYS-1:0]    hold_slice_fail,
  input  logic [2:0]           hold_top_fail,
  input  logic [11:0]          hold_cycles,
  input  logic [26:0]          hold_ecc_log,
  input  logic [2:0]           hold_proto_err
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BIST_FAIL_LO = 12'h010;
  localparam logic [11:0] ADDR_BIST_FAIL_HI = 12'h014;
  localparam logic [11:0] ADDR_BIST_FAIL_TOP = 12'h018;
  localparam logic [11:0] ADDR_BIST_CYCLES = 12'h01C;
  localparam logic [11:0] ADDR_ECC_LOG = 12'h020;
  localparam logic [11:0] ADDR_PROTO_ERR = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h48534601;

  // Synchronizers from the core. Like the core's own, they have no reset,
  // so the core's levels are known on the first cycle after an APB reset.
  logic ack_seen;
  logic core_running;
  logic toggle_seen;

  hake_sync u_ack_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(request_ack),
    .sync_out(ack_seen)
  );

  hake_sync u_active_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(core_active),
    .sync_out(core_running)
  );

  assign core_active_seen = core_running;

  hake_sync u_toggle_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(status_toggle),
    .sync_out(toggle_seen)
  );

  // Copy of the held registers. After an APB reset every access waits for
  // two copies, because the first one can be taken before the core has ever
  // loaded its held registers at power-up.
  logic copy_load;
  logic [1:0] copies;
  logic [4:0] copy_status;
  logic [4*WAYS-1:0] copy_slice_fail;
  logic [2:0] copy_top_fail;
  logic [11:0] copy_cycles;
  logic [26:0] copy_ecc_log;
  logic [2:0] copy_proto_err;

  assign copy_load = rst_n && toggle_seen != status_echo;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_echo <= 1'b0;
      copies <= '0;
    end else begin
      status_echo <= toggle_seen;
      if (copy_load && !copies[1]) begin
        copies <= copies + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_load) begin
      copy_status <= hold_status;
      copy_slice_fail <= hold_slice_fail;
      copy_top_fail <= hold_top_fail;
      copy_cycles <= hold_cycles;
      copy_ecc_log <= hold_ecc_log;
      copy_proto_err <= hold_proto_err;
    end
  end

  // Fail map of one slice, one bit per way
  function automatic logic [15:0] slice_fail(input logic [4*WAYS-1:0] fail, input int slice);
    logic [15:0] ways;
    ways = '0;
    ways[WAYS-1:0] = fail[slice*WAYS +: WAYS];
    return ways;
  endfunction

  // Register decode
  logic known;
  logic [31:0] read_value;
  logic enable_write;
  logic start_write;
  logic clear_ecc_write;
  logic clear_proto_write;
  logic to_core;

  always_comb begin
    known = 1'b1;
    read_value = '0;
    case (paddr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, copy_status[1]};
      ADDR_BIST_CTRL: read_value = '0;
      ADDR_STATUS: read_value = {26'd0, !core_running, copy_status};
      ADDR_BIST_FAIL_LO: read_value = {slice_fail(copy_slice_fail, 1), slice_fail(copy_slice_fail, 0)};
      ADDR_BIST_FAIL_HI: read_value = {slice_fail(copy_slice_fail, 3), slice_fail(copy_slice_fail, 2)};
      ADDR_BIST_FAIL_TOP: read_value = {29'd0, copy_top_fail};
      ADDR_BIST_CYCLES: read_value = {20'd0, copy_cycles};
      ADDR_ECC_LOG: read_value = {copy_ecc_log[26], 5'd0, copy_ecc_log[25:0]};
      ADDR_PROTO_ERR: read_value = {29'd0, copy_proto_err};
      default: known = 1'b0;
    endcase
  end

  assign enable_write = pwrite && paddr == ADDR_CTRL && pwdata[0];
  assign start_write = pwrite && paddr == ADDR_BIST_CTRL && pwdata[0];
  assign clear_ecc_write = pwrite && paddr == ADDR_ECC_LOG;
  assign clear_proto_write = pwrite && paddr == ADDR_PROTO_ERR;
  assign to_core = enable_write || start_write || clear_ecc_write || clear_proto_write;

  // Transfer. Every access takes at least one wait state, since pready,
  // pslverr and prdata come from registers.
  logic access;
  logic requesting;

  assign access = psel && penable && !pready && copies[1];
  assign requesting = enable_request || start_request || clear_ecc_request || clear_proto_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      enable_request <= 1'b0;
      start_request <= 1'b0;
      clear_ecc_request <= 1'b0;
      clear_proto_request <= 1'b0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      if (access && !to_core) begin
        pready <= 1'b1;
        pslverr <= !known;
        prdata <= pwrite ? '0 : read_value;
      end else if (access && requesting && ack_seen) begin
        pready <= 1'b1;
        pslverr <= !request_accept;
        enable_request <= 1'b0;
        start_request <= 1'b0;
        clear_ecc_request <= 1'b0;
        clear_proto_request <= 1'b0;
      end else if (access && !requesting && !ack_seen) begin
        enable_request <= enable_write;
        start_request <= start_write;
        clear_ecc_request <= clear_ecc_write;
        clear_proto_request <= clear_proto_write;
      end
    end
  end

endmodule
