#!/usr/bin/env python3
# ==============================================================================
# lclk_grade_sdc.py  Lane constraints at another lclk period
# ==============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

PERIOD_LINE = re.compile(r"^(set\s+lclk_period\s+)([0-9.]+)\s*$", re.M)


def bound_pattern(value):
    return re.compile(r"^(set_max_delay\s+-ignore_clock_latency\s+)" + re.escape(value) + r"(\s)", re.M)


def main():
    parser = argparse.ArgumentParser(description="copy of the lane's constraints with lclk at another period")
    parser.add_argument("sdc", help="the lane's functional constraints")
    parser.add_argument("--lclk-ps", type=float, required=True, help="lclk period in ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.sdc).read_text()

    # Period of the lclk family
    periods = PERIOD_LINE.findall(text)
    if len(periods) != 1:
        sys.exit(f"lclk_grade_sdc: expected one lclk_period line in {args.sdc}, found {len(periods)}")
    old_period = periods[0][1]
    new_period = f"{args.lclk_ps:g}"
    text = PERIOD_LINE.sub(lambda match: match.group(1) + new_period, text)

    # The release writes its one-period bounds as the period in whole ps, so
    # every set_max_delay of exactly that value follows the period
    old_bound = f"{math.floor(float(old_period)):.1f}"
    new_bound = f"{math.floor(args.lclk_ps):.1f}"
    text, bounds = bound_pattern(old_bound).subn(lambda match: match.group(1) + new_bound + match.group(2), text)
    if bounds == 0:
        sys.exit(f"lclk_grade_sdc: no set_max_delay of {old_bound} in {args.sdc}")

    Path(args.out).write_text(text)
    print(f"lclk_grade_sdc: lclk_period {old_period} -> {new_period}, "
          f"{bounds} set_max_delay {old_bound} -> {new_bound}")


if __name__ == "__main__":
    main()
