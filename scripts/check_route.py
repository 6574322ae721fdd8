#!/usr/bin/env python3
"""Router violations and slack of the routed layout against the pending list."""

import fnmatch
import os
import re
import sys

DESIGN = "woldgate_tap"
STAGES = ("7_route", "8_eco")
SCENES = {"slow": ("func", "slow"), "fast": ("func", "fast"),
          "shift_slow": ("shift", "slow"), "shift_fast": ("shift", "fast")}


def read_pending(path):
    rows = []
    if not os.path.exists(path):
        print(f"no pending list at {path}; every miss fails")
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows.append(words[0].split(":", 2))
    print(f"{len(rows)} rows in {path}")
    return rows


def pending(rows, check, item):
    for row in rows:
        if not fnmatch.fnmatch(DESIGN, row[0]) or len(row) < 2 or row[1] != check:
            continue
        if len(row) == 2 or fnmatch.fnmatch(item, row[2]):
            return True
    return False


def read_stage(path):
    slacks = {}
    violations = None
    with open(path) as handle:
        for line in handle:
            scene = re.match(r"^(\w+) setup (-?[0-9.]+) hold (-?[0-9.]+)$", line.strip())
            if scene and scene.group(1) in SCENES:
                slacks[scene.group(1)] = (float(scene.group(2)), float(scene.group(3)))
            count = re.match(r"^router violations (\d+)$", line.strip())
            if count:
                violations = int(count.group(1))
    return slacks, violations


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
    pending_file = sys.argv[2] if len(sys.argv) > 2 else "signoff/pending"
    rows = read_pending(pending_file)

    # Take slack from the last routed stage, violations from the last route
    # Every stage's report must be there, so that the routed repair's layout is never passed unjudged.
    violations = None
    for stage in STAGES:
        path = os.path.join(build, "reports", f"{stage}.rpt")
        if not os.path.exists(path):
            raise SystemExit(f"FAIL: missing {path}")
        print(f"reading {path}")
        slacks, stage_violations = read_stage(path)
        if set(slacks) != set(SCENES):
            missing = ", ".join(sorted(set(SCENES) - set(slacks)))
            raise SystemExit(f"FAIL: no slack for {missing} in {path}")
        if stage_violations is not None:
            violations = stage_violations
    if violations is None:
        raise SystemExit(f"FAIL: no router violation count under {build}/reports")

    failures = []
    covered = pending(rows, "routing", "rules/*")
    verdict = "ok" if violations == 0 else ("pending" if covered else "FAIL")
    print(f"  {verdict:8} router violations {violations}")
    if verdict == "FAIL":
        failures.append("router violations")
    for scene, (mode, corner) in SCENES.items():
        for kind, slack in zip(("setup", "hold"), slacks[scene]):
            item = f"{kind}/{mode}/{corner}"
            verdict = "ok" if slack >= 0 else ("pending" if pending(rows, "slack", item) else "FAIL")
            print(f"  {verdict:8} {item:18} {slack:9.1f} ps")
            if verdict == "FAIL":
                failures.append(item)
    if failures:
        print("FAIL: " + ", ".join(failures))
        sys.exit(1)
    print("PASS: routed layout")


if __name__ == "__main__":
    main()
