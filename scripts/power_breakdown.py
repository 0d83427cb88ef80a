#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py  Standard-cell power tables of a sign-off run
# ==============================================================================

import argparse
import gzip
import json
import re
import statistics
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE    = 0.001   # relative, against the check's own instances.tsv and figures
FAMILY_ROWS  = 12
UNIT_ROWS    = 16
SPLIT_SHARE  = 0.4     # a unit with more of the level's cells is given by its sub-units
SWAP_ROOM_PS = 60.0    # slack above the repair margin that a threshold swap is taken to need
# A register loaded with fresh data changes its output in half of those
# cycles, so its output toggles per clock cycle are taken as half its load rate
HELD_MOST    = 0.25    # loaded in fewer than half of its cycles
HELD_NEARLY  = 0.05    # loaded in fewer than a tenth
SEARCH_DEPTH = 8       # cells passed through when an inserted cell looks for its unit
MW = 1e3

EVALUATIONS = {"TT": ["base", "clock_only", "smaller", "lvt", "rvt"], "SS": ["base", "lvt", "rvt"]}
COMPONENTS  = ["internal", "switching", "leakage"]
FLAGS       = ["register", "clock_network", "port_buffer"]
FACTS       = ["clock_density", "clock_pin_ff", "output_density", "setup_slack_ns"]
CHECK_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VT_NAMES    = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STANDARD    = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>R|L|SL)$")
ENABLE_FLOP = re.compile(r"\$_[A-Z]*DFF[A-Z]*E_")

CLOCK, CLOCK_PINS, SEQUENTIAL, COMBINATIONAL, PORTS = (
    "Clock network", "Flop clock pins (estimate)", "Rest of sequential", "Combinational", "Port buffers")
GROUPS = [CLOCK, CLOCK_PINS, SEQUENTIAL, COMBINATIONAL, PORTS]


class CannotRun(Exception):
    pass


class Mismatch(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is no number") from None


def table_columns(corner):
    columns = ["instance", "cell", "kind", "area_um2"] + FLAGS
    for label in EVALUATIONS[corner]:
        columns += [f"{label}_{component}_w" for component in COMPONENTS]
    return columns + FACTS + ["loads", "drivers"]


def read_table(path, corner):
    if not path.is_file():
        raise CannotRun(f"no file {path}")
    columns = table_columns(corner)
    meta = {"library": []}
    rows = {}
    header = False
    with open(path) as table:
        for line_number, line in enumerate(table, start=1):
            where = f"{path}:{line_number}"
            line = line.rstrip("\n")
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                if key == "library":
                    meta["library"].append(value)
                elif key in ("power_breakdown", "signoff_out") and key not in meta:
                    meta[key] = value
                else:
                    raise CannotRun(f"{where}: unparsed line")
                continue
            fields = line.split("\t")
            if not header:
                if fields != columns:
                    raise CannotRun(f"{where}: unexpected columns")
                header = True
                continue
            if len(fields) != len(columns):
                raise CannotRun(f"{where}: unparsed line, {len(fields)} fields where {len(columns)} are expected")
            row = dict(zip(columns, fields))
            if row["kind"] not in ("cell", "macro", "physical"):
                raise CannotRun(f"{where}: unknown kind '{row['kind']}'")
            for flag in FLAGS:
                if row[flag] not in ("0", "1"):
                    raise CannotRun(f"{where}: {flag} is '{row[flag]}'")
                row[flag] = row[flag] == "1"
            row["area_um2"] = number(row["area_um2"], where)
            for label in EVALUATIONS[corner]:
                values = [row.pop(f"{label}_{component}_w") for component in COMPONENTS]
                if values == ["-"] * 3 and label != "base":
                    row[label] = None
                else:
                    row[label] = tuple(number(value, where) for value in values)
            for fact in FACTS:
                row[fact] = None if row[fact] == "-" else number(row[fact], where)
            for neighbours in ("loads", "drivers"):
                row[neighbours] = [] if row[neighbours] == "-" else row[neighbours].split(" ")
            if corner == "TT" and (row["clock_only"] is None) == row["register"]:
                raise CannotRun(f"{where}: clock-only power must be given exactly for registers")
            if row["instance"] in rows:
                raise CannotRun(f"{where}: {row['instance']} appears twice")
            rows[row["instance"]] = row
    if not header or meta.get("power_breakdown") != f"corner {corner}" or "signoff_out" not in meta:
        raise CannotRun(f"{path}: not a {corner} table of power_breakdown.tcl")
    return meta, rows


def read_check_instances(path):
    if not path.is_file():
        raise CannotRun(f"no file {path}")
    rows = {}
    with open(path) as table:
        lines = table.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != CHECK_COLUMNS:
        raise CannotRun(f"{path}:1: unexpected columns")
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if len(fields) != len(CHECK_COLUMNS):
            raise CannotRun(f"{where}: unparsed line")
        if fields[0] in rows:
            raise CannotRun(f"{where}: {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], *(number(value, where) for value in fields[2:]))
    return rows


def read_report(path):
    if not path.is_file():
        raise CannotRun(f"no file {path}")
    try:
        report = json.loads(path.read_text())
        figures = {name: float(value) for name, value in report["figures"].items()
                   if isinstance(value, (int, float)) and not isinstance(value, bool)}
        notes = report["checks"]["power"].get("notes", [])
        name = report["name"]
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{path}: no power figures ({error})") from None
    for figure in ("power_mw", "macro_power_mw"):
        if figure not in figures:
            raise CannotRun(f"{path}: no {figure}")
    return name, figures, notes


def stated_macro_power(path, root):
    stated = {}

    def load(config, depth):
        if depth > 8 or not config.is_file():
            raise CannotRun(f"no configuration {config}")
        try:
            data = tomllib.loads(config.read_text())
        except tomllib.TOMLDecodeError as error:
            raise CannotRun(f"{config}: {error}") from None
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            load(root / include, depth + 1)
        for cell, milliwatts in data.get("power", {}).get("macro_mw", {}).items():
            stated[cell] = float(milliwatts)

    load(path, 0)
    return stated


def library_conditions(paths):
    found = set()
    for path in paths:
        if "asap7sc7p5t" not in Path(path).name:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as library:
                head = "".join(line for _, line in zip(range(400), library))
        except OSError as error:
            raise CannotRun(f"{path}: {error}") from None
        temperature = re.search(r"^\s*nom_temperature\s*:\s*([-\d.]+)", head, re.M)
        voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.]+)", head, re.M)
        if not temperature or not voltage:
            raise CannotRun(f"{path}: no nom_temperature or nom_voltage in its header")
        found.add((float(temperature.group(1)), float(voltage.group(1))))
    if len(found) != 1:
        raise CannotRun(f"the libraries state {len(found)} different conditions: {sorted(found)}")
    return found.pop()


# ------------------------------------------------------------------------------
# One level
# ------------------------------------------------------------------------------

def total(values):
    return sum(values) if values else 0.0


def cell_parts(cell):
    match = STANDARD.match(cell)
    if not match:
        return cell, "-"
    base = match.group("base")
    return re.split(r"x(?=p?\d)", base, maxsplit=1)[0], match.group("vt")


class Level:
    def __init__(self, folder, root, margins):
        folder = Path(folder)
        tt_meta, self.tt = read_table(folder / "TT.tsv", "TT")
        ss_meta, self.ss = read_table(folder / "SS.tsv", "SS")
        self.folder_name = tt_meta["signoff_out"]
        self.signoff_out = root / self.folder_name
        if self.signoff_out.resolve() != (root / ss_meta["signoff_out"]).resolve():
            raise CannotRun(f"{folder}: the TT and SS tables come from different sign-off folders")
        self.tt_conditions = library_conditions(tt_meta["library"])
        self.ss_conditions = library_conditions(ss_meta["library"])
        self.name, self.figures, notes = read_report(self.signoff_out / "report.json")
        self.margins = margins.get(self.name)

        check = read_check_instances(self.signoff_out / "power" / "instances.tsv")
        for other, label in ((check, "the check's instances.tsv"), (self.ss, "the SS table")):
            missing = sorted(set(self.tt) ^ set(other))
            if missing:
                raise Mismatch(f"{self.name}: {len(missing)} instances differ between the TT table and {label}, "
                               f"for example {missing[0]}")
        self.check_total = sum(row[4] for row in check.values()) * MW
        self.own_total = sum(total(row["base"]) for row in self.tt.values()) * MW
        if abs(self.own_total - self.check_total) > TOLERANCE * self.check_total:
            raise Mismatch(f"{self.name}: {self.own_total:.4f} mW recomputed against {self.check_total:.4f} mW "
                           f"in the check's instances.tsv")
        self.worst_instance = max(abs(total(self.tt[name]["base"]) - row[4]) for name, row in check.items())

        self.cells = {name: row for name, row in self.tt.items() if row["kind"] == "cell"}
        self.cell_power = sum(total(row["base"]) for row in self.cells.values()) * MW
        self.macros = self.macro_figures(root / "signoff" / f"{self.name}.toml", root, notes)
        self.macro_power = sum(entry["total_mw"] for entry in self.macros.values())
        level_power = self.cell_power + self.macro_power
        if abs(level_power - self.figures["power_mw"]) > TOLERANCE * self.figures["power_mw"]:
            raise Mismatch(f"{self.name}: cells and macros give {level_power:.3f} mW, the check "
                           f"{self.figures['power_mw']:.3f} mW")
        self.units = self.assign_units()

    # Macros at the check's own figures: Liberty, plus the configuration's
    # stated power, and a hardened block at its own run's power
    def macro_figures(self, config, root, notes):
        stated = stated_macro_power(config, root)
        macros = {}
        for row in self.tt.values():
            if row["kind"] != "macro":
                continue
            entry = macros.setdefault(row["cell"], {"count": 0, "liberty_mw": 0.0, "stated_mw": 0.0})
            entry["count"] += 1
            entry["liberty_mw"] += total(row["base"]) * MW
            entry["stated_mw"] += stated.get(row["cell"], 0.0)
        blocks = [cell for cell, entry in macros.items() if cell not in stated and entry["liberty_mw"] == 0.0]
        known = sum(entry["liberty_mw"] + entry["stated_mw"] for cell, entry in macros.items() if cell not in blocks)
        remainder = self.figures["macro_power_mw"] - known
        if len(blocks) > 1:
            raise CannotRun(f"{self.name}: hardened blocks {blocks} share {remainder:.3f} mW in no known way")
        if blocks:
            block = macros[blocks[0]]
            each = remainder / block["count"]
            for note in notes:
                found = re.search(rf"each {re.escape(blocks[0])} counts with the ([\d.]+) mW of its own run", note)
                if found and abs(float(found.group(1)) - each) > 0.05 + 1e-9:
                    raise Mismatch(f"{self.name}: {blocks[0]} at {each:.3f} mW each, the check's note says "
                                   f"{found.group(1)} mW")
            block["stated_mw"] = remainder
            block["own_run"] = True
        elif abs(remainder) > TOLERANCE * max(self.figures["macro_power_mw"], 1e-9):
            raise Mismatch(f"{self.name}: macros give {known:.3f} mW, the check {self.figures['macro_power_mw']:.3f} mW")
        for entry in macros.values():
            entry["total_mw"] = entry["liberty_mw"] + entry["stated_mw"]
        return macros

    # Units from the instance names, with inserted cells given to the unit of
    # the named cells that they drive, or else of those that drive them
    def assign_units(self):
        first = Counter(name.split(".")[0] for name in self.cells if "." in name)
        split = {unit for unit, count in first.items() if count > SPLIT_SHARE * len(self.cells)}

        def scope(name):
            parts = name.split(".")
            if len(parts) < 2:
                return None
            if (parts[0].startswith("g_") or parts[0] in split) and len(parts) > 2 and re.match(r"[ug]_", parts[1]):
                return f"{parts[0]}.{parts[1]}"
            return parts[0]

        named = {name: scope(name) for name in self.cells if "." in name}

        def search(start, direction):
            frontier, seen = [start], {start}
            for _ in range(SEARCH_DEPTH):
                found, following = Counter(), []
                for name in frontier:
                    for neighbour in self.tt[name][direction]:
                        if neighbour in seen or neighbour not in self.cells:
                            continue
                        seen.add(neighbour)
                        if neighbour in named:
                            found[named[neighbour]] += 1
                        else:
                            following.append(neighbour)
                if found:
                    return min(found, key=lambda unit: (-found[unit], unit))
                frontier = following
            return None

        units = {}
        for name, row in self.cells.items():
            if name in named:
                units[name] = (named[name], False)
            elif row["clock_network"]:
                units[name] = ("Clock tree (inserted)", True)
            elif row["port_buffer"]:
                units[name] = ("Port buffers (inserted)", True)
            else:
                units[name] = (search(name, "loads") or search(name, "drivers") or "No unit", True)
        return units

    def group_of(self, row):
        if row["clock_network"]:
            return CLOCK
        if row["register"]:
            return SEQUENTIAL
        if row["port_buffer"]:
            return PORTS
        return COMBINATIONAL

    def groups(self):
        sums = {group: [0, 0.0, 0.0, 0.0] for group in GROUPS}
        for row in self.cells.values():
            group = self.group_of(row)
            internal, switching, leakage = row["base"]
            if group == SEQUENTIAL:
                clock_pins = row["clock_only"][0]
                sums[CLOCK_PINS][0] += 1
                sums[CLOCK_PINS][1] += clock_pins
                internal -= clock_pins
            entry = sums[group]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
        return sums

    def delta(self, label, keep=lambda row: True, own=False, rows=None):
        rows = self.cells if rows is None else rows
        names = [name for name, row in rows.items() if keep(row) and (not own or row["cell"].endswith("_SL"))]
        return sum(total(self.tt[name]["base"]) - total(self.tt[name][label]) for name in names) * MW

    def registers(self):
        return {name: row for name, row in self.cells.items() if row["register"]}


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------

def mw(value, digits=3):
    return f"{value:,.{digits}f}"


def words(items):
    items = list(items)
    return ", ".join(items[:-1]) + " and " + items[-1] if len(items) > 1 else "".join(items)


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def table(header, rows, left=1, wrap=None):
    if wrap:
        wrapped = []
        for row in rows:
            lines = textwrap.wrap(str(row[-1]), wrap) or [""]
            wrapped.append(list(row[:-1]) + [lines[0]])
            wrapped += [[""] * (len(row) - 1) + [line] for line in lines[1:]]
        rows = wrapped
    cells = [header] + rows
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) if column < left or column == len(row) - 1 and wrap
                         else str(value).rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def title(text, mark):
    return f"{text}\n{mark * len(text)}"


class Document:
    def __init__(self):
        self.parts = []

    def add(self, *texts):
        self.parts.extend(texts)

    def text(self):
        return "\n\n".join(part.strip("\n") for part in self.parts) + "\n"


def group_section(level, number, out):
    sums = level.groups()
    cells = level.cell_power
    rows = []
    for group in GROUPS:
        count, internal, switching, leakage = sums[group]
        power = (internal + switching + leakage) * MW
        if group == CLOCK_PINS:
            rows.append([group, f"{count:,}", mw(internal * MW), "-", "-", mw(power), percent(power, cells)])
        else:
            rows.append([group, f"{count:,}", mw(internal * MW), mw(switching * MW), mw(leakage * MW),
                         mw(power), percent(power, cells)])
    internal, switching, leakage = (sum(row["base"][index] for row in level.cells.values()) * MW for index in range(3))
    rows.append(["Standard cells", f"{len(level.cells):,}", mw(internal), mw(switching), mw(leakage), mw(cells), "100.0"])
    for cell, entry in sorted(level.macros.items()):
        rows.append([f"{cell} x {entry['count']} (macro)", f"{entry['count']:,}", "-", "-", "-",
                     mw(entry["total_mw"]), "-"])
    rows.append(["Level", "-", "-", "-", "-", mw(cells + level.macro_power), "-"])
    out.add(title(f"{number}.1 Groups", "-"))
    out.add("The clock network is every buffer, inverter and clock gate that drives a clock pin, traced back "
            "from the clock pins of the registers, clock gates and macros. Port buffers are the buffers and "
            "inverters that the flow inserted at the ports (named input or output and a number) and any other "
            "buffer or inverter with a pin on a port's net. The registers' power is split into their clock pins "
            "and the rest. Combinational is every other standard cell.")
    out.add("Standard-cell power by group is given below in mW at TT. Flop clock pins are an estimate: the "
            "registers' internal power evaluated again with only their clock pins toggling. Macros are given at "
            "the check's own figures and are left out of the shares.")
    out.add(table(["Group", "Cells", "Internal", "Switching", "Leakage", "Total", "Share (%)"], rows))
    macro_rows = []
    for cell, entry in sorted(level.macros.items()):
        source = "its own run" if entry.get("own_run") else "stated in the configuration"
        macro_rows.append([cell, f"{entry['count']}", mw(entry["liberty_mw"]), mw(entry["stated_mw"]),
                           source, mw(entry["total_mw"])])
    if macro_rows:
        out.add("The macro figures are made up as follows (mW, all instances).")
        out.add(table(["Macro", "Count", "Liberty", "Added", "Added from", "Total"], macro_rows))
    figures = level.figures
    registers = (sums[CLOCK_PINS][1] + sum(sums[SEQUENTIAL][1:])) * MW
    others = (sum(sums[COMBINATIONAL][1:]) + sum(sums[PORTS][1:])) * MW
    out.add(f"The check's own groups are {mw(figures.get('clock_power_mw', 0))} mW clock, "
            f"{mw(figures.get('sequential_power_mw', 0))} mW sequential and "
            f"{mw(figures.get('combinational_power_mw', 0))} mW combinational, against "
            f"{mw(sum(sums[CLOCK][1:]) * MW)} mW, {mw(registers)} mW and {mw(others)} mW here (clock network, "
            f"registers, and combinational cells with port buffers).")


def unit_section(level, number, out):
    sums = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name, row in level.cells.items():
        unit, inserted = level.units[name]
        entry = sums[unit]
        entry[0] += 1
        entry[1] += inserted
        for index in range(3):
            entry[2 + index] += row["base"][index]
    ordered = sorted(sums.items(), key=lambda item: -sum(item[1][2:]))
    rows = []
    rest = [0, 0, 0.0, 0.0, 0.0]
    for index, (unit, entry) in enumerate(ordered):
        if index < UNIT_ROWS:
            power = sum(entry[2:]) * MW
            rows.append([unit, f"{entry[0]:,}", f"{entry[1]:,}", mw(entry[2] * MW), mw(entry[3] * MW),
                         mw(entry[4] * MW), mw(power), percent(power, level.cell_power)])
        else:
            rest = [a + b for a, b in zip(rest, entry)]
    if len(ordered) > UNIT_ROWS:
        power = sum(rest[2:]) * MW
        rows.append([f"{len(ordered) - UNIT_ROWS} other units", f"{rest[0]:,}", f"{rest[1]:,}", mw(rest[2] * MW),
                     mw(rest[3] * MW), mw(rest[4] * MW), mw(power), percent(power, level.cell_power)])
    out.add(title(f"{number}.2 Units", "-"))
    out.add("Units are the instance scopes of the flat netlist (a generate scope together with the instance in "
            "it, and a unit with more than 40% of the cells by its own sub-units). Cells that the flow inserted "
            "without a scope are counted as inserted and given to the unit of the named cells that they drive, "
            "or else of those that drive them. Clock tree and port buffers without a scope have rows of their "
            "own. Power is in mW at TT.")
    out.add(table(["Unit", "Cells", "Inserted", "Internal", "Switching", "Leakage", "Total", "Share (%)"], rows))


def threshold_section(level, number, out):
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, row in level.cells.items():
        vt = cell_parts(row["cell"])[1]
        entry = sums[vt]
        entry[0] += 1
        entry[1] += row["area_um2"]
        for index in range(3):
            entry[2 + index] += row["base"][index]
        entry[5] += level.ss[name]["base"][2]
    count = sum(entry[0] for entry in sums.values())
    area = sum(entry[1] for entry in sums.values())
    rows = []
    for vt in ("R", "L", "SL", "-"):
        if vt not in sums:
            continue
        entry = sums[vt]
        power = sum(entry[2:5]) * MW
        rows.append([VT_NAMES.get(vt, "other"), f"{entry[0]:,}", percent(entry[0], count), f"{entry[1]:,.1f}",
                     percent(entry[1], area), mw(entry[2] * MW), mw(entry[3] * MW), mw(entry[4] * MW), mw(power),
                     percent(power, level.cell_power), mw(entry[5] * MW)])
    out.add(title(f"{number}.3 Threshold Voltage", "-"))
    out.add("Standard cells by threshold voltage are given below (fill, decap and tap cells left out, as in the "
            "SLVT share of the specification's targets). Power is in mW at TT, and the last column is leakage "
            "at SS.")
    out.add(table(["Vt", "Cells", "Cells (%)", "Area (um2)", "Area (%)", "Internal", "Switching", "Leakage",
                   "Total", "Share (%)", "Leakage SS"], rows))


def family_section(level, number, out):
    sums = defaultdict(lambda: [Counter(), 0.0, 0.0, 0.0])
    for row in level.cells.values():
        family, vt = cell_parts(row["cell"])
        entry = sums[family]
        entry[0][vt] += 1
        for index in range(3):
            entry[1 + index] += row["base"][index]
    ordered = sorted(sums.items(), key=lambda item: -sum(item[1][1:]))[:FAMILY_ROWS]
    rows = []
    for family, entry in ordered:
        power = sum(entry[1:]) * MW
        mix = " / ".join(f"{entry[0][vt]:,}" for vt in ("R", "L", "SL"))
        rows.append([family, f"{sum(entry[0].values()):,}", mix, mw(entry[1] * MW), mw(entry[2] * MW),
                     mw(entry[3] * MW), mw(power), percent(power, level.cell_power)])
    out.add(title(f"{number}.4 Cell Families", "-"))
    out.add(f"The {len(ordered)} cell families that take the most power are given below, a family being the cell "
            f"name without drive strength and threshold. Power is in mW at TT.")
    out.add(table(["Family", "Cells", "RVT / LVT / SLVT", "Internal", "Switching", "Leakage", "Total",
                   "Share (%)"], rows))


def leakage_section(level, number, out):
    rows = []
    sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name, row in level.cells.items():
        group = level.group_of(row)
        ss = level.ss[name]
        for index, value in enumerate((row["base"][2], ss["base"][2], ss["lvt"][2], ss["rvt"][2])):
            sums[group][index] += value
            sums["Standard cells"][index] += value
    for group in (CLOCK, SEQUENTIAL, COMBINATIONAL, PORTS, "Standard cells"):
        entry = sums[group]
        label = "Sequential" if group == SEQUENTIAL else group
        rows.append([label, mw(entry[0] * MW), mw(entry[1] * MW), mw(entry[2] * MW), mw(entry[3] * MW)])
    temperature, voltage = level.ss_conditions
    tt_temperature, tt_voltage = level.tt_conditions
    out.add(title(f"{number}.5 Leakage at SS", "-"))
    out.add(f"Leakage at SS is an estimate from the kit's SS libraries, whose headers state "
            f"{temperature:g} C and {voltage:g} V (TT: {tt_temperature:g} C, {tt_voltage:g} V), with the pin states "
            f"of the same workload. The last two columns swap every SLVT cell to LVT or RVT. Leakage is in mW.")
    out.add(table(["Group", "TT", "SS", "SS, SLVT to LVT", "SS, SLVT to RVT"], rows))


def what_if_section(level, number, out):
    groups = [(CLOCK, lambda row: row["clock_network"]),
              ("Sequential", lambda row: row["register"] and not row["clock_network"]),
              (COMBINATIONAL, lambda row: level.group_of(row) == COMBINATIONAL),
              (PORTS, lambda row: row["port_buffer"])]
    macros = {name: row for name, row in level.tt.items() if row["kind"] == "macro"}
    rows = []
    for label, keep in groups:
        power = sum(total(row["base"]) for row in level.cells.values() if keep(row)) * MW
        rows.append([label, mw(power)] + [mw(-level.delta(what, keep)) for what in ("smaller", "lvt", "rvt")])
    rows.append(["Macros (Liberty)", mw(sum(total(row["base"]) for row in macros.values()) * MW)]
                + [mw(-level.delta(what, rows=macros)) for what in ("smaller", "lvt", "rvt")])
    rows.append(["All", mw(level.own_total)]
                + [mw(-level.delta(what, rows=level.tt)) for what in ("smaller", "lvt", "rvt")])
    swapped = sum(1 for row in level.cells.values() if row["cell"].endswith("_SL"))
    resized = sum(1 for row in level.cells.values()
                  if (row["clock_network"] or row["port_buffer"]) and total(row["smaller"]) != total(row["base"]))
    out.add(title(f"{number}.6 What-ifs", "-"))
    out.add(f"Each what-if below changes cells in the database and evaluates every instance again with the same "
            f"activity at TT. Timing, skew and slew are not looked at, so each is a ceiling. The first takes every "
            f"buffer and inverter of the clock network and at the ports one size down (the largest smaller cell "
            f"of its family and threshold, {resized:,} cells touched). The others swap all {swapped:,} SLVT cells "
            f"to LVT, and then to RVT. Changes are in mW, a reduction negative.")
    out.add(table(["Group", "As signed off", "One size down", "SLVT to LVT", "SLVT to RVT"], rows))

    edges = [50.0, 100.0, 150.0]
    if level.margins:
        edges += [margin + SWAP_ROOM_PS for margin in level.margins]
    edges = sorted(set(edges))
    bins = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, row in level.cells.items():
        if row["clock_network"] or not row["cell"].endswith("_SL"):
            continue
        slack = level.ss[name]["setup_slack_ns"]
        if slack is None:
            key = len(edges) + 1
        else:
            key = sum(1 for edge in edges if slack * 1e3 >= edge)
        entry = bins[key]
        entry[0] += 1
        entry[1] += total(row["base"]) * MW
        entry[2] += (total(row["base"]) - total(row["lvt"])) * MW
        entry[3] += (total(row["base"]) - total(row["rvt"])) * MW
    labels = [f"below {edges[0]:g}"] + [f"{low:g} to {high:g}" for low, high in zip(edges, edges[1:])] \
        + [f"{edges[-1]:g} and more", "no timed path"]
    rows = []
    for key, label in enumerate(labels):
        if key in bins:
            entry = bins[key]
            rows.append([label, f"{entry[0]:,}", mw(entry[1]), mw(-entry[2]), mw(-entry[3])])
    slacks = [row["setup_slack_ns"] for name, row in level.ss.items()
              if row["setup_slack_ns"] is not None and not level.tt[name]["clock_network"]]
    check = level.figures.get("setup_slack_func_SS_ns")
    against = f", against the check's {check * 1e3:.1f} ps" if check is not None else ""
    out.add(f"The SLVT cells outside the clock network are given below by their worst setup slack at SS. The "
            f"slack comes from the breakdown's own SS timing on the run's extraction, in the mode that the check "
            f"wrote, with its derates, and paths from a macro's clock arcs left untimed. Its worst slack outside "
            f"the clock network is {min(slacks) * 1e3:.1f} ps{against}. The changes are each cell's own power in "
            f"the what-ifs above (mW at TT).")
    out.add(table(["Setup slack at SS (ps)", "Cells", "Power", "SLVT to LVT", "SLVT to RVT"], rows))


def clock_gating_section(level, number, out):
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, []])
    for name, row in level.registers().items():
        unit = level.units[name][0]
        clock_pins = row["clock_only"][0] * MW
        entry = sums[unit]
        entry[0] += 1
        entry[1] += clock_pins
        if ENABLE_FLOP.search(name):
            entry[2] += clock_pins
        if row["clock_density"]:
            toggles = row["output_density"] / (row["clock_density"] / 2.0)
            entry[5].append(toggles)
            if toggles < HELD_MOST:
                entry[3] += clock_pins
            if toggles < HELD_NEARLY:
                entry[4] += clock_pins
    ordered = sorted(sums.items(), key=lambda item: -item[1][1])
    rows = []
    for unit, entry in ordered:
        median = f"{statistics.median(entry[5]):.2f}" if entry[5] else "-"
        rows.append([unit, f"{entry[0]:,}", mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]),
                     percent(entry[3], entry[1]), median])
    overall = [sum(entry[index] for entry in sums.values()) for index in range(5)]
    toggles = [value for entry in sums.values() for value in entry[5]]
    rows.append(["All", f"{overall[0]:,}", mw(overall[1]), mw(overall[2]), mw(overall[3]), mw(overall[4]),
                 percent(overall[3], overall[1]), f"{statistics.median(toggles):.2f}" if toggles else "-"])
    out.add(title(f"{number}.7 Flop Clocks by Unit", "-"))
    out.add(f"Flop clock-pin power (the estimate of section {number}.1, mW) is given below by unit, with the part "
            f"in registers that synthesis mapped with an enable, and in registers loaded in fewer than half, or a "
            f"tenth, of their clock cycles. A register loaded with fresh data changes its output in about half of "
            f"those cycles, so the load rate is taken as twice the output's toggles per cycle of its own clock "
            f"pin, and a register held in most cycles toggles fewer than {HELD_MOST:g} times per cycle.")
    out.add(table(["Unit", "Registers", "Clock pins", "With enable", "Held > 50%", "Held > 90%",
                   "Held > 50% (%)", "Median toggles"], rows))


# ------------------------------------------------------------------------------
# Levers
# ------------------------------------------------------------------------------

def drive_strength_gain(level, voltage):
    registers = level.registers()
    reference = defaultdict(lambda: ([], []))
    for row in registers.values():
        family, vt = cell_parts(row["cell"])
        if re.search(r"x1_ASAP7", row["cell"]) and row["clock_density"]:
            reference[(family, vt)][0].append(row["clock_pin_ff"])
            reference[(family, vt)][1].append(row["clock_only"][0] / row["clock_density"])
    gain = 0.0
    count = 0
    for row in registers.values():
        family, vt = cell_parts(row["cell"])
        if re.search(r"x1_ASAP7", row["cell"]) or (family, vt) not in reference or not row["clock_density"]:
            continue
        caps, energies = reference[(family, vt)]
        extra_cap = max(0.0, row["clock_pin_ff"] - statistics.median(caps)) * 1e-15
        extra_internal = max(0.0, row["clock_only"][0] - statistics.median(energies) * row["clock_density"])
        saved = 0.5 * extra_cap * voltage ** 2 * row["clock_density"] + extra_internal
        gain += saved
        count += saved > 0.0
    return gain * MW, count


def lever_rows(level):
    voltage = level.tt_conditions[1]
    clock = lambda row: row["clock_network"]
    non_clock = lambda row: not row["clock_network"]
    clock_side = lambda row: row["clock_network"] or row["register"]
    port_side = lambda row: not row["clock_network"] and not row["register"]
    registers = level.registers()
    rows = []

    slvt = {name: row for name, row in level.cells.items() if row["cell"].endswith("_SL") and not row["clock_network"]}
    touched = sum(total(row["base"]) for row in slvt.values()) * MW
    ceiling_lvt = level.delta("lvt", non_clock)
    ceiling_rvt = level.delta("rvt", non_clock)
    margin = level.margins[0] if level.margins else 0.0

    def slack_of(name):
        return level.ss[name]["setup_slack_ns"]

    def own_gain(low, high):
        return sum(total(row["base"]) - total(row["lvt"]) for name, row in slvt.items()
                   if slack_of(name) is not None and low <= slack_of(name) * 1e3 < high) * MW

    roomy = own_gain(margin + SWAP_ROOM_PS, float("inf"))
    rows.append(["(a) SLVT to LVT or RVT", level.name, mw(touched, 2),
                 f"{mw(roomy, 2)} (ceiling {mw(ceiling_lvt, 2)}, RVT {mw(ceiling_rvt, 2)})",
                 f"{len(slvt):,} SLVT cells outside the clock network, flops included. Expected: LVT on cells "
                 f"with at least {margin + SWAP_ROOM_PS:g} ps of setup slack at SS (repair margin {margin:g} ps "
                 f"plus {SWAP_ROOM_PS:g} ps). Ceiling: every SLVT cell swapped."])

    if level.margins and level.margins[1] < level.margins[0]:
        current, lower = level.margins
        low, high = lower + SWAP_ROOM_PS, current + SWAP_ROOM_PS
        held = {name: row for name, row in slvt.items()
                if slack_of(name) is not None and low <= slack_of(name) * 1e3 < high}
        rows.append([f"(b) Repair margin {current:g} to {lower:g} ps", level.name,
                     mw(sum(total(row["base"]) for row in held.values()) * MW, 2), mw(own_gain(low, high), 2),
                     f"{len(held):,} SLVT cells with {low:g} to {high:g} ps of slack, which the lower margin "
                     f"gives the room of (a). Sizing and buffers that repair adds for the margin are left out."])

    drive_gain, drive_count = drive_strength_gain(level, voltage)
    clock_power = sum(total(row["base"]) for row in level.cells.values() if row["clock_network"]) * MW
    clock_pins = sum(row["clock_only"][0] for row in registers.values()) * MW
    vt_gain = level.delta("lvt", clock)
    size_gain = level.delta("smaller", clock_side) + level.delta("smaller", rows={
        name: row for name, row in level.tt.items() if row["kind"] == "macro"})
    rows.append(["(c) Clock buffers and flop drive", level.name, mw(clock_power + clock_pins, 2),
                 mw(vt_gain + size_gain + drive_gain, 2),
                 f"Clock network {mw(clock_power, 2)} and flop clock pins {mw(clock_pins, 2)}. Clock cells to "
                 f"LVT {mw(vt_gain, 2)}, one size down {mw(size_gain, 2)} (skew not looked at), {drive_count:,} "
                 f"flops above x1 to the x1 clock pin {mw(drive_gain, 2)}."])

    ports = sum(total(row["base"]) for row in level.cells.values() if row["port_buffer"]) * MW
    count = sum(1 for row in level.cells.values() if row["port_buffer"])
    rows.append(["(d) Port buffers", level.name, mw(ports, 2), mw(level.delta("smaller", port_side), 2),
                 f"{count:,} buffers and inverters at the ports. Gain: one size down, timing not looked at, "
                 f"with the loads that drive them."])

    held_gain = 0.0
    held_power = 0.0
    for row in registers.values():
        if not row["clock_density"]:
            continue
        toggles = row["output_density"] / (row["clock_density"] / 2.0)
        if toggles < HELD_MOST:
            held_power += row["clock_only"][0]
            held_gain += row["clock_only"][0] * (1.0 - 2.0 * toggles)
    rows.append(["(e) RTL clock gating", level.name, mw(clock_pins, 2), mw(held_gain * MW, 2),
                 f"{percent(held_power * MW, clock_pins)}% of flop clock-pin power is in registers held in more "
                 f"than half of their cycles. Gain: their clock pins in the cycles where they are not loaded, "
                 f"a bound that leaves out the gates' own power and enables shared by few registers."])
    return rows


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def summary(level):
    sums = level.groups()
    part = lambda group: sum(sums[group][1:]) * MW
    sequential = part(CLOCK_PINS) + part(SEQUENTIAL)
    units = defaultdict(float)
    for name, row in level.cells.items():
        units[level.units[name][0]] += total(row["base"]) * MW
    largest = sorted(((unit, power) for unit, power in units.items() if "(" not in unit and unit != "No unit"),
                     key=lambda item: -item[1])[:3]
    slvt = [row for row in level.cells.values() if row["cell"].endswith("_SL")]
    slvt_power = sum(total(row["base"]) for row in slvt) * MW
    macro_count = sum(entry["count"] for entry in level.macros.values())
    text = (f"``{level.name}`` takes {mw(level.figures['power_mw'], 2)} mW at TT: {mw(level.cell_power, 2)} mW in "
            f"standard cells and {mw(level.macro_power, 2)} mW in its {macro_count} macros. Of the standard "
            f"cells, registers take {percent(sequential, level.cell_power)}% ({mw(sequential, 2)} mW), about "
            f"{mw(part(CLOCK_PINS), 2)} mW of it in their clock pins alone, combinational cells "
            f"{percent(part(COMBINATIONAL), level.cell_power)}%, the clock network "
            f"{percent(part(CLOCK), level.cell_power)}% and port buffers {percent(part(PORTS), level.cell_power)}%. "
            f"The largest units are "
            + words(f"``{unit}`` ({percent(power, level.cell_power)}%)" for unit, power in largest)
            + f". SLVT cells are {percent(len(slvt), len(level.cells))}% of the cells and take "
            f"{percent(slvt_power, level.cell_power)}% of the power.")
    return text


def main():
    parser = argparse.ArgumentParser(description="standard-cell power tables of sign-off runs")
    parser.add_argument("folders", nargs="+", help="folders holding TT.tsv and SS.tsv of power_breakdown.tcl")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--run", help="the sign-off run that the folders come from")
    parser.add_argument("--command", help="the command that generates the document")
    parser.add_argument("--margin", action="append", default=[],
                        help="LEVEL=CURRENT[:LOWER], a level's setup repair margin and one to try, in ps")
    parser.add_argument("--root", default=".", help="root of the checkout, for the sign-off configurations")
    args = parser.parse_args()

    try:
        margins = {}
        for entry in args.margin:
            found = re.fullmatch(r"([\w.-]+)=([\d.]+)(?::([\d.]+))?", entry)
            if not found:
                raise CannotRun(f"--margin '{entry}' is not LEVEL=CURRENT or LEVEL=CURRENT:LOWER")
            current = float(found.group(2))
            margins[found.group(1)] = (current, float(found.group(3) or current))
        levels = [Level(folder, Path(args.root), margins) for folder in args.folders]
    except CannotRun as error:
        print(f"power_breakdown: cannot run: {error}", file=sys.stderr)
        return 2
    except Mismatch as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        return 1

    names = words(level.name for level in levels)
    origin = f"run {args.run}" if args.run else "the sign-off folders " + ", ".join(
        str(level.signoff_out) for level in levels)
    command = f" with ``{args.command}``" if args.command else ""
    out = Document()
    rule = ".. " + "=" * 76
    out.add(f"{rule}\n.. {Path(args.out).name}\n.. Standard-cell power by group, unit and threshold\n{rule}\n"
            f".. Generated by scripts/power_breakdown.py from {origin}{command}.\n.. Do not edit.")
    heading = f"Power Breakdown of Run {args.run}" if args.run else f"Power Breakdown of {names}"
    out.add("=" * len(heading) + "\n" + heading + "\n" + "=" * len(heading))
    generated = (f"This record was generated by ``{args.command}`` from the sign-off folders "
                 + words(f"``{level.folder_name}``" for level in levels) + ". ") if args.command else ""
    out.add(generated + f"The tables below break down the power that the sign-off check computed for {names}"
            + (f" in run {args.run}" if args.run else "") + ". Each level's instances were evaluated again "
            "from the check's own inputs (libraries, final database, TT parasitics, port loads and the activity "
            "of the workload run without cell delays, so glitches are left out). The recomputed totals and the "
            "check's own are given below.")
    rows = []
    for level in levels:
        rows.append([level.name, mw(level.own_total), mw(level.check_total),
                     f"{level.worst_instance * 1e9:.3g}", mw(level.figures["power_mw"]),
                     mw(level.cell_power + level.macro_power)])
    out.add(table(["Level", "Recomputed (mW)", "instances.tsv (mW)", "Worst instance (nW)", "Check total (mW)",
                   "Cells and macros (mW)"], rows))

    out.add(title("1. Where the Power Goes", "="))
    for level in levels:
        out.add(summary(level))

    for index, level in enumerate(levels, start=2):
        out.add(title(f"{index}. {level.name}", "="))
        for section in (group_section, unit_section, threshold_section, family_section, leakage_section,
                        what_if_section, clock_gating_section):
            section(level, index, out)

    number = len(levels) + 2
    out.add(title(f"{number}. Expected Gains", "="))
    out.add("Each lever below is given with the standard-cell power that it touches and a rough gain at TT, "
            "before anything is tried (mW). Gains of different levers overlap and do not add up.")
    out.add(table(["Lever", "Level", "Touches", "Gain", "Basis"],
                  [row for level in levels for row in lever_rows(level)], left=2, wrap=64))

    out.add(title(f"{number + 1}. Estimates and Limits", "="))
    out.add("The following rest on estimates or were not checked:")
    out.add("\n".join([
        "* Glitch power is left out, as in the check, since the activity comes from a run without cell delays.",
        "* Flop clock pins are the registers' internal power with every other pin held still, which leaves "
        "out any internal power that the clock costs only when data changes.",
        "* RAM power is what Liberty and the configuration state, so every level total is an estimate.",
        "* No what-if was timed: the swaps, the smaller buffers and the lower margin may each miss setup or "
        "hold, skew or slew limits that are not looked at.",
        "* Setup slack is the breakdown's own SS timing with the kit's libraries, and not the check's.",
        "* Leakage at SS takes the pin states of the TT workload.",
    ]))

    Path(args.out).write_text(out.text())
    print(f"power_breakdown: {names} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
