#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from collections import Counter

CELL = re.compile(r"^\s+(\S+)\s+\\?\S+\s*\(\s*$")


def setting(path, name):
    match = re.search(rf"^set {name} (\S+)", open(path).read(), re.M)
    if not match:
        sys.exit(f"FAIL {path}: no setting {name}")
    return float(match.group(1))


def count(netlist):
    masters = Counter()
    for line in open(netlist):
        match = CELL.match(line)
        if match:
            masters[match.group(1)] += 1
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", help="settings file in place of the level's own")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()
    failed = 0
    print(f"{'level':10} {'cells':>8} {'logic':>8} {'flops':>7} {'estimate':>9} {'ceiling':>8}")
    for level in args.levels:
        settings = args.settings or f"flow/settings/{level}.tcl"
        estimate = setting(settings, "cell_estimate")
        tolerance = setting(settings, "cell_tolerance_pct") / 100
        with open(f"signoff/{level}.limits.toml", "rb") as handle:
            ceiling = 1.5 * tomllib.load(handle)["cells"]
        try:
            masters = count(f"build/{level}/synth.v")
        except OSError as error:
            print(f"FAIL {level}: {error}")
            failed += 1
            continue
        total = sum(masters.values())
        logic = sum(n for name, n in masters.items() if not re.match(r"(BUF|TIE)", name))
        flops = sum(n for name, n in masters.items() if re.match(r"(DFF|SDF|ASYNC)", name))
        print(f"{level:10} {total:8d} {logic:8d} {flops:7d} {estimate:9.0f} {ceiling:8.0f}")
        if logic > ceiling:
            print(f"FAIL {level}: {logic} logic cells exceed the ceiling of {ceiling:.0f}")
            failed += 1
        if abs(logic - estimate) > tolerance * estimate:
            print(f"FAIL {level}: {logic} logic cells lie more than {tolerance:.0%} from the estimate of {estimate:.0f}")
            failed += 1
    print(f"count_cells: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
