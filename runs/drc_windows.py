# ===========================================================================
# drc_windows.py  Count the DRC windows that sign-off draws have covered
# ===========================================================================
# Usage: python drc_windows.py DEF MACRO=WxH[,MACRO=WxH...] DRC_FOLDER...
#
# Each DRC_FOLDER is the drc/ folder of a sign-off run, holding one
# windowN.gds for each window that the deck ran on. A window is named by
# the centre of its clipped M5 (x) and M6 (y) shapes, on the grid of the
# die in steps of at most 10 um. A window counts as over a macro when more
# than half of it lies over instances of the masters listed, with their
# sizes in um. It prints counts only and judges nothing.
# Needs the klayout Python module.

import glob
import math
import re
import sys

import klayout.db as db


def main():
    deffile, macros, folders = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = {}
    for item in macros.split(","):
        name, size = item.split("=")
        sizes[name] = tuple(float(v) for v in size.split("x"))

    text = open(deffile).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    width, height = int(die.group(1)) / dbu, int(die.group(2)) / dbu
    nx, ny = math.ceil(width / 10), math.ceil(height / 10)
    px, py = width / nx, height / ny

    boxes = []
    place = r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for m in re.finditer(place, text, re.M):
        if m.group(2) in sizes:
            w, h = sizes[m.group(2)]
            if m.group(5) in ("E", "W", "FE", "FW"):
                w, h = h, w
            x, y = int(m.group(3)) / dbu, int(m.group(4)) / dbu
            boxes.append((x, y, x + w, y + h))

    def over_macro(i, j):
        x0, y0, x1, y1 = i * px, j * py, (i + 1) * px, (j + 1) * py
        area = 0.0
        for a0, b0, a1, b1 in boxes:
            area += max(0, min(x1, a1) - max(x0, a0)) * max(0, min(y1, b1) - max(y0, b0))
        return area > 0.5 * px * py

    seen = set()
    for folder in folders:
        files = glob.glob(folder + "/window*.gds")
        if not files:
            sys.exit(f"no window GDS in {folder}")
        for gds in files:
            layout = db.Layout()
            layout.read(gds)
            top = layout.top_cell()
            m5, m6 = layout.find_layer(50, 0), layout.find_layer(60, 0)
            if m5 is None or m6 is None:
                sys.exit(f"{gds}: no M5 or M6 shapes to place the window")
            bx, by = top.dbbox_per_layer(m5), top.dbbox_per_layer(m6)
            seen.add((int((bx.left + bx.right) / 2 // px), int((by.bottom + by.top) / 2 // py)))

    cells = [(i, j) for i in range(nx) for j in range(ny)]
    macro = {c for c in cells if over_macro(*c)}
    print(f"grid {nx} x {ny} = {len(cells)} windows, {len(boxes)} macros")
    print(f"drawn {len(seen)} of {len(cells)}")
    print(f"outside the macros: drawn {len(seen - macro)} of {len(cells) - len(macro)}")
    print(f"over the macros: drawn {len(seen & macro)} of {len(macro)}")


main()
