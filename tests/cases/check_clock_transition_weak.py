"""A routed tile whose macro clock buffers are swapped to BUFx2; clock_transition.tcl must reject it."""

import sys

import odb


def main(in_odb, out_odb):
    db = odb.dbDatabase.create()
    odb.read_db(db, in_odb)
    block = db.getChip().getBlock()
    weak = db.findMaster("BUFx2_ASAP7_75t_L")

    swapped = 0
    for inst in block.getInsts():
        if inst.getName().startswith("clkbuf_macro_") and inst.swapMaster(weak):
            swapped += 1
    print(f"{swapped} macro clock buffers swapped to BUFx2")
    if swapped == 0:
        sys.exit("no macro clock buffer found")
    odb.write_db(db, out_odb)


if __name__ == "__main__":
    main(*sys.argv[1:3])
