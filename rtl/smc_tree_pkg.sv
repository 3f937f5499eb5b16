package smc_tree_pkg;

  // release 1.0's tree: every finer gate takes the ungated clock beside its unit gate
  localparam bit RegionGates = 1'b0;

  // the units choose the clock in each gate's port connection, since a net of their own would add a buffer cell at
  // elaboration that renumbers the cells and changes release 1.0's netlist

endpackage
