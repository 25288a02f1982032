#!/usr/bin/env python3

import fnmatch
import os
import re
import sys

try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-exit", "-no_init", "-no_splash", os.path.abspath(__file__)]
    os.execvp("openroad", command + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# TARGETS
# Utilization is standard-cell area, taps and buffers in, fill and decap
# out, over the core less the SRAM footprints. A placed database may stand
# up to 6 points below the target, because the clock tree and hold repair
# add cells later, and at most 1 point above it. A routed database must be
# within 1 point of the target.
UTILIZATION_WINDOW = {"placed": (-6.0, 1.0), "final": (-1.0, 1.0)}

# Taps, fill and decap have no threshold choice, so they are left out of
# the count of standard cells.
SLVT_MARK = "_ASAP7_75t_SL"
SLVT_SHARE_PCT = 35.0

FLUSH_UM = 0.1                     # SRAMs are placed on a 0.048 um grid

TARGETS = {
    "cce_bank": {
        "checks": ("utilization", "keep-outs", "pin sides", "macro orientation", "macro rows",
                   "grant channels", "scan chains", "routing layers", "slvt share"),
        "utilization_pct": 53.0,
        "top_layer": "M5",
        "supply_layer": "M5",
        "pin_edges": [("*", "east", None)],
        "pins_in_band": True,
        "rows": {"north": ["east", "west", "east", "west"], "south": ["east", "west"]},
        "flush_sides": ["west", "east"],
        "band_um": 27.0,           # the 374 pins at 0.096 um stand on its east edge
        "channel_um": 5.0,
        "channel_rows": ["north"],
        "grant_channel_um": (5.0, 10.0),
        "read_pins": "rd_out*",
    },
    "cce_rx": {
        "checks": ("utilization", "keep-outs", "pin sides", "macro orientation", "macro rows",
                   "scan chains", "routing layers", "slvt share"),
        "utilization_pct": 55.0,
        "top_layer": "M5",
        "supply_layer": "M5",
        "pin_edges": [("frx_*", "east", None), ("*", "west", None)],
        "pin_order": ("west", ["esq_*", "icm_*", "*"]),
        "pins_in_band": True,
        "rows": {"north": ["east", "west"], "south": ["east", "west"]},
        "flush_sides": ["west", "east"],
        "band_um": 25.0,           # the 259 fabric pins at 0.096 um stand on its east edge
        "channel_um": 5.0,
        "read_pins": "rd_out*",
    },
    "cce_top": {
        "checks": ("keep-outs", "pin sides", "partition orientation", "channels", "outline",
                   "scan chains", "routing layers", "slvt share"),
        "top_layer": "M7",
        "supply_layer": "M9",
        "pin_edges": [("ftx_*", "east", "upper"), ("frx_*", "east", "lower"),
                      ("gnt_*", "west", "upper"), ("fst_*", "west", "upper"),
                      ("icm_*", "west", "lower"), ("esq_*", "west", "lower"),
                      ("ring_*", "north", None), ("clk", "north", None), ("rst_n", "north", None),
                      ("scan_*", "north", None)],
        "outline_ratio": (1.15, 1.25),
        "channel_max_um": 12.0,
        "bank_master": "cce_bank",
        "receive_instance": "u_rx",
        "partition_chains": {"u_bank0": 2, "u_bank1": 4, "u_bank2": 6, "u_bank3": 8, "u_rx": 10},
    },
}

# SELF-TEST
# Each case must fail the listed checks with faults that contain the given
# words, and pass the others named with it.
SELF_TEST = [
    ("cce_bank_bad_floorplan.def", "cce_bank",
     {"utilization": ["0.0%"],
      "keep-outs": ["has no halo"],
      "pin sides": ["scan_in[0] on the north edge"],
      "macro orientation": ["read data pins away from the band", "its pins on the west, not the east"],
      "macro rows": ["3 SRAMs in the north row, not 4"],
      "grant channels": ["wider than 10.0 um"],
      "scan chains": ["has no scan_in[1]"],
      "routing layers": ["scan_out[0] on M6", "supplies reach"],
      "slvt share": ["over 35%"]},
     []),
    ("cce_bank_slvt.def", "cce_bank",
     {"slvt share": ["over 35%"]},
     ["keep-outs", "pin sides", "macro orientation", "macro rows", "grant channels",
      "scan chains", "routing layers"]),
    ("cce_rx_bad_floorplan.def", "cce_rx",
     {"utilization": ["0.0%"],
      "keep-outs": ["has no halo"],
      "pin sides": ["outside the band"],
      "macro orientation": ["read data pins away from the band"],
      "macro rows": ["from the south core edge", "band"],
      "scan chains": ["chain 1"],
      "routing layers": ["supplies reach"],
      "slvt share": ["over 35%"]},
     []),
    ("cce_rx_pin_outside_band.def", "cce_rx",
     {"pin sides": ["ring_in_valid", "outside the band", "out of order"]},
     ["keep-outs", "macro orientation", "macro rows", "scan chains", "routing layers", "slvt share"]),
    ("cce_top_wide_channel.def", "cce_top",
     {"channels": ["u_bank0 east", "14.0"]},
     ["keep-outs", "pin sides", "partition orientation", "outline", "scan chains", "routing layers",
      "slvt share"]),
    ("cce_top_outline.def", "cce_top",
     {"outline": ["1.036"]},
     ["keep-outs", "pin sides", "partition orientation", "scan chains", "routing layers", "slvt share"]),
    ("cce_top_pin_edge.def", "cce_top",
     {"pin sides": ["esq_valid on the south edge", "gnt_valid in the lower half"]},
     ["keep-outs", "partition orientation", "channels", "outline", "scan chains", "routing layers",
      "slvt share"]),
    ("cce_top_bad_floorplan.def", "cce_top",
     {"keep-outs": ["u_rx has no halo"],
      "partition orientation": ["u_bank1 has its pins on the east", "u_bank2 has its bus pins"],
      "scan chains": ["u_bank3 scan_in[0]", "u_rx scan_out[1]"],
      "routing layers": ["ftx_valid on M8", "supplies reach"],
      "slvt share": ["over 35%"]},
     ["pin sides", "channels", "outline"]),
]


def flow_settings(level):
    settings = {}
    for path in (os.path.join(ROOT, "flow", "common", "common.mk"),
                 os.path.join(ROOT, "flow", level, "config.mk")):
        text = open(path).read().replace("\\\n", " ")
        for match in re.finditer(r"^export\s+(\w+)\s*\??=\s*(.*)$", text, re.M):
            settings[match.group(1)] = match.group(2).strip()
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return round(value * block.getDbUnitsPerMicron())


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


class Checks:
    def __init__(self):
        self.faults = {}

    def result(self, name, faults, detail):
        print(f"{'FAIL' if faults else 'PASS'} {name}: {'; '.join(faults[:6]) if faults else detail}")
        if len(faults) > 6:
            print(f"     and {len(faults) - 6} more")
        self.faults[name] = faults


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def physical_only(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getName().startswith(
        ("TAPCELL", "FILLER", "DECAP"))


def keepout_of(inst):
    x0, y0, x1, y1 = box_of(inst.getBBox())
    halo = inst.getHalo()
    if halo is None:
        return (x0, y0, x1, y1)
    return (x0 - halo.xMin(), y0 - halo.yMin(), x1 + halo.xMax(), y1 + halo.yMax())


def centre_of(boxes):
    xs = [(box[0] + box[2]) / 2 for box in boxes]
    ys = [(box[1] + box[3]) / 2 for box in boxes]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def nearest_side(box, point):
    x, y = point
    distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(distances, key=distances.get)


def pin_boxes(inst, pattern="*"):
    return [box_of(iterm.getBBox()) for iterm in inst.getITerms()
            if iterm.getSigType() == "SIGNAL" and fnmatch.fnmatchcase(iterm.getMTerm().getName(), pattern)]


def pin_side(inst, pattern="*"):
    # The side of a macro that its signal pins stand on.
    boxes = pin_boxes(inst, pattern)
    if not boxes:
        return None
    return nearest_side(box_of(inst.getBBox()), centre_of(boxes))


# SRAM ROWS
def sram_rows(block):
    core = box_of(block.getCoreArea())
    middle = (core[1] + core[3]) / 2
    rows = {"north": [], "south": []}
    for inst in macros_of(block):
        box = box_of(inst.getBBox())
        rows["north" if (box[1] + box[3]) / 2 > middle else "south"].append(inst)
    for row in rows.values():
        row.sort(key=lambda inst: inst.getBBox().xMin())
    return rows


def sram_band(block):
    # The logic band between the keep-outs of the two rows.
    rows = sram_rows(block)
    if not rows["north"] or not rows["south"]:
        return None
    return (max(keepout_of(inst)[3] for inst in rows["south"]),
            min(keepout_of(inst)[1] for inst in rows["north"]))


# UTILIZATION
def check_utilization(checks, block, target, stage):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = 0.0
    sram = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            sram += area
        elif master.getType() != "CORE_SPACER" and not master.getName().startswith(("FILLER", "DECAP")):
            cells += area
    faults = []
    if core_area <= sram:
        faults.append(f"core area {core_area:.1f} um2 leaves nothing beside {sram:.1f} um2 of SRAMs")
        checks.result("utilization", faults, "")
        return
    utilization = 100.0 * cells / (core_area - sram)
    below, above = UTILIZATION_WINDOW[stage]
    low = target["utilization_pct"] + below
    high = target["utilization_pct"] + above
    window = f"{low:.0f}% to {high:.0f}% {'at placement' if stage == 'placed' else 'final'}"
    if not low <= utilization <= high:
        faults.append(f"{utilization:.1f}% against {target['utilization_pct']:.0f}%, outside {window}")
    checks.result("utilization", faults,
                  f"{utilization:.1f}% against {target['utilization_pct']:.0f}% ({window}), "
                  f"{cells:.0f} um2 of cells over {core_area - sram:.0f} um2")


# KEEP-OUTS
def check_keepouts(checks, block, target):
    faults = []
    keepouts = []
    for inst in macros_of(block):
        halo = inst.getHalo()
        if halo is None or min(box_of(halo)) <= 0:
            faults.append(f"{inst.getName()} has no halo")
            continue
        keepouts.append((inst.getName(), keepout_of(inst)))
    if not macros_of(block):
        faults.append("no macros")
    for row in block.getRows():
        row_box = box_of(row.getBBox())
        for name, keepout in keepouts:
            if overlaps(row_box, keepout):
                faults.append(f"row {row.getName()} enters the keep-out of {name}")
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = box_of(inst.getBBox())
        for name, keepout in keepouts:
            if overlaps(cell, keepout):
                faults.append(f"{inst.getName()} stands in the keep-out of {name}")
    checks.result("keep-outs", faults, f"{len(keepouts)} macros with halos, no row or cell inside")


# PIN SIDES
def check_pins(checks, block, target):
    die = box_of(block.getDieArea())
    middle_y = (die[1] + die[3]) / 2
    band = sram_band(block) if target.get("pins_in_band") else None
    faults = []
    if target.get("pins_in_band") and band is None:
        faults.append("no band between two rows of SRAMs")
    order_edge, order = target.get("pin_order", (None, []))
    groups = {}
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        rule = next((rule for rule in target["pin_edges"] if fnmatch.fnmatchcase(name, rule[0])), None)
        if rule is None:
            faults.append(f"{name} has no edge in the targets")
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes() or pins[0].getPlacementStatus() in ("NONE", "UNPLACED"):
            faults.append(f"{name} is not placed")
            continue
        box = box_of(pins[0].getBoxes()[0])
        distances = {"west": box[0] - die[0], "east": die[2] - box[2],
                     "south": box[1] - die[1], "north": die[3] - box[3]}
        edge = min(distances, key=distances.get)
        wanted, part = rule[1], rule[2]
        centre_y = (box[1] + box[3]) / 2
        if distances[edge] > 0:
            faults.append(f"{name} stands {microns(block, distances[edge]):.3f} um inside the die")
        if edge != wanted:
            faults.append(f"{name} on the {edge} edge, not {wanted}")
        elif part == "lower" and centre_y > middle_y:
            faults.append(f"{name} in the upper half of the {edge} edge, not the lower")
        elif part == "upper" and centre_y < middle_y:
            faults.append(f"{name} in the lower half of the {edge} edge, not the upper")
        if band is not None and not (band[0] <= box[1] and box[3] <= band[1]):
            faults.append(f"{name} at {microns(block, centre_y):.2f} um, outside the band from "
                          f"{microns(block, band[0]):.2f} to {microns(block, band[1]):.2f} um")
        if edge == order_edge:
            group = next(index for index, pattern in enumerate(order) if fnmatch.fnmatchcase(name, pattern))
            low, high = groups.get(group, ((centre_y, name), (centre_y, name)))
            groups[group] = (min(low, (centre_y, name)), max(high, (centre_y, name)))
        count += 1
    for lower in groups:
        for upper in groups:
            if lower < upper and groups[lower][1][0] >= groups[upper][0][0]:
                faults.append(f"{groups[lower][1][1]} stands above {groups[upper][0][1]}, out of order "
                              f"({' below '.join(order)} on the {order_edge} edge)")
    detail = f"{count} pins on their edges"
    if band is not None:
        detail += f", within the band from {microns(block, band[0]):.2f} to {microns(block, band[1]):.2f} um"
    if order_edge:
        detail += f", {', '.join(order)} from the bottom of the {order_edge} edge"
    checks.result("pin sides", faults, detail)


# MACRO ORIENTATION
def check_macro_orientation(checks, block, target):
    # Each SRAM's pins face the side the row calls for, its read data pins
    # stand at its edge nearest the band, and its pins see at least
    # channel_um of core, not another SRAM and not the core's edge.
    core = box_of(block.getCoreArea())
    macros = macros_of(block)
    rows = sram_rows(block)
    channel = dbu(block, target["channel_um"])
    faults = []
    if not macros:
        faults.append("no SRAMs")
    for row, sides in target["rows"].items():
        for inst, wanted in zip(rows[row], sides):
            box = box_of(inst.getBBox())
            side = pin_side(inst)
            if side != wanted:
                faults.append(f"{inst.getName()} ({inst.getOrient()}) has its pins on the {side}, not the {wanted}")
            read = pin_boxes(inst, target["read_pins"])
            if not read:
                faults.append(f"{inst.getName()} has no pin {target['read_pins']}")
                continue
            read_y = centre_of(read)[1]
            middle = (box[1] + box[3]) / 2
            if (row == "north" and read_y > middle) or (row == "south" and read_y < middle):
                faults.append(f"{inst.getName()} ({inst.getOrient()}) has its read data pins away from the band")
    for inst in macros:
        x0, y0, x1, y1 = box_of(inst.getBBox())
        side = pin_side(inst)
        if side is None:
            faults.append(f"{inst.getName()} has no signal pins")
            continue
        reach = {"east": (x1, y0, x1 + channel, y1), "west": (x0 - channel, y0, x0, y1),
                 "north": (x0, y1, x1, y1 + channel), "south": (x0, y0 - channel, x1, y0)}[side]
        blocked = [other.getName() for other in macros
                   if other is not inst and overlaps(reach, box_of(other.getBBox()))]
        if not contains(core, reach) or blocked:
            faults.append(f"{inst.getName()} ({inst.getOrient()}) has its pins on the {side} "
                          f"facing {'the core edge' if blocked == [] else blocked[0]}")
    checks.result("macro orientation", faults,
                  f"{len(macros)} SRAMs face their channels, read data toward the band")


# MACRO ROWS
def check_macro_rows(checks, block, target):
    # SRAMs stand in one row along the north core edge and one along the
    # south, flush with the named side edges, with the band between them.
    core = box_of(block.getCoreArea())
    rows = sram_rows(block)
    flush = dbu(block, FLUSH_UM)
    faults = []
    for row, sides in target["rows"].items():
        members = rows[row]
        if len(members) != len(sides):
            faults.append(f"{len(members)} SRAMs in the {row} row, not {len(sides)}")
        for inst in members:
            box = box_of(inst.getBBox())
            gap = core[3] - box[3] if row == "north" else box[1] - core[1]
            if not 0 <= gap <= flush:
                faults.append(f"{inst.getName()} stands {microns(block, gap):.3f} um from the {row} core edge")
        if not members:
            continue
        gaps = {"west": members[0].getBBox().xMin() - core[0], "east": core[2] - members[-1].getBBox().xMax()}
        for side in target["flush_sides"]:
            if not 0 <= gaps[side] <= flush:
                faults.append(f"the {row} row stands {microns(block, gaps[side]):.3f} um from the {side} core edge")
    detail = []
    band = sram_band(block)
    if band is None:
        faults.append("no band between two rows of SRAMs")
    else:
        detail.append(f"band {microns(block, band[1] - band[0]):.1f} um")
        if band[1] - band[0] < dbu(block, target["band_um"]):
            faults.append(f"band {microns(block, band[1] - band[0]):.1f} um high between the keep-outs, "
                          f"under {target['band_um']:.0f} um")
    checks.result("macro rows", faults,
                  f"{len(rows['north'])} SRAMs on the north edge, {len(rows['south'])} on the south, "
                  + ", ".join(detail))


# GRANT CHANNELS
def check_grant_channels(checks, block, target):
    # The channel between two facing SRAMs of a row is wide enough for their
    # pin wires and too narrow to gather logic, which could reach the rest
    # only through the band.
    rows = sram_rows(block)
    low, high = target["grant_channel_um"]
    faults = []
    widths = []
    for row in target["channel_rows"]:
        sides = target["rows"][row]
        members = rows[row]
        for index in range(len(sides) - 1):
            if (sides[index], sides[index + 1]) != ("east", "west"):
                continue
            if index + 1 >= len(members):
                faults.append(f"the {row} row has no SRAM pair at position {index}")
                continue
            west = box_of(members[index].getBBox())
            east = box_of(members[index + 1].getBBox())
            width = microns(block, east[0] - west[2])
            widths.append(width)
            if width < low:
                faults.append(f"the {row} grant channel is {width:.2f} um, narrower than {low:.1f} um")
            elif width > high:
                faults.append(f"the {row} grant channel is {width:.2f} um, wider than {high:.1f} um")
    if not widths and not faults:
        faults.append("no grant channel found")
    checks.result("grant channels", faults,
                  "channels " + ", ".join(f"{width:.2f}" for width in widths) + " um")


# PARTITION ORIENTATION
def check_partition_orientation(checks, block, target):
    # The banks face the spine with their pins, and their cell bus pins stand
    # in the half nearest the die's middle. The receive partition takes the
    # fabric on its east side and sends the received words from its west.
    die = box_of(block.getDieArea())
    middle_y = (die[1] + die[3]) / 2
    banks = [inst for inst in macros_of(block) if inst.getMaster().getName() == target["bank_master"]]
    receive = block.findInst(target["receive_instance"])
    faults = []
    if len(banks) != 4:
        faults.append(f"{len(banks)} banks, not 4")
    if receive is None:
        faults.append(f"no {target['receive_instance']}")
    if banks:
        centres = [(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in banks]
        split = sum(centres) / len(centres)
        west = [inst for inst, centre in zip(banks, centres) if centre < split]
        east = [inst for inst, centre in zip(banks, centres) if centre >= split]
        if west and east:
            spine = (max(inst.getBBox().xMax() for inst in west) + min(inst.getBBox().xMin() for inst in east)) / 2
        else:
            faults.append("the banks do not stand in two columns")
            spine = split
        for inst in banks:
            box = box_of(inst.getBBox())
            wanted = "east" if (box[0] + box[2]) / 2 < spine else "west"
            side = pin_side(inst)
            if side != wanted:
                faults.append(f"{inst.getName()} has its pins on the {side}, away from the spine")
            bus = pin_boxes(inst, "bus_*")
            if not bus:
                faults.append(f"{inst.getName()} has no bus pins")
                continue
            bus_y = centre_of(bus)[1]
            inner = bus_y < (box[1] + box[3]) / 2 if box[1] + box[3] > 2 * middle_y else bus_y > (box[1] + box[3]) / 2
            if not inner:
                faults.append(f"{inst.getName()} has its bus pins in the half away from the die's middle "
                              f"({inst.getOrient()})")
    if receive is not None:
        box = box_of(receive.getBBox())
        for pattern, wanted in (("frx_*", "east"), ("esq_*", "west"), ("icm_*", "west")):
            boxes = pin_boxes(receive, pattern)
            side = nearest_side(box, centre_of(boxes)) if boxes else None
            if side != wanted:
                faults.append(f"{receive.getName()} has its {pattern} pins on the {side}, not the {wanted}")
    checks.result("partition orientation", faults,
                  f"{len(banks)} banks face the spine with their bus pins toward the middle, "
                  f"{target['receive_instance']} takes frx_* on the east")


# CHANNELS
def side_gaps(box, side, obstacles, core):
    # Distance from one side of a partition to whatever faces it, for each
    # stretch of that side.
    axis = (1, 3) if side in ("west", "east") else (0, 2)
    low, high = box[axis[0]], box[axis[1]]
    others = [(name, other) for name, other in obstacles
              if other != box and other[axis[0]] < high and low < other[axis[1]]]
    cuts = sorted({low, high} | {value for _, other in others for value in (other[axis[0]], other[axis[1]])
                                 if low < value < high})
    for start, end in zip(cuts, cuts[1:]):
        middle = (start + end) / 2
        facing = [(name, other) for name, other in others if other[axis[0]] < middle < other[axis[1]]]
        if side == "east":
            found = [(other[0] - box[2], name) for name, other in facing if other[0] >= box[2]]
            found.append((core[2] - box[2], "the core edge"))
        elif side == "west":
            found = [(box[0] - other[2], name) for name, other in facing if other[2] <= box[0]]
            found.append((box[0] - core[0], "the core edge"))
        elif side == "north":
            found = [(other[1] - box[3], name) for name, other in facing if other[1] >= box[3]]
            found.append((core[3] - box[3], "the core edge"))
        else:
            found = [(box[1] - other[3], name) for name, other in facing if other[3] <= box[1]]
            found.append((box[1] - core[1], "the core edge"))
        gap, name = min(found)
        yield gap, name, start, end


def check_channels(checks, block, target):
    # Every strip of free core beside a partition, measured across from the
    # partition to the next one or to the core edge, is a plain channel.
    # The packer's rows fill the east column above the receive partition,
    # which is logic area, not a channel.
    core = box_of(block.getCoreArea())
    partitions = [(inst.getName(), box_of(inst.getBBox())) for inst in macros_of(block)]
    receive = dict(partitions).get(target["receive_instance"])
    limit = dbu(block, target["channel_max_um"])
    faults = []
    if len(partitions) < 2 or receive is None:
        faults.append(f"{len(partitions)} partitions, {target['receive_instance']} "
                      f"{'missing' if receive is None else 'present'}")
        checks.result("channels", faults, "")
        return
    packer = ("the packer area", (receive[0], receive[3], core[2], core[3]))
    obstacles = partitions + [packer]
    for index, (name, box) in enumerate(partitions):
        if not contains(core, box):
            faults.append(f"{name} stands outside the core")
        for other_name, other in partitions[index + 1:]:
            if overlaps(box, other):
                faults.append(f"{name} overlaps {other_name}")
    widest = (0, "")
    for name, box in partitions:
        for side in ("west", "east", "south", "north"):
            for gap, facing, start, end in side_gaps(box, side, obstacles, core):
                # A strip longer across than along this side is the mouth of
                # a channel that runs the other way, such as the 1.08 um gap
                # between the upper and lower banks seen from u_rx, and is
                # measured from that channel's own sides.
                if end - start < gap:
                    continue
                where = (f"{name} {side} to {facing}, {microns(block, gap):.3f} um along "
                         f"{microns(block, start):.2f} to {microns(block, end):.2f} um")
                if gap > widest[0]:
                    widest = (gap, where)
                if gap > limit:
                    faults.append(where)
    checks.result("channels", faults, f"widest {widest[1]}, at most {target['channel_max_um']:.0f} um")


# OUTLINE
def check_outline(checks, block, target):
    die = block.getDieArea()
    low, high = target["outline_ratio"]
    ratio = die.dx() / die.dy() if die.dy() else 0.0
    detail = (f"{microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, {ratio:.3f}:1 "
              f"(width over height, {low:.2f} to {high:.2f})")
    checks.result("outline", [] if low <= ratio <= high else [detail], detail)


# SCAN CHAINS
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return driver.getName()
        inst = driver.getInst()
        clock_pin = inst.findITerm("CLK")
        if clock_pin is None:
            inputs = [pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet()]
            if len(inputs) != 1:
                return None
            clock_pin = inputs[0]
        net = clock_pin.getNet()
    return None


def scan_successors(net):
    # Scan inputs, partition inputs and output ports that a net reaches
    # through buffers.
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(bterm)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if iterm.getMTerm().getName() == "SI" or master.isBlock():
                found.append(iterm)
            elif master.getName().startswith(("BUF", "HB")):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet():
                        pending.append(output.getNet())
    return found


def describe(step):
    if isinstance(step, odb.dbBTerm):
        return step.getName()
    return f"{step.getInst().getName()} {step.getMTerm().getName()}"


def check_chains(checks, block, target, settings):
    clocks = settings.get("SCAN_CHAIN_CLOCKS", "").split()
    sync = settings.get("SCAN_SYNC_FIRST_STAGE", "")
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    faults = [f"{name} is not a scan flop" for name in plain[:3]]
    chained = set()
    summary = []
    for index, clock in enumerate(clocks):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None or scan_in.getNet() is None:
            faults.append(f"chain {index} has no scan_in[{index}]")
            continue
        net = scan_in.getNet()
        members = []
        end = None
        while end is None:
            successors = scan_successors(net)
            if len(successors) != 1:
                faults.append(f"chain {index} branches or stops after {len(members)} flops")
                break
            step = successors[0]
            if isinstance(step, odb.dbBTerm):
                end = step.getName()
                break
            inst = step.getInst()
            if inst.getMaster().isBlock():
                faults.append(f"chain {index} enters {describe(step)}")
                break
            if inst.getName() in chained or len(members) > len(flops):
                faults.append(f"chain {index} loops at {inst.getName()}")
                break
            chained.add(inst.getName())
            members.append(inst)
            net = inst.findITerm("QN").getNet()
            if net is None:
                faults.append(f"chain {index} stops at {inst.getName()}")
                break
        if end is not None and end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end}")
        foreign = [m.getName() for m in members if clock_root(m.findITerm("CLK")) != clock]
        if foreign:
            faults.append(f"chain {index} ({clock}) holds {len(foreign)} flops of another clock, "
                          f"such as {foreign[0]}")
        if members and fnmatch.fnmatchcase(members[-1].getName(), sync):
            faults.append(f"chain {index} ends on the synchronizer stage {members[-1].getName()}")
        summary.append(f"{clock} {len(members)}")
    missing = flops - chained
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if not clocks or not flops:
        faults.append("no chain settings or no scan flops")

    # Each partition's chains run straight from the top's scan_in to its
    # scan_out, through buffers only.
    for name, first in target.get("partition_chains", {}).items():
        inst = block.findInst(name)
        if inst is None:
            faults.append(f"no partition {name}")
            continue
        for local, clock in enumerate(clocks):
            chain = first + local
            scan_in = block.findBTerm(f"scan_in[{chain}]")
            reached = [describe(step) for step in scan_successors(scan_in.getNet())] \
                if scan_in is not None and scan_in.getNet() is not None else []
            if reached != [f"{name} scan_in[{local}]"]:
                faults.append(f"scan_in[{chain}] reaches {', '.join(reached) or 'nothing'}, "
                              f"not {name} scan_in[{local}]")
            scan_out = inst.findITerm(f"scan_out[{local}]")
            reached = [describe(step) for step in scan_successors(scan_out.getNet())] \
                if scan_out is not None and scan_out.getNet() is not None else []
            if reached != [f"scan_out[{chain}]"]:
                faults.append(f"{name} scan_out[{local}] reaches {', '.join(reached) or 'nothing'}, "
                              f"not scan_out[{chain}]")
        summary.append(f"{name} on {first} and {first + len(clocks) - 1}")
    checks.result("scan chains", faults, ", ".join(summary))


# ROUTING LAYERS
def check_layers(checks, block, target, settings):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(target["top_layer"]).getRoutingLevel()
    faults = []
    if settings.get("MAX_ROUTING_LAYER") != target["top_layer"]:
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {target['top_layer']}")
    supply_pin_top = tech.findLayer(target["supply_layer"]).getRoutingLevel()
    for bterm in block.getBTerms():
        limit = supply_pin_top if bterm.getSigType() in ("POWER", "GROUND") else top
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    faults.append(f"pin {bterm.getName()} on {layer.getName()}")
    supply_top = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None and not wire.isVia():
                    supply_top = max(supply_top, layer.getRoutingLevel())
    wanted = tech.findLayer(target["supply_layer"]).getRoutingLevel()
    if supply_top != wanted:
        faults.append(f"supplies reach routing level {supply_top}, not {target['supply_layer']}")
    checks.result("routing layers", faults,
                  f"signals to {target['top_layer']}, supplies up to {target['supply_layer']}")


# SLVT SHARE
def check_slvt(checks, block, target):
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not physical_only(inst.getMaster())]
    slvt = sum(1 for name in cells if SLVT_MARK in name)
    share = 100.0 * slvt / len(cells) if cells else 100.0
    detail = f"{slvt} of {len(cells)} cells, {share:.1f}%"
    faults = [] if cells and share <= SLVT_SHARE_PCT else [f"{detail}, over {SLVT_SHARE_PCT:.0f}%"]
    checks.result("slvt share", faults, f"{detail}, at most {SLVT_SHARE_PCT:.0f}%")


def read_design(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        return None
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, name) for name in (
            "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_64x256.lef")]
        lefs.append(os.path.join(CASES, "floorplan_partitions.lef"))
        for lef in lefs:
            if not os.path.isfile(lef):
                print(f"FAIL database: {lef} is missing")
                return None
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    return chip.getBlock() if chip is not None else None


def check(level, path, stage):
    target = TARGETS[level]
    block = read_design(path)
    checks = Checks()
    if block is None:
        checks.result("database", [f"{path} cannot be read"], "")
        return checks
    settings = flow_settings(level)
    steps = {
        "utilization": lambda: check_utilization(checks, block, target, stage),
        "keep-outs": lambda: check_keepouts(checks, block, target),
        "pin sides": lambda: check_pins(checks, block, target),
        "macro orientation": lambda: check_macro_orientation(checks, block, target),
        "macro rows": lambda: check_macro_rows(checks, block, target),
        "grant channels": lambda: check_grant_channels(checks, block, target),
        "partition orientation": lambda: check_partition_orientation(checks, block, target),
        "channels": lambda: check_channels(checks, block, target),
        "outline": lambda: check_outline(checks, block, target),
        "scan chains": lambda: check_chains(checks, block, target, settings),
        "routing layers": lambda: check_layers(checks, block, target, settings),
        "slvt share": lambda: check_slvt(checks, block, target),
    }
    for name in target["checks"]:
        try:
            steps[name]()
        except Exception as error:
            checks.result(name, [f"could not run: {type(error).__name__}: {error}"], "")
    return checks


def self_test():
    failed = []
    for name, level, failures, passes in SELF_TEST:
        print(f"CASE {name} ({level})")
        checks = check(level, os.path.join(CASES, name), "placed")
        for rule in list(failures) + passes:
            if rule not in checks.faults:
                failed.append(f"{name}: {rule} did not run")
        for rule, words in failures.items():
            faults = checks.faults.get(rule, [])
            if rule in checks.faults and not faults:
                failed.append(f"{name}: {rule} passed")
            for word in words:
                if faults and not any(word in fault for fault in faults):
                    failed.append(f"{name}: {rule} did not report '{word}'")
        for rule in passes:
            if checks.faults.get(rule):
                failed.append(f"{name}: {rule} failed")

    # Every check of every level must be seen to fail.
    for level, target in TARGETS.items():
        shown = {rule for _, case_level, failures, _ in SELF_TEST if case_level == level for rule in failures}
        for rule in target["checks"]:
            if rule not in shown:
                failed.append(f"{level}: no case fails {rule}")
    for line in failed:
        print(f"SELF-TEST FAIL {line}")
    print(f"SELF-TEST {'FAIL' if failed else 'PASS'}: {len(SELF_TEST)} cases")
    return not failed


USAGE = """usage: scripts/check_floorplan.py [--final] LEVEL DATABASE
       scripts/check_floorplan.py --self-test
LEVEL is one of: """ + ", ".join(TARGETS)


def main():
    arguments = sys.argv[1:]
    if arguments == ["--self-test"]:
        sys.exit(0 if self_test() else 1)
    stage = "placed"
    if arguments[:1] == ["--final"]:
        stage = "final"
        arguments = arguments[1:]
    if len(arguments) != 2 or arguments[0] not in TARGETS:
        print(USAGE)
        sys.exit(2)
    level, path = arguments
    checks = check(level, path, stage)
    failed = [name for name, faults in checks.faults.items() if faults]
    print(f"FLOORPLAN {'FAIL' if failed else 'PASS'} {level} ({stage})")
    sys.exit(1 if failed else 0)


main()
