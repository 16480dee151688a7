// Number of holders in a presence vector, summed as a balanced tree
module hake_victim_popcount (
  input  logic [15:0] bits,
  output logic [4:0]  count
);

  assign count = ((({4'd0, bits[0]} + {4'd0, bits[1]}) + ({4'd0, bits[2]} + {4'd0, bits[3]}))
                + (({4'd0, bits[4]} + {4'd0, bits[5]}) + ({4'd0, bits[6]} + {4'd0, bits[7]})))
               + ((({4'd0, bits[8]} + {4'd0, bits[9]}) + ({4'd0, bits[10]} + {4'd0, bits[11]}))
                + (({4'd0, bits[12]} + {4'd0, bits[13]}) + ({4'd0, bits[14]} + {4'd0, bits[15]})));

endmodule
