package smc_tree_pkg;

  // region tree (plan, Clocks): every finer gate of a unit, and each SRAM port gate of a lane, is clocked by the
  // unit gate; rtl/first/ holds release 1.0's setting for the build with SMC_TREE=first
  localparam bit RegionGates = 1'b1;

  // the units choose the clock in each gate's port connection, since a net of their own would add a buffer cell at
  // elaboration that renumbers the cells and changes release 1.0's netlist

endpackage
