"""SLVT share of the placed standard cells of a bfw database.

openroad -python -exit scripts/check_vt.py DB [LIMIT_PERCENT]
Exits 1 when the share is over the limit, 2 when the database can't be read or holds a cell of no known Vt.
"""

import collections
import os
import re
import sys

import odb

LIMIT_PERCENT = 35.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")


def unreadable(message):
    print(f"check-vt: FAIL: {message}")
    sys.exit(2)


def main():
    if len(sys.argv) < 2:
        unreadable("usage: check_vt.py DB [LIMIT_PERCENT]")
    path = sys.argv[1]
    limit = float(sys.argv[2]) if len(sys.argv) > 2 else LIMIT_PERCENT
    if not os.path.isfile(path):
        unreadable(f"no database at {path}")

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        unreadable(f"{path} holds no block")

    counts = collections.Counter()
    left_out = collections.Counter()
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            left_out["macros"] += 1
            continue
        if master.getType() in PHYSICAL_ONLY or re.match(r"(TAPCELL|FILLER|DECAP)", name):
            left_out["taps and fill"] += 1
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        if not match:
            unreadable(f"{inst.getName()} is a {name}, of no known Vt")
        if not inst.isPlaced():
            unplaced += 1
        counts[FLAVOURS[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        unreadable(f"no standard cells in {path}")
    if unplaced:
        unreadable(f"{unplaced} cells are not placed in {path}")

    print(f"check-vt: {path}")
    print(f"check-vt: {'flavour':<8}{'cells':>8}{'share':>9}")
    for flavour in FLAVOURS.values():
        print(f"check-vt: {flavour:<8}{counts[flavour]:>8}{100.0 * counts[flavour] / total:>8.1f}%")
    print(f"check-vt: {'total':<8}{total:>8}")
    print("check-vt: left out: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))

    share = 100.0 * counts["SLVT"] / total
    if share > limit:
        print(f"check-vt: FAIL: SLVT on {share:.1f}% of cells, limit {limit:.0f}%")
        return 1
    print(f"check-vt: PASS: SLVT on {share:.1f}% of cells, limit {limit:.0f}%")
    return 0


sys.exit(main())
