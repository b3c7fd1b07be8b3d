`verilator_config
// vendor cell declarations are black boxes
lint_off -file "*/yosys/ecp5/cells_bb.v"
// flops without reset carry initial values on purpose
lint_off -rule PROCASSINIT
lint_off -rule DECLFILENAME
