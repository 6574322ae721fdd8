#!/usr/bin/env python3
"""Block abstract of a layout against a reference layout."""

import argparse
import os
import re
import sys

PIN_RE = re.compile(
    r"- (?P<name>\S+) \+ NET (?P<net>\S+)(?: \+ SPECIAL)? \+ DIRECTION (?P<direction>\S+) \+ USE (?P<use>\S+)"
    r"(?P<ports>(?: \+ PORT)?(?: \+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+"
    r" \+ (?:PLACED|FIXED|FIRM|COVER) \( -?\d+ -?\d+ \) \S+(?: \+ PORT(?: \+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+"
    r" \+ (?:PLACED|FIXED|FIRM|COVER) \( -?\d+ -?\d+ \) \S+)*) ;$")
PORT_RE = re.compile(r"((?: \+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+) \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
SHAPE_RE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


class Unreadable(Exception):
    pass


def read_def(path):
    """Return die, rows and pins of a DEF, reading up to the end of its PINS section."""
    if not os.path.exists(path):
        raise Unreadable(f"no DEF at {path}")
    die = None
    rows = []
    pins = {}
    statement = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            text = " ".join(line.split())
            if not text:
                continue
            if not in_pins:
                if text.startswith("DIEAREA "):
                    die = text
                elif text.startswith("ROW "):
                    rows.append(text)
                elif text.startswith("PINS "):
                    in_pins = True
                continue
            if text == "END PINS":
                break
            statement.append(text)
            if text.endswith(";"):
                pin = " ".join(statement)
                statement = []
                match = PIN_RE.match(pin)
                if not match:
                    raise Unreadable(f"{path}: pin statement not understood: {pin[:160]}")
                ports = []
                for shapes, status, x, y, orient in PORT_RE.findall(match.group("ports")):
                    # Pin shapes are relative to the placement, so compare them in die coordinates
                    placed = []
                    for layer, x1, y1, x2, y2 in SHAPE_RE.findall(shapes):
                        placed.append((layer, int(x) + int(x1), int(y) + int(y1), int(x) + int(x2), int(y) + int(y2)))
                    ports.append((tuple(sorted(placed)), status, (int(x), int(y)), orient))
                pins[match.group("name")] = {
                    "net": match.group("net"),
                    "direction": match.group("direction"),
                    "use": match.group("use"),
                    "ports": sorted(ports),
                }
    if die is None or not rows or not pins or not in_pins:
        raise Unreadable(f"{path}: no DIEAREA, ROW lines or PINS section")
    return die, rows, pins


def read_lef(path):
    """Return the SIZE and the pins of the single macro in an abstract LEF."""
    if not os.path.exists(path):
        raise Unreadable(f"no LEF at {path}")
    macros = []
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macros.append(words[1])
            elif words[0] == "SIZE" and pin is None:
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pins[pin]["shapes"].sort()
                pin = None
                layer = None
            elif pin and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0].lower()] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise Unreadable(f"{path}: RECT of pin {pin} not understood: {line.strip()}")
                pins[pin]["shapes"].append((layer,) + tuple(round(float(w) * 1000) for w in words[1:]))
            elif pin and words[0] not in ("PORT", "END", "SHAPE", "CLASS"):
                raise Unreadable(f"{path}: line of pin {pin} not understood: {line.strip()}")
    if len(macros) != 1 or size is None or not pins:
        raise Unreadable(f"{path}: not one macro with a SIZE and pins ({len(macros)} macros)")
    return size, pins


def report(label, differences, limit=10):
    if differences:
        print(f"  FAIL  {label}: {len(differences)} differences")
        for line in differences[:limit]:
            print(f"          {line}")
        if len(differences) > limit:
            print(f"          and {len(differences) - limit} more")
    else:
        print(f"  ok    {label}")
    return len(differences)


def compare_def(mine_path, reference_path):
    print(f"DEF {mine_path} against {reference_path}")
    die, rows, pins = read_def(mine_path)
    ref_die, ref_rows, ref_pins = read_def(reference_path)
    failures = 0
    failures += report(f"die: {die}", [] if die == ref_die else [f"reference {ref_die}"])
    row_differences = [f"row {n}: {a!r} against {b!r}" for n, (a, b) in enumerate(zip(rows, ref_rows)) if a != b]
    if len(rows) != len(ref_rows):
        row_differences.append(f"{len(rows)} rows against {len(ref_rows)}")
    failures += report(f"{len(rows)} ROW lines", row_differences)

    # Power pins come from the power grid stage, so a floorplan lacks them
    power = sorted(name for name, pin in ref_pins.items() if pin["use"] in ("POWER", "GROUND") and name not in pins)
    if power:
        print(f"        power pins of the reference not compared, none in this layout: {' '.join(power)}")
    pin_differences = []
    for name in sorted(set(pins) | set(ref_pins)):
        if name in power:
            continue
        if name not in ref_pins:
            pin_differences.append(f"{name}: not in the reference")
        elif name not in pins:
            pin_differences.append(f"{name}: missing")
        else:
            for field in ("net", "direction", "use", "ports"):
                if pins[name][field] != ref_pins[name][field]:
                    pin_differences.append(f"{name} {field}: {pins[name][field]} against {ref_pins[name][field]}")
    compared = len(set(pins) | set(ref_pins)) - len(power)
    failures += report(f"{compared} pins (layer, shape, status, location, orientation)", pin_differences)
    return failures


def compare_lef(mine_path, reference_path):
    print(f"LEF {mine_path} against {reference_path}")
    size, pins = read_lef(mine_path)
    ref_size, ref_pins = read_lef(reference_path)
    failures = 0
    failures += report(f"SIZE {size[0] / 1000} BY {size[1] / 1000}", [] if size == ref_size else [f"reference {ref_size}"])
    differences = []
    for name in sorted(set(pins) | set(ref_pins)):
        if name not in ref_pins:
            differences.append(f"{name}: not in the reference")
        elif name not in pins:
            differences.append(f"{name}: missing")
        else:
            for field in ("direction", "use", "shapes"):
                if pins[name][field] != ref_pins[name][field]:
                    differences.append(f"{name} {field}: {pins[name][field][:4]} against {ref_pins[name][field][:4]}")
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    failures += report(f"{len(pins)} pins, {shapes} shapes", differences)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="DEF of the layout under test")
    parser.add_argument("--ref-def", action="append", default=[], help="reference DEF, repeatable")
    parser.add_argument("--lef", help="abstract LEF of the layout under test")
    parser.add_argument("--ref-lef", action="append", default=[], help="reference abstract LEF, repeatable")
    args = parser.parse_args()
    if not (args.def_file and args.ref_def) and not (args.lef and args.ref_lef):
        parser.error("give --def with --ref-def, or --lef with --ref-lef")

    failures = 0
    try:
        for reference in args.ref_def if args.def_file else []:
            failures += compare_def(args.def_file, reference)
        for reference in args.ref_lef if args.lef else []:
            failures += compare_lef(args.lef, reference)
    except Unreadable as error:
        print(f"FAIL: {error}")
        sys.exit(2)
    if failures:
        print(f"FAIL: {failures} differences in the abstract")
        sys.exit(1)
    print("PASS: abstract equal to every reference")


if __name__ == "__main__":
    main()
