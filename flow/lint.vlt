`verilator_config
// vendor cell declarations are black boxes
lint_off -file "*/yosys/ecp5/cells_bb.v"
// flops without reset carry initial values on purpose
lint_off -rule PROCASSINIT
lint_off -rule DECLFILENAME
// "abort" is a C++ word, not a Verilog one
lint_off -rule SYMRSVDWORD
// The QSPI answer and the clk_trk side of its handshake use the reset and
// CS_N both as asynchronous resets and as data on purpose.
lint_off -rule SYNCASYNCNET
// The multiplier's shift, cascade and sign outputs are unused, and its shift
// inputs are left open because no multiplier is chained.
lint_off -rule PINMISSING -file "*rtl/track/track_mult_block.v"

// The block RAM model compares string parameters of different lengths. It is
// a testbench model, linted only as the cell beside the synthesized RTL.
lint_off -rule WIDTHEXPAND -file "*tb/signoff/dp16kd.v"
