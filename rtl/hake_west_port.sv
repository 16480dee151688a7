// West input registers and credit returns
module hake_west_port (
  input  logic              clk,
  input  logic              rst_n,

  // West edge
  input  logic              hreq_valid,
  input  logic [63:0]       hreq_data,
  output logic              hreq_credit,
  input  logic              dreq_valid,
  input  logic [63:0]       dreq_data,
  output logic              dreq_credit,
  input  logic              srsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       srsp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              srsp_credit,

  // Core side, [0] host queue, [1] device queue
  input  logic              credit_release,
  input  logic [1:0]        issue,
  output logic [1:0]        request_valid,
  output logic [1:0][63:0]  request_data,
  output logic              response_valid,
  output logic [9:0]        response_data
);

  localparam int REQUEST_CREDITS = 64;
  localparam int RESPONSE_CREDITS = 4;

  // Input registers. Reserved response bits 15:10 are not kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      response_valid <= 1'b0;
    end else begin
      request_valid <= {dreq_valid, hreq_valid};
      response_valid <= srsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_data <= {dreq_data, hreq_data};
    response_data <= srsp_data[9:0];
  end

  // Credits owed to each sender, starting with its initial credits and sent one
  // per cycle once the core releases them
  logic [6:0]               host_owed;
  logic [6:0]               device_owed;
  logic [2:0]               response_owed;
  logic                     host_send;
  logic                     device_send;
  logic                     response_send;
  logic [6:0]               host_left;
  logic [6:0]               device_left;

  assign host_send = credit_release & (host_owed != '0);
  assign device_send = credit_release & (device_owed != '0);
  assign response_send = credit_release & (response_owed != '0);

  // The late issue only picks the new count
  assign host_left = host_owed - 7'(host_send);
  assign device_left = device_owed - 7'(device_send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_owed <= 7'(REQUEST_CREDITS);
      device_owed <= 7'(REQUEST_CREDITS);
      response_owed <= 3'(RESPONSE_CREDITS);
      hreq_credit <= 1'b0;
      dreq_credit <= 1'b0;
      srsp_credit <= 1'b0;
    end else begin
      host_owed <= issue[0] ? host_left + 7'd1 : host_left;
      device_owed <= issue[1] ? device_left + 7'd1 : device_left;
      response_owed <= response_owed + 3'(response_valid) - 3'(response_send);
      hreq_credit <= host_send;
      dreq_credit <= device_send;
      srsp_credit <= response_send;
    end
  end

endmodule
