#!/usr/bin/env python3
# ==============================================================================
# check_views.py  Load check of every hand-off view
# ==============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LEVELS = ("dtx_lane", "dtx_top")
MACROS = {"dtx_lane": ["fakeregfile_128x64"], "dtx_top": ["fakeram_256x64", "fakeram7_128x64"]}
BLOCKS = {"dtx_lane": [], "dtx_top": ["dtx_lane"]}

# Nominal voltage and temperature that each corner's Liberty must carry
CORNERS = {
    "slow":    (0.63, 100.0),
    "fast":    (0.77, 0.0),
    "typical": (0.70, 25.0),
}
REFERENCE_CORNERS = {"typical"}
RFDAC_LEVELS = {"dtx_top"}
KIT_VERSIONS = {"SEQ": "220123", "INVBUF": "220122", "SIMPLE": "211120", "AO": "211120", "OA": "211120"}
VTS = ("RVT", "LVT", "SLVT")

OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit"]
STA = ["sta", "-no_init", "-exit"]
KLAYOUT = ["klayout", "-b"]
TIMEOUT_SECONDS = 1200

PROBLEM_LINE = re.compile(r"^\s*\[?(warning|error)\b", re.IGNORECASE)
QUIET_LINES = [re.compile(pattern) for pattern in (
    r"^$",
    r"^\[INFO [A-Z]+-\d+\]",
)]


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# Views of one level
# ------------------------------------------------------------------------------

def liberty_keys(level):
    keys = [f"lib_{corner}" for corner in CORNERS]
    if level in RFDAC_LEVELS:
        keys += [f"lib_rfdac_{corner}" for corner in CORNERS]
    return keys


def level_views(level):
    views = [(f"{level}.gds", "GDS", "", "gds"),
             (f"{level}.lef", "LEF", "", "lef")]
    for corner in CORNERS:
        label = corner + (", for reference" if corner in REFERENCE_CORNERS else "")
        views.append((f"{level}_{corner}.lib", "Liberty", label, f"lib_{corner}"))
    if level in RFDAC_LEVELS:
        for corner in CORNERS:
            label = corner + (", for reference" if corner in REFERENCE_CORNERS else "")
            views.append((f"{level}_rfdac_{corner}.lib", "Liberty, RF-DAC", label, f"lib_rfdac_{corner}"))
    views += [(f"{level}.v", "netlist", "", "netlist"),
              (f"{level}.spef", "SPEF", "", "spef"),
              (f"{level}.func.sdc", "SDC", "func mode", "sdc_func"),
              (f"{level}.shift.sdc", "SDC", "shift mode", "sdc_shift"),
              (f"{level}.def", "DEF", "", "def")]
    return views


# ------------------------------------------------------------------------------
# Kit files
# ------------------------------------------------------------------------------

def kit_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms/asap7"
    kit = {"tech_lef": platform / "lef/asap7_tech_1x_201209.lef",
           "cell_lefs": [platform / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")],
           "macro_lefs": {}, "macro_libs": {}, "slow_libs": []}
    for level, macros in MACROS.items():
        kit["macro_lefs"][level] = [platform / f"lef/{macro}.lef" for macro in macros]
        kit["macro_libs"][level] = [platform / f"lib/NLDM/{macro}.lib" for macro in macros]
    for vt in VTS:
        for group, version in KIT_VERSIONS.items():
            matches = sorted((platform / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_{version}.lib*"))
            if len(matches) != 1:
                raise CannotRun(f"no single {group} {vt} SS library of version {version}")
            kit["slow_libs"].append(matches[0])
    every = [kit["tech_lef"], *kit["cell_lefs"], *kit["slow_libs"]]
    for level in LEVELS:
        every += kit["macro_lefs"][level] + kit["macro_libs"][level]
    missing = [str(path) for path in every if not path.is_file()]
    if missing:
        raise CannotRun("kit files missing: " + ", ".join(missing))
    return kit


def tcl_list(paths):
    return " ".join("{%s}" % path for path in paths)


# ------------------------------------------------------------------------------
# Session scripts
# ------------------------------------------------------------------------------

TCL_VIEW = 'proc view {args} { puts "VIEW [join $args]" }\n'

LEF_TCL = """
foreach file {{{kit_lefs}}} {{ read_lef $file }}

view begin lef
read_lef {{{view}}}
set master [[ord::get_db] findMaster {level}]
if {{$master eq "" || $master eq "NULL"}} {{
  view missing macro {level}
}} else {{
  set dbu [[$master getLib] getDbUnitsPerMicron]
  view size [expr {{double([$master getWidth]) / $dbu}}] [expr {{double([$master getHeight]) / $dbu}}]
  view pins [llength [$master getMTerms]]
}}
view done
"""

LIBERTY_TCL = """
view begin {phase}
read_liberty {{{view}}}
set cell [get_lib_cells -quiet */{level}]
view cells [llength $cell]
if {{[llength $cell] == 1}} {{
  view pins [llength [get_lib_pins -of_objects $cell]]
}}
view done
"""

# Kit libraries give warning 1212 on their own arcs, so it is held back while
# they load and returned before any hand-off view is read
NETLIST_TCL = """
suppress_msg 1212
foreach file {{{kit_libs}}} {{ read_liberty $file }}
unsuppress_msg 1212

view begin netlist
foreach file {{{block_libs}}} {{ read_liberty $file }}
read_verilog {{{netlist}}}
link_design {level}
view instances [llength [get_cells *]]
view nets [llength [get_nets *]]

view begin spef
read_spef {{{spef}}}
with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
set section ""
set dangling 0
set loaded {{}}
foreach line [split $annotation \\n] {{
  set line [string trim $line]
  if {{[regexp {{^Found (\\d+) unannotated drivers\\.$}} $line -> count]}} {{
    set section full
    view unannotated $count
  }} elseif {{[regexp {{^Found (\\d+) partially unannotated drivers\\.$}} $line -> count]}} {{
    set section partial
    view partial $count
  }} elseif {{$line eq ""}} {{
    continue
  }} elseif {{$section eq "full"}} {{
    set pin [get_pins -quiet $line]
    if {{[llength $pin] != 1}} {{
      view unparsed $line
      continue
    }}
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {{[llength $net] == 1 && $net ne "NULL"}} {{
      set loads [expr {{[llength [get_pins -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}}]
    }}
    if {{$loads == 0}} {{
      incr dangling
    }} else {{
      lappend loaded $line
    }}
  }} elseif {{$section eq "partial"}} {{
    lappend loaded $line
  }} else {{
    view unparsed $line
  }}
}}
view dangling $dangling
view loaded [llength $loaded] [lrange $loaded 0 4]
view done
"""

# The constraints measure the mean clock arrival as they are read, so the
# design is routed, annotated and marked as having its tree first
SDC_TCL = """
suppress_msg 1212
foreach file {{{kit_libs}}} {{ read_liberty $file }}
unsuppress_msg 1212
foreach file {{{block_libs}}} {{ read_liberty $file }}
read_verilog {{{netlist}}}
link_design {level}
read_spef {{{spef}}}
set ::clock_tree_built 1

view begin {phase}
read_sdc {{{view}}}
view clocks [llength [all_clocks]]
view done
"""

DEF_TCL = """
foreach file {{{kit_lefs}}} {{ read_lef $file }}

view begin def
foreach file {{{block_lefs}}} {{ read_lef $file }}
read_def {{{view}}}
set block [ord::get_db_block]
if {{$block eq "" || $block eq "NULL"}} {{
  view missing block
}} else {{
  set die [$block getDieArea]
  view design [$block getName]
  view die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]
  view instances [llength [$block getInsts]]
}}
view done
"""

GDS_PROBE = """
import pya

layout = pya.Layout()
print("VIEW begin gds")
layout.read(gds)
tops = layout.top_cells()
print("VIEW top", len(tops), " ".join(cell.name for cell in tops))
for cell in tops:
    box = cell.dbbox()
    print("VIEW box", cell.name, box.left, box.bottom, box.right, box.top)
print("VIEW dbu", layout.dbu)
print("VIEW done")
"""


# ------------------------------------------------------------------------------
# Running a session and reading its output
# ------------------------------------------------------------------------------

def run_session(name, command, script, work, variables=()):
    """Run one tool session and sort its output into phases."""
    script_path = work / f"{name}.{'py' if command is KLAYOUT else 'tcl'}"
    script_path.write_text(script if command is KLAYOUT else TCL_VIEW + script)
    log_path = work / f"{name}.log"
    phases = {"setup": {"problems": [], "values": {}}}
    phase = "setup"
    finished = False

    if command is KLAYOUT:
        arguments = command + list(variables) + ["-r", str(script_path)]
    else:
        arguments = command + [str(script_path)]
    try:
        with open(log_path, "w") as log:
            process = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT,
                                     timeout=TIMEOUT_SECONDS, cwd=work)
        status = process.returncode
    except FileNotFoundError:
        phases["setup"]["problems"].append(f"no command {command[0]}")
        return phases
    except subprocess.TimeoutExpired:
        status = None
        phases["setup"]["problems"].append(f"timed out after {TIMEOUT_SECONDS} s")

    for line in log_path.read_text(errors="replace").splitlines():
        line = line.rstrip()
        if line.startswith("VIEW begin "):
            phase = line.split()[2]
            phases[phase] = {"problems": [], "values": {}}
            continue
        if line == "VIEW done":
            finished = True
            continue
        if PROBLEM_LINE.match(line):
            phases[phase]["problems"].append(line.strip())
        elif line.startswith("VIEW "):
            key, _, value = line[5:].partition(" ")
            if key in ("unparsed", "missing"):
                phases[phase]["problems"].append(f"{key}: {value}")
            phases[phase]["values"][key] = value
        elif phase != "setup" and not any(pattern.match(line) for pattern in QUIET_LINES):
            phases[phase]["problems"].append(f"unparsed line: {line.strip()}")

    if status not in (0, None):
        phases[phase]["problems"].append(f"exit status {status}")
    if not finished:
        phases[phase]["problems"].append(f"output stops in phase {phase} (log {log_path})")
    return phases


def phase_result(phases, phase, keys):
    """Problems and values of one phase, with any failure of the setup."""
    problems = [f"setup: {problem}" for problem in phases["setup"]["problems"]]
    if phase not in phases:
        return problems + [f"phase {phase} never started"], {}
    problems += phases[phase]["problems"]
    values = phases[phase]["values"]
    problems += [f"no {key} in the output" for key in keys if key not in values]
    return problems, values


def number(values, key, index=0):
    try:
        return float(values[key].split()[index])
    except (KeyError, IndexError, ValueError):
        return None


# ------------------------------------------------------------------------------
# Checks of one level
# ------------------------------------------------------------------------------

def start_level(level, handoff, kit, work, pool):
    folder = handoff / level
    views = level_views(level)
    results = {}
    paths = {key: folder / file for file, _, _, key in views}
    present = {key for key, path in paths.items() if path.is_file() and path.stat().st_size > 0}
    for key in paths:
        if key not in present:
            results[key] = (False, "missing or empty")

    expected = {file for file, _, _, _ in views}
    strays = sorted(path.name for path in folder.iterdir() if path.name not in expected) if folder.is_dir() else []

    kit_lefs = [kit["tech_lef"], *kit["cell_lefs"], *kit["macro_lefs"][level]]
    kit_libs = [*kit["slow_libs"], *kit["macro_libs"][level]]
    block_lefs = [handoff / block / f"{block}.lef" for block in BLOCKS[level]]
    block_libs = [handoff / block / f"{block}_slow.lib" for block in BLOCKS[level]]
    sessions = {}

    def start(name, command, script, variables=()):
        sessions[name] = pool.submit(run_session, f"{level}.{name}", command, script, work, variables)

    if "lef" in present:
        start("lef", OPENROAD, LEF_TCL.format(kit_lefs=tcl_list(kit_lefs), view=paths["lef"], level=level))
    for key in liberty_keys(level):
        if key in present:
            for tool, command in (("openroad", OPENROAD), ("sta", STA)):
                start(f"{key}.{tool}", command,
                      LIBERTY_TCL.format(phase=key, view=paths[key], level=level))
    common = dict(kit_libs=tcl_list(kit_libs), block_libs=tcl_list(block_libs), level=level,
                  netlist=paths["netlist"], spef=paths["spef"])
    if {"netlist", "spef"} <= present:
        start("netlist", STA, NETLIST_TCL.format(**common))
        for mode in ("func", "shift"):
            key = f"sdc_{mode}"
            if key in present:
                start(key, STA, SDC_TCL.format(phase=key, view=paths[key], **common))
    else:
        for key in ("netlist", "spef", "sdc_func", "sdc_shift"):
            results.setdefault(key, (False, "not checked, netlist or SPEF missing"))
    if "def" in present:
        start("def", OPENROAD, DEF_TCL.format(kit_lefs=tcl_list(kit_lefs), block_lefs=tcl_list(block_lefs),
                                              view=paths["def"]))
    if "gds" in present:
        start("gds", KLAYOUT, GDS_PROBE, ["-rd", f"gds={paths['gds']}"])
    return dict(level=level, views=views, paths=paths, present=present, results=results, strays=strays,
                folder=folder, sessions=sessions)


def finish_level(plan):
    level, views, paths, present, results = (plan[key] for key in ("level", "views", "paths", "present", "results"))
    done = {name: future.result() for name, future in plan["sessions"].items()}
    figures = {}

    # LEF
    if "lef" in done:
        problems, values = phase_result(done["lef"], "lef", ["size", "pins"])
        width, height = number(values, "size", 0), number(values, "size", 1)
        if width is not None and height is not None:
            figures["lef"] = (width, height)
        size = f"{width:.3f} x {height:.3f} um" if "lef" in figures else "no size"
        results["lef"] = verdict(problems, f"openroad, macro {level} {size}, {values.get('pins', '?')} pins")

    # Liberty in both tools, and its nominal corner
    for key in liberty_keys(level):
        voltage, temperature = CORNERS[key.rsplit("_", 1)[1]]
        if key not in present:
            continue
        problems = []
        counts = []
        for tool in ("openroad", "sta"):
            found, values = phase_result(done[f"{key}.{tool}"], key, ["cells", "pins"])
            problems += [f"{tool}: {problem}" for problem in found]
            if values.get("cells") != "1":
                problems.append(f"{tool}: {values.get('cells', 'no')} cells named {level}")
            counts.append(values.get("pins", "?"))
        nominal = liberty_nominal(paths[key])
        if nominal != (voltage, temperature):
            problems.append(f"nominal voltage and temperature {nominal}, expected {(voltage, temperature)}")
        results[key] = verdict(problems, f"openroad and sta, {counts[0]} pins, {voltage:.2f} V {temperature:g} C")

    # Netlist and SPEF
    if "netlist" in done:
        problems, values = phase_result(done["netlist"], "netlist", ["instances", "nets"])
        results["netlist"] = verdict(problems, f"sta link_design, {values.get('instances', '?')} instances")
        problems, values = phase_result(done["netlist"], "spef", ["unannotated", "partial", "dangling", "loaded"])
        loaded = values.get("loaded", "?").split(" ", 1)
        if loaded[0] != "0":
            problems.append(f"unannotated drivers with loads: {values.get('loaded', '?')}")
        if values.get("partial") != "0":
            problems.append(f"partially annotated drivers: {values.get('partial', '?')}")
        if values.get("dangling") != values.get("unannotated") and loaded[0] == "0":
            problems.append(f"{values.get('unannotated')} unannotated, {values.get('dangling')} without load")
        results["spef"] = verdict(problems, f"sta read_spef, every loaded net annotated, "
                                            f"{values.get('dangling', '?')} drivers without load unannotated")

    # Constraints of both modes
    for mode in ("func", "shift"):
        key = f"sdc_{mode}"
        if key in done:
            problems, values = phase_result(done[key], key, ["clocks"])
            results[key] = verdict(problems, f"sta read_sdc, {values.get('clocks', '?')} clocks, no warning")

    # DEF
    if "def" in done:
        problems, values = phase_result(done["def"], "def", ["design", "die", "instances"])
        if values.get("design", level) != level:
            problems.append(f"design {values['design']}")
        die = [number(values, "die", index) for index in range(5)]
        if None not in die:
            figures["def"] = tuple(value / die[4] for value in die[:4])
            figures["def_unit"] = 1.0 / die[4]
            figures["die"] = " ".join(f"{value:.0f}" for value in die[:4]) + f" at {die[4]:.0f} per um"
        results["def"] = verdict(problems, f"openroad read_def, {values.get('instances', '?')} instances")

    # GDS against the LEF and DEF outlines
    if "gds" in done:
        problems, values = phase_result(done["gds"], "gds", ["top", "box", "dbu"])
        top = values.get("top", "0").split()
        if top != ["1", level]:
            problems.append(f"top cells: {values.get('top', 'none')}, expected only {level}")
        box = values.get("box", "").split()
        grid = max(number(values, "dbu") or 0.0, figures.get("def_unit", 0.0))
        text = "klayout, no box"
        if len(box) == 5 and box[0] == level:
            left, bottom, right, top_edge = (float(value) for value in box[1:])
            text = f"klayout, top cell {level}, {right - left:.3f} x {top_edge - bottom:.3f} um"
            figures["gds"] = (left, bottom, right, top_edge)
            figures["grid"] = grid
            if "lef" not in figures:
                problems.append("no LEF size to compare")
            elif max(abs(right - left - figures["lef"][0]), abs(top_edge - bottom - figures["lef"][1])) > grid:
                problems.append(f"box {right - left} x {top_edge - bottom} against LEF size "
                                f"{figures['lef'][0]} x {figures['lef'][1]}")
            if "def" not in figures:
                problems.append("no DEF die area to compare")
            elif max(abs(a - b) for a, b in zip((left, bottom, right, top_edge), figures["def"])) > grid:
                problems.append(f"box {left} {bottom} {right} {top_edge} against DEF die area {figures['def']}")
        else:
            problems.append(f"box line {values.get('box', 'missing')}")
        results["gds"] = verdict(problems, text)

    rows = []
    for file, kind, corner, key in views:
        size = paths[key].stat().st_size if paths[key].is_file() else 0
        ok, text = results.get(key, (False, "not checked"))
        rows.append((level, file, kind, corner, size, ok, text))
    for stray in plan["strays"]:
        size = (plan["folder"] / stray).stat().st_size
        rows.append((level, stray, "unknown", "", size, False, "not a hand-off view"))
    return rows, figures


def verdict(problems, text):
    if problems:
        return False, "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else "")
    return True, text


def liberty_nominal(path):
    header = path.read_text(errors="replace")[:4000]
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", header, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)\s*;", header, re.M)
    if not voltage or not temperature:
        return None
    return float(voltage.group(1)), float(temperature.group(1))


# ------------------------------------------------------------------------------
# Signed-off files
# ------------------------------------------------------------------------------

# Each hand-off file that a sign-off configuration names must be that file,
# byte for byte. The lane's own configuration names its GDS, DEF and SDCs,
# and the top's names its own and, under the lane's macro, the lane's GDS,
# LEF and Liberty views.
LANE_MACRO = "dtx_lane"
MODES = ("func", "shift")


def read_config(path, root, seen=()):
    if path in seen:
        raise CannotRun(f"{path} includes itself")
    if not path.is_file():
        raise CannotRun(f"no configuration {path}")
    try:
        config = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"{path}: {error}") from None
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        added = read_config(root / include, root, (*seen, path))
        for key in ("macro", "mode"):
            config[key] = config.get(key, []) + added.get(key, [])
        for key in ("files", "vars"):
            for name, value in added.get(key, {}).items():
                config.setdefault(key, {}).setdefault(name, value)
    return config


def config_path(text, config, root, where):
    """One file that an entry names, with its variables and any * resolved."""
    for name, value in config.get("vars", {}).items():
        text = text.replace(f"${name}", str(value))
    text = os.path.expandvars(text)
    if "$" in text:
        raise CannotRun(f"{where}: unresolved variable in {text}")
    if "*" in text:
        matches = sorted(root.glob(text))
        if len(matches) != 1:
            raise CannotRun(f"{where}: {text} matches {len(matches)} files, not one")
        return matches[0]
    return root / text


def signed_off(grade_folder, lane_config, top_config, root):
    """Pairs of (level, key, hand-off file, signed-off file, entry)."""
    pairs = []
    for level, config_file in zip(LEVELS, (lane_config, top_config)):
        config = read_config(config_file, root)
        name = config_file.stem

        def add(owner, key, file, entry, value):
            if not isinstance(value, str) or not value:
                raise CannotRun(f"{config_file}: no {entry}")
            path = config_path(value, config, root, f"{config_file} {entry}")
            pairs.append((owner, key, grade_folder / owner / file, path, f"{name} {entry}"))

        files = config.get("files", {})
        for kind in ("gds", "def"):
            add(level, kind, f"{level}.{kind}", f"[files] {kind}", files.get(kind))
        for mode in MODES:
            entries = [entry for entry in config.get("mode", []) if entry.get("name") == mode]
            sdc = entries[0].get("sdc", []) if len(entries) == 1 else []
            if len(sdc) != 1:
                raise CannotRun(f"{config_file}: mode {mode} must be given once with one SDC")
            add(level, f"sdc_{mode}", f"{level}.{mode}.sdc", f"[[mode]] {mode} sdc", sdc[0])
        if level == "dtx_top":
            macros = [entry for entry in config.get("macro", []) if entry.get("name") == LANE_MACRO]
            if len(macros) != 1:
                raise CannotRun(f"{config_file}: {len(macros)} [[macro]] entries named {LANE_MACRO}")
            macro = macros[0]
            add(LANE_MACRO, "gds", f"{LANE_MACRO}.gds", f"[[macro]] {LANE_MACRO} gds", macro.get("gds"))
            add(LANE_MACRO, "lef", f"{LANE_MACRO}.lef", f"[[macro]] {LANE_MACRO} lef", macro.get("lef"))
            libraries = macro.get("lib", {})
            for corner in CORNERS:
                add(LANE_MACRO, f"lib_{corner}", f"{LANE_MACRO}_{corner}.lib",
                    f"[[macro]] {LANE_MACRO} lib {corner}", libraries.get(corner))
    return pairs


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def compare(pairs):
    """Comparison rows, and the failures of each (level, key) of the grade."""
    rows = []
    failures = {}
    for level, key, handed, original, entry in pairs:
        if not handed.is_file():
            ok, text = False, "hand-off file missing"
        elif not original.is_file():
            ok, text = False, f"signed-off file {original} missing"
        else:
            mine, theirs = digest(handed), digest(original)
            ok = mine == theirs
            text = f"equal, sha256 {mine[:12]}" if ok else f"differs, sha256 {mine[:12]} against {theirs[:12]}"
        rows.append((level, handed.name, entry, ok, text))
        if not ok:
            failures.setdefault((level, key), []).append(f"{entry}: {text}")
    return rows, failures


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def simple_table(header, rows, right=()):
    table = [header] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [cell.rjust(width) if column in right else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule, *[line(row) for row in rows], rule]


def heading(text, mark):
    return [text, mark * len(text), ""]


def write_report(path, grades, commit):
    failed = sum(1 for grade in grades for row in grade["rows"] if not row[5])
    total = sum(len(grade["rows"]) for grade in grades)
    differ = sum(1 for grade in grades for row in grade["comparisons"] if not row[3])
    compared = sum(len(grade["comparisons"]) for grade in grades)
    text = [
        f".. Generated by scripts/check_views.py from the hand-off folders at commit {commit}.",
        "   Edit the script, not this file, and run make check-views to write it again.",
        "",
        "===============",
        "Hand-off Views",
        "===============",
        "",
        f"The hand-off views of every grade at commit ``{commit}`` are listed below, each with the",
        "result of loading it in the tool that reads it. The typical Liberty views are for reference",
        "only, because timing is signed off at the slow and fast corners.",
        "",
    ]
    for number, grade in enumerate(grades, start=1):
        passed = sum(1 for row in grade["rows"] if row[5])
        text += heading(f"{number}. {grade['title']}", "=")
        text += [f"The views below are taken from ``{grade['shown']}``.", ""]
        text += simple_table(
            ("Level", "File", "Kind", "Corner or mode", "Bytes", "Result"),
            [(level, f"``{file}``", kind, corner, str(size), ("pass: " if ok else "FAIL: ") + result)
             for level, file, kind, corner, size, ok, result in grade["rows"]],
            right=(4,))
        text += ["", f"{passed} of {len(grade['rows'])} views passed.", ""]

    number = len(grades) + 1
    text += heading(f"{number}. Signed-off Files", "=")
    text += ["Each file below must equal, byte for byte, the file that the named entry of a sign-off",
             "configuration gives. A view whose file differs fails above.", ""]
    text += simple_table(
        ("Grade", "Level", "File", "Entry", "Result"),
        [(grade["name"], level, f"``{file}``", f"``{entry}``", ("pass: " if ok else "FAIL: ") + result)
         for grade in grades for level, file, entry, ok, result in grade["comparisons"]])
    text += ["", f"{compared - differ} of {compared} files are equal to the signed-off ones.", ""]

    def outline(grade, level):
        figures = grade["outlines"].get(level, {})
        lef = "{:.3f} x {:.3f}".format(*figures["lef"]) if "lef" in figures else "none"
        gds = "{:.3f} {:.3f} {:.3f} {:.3f}".format(*figures["gds"]) if "gds" in figures else "none"
        grid = f"{figures['grid']:g}" if "grid" in figures else "none"
        return (grade["name"], level, lef, figures.get("die", "none"), gds, grid)

    text += heading(f"{number + 1}. Outlines", "=")
    text += ["The outline of each level is given below as its three views carry it. The GDS box must",
             "match the LEF size and the DEF die area within the grid unit, which is the coarser of the",
             "GDS and DEF database units.", ""]
    text += simple_table(("Grade", "Level", "LEF SIZE (um)", "DEF DIEAREA", "GDS box (um)", "Grid (um)"),
                         [outline(grade, level) for grade in grades for level in LEVELS])
    text += [""]
    text += heading(f"{number + 2}. Checks", "=")
    text += [
        "Every LEF is read in openroad after the technology, cell and macro LEFs, and its macro",
        "must carry the level's name. Each Liberty view is read alone in openroad and in sta, and",
        "its nominal voltage and temperature must match its corner. The netlist is linked in sta",
        "on the kit's SS libraries, the macros and, for the top, the lane's slow view of the same",
        "grade. Its SPEF must annotate every driver whose net has a load. Drivers with no net or",
        "with a net that has no load are left out by the extraction, so they are counted but pass.",
        "Both constraint files are read in sta on the annotated netlist. The DEF is read in",
        "openroad with the same LEFs, and for the top with the lane's hand-off LEF of the same",
        "grade. The GDS must hold exactly one top cell, named after the level.",
        "",
        "Any warning, error, unparsed line, missing file, time-out or unfinished session fails",
        "the view. The check stops without a report when a sign-off configuration cannot be read",
        f"or does not name every file of section {number}.",
        "",
        f"{total - failed} of {total} views passed in all.",
        "",
    ]
    path.write_text("\n".join(text))
    return failed


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Load every hand-off view in the tool that reads it.")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--grade", nargs=5, action="append", required=True,
                        metavar=("NAME", "TITLE", "FOLDER", "LANE_CONFIG", "TOP_CONFIG"),
                        help="a grade's name, section title, hand-off folder and sign-off configurations")
    parser.add_argument("--root", type=Path, default=Path("."), help="folder that the configurations count from")
    parser.add_argument("--work", type=Path, default=Path("build/check_views"))
    parser.add_argument("--report", type=Path, default=Path("doc/handoff_views.rst"))
    parser.add_argument("--jobs", type=int, default=6)
    arguments = parser.parse_args()

    root = arguments.root.resolve()
    grades = []
    try:
        kit = kit_files()
        for name, title, folder, lane_config, top_config in arguments.grade:
            folder = Path(folder)
            if not folder.is_dir():
                raise CannotRun(f"no folder {folder}")
            slug = re.sub(r"\W+", "_", name).strip("_")
            if any(grade["slug"] == slug for grade in grades):
                raise CannotRun(f"grade {name} given twice")
            pairs = signed_off(folder.resolve(), root / lane_config, root / top_config, root)
            shown = os.path.relpath(folder.absolute(), root)
            grades.append(dict(name=name, title=title, folder=folder, slug=slug, pairs=pairs,
                               shown=folder if shown.startswith("..") else shown))
    except CannotRun as problem:
        print(f"check_views: cannot run: {problem}", file=sys.stderr)
        return 2

    arguments.work.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        for grade in grades:
            work = arguments.work.resolve() / grade["slug"]
            work.mkdir(parents=True, exist_ok=True)
            handoff = grade["folder"].resolve()
            grade["plans"] = [start_level(level, handoff, kit, work, pool) for level in LEVELS]
        for grade in grades:
            grade["comparisons"], failures = compare(grade["pairs"])
            grade["rows"], grade["outlines"] = [], {}
            for plan in grade["plans"]:
                level_rows, grade["outlines"][plan["level"]] = finish_level(plan)
                grade["rows"] += level_rows
            keys = {file: key for file, _, _, key in
                    (view for level in LEVELS for view in level_views(level))}
            for index, (level, file, kind, corner, size, ok, text) in enumerate(grade["rows"]):
                found = failures.get((level, keys.get(file)), [])
                if found:
                    text = "; ".join(found) + ("" if not ok else f" ({text})")
                    grade["rows"][index] = (level, file, kind, corner, size, False, text)

    for grade in grades:
        for level, file, kind, corner, size, ok, text in grade["rows"]:
            print(f"{'PASS' if ok else 'FAIL'}  {grade['slug']:<8} {level:<9} {file:<26} {text}")
        for level, file, entry, ok, text in grade["comparisons"]:
            print(f"{'PASS' if ok else 'FAIL'}  {grade['slug']:<8} {level:<9} {file:<26} {entry}: {text}")
    failed = write_report(arguments.report, grades, arguments.commit)
    total = sum(len(grade["rows"]) for grade in grades)
    print(f"check_views: {total - failed} of {total} views pass, report {arguments.report}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
