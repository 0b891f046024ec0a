`verilator_config

// The kit's cell models are not ours to lint
lint_off -file "*/asap7sc7p5t_*.v"

// The package also holds constants for the other units
lint_off -rule UNUSEDPARAM -file "*/rop_pkg.sv"
