#!/usr/bin/env python3
"""Constraint check

Checks that every top-level port of talus_top has a pin and an I/O standard
that matches its bank voltage, and that every clock input has a FREQUENCY
at least as high as the specification's clock.
"""
import json
import re
import sys

REQUIRED_CLOCKS = {"osc_25m": 25.0, "cam_a_pclk": 80.0, "cam_b_pclk": 80.0, "qspi_sclk": 50.0}
BANK_STANDARD = {0: "LVCMOS33", 1: "LVCMOS33", 4: "LVCMOS33", 2: "LVCMOS18", 3: "LVCMOS18",
                 6: "LVCMOS18", 7: "LVCMOS18"}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_constraints.py NETLIST.json TALUS.lpf IODB.json")
    netlist_path, lpf_path, iodb_path = sys.argv[1:]

    # collect top-level port bits from the netlist
    with open(netlist_path) as handle:
        netlist = json.load(handle)
    top = netlist["modules"]["talus_top"]
    ports = []
    for name, port in top["ports"].items():
        width = len(port["bits"])
        ports += [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]
    print(f"constraints: {len(ports)} port bits in the netlist")

    # parse the LPF, failing on any line it does not understand
    locate, standard, frequency = {}, {}, {}
    with open(lpf_path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([A-Z0-9]+)";', text)
            if match:
                locate[match[1]] = match[2]
                continue
            match = re.fullmatch(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+);', text)
            if match:
                standard[match[1]] = match[2]
                continue
            match = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([0-9.]+) MHZ;', text)
            if match:
                frequency[match[1]] = float(match[2])
                continue
            sys.exit(f"constraints: {lpf_path}:{number}: line not understood: {text}")

    # map pins to banks
    with open(iodb_path) as handle:
        iodb = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m["bank"] for m in iodb["pio_metadata"]}
    bank_of = {pin: metadata[(loc["row"], loc["col"], loc["pio"])]
               for pin, loc in iodb["packages"]["CABGA756"].items()}

    errors = []
    for port in ports:
        pin = locate.get(port)
        if pin is None:
            errors.append(f"{port} has no pin")
            continue
        bank = bank_of.get(pin)
        if bank not in BANK_STANDARD:
            errors.append(f"{port} is on pin {pin} in bank {bank}, which the design must not use")
        elif standard.get(port) != BANK_STANDARD[bank]:
            errors.append(f"{port} has I/O standard {standard.get(port)}, bank {bank} needs {BANK_STANDARD[bank]}")
    pins = list(locate.values())
    if len(pins) != len(set(pins)):
        errors.append("a pin is used twice")
    for port in locate:
        if port not in ports:
            errors.append(f"{port} is constrained but is not a port")
    for clock, required in REQUIRED_CLOCKS.items():
        if frequency.get(clock, 0.0) < required:
            errors.append(f"{clock} has FREQUENCY {frequency.get(clock)} MHz, below {required} MHz")

    for error in errors:
        print(f"constraints: FAIL {error}")
    if errors:
        sys.exit(1)
    print(f"constraints: {len(ports)} ports placed with matching I/O standards, {len(REQUIRED_CLOCKS)} clocks constrained")


if __name__ == "__main__":
    main()
