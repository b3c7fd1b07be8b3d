#!/usr/bin/env python3
"""Pin register placement check"""

import argparse
import json
import re
import sys

KINDS = ("input", "output", "tristate")


def fail(message):
    print(f"check_iologic: FAIL {message}")
    sys.exit(1)


def read_list(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(\[\*\])?", fields[0])
        if not match or len(fields) < 2:
            fail(f"{path}:{number}: cannot parse '{line}'")
        kinds, delay = set(), None
        for field in fields[1:]:
            if field in KINDS:
                kinds.add(field)
            elif re.fullmatch(r"delay=\d+", field):
                delay = int(field.split("=")[1])
            else:
                fail(f"{path}:{number}: unknown register kind '{field}'")
        if not kinds:
            fail(f"{path}:{number}: no register kind for {fields[0]}")
        if delay is not None and "input" not in kinds:
            fail(f"{path}:{number}: a delay needs an input register")
        rows.append((match.group(1), bool(match.group(2)), kinds, delay, number))
    if not rows:
        fail(f"{path} lists no port")
    return rows


def number_of(value):
    # nextpnr writes numeric parameters as binary strings
    text = str(value).strip()
    if re.fullmatch(r"[01]+", text):
        return int(text, 2)
    if re.fullmatch(r"\d+", text):
        return int(text)
    return None


def site_of(cell):
    attributes = cell.get("attributes", {})
    bel = attributes.get("NEXTPNR_BEL") or attributes.get("BEL")
    if not bel:
        return None
    match = re.fullmatch(r"X(\d+)/Y(\d+)/[A-Z]*?(PIO|IOLOGIC)([A-D])", bel)
    if not match:
        return None
    return match.group(1), match.group(2), match.group(4)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="JSON written by nextpnr --write")
    parser.add_argument("--list", required=True, help="registered ports and their registers")
    args = parser.parse_args()

    rows = read_list(args.list)
    try:
        design = json.load(open(args.netlist))
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    modules = design.get("modules", {})
    if len(modules) != 1:
        fail(f"{args.netlist} has {len(modules)} modules, expected the one flattened top")
    top = next(iter(modules.values()))
    ports = top.get("ports")
    cells = top.get("cells")
    if not ports or not cells:
        fail(f"{args.netlist} has no ports or no cells")
    print(f"check_iologic: {len(cells)} cells, {len(ports)} ports in {args.netlist}")

    # index the pads by the net bit on their pin, and the I/O logic by site
    pad_of_bit = {}
    logic_at = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            for bit in cell.get("connections", {}).get("B", []):
                pad_of_bit[bit] = (name, cell)
        elif cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            site = site_of(cell)
            if site is None:
                fail(f"{cell['type']} {name} has no placed site")
            logic_at[site] = (name, cell)
    print(f"check_iologic: {len(pad_of_bit)} pads, {len(logic_at)} I/O logic cells")

    failures = []
    checked = {kind: 0 for kind in KINDS}
    delays = 0
    for port, every_bit, kinds, delay, line in rows:
        if port not in ports:
            fail(f"line {line}: port {port} is not in the design")
        bits = ports[port]["bits"]
        if every_bit != (len(bits) > 1):
            fail(f"line {line}: port {port} has {len(bits)} bits, write it {'as ' + port + '[*]' if len(bits) > 1 else 'without [*]'}")
        for index, bit in enumerate(bits):
            label = f"{port}[{index}]" if every_bit else port
            if bit not in pad_of_bit:
                failures.append(f"{label}: no I/O buffer on the pin")
                continue
            pad_name, pad = pad_of_bit[bit]
            site = site_of(pad)
            if site is None:
                failures.append(f"{label}: pad {pad_name} is not placed")
                continue
            if site not in logic_at:
                failures.append(f"{label}: no I/O logic at X{site[0]}/Y{site[1]} {site[2]}, "
                                f"so its {', '.join(sorted(kinds))} register is in the fabric")
                continue
            logic_name, logic = logic_at[site]
            parameters = logic.get("parameters", {})
            pad_parameters = pad.get("parameters", {})
            connections = logic.get("connections", {})
            if "input" in kinds:
                if parameters.get("FF.INREGMODE") != "FF" or not connections.get("INFF"):
                    failures.append(f"{label}: input register not in {logic_name}")
                else:
                    checked["input"] += 1
            if "output" in kinds:
                if parameters.get("OUTREG.OUTREGMODE") != "FF" or pad_parameters.get("DATAMUX_OREG") != "IOLDO":
                    failures.append(f"{label}: output register not in {logic_name}")
                else:
                    checked["output"] += 1
            if "tristate" in kinds:
                if parameters.get("TSREG.OUTREGMODE") != "FF" or pad_parameters.get("TRIMUX_TSREG") != "IOLTO":
                    failures.append(f"{label}: tristate register not in {logic_name}")
                else:
                    checked["tristate"] += 1
            if delay is not None:
                value = number_of(parameters.get("DELAY.DEL_VALUE", ""))
                if value != delay:
                    failures.append(f"{label}: input delay is {value}, expected {delay}")
                else:
                    delays += 1

    # flops that asked for an I/O cell must not be left in the fabric
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF" and "syn_useioff" in cell.get("attributes", {}):
            failures.append(f"flop {name} asked for an I/O cell and stayed in the fabric")

    for failure in failures:
        print(f"check_iologic: FAIL {failure}")
    print(f"check_iologic: {checked['input']} input, {checked['output']} output, "
          f"{checked['tristate']} tristate registers and {delays} input delays in the I/O cells")
    if failures:
        print(f"check_iologic: FAIL {len(failures)} pin registers are not where the list asks")
        return 1
    print("check_iologic: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
