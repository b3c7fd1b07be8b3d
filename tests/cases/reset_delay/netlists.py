#!/usr/bin/env python3
"""Reset delay test netlists"""
import argparse
import copy
import json
import os

SYNCHRONIZER = "reset_ctrl.sram_reset.stages_TRELLIS_FF_Q_1"
COPIES = ["channel_%s.sram_reset_copies.copies_TRELLIS_FF_Q" % bank for bank in "ab"]


def flop(mode):
    return {"type": "TRELLIS_FF",
            "parameters": {"SD": "0 ", "SRMODE": mode, "REGSET": "SET", "LSRMUX": "LSR", "GSR": "DISABLED",
                           "CLKMUX": "CLK", "CEMUX": "1 "}}


def pin_register(mode):
    return {"type": "SIOLOGIC",
            "parameters": {"SRMODE": mode, "OUTREG.REGSET": "SET", "OUTREG.OUTREGMODE": "FF", "CEMUX": "CE",
                           "CEOMUX": "CEMUX", "LSRMUX": "LSR", "LSROMUX": "LSRMUX", "LSRIMUX": "0 ",
                           "CLKOMUX": "CLK", "CLKIMUX": "CLK", "GSR": "ENABLED", "MODE": "IREG_OREG"}}


def good_cells():
    cells = {"reset_n$tr_io": {"type": "TRELLIS_IO", "parameters": {"DIR": "INPUT"}},
             "reset_n_LUT4_C": {"type": "TRELLIS_COMB", "parameters": {"INITVAL": "0000111111111111"}},
             SYNCHRONIZER: flop("ASYNC")}
    for name in COPIES:
        cells[name] = flop("ASYNC")
    for bank in "ab":
        for name, stage in (("ce", 6), ("we", 5), ("oe", 7)):
            cells["sram_%s_%s_n$tr_io$IOL" % (bank, name)] = pin_register("ASYNC")
            cells["channel_%s.sram_ctrl.control_stages_TRELLIS_FF_Q_%d" % (bank, stage)] = flop("ASYNC")
    return cells


def variants():
    cells = good_cells()
    yield "netlist.json", cells

    # a reset copy that waits for a clock edge, as a TRELLIS_FF without an asynchronous reset
    bad = copy.deepcopy(cells)
    bad[COPIES[1]]["parameters"]["SRMODE"] = "LSR_OVER_CE"
    yield "sync_copy.json", bad

    # a pin register packed from OFS1P3JX, whose preset is synchronous
    bad = copy.deepcopy(cells)
    bad["sram_a_oe_n$tr_io$IOL"]["parameters"]["SRMODE"] = "LSR_OVER_CE"
    yield "sync_pin.json", bad

    # the synchronizer missing
    bad = copy.deepcopy(cells)
    del bad[SYNCHRONIZER]
    yield "no_cell.json", bad

    # a reset copy without its mode
    bad = copy.deepcopy(cells)
    del bad[COPIES[0]]["parameters"]["SRMODE"]
    yield "no_mode.json", bad

    # a pin register whose mode is written as a number
    bad = copy.deepcopy(cells)
    bad["sram_b_ce_n$tr_io$IOL"]["parameters"]["SRMODE"] = "1 "
    yield "odd_mode.json", bad

    # the synchronizer in a combined slice cell of an older packer
    bad = copy.deepcopy(cells)
    bad[SYNCHRONIZER]["type"] = "TRELLIS_SLICE"
    yield "slice_cell.json", bad


def main():
    parser = argparse.ArgumentParser(description="Write the routed netlists of the reset delay test.")
    parser.add_argument("folder")
    args = parser.parse_args()
    for name, cells in variants():
        netlist = {"creator": "tests/cases/reset_delay/netlists.py, written for flow/reset_delay_test.sh",
                   "modules": {"top": {"cells": cells}}}
        with open(os.path.join(args.folder, name), "w") as handle:
            json.dump(netlist, handle, indent=1, sort_keys=True)
            handle.write("\n")
        print("netlists: wrote %s" % name)


if __name__ == "__main__":
    main()
