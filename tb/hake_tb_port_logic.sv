// CXL port logic on the east edge: takes results and snoops, returns credits
module hake_tb_port_logic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  input  logic [39:0] res_data,
  output logic        res_credit,
  input  logic        snp_valid,
  input  logic [67:0] snp_data,
  output logic        snp_credit
);

  import hake_tb_check::*;

  // Settings that the tests change
  int result_credits = 8;
  int snoop_credits = 8;
  int return_delay = 2;
  int first_credit_edge = 6;
  bit return_result_credits = 1'b1;
  bit return_snoop_credits = 1'b1;
  bit hold_results = 1'b0;
  bit hold_snoops = 1'b0;

  int edges_out_of_reset = 0;
  int result_ready = 0;
  int snoop_ready = 0;
  longint result_returns [$];
  longint snoop_returns [$];
  longint results_taken = 0;
  longint snoops_taken = 0;
  longint first_result_credit = -1;

  // Credits and transfers of each east channel, [0] results and [1] snoops. The block
  // registers a credit and then counts it, so a credit sent in cycle t carries a
  // transfer from cycle t+3 on. credits_sent holds the totals up to t-1, t-2 and t-3.
  longint credits_sent [2][3];
  longint transfers [2];

  initial begin
    res_credit = 1'b0;
    snp_credit = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_out_of_reset = 0;
      result_ready = 0;
      snoop_ready = 0;
      result_returns.delete();
      snoop_returns.delete();
      for (int channel = 0; channel < 2; channel++) begin
        credits_sent[channel] = '{0, 0, 0};
        transfers[channel] = 0;
      end
      res_credit <= 1'b0;
      snp_credit <= 1'b0;
    end else begin
      bit east_free;
      edges_out_of_reset++;

      // Both channels can send in this cycle
      east_free = credits_sent[0][2] > transfers[0] && credits_sent[1][2] > transfers[1];
      transfers[0] += longint'(res_valid);
      transfers[1] += longint'(snp_valid);
      for (int channel = 0; channel < 2; channel++) begin
        credits_sent[channel][2] = credits_sent[channel][1];
        credits_sent[channel][1] = credits_sent[channel][0];
      end
      credits_sent[0][0] += longint'(res_credit);
      credits_sent[1][0] += longint'(snp_credit);

      // Results ahead of snoops taken in the same cycle, so a GO always precedes a later snoop
      if (res_valid) begin
        results_taken++;
        if (return_result_credits) result_returns.push_back(cycle + longint'(return_delay));
        check_result(res_data, cycle);
      end
      if (snp_valid) begin
        snoops_taken++;
        if (return_snoop_credits) snoop_returns.push_back(cycle + longint'(return_delay));
        check_snoop(snp_data, cycle);
      end
      check_snoop_deadlines(cycle, east_free);

      // Initial credits from the earliest edge the interface allows
      if (edges_out_of_reset == first_credit_edge) begin
        result_ready += result_credits;
        snoop_ready += snoop_credits;
      end
      while (result_returns.size() > 0 && result_returns[0] <= cycle + 1) begin
        void'(result_returns.pop_front());
        result_ready++;
      end
      while (snoop_returns.size() > 0 && snoop_returns[0] <= cycle + 1) begin
        void'(snoop_returns.pop_front());
        snoop_ready++;
      end

      res_credit <= 1'b0;
      if (result_ready > 0 && !hold_results) begin
        res_credit <= 1'b1;
        result_ready--;
        if (first_result_credit < 0) first_result_credit = cycle + 1;
      end
      snp_credit <= 1'b0;
      if (snoop_ready > 0 && !hold_snoops) begin
        snp_credit <= 1'b1;
        snoop_ready--;
      end
    end
  end

  // Data buses stay 0 while their valid is low
  always @(posedge clk) begin
    if (rst_n && checking) begin
      if (!res_valid && res_data != '0) fail($sformatf("res_data %h while res_valid is low", res_data));
      if (!snp_valid && snp_data != '0) fail($sformatf("snp_data %h while snp_valid is low", snp_data));
    end
  end

  function automatic void reset_marks();
    first_result_credit = -1;
    results_taken = 0;
    snoops_taken = 0;
  endfunction

endmodule
