#!/usr/bin/env python3
import argparse
import re

# Via1 cut width and spacing, 0.19 + 0.22 um, in database units
VIA1_PITCH = 410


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


# A tap's Metal2 segment that ended on its own cut is drawn to the tapped
# net's cut instead, along the same track where it can, or with a jog.
def moved_end(element, moved, drawn):
    match = SEGMENT.fullmatch(element)
    if not match or match.group(1) != "Metal2":
        return element
    layer, x1, y1, x2, y2 = match.groups()
    start = (int(x1), int(y1))
    end = (start[0] if x2 == "*" else int(x2), start[1] if y2 == "*" else int(y2))
    for old, new in moved.items():
        if end == old:
            start, end = end, start
        if start != old:
            continue
        drawn.add(old)
        if new == end:
            return None
        if new[0] == end[0] or new[1] == end[1]:
            return "Metal2 ( %d %d ) ( %d %d )" % (new + end)
        return jog(new, end, vertical=end[0] == old[0])
    return element


def jog(start, end, vertical):
    corner = (end[0], start[1]) if vertical else (start[0], end[1])
    return "\n      NEW ".join("Metal2 ( %d %d ) ( %d %d )" % (a + b)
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
    # tap lands on the tapped pin, often next to the net's own via there.
    # Where the two cuts would come closer than the Via1 pitch, the tap's cut
    # is left out and its Metal2 is drawn on to the net's via.
    merged = 0
    for parent, names in taps.items():
        pins, wiring = split_routing(entries[parent])
        if not wiring:
            raise SystemExit("tapped net %s has no wiring" % parent)
        parent_segments = segments(wiring)
        parent_vias = [(int(x), int(y)) for x, y in re.findall(r"Metal1 \( (\d+) (\d+) \) Via1_\w+", wiring)]
        for name in names:
            _, tap_wiring = split_routing(routed_entries[name])
            if not tap_wiring:
                raise SystemExit("tap %s has no wiring after routing" % name)
            elements = []
            for line in tap_wiring[len("+ ROUTED "):].split("\n"):
                element = line.strip()
                elements.append(element[4:] if element.startswith("NEW ") else element)
            moved = {}
            for element in elements:
                via = re.fullmatch(r"Metal1 \( (\d+) (\d+) \) Via1_\w+", element)
                if via:
                    point = (int(via.group(1)), int(via.group(2)))
                    near = [(x, y) for x, y in parent_vias
                            if max(abs(x - point[0]), abs(y - point[1])) < VIA1_PITCH]
                    if near:
                        moved[point] = near[0]
            lines = []
            drawn = set()
            for element in elements:
                via = re.fullmatch(r"Metal1 \( (\d+) (\d+) \) Via1_\w+", element)
                if via and (int(via.group(1)), int(via.group(2))) in moved:
                    merged += 1
                    continue
                element = moved_end(element, moved, drawn)
                element = element and trimmed(element, parent_segments)
                if element:
                    lines.append(element)
            # A cut that no Metal2 segment of the tap left is joined by one.
            for point, target in moved.items():
                if point not in drawn and point != target:
                    lines.append(jog(target, point, vertical=False))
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
