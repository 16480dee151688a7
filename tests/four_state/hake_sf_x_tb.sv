// Four-state run of hake_sf: no control output unknown once reset has acted
`timescale 1ns/1ps
module hake_sf_x_tb;

  localparam realtime CORE_HALF = 0.588;
  localparam realtime APB_HALF = 5.0;
  localparam realtime SCAN_HALF = 5.0;
  localparam realtime RESET_TIME = 200.0;
  // Ten APB periods: both synchronizers and every register behind them have seen reset by then
  localparam realtime CHECK_FROM = 100.0;
  localparam int IDLE_CYCLES = 400;
  localparam int DRAIN_CYCLES = 400;
  localparam int EAST_CREDITS = 8;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hreq_valid = 1'b0;
  logic [63:0] hreq_data = '0;
  logic hreq_credit;
  logic dreq_valid = 1'b0;
  logic [63:0] dreq_data = '0;
  logic dreq_credit;
  logic srsp_valid = 1'b0;
  logic [15:0] srsp_data = '0;
  logic srsp_credit;
  logic res_valid;
  logic [39:0] res_data;
  logic res_credit = 1'b0;
  logic snp_valid;
  logic [67:0] snp_data;
  logic snp_credit = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [hake_pkg::ALL_CHAINS-1:0] scan_in = '0;
  logic [hake_pkg::ALL_CHAINS-1:0] scan_out;

  hake_sf dut (.*);

  always #(CORE_HALF) clk = ~clk;
  always #(APB_HALF) pclk = ~pclk;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  // Unknown control outputs, sampled on the falling edge of their clock
  int samples = 0;
  int unknown = 0;
  bit checking = 1'b0;

  task automatic sample(input string name, input bit is_unknown, input string value);
    samples++;
    if (is_unknown) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) $display("unknown %s = %s at %0t", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample("hreq_credit", $isunknown(hreq_credit), $sformatf("%b", hreq_credit));
      sample("dreq_credit", $isunknown(dreq_credit), $sformatf("%b", dreq_credit));
      sample("srsp_credit", $isunknown(srsp_credit), $sformatf("%b", srsp_credit));
      sample("res_valid", $isunknown(res_valid), $sformatf("%b", res_valid));
      sample("snp_valid", $isunknown(snp_valid), $sformatf("%b", snp_valid));
      sample("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample("pready", $isunknown(pready), $sformatf("%b", pready));
      sample("pslverr", $isunknown(pslverr), $sformatf("%b", pslverr));
    end
  end

  // Port logic: east credits from the 10th edge after reset, one back two cycles after each transfer
  int results = 0;
  int snoops = 0;
  logic [1:0] res_returns = '0;
  logic [1:0] snp_returns = '0;

  always @(negedge clk) begin
    if (rst_n && res_valid === 1'b1) results++;
    if (rst_n && snp_valid === 1'b1) snoops++;
    res_returns <= {res_returns[0], rst_n && res_valid === 1'b1};
    snp_returns <= {snp_returns[0], rst_n && snp_valid === 1'b1};
  end

  initial begin
    wait (rst_n);
    repeat (10) @(negedge clk);
    repeat (EAST_CREDITS) begin
      res_credit = 1'b1;
      snp_credit = 1'b1;
      @(negedge clk);
    end
    res_credit = 1'b0;
    snp_credit = 1'b0;
    forever begin
      res_credit = res_returns[1];
      snp_credit = snp_returns[1];
      @(negedge clk);
    end
  end

  // Snoop responses owed by results with rsp_due, one per named holder
  int responses_owed = 0;
  logic [15:0] response_queue [$];

  always @(negedge clk) begin
    if (rst_n && res_valid === 1'b1 && res_data[33]) begin
      for (int device = 0; device < 16; device++) begin
        if (res_data[15 + device]) begin
          response_queue.push_back({6'd0, 1'b0, 4'(device), res_data[39:35]});
          responses_owed++;
        end
      end
    end
  end

  // Credits held by the senders
  int host_credits = 0;
  int device_credits = 0;
  int response_credits = 0;

  always @(negedge clk) begin
    if (hreq_credit === 1'b1) host_credits++;
    if (dreq_credit === 1'b1) device_credits++;
    if (srsp_credit === 1'b1) response_credits++;
  end

  // APB write, driven on the falling edge
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  // One request on hreq or dreq once a credit is held
  int requests = 0;

  task automatic request(input bit device, input logic [3:0] opcode, input logic [3:0] cache_id, input logic [45:0] line);
    @(negedge clk);
    while ((device ? device_credits : host_credits) == 0) @(negedge clk);
    if (device) begin
      device_credits--;
      dreq_valid = 1'b1;
      dreq_data = {opcode, cache_id, 10'(requests), line};
    end else begin
      host_credits--;
      hreq_valid = 1'b1;
      hreq_data = {opcode, cache_id, 10'(requests), line};
    end
    requests++;
    @(negedge clk);
    hreq_valid = 1'b0;
    hreq_data = '0;
    dreq_valid = 1'b0;
    dreq_data = '0;
  endtask

  initial begin
    int waited;

    $timeformat(-9, 3, " ns", 0);
    #(CHECK_FROM);
    checking = 1'b1;
    #(RESET_TIME - CHECK_FROM);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Idle, through the initialization sweep
    repeat (IDLE_CYCLES) @(negedge clk);

    // Enable, then a few requests: allocations, a shared hit, an owned read of a shared line, lookups and an evict
    apb_write(12'h004, 32'h1);
    request(1'b1, 4'd0, 4'd1, 46'h0000_1234_5670);
    request(1'b1, 4'd0, 4'd2, 46'h0000_1234_5670);
    request(1'b1, 4'd1, 4'd3, 46'h0002_0000_0040);
    request(1'b0, 4'd8, 4'd0, 46'h0000_1234_5670);
    request(1'b1, 4'd1, 4'd4, 46'h0000_1234_5670);
    request(1'b0, 4'd9, 4'd0, 46'h0003_7777_0001);
    request(1'b1, 4'd2, 4'd3, 46'h0002_0000_0040);
    request(1'b1, 4'd0, 4'd5, 46'h0001_5555_aaaa);

    // Responses for the holders that the results named
    waited = 0;
    while (waited < DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
      srsp_valid = 1'b0;
      srsp_data = '0;
      if (response_queue.size() > 0 && response_credits > 0) begin
        response_credits--;
        srsp_valid = 1'b1;
        srsp_data = response_queue.pop_front();
      end
    end
    srsp_valid = 1'b0;
    srsp_data = '0;

    if (samples == 0 || unknown > 0 || results != requests) begin
      $display("FOUR-STATE FAIL: %0d unknown of %0d samples, %0d requests, %0d results, %0d snoops, %0d responses",
        unknown, samples, requests, results, snoops, responses_owed);
    end else begin
      $display("FOUR-STATE PASS: %0d samples, %0d requests, %0d results, %0d snoops, %0d responses",
        samples, requests, results, snoops, responses_owed);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $display("FOUR-STATE FAIL: watchdog at %0t", $realtime);
    $finish;
  end

endmodule
