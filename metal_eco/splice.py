#!/usr/bin/env python3
import argparse
import re

# Cut width and spacing of Via1 to Via3, 0.19 + 0.22 um, in database units
CUT_PITCH = 410
VIA = re.compile(r"(Metal\d) \( (\d+) (\d+) \) Via(\d)_\w+")


def sections(text, name):
    start = text.index("\n%s " % name)
    end = text.index("\nEND %s" % name, start)
    return start, end


def net_entries(text):
    start, end = sections(text, "NETS")
    body = text[start:end]
    head, _, rest = body.partition("\n    - ")
    entries = {}
    order = []
    for chunk in ("    - " + rest).split("\n    - "):
        chunk = chunk if chunk.startswith("    - ") else "    - " + chunk
        name = chunk.split()[1]
        entries[name] = chunk
        order.append(name)
    return start, end, head, entries, order


def split_routing(entry):
    index = entry.find("+ ROUTED")
    body = entry.rstrip()
    if body.endswith(";"):
        body = body[:-1].rstrip()
    if index < 0:
        return body, ""
    return body[:index].rstrip(), body[index:]


SEGMENT = re.compile(r"(\w+) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)")


def segments(wiring):
    found = []
    for layer, x1, y1, x2, y2 in SEGMENT.findall(wiring):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        found.append((layer, int(x1), int(y1), int(x2), int(y2)))
    return found


# A tap's segment that ended on a cut that was left out is drawn to the
# tapped net's cut instead, along the same track where it can, or with a jog.
def moved_end(element, moves, drawn):
    match = SEGMENT.fullmatch(element)
    if not match:
        return element
    layer, x1, y1, x2, y2 = match.groups()
    start = (int(x1), int(y1))
    end = (start[0] if x2 == "*" else int(x2), start[1] if y2 == "*" else int(y2))
    if (layer, start) not in moves and (layer, end) in moves:
        start, end = end, start
    if (layer, start) not in moves:
        return element
    old, new = start, moves[(layer, start)]
    drawn.add((layer, old))
    if new == end:
        return None
    if new[0] == end[0] or new[1] == end[1]:
        return "%s ( %d %d ) ( %d %d )" % ((layer,) + new + end)
    return jog(layer, new, end, vertical=end[0] == old[0])


def jog(layer, start, end, vertical):
    corner = (end[0], start[1]) if vertical else (start[0], end[1])
    return "\n      NEW ".join("%s ( %d %d ) ( %d %d )" % ((layer,) + a + b)
                                for a, b in ((start, corner), (corner, end)) if a != b)


# The part of a tap's segment that runs along a segment of the tapped net on
# the same layer and track is dropped, so that the two do not overlap.
def trimmed(element, parent_segments):
    match = SEGMENT.fullmatch(element)
    if not match:
        return element
    layer, x1, y1, x2, y2 = match.groups()
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    vertical = x1 == x2
    track = x1 if vertical else y1
    low, high = sorted((y1, y2) if vertical else (x1, x2))
    for other_layer, a1, b1, a2, b2 in parent_segments:
        if other_layer != layer or (a1 == a2) != vertical or (a1 if vertical else b1) != track:
            continue
        other_low, other_high = sorted((b1, b2) if vertical else (a1, a2))
        if other_high <= low or other_low >= high:
            continue
        if other_low <= low and other_high >= high:
            return None
        if other_low <= low:
            low = other_high
        elif other_high >= high:
            high = other_low
        else:
            return element
    if vertical:
        return "%s ( %d %d ) ( * %d )" % (layer, track, low, high)
    return "%s ( %d %d ) ( %d * )" % (layer, low, track, high)


def main():
    parser = argparse.ArgumentParser(description="Splice the routed nets of the ECO into the patched layout")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="list of new, rerouted and tap nets")
    parser.add_argument("--fill-removed", required=True)
    parser.add_argument("--fill-added", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    start, end, head, entries, order = net_entries(patched)
    _, _, _, routed_entries, _ = net_entries(routed)

    kinds = [line.split() for line in open(args.nets) if line.strip()]
    taps = {}
    for kind in kinds:
        if kind[0] in ("new", "rerouted"):
            name = kind[1]
            pins, _ = split_routing(entries[name])
            _, wiring = split_routing(routed_entries[name])
            # A tie net whose loads all went keeps its tie cell alone.
            if len(re.findall(r"\( \S+ \S+ \)", pins)) < 2:
                if wiring:
                    raise SystemExit("net %s has wiring but a single pin" % name)
                entries[name] = pins + " ;"
                continue
            if not wiring:
                raise SystemExit("net %s has no wiring after routing" % name)
            entries[name] = pins + "\n      " + wiring + " ;"
        elif kind[0] == "tap":
            taps.setdefault(kind[2], []).append(kind[1])
        else:
            raise SystemExit("unknown net kind %r" % kind[0])

    # A tap's wiring is added to the kept wiring of the net that it taps. A
    # tap lands on the tapped pin, often next to the net's own via stack
    # there. Where a tap's cut would come closer than the cut pitch to the
    # net's cut of the same layer, the tap's cut is left out and its wiring
    # on the two metal layers of that cut is drawn on to the net's cut.
    merged = 0
    for parent, names in taps.items():
        pins, wiring = split_routing(entries[parent])
        if not wiring:
            raise SystemExit("tapped net %s has no wiring" % parent)
        parent_segments = segments(wiring)
        parent_cuts = [(int(level), int(x), int(y)) for _, x, y, level in VIA.findall(wiring)]
        for name in names:
            _, tap_wiring = split_routing(routed_entries[name])
            if not tap_wiring:
                raise SystemExit("tap %s has no wiring after routing" % name)
            elements = []
            for line in tap_wiring[len("+ ROUTED "):].split("\n"):
                element = line.strip()
                elements.append(element[4:] if element.startswith("NEW ") else element)
            moves = {}
            dropped = set()
            for index, element in enumerate(elements):
                via = VIA.fullmatch(element)
                if not via:
                    continue
                level, point = int(via.group(4)), (int(via.group(2)), int(via.group(3)))
                near = [(x, y) for cut, x, y in parent_cuts if cut == level
                        and max(abs(x - point[0]), abs(y - point[1])) < CUT_PITCH]
                if near:
                    dropped.add(index)
                    for layer in ("Metal%d" % level, "Metal%d" % (level + 1)):
                        moves.setdefault((layer, point), near[0])
            drawn = set()
            lines = []
            for index, element in enumerate(elements):
                if index in dropped:
                    merged += 1
                    continue
                element = moved_end(element, moves, drawn)
                element = element and trimmed(element, parent_segments)
                if element:
                    lines.append(element)
            # A cut of the tap that stays on a moved point is joined to the
            # net's cut on that layer.
            for index, element in enumerate(elements):
                via = VIA.fullmatch(element)
                if index in dropped or not via:
                    continue
                level, point = int(via.group(4)), (int(via.group(2)), int(via.group(3)))
                for layer in ("Metal%d" % level, "Metal%d" % (level + 1)):
                    target = moves.get((layer, point))
                    if target and (layer, point) not in drawn and target != point:
                        lines.append(jog(layer, target, point, vertical=False))
                        drawn.add((layer, point))
            wiring += "".join("\n      NEW " + element for element in lines)
        entries[parent] = pins + "\n      " + wiring + " ;"

    nets = head + "".join("\n" + entries[name] for name in order)
    text = patched[:start] + nets + patched[end:]

    # FILL
    def rects(path):
        found = set()
        for line in open(path):
            layer, x_low, y_low, x_high, y_high = line.split()
            found.add("    - LAYER %s RECT ( %s %s ) ( %s %s ) ;" % (layer, x_low, y_low, x_high, y_high))
        return found

    removed = rects(args.fill_removed)
    added = rects(args.fill_added)
    start, end = sections(text, "FILLS")
    lines = text[start:end].split("\n")
    header = lines[1]
    shapes = [line for line in lines[2:] if line.strip()]
    missing = removed - set(shapes)
    if missing:
        raise SystemExit("%d removed fill shapes are not in the patched layout" % len(missing))
    shapes = [line for line in shapes if line not in removed] + sorted(added)
    count = re.match(r"FILLS (\d+) ;", header)
    if not count:
        raise SystemExit("unparsed FILLS header: %r" % header)
    text = text[:start] + "\nFILLS %d ;\n" % len(shapes) + "\n".join(shapes) + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print("spliced %d nets and %d taps, %d taps drawn on to the tapped net's via; fill %d out, %d in" %
          (sum(1 for kind in kinds if kind[0] != "tap"), sum(len(names) for names in taps.values()), merged,
           len(removed), len(added)))


if __name__ == "__main__":
    main()
