package smc_tree_pkg;

  // release 1.0's tree, built with SMC_TREE=first: every finer gate takes the ungated clock beside its unit gate
  localparam bit RegionGates = 1'b0;

endpackage
