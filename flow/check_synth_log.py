#!/usr/bin/env python3
# Synthesis log check

import re
import sys
from collections import Counter

CONFLICT = re.compile(r"^Warning: multiple conflicting drivers for (\S+?)\.(\S+) \[\d+\]:?$")


def fail(message):
    print("check_synth_log: FAIL %s" % message)
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: check_synth_log.py build/synth/yosys.log")
    path = sys.argv[1]
    print("check_synth_log: reading %s" % path)
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))

    # a log without its last line comes from a run that did not finish
    if not any(line.startswith("End of script.") for line in lines):
        fail("%s does not end with the end of script line" % path)

    # count the driver conflicts of each signal
    conflicts = Counter()
    for line in lines:
        if "multiple conflicting drivers" not in line:
            continue
        match = CONFLICT.match(line.strip())
        if not match:
            fail("cannot parse the line: %s" % line.strip())
        module, signal = match.groups()
        conflicts["%s.%s" % (module, signal.lstrip("\\"))] += 1

    for signal, bits in sorted(conflicts.items()):
        print("check_synth_log: %s has multiple conflicting drivers on %d bits" % (signal, bits))
    if conflicts:
        fail("%d signals have multiple conflicting drivers" % len(conflicts))
    print("check_synth_log: PASS no signal has multiple conflicting drivers")


if __name__ == "__main__":
    main()
