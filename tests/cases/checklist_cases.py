# Layouts for the fill region and dense-row cases

import os
import sys

import klayout.db as db

WIDTH_UM = 2000.0
HEIGHT_UM = 1600.0
STRIP_UM = 400.0
BLOCK_WIDTH_UM = 900.0
PITCH_UM = 4.0
METALS = [
    ("Metal1", 8),
    ("Metal2", 10),
    ("Metal3", 30),
    ("Metal4", 50),
    ("Metal5", 67),
    ("TopMetal1", 126),
    ("TopMetal2", 134),
]
DRAWING = 0


def um(value):
    return int(round(value * 1000))


# Vertical stripes of one layer over a box of a cell
# An array of one stripe cell keeps the file small.
def stripes(layout, cell, layer, density, box):
    left, bottom, right, top = box
    width = PITCH_UM * density
    stripe = layout.create_cell(f"stripe_{cell.name}_{layer}_{len(list(cell.each_inst()))}")
    stripe.shapes(layout.layer(layer, DRAWING)).insert(db.Box(0, 0, um(width), um(top - bottom)))
    count = int((right - left) / PITCH_UM)
    cell.insert(db.CellInstArray(stripe.cell_index(), db.Trans(um(left), um(bottom)), db.Vector(um(PITCH_UM), 0),
                                 db.Vector(0, um(top - bottom)), count, 1))


# Two placements of one block above a strip, every layer at 40 percent unless told otherwise
# Each override maps a place (block, strip or east) and a layer name to a density. The east placement is made
# denser by stripes of the top cell drawn over the block's own.
def blocks(overrides=(), placements=2, floor=STRIP_UM):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("checklist_case")
    block = layout.create_cell("block")
    settings = dict(overrides)
    block_height = HEIGHT_UM - STRIP_UM
    gap = (WIDTH_UM - 2 * BLOCK_WIDTH_UM) / 3
    east = gap * 2 + BLOCK_WIDTH_UM
    for name, number in METALS:
        stripes(layout, block, number, settings.get(("block", name), 0.4), (0, 0, BLOCK_WIDTH_UM, block_height))
        stripes(layout, top, number, settings.get(("strip", name), 0.4), (0, 0, WIDTH_UM, STRIP_UM))
        if ("east", name) in settings:
            stripes(layout, top, number, settings[("east", name)],
                    (east, floor, east + BLOCK_WIDTH_UM, floor + block_height))
    for index in range(placements):
        x = gap + (index % 2) * (BLOCK_WIDTH_UM + gap)
        top.insert(db.CellInstArray(block.cell_index(), db.Trans(um(x), um(floor))))

    # Keep the extent at the full die, as the outline of a real layout does
    top.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, um(WIDTH_UM), um(HEIGHT_UM)))
    return layout


# A square layout of rows for the dense-row cases
# Activ, GatPoly and Metal1 stripes stand for cell rows at the given densities.
def rows(activ, gate, metal):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("checklist_rows")
    box = (0, 0, 1700.0, 1700.0)
    stripes(layout, top, 1, activ, box)
    stripes(layout, top, 5, gate, box)
    stripes(layout, top, 8, metal, box)
    top.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, um(box[2]), um(box[3])))
    return layout


def write(layout, folder, name):
    path = os.path.join(folder, name)
    layout.write(path)
    print(f"checklist_cases: wrote {path}", flush=True)


def main(folder):
    os.makedirs(folder, exist_ok=True)

    # Write the fill control and its bad layouts
    write(blocks(), folder, "fill_control.gds")
    write(blocks({("strip", "Metal2"): 0.2}), folder, "fill_strip_thin.gds")
    write(blocks({("east", "Metal3"): 0.8}), folder, "fill_block_dense.gds")
    write(blocks(placements=3), folder, "fill_extra_placement.gds")
    write(blocks(floor=0.0), folder, "fill_no_strip.gds")

    # Write the dense-row control and its bad layout
    write(rows(0.40, 0.25, 0.40), folder, "decap_rows_control.gds")
    write(rows(0.70, 0.25, 0.40), folder, "decap_rows_dense_activ.gds")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: checklist_cases.py FOLDER", flush=True)
        sys.exit(1)
    sys.exit(main(sys.argv[1]))
