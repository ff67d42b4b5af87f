package kidwelly_sde_pkg;

  // one define chooses the block: KIDWELLY_SDE48 gives the 48-level block kidwelly_sde48 (revision major 2),
  // without it the 64-level block kidwelly_sde (revision major 1)
`ifdef KIDWELLY_SDE48
  localparam int DISPARITY_LEVELS = 48;
  localparam logic [7:0] REVISION = 8'h20;
`else
  localparam int DISPARITY_LEVELS = 64;
  localparam logic [7:0] REVISION = 8'h14;
`endif
  localparam int MAX_COLUMNS = 960;
  localparam int COST_BITS = 14;
  localparam int FLUSH_CYCLES = 48;
  localparam int OUTSIDE_COST = 8;
  localparam logic [5:0] RING_NODE = 6'h15;

endpackage
