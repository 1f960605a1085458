#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write the release 1.4 design description from that of its patched copy")
    parser.add_argument("--base", type=Path, required=True, help="design description of the patched copy")
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--config", required=True, help="flow configuration of the release")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # The release keeps the base grade's clocks, so every period must already
    # equal its limit.
    design = json.loads(args.base.read_text())
    limits = tomllib.loads(args.limits.read_text())
    for clock in design["clocks"]:
        periods = [entry["period_ns"] for entry in limits["timing"]["clock"]
                   if entry["name"] == clock["port"] and "func" in entry.get("modes", [])]
        if periods != [clock["period_ns"]]:
            sys.exit(f"{clock['port']}: design period {clock['period_ns']} ns, limits {periods}")
    design["flow"]["config"] = args.config
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
