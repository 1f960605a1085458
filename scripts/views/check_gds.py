#!/usr/bin/env python3
import argparse
import collections
import os
import sys
from pathlib import Path

import klayout.db as db

from layout_files import POWER_PINS, LayoutError, read_def

SRAMS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist")


def kit_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise LayoutError("PDK_ROOT is not set")
    path = Path(root, "ihp-sg13g2", *parts)
    if not path.is_file():
        raise LayoutError(f"{path} is missing")
    return path


# Pin and text layers of each metal, from the kit's layer map
def pin_layers():
    pins, texts = {}, {}
    for line in kit_path("libs.tech/klayout/tech/sg13g2.map").read_text().splitlines():
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purposes, layer, datatype = words
        if purposes == "PIN,LEFPIN":
            pins[name] = (int(layer), int(datatype))
        elif name == "NAME" and purposes.endswith("/PIN"):
            texts[purposes.split("/")[0]] = (int(layer), int(datatype))
    if not pins or set(pins) != set(texts):
        raise LayoutError("the layer map gives no matching pin and text layers")
    return pins, texts


FILL_DATATYPE = 22


# Fill rectangles of the DEF by layer
def def_fills(path):
    fills = collections.Counter()
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "FILLS":
                inside = True
            elif inside and words[:2] == ["END", "FILLS"]:
                break
            elif inside:
                if words[:2] != ["-", "LAYER"] or "RECT" not in words:
                    raise LayoutError(f"{path}: FILLS entry not read: {line.strip()[:80]}")
                fills[words[2]] += words.count("RECT")
    return fills


def to_box(rect, dbu):
    return db.Box(*(int(round(value / dbu)) for value in rect))


def check(layout, def_path, top_name):
    faults = []
    placed = read_def(def_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        faults.append(f"top cells {tops}, not {top_name} alone")
    top = layout.cell(top_name)
    if top is None:
        return faults + [f"no cell {top_name}"]

    # SRAM LAYOUTS
    kit_empty = set()
    for name in SRAMS:
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"SRAM {name} is missing")
            continue
        kit = db.Layout()
        kit.read(str(kit_path("libs.ref/sg13g2_sram/gds", f"{name}.gds")))
        reference = kit.cell(name)
        if reference is None:
            raise LayoutError(f"the kit's stream of {name} has no cell {name}")
        if cell.dbbox() != reference.dbbox():
            faults.append(f"SRAM {name} spans {cell.dbbox()}, the kit's layout {reference.dbbox()}")
        kit_cells = {kit.cell(index).name for index in reference.called_cells()} | {name}
        missing = sorted(child for child in kit_cells if layout.cell(child) is None)
        if missing:
            faults.append(f"SRAM {name} lacks {len(missing)} cells of the kit's layout, first {missing[0]}")
        kit_empty |= {kit.cell(index).name for index in reference.called_cells() if kit.cell(index).bbox().empty()}
        print(f"gds: SRAM {name} with {len(kit_cells)} cells, as in the kit")

    # EMPTY CELLS
    # The kit's SRAM streams hold a few empty cells of their own, which pass.
    called = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in called if cell.bbox().empty() or cell.is_ghost_cell())
    allowed = [name for name in empty if name in kit_empty]
    for name in empty:
        if name not in kit_empty:
            faults.append(f"cell {name} is referenced and has no shapes")
    print(f"gds: {len(called)} cells under {top_name}, {len(empty)} empty, "
          f"of which {len(allowed)} are empty in the kit's SRAM layout: {' '.join(allowed)}")

    # CELL INSTANCES
    counts = collections.Counter()
    for instance in top.each_inst():
        counts[instance.cell.name] += instance.size()
    for master, count in sorted(placed["masters"].items()):
        if counts[master] != count:
            faults.append(f"{master} has {counts[master]} instances in the stream and {count} in the DEF")
    vias = sum(count for master, count in counts.items() if master.startswith("VIA_"))
    fill_cell = f"{top_name}_DEF_FILL"
    for master in sorted(set(counts) - set(placed["masters"])):
        if not master.startswith("VIA_") and master != fill_cell:
            faults.append(f"{master} has {counts[master]} instances in the stream and none in the DEF")
    print(f"gds: {sum(counts.values()) - vias} cell instances of {len(placed['masters'])} masters as in the DEF, "
          f"and {vias} via instances")

    # METAL FILL
    # The stream puts the DEF's fill shapes into one cell, placed once at the
    # origin, on the kit's filler datatype of each metal.
    pins, texts = pin_layers()
    fills = def_fills(def_path)
    if fills or counts[fill_cell]:
        instances = [instance for instance in top.each_inst() if instance.cell.name == fill_cell]
        if len(instances) != 1 or instances[0].trans != db.Trans():
            faults.append(f"{fill_cell} is placed {len(instances)} times, not once at the origin")
        cell = layout.cell(fill_cell)
        drawn = collections.Counter()
        if cell is not None:
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                count = cell.shapes(index).size()
                if count:
                    drawn[(info.layer, info.datatype)] += count
        expected = collections.Counter()
        for metal, count in fills.items():
            if metal not in pins:
                faults.append(f"the DEF fills {metal}, which has no layer in the map")
                continue
            expected[(pins[metal][0], FILL_DATATYPE)] = count
        for key in sorted(set(drawn) | set(expected)):
            if drawn[key] != expected[key]:
                faults.append(f"{fill_cell} has {drawn[key]} shapes on {key[0]}/{key[1]}, the DEF {expected[key]}")
        print("gds: fill shapes as in the DEF: "
              + ", ".join(f"{metal} {count}" for metal, count in sorted(fills.items())))

    # PINS
    dbu = layout.dbu
    labels = collections.defaultdict(list)
    shapes = {}
    for metal in pins:
        pin_index = layout.find_layer(*pins[metal])
        text_index = layout.find_layer(*texts[metal])
        shapes[metal] = db.Region(top.shapes(pin_index)) if pin_index is not None else db.Region()
        if text_index is not None:
            for shape in top.shapes(text_index).each():
                if shape.is_text():
                    labels[(metal, shape.text_string)].append(shape.text_pos)
    counted = collections.Counter()
    for name, pin in sorted(placed["pins"].items()):
        named = False
        for metal, rect in pin["rects"]:
            if metal not in pins:
                faults.append(f"pin {name} on {metal}, which has no pin layer in the map")
                continue
            box = to_box(rect, dbu)
            if not (db.Region(box) - shapes[metal]).is_empty():
                faults.append(f"pin {name} at {rect} has no {metal} pin shape ({pins[metal][0]}/{pins[metal][1]})")
            named |= any(box.contains(point) for point in labels.get((metal, name), []))
            counted[metal] += 1
        if not named:
            metals = "/".join(sorted({metal for metal, _ in pin["rects"]}))
            faults.append(f"pin {name} has no {metals} text inside its shape")
    print("gds: pin shapes checked by layer: "
          + ", ".join(f"{metal} {count} on {pins[metal][0]}/{pins[metal][1]} with text on "
                      f"{texts[metal][0]}/{texts[metal][1]}" for metal, count in sorted(counted.items())))
    signals = len([name for name in placed["pins"] if name not in POWER_PINS])
    print(f"gds: {signals} signal pins and {len(POWER_PINS)} supply pins")
    return faults


def run(gds_path, def_path, top_name):
    try:
        layout = db.Layout()
        layout.read(str(gds_path))
        faults = check(layout, def_path, top_name)
    except (LayoutError, OSError, RuntimeError, ValueError) as error:
        faults = [f"could not read the views: {error}"]
    for fault in faults:
        print(f"gds FAIL {fault}")
    print(f"GDS CHECK {'FAIL' if faults else 'PASS'}: {len(faults)} faults")
    return faults


# SELF-TEST
# The layout of one placed cell is cleared in a copy, which leaves its
# references empty.
def self_test(gds_path, def_path, top_name, work, victim):
    work.mkdir(parents=True, exist_ok=True)
    copy = work / "missing_cell.gds"
    layout = db.Layout()
    layout.read(str(gds_path))
    cell = layout.cell(victim)
    if cell is None:
        print(f"self-test FAIL: no cell {victim} to clear")
        return False
    cell.clear()
    layout.write(str(copy))
    print(f"self-test: {victim} cleared in {copy}")
    faults = run(copy, def_path, top_name)
    if not any(f"cell {victim} is referenced and has no shapes" in fault for fault in faults):
        print("self-test FAIL: the cleared cell did not fail the check as planted")
        return False
    print("self-test PASS: the cleared cell failed the check")
    if not def_fills(def_path):
        return True

    # One fill shape is taken out of a second copy.
    layout = db.Layout()
    layout.read(str(gds_path))
    cell = layout.cell(f"{top_name}_DEF_FILL")
    removed = None
    for index in layout.layer_indexes():
        shapes = cell.shapes(index) if cell is not None else None
        if shapes is not None and shapes.size():
            removed = next(iter(shapes.each()))
            shapes.erase(removed)
            break
    if removed is None:
        print("self-test FAIL: no fill shape to take out")
        return False
    copy = work / "missing_fill.gds"
    layout.write(str(copy))
    faults = run(copy, def_path, top_name)
    if not any("_DEF_FILL has" in fault for fault in faults):
        print("self-test FAIL: the missing fill shape did not fail the check")
        return False
    print("self-test PASS: the missing fill shape failed the check")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--top", default="wdf")
    parser.add_argument("--work", type=Path, default=Path("build/view-checks/gds"))
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--clear", default="sg13g2_nand2_1", help="cell that the self-test clears")
    args = parser.parse_args()
    gds_path = args.views / f"{args.top}.gds"
    if args.self_test:
        passed = self_test(gds_path, args.def_path, args.top, args.work, args.clear)
    else:
        passed = not run(gds_path, args.def_path, args.top)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
