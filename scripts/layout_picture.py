"""Picture of a GDS, every layer drawn, for the README and the run records."""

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

    # Hide fill, labels and the supply layers above Metal4, which would cover the cells and wires
    view.set_config("text-visible", "false")
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current().dup()
        if node.source_datatype in (22, 25) or node.source_layer in (66, 67, 125, 126, 133, 134):
            node.visible = False
            view.set_layer_properties(layers, node)
        layers.next()

    # Write the picture at the layout's own aspect ratio
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.picture, args.width, height)
    print(f"layout_picture: {args.picture}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
