// APB3 master of the testbench, driving on the falling edge of pclk
module hake_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import hake_tb_check::*;

  localparam int WAIT_LIMIT = 2000;

  int reset_edges = 0;
  bit reset_seen = 1'b0;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  end

  // One access; with now set, the caller is at a falling edge and the setup phase starts at once
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, input bit now, input bit abort_on_reset,
                        output logic [31:0] read_data, output bit error, output bit completed);
    int waited;
    if (!now) @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : '0;
    @(negedge pclk);
    penable = 1'b1;
    completed = 1'b0;
    error = 1'b0;
    read_data = '0;
    waited = 0;
    while (!completed && waited < WAIT_LIMIT) begin
      @(posedge pclk);
      if (abort_on_reset && !presetn) break;
      if (pready) begin
        completed = 1'b1;
        read_data = prdata;
        error = pslverr;
      end
      waited++;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  // Outputs in reset, and prdata outside a read's last cycle
  always @(posedge pclk) begin
    if (!presetn) begin
      reset_edges++;
      if (reset_edges >= 5) begin
        reset_seen = 1'b1;
        if (pready || pslverr || prdata != '0) fail($sformatf("APB outputs not idle in reset: pready %0d pslverr %0d prdata %h", pready, pslverr, prdata));
      end
    end else begin
      reset_edges = 0;
      if (reset_seen && !(psel && penable && pready && !pwrite) && prdata != '0) begin
        fail($sformatf("prdata %h outside the last cycle of a read", prdata));
      end
    end
  end

endmodule
