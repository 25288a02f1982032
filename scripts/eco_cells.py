#!/usr/bin/env python3

import os
import re
import sys

try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-exit", "-no_init", "-no_splash", os.path.abspath(__file__)]
    os.execvp("openroad", command + sys.argv[1:])

ROOT = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(os.path.dirname(ROOT), "tests", "cases")

# LIMITS
# The ECO adds or moves at most 2% of the top's own cells, and no clock cell
# is added, removed, resized or moved. Own cells are the standard cells with
# a function: fill, decap and taps are left out, so that the new fill of a
# rerouted database does not count.
SHARE_PCT = 2.0
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP")

# Registers, latches and clock gates are part of the tree as its sinks and
# gates, whatever their nets are marked.
CLOCK_MASTERS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
LISTED = 20


def read_design(path):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef"):
            odb.read_lef(db, os.path.join(platform, name))
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None:
        raise RuntimeError(f"{path} holds no design")
    return chip.getBlock()


def is_clock_cell(inst):
    if CLOCK_MASTERS.match(inst.getMaster().getName()):
        return True
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() == "CLOCK":
            return True
    return False


# Each instance's master, place and orientation, with whether it is one of
# the top's own cells and whether it belongs to the clock tree.
def instances(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        x, y = inst.getLocation()
        found[inst.getName()] = {
            "master": master.getName(),
            "place": (x, y, inst.getOrient()),
            "block": master.isBlock(),
            "own": not master.isBlock() and master.getType() not in PHYSICAL_ONLY,
            "clock": is_clock_cell(inst),
        }
    return found


def compare(base, eco):
    own_base = {name: cell for name, cell in base.items() if cell["own"]}
    own_eco = {name: cell for name, cell in eco.items() if cell["own"]}
    added = sorted(set(own_eco) - set(own_base))
    removed = sorted(set(own_base) - set(own_eco))
    common = sorted(set(own_base) & set(own_eco))
    moved = [name for name in common if own_base[name]["place"] != own_eco[name]["place"]]
    resized = [name for name in common if own_base[name]["master"] != own_eco[name]["master"]]

    clock = [f"{name} added" for name in added if own_eco[name]["clock"]]
    for name, cell in own_base.items():
        if not cell["clock"]:
            continue
        if name not in own_eco:
            clock.append(f"{name} removed")
            continue
        if cell["master"] != own_eco[name]["master"]:
            clock.append(f"{name} resized from {cell['master']} to {own_eco[name]['master']}")
        if cell["place"] != own_eco[name]["place"]:
            clock.append(f"{name} moved")

    blocks = []
    for name, cell in base.items():
        if not cell["block"]:
            continue
        if name not in eco:
            blocks.append(f"{name} removed")
        elif (cell["master"], cell["place"]) != (eco[name]["master"], eco[name]["place"]):
            blocks.append(f"{name} changed")
    blocks += [f"{name} added" for name, cell in eco.items() if cell["block"] and name not in base]

    return {"base": len(own_base), "added": added, "removed": removed, "moved": moved,
            "resized": resized, "clock": clock, "blocks": blocks}


def judge(counts):
    faults = {"share": [], "clock": [], "blocks": []}
    changed = len(counts["added"]) + len(counts["moved"])
    share = 100.0 * changed / counts["base"] if counts["base"] else 100.0
    if share > SHARE_PCT:
        faults["share"].append(f"{changed} cells added or moved, {share:.2f}% of {counts['base']},"
                               f" over {SHARE_PCT:.0f}%")
    faults["clock"] = [f"clock cell {line}" for line in counts["clock"]]
    faults["blocks"] = [f"block {line}" for line in counts["blocks"]]
    return share, faults


def report(counts, share, faults):
    print(f"ECO CELLS {counts['base']} own cells in the base: {len(counts['added'])} added,"
          f" {len(counts['moved'])} moved, {len(counts['resized'])} resized, {len(counts['removed'])} removed")
    print(f"ECO SHARE {share:.2f}% added or moved, limit {SHARE_PCT:.2f}%")
    for rule, lines in faults.items():
        for line in lines[:LISTED]:
            print(f"FAIL {rule}: {line}")
        if len(lines) > LISTED:
            print(f"FAIL {rule}: and {len(lines) - LISTED} more")
    failed = any(faults.values())
    print(f"ECO CELLS {'FAIL' if failed else 'PASS'}")
    return not failed


def count(base_path, eco_path):
    counts = compare(instances(read_design(base_path)), instances(read_design(eco_path)))
    share, faults = judge(counts)
    return report(counts, share, faults), faults, counts


# SELF-TEST
# Each case is an ECO of tests/cases/eco_base.def, with the cells added,
# moved, resized and removed, the rules that must fail on it and a word
# that each failure must name. The first adds fill, which must not count.
SELF_TEST = [
    ("eco_within.def", (2, 2, 1, 1), {}),
    ("eco_over.def", (4, 3, 0, 0), {"share": "over"}),
    ("eco_clock.def", (2, 3, 2, 1), {"clock": "clkbuf_0_clk resized"}),
    ("eco_block.def", (2, 2, 1, 1), {"blocks": "u_ram changed"}),
]


def self_test():
    failed = []
    base = os.path.join(CASES, "eco_base.def")
    for name, figures, expected in SELF_TEST:
        print(f"CASE {name}")
        passed, faults, counts = count(base, os.path.join(CASES, name))
        found = tuple(len(counts[kind]) for kind in ("added", "moved", "resized", "removed"))
        if found != figures:
            failed.append(f"{name}: counted {found}, not {figures}")
        for rule, lines in faults.items():
            if rule in expected:
                if not lines:
                    failed.append(f"{name}: {rule} passed")
                elif not any(expected[rule] in line for line in lines):
                    failed.append(f"{name}: {rule} did not report '{expected[rule]}'")
            elif lines:
                failed.append(f"{name}: {rule} failed")
        if passed != (not expected):
            failed.append(f"{name}: verdict {'PASS' if passed else 'FAIL'}")
    for rule in ("share", "clock", "blocks"):
        if not any(rule in expected for _, _, expected in SELF_TEST):
            failed.append(f"no case fails {rule}")
    for line in failed:
        print(f"SELF-TEST FAIL {line}")
    print(f"SELF-TEST {'FAIL' if failed else 'PASS'}: {len(SELF_TEST)} cases")
    return not failed


USAGE = """usage: scripts/eco_cells.py BASE ECO
       scripts/eco_cells.py --self-test
BASE and ECO are databases (.odb) or DEF files on the ASAP7 kit's LEFs."""


def main():
    arguments = sys.argv[1:]
    if arguments == ["--self-test"]:
        sys.exit(0 if self_test() else 1)
    if len(arguments) != 2:
        print(USAGE)
        sys.exit(2)
    for path in arguments:
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            print("ECO CELLS FAIL")
            sys.exit(1)
    passed, _, _ = count(*arguments)
    sys.exit(0 if passed else 1)


main()
