#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

import klayout.db as db

# GDS layer numbers of the kit: drawn, fill and slit datatypes
LAYERS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126,
}
DRAWN = 0
FILL = 22
SLIT = 24


class Failure(Exception):
    pass


WINDOW = 800.0


def flat_region(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index)).merged()


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def window_origins(low, length, window):
    # The kit's density deck steps its 800 um windows by half their size from
    # the lower left corner and adds windows flush with the top and right edges.
    if length <= window:
        return [low]
    step = window / 2
    origins = [low + index * step for index in range(int((length - window) // step) + 1)]
    if origins[-1] + window < low + length:
        origins.append(low + length - window)
    return origins


def density_map(gds, tile_um, map_layers):
    layout = db.Layout()
    layout.read(str(gds))
    if len(layout.top_cells()) != 1:
        raise Failure(f"{gds}: expected one top cell")
    cell = layout.top_cells()[0]
    outline = cell.bbox()
    if outline.empty():
        raise Failure(f"{gds}: the top cell is empty")
    tile = round(tile_um / layout.dbu)
    window = round(WINDOW / layout.dbu)
    columns = math.ceil(outline.width() / tile)
    rows = math.ceil(outline.height() / tile)
    windows = [db.Box(x, y, min(x + window, outline.right), min(y + window, outline.top))
               for x in window_origins(outline.left, outline.width(), window)
               for y in window_origins(outline.bottom, outline.height(), window)]
    summary = []
    maps = {}
    for name, layer in LAYERS.items():
        drawn = flat_region(layout, cell, layer, DRAWN)
        fill = flat_region(layout, cell, layer, FILL)
        slit = flat_region(layout, cell, layer, SLIT)
        total = (drawn + fill).merged() - slit
        tiles = {}
        for row in range(rows):
            for column in range(columns):
                x_low = outline.left + column * tile
                y_low = outline.bottom + row * tile
                box = db.Box(x_low, y_low, min(x_low + tile, outline.right), min(y_low + tile, outline.top))
                tiles[row, column] = tuple(percent(shapes.area(box), box.area()) for shapes in (drawn, fill, total))
        whole = outline.area()
        totals = [value[2] for value in tiles.values()]
        worst = min(tiles, key=lambda key: tiles[key][2])
        best = max(tiles, key=lambda key: tiles[key][2])
        window_values = [percent(total.area(box), box.area()) for box in windows]
        summary.append((name, percent(drawn.area(outline), whole), percent(fill.area(outline), whole),
                        percent(total.area(outline), whole), min(totals), worst, max(totals), best,
                        min(window_values), max(window_values)))
        if name in map_layers:
            maps[name] = (rows, columns, tiles)
    return outline, layout.dbu, len(windows), summary, maps


def write_report(out, gds, tile_um, outline, dbu, window_count, summary, maps):
    lines = [f"density map of {gds}",
             f"outline {outline.width() * dbu:.2f} x {outline.height() * dbu:.2f} um, tiles of {tile_um:g} um "
             "from the south-west corner, column and row counted from there, "
             f"{window_count} windows of {WINDOW:g} um placed as the kit's density deck places them",
             "",
             f"{'layer':<10} {'drawn %':>8} {'fill %':>8} {'total %':>8} {'worst tile %':>13} {'at':>7} "
             f"{'best tile %':>12} {'at':>7} {'window min %':>13} {'window max %':>13}"]
    for name, drawn, fill, total, low, worst, high, best, window_low, window_high in summary:
        lines.append(f"{name:<10} {drawn:8.2f} {fill:8.2f} {total:8.2f} {low:13.2f} {worst[1]:>3},{worst[0]:<3} "
                     f"{high:12.2f} {best[1]:>3},{best[0]:<3} {window_low:13.2f} {window_high:13.2f}")
    for name, (rows, columns, tiles) in maps.items():
        for label, index in (("drawn", 0), ("fill", 1), ("total", 2)):
            lines.append("")
            lines.append(f"{name} {label} % per tile, north row first")
            lines.append("     " + " ".join(f"{column:>3}" for column in range(columns)))
            for row in reversed(range(rows)):
                lines.append(f"{row:>3}  " + " ".join(f"{tiles[row, column][index]:3.0f}" for column in range(columns)))
    text = "\n".join(lines) + "\n"
    out.write_text(text)
    return text


def self_test(work):
    # A known layout in the kit's layer numbers: a 200 x 100 um outline,
    # Metal2 drawn over its western half with a 10 x 10 um slit in it, and
    # fill over a quarter of its eastern half, so that two 100 um tiles read
    # 99% and 25% in all. A report that reads other figures fails.
    work.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    top.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, 200000, 100000))
    top.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 100000, 100000))
    top.shapes(layout.layer(10, 24)).insert(db.Box(40000, 40000, 50000, 50000))
    top.shapes(layout.layer(10, 22)).insert(db.Box(100000, 0, 150000, 50000))
    gds = work / "known.gds"
    layout.write(str(gds))
    _, _, _, summary, maps = density_map(gds, 100.0, ["Metal2"])
    metal2 = next(row for row in summary if row[0] == "Metal2")
    tiles = maps["Metal2"][2]
    expected = {(0, 0): (100.0, 0.0, 99.0), (0, 1): (0.0, 25.0, 25.0)}
    for key, values in expected.items():
        if any(abs(got - want) > 1e-6 for got, want in zip(tiles[key], values)):
            raise Failure(f"self-test: tile {key} reads {tiles[key]}, expected {values}")
    if abs(metal2[3] - 62.0) > 1e-6:
        raise Failure(f"self-test: Metal2 reads {metal2[3]:.3f}%, expected 62.0%")
    print("density map self-test: PASS (known layout read as 99% and 25% tiles, 62.0% in all)")


def main():
    parser = argparse.ArgumentParser(description="Drawn and fill density of the metals per tile of a GDS")
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--tile", type=float, default=100.0, help="tile edge in um")
    parser.add_argument("--map", nargs="*", default=["Metal2", "Metal3"], help="layers printed as tile maps")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", type=Path)
    args = parser.parse_args()
    try:
        if args.self_test:
            if args.work is None:
                raise Failure("--self-test needs --work")
            self_test(args.work)
            return 0
        if args.gds is None or args.out is None:
            raise Failure("--gds and --out are needed")
        if not args.gds.is_file():
            raise Failure(f"{args.gds}: no such file")
        outline, dbu, window_count, summary, maps = density_map(args.gds, args.tile, args.map)
        print(write_report(args.out, args.gds, args.tile, outline, dbu, window_count, summary, maps), end="")
    except Failure as failure:
        print(f"density map: FAIL: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
