// Leading zero count of a 75-bit magnitude by a binary tree.
module dpd_fma_lzc (
  input  logic [74:0] value,
  output logic [6:0]  count,
  output logic        zero
);

  // Node n of level k covers 2**k bits. Its count is the number of leading zeros, and
  // a node that is all zero counts 2**k - 1.
  logic [7:0][127:0]      node_zero;
  logic [7:0][127:0][6:0] node_count;

  for (genvar bit_index = 0; bit_index < 128; bit_index++) begin : g_leaf
    if (bit_index >= 53) begin : g_value
      assign node_zero[0][bit_index] = ~value[bit_index-53];
    end else begin : g_pad
      assign node_zero[0][bit_index] = 1'b1;
    end
    assign node_count[0][bit_index] = 7'd0;
  end

  for (genvar level = 0; level < 7; level++) begin : g_level
    for (genvar node = 0; node < (64 >> level); node++) begin : g_node
      logic high_zero;

      assign high_zero = node_zero[level][2*node+1];
      assign node_zero[level+1][node] = high_zero & node_zero[level][2*node];
      assign node_count[level+1][node] = high_zero ? (node_count[level][2*node] | 7'(1 << level)) : node_count[level][2*node+1];
    end
    for (genvar node = (64 >> level); node < 128; node++) begin : g_unused
      assign node_zero[level+1][node] = 1'b1;
      assign node_count[level+1][node] = 7'd0;
    end
  end

  assign count = node_count[7][0];
  assign zero = node_zero[7][0];

endmodule
