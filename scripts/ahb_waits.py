#!/usr/bin/env python3
# AHB wait states from a bench trace
#
# Usage: ahb_waits.py LOG...
# Reads the lines that the release bench prints with +trace_ahb and counts the
# wait states of every transfer taken while hresetn is high, CAL_DATA apart.

import collections
import re
import sys

FIELD = re.compile(r"(\w+) ([0-9a-fx]+)")
CAL_DATA = "00c"


def transfers(path):
    pending = None
    with open(path) as handle:
        for line in handle:
            if "ahb edge:" not in line:
                continue
            fields = dict(FIELD.findall(line.split("ahb edge:")[1]))
            if pending is not None:
                if fields["hreadyout"] == "1":
                    yield pending
                    pending = None
                else:
                    pending = (pending[0], pending[1] + 1)
            if pending is None and fields["hresetn"] == "1" and fields["hsel"] == "1" and fields["hready"] == "1" \
                    and fields["htrans"] in ("2", "3"):
                pending = (fields["haddr"], 0)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: ahb_waits.py LOG...")
    counts = collections.Counter()
    for path in sys.argv[1:]:
        for address, waits in transfers(path):
            if address != CAL_DATA:
                counts[waits] += 1
    if not counts:
        sys.exit("ahb_waits: no transfer found, was the bench run with +trace_ahb?")
    print("ahb_waits: wait states (transfers): " + ", ".join(f"{waits} ({count})" for waits, count in sorted(counts.items())))
    print(f"ahb_waits: at most {max(counts)} wait states over {sum(counts.values())} register transfers")


if __name__ == "__main__":
    main()
