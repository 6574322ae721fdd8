#!/usr/bin/env python3
"""SLVT share of the logic instances in a gate netlist."""

import re
import sys

LIMIT = 0.32
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL))\s+\S+\s*\(")

# Tap, fill and decap cells hold no logic, so they stay out of the share
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: slvt_share.py NETLIST")
    path = sys.argv[1]
    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    try:
        with open(path) as handle:
            for line in handle:
                match = CELL.match(line)
                if not match:
                    continue
                if match.group(1).startswith(PHYSICAL):
                    physical += 1
                else:
                    counts[match.group(2)] += 1
    except OSError as error:
        raise SystemExit(f"FAIL: can't read {path}: {error}")
    total = sum(counts.values())
    if total == 0:
        raise SystemExit(f"FAIL: no ASAP7 logic cells in {path}")
    share = counts["SL"] / total
    print(f"{path}: {total + physical} cells, {physical} tap, fill and decap cells left out")
    print(f"{total} logic cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    print(f"SLVT share of the logic cells {100 * share:.1f}% (limit {100 * LIMIT:.0f}%)")
    if share > LIMIT:
        print("FAIL: SLVT share over its limit")
        sys.exit(1)
    print("PASS: SLVT share")


if __name__ == "__main__":
    main()
