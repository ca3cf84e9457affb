#!/usr/bin/env python3
import argparse
import csv

import klayout.db as db
import klayout.lay as lay

# usage bands of 10%, blue through green and yellow to orange, red at 100% and magenta over it
COLOURS = ["#30307f", "#2f4fbf", "#2f7fdf", "#2fafcf", "#2fbf8f", "#5fcf3f", "#afdf2f", "#efdf2f", "#ffaf1f",
           "#ff5f1f", "#df1f1f", "#ff2fff"]


def read_map(path):
    """Gcells of a routing congestion heat map dump: boxes in microns and usage in percent."""
    cells = []
    try:
        with open(path, newline="") as file:
            rows = csv.reader(file)
            header = next(rows, None)
            if header is None or len(header) != 5 or not header[4].startswith("value"):
                raise SystemExit(f"congestion picture: {path}: not a heat map dump (header {header})")
            for number, row in enumerate(rows, 2):
                if len(row) != 5:
                    raise SystemExit(f"congestion picture: {path}:{number}: line not read")
                cells.append(tuple(float(value) for value in row))
    except OSError as error:
        raise SystemExit(f"congestion picture: {path}: {error.strerror}")
    except ValueError:
        raise SystemExit(f"congestion picture: {path}: a value is not a number")
    if not cells:
        raise SystemExit(f"congestion picture: {path}: no gcell")
    return cells


def binned(cells, size):
    """Mean usage over squares of size x size gcells."""
    xs = sorted({cell[0] for cell in cells})
    ys = sorted({cell[1] for cell in cells})
    column = {x: index // size for index, x in enumerate(xs)}
    row = {y: index // size for index, y in enumerate(ys)}
    sums = {}
    for x0, y0, x1, y1, value in cells:
        key = (column[x0], row[y0])
        entry = sums.setdefault(key, [x0, y0, x1, y1, 0.0, 0])
        entry[0], entry[1] = min(entry[0], x0), min(entry[1], y0)
        entry[2], entry[3] = max(entry[2], x1), max(entry[3], y1)
        entry[4] += value
        entry[5] += 1
    return [(x0, y0, x1, y1, total / count) for x0, y0, x1, y1, total, count in sums.values()]


def main():
    parser = argparse.ArgumentParser(description="Picture of a routing congestion heat map dump.")
    parser.add_argument("--map", required=True, help="the heat map dump, one gcell a line")
    parser.add_argument("--bin", type=int, default=2, help="gcells a side of each drawn square")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    cells = read_map(args.map)
    squares = binned(cells, args.bin)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = [layout.layer(index + 1, 0) for index in range(len(COLOURS))]
    text_layer = layout.layer(100, 0)
    for x0, y0, x1, y1, value in squares:
        band = len(COLOURS) - 1 if value > 100 else min(int(value // 10), len(COLOURS) - 2)
        top.shapes(layers[band]).insert(db.DBox(x0, y0, x1, y1))
    x_max = max(cell[2] for cell in cells)
    y_max = max(cell[3] for cell in cells)

    # legend to the right of the map
    step = y_max / (len(COLOURS) + 2)
    left = x_max * 1.04
    for index, layer in enumerate(layers):
        bottom = index * step
        top.shapes(layer).insert(db.DBox(left, bottom, left + step, bottom + step * 0.9))
        label = {len(COLOURS) - 1: "over 100%", len(COLOURS) - 2: "100%"}.get(index, f"{10 * index}-{10 * index + 10}%")
        top.shapes(text_layer).insert(db.DText(label, db.DTrans(left + step * 1.3, bottom + step * 0.2)))
    if args.title:
        top.shapes(text_layer).insert(db.DText(args.title, db.DTrans(0, y_max * 1.02)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", str(step * 0.6))
    view.set_config("apply-text-trans", "true")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("congestion").cell_index(), index)
    view.clear_layers()
    for number, colour in enumerate(COLOURS + ["#000000"]):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1 if number < len(COLOURS) else 100}/0@1"
        value = int(colour.lstrip("#"), 16)
        properties.fill_color = value
        properties.frame_color = value
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(-x_max * 0.02, -y_max * 0.02, x_max * 1.45, y_max * 1.08))
    height = int(args.width * (y_max * 1.10) / (x_max * 1.47))
    view.save_image(args.out, args.width, height)
    over = sum(1 for cell in cells if cell[4] > 100)
    print(f"{args.out}: {len(cells)} gcells in {len(squares)} squares of {args.bin} x {args.bin}, "
          f"{over} gcells over 100%, most {max(cell[4] for cell in cells):.1f}%")


if __name__ == "__main__":
    main()
