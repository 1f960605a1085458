#!/usr/bin/env python3
import argparse
import json
import os
import sys


# The design file of the patched copy is generated from the copy's own
# design.json, so it is never edited by hand. Every RTL, bench and model path
# and the bench data folder point into the copy, and each run reads its cases
# from there.
def patched_design(design, source):
    def moved(path):
        return os.path.join(source, path)

    for key in ("files", "inc"):
        design[key] = [moved(path) for path in design[key]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    if len(bench["data"]) != 1:
        raise ValueError("the bench names %d data folders, and the case root takes one" % len(bench["data"]))
    case_root = "+cases=" + bench["data"][0]
    for index, plusargs in enumerate(bench["plusargs"]):
        if "+cases=" in plusargs:
            raise ValueError("run %r already names a case root" % plusargs)
        bench["plusargs"][index] = plusargs + " " + case_root
    return design


def main():
    parser = argparse.ArgumentParser(description="Write the design file of the patched copy")
    parser.add_argument("source", help="patched copy, relative to the project root")
    parser.add_argument("output", help="design file to write")
    args = parser.parse_args()

    with open(os.path.join(args.source, "design.json")) as handle:
        design = json.load(handle)
    try:
        design = patched_design(design, args.source.rstrip("/"))
    except (KeyError, ValueError) as error:
        print("design_json: %s" % error, file=sys.stderr)
        return 1
    missing = [path for path in design["files"] + design["bench"]["files"] + [design["model"]]
               if not os.path.isfile(path)]
    if missing:
        print("design_json: missing %s" % " ".join(missing), file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
