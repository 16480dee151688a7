// Home-agent side of the west edge: request senders and the snoop-response sender
module hake_tb_home_agent (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hreq_valid,
  output logic [63:0] hreq_data,
  input  logic        hreq_credit,
  output logic        dreq_valid,
  output logic [63:0] dreq_data,
  input  logic        dreq_credit,
  output logic        srsp_valid,
  output logic [15:0] srsp_data,
  input  logic        srsp_credit
);

  import hake_tb_check::*;

  int host_credits = 0;
  int device_credits = 0;
  int response_credits = 0;
  bit credits_allowed = 1'b0;
  bit hold_requests = 1'b0;
  longint first_credit = -1;
  longint first_send = -1;

  // Cycles of dreq credits, which follow each device-queue issue by a fixed delay once
  // the initial credits have been returned
  bit record_credits = 1'b0;
  longint device_credit_cycles [$];

  initial begin
    hreq_valid = 1'b0;
    hreq_data = '0;
    dreq_valid = 1'b0;
    dreq_data = '0;
    srsp_valid = 1'b0;
    srsp_data = '0;
  end

  // Credits are only expected once the block is enabled and no BIST runs
  always @(posedge clk) begin
    if (rst_n && checking && !credits_allowed && (hreq_credit || dreq_credit || srsp_credit)) begin
      fail("west credit returned while the block is not enabled or BIST runs");
    end
  end

  // Request channels
  always @(posedge clk) begin
    logic [63:0] word;
    int host_now;
    int device_now;
    if (!rst_n) begin
      host_credits <= 0;
      device_credits <= 0;
      hreq_valid <= 1'b0;
      hreq_data <= '0;
      dreq_valid <= 1'b0;
      dreq_data <= '0;
    end else begin
      host_now = host_credits + int'(hreq_credit);
      device_now = device_credits + int'(dreq_credit);
      if (hreq_credit && first_credit < 0) first_credit = cycle;
      if (dreq_credit && record_credits) device_credit_cycles.push_back(cycle);

      hreq_valid <= 1'b0;
      hreq_data <= '0;
      if (!hold_requests && host_now > 0 && next_request(1'b0, word)) begin
        hreq_valid <= 1'b1;
        hreq_data <= word;
        host_now--;
        if (first_send < 0) first_send = cycle + 1;
      end

      dreq_valid <= 1'b0;
      dreq_data <= '0;
      if (!hold_requests && device_now > 0 && next_request(1'b1, word)) begin
        dreq_valid <= 1'b1;
        dreq_data <= word;
        device_now--;
      end

      host_credits <= host_now;
      device_credits <= device_now;
    end
  end

  // Snoop responses, one per cycle while a credit is held
  always @(posedge clk) begin
    logic [15:0] word;
    int credits_now;
    if (!rst_n) begin
      response_credits <= 0;
      srsp_valid <= 1'b0;
      srsp_data <= '0;
    end else begin
      credits_now = response_credits + int'(srsp_credit);

      srsp_valid <= 1'b0;
      srsp_data <= '0;
      if (credits_now > 0 && next_response(cycle + 1, word)) begin
        srsp_valid <= 1'b1;
        srsp_data <= word;
        credits_now--;
      end
      response_credits <= credits_now;
    end
  end

  function automatic void reset_marks();
    first_credit = -1;
    first_send = -1;
  endfunction

endmodule
