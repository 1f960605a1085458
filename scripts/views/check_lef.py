#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

from layout_files import (POWER_PINS, LayoutError, core_of_config, edge_of_pin, inside, outline_of_config,
                          read_def, read_lef, same_rect, wiring_layers)

ROOT = Path(__file__).resolve().parents[2]
OBSTRUCTION_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
FORBIDDEN_LAYER = "TopMetal2"


def touches(rect, edge, width, height):
    x0, y0, x1, y1 = rect
    return {"west": abs(x0) < 0.0015, "east": abs(x1 - width) < 0.0015,
            "south": abs(y0) < 0.0015, "north": abs(y1 - height) < 0.0015}[edge]


def check(lef_path, def_path, config, macro_name):
    faults = []
    macro = read_lef(lef_path, macro_name)
    layout = read_def(def_path)
    width, height = outline_of_config(config)

    # OUTLINE
    if macro["class"] != "BLOCK":
        faults.append(f"class {macro['class']}, not BLOCK")
    if macro["size"] is None or not same_rect(macro["size"], (width, height)):
        faults.append(f"size {macro['size']}, not the frozen outline {width} x {height}")
    die = layout["die"]
    if not same_rect(die, (0.0, 0.0, width, height)):
        faults.append(f"DEF die area {die}, not 0 0 {width} {height}")

    # SIGNAL PINS
    lef_pins = macro["pins"]
    def_pins = layout["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} of the DEF is missing from the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} of the abstract is not in the DEF")
    signal_count = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        if name in POWER_PINS:
            continue
        signal_count += 1
        pin = lef_pins[name]
        placed = def_pins[name]
        edge, layer = edge_of_pin(name)
        if pin["direction"] != placed["direction"]:
            faults.append(f"pin {name} is {pin['direction']} in the abstract and {placed['direction']} in the DEF")
        if len(pin["ports"]) != 1 or len(placed["rects"]) != 1:
            faults.append(f"pin {name} has {len(pin['ports'])} shapes in the abstract and "
                          f"{len(placed['rects'])} in the DEF, not one")
            continue
        (lef_layer, lef_rect), (def_layer, def_rect) = pin["ports"][0], placed["rects"][0]
        if lef_layer != layer or def_layer != layer:
            faults.append(f"pin {name} on {lef_layer} in the abstract and {def_layer} in the DEF, not {layer}")
        if not same_rect(lef_rect, def_rect):
            faults.append(f"pin {name} at {lef_rect} in the abstract and {def_rect} in the DEF")
        if not touches(lef_rect, edge, width, height):
            faults.append(f"pin {name} at {lef_rect} is off the {edge} edge")

    # POWER PINS
    power_counts = {}
    for name, use in POWER_PINS.items():
        pin = lef_pins.get(name)
        if pin is None:
            continue
        if pin["use"] != use or pin["direction"] != "INOUT":
            faults.append(f"pin {name} is USE {pin['use']} DIRECTION {pin['direction']}, "
                          f"not USE {use} DIRECTION INOUT")
        straps = [rect for layer, rect in layout["stripes"].get(name, []) if layer == "TopMetal1"]
        def_rects = [rect for _, rect in def_pins[name]["rects"]]
        power_counts[name] = (len(pin["ports"]), len(straps))
        for layer, rect in pin["ports"]:
            if layer != "TopMetal1":
                faults.append(f"pin {name} has a shape on {layer}, not TopMetal1")
            if not any(same_rect(rect, other) for other in def_rects):
                faults.append(f"pin {name} shape {rect} is not a pin shape of the DEF")
            if not any(inside(rect, strap) for strap in straps):
                faults.append(f"pin {name} shape {rect} lies on no TopMetal1 strap of {name}")
        if len(pin["ports"]) != len(def_rects):
            faults.append(f"pin {name} has {len(pin['ports'])} shapes in the abstract "
                          f"and {len(def_rects)} in the DEF")
        if not pin["ports"]:
            faults.append(f"pin {name} has no shape")

    # OBSTRUCTIONS
    obstruction_layers = {layer for layer, _ in macro["obs"]}
    if obstruction_layers != OBSTRUCTION_LAYERS:
        faults.append(f"obstructions on {sorted(obstruction_layers)}, not on {sorted(OBSTRUCTION_LAYERS)}")
    for name, pin in lef_pins.items():
        if any(layer == FORBIDDEN_LAYER for layer, _ in pin["ports"]):
            faults.append(f"pin {name} has a shape on {FORBIDDEN_LAYER}")
    if re.search(rf"\b{FORBIDDEN_LAYER}\b", Path(lef_path).read_text()):
        faults.append(f"the abstract names {FORBIDDEN_LAYER}")

    # A chip router may draw on any layer that the abstract leaves open, so
    # each layer with routing, straps or fill needs one obstruction over the
    # whole core.
    core = core_of_config(config)
    used = wiring_layers(def_path)
    for layer in sorted(used):
        if layer == FORBIDDEN_LAYER:
            faults.append(f"the DEF draws on {FORBIDDEN_LAYER} ({', '.join(sorted(used[layer]))})")
            continue
        if not any(name == layer and inside(core, rect) for name, rect in macro["obs"]):
            faults.append(f"no obstruction on {layer} covers the core {core}, "
                          f"though the DEF draws {', '.join(sorted(used[layer]))} there")

    # ANTENNA DATA
    inputs = [name for name, pin in lef_pins.items() if pin["direction"] == "INPUT"]
    outputs = [name for name, pin in lef_pins.items() if pin["direction"] == "OUTPUT"]
    gated = [name for name in inputs if "ANTENNAGATEAREA" in lef_pins[name]["antenna"]]
    diffused = [name for name in outputs if "ANTENNADIFFAREA" in lef_pins[name]["antenna"]]
    print(f"lef: {signal_count} signal pins, outline {macro['size'][0]} x {macro['size'][1]} um")
    for name, (shapes, straps) in power_counts.items():
        print(f"lef: {name} {shapes} TopMetal1 shapes, {straps} TopMetal1 straps in the DEF")
    print(f"lef: obstructions on {', '.join(sorted(obstruction_layers))}")
    for layer in sorted(used):
        print(f"lef: {layer} carries {', '.join(sorted(used[layer]))} in the DEF")
    print(f"lef: antenna gate area on {len(gated)} of {len(inputs)} inputs, "
          f"diffusion area on {len(diffused)} of {len(outputs)} outputs")
    bare = sorted(set(inputs) - set(gated))
    if bare:
        print(f"lef: inputs without gate area: {' '.join(bare)}")
    return faults


def run(lef_path, def_path, config, macro_name):
    try:
        faults = check(lef_path, def_path, config, macro_name)
    except (LayoutError, OSError, ValueError, IndexError) as error:
        faults = [f"could not read the views: {error}"]
    for fault in faults:
        print(f"lef FAIL {fault}")
    print(f"LEF CHECK {'FAIL' if faults else 'PASS'}: {len(faults)} faults")
    return faults


# SELF-TEST
# Two faults are planted, each in a copy of the abstract that must then fail:
# one pin of the west edge is moved one Metal3 track north, and the Metal5
# obstruction is cut back to the west half of the outline.
def self_test(lef_path, def_path, config, macro_name, work):
    work.mkdir(parents=True, exist_ok=True)
    text = Path(lef_path).read_text()
    passed = True

    copy = work / "moved_pin.lef"
    match = re.search(r"(PIN pix_in_tvalid\n(?:.*\n)*?\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)", text)
    if not match:
        print("self-test FAIL: no pix_in_tvalid shape to move")
        return False
    x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
    moved = f"{x0:.2f} {y0 + 0.42:.2f} {x1:.2f} {y1 + 0.42:.2f}"
    copy.write_text(text[:match.start(2)] + moved + text[match.end(5):])
    print(f"self-test: pix_in_tvalid moved 0.42 um north in {copy}")
    faults = run(copy, def_path, config, macro_name)
    if any("pin pix_in_tvalid at" in fault for fault in faults):
        print("self-test PASS: the moved pin failed the check")
    else:
        print("self-test FAIL: the moved pin did not fail the check as planted")
        passed = False

    copy = work / "short_obstruction.lef"
    obstructions = text[text.index("\n  OBS"):]
    match = re.search(r"LAYER Metal5 ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", obstructions)
    if not match:
        print("self-test FAIL: no Metal5 obstruction to cut back")
        return False
    x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
    start = text.index("\n  OBS")
    cut = f"{x0:g} {y0:g} {(x0 + x1) / 2:g} {y1:g}"
    copy.write_text(text[:start + match.start(1)] + cut + text[start + match.end(4):])
    print(f"self-test: Metal5 obstruction cut back to {cut} in {copy}")
    faults = run(copy, def_path, config, macro_name)
    if any(fault.startswith("no obstruction on Metal5") for fault in faults):
        print("self-test PASS: the short obstruction failed the check")
    else:
        print("self-test FAIL: the short obstruction did not fail the check as planted")
        passed = False
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--config", type=Path, default=ROOT / "flow/config.mk")
    parser.add_argument("--macro", default="wdf")
    parser.add_argument("--work", type=Path, default=Path("build/view-checks/lef"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    lef_path = args.views / f"{args.macro}.lef"
    if args.self_test:
        passed = self_test(lef_path, args.def_path, args.config, args.macro, args.work)
    else:
        passed = not run(lef_path, args.def_path, args.config, args.macro)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
