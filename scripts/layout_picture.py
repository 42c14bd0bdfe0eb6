"""Picture of a GDS, every layer drawn, for the README and the run records.

With --box and --show, a picture of one region with only the layers named (LAYER/DATATYPE), such as the layers that
a metal-only ECO changes.
"""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--box", help="x1,y1,x2,y2 in um: draw this region only")
    parser.add_argument("--show", help="layers to draw alone, as LAYER/DATATYPE separated by commas")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms/ihp-sg13g2/sg13g2.lyp"))
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        sys.exit(f"FAIL layout_picture: no file {args.gds}")

    # Load the layout with the kit's layer colours
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(args.gds, True)
    if os.path.isfile(args.layers):
        view.load_layer_props(args.layers)
    view.max_hier()
    view.zoom_fit()

    # Hide fill, labels and the supply layers above Metal4, which would cover the cells and wires, or all but the
    # layers to show
    shown = None
    if args.show:
        shown = [tuple(int(part) for part in item.split("/")) for item in args.show.split(",")]
    # Layers drawn alone take strong colours, in the order named, over the kit's pale ones
    palette = [0x1f4e9c, 0xd9822b, 0x2e8b57, 0x8b1a1a, 0x6a3d9a, 0x444444]
    view.set_config("text-visible", "false")
    layers = view.begin_layers()
    count = 0
    while not layers.at_end():
        node = layers.current().dup()
        if shown is not None:
            key = (node.source_layer, node.source_datatype)
            node.visible = key in shown
            if node.visible:
                colour = palette[shown.index(key) % len(palette)]
                node.fill_color = colour
                node.frame_color = colour
                node.dither_pattern = 5
        elif node.source_datatype in (22, 25) or node.source_layer in (66, 67, 125, 126, 133, 134):
            node.visible = False
        count += node.visible
        view.set_layer_properties(layers, node)
        layers.next()
    if shown is not None and not count:
        sys.exit(f"FAIL layout_picture: none of the layers {args.show} is in the layer properties")

    # Write the picture at the layout's own aspect ratio, or the region's
    box = view.active_cellview().cell.dbbox()
    if args.box:
        box = db.DBox(*(float(value) for value in args.box.split(",")))
        view.zoom_box(box)
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.picture, args.width, height)
    print(f"layout_picture: {args.picture}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
