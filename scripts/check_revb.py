# ------------------------------------------------------------------
# check_revb.py  Rev B changes against Rev A's final database
# ------------------------------------------------------------------

# Run from the project root:
#   openroad -exit -no_init -no_splash -python scripts/check_revb.py \
#       build/barite_psr/8_final.odb build/barite_psr_revb/8_final.odb

import os
import sys

import odb

CHANGED_LIMIT_PCT = 4.0
HOLD_AREA_LIMIT_PCT = 10.0

# A moved cell must lie beside an added or resized one: within REACH_X_UM
# along the row and REACH_ROWS rows across, at its start or final place.
# The legaliser pushes neighbours along the row by a few cell widths and
# into the next rows, no further.
REACH_X_UM = 20.0
REACH_ROWS = 2
ROW_HEIGHT_UM = 3.78

SET_ASIDE = {"CORE_SPACER", "CORE_WELLTAP"}


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    block = db.getChip().getBlock()
    return db, block


def cells(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in SET_ASIDE:
            continue
        box = inst.getBBox()
        found[inst.getName()] = {
            "master": master.getName(),
            "block": master.isBlock(),
            "area": master.getWidth() * master.getHeight(),
            "place": (inst.getLocation()[0], inst.getLocation()[1], inst.getOrient(), inst.getPlacementStatus()),
            "box": (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
        }
    return found


def supply_shapes(block):
    shapes = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        found = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    found.append(("via", via.getName(), *box.getViaXY()))
                else:
                    found.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                  box.getWireShapeType()))
        shapes[net.getName()] = sorted(found)
    return shapes


def is_hold_buffer(name, cell):
    return name.startswith("hold") or cell["master"].startswith("sg13g2_dlygate")


def beside(box, others, reach_x, reach_y):
    for other in others:
        if (box[2] >= other[0] - reach_x and box[0] <= other[2] + reach_x and
                box[3] >= other[1] - reach_y and box[1] <= other[3] + reach_y):
            return True
    return False


def examples(names):
    shown = ", ".join(sorted(names)[:8])
    return f" ({shown}{', ...' if len(names) > 8 else ''})" if names else ""


def main(start_path, final_path):
    results = []
    start_db, start_block = load(start_path)
    final_db, final_block = load(final_path)
    dbu = final_block.getDbUnitsPerMicron()
    um2 = dbu * dbu
    start = cells(start_block)
    final = cells(final_block)

    # Added, resized and removed cells
    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    resized = [name for name in final if name in start and final[name]["master"] != start[name]["master"]]
    changed_pct = 100.0 * (len(added) + len(resized)) / len(start)
    results.append((changed_pct < CHANGED_LIMIT_PCT and not removed, "changed cells",
                    f"{len(added)} added, {len(resized)} resized, {len(removed)} removed{examples(removed)}; "
                    f"{len(added) + len(resized)} of Rev A's {len(start)} cells ({changed_pct:.2f}%), "
                    f"limit {CHANGED_LIMIT_PCT:g}%, none removed"))

    # Hold buffers over the standard-cell area
    cell_area = sum(cell["area"] for cell in final.values() if not cell["block"]) / um2
    hold = [name for name, cell in final.items() if not cell["block"] and is_hold_buffer(name, cell)]
    hold_area = sum(final[name]["area"] for name in hold) / um2
    new_hold = [name for name in hold if name in added]
    new_hold_area = sum(final[name]["area"] for name in new_hold) / um2
    hold_pct = 100.0 * hold_area / cell_area
    results.append((hold_pct < HOLD_AREA_LIMIT_PCT, "hold buffers",
                    f"{len(hold)} cells, {hold_area:.1f} um2 of {cell_area:.1f} um2 of standard cells "
                    f"({hold_pct:.2f}%), limit {HOLD_AREA_LIMIT_PCT:g}%; Rev B added {len(new_hold)} "
                    f"({new_hold_area:.1f} um2)"))

    # Moved cells beside added or resized ones
    reach_x = round(REACH_X_UM * dbu)
    reach_y = round(REACH_ROWS * ROW_HEIGHT_UM * dbu)
    anchors = [final[name]["box"] for name in added + resized]
    moved = [name for name in final if name in start and name not in resized and not final[name]["block"]
             and final[name]["place"][:3] != start[name]["place"][:3]]
    astray = [name for name in moved
              if not beside(start[name]["box"], anchors, reach_x, reach_y)
              and not beside(final[name]["box"], anchors, reach_x, reach_y)]
    results.append((not astray, "moved cells",
                    f"{len(moved)} unchanged cells moved, {len(astray)} of them farther than {REACH_X_UM:g} um "
                    f"and {REACH_ROWS} rows from an added or resized cell{examples(astray)}"))

    # Macros
    start_macros = {name: cell for name, cell in start.items() if cell["block"]}
    final_macros = {name: cell for name, cell in final.items() if cell["block"]}
    differ = [name for name in set(start_macros) | set(final_macros)
              if name not in start_macros or name not in final_macros
              or (start_macros[name]["master"], start_macros[name]["place"])
              != (final_macros[name]["master"], final_macros[name]["place"])]
    results.append((bool(start_macros) and not differ, "macros",
                    f"{len(start_macros)} in Rev A, {len(final_macros)} in Rev B, "
                    f"{len(differ)} added, removed, moved, turned or changed{examples(differ)}"))

    # Supply-net shapes
    start_shapes = supply_shapes(start_block)
    final_shapes = supply_shapes(final_block)
    differ = [net for net in set(start_shapes) | set(final_shapes)
              if start_shapes.get(net) != final_shapes.get(net)]
    counts = ", ".join(f"{net} {len(start_shapes[net])}" for net in sorted(start_shapes))
    for net in differ:
        before = set(start_shapes.get(net, []))
        after = set(final_shapes.get(net, []))
        counts += f"; {net}: {len(before - after)} shapes gone, {len(after - before)} new"
    results.append((bool(start_shapes) and all(start_shapes.values()) and not differ, "supply shapes",
                    f"shapes of Rev A: {counts or 'no supply net'}; {len(differ)} nets changed"))

    print(f"Rev B {final_path} against Rev A {start_path}")
    for ok, name, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name:14s} {detail}")
    passed = all(ok for ok, _, _ in results)
    print(f"{'PASS' if passed else 'FAIL'} check_revb")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        if len(sys.argv) != 3:
            raise RuntimeError("usage: check_revb.py START.odb FINAL.odb")
        status = main(sys.argv[1], sys.argv[2])
    except Exception as error:
        print(f"FAIL check_revb: {error}")
        status = 1
    sys.stdout.flush()
    sys.exit(status)
