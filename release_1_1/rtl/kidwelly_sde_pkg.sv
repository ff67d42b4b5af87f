package kidwelly_sde_pkg;

  localparam int DISPARITY_LEVELS = 64;
  localparam int MAX_COLUMNS = 960;
  localparam int COST_BITS = 14;
  localparam int FLUSH_CYCLES = 48;
  localparam int OUTSIDE_COST = 8;
  localparam logic [5:0] RING_NODE = 6'h15;

endpackage
