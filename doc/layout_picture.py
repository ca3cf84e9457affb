import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser(description="render a GDS to a PNG picture")
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=480)
parser.add_argument("--layer", action="append", required=True,
                    help="LAYER/DATATYPE=#RRGGBB, drawn in the order given")
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds)
view.clear_layers()
view.max_hier()

for entry in args.layer:
    source, color = entry.split("=")
    properties = lay.LayerPropertiesNode()
    properties.source = source + "@1"
    properties.fill_color = int(color.lstrip("#"), 16)
    properties.frame_color = int(color.lstrip("#"), 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
