#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys


# The router leaves two kinds of marker that the splice removes: a tapped
# net's own pieces that this session holds apart from the tapped pin (minimum
# area), and a tap against the net that it taps. Any other marker is real.
def markers(path):
    text = open(path).read()
    found = []
    for match in re.finditer(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)", text):
        kind, sources, box = match.groups()
        nets = set(re.findall(r"net:(\S+)", sources))
        others = re.findall(r"(?:inst|obs|pin|bterm):\S+", sources)
        found.append((kind.strip(), nets, others, box.strip()))
    if text.count("violation type:") != len(found):
        raise SystemExit("unparsed markers in %s" % path)
    return found


def main():
    parser = argparse.ArgumentParser(description="Route the ECO's nets with the other wiring held")
    parser.add_argument("--pnr", required=True, help="command that runs a layout script")
    parser.add_argument("--script", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--attempts", type=int, default=4)
    args = parser.parse_args()

    avoid_path = os.path.join(args.reports, "tap_avoid.txt")
    if os.path.exists(avoid_path):
        os.remove(avoid_path)
    avoided = []
    for attempt in range(1, args.attempts + 1):
        log = os.path.join(args.reports, "route_%d.log" % attempt)
        with open(log, "w") as handle:
            status = subprocess.call(args.pnr.split() + ["-exit", args.script], stdout=handle, stderr=subprocess.STDOUT)
        if status != 0:
            raise SystemExit("routing attempt %d failed, see %s" % (attempt, log))
        taps = {}
        for line in open(os.path.join(args.reports, "taps.txt")):
            tap, parent, pin, _ = line.split()
            taps[tap] = (parent, pin)
        parents = {parent for parent, _ in taps.values()}
        real = []
        retry = set()
        stuck = False
        for kind, nets, others, box in markers(os.path.join(args.reports, "route_drc.rpt")):
            if kind == "Min Area" and len(nets) == 1 and nets <= parents and not others:
                continue
            tap_nets = [net for net in nets if net in taps]
            if len(nets) == 2 and len(tap_nets) == 1 and taps[tap_nets[0]][0] in nets and not others:
                continue
            real.append("%s %s %s" % (kind, " ".join(sorted(nets)), box))
            if not tap_nets:
                stuck = True
            for net in tap_nets:
                retry.add(taps[net][1])
        # A tapped pin that the held wiring shuts in has no access point.
        tap_pins = {pin: tap for tap, (_, pin) in taps.items()}
        for pin in re.findall(r"No access point for (\S+) \(", open(log).read()):
            real.append("no access point for %s" % pin)
            if pin in tap_pins:
                retry.add(pin)
            else:
                stuck = True
        print("attempt %d: %d markers that the splice does not remove" % (attempt, len(real)))
        for line in real:
            print("  " + line)
        if not real:
            print("routed clean after %d attempts; pins left out as taps: %s" % (attempt, " ".join(avoided) or "none"))
            return
        if stuck:
            raise SystemExit("markers that no other tap pin can mend")
        avoided.extend(sorted(retry))
        with open(avoid_path, "w") as handle:
            handle.write("\n".join(avoided) + "\n")
    raise SystemExit("markers remain after %d attempts" % args.attempts)


if __name__ == "__main__":
    main()
