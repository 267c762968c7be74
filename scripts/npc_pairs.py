#!/usr/bin/env python3
"""Abutting standard-cell pairs that break npc.2, against the flow's padded masters.

For every sky130_fd_sc_hd master that a netlist instantiates (plus the fill and
decap cells that finish places), the nitride poly cut (95/20) within 0.3 um of
each side edge is taken from the kit's GDS. Each right-hand edge (a master as
drawn, or mirrored about its vertical axis) is put against each left-hand edge,
and the merged cuts are checked for a spacing under 0.27 um (npc.2 of the kit's
KLayout deck). Mirroring about the row axis changes neither side, so rows of
either orientation give the same pairs.

Every pair that fails must hold one of the padded masters (the masters given to
set_placement_padding in the flow): exit 0 if so, 1 if a failing pair holds
neither, 2 if the check can't run. Needs the klayout Python module ($PYTHON_EXE).

usage: npc_pairs.py NETLIST.v [--padded MASTER ...]
"""
import collections
import os
import re
import sys

PADDED = ["sky130_fd_sc_hd__conb_1", "sky130_fd_sc_hd__and2_0"]
FILL = ["sky130_fd_sc_hd__decap_%d" % n for n in (3, 4, 6, 8, 12)] + \
    ["sky130_fd_sc_hd__fill_%d" % n for n in (1, 2, 4, 8)] + ["sky130_fd_sc_hd__diode_2"]


def main(argv):
    if not argv or argv[0].startswith("-"):
        print(__doc__)
        return 2
    netlist = argv[0]
    padded = PADDED
    if "--padded" in argv:
        padded = argv[argv.index("--padded") + 1:]
    try:
        import klayout.db as db
    except ImportError:
        print("npc_pairs: FAIL, no klayout module")
        return 2
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.ref", "sky130_fd_sc_hd")
    gds = os.path.join(kit, "gds", "sky130_fd_sc_hd.gds")
    lef = os.path.join(kit, "lef", "sky130_fd_sc_hd.lef")
    for path in (gds, lef, netlist):
        if not os.path.isfile(path):
            print("npc_pairs: FAIL, missing %s" % path)
            return 2
    sizes = {m.group(1): float(m.group(2))
             for m in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY", open(lef).read(), re.S)}
    used = set(FILL)
    with open(netlist) as text:
        for line in text:
            word = line.split()[:1]
            if word and word[0].startswith("sky130_fd_sc_hd__"):
                used.add(word[0])
    layout = db.Layout()
    layout.read(gds)
    npc = layout.layer(95, 20)
    dbu = layout.dbu
    reach = int(round(0.3 / dbu))
    rights, lefts = {}, {}
    missing = []
    for name in sorted(used):
        if layout.cell_by_name(name) is None and name not in sizes:
            missing.append(name)
            continue
        cell = layout.cell(name)
        if cell is None or name not in sizes:
            missing.append(name)
            continue
        cuts = db.Region(cell.begin_shapes_rec(npc)).merged()
        width = int(round(sizes[name] / dbu))
        left = cuts & db.Region(db.Box(0, -reach, reach, 10 * reach))
        right = (cuts & db.Region(db.Box(width - reach, -reach, width, 10 * reach))).moved(-width, 0)
        mirror = db.Trans(db.Trans.M90)
        rights[name] = right
        rights[name + " (mirrored)"] = left.transformed(mirror)
        lefts[name] = left
        lefts[name + " (mirrored)"] = right.transformed(mirror)
    if missing:
        print("npc_pairs: FAIL, no layout or size for %s" % ", ".join(missing))
        return 2
    space = int(round(0.27 / dbu))
    failing = []
    for a, right in rights.items():
        for b, left in lefts.items():
            if not (right + left).merged().space_check(space).is_empty():
                failing.append((a, b))
    held = collections.Counter()
    unpadded = []
    for a, b in failing:
        ma, mb = a.split()[0], b.split()[0]
        for m in (ma, mb):
            held[m] += 1
        if ma not in padded and mb not in padded:
            unpadded.append((a, b))
    print("npc_pairs: %d masters checked, %d abutting pairs break npc.2" % (len(lefts) // 2, len(failing)))
    print("npc_pairs: masters in failing pairs: " + ", ".join("%s %d" % kv for kv in held.most_common()))
    for a, b in unpadded:
        print("npc_pairs: unpadded pair %s | %s" % (a, b))
    if unpadded:
        print("npc_pairs: FAIL, %d failing pairs hold no padded master" % len(unpadded))
        return 1
    print("npc_pairs: PASS, every failing pair holds one of %s" % " ".join(padded))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
