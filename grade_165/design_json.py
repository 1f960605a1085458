#!/usr/bin/env python3
"""Write the 165 MHz grade's design description from that of release 1.3."""
import argparse
import json
import sys
import tomllib
from pathlib import Path


def function_period(limits, clock):
    for entry in tomllib.loads(limits.read_text()).get("timing", {}).get("clock", []):
        if entry.get("name") == clock and "func" in entry.get("modes", []):
            return entry["period_ns"]
    raise SystemExit(f"{limits} gives no function period of {clock}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, required=True, help="design description of release 1.3")
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--config", required=True, help="flow configuration of the grade")
    parser.add_argument("--sdc", required=True, help="function mode constraints of the grade")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    design = json.loads(args.base.read_text())
    changed = 0
    for clock in design["clocks"]:
        period = function_period(args.limits, clock["port"])
        if clock["period_ns"] != period:
            changed += 1
        clock["period_ns"] = period
        clock["target_ns"] = period
    if changed != 1:
        sys.exit(f"{changed} clock periods changed, where the grade changes pix_clk alone")
    design["flow"] = {"config": args.config, "sdc": [args.sdc]}
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {args.out}: " + ", ".join(f"{clock['port']} {clock['period_ns']} ns" for clock in design["clocks"]))


if __name__ == "__main__":
    main()
