#!/usr/bin/env python3
import argparse
import collections
import importlib.util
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


# Half widths and pad sizes in database units, and the spacing kept to a
# tapped net's shapes that this session left out on a tapped pin.
HALF_WIDTH = 100
VIA_PAD = 145
SPACING = 210


def routed_shapes(path):
    spec = importlib.util.spec_from_file_location("masks", os.path.join(os.path.dirname(__file__), "masks.py"))
    masks = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(masks)
    _, _, by_net = masks.shapes(path)
    found = []
    for net, keys in by_net.items():
        for key in keys:
            if key[1] == "wire":
                (x1, y1), (x2, y2) = key[2], key[3]
                found.append((net, key[0], min(x1, x2) - HALF_WIDTH, min(y1, y2) - HALF_WIDTH,
                              max(x1, x2) + HALF_WIDTH, max(y1, y2) + HALF_WIDTH))
            elif key[1] == "patch":
                found.append((net, key[0]) + tuple(key[2:6]))
            else:
                level = int(re.sub(r"\D", "", key[0]) or 0)
                top = "TopMetal1" if key[0] == "TopVia1" else "Metal%d" % (level + 1)
                bottom = "Metal5" if key[0] == "TopVia1" else "Metal%d" % level
                x, y = key[3], key[4]
                for layer in (bottom, top):
                    found.append((net, layer, x - VIA_PAD, y - VIA_PAD, x + VIA_PAD, y + VIA_PAD))
    return found


# A tapped net's shapes on its tapped pin were left out of the held wiring,
# so another routed net may have come too close to them.
def crowded(left_out_path, routed_path):
    left_out = collections.defaultdict(list)
    for line in open(left_out_path):
        tap, layer, x1, y1, x2, y2 = line.split()
        left_out[layer].append((tap, int(x1), int(y1), int(x2), int(y2)))
    found = set()
    for net, layer, x1, y1, x2, y2 in routed_shapes(routed_path):
        for tap, a1, b1, a2, b2 in left_out.get(layer, []):
            if tap != net and x1 < a2 + SPACING and a1 < x2 + SPACING and y1 < b2 + SPACING and b1 < y2 + SPACING:
                found.add((tap, net, layer))
    return sorted(found)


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
        if not real:
            for tap, net, layer in crowded(os.path.join(args.reports, "left_out.txt"), os.environ["METAL_ECO_ROUTED_DEF"]):
                real.append("%s comes too close to the shapes of %s (%s) left out on %s" %
                            (net, taps[tap][0], layer, taps[tap][1]))
                retry.add(taps[tap][1])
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
