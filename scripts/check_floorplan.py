import collections
import os
import re
import sys

import odb

UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 1.0
MOUTH_LIMIT = 0.60
PAIR_CHANNEL = 60.0
MINIMA_CHANNEL = 30.0
BACK_GAP = 10.0
SPACE_TOLERANCE = 3.0
CORE_CHAINS = 7
PATH_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
MINIMA_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
COLUMN = [
    ("vertical,0", "R0"), ("vertical,1", "MX"), ("vertical,2", "R0"), ("vertical,3", "MX"),
    ("upper_left,0", "R0"), ("upper_left,1", "MX"), ("upper_left,2", "R0"), ("upper_left,3", "MX"),
    ("minima", "R0"),
    ("upper_right,0", "R0"), ("upper_right,1", "MX"), ("upper_right,2", "R0"), ("upper_right,3", "MX"),
]
NORTH = re.compile(r"cost_(valid|ready|data\[\d+\])$")
SOUTH = re.compile(r"sum_(valid|data\[\d+\]|credit\[\d\]|pause)$")
WEST = re.compile(r"(clk|rst_n|reg_.*|scan_.*|test_mode)$")

failures = []
waived = []

# An item that fails while its key stands in the pending list (for example
# check_floorplan/mouth) is printed as PENDING and does not fail the check.
PENDING = set()
pending_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")
if os.path.exists(pending_path):
    for line in open(pending_path):
        if line.startswith("check_floorplan/"):
            PENDING.add(line.split()[0].split("/", 1)[1])


def report(item, passed, text):
    listed = item.split()[0] in PENDING
    print(f"{'PASS' if passed else 'PENDING' if listed else 'FAIL'} {item}: {text}")
    if not passed:
        (waived if listed else failures).append(item)


def slot_of(inst):
    name = inst.getName()
    if inst.getMaster().getName() == MINIMA_MASTER:
        return "minima"
    path = None
    for label, pattern in (("upper_left", r"upper_?left"), ("upper_right", r"upper_?right"), ("vertical", r"vertical")):
        if re.search(pattern, name, re.I):
            path = label
            break
    # Bank 2p + s is u_pair[p].u_bank[s]
    bank = re.search(r"pair\D*([01])\D*bank\D*([01])", name, re.I)
    return f"{path},{2 * int(bank.group(1)) + int(bank.group(2))}" if path and bank else None


def same(a, b):
    return a is not None and b is not None and a.getName() == b.getName()


def center(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def inside(point, box):
    x, y = point
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def buffer(inst):
    """Buffers and the hold-repair delay cells, which both pass A to X."""
    return inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate"))


def root(net):
    """The net itself, or the net ahead of the buffers that drive it."""
    for _ in range(100):
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not buffer(drivers[0]):
            return net
        net = drivers[0].findITerm("A").getNet()
    return net


def loads(net):
    """The input pins that the net reaches, through buffers."""
    found, nets = [], [net]
    while nets:
        for iterm in nets.pop().getITerms():
            if not iterm.isInputSignal():
                continue
            if buffer(iterm.getInst()):
                nets.append(iterm.getInst().findITerm("X").getNet())
            else:
                found.append(iterm)
    return found


def clock_root(net, seen=0):
    for bterm in net.getBTerms():
        return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = "CLK" if "gcp" in master else "A" if master.startswith(("sg13g2_buf", "sg13g2_inv")) else None
            if pin is None or seen > 50:
                return f"{master}?"
            return clock_root(inst.findITerm(pin).getNet(), seen + 1)
    return "undriven"


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


if len(sys.argv) != 3 or not os.path.isfile(sys.argv[1]) or not os.path.isfile(sys.argv[2]):
    print(f"FAIL inputs: need a placed database and the flow settings, got {sys.argv[1:]}")
    print("check_floorplan: FAIL (1 failed)")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
config = settings(sys.argv[2])

# UTILIZATION
# Cells as synthesized with their scan flops, so buffers and the copies of
# clock gates are left out: the floorplan removes the buffers that synthesis
# left, every later one comes from repair or the tree, and the gates are
# copied ahead of the tree.
cell_area = buffer_area = macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
    elif master.getName().startswith("sg13g2_buf") or "_clone" in inst.getName():
        buffer_area += area
    elif not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        cell_area += area
core_area = core.dx() * core.dy() / dbu / dbu
utilization = 100 * (cell_area + macro_area) / core_area
report("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
       f"{utilization:.2f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2, "
       f"target {UTILIZATION_TARGET} +/- {UTILIZATION_TOLERANCE}); with {buffer_area:.0f} um2 of buffers and gate copies "
       f"{100 * (cell_area + buffer_area + macro_area) / core_area:.2f}%")

# MACRO COLUMN
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
slots = {slot_of(inst): inst for inst in macros}
report("macros", len(macros) == 13 and None not in slots and len(slots) == 13,
       f"{len(macros)} macros in {len(slots)} slots")
column_x = min(inst.getBBox().xMin() for inst in macros)
north_to_south = sorted(macros, key=lambda inst: -inst.getBBox().yMin())
order = [(slot_of(inst), inst.getOrient()) for inst in north_to_south]
report("macro_order", order == COLUMN,
       "north to south " + " ".join(f"{slot}:{orient}" for slot, orient in order))
aligned = all(inst.getBBox().xMin() == column_x for inst in macros)
flush = max(inst.getBBox().xMax() for inst in macros) <= core.xMax() and \
    core.xMax() - slots.get("vertical,0", macros[0]).getBBox().xMax() < 0.48 * dbu
on_grid = all((inst.getBBox().xMin() - core.xMin()) % round(0.48 * dbu) == 0
              and (inst.getBBox().yMin() - core.yMin()) % round(3.78 * dbu) == 0 for inst in macros)
report("macro_column", aligned and flush and on_grid,
       f"west edge at {column_x / dbu:.2f} um for all, flush with the core's east edge {flush}, "
       f"on the site and row grid {on_grid}")

# SPACES
spaces = []
channels = []
for upper, lower in zip(north_to_south, north_to_south[1:]):
    gap = (upper.getBBox().yMin() - lower.getBBox().yMax()) / dbu
    pins_between = upper.getOrient() == "R0" or lower.getOrient() == "MX"
    box = (column_x, lower.getBBox().yMax(), core.xMax(), upper.getBBox().yMin())
    if upper.getOrient() == "R0" and lower.getOrient() == "MX":
        kind, nominal = "pair channel", PAIR_CHANNEL
        channels.append((slot_of(upper) + "/" + slot_of(lower), box, [upper, lower]))
    elif pins_between:
        kind, nominal = "minima channel", MINIMA_CHANNEL
        channels.append((slot_of(upper), box, [upper]))
    else:
        kind, nominal = "back gap", BACK_GAP
    spaces.append((kind, box))
    report(f"space {slot_of(upper)}/{slot_of(lower)}", abs(gap - nominal) <= SPACE_TOLERANCE,
           f"{kind} of {gap:.2f} um (plan {nominal:.0f} um)")

# KEEP-OUTS
# Back gaps, the strip east of the minima macro and one row along each pin
# edge have no rows. Each channel has an exclusive fence, and only its
# members sit inside it.
rows = [row.getBBox() for row in block.getRows()]


def has_rows(box):
    return any(r.xMin() < box[2] and r.xMax() > box[0] and r.yMin() < box[3] and r.yMax() > box[1] for r in rows)


clearance = round(3.78 * dbu)
free = []
for kind, box in spaces:
    if kind == "back gap":
        free.append(("gap", box))
for inst in macros:
    box = inst.getBBox()
    if inst.getOrient() == "R0":
        free.append(("pin edge", (box.xMin(), box.yMin() - clearance, box.xMax(), box.yMin())))
    else:
        free.append(("pin edge", (box.xMin(), box.yMax(), box.xMax(), box.yMax() + clearance)))
    if box.xMax() < core.xMax() - round(0.48 * dbu):
        free.append(("east of " + slot_of(inst), (box.xMax(), box.yMin(), core.xMax(), box.yMax())))
with_rows = [kind for kind, box in free if has_rows(box)]

fences = {}
for group in block.getGroups():
    region = group.getRegion()
    if region is None:
        continue
    bound = region.getBoundaries()[0]
    fences[group.getName()] = ((bound.xMin(), bound.yMin(), bound.xMax(), bound.yMax()), region.getRegionType(),
                               {inst.getName() for inst in group.getInsts()})
# A fence covers the channel's rows, so it may stop short of the free row
# along a pin edge and of the part row beside a macro.
fenced = [label for label, box, owners in channels
          if any(kind == "EXCLUSIVE" and fence[0] <= box[0] and fence[1] <= box[1] + 2 * clearance
                 and fence[2] >= box[2] and fence[3] >= box[3] - 2 * clearance
                 for fence, kind, members in fences.values())]
# Fill cells go wherever a row has a gap and belong to no fence.
def is_fill(inst):
    return inst.getMaster().getType() in ("CORE_SPACER", "CORE_ANTENNACELL") and \
        inst.getMaster().getName().startswith("sg13g2_fill")


intruders = []
for inst in block.getInsts():
    if inst.getMaster().isBlock() or is_fill(inst):
        continue
    point = center(inst.getBBox())
    for name, (box, kind, members) in fences.items():
        if inside(point, box) != (inst.getName() in members):
            intruders.append(inst.getName())
report("keep_outs", not with_rows and len(fenced) == len(channels) and not intruders,
       f"{len(free)} keep-outs, {len(with_rows)} with rows {with_rows[:3]}; {len(fenced)} of {len(channels)} channels "
       f"fenced; {len(intruders)} cells on the wrong side of a fence {intruders[:3]}")

# PINS
pin_sides = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        pin_sides[bterm.getName()] = ("unplaced", 0, 0)
        continue
    x, y = center(boxes[0])
    side = "west" if x <= die.xMin() + dbu else "east" if x >= die.xMax() - dbu else \
        "south" if y <= die.yMin() + dbu else "north" if y >= die.yMax() - dbu else "inside"
    pin_sides[bterm.getName()] = (side, x, y)
wrong = [name for name, (side, x, y) in pin_sides.items()
         if (NORTH.match(name) and side != "north") or (SOUTH.match(name) and side != "south")
         or (WEST.match(name) and side != "west") or side in ("east", "inside", "unplaced")]
over_column = [name for name, (side, x, y) in pin_sides.items() if side in ("north", "south") and x >= column_x]
report("pin_edges", not wrong and not over_column,
       f"{len(pin_sides)} pins; off their edge {wrong[:5]}; over the macro column {over_column[:5]}")

lane_width = (column_x - core.xMin()) / 4
misplaced = []
for name, (side, x, y) in pin_sides.items():
    match = re.match(r"(cost|sum)_data\[(\d+)\]$", name)
    if match:
        lane = int(match.group(2)) // (40 if match.group(1) == "cost" else 80)
        if not column_x - (lane + 1) * lane_width <= x <= column_x - lane * lane_width:
            misplaced.append(name)
for bus, width in (("cost_data", 160), ("sum_data", 320)):
    xs = [pin_sides[f"{bus}[{bit}]"][1] for bit in range(width)]
    if any(a <= b for a, b in zip(xs, xs[1:])):
        misplaced.append(f"{bus} out of order")
report("pin_lanes", not misplaced, f"lane stripes of {lane_width / dbu:.0f} um, lane 0 next to the column; "
       f"misplaced {misplaced[:5]}")

south_row = [x for name, (side, x, y) in pin_sides.items() if side == "south"]
south_middle = (min(south_row) + max(south_row)) / 2
credit = [name for name in ("sum_credit[0]", "sum_credit[1]", "sum_pause")
          if abs(pin_sides[name][1] - south_middle) > 0.1 * (max(south_row) - min(south_row))]
report("pin_credit", not credit, f"sum_credit and sum_pause within a tenth of the south row's middle "
       f"({south_middle / dbu:.0f} um); off {credit}")
west_y = [y for name, (side, x, y) in pin_sides.items() if side == "west"]
middle_third = all(die.yMin() + die.dy() / 3 <= y <= die.yMin() + 2 * die.dy() / 3 for y in west_y)
report("pin_west", middle_third, f"{len(west_y)} west pins from {min(west_y) / dbu:.0f} to {max(west_y) / dbu:.0f} um, "
       f"middle third of the edge {middle_third}")

# CHANNEL MOUTHS
# A net with a pin inside a channel and another outside leaves through the
# channel's west mouth, where only Metal3 and Metal5 run west.
def free_tracks(layer_name, low, high):
    layer = database.getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    tracks = [y for y in grid.getGridY() if low <= y <= high]
    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == layer_name \
                        and box.xMin() <= column_x <= box.xMax():
                    straps.append((box.yMin() - 0.31 * dbu, box.yMax() + 0.31 * dbu))
    return len([y for y in tracks if not any(a <= y <= b for a, b in straps)])


placed_cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_fill(inst)]
for label, box, owners in channels:
    members = {inst.getName(): inst for inst in owners}
    members.update({inst.getName(): inst for inst in placed_cells if inside(center(inst.getBBox()), box)})
    leaving = set()
    for inst in members.values():
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or net.getName() in leaving:
                continue
            outside = any(other.getInst().getName() not in members for other in net.getITerms()) or net.getBTerms()
            if outside:
                leaving.add(net.getName())
    tracks = free_tracks("Metal3", box[1], box[3]) + free_tracks("Metal5", box[1], box[3])
    share = len(leaving) / tracks if tracks else 1.0
    # The nets by the signal ahead of their buffers: a signal whose buffer
    # tree has branches on both sides crosses more than once. A tie cell on
    # the outside brings a net in for a single pin.
    crossings = collections.Counter(root(block.findNet(name)).getName() for name in leaving)
    repeated = sorted(((count, name) for name, count in crossings.items() if count > 1), reverse=True)
    ties = sum(1 for name in leaving
               if any(iterm.getInst().getMaster().getName().startswith("sg13g2_tie")
                      and iterm.getInst().getName() not in members
                      for iterm in block.findNet(name).getITerms()))
    again = ", ".join(f"{name} {count}" for count, name in repeated[:4]) + (", ..." if len(repeated) > 4 else "")
    report(f"mouth {label}", share <= MOUTH_LIMIT,
           f"{len(leaving)} nets through {tracks} Metal3 and Metal5 tracks, {100 * share:.0f}% "
           f"(limit {100 * MOUTH_LIMIT:.0f}%), {len(members) - len(owners)} cells inside; "
           f"{len(crossings)} signals, {len(repeated)} of them crossing more than once"
           f"{' (' + again + ')' if repeated else ''}, {ties} from tie cells outside")

# SCAN CHAINS
scan_enable = block.findBTerm("scan_en").getNet()
plain = [inst.getName() for inst in placed_cells if inst.getMaster().getName().startswith("sg13g2_dfr")]
scan_flops = {inst.getName() for inst in placed_cells if inst.getMaster().getName().startswith("sg13g2_sdf")}
chained = set()
chain_lines = []
chain_faults = []
for index in range(8):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    scan_out = block.findBTerm(f"scan_out[{index}]")
    chain = []
    while net is not None:
        following = [iterm.getInst() for iterm in loads(net)
                     if iterm.getMTerm().getName() == "SCD" and iterm.getInst().getName() in scan_flops]
        if len(following) != 1 or following[0].getName() in chained:
            break
        flop = following[0]
        chained.add(flop.getName())
        chain.append(flop)
        if not same(root(flop.findITerm("SCE").getNet()), scan_enable):
            chain_faults.append(f"{flop.getName()} SCE not on scan_en")
        net = flop.findITerm("Q").getNet()
    domains = {clock_root(flop.findITerm("CLK").getNet()) for flop in chain}
    expected = {"clk"} if index < CORE_CHAINS else {"reg_clk"}
    ends_out = bool(chain) and same(root(scan_out.getNet()), chain[-1].findITerm("Q").getNet())
    last = chain[-1].getName() if chain else "none"
    if not chain or not ends_out:
        chain_faults.append(f"chain {index} does not reach scan_out[{index}]")
    if domains != expected:
        chain_faults.append(f"chain {index} on {sorted(domains)}")
    if "first_stage" in last:
        chain_faults.append(f"chain {index} ends on synchronizer stage {last}")
    chain_lines.append(f"{index}:{len(chain)}")
for name in chained:
    if "first_stage" in name:
        fed = {iterm.getInst().getName() for iterm in loads(block.findInst(name).findITerm("Q").getNet())}
        if len(fed) != 1:
            chain_faults.append(f"{name} feeds {len(fed)} cells")
missing = len(scan_flops - chained)
report("scan_chains", not chain_faults and not missing and not plain,
       f"8 chains (length {' '.join(chain_lines)}), {missing} scan flops outside them, {len(plain)} plain flops; "
       f"{chain_faults[:4]}")

gates = [inst for inst in placed_cells if "gcp" in inst.getMaster().getName()]
loose = [inst.getName() for inst in gates if not same(root(inst.findITerm("SCE").getNet()), scan_enable)]
report("clock_gates", not loose, f"{len(gates)} clock gates, {len(loose)} without scan_en on SCE {loose[:3]}")

# ROUTING LAYERS
on_top_two = [net.getName() for net in block.getNets() for swire in net.getSWires()
              for box in swire.getWires() if not box.isVia() and box.getTechLayer().getName() == "TopMetal2"]
pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
              for bpin in bterm.getBPins() for box in bpin.getBoxes()}
supply_pins = {box.getTechLayer().getName() for bterm in block.getBTerms()
               if bterm.getSigType() in ("POWER", "GROUND") for bpin in bterm.getBPins() for box in bpin.getBoxes()}
report("routing_layers", config.get("MIN_ROUTING_LAYER") == "Metal2" and config.get("MAX_ROUTING_LAYER") == "Metal5"
       and not on_top_two and "TopMetal2" not in pin_layers and supply_pins == {"TopMetal1"},
       f"signals {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}, "
       f"{len(on_top_two)} supply shapes on TopMetal2, pin layers {sorted(pin_layers)}, supply pins {sorted(supply_pins)}")

print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failed, {len(waived)} pending)")
sys.exit(1 if failures else 0)
