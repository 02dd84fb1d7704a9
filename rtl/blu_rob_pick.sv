// Lowest set bit of a request vector, found by a balanced tree.
module blu_rob_pick #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] request,
  output logic             found,
  output logic [5:0]       index
);

  // Each level pairs the nodes of the one below, the left one winning. Node n
  // of a level overwrites entry n only after nodes 2n and 2n + 1 are read.
  logic       node_found [64];
  logic [5:0] node_index [64];

  always_comb begin
    for (int leaf = 0; leaf < 64; leaf++) begin
      node_found[leaf] = (leaf < WIDTH) ? request[leaf] : 1'b0;
      node_index[leaf] = 6'd0;
    end
    for (int level = 1; level < 7; level++) begin
      for (int node = 0; node < 32; node++) begin
        if (node < (64 >> level)) begin
          node_index[node] = node_found[2*node] ? node_index[2*node] : (node_index[2*node+1] | 6'(1 << (level - 1)));
          node_found[node] = node_found[2*node] | node_found[2*node+1];
        end
      end
    end
  end

  assign found = node_found[0];
  assign index = node_index[0];

endmodule
