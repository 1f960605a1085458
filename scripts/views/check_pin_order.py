#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from layout_files import POWER_PINS, PIN_EDGES, LayoutError, edge_of_pin, read_def

EDGES = [edge for edge, _, _ in PIN_EDGES]


def read_pin_order(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["edge", "order", "pin", "x_um", "y_um"]:
        raise LayoutError(f"{path} does not start with the header edge order pin x_um y_um")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            raise LayoutError(f"{path} line {number} not read: {line}")
        rows.append((words[0], int(words[1]), words[2], float(words[3]), float(words[4])))
    return rows


def edge_of_rect(rect, die):
    x0, y0, x1, y1 = rect
    found = []
    if abs(x0 - die[0]) < 0.0015:
        found.append("west")
    if abs(x1 - die[2]) < 0.0015:
        found.append("east")
    if abs(y0 - die[1]) < 0.0015:
        found.append("south")
    if abs(y1 - die[3]) < 0.0015:
        found.append("north")
    return found[0] if len(found) == 1 else None


def check(order_path, def_path):
    faults = []
    rows = read_pin_order(order_path)
    layout = read_def(def_path)
    die = layout["die"]
    placed = {}
    for name, pin in layout["pins"].items():
        if name in POWER_PINS:
            continue
        if len(pin["rects"]) != 1:
            faults.append(f"pin {name} has {len(pin['rects'])} shapes in the DEF, not one")
            continue
        rect = pin["rects"][0][1]
        placed[name] = (edge_of_rect(rect, die), (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)

    listed = [row[2] for row in rows]
    for name in sorted(set(placed) - set(listed)):
        faults.append(f"pin {name} of the DEF is not in the pin order")
    for name in sorted(set(listed) - set(placed)):
        faults.append(f"pin {name} of the pin order is not in the DEF")
    for name in sorted({name for name in listed if listed.count(name) > 1}):
        faults.append(f"pin {name} is listed more than once")

    # EDGE AND PLACE
    for edge, order, name, x, y in rows:
        if name not in placed:
            continue
        def_edge, def_x, def_y = placed[name]
        if edge != def_edge:
            faults.append(f"pin {name} listed on the {edge} edge, placed on the {def_edge} edge")
        if edge != edge_of_pin(name)[0]:
            faults.append(f"pin {name} listed on the {edge} edge, planned for the {edge_of_pin(name)[0]} edge")
        if abs(x - def_x) > 0.006 or abs(y - def_y) > 0.006:
            faults.append(f"pin {name} listed at {x:.2f} {y:.2f}, placed at {def_x:.3f} {def_y:.3f}")

    # ORDER
    # West and east pins count from south to north, north and south pins from west to east.
    for edge in EDGES:
        edge_rows = [row for row in rows if row[0] == edge]
        orders = [row[1] for row in edge_rows]
        if orders != list(range(len(edge_rows))):
            faults.append(f"{edge} edge orders are not 0 to {len(edge_rows) - 1} in sequence")
        axis = 2 if edge in ("west", "east") else 1
        by_place = [name for name, _ in sorted(((name, value) for name, value in placed.items() if value[0] == edge),
                                               key=lambda item: item[1][axis])]
        by_order = [row[2] for row in sorted(edge_rows, key=lambda row: row[1])]
        if by_place != by_order:
            first = next((index for index, (place, order) in enumerate(zip(by_place, by_order)) if place != order),
                         min(len(by_place), len(by_order)))
            listed_name = by_order[first] if first < len(by_order) else "nothing"
            placed_name = by_place[first] if first < len(by_place) else "nothing"
            faults.append(f"{edge} edge order differs from the placement at position {first}: "
                          f"{listed_name} listed, {placed_name} placed")
        print(f"pin order: {edge} {len(edge_rows)} pins")
    return faults


def run(order_path, def_path):
    try:
        faults = check(order_path, def_path)
    except (LayoutError, OSError, ValueError) as error:
        faults = [f"could not read the views: {error}"]
    for fault in faults:
        print(f"pin order FAIL {fault}")
    print(f"PIN ORDER CHECK {'FAIL' if faults else 'PASS'}: {len(faults)} faults")
    return faults


# SELF-TEST
# Two neighbours of the east edge trade their order numbers in a copy.
def self_test(order_path, def_path, work):
    work.mkdir(parents=True, exist_ok=True)
    copy = work / "pin_order.txt"
    lines = Path(order_path).read_text().splitlines()
    east = [index for index, line in enumerate(lines) if line.split()[:1] == ["east"]]
    if len(east) < 2:
        print("self-test FAIL: no two east pins to swap")
        return False
    first, second = lines[east[0]].split(), lines[east[1]].split()
    lines[east[0]] = lines[east[0]].replace(first[2], second[2].ljust(len(first[2])), 1)
    lines[east[1]] = lines[east[1]].replace(second[2], first[2].ljust(len(second[2])), 1)
    copy.write_text("\n".join(lines) + "\n")
    print(f"self-test: {first[2]} and {second[2]} swapped in {copy}")
    faults = run(copy, def_path)
    expected = f"east edge order differs from the placement at position 0: {second[2]} listed"
    if not any(expected in fault for fault in faults):
        print("self-test FAIL: the swapped pins did not fail the check as planted")
        return False
    print("self-test PASS: the swapped pins failed the check")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--work", type=Path, default=Path("build/view-checks/pin-order"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    order_path = args.views / "pin_order.txt"
    if args.self_test:
        passed = self_test(order_path, args.def_path, args.work)
    else:
        passed = not run(order_path, args.def_path)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
