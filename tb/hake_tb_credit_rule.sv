// Credit rule of one channel, checked from the port signals alone
module hake_tb_credit_rule #(
  parameter string CHANNEL = "",
  parameter int MAXIMUM = 1
) (
  input logic clk,
  input logic rst_n,
  input logic credit,
  input logic valid
);

  import hake_tb_check::*;

  int held = 0;
  bit allow_excess = 1'b0;

  // A transfer in a cycle needs a credit seen in an earlier cycle
  always @(posedge clk) begin
    int after;
    if (!rst_n) begin
      held = 0;
    end else begin
      after = held - int'(valid);
      transfer_with_credit : assert (!checking || after >= 0)
        else fail($sformatf("%s transfer without a credit", CHANNEL));
      if (after < 0) after = 0;
      after += int'(credit);
      credit_maximum : assert (!checking || allow_excess || after <= MAXIMUM)
        else fail($sformatf("%s credits held above %0d", CHANNEL, MAXIMUM));
      held = after;
    end
  end

endmodule
