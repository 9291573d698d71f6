# ------------------------------------------------------------------
# revb_damage.py  Damaged database for the Rev B checks
# ------------------------------------------------------------------

# Writes a copy of a final database with one fault for each item of
# check_revb.py: 8,000 added delay cells named like hold buffers, one logic
# cell and one macro shifted by a site, and one extra supply shape.
#   openroad -exit -no_init -no_splash -python scripts/revb_damage.py IN.odb OUT.odb

import sys

import odb

ADDED = 8000
DELAY_CELL = "sg13g2_dlygate4sd3_1"


def main(source, target):
    db = odb.dbDatabase.create()
    if odb.read_db(db, source) is None:
        raise RuntimeError(f"cannot read {source}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    site = round(0.48 * dbu)
    core = block.getCoreArea()

    # Delay cells stacked in the core's south-west corner
    master = db.findMaster(DELAY_CELL)
    for index in range(ADDED):
        inst = odb.dbInst.create(block, master, f"hold_damage_{index}")
        inst.setLocation(core.xMin(), core.yMin())
        inst.setPlacementStatus("PLACED")

    # A logic cell far from that corner, and a macro
    far_x = core.xMin() + (core.xMax() - core.xMin()) // 2
    far_y = core.yMin() + (core.yMax() - core.yMin()) // 2
    logic = next(inst for inst in block.getInsts()
                 if inst.getMaster().getType() == "CORE" and inst.getLocation()[0] > far_x
                 and inst.getLocation()[1] > far_y)
    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    for inst in (logic, macro):
        x, y = inst.getLocation()
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + site, y)
        inst.setPlacementStatus(status)
        print(f"revb_damage: {inst.getName()} moved by one site")

    # A supply shape on Metal1
    net = next(net for net in block.getNets() if net.getSigType() == "POWER")
    swire = next(iter(net.getSWires()))
    layer = db.getTech().findLayer("Metal1")
    odb.dbSBox.create(swire, layer, core.xMin(), core.yMin(), core.xMin() + 10 * site, core.yMin() + site, "STRIPE")

    odb.write_db(db, target)
    print(f"revb_damage: {ADDED} {DELAY_CELL} added, written to {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: revb_damage.py IN.odb OUT.odb")
    main(sys.argv[1], sys.argv[2])
