#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py  Share of SLVT cells in a netlist or DEF
# ==============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PERCENT = 32.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)", re.IGNORECASE)
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
                 "assign", "supply0", "supply1", "tri", "parameter", "localparam"}


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def def_masters(text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise CannotRun("no COMPONENTS section")
    declared = int(match.group(1))
    masters = Counter()
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CannotRun(f"unparsed component: {entry.strip()[:80]}")
        masters[words[2]] += 1
    if sum(masters.values()) != declared:
        raise CannotRun(f"COMPONENTS declares {declared}, {sum(masters.values())} read")
    return masters


def verilog_masters(text, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
        cells = Counter()
        for statement in body.split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(\s*\[[^\]]*\])?)\s*\(",
                             statement, re.S)
            if found and found.group(1) not in VERILOG_WORDS:
                cells[found.group(1)] += 1
        modules[name] = cells
    if not modules:
        raise CannotRun("no module found")
    if top is None:
        used = {master for cells in modules.values() for master in cells}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CannotRun(f"top module unclear among {tops}, name it with --top")
        top = tops[0]
    if top not in modules:
        raise CannotRun(f"no module {top}")

    def flatten(name, depth):
        if depth > 32:
            raise CannotRun(f"hierarchy too deep at {name}")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, depth + 1).items():
                    total[leaf] += count * leaf_count
            else:
                total[master] += count
        return total

    return flatten(top, 0)


# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a level")
    parser.add_argument("path", nargs="?", help="netlist (.v) or DEF, default build/LEVEL/final/LEVEL.def")
    parser.add_argument("--level", default="dtx_lane")
    parser.add_argument("--top", help="top module of a netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent")
    args = parser.parse_args()

    path = Path(args.path or f"build/{args.level}/final/{args.level}.def")
    try:
        if not path.is_file():
            raise CannotRun(f"no file {path}")
        text = path.read_text(errors="replace")
        if path.suffix == ".def" or re.search(r"^DESIGN\s", text, re.M):
            masters = def_masters(text)
        else:
            masters = verilog_masters(text, args.top)
        standard = {m: n for m, n in masters.items() if STANDARD_CELL.search(m) and not PHYSICAL_ONLY.match(m)}
        total = sum(standard.values())
        if total == 0:
            raise CannotRun("no standard cells found")
    except (CannotRun, OSError) as error:
        print(f"slvt_share: cannot run: {error}", file=sys.stderr)
        print(f"FIGURE slvt_share - % limit {args.limit:g} FAIL")
        return 2

    slvt = sum(n for m, n in standard.items() if m.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share: {path}: {slvt} SLVT of {total} standard cells, "
          f"{sum(masters.values()) - total} other instances left out")
    print(f"FIGURE slvt_share {share:.2f} % limit {args.limit:g} {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
