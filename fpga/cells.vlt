`verilator_config

// ECP5 cell declarations have no bodies
lint_off -file "*/ecp5/cells_bb.v"
lint_off -file "*ecp5_io_cells.sv"
