"""Macros, keep-outs and pins of the port tile."""

import os
import sys

import odb
from openroad import Design, Tech

import pins

# edge, span as a share of the width, pin groups; the north edge runs west to east in the order
# of the partners in the row top
PLAN = [
    ("south", 0.0, 0.5, [["port_in_valid", "port_in_flit*", "port_in_side*", "port_in_credit*", "port_in_*_ready"]]),
    ("south", 0.5, 1.0, [["port_out_valid", "port_out_flit*", "port_out_side*", "port_out_credit*", "port_out_*_ready"]]),
    ("north", 0.0, 1.0, [
        ["scan_en", "scan_in*", "scan_out*", "core_rst_n", "tile_index*", "cfg_*", "glv_in*", "glv_out*", "evt_*"],
        ["req_*", "gnt_*", "merge_*"],
        ["core_clk"],
        ["xb_*"],
        ["spine_in_*"],
    ]),
]


def snap(value, grid):
    return int(round(value / grid)) * grid


def main(in_odb, out_odb):
    tech = Tech()
    design = Design(tech)
    design.readDb(in_odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    channel = int(float(os.environ["PIN_CHANNEL"]) * dbu)
    halo = int(float(os.environ["MACRO_HALO"]) * dbu)
    top_band = int(float(os.environ["MACRO_TOP_BAND"]) * dbu)

    # macros in the north-west, side by side, pins facing east to the logic
    # A band of rows stays above them, where repair can put buffers for the north pins over the macros.
    # Origins sit on 0.432 um in x and 2.16 um in y, where the site, M4 pin and row grids meet.
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
    x = core.xMin()
    top = snap(core.yMax() - top_band, int(2.16 * dbu))
    while top > core.yMax() - top_band:
        top -= int(2.16 * dbu)
    for macro in macros:
        master = macro.getMaster()
        macro.setOrient("MY")
        macro.setLocation(x, top - master.getHeight())
        macro.setPlacementStatus("FIRM")
        box = macro.getBBox()
        odb.dbBlockage_create(block, max(core.xMin(), box.xMin() - halo), max(core.yMin(), box.yMin() - halo),
                              min(core.xMax(), box.xMax() + channel), min(core.yMax(), box.yMax() + halo))
        x = snap(box.xMax() + channel, int(0.432 * dbu))
        if x < box.xMax() + channel:
            x += int(0.432 * dbu)

    # pins
    width = block.getDieArea().dx() / dbu
    plan = [(edge, start * width, end * width, groups) for edge, start, end, groups in PLAN]
    missing = pins.place_plan(block, plan)
    if missing:
        sys.exit(f"pins: no place in the plan for {', '.join(missing)}")

    for macro in macros:
        box = macro.getBBox()
        print(f"macro {macro.getName()} {macro.getOrient()} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")
    design.writeDb(out_odb)


if __name__ == "__main__":
    main(*sys.argv[1:3])
