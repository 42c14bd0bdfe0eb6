# Layouts for the density gradient cases

import os
import sys

import klayout.db as db

WIDTH_UM = 2000.0
HEIGHT_UM = 1600.0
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
FILL = 22
SLIT = 24


def um(value):
    return int(round(value * 1000))


# Vertical stripes over part of the width
# An array of one stripe cell keeps the file small.
def stripes(layout, top, layer, datatype, width, left, right):
    index = layout.layer(layer, datatype)
    cell = layout.create_cell(f"stripe_{layer}_{datatype}_{len(list(top.each_inst()))}")
    cell.shapes(index).insert(db.Box(0, 0, um(width), um(HEIGHT_UM)))
    count = int((right - left) / PITCH_UM)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(um(left), 0), db.Vector(um(PITCH_UM), 0),
                                db.Vector(0, um(HEIGHT_UM)), count, 1))


# Clean layout with mild steps
# Metal1 changes from drawing to fill halfway, so a count that missed the fill would show a 50 point step.
# Metal4 loses a sixth of its right half to slits, and Metal3 widens its stripes on the right.
def clean(skip=()):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("density_case")
    half = WIDTH_UM / 2
    for name, number in METALS:
        if name in skip:
            continue
        if name == "Metal1":
            stripes(layout, top, number, DRAWING, 2.0, 0, half)
            stripes(layout, top, number, FILL, 2.0, half, WIDTH_UM)
        elif name == "Metal3":
            stripes(layout, top, number, DRAWING, 2.0, 0, half)
            stripes(layout, top, number, DRAWING, 2.4, half, WIDTH_UM)
        elif name == "Metal4":
            stripes(layout, top, number, DRAWING, 2.4, 0, WIDTH_UM)
            stripes(layout, top, number, SLIT, 0.4, half, WIDTH_UM)
        elif name == "TopMetal2":
            stripes(layout, top, number, FILL, 2.0, 0, WIDTH_UM)
        else:
            stripes(layout, top, number, DRAWING, 2.0, 0, WIDTH_UM)
    return layout, top


def write(layout, folder, name):
    path = os.path.join(folder, name)
    layout.write(path)
    print(f"density_cases: wrote {path}", flush=True)


def main(folder):
    os.makedirs(folder, exist_ok=True)

    # Write the clean control
    layout, _ = clean()
    write(layout, folder, "density_clean.gds")

    # Stop Metal3 halfway, a 25 point step between neighbours
    layout, top = clean(skip=("Metal3",))
    stripes(layout, top, 30, DRAWING, 2.0, 0, WIDTH_UM / 2)
    write(layout, folder, "density_gradient_step.gds")

    # Leave out Metal5
    layout, _ = clean(skip=("Metal5",))
    write(layout, folder, "density_missing_metal5.gds")

    # Add a second top cell
    layout, _ = clean()
    spare = layout.create_cell("density_spare")
    spare.shapes(layout.layer(8, DRAWING)).insert(db.Box(0, 0, um(10), um(10)))
    write(layout, folder, "density_two_top_cells.gds")

    # Write a library without cells
    write(db.Layout(), folder, "density_no_top_cell.gds")

    # Shrink the layout below one window
    layout = db.Layout()
    top = layout.create_cell("density_case")
    for _, number in METALS:
        top.shapes(layout.layer(number, DRAWING)).insert(db.Box(0, 0, um(300), um(300)))
    write(layout, folder, "density_single_window.gds")

    # Write bytes that are no layout
    path = os.path.join(folder, "density_unreadable.gds")
    with open(path, "w") as handle:
        handle.write("this is not a stream file\n")
    print(f"density_cases: wrote {path}", flush=True)

    # Make sure the missing file is missing
    path = os.path.join(folder, "density_missing_file.gds")
    if os.path.exists(path):
        os.remove(path)
    print(f"density_cases: removed {path}", flush=True)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: density_cases.py FOLDER", flush=True)
        sys.exit(1)
    sys.exit(main(sys.argv[1]))
