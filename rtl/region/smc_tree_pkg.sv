package smc_tree_pkg;

  // region tree: every finer gate of a unit, and each SRAM port gate of a lane, is clocked by the unit gate
  localparam bit RegionGates = 1'b1;

endpackage
