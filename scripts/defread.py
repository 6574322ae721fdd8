"""Small DEF and LEF readers for the project's layout checks."""

import os
import re


def lef_sizes(paths):
    """Return {master: (width, height, class)} from LEF files, in um."""
    dimensions = {}
    kinds = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    kinds[master] = ""
                elif master and words[0] == "CLASS":
                    kinds[master] = words[1]
                elif master and words[0] == "SIZE":
                    dimensions[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return {name: (size[0], size[1], kinds.get(name, "")) for name, size in dimensions.items()}


def lef_pins(paths):
    """Return {master: {pin: direction}} from LEF files, power and ground pins left out."""
    pins = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif master and words[0] == "PIN":
                    pin = words[1]
                    pins[master][pin] = None
                elif pin and words[0] == "DIRECTION":
                    pins[master][pin] = words[1]
                elif pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    del pins[master][pin]
                    pin = None
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return pins


class Def:
    """Components, pins, nets and rows of one DEF file."""

    def __init__(self, path):
        if not os.path.exists(path):
            raise SystemExit(f"FAIL: no DEF at {path}")
        self.path = path
        self.units = 1000
        self.die = None
        self.components = {}
        self.status = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = {}
        self.rows = []
        self.regions = {}
        self.groups = {}
        self.declared = {}
        self.problems = []
        self._read()

    def _read(self):
        section = None
        statement = []
        with open(self.path) as handle:
            for line in handle:
                text = line.strip()
                if not text:
                    continue
                words = text.split()
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(w) for w in re.findall(r"-?\d+", text)]
                        self.die = [n / self.units for n in numbers[:4]]
                    elif words[0] == "ROW":
                        self.rows.append(words)
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
                        section = words[0]
                        if len(words) > 1 and words[1].isdigit():
                            self.declared[section] = int(words[1])
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.append(text)
                if text.endswith(";"):
                    self._statement(section, " ".join(statement))
                    statement = []
        if section is not None:
            self.problems.append(f"file ends inside {section}")
        for section, table in (("COMPONENTS", self.components), ("NETS", self.nets)):
            if section in self.declared and self.declared[section] != len(table):
                self.problems.append(f"{section} declares {self.declared[section]} but {len(table)} were read")

    def _statement(self, section, text):
        words = text.split()
        if section in ("COMPONENTS", "NETS") and (words[0] != "-" or len(words) < 3):
            self.problems.append(f"{section} statement not read: {text[:80]}")
            return
        if section == "COMPONENTS" and words[0] == "-":
            name = words[1].replace("\\", "")
            master = words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            location = None
            orient = None
            if not place and re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\b", text):
                self.problems.append(f"place of {name} not read: {text[:80]}")
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units)
                orient = place.group(4)
                self.status[name] = place.group(1)
            self.components[name] = (master, location, orient)
        elif section == "PINS" and words[0] == "-":
            if re.search(r"\+ USE (POWER|GROUND)", text):
                return
            name = words[1].replace("\\", "")
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
            layer = re.search(r"\+ LAYER (\S+)", text)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units)
            net = re.search(r"\+ NET (\S+)", text)
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            self.pins[name] = {
                "location": location,
                "layer": layer.group(1) if layer else None,
                "net": net.group(1).replace("\\", "") if net else name,
                "direction": direction.group(1) if direction else None,
            }
        elif section == "NETS" and words[0] == "-":
            name = words[1].replace("\\", "")
            head = text.split("+", 1)[0]
            connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            self.nets[name] = connections
            self.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))
        elif section == "REGIONS" and words[0] == "-":
            numbers = [int(n) / self.units for n in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for n in n]
            self.regions[words[1]] = numbers
        elif section == "GROUPS" and words[0] == "-":
            region = re.search(r"\+ REGION (\S+)", text)
            members = [w.replace("\\", "") for w in words[2:] if w not in ("+", "REGION", ";") and (not region or w != region.group(1))]
            self.groups[words[1]] = (region.group(1) if region else None, members)

    def pin_of(self):
        """Return {(instance, pin): net}."""
        table = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                table[(inst, pin)] = net
        return table
