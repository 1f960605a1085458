import os
import re
from pathlib import Path

# Edge and layer of each pin by its name, as the pin script places them
PIN_EDGES = (
    ("west", "Metal3", ("pix_in_",)),
    ("east", "Metal3", ("band_out_", "seam_out_")),
    ("north", "Metal2", ("apb_",)),
    ("south", "Metal2", ("scan_in", "test_mode", "scan_en", "pix_rst_n", "pix_clk", "scan_out")),
)
POWER_PINS = {"VDD": "POWER", "VSS": "GROUND"}


class LayoutError(Exception):
    pass


def edge_of_pin(name):
    for edge, layer, prefixes in PIN_EDGES:
        if name.startswith(prefixes):
            return edge, layer
    raise LayoutError(f"pin {name} belongs to no edge of the pin plan")


def same_rect(first, second, tolerance=0.0015):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def inside(rect, outer, tolerance=0.0015):
    return (rect[0] >= outer[0] - tolerance and rect[1] >= outer[1] - tolerance
            and rect[2] <= outer[2] + tolerance and rect[3] <= outer[3] + tolerance)


def outline_of_config(config):
    match = re.search(r"^export DIE_AREA\s*=\s*(.+)$", Path(config).read_text(), re.M)
    if not match:
        raise LayoutError(f"{config} sets no DIE_AREA")
    x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
    return x1 - x0, y1 - y0


def core_of_config(config):
    match = re.search(r"^export CORE_AREA\s*=\s*(.+)$", Path(config).read_text(), re.M)
    if not match:
        raise LayoutError(f"{config} sets no CORE_AREA")
    return tuple(float(value) for value in match.group(1).split())


# LEF
def read_lef(path, macro_name):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {re.escape(macro_name)}\s*$(.*?)^END {re.escape(macro_name)}\s*$", text, re.M | re.S)
    if not match:
        raise LayoutError(f"{path} holds no MACRO {macro_name}")
    macro = {"class": None, "size": None, "pins": {}, "obs": []}
    body = match.group(1)
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(body.splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "CLASS" and pin is None and not in_obs:
            macro["class"] = " ".join(words[1:])
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "ports": [], "antenna": {}}
            macro["pins"][words[1]] = pin
            layer = None
        elif keyword == "END" and pin is not None and len(words) == 2:
            pin = None
        elif keyword == "OBS":
            in_obs = True
            layer = None
        elif keyword == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword.startswith("ANTENNA") and pin is not None:
            pin["antenna"][keyword] = pin["antenna"].get(keyword, 0) + 1
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if layer is None:
                raise LayoutError(f"{path}: RECT before any LAYER in MACRO {macro_name}, line {number} of the macro")
            rect = tuple(float(value) for value in words[-4:])
            if in_obs:
                macro["obs"].append((layer, rect))
            elif pin is not None:
                pin["ports"].append((layer, rect))
        elif keyword in ("POLYGON", "PATH", "VIA"):
            raise LayoutError(f"{path}: {keyword} in MACRO {macro_name} is not read by this check")
    return macro


# DEF
def def_sections(path, names):
    sections = {}
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if current is None:
                words = line.split()
                if words and words[0] in names:
                    current = words[0]
                    lines = [line]
                elif words[:1] == ["UNITS"]:
                    sections["UNITS"] = [line]
                elif words[:1] == ["DIEAREA"]:
                    sections["DIEAREA"] = [line]
            else:
                lines.append(line)
                if line.split()[:2] == ["END", current]:
                    sections[current] = lines
                    current = None
    return sections


def orient_rect(rect, orient):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    points = [turn(x, y) for x, y in corners]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    sections = def_sections(path, ("PINS", "SPECIALNETS", "COMPONENTS"))
    for name in ("UNITS", "DIEAREA", "PINS", "SPECIALNETS", "COMPONENTS"):
        if name not in sections:
            raise LayoutError(f"{path} has no {name} section")
    dbu = float(sections["UNITS"][0].split()[3])
    numbers = [float(value) for value in re.findall(r"-?\d+", sections["DIEAREA"][0])]
    die = tuple(value / dbu for value in numbers[:4])
    layout = {"dbu": dbu, "die": die, "pins": {}, "stripes": {}, "masters": {}}

    # PINS
    text = "".join(sections["PINS"][1:-1])
    for statement in text.split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise LayoutError(f"{path}: PINS entry not read: {statement.strip()[:80]}")
        pin = {"direction": None, "use": "SIGNAL", "rects": []}
        layout["pins"][words[1]] = pin
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                pending = []
            elif word == "LAYER":
                rect = tuple(int(value) for value in words[index + 2:index + 6])
                pending.append((words[index + 1], rect))
                index += 5
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 1]), int(words[index + 2])
                orient = words[index + 3]
                for layer, rect in pending:
                    x0, y0, x1, y1 = orient_rect(rect, orient)
                    pin["rects"].append((layer, ((x0 + x) / dbu, (y0 + y) / dbu, (x1 + x) / dbu, (y1 + y) / dbu)))
                index += 3
            index += 1

    # SPECIAL NETS
    # Special wires end flush at their points, with no extension.
    text = "".join(sections["SPECIALNETS"][1:-1])
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        stripes = layout["stripes"].setdefault(words[1], [])
        for wire in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]:
            head = wire.split()
            if len(head) < 2 or not head[1].isdigit():
                continue
            layer, half = head[0], int(head[1]) / 2
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", wire):
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
            for start, end in zip(points, points[1:]):
                if start[0] == end[0]:
                    rect = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
                elif start[1] == end[1]:
                    rect = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
                else:
                    raise LayoutError(f"{path}: special wire of {words[1]} is not straight at {start}")
                stripes.append((layer, tuple(value / dbu for value in rect)))

    # COMPONENTS
    for line in sections["COMPONENTS"][1:-1]:
        words = line.split()
        if words[:1] == ["-"]:
            layout["masters"][words[2]] = layout["masters"].get(words[2], 0) + 1
    return layout


# Layers that carry routing, special wiring or fill in a DEF, each with the
# sections that use it
def wiring_layers(path):
    sections = def_sections(path, ("NETS", "SPECIALNETS", "FILLS"))
    for name in ("NETS", "SPECIALNETS"):
        if name not in sections:
            raise LayoutError(f"{path} has no {name} section")
    layers = {}
    for name in ("NETS", "SPECIALNETS"):
        text = "".join(sections[name][1:-1])
        for layer in re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", text):
            layers.setdefault(layer, set()).add(name)
    for line in sections.get("FILLS", [])[1:-1]:
        match = re.match(r"\s*-\s+LAYER\s+(\S+)", line)
        if match:
            layers.setdefault(match.group(1), set()).add("FILLS")
        elif line.strip():
            raise LayoutError(f"{path}: FILLS entry not read: {line.strip()[:80]}")
    return layers


# CELL VIEWS
# The flow, its views and the sign-off read the flow platform's copy of the
# cell library, which is an older revision than the kit's own.
def cell_views(source):
    if source == "flow":
        base = Path(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2")
        liberty, lef = base / "lib", base / "lef"
    elif source == "kit":
        base = Path(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell")
        liberty, lef = base / "lib", base / "lef"
    else:
        raise LayoutError(f"no cell library {source}")
    if not (liberty / "sg13g2_stdcell_slow_1p08V_125C.lib").is_file():
        raise LayoutError(f"no cell Liberty in {liberty}")
    return liberty, lef
