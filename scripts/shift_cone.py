"""Shift-mode cone of a bfw database, for check_scan.py.

openroad -python -exit scripts/shift_cone.py DB OUT_DB

Only the fan-in cones of the scan flops' SI, SE and CLK pins, of the clock gates' CLK and SE, and of
scan_out are kept. The logic that feeds only D pins and gate enables is removed, so those pins are
undriven (X) in simulation: a flop whose SE is not 1 then shifts X, and a gate whose SE is not 1 passes X.
"""

import sys

import odb

SHIFT_PINS = {"SDFH": ("SI", "SE", "CLK"), "ICG": ("CLK", "SE")}


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def main():
    if len(sys.argv) != 3:
        print("usage: shift_cone.py DB OUT_DB")
        return 2
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()

    kept = set()
    pending = []

    def follow(iterm):
        net = iterm.getNet()
        if net is None:
            return
        inst = driver_of(net)
        if inst is not None and inst.getName() not in kept:
            kept.add(inst.getName())
            pending.append(inst)

    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        for prefix, pins in SHIFT_PINS.items():
            if master.startswith(prefix):
                kept.add(inst.getName())
                pending.append(inst)
                flops += prefix == "SDFH"
    for bterm in block.getBTerms():
        if bterm.getName().startswith("scan_out") and bterm.getNet() is not None:
            inst = driver_of(bterm.getNet())
            if inst is not None:
                kept.add(inst.getName())
                pending.append(inst)

    while pending:
        inst = pending.pop()
        master = inst.getMaster().getName()
        pins = next((pins for prefix, pins in SHIFT_PINS.items() if master.startswith(prefix)), None)
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            if pins is None or iterm.getMTerm().getName() in pins:
                follow(iterm)

    removed = 0
    for inst in list(block.getInsts()):
        if inst.getName() not in kept:
            odb.dbInst_destroy(inst)
            removed += 1
    print(f"shift-cone: {flops} scan flops, {len(kept)} cells kept, {removed} removed")
    odb.write_db(db, sys.argv[2])
    return 0


sys.exit(main())
