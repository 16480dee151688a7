// Four-entry lookup queue at the slice's west edge
module hake_slice_queue
  import hake_slice_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    scan_en,
  input  logic    push,
  input  lookup_t lookup,
  input  logic    pop,
  output logic    head_valid,
  output lookup_t head
);

  localparam int ENTRIES = 4;

  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] pushed;
  logic [ENTRIES-1:0] popped;
  lookup_t            entries [ENTRIES];

`ifndef SYNTHESIS
  // Checks
  // Armed and kept from synthesis as in hake_slice
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Credits
  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      no_push_when_full : assert (!(push && occupied[write_pointer]));
    end
  end
`endif

  // Entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    lookup_t stored;

    hake_slice_register #(
      .WIDTH($bits(lookup_t))
    ) u_entry (
      .clk(clk),
      .load(pushed[entry]),
      .scan_en(scan_en),
      .d(lookup),
      .q(stored)
    );

    assign entries[entry] = stored;

    // No second lookup to a set that is already queued
    // Synthesis keeps the empty reset test, since the queue's cells are
    // numbered differently without it.
    always @(posedge clk) begin
      if (rst_n) begin
`ifndef SYNTHESIS
        if (checks_armed) begin
          one_lookup_per_set : assert (!(push && occupied[entry] && stored.set == lookup.set));
        end
`endif
      end
    end
  end

  assign head_valid = occupied[read_pointer];
  assign head = entries[read_pointer];

  // Pointers
  assign pushed = ENTRIES'(push) << write_pointer;
  assign popped = ENTRIES'(pop) << read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupied <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      occupied <= (occupied | pushed) & ~popped;
    end
  end

endmodule
