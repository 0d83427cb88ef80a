#!/usr/bin/env python3
# ==============================================================================
# eco_unit.py  Unit patch and border map from two netlists
# ==============================================================================
import argparse
import re
import sys
from collections import defaultdict

# Output pins of the standard cells, the only cells a unit holds
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bdh][0-9a-fA-FxzXZ]+|[(){},.;:\[\]]")


def db_name(token):
    """Name of a net or cell as the layout database keeps it."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}   # name: (master, {pin: net})
        self.ports = {}   # port bit: direction
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = text.split(";")
        body = False
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            if words[0] == "module":
                body = True
                continue
            if words[0] == "endmodule" or not body:
                continue
            if words[0] in ("input", "output", "inout"):
                self.declare_port(words[0], statement)
                continue
            if words[0] in ("wire", "assign", "reg"):
                if words[0] == "assign":
                    raise SystemExit(f"eco_unit: {path}: assign statements are not handled")
                continue
            self.cell(statement)

    def declare_port(self, direction, statement):
        match = re.match(r"\s*\w+\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
        msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if msb is None:
                self.ports[name] = direction
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def cell(self, statement):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(":
            raise SystemExit(f"eco_unit: {self.path}: cannot read '{statement.strip()[:80]}'")
        master, name = tokens[0], db_name(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            assert tokens[index + 2] == "("
            index += 3
            nets = []
            if tokens[index] == "{":
                index += 1
                while tokens[index] != "}":
                    if tokens[index] != ",":
                        nets.append(tokens[index])
                    index += 1
                index += 1
            elif tokens[index] != ")":
                nets.append(tokens[index])
                index += 1
            if tokens[index] != ")":
                raise SystemExit(f"eco_unit: {self.path}: cannot read pin {pin} of {name}")
            index += 1
            if len(nets) == 1 and not pins.get(pin):
                pins[pin] = db_name(nets[0])
            else:
                width = len(nets)
                for position, net in enumerate(nets):
                    pins[f"{pin}[{width - 1 - position}]"] = db_name(net)
        if any(net[0].isdigit() for net in pins.values()):
            raise SystemExit(f"eco_unit: {self.path}: constant on {name}, which is not handled")
        self.cells[name] = (master, pins)

    def pins_of_nets(self):
        nets = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                nets[net].append((name, pin))
        return nets


def compare(release, new, prefix):
    """Lines of difference between the two netlists outside the unit."""
    differences = []
    outside_release = {n for n in release.cells if not n.startswith(prefix)}
    outside_new = {n for n in new.cells if not n.startswith(prefix)}
    for name in sorted(outside_release - outside_new):
        differences.append(f"removed {name}")
    for name in sorted(outside_new - outside_release):
        differences.append(f"added {name}")
    for name in sorted(outside_release & outside_new):
        old_master, old_pins = release.cells[name]
        new_master, new_pins = new.cells[name]
        if old_master != new_master:
            differences.append(f"master {name} {old_master} {new_master}")
        if old_pins != new_pins:
            changed = sorted(p for p in set(old_pins) | set(new_pins) if old_pins.get(p) != new_pins.get(p))
            differences.append(f"pins {name} {' '.join(changed)}")
    if release.ports != new.ports:
        differences.append("ports differ")
    return differences, len(outside_release & outside_new)


def tcl_word(text):
    return "{" + text + "}"


def write_patch(new, prefix, path):
    """The unit's cells, and each of their nets as internal or border."""
    nets = new.pins_of_nets()
    unit = sorted(n for n in new.cells if n.startswith(prefix))
    border = {}
    with open(path, "w") as out:
        for name in unit:
            master, pins = new.cells[name]
            out.write(f"cell {tcl_word(name)} {master}\n")
        for name in unit:
            master, pins = new.cells[name]
            for pin, net in sorted(pins.items()):
                out.write(f"pin {tcl_word(name)} {pin} {tcl_word(net)}\n")
        used = sorted({net for name in unit for net in new.cells[name][1].values()})
        for net in used:
            outside = [(c, p) for c, p in nets[net] if not c.startswith(prefix)]
            inside = [(c, p) for c, p in nets[net] if c.startswith(prefix)]
            is_port = net in new.ports
            if not outside and not is_port:
                out.write(f"internal {tcl_word(net)}\n")
                continue
            drives = any(p in OUTPUT_PINS for c, p in inside)
            anchors = [f"{c}/{p}" for c, p in outside]
            if is_port:
                anchors.insert(0, f"port:{net}")
            direction = "out" if drives else "in"
            border[net] = direction
            out.write(f"border {tcl_word(net)} {direction} {{{' '.join(tcl_word(a) for a in anchors)}}}\n")
        # Cells outside the unit, for nets whose driver the layout merged away
        for name in sorted(n for n in new.cells if not n.startswith(prefix)):
            master, pins = new.cells[name]
            if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"outside {tcl_word(name)} {master} {{{connections}}}\n")
    return len(unit), border


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--unit", required=True, help="instance path of the unit, such as u_adapt.u_align")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--names", help="file for the release netlist's cell names")
    parser.add_argument("--drivers", help="file for the release's driver of each net that the unit drives")
    parser.add_argument("--pins", help="file for the release's net on each input pin outside the unit")
    args = parser.parse_args()

    prefix = args.unit + "."
    release = Netlist(args.release)
    new = Netlist(args.new)
    differences, compared = compare(release, new, prefix)

    unit_release = sum(1 for n in release.cells if n.startswith(prefix))
    unit_new = sum(1 for n in new.cells if n.startswith(prefix))
    with open(args.report, "w") as report:
        report.write(f"release  {args.release}\n")
        report.write(f"new      {args.new}\n")
        report.write(f"unit     {args.unit}\n")
        report.write(f"cells outside the unit compared  {compared}\n")
        report.write(f"cells of the unit, release       {unit_release}\n")
        report.write(f"cells of the unit, new           {unit_new}\n")
        report.write(f"differences outside the unit     {len(differences)}\n")
        for line in differences:
            report.write(f"  {line}\n")
        report.write("result  " + ("PASS" if not differences else "FAIL") + "\n")
    if differences:
        print(f"eco_unit: {len(differences)} differences outside {args.unit}, see {args.report}")
        for line in differences[:10]:
            print(f"  {line}")
        return 1
    if unit_new == 0:
        print(f"eco_unit: the new netlist has no cell of {args.unit}")
        return 1

    if args.patch:
        count, border = write_patch(new, prefix, args.patch)
        inputs = sum(1 for d in border.values() if d == "in")
        print(f"eco_unit: {count} cells of {args.unit}, {len(border)} border nets"
              f" ({inputs} in, {len(border) - inputs} out)")
    # The release's own driver of each unit output, so that layout can tell
    # the pins that still read it from those that repair moved elsewhere
    if args.drivers:
        drivers = {}
        for name, (master, pins) in release.cells.items():
            if name.startswith(prefix):
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS and not net.startswith(prefix):
                        drivers[net] = name
        with open(args.drivers, "w") as out:
            for net in sorted(drivers):
                out.write(f"{tcl_word(net)} {tcl_word(drivers[net])}\n")
    if args.pins:
        with open(args.pins, "w") as out:
            for name, (master, pins) in sorted(release.cells.items()):
                if name.startswith(prefix):
                    continue
                for pin, net in sorted(pins.items()):
                    if pin not in OUTPUT_PINS:
                        out.write(f"{tcl_word(name)} {pin} {tcl_word(net)}\n")
    if args.names:
        with open(args.names, "w") as out:
            for name in sorted(release.cells):
                out.write(name + "\n")
    print(f"eco_unit: {compared} cells outside {args.unit} identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
