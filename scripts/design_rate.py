#!/usr/bin/env python3
# ==============================================================================
# design_rate.py  Design and sign-off files at another lclk period
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="copies of a level's design JSON and sign-off "
                                     "configuration with every lclk clock at another period")
    parser.add_argument("config", help="the level's sign-off configuration")
    parser.add_argument("--lclk-ns", type=float, required=True)
    parser.add_argument("--out", required=True, help="folder for the two copies")
    args = parser.parse_args()

    config_text = Path(args.config).read_text()
    found = re.search(r'^design\s*=\s*"([^"]+)"', config_text, re.M)
    if not found:
        sys.exit(f"design_rate: no design line in {args.config}")
    design = json.loads(Path(found.group(1)).read_text())

    # Every LO clock of the level, lclk in the lane and lclk0 to lclk3 in the top
    changed = 0
    for clock in design["clocks"]:
        if clock["port"].startswith("lclk"):
            clock["period_ns"] = args.lclk_ns
            clock["target_ns"] = args.lclk_ns
            changed += 1
    if changed == 0:
        sys.exit(f"design_rate: no lclk clock in {found.group(1)}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design_copy = out / Path(found.group(1)).name
    design_copy.write_text(json.dumps(design, indent=2) + "\n")

    # Only the function checks run on the copy, so the ECO's frozen comparison,
    # which names a file of the ECO's layout stage, is left out
    config_text = config_text.replace(found.group(0), f'design = "{design_copy}"')
    config_text = re.sub(r',\s*"build/eco1/eco1_frozen.toml"', "", config_text)
    config_text = re.sub(r"^\[frozen\]\n(?:[^\[\n].*\n|\n)*?(?=^\[|^#)", "", config_text, flags=re.M)
    config_copy = out / Path(args.config).name
    config_copy.write_text(config_text)
    print(f"design_rate: {changed} lclk clocks at {args.lclk_ns} ns in {design_copy} and {config_copy}")


if __name__ == "__main__":
    main()
