// Merge tree of the sector's links: seven nodes in three levels, link 0 leftmost.
module tas_merge_tree
  import tas_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // LINKS
  input  logic [LINKS_PER_SECTOR-1:0] link_valid,
  input  logic [LINKS_PER_SECTOR-1:0] link_empty,
  input  logic [LINKS_PER_SECTOR*HIT_BITS-1:0] link_data,
  output logic [LINKS_PER_SECTOR-1:0] link_pop,

  // ROOT
  output logic root_valid,
  output logic root_empty,                       // no item below the root and no live link
  output logic [HIT_BITS-1:0] root_data,
  input  logic root_pop,

  // HEAP STATE
  output logic [2*LINKS_PER_SECTOR-1:1] heap_valid,
  output logic [2*LINKS_PER_SECTOR-1:1] heap_empty,
  output logic [2*LINKS_PER_SECTOR-1:1][HIT_BITS-1:0] heap_data
);

  // Heap order: node n has inputs 2n and 2n+1, node 1 is the root, and link k is leaf
  // LINKS_PER_SECTOR + k, so the lower links are always on side A.
  localparam int LEAVES = LINKS_PER_SECTOR;

  logic node_valid [1:2*LEAVES-1];
  logic node_empty [1:2*LEAVES-1];
  logic node_pop [1:2*LEAVES-1];
  logic [HIT_BITS-1:0] node_data [1:2*LEAVES-1];

  // LEAVES
  for (genvar k = 0; k < LEAVES; k++) begin : g_leaf
    assign node_valid[LEAVES+k] = link_valid[k];
    assign node_empty[LEAVES+k] = link_empty[k];
    assign node_data[LEAVES+k] = link_data[k*HIT_BITS +: HIT_BITS];
    assign link_pop[k] = node_pop[LEAVES+k];
  end

  // NODES
  for (genvar n = 1; n < LEAVES; n++) begin : g_node
    tas_merge_node u_node (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .a_valid(node_valid[2*n]),
      .a_empty(node_empty[2*n]),
      .a_data(node_data[2*n]),
      .a_pop(node_pop[2*n]),
      .b_valid(node_valid[2*n+1]),
      .b_empty(node_empty[2*n+1]),
      .b_data(node_data[2*n+1]),
      .b_pop(node_pop[2*n+1]),
      .out_valid(node_valid[n]),
      .out_empty(node_empty[n]),
      .out_data(node_data[n]),
      .out_pop(node_pop[n])
    );
  end

  // ROOT
  assign node_pop[1] = root_pop;
  assign root_valid = node_valid[1];
  assign root_empty = node_empty[1];
  assign root_data = node_data[1];

  // HEAP STATE
  for (genvar n = 1; n < 2 * LEAVES; n++) begin : g_heap
    assign heap_valid[n] = node_valid[n];
    assign heap_empty[n] = node_empty[n];
    assign heap_data[n] = node_data[n];
  end

endmodule
