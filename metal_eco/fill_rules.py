#!/usr/bin/env python3
import argparse
import json


def main():
    parser = argparse.ArgumentParser(description="Keep the fill rules of some layers")
    parser.add_argument("--rules", required=True, help="fill rule file of release 1.2")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.rules) as handle:
        rules = json.load(handle)
    missing = [layer for layer in args.layers if layer not in rules["layers"]]
    if missing:
        raise SystemExit("no fill rules for %s" % ", ".join(missing))
    rules["layers"] = {layer: rules["layers"][layer] for layer in args.layers}
    with open(args.out, "w") as handle:
        json.dump(rules, handle, indent=1)


if __name__ == "__main__":
    main()
