"""Core and die size from the synthesized netlist, for DIE_AREA and CORE_AREA in config.mk.

Run as: openroad -python -exit flow/core_size.py 1_synth.odb
"""
import math
import re
import sys

import odb

UTILIZATION = 0.44
ASPECT = 1.5
ROW = 0.27
SITE = 0.054
# Eight rows keep the core's lower edge on the M4 track grid, so the south macros' pins sit on
# tracks. A core height of 4 rows more than a multiple of 8 does the same for the mirrored north
# row. The outline is then fixed, and the west and east margins set the core's area.
MARGIN_Y = 8 * ROW
MIN_MARGIN_X = 1.5


def scan_twin(name):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", name)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else None


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def main(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += area(master, dbu)
            continue
        twin = scan_twin(master.getName())
        cell_area += area(db.findMaster(twin) if twin else master, dbu)

    core_area = macro_area + cell_area / UTILIZATION
    rows = 8 * int(math.sqrt(core_area / ASPECT) / ROW / 8) - 4
    while True:
        height = rows * ROW
        die_height = height + 2 * MARGIN_Y
        die_sites = round(ASPECT * die_height / SITE)
        sites = 2 * round(core_area / height / SITE / 2)
        if sites % 2 != die_sites % 2:
            sites -= 1
        margin_x = (die_sites - sites) / 2 * SITE
        if margin_x >= MIN_MARGIN_X:
            break
        rows += 8
    width = sites * SITE
    utilization = cell_area / (width * height - macro_area)

    print(f"scan netlist cell area {cell_area:.1f} um2, macros {macro_area:.1f} um2")
    print(f"core {width:.3f} x {height:.2f} um ({rows} rows), utilization {100 * utilization:.2f}%")
    print(f"export DIE_AREA ?= 0 0 {die_sites * SITE:.3f} {die_height:.2f}")
    print(f"export CORE_AREA ?= {margin_x:.3f} {MARGIN_Y:.2f} {margin_x + width:.3f} {MARGIN_Y + height:.2f}")


if __name__ == "__main__":
    main(sys.argv[1])
