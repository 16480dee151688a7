// Victim choice among the occupied ways of a set. The ways with the fewest holders are
// found by comparing every pair of holder counts at once. Among them we take the first at
// or after the rotating pointer, wrapping to the lowest, and the pointer moves to the way
// after each victim. The pointer is kept as a mask of the ways after the last victim.
module hake_victim_choice #(
  parameter int WAYS = 8
) (
  input  logic            clk,
  input  logic            init_done,
  input  logic            advance,
  input  logic [WAYS-1:0] candidates,
  input  logic [4:0]      holders [WAYS],
  output logic [WAYS-1:0] victim
);

  logic [WAYS-1:0] fewer [WAYS];
  logic [WAYS-1:0] fewest;
  logic [WAYS-1:1] pointer_mask;
  logic [WAYS-1:1] next_pointer_mask;
  logic [WAYS-1:0] after_pointer;
  logic [WAYS-1:0] first_after_pointer;
  logic [WAYS-1:0] first_fewest;

  // Fewest holders
  for (genvar way = 0; way < WAYS; way++) begin : g_fewest
    for (genvar other = 0; other < WAYS; other++) begin : g_other
      assign fewer[way][other] = candidates[other] && holders[other] < holders[way];
    end
    assign fewest[way] = candidates[way] && !(|fewer[way]);
  end

  // Rotating tie-break
  assign after_pointer = fewest & {pointer_mask, 1'b0};

  hake_slice_first #(
    .WIDTH(WAYS)
  ) u_first_after_pointer (
    .bits(after_pointer),
    .first(first_after_pointer)
  );

  hake_slice_first #(
    .WIDTH(WAYS)
  ) u_first_fewest (
    .bits(fewest),
    .first(first_fewest)
  );

  assign victim = |after_pointer ? first_after_pointer : first_fewest;

  // Pointer
  // The ways below the victim are those below the lowest bit of the vector it was picked
  // from, which keeps the pick itself off this path.
  for (genvar way = 1; way < WAYS; way++) begin : g_next_pointer
    assign next_pointer_mask[way] = |after_pointer ? |after_pointer[way-1:0] : |fewest[way-1:0];
  end

  // The clear also covers reset, because init_done is low from reset until the sweep ends.
  always_ff @(posedge clk) begin
    if (!init_done) begin
      pointer_mask <= '0;
    end else if (advance) begin
      pointer_mask <= next_pointer_mask;
    end
  end

endmodule
