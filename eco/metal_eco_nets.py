# ------------------------------------------------------------------
# metal_eco_nets.py  Routed length of each net a metal ECO changed
# ------------------------------------------------------------------

# Run as: openroad -python -exit eco/metal_eco_nets.py DB.odb NAMES.txt OUT.txt
# The Tcl binding returns a wire's length as an opaque pointer, so the
# lengths are read here through the Python one.

import sys

import odb

db_file, names_file, out_file = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, db_file)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()

with open(names_file) as handle:
    names = [line.strip() for line in handle if line.strip()]
if not names:
    sys.exit("metal_eco_nets: %s lists no net" % names_file)

missing = []
with open(out_file, "w") as out:
    out.write("# changed net, routed length (um), pins\n")
    for name in names:
        net = block.findNet(name)
        if net is None:
            missing.append(name)
            continue
        wire = net.getWire()
        length = wire.getLength() / units if wire is not None else 0.0
        out.write("%-48s %10.1f %4d\n" % (name, length, len(net.getITerms()) + len(net.getBTerms())))
if missing:
    sys.exit("metal_eco_nets: no net %s in %s" % (", ".join(missing), db_file))
