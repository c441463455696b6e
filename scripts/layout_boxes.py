"""Instance boxes of a bfw database, each with the unit that owns it, as JSON for layout_picture.py.

Run under OpenROAD's Python: openroad -python -exit scripts/layout_boxes.py DB OUT_JSON
Registers carry their unit in their name. Other cells take the unit that most of their neighbours
have, over two rounds, so that the picture shows where each unit's logic lies.
"""

import collections
import json
import re
import sys

import odb

UNITS = [
    ("lane0", r"^gen_lane\[0\]"), ("lane1", r"^gen_lane\[1\]"), ("lane2", r"^gen_lane\[2\]"),
    ("lane3", r"^gen_lane\[3\]"), ("covport", r"^u_covport"), ("snapreg", r"^u_snapreg"),
    ("seq", r"^u_seq"), ("norm", r"^u_norm"), ("chain", r"^u_chain"), ("ingest", r"^u_ingest"),
    ("regs", r"^u_(regs|ahb)"), ("wout", r"^u_wout"),
]


def unit_of_name(name):
    name = name.replace("\\", "")
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def main(db_path, out_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    unit = {}
    for inst in block.getInsts():
        unit[inst.getName()] = unit_of_name(inst.getName())

    # Neighbour vote for cells without a unit in their name
    for _ in range(2):
        votes = collections.defaultdict(collections.Counter)
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getITermCount() > 40:
                continue
            owners = [unit[it.getInst().getName()] for it in net.getITerms()]
            counted = collections.Counter(u for u in owners if u)
            for it in net.getITerms():
                votes[it.getInst().getName()].update(counted)
        for name, counter in votes.items():
            if unit[name] is None and counter:
                unit[name] = counter.most_common(1)[0][0]

    boxes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        box = inst.getBBox()
        kind = "macro" if master.isBlock() else (unit[inst.getName()] or "other")
        boxes.append([kind, box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu])
    die = block.getDieArea()
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for pbox in bpin.getBoxes():
                pins.append([pbox.xMin() / dbu, pbox.yMin() / dbu, pbox.xMax() / dbu, pbox.yMax() / dbu])
    with open(out_path, "w") as handle:
        json.dump({"die": [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu],
                   "boxes": boxes, "pins": pins}, handle)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
