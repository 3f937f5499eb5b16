`verilator_config

// the design's nets are traced, the cells' ports and internal wires are not
tracing_off -file "*/cells.v"
