# Floorplan and scan checks on a placed bank: openroad -python check_floorplan.py DB gpl|place CONFIG TOML

import pathlib
import re
import sys
import tomllib

import odb

# The routed bank is held to 54% within half a point. Before the tree, the
# tree and the hold cells are still to come, about one point.
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = {"gpl": 1.0, "place": 1.0, "final": 0.5}
PIN_LAYERS = {"M4", "M6"}
MACROS = {"fakeram_256x64": 9, "fakeram7_256x32": 1}
CHAINS = 4
CHAIN_SPREAD = 0.10
LANE_WIDTH = {"rsp_data": 72, "drn_old": 64, "ing_mask": 8, "ing_data": 64}

failures = []


def check(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def config_value(path, name):
    match = re.search(rf"^export\s+{name}\s*\??=\s*(.+)$", path.read_text(), re.M)
    return match.group(1).strip() if match else None


def limits(path):
    settings = tomllib.loads(path.read_text())
    merged = {}
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        merged.update(tomllib.loads(pathlib.Path(name).read_text()))
    merged.update(settings)
    return merged


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def bounds(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def is_repeater(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def sinks(net):
    # Input pins and ports that a net reaches through buffers and inverters
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_repeater(inst):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += sinks(output.getNet())
        else:
            found.append(iterm)
    return found + [("port", bterm.getName()) for bterm in net.getBTerms()]


def source(net):
    # The driver of a net, looking back through buffers and inverters
    while True:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        if not is_repeater(inst):
            return inst.getName()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()


database_path, stage = sys.argv[1:3]
config_path, toml_path = pathlib.Path(sys.argv[3]), pathlib.Path(sys.argv[4])
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = block.getInsts()
macros = [inst for inst in insts if inst.getMaster().isBlock()]
print(f"Checking {database_path}")

# Utilization: cells, taps and SRAMs over the core, filler cells left out
# (a routed database has its rows filled)
core_area = core.dx() * core.dy()
placed = [inst for inst in insts if inst.getMaster().getType() != "CORE_SPACER"]
utilization = 100.0 * sum(area(inst) for inst in placed) / core_area
tolerance = UTILIZATION_TOLERANCE_PCT[stage]
check(abs(utilization - UTILIZATION_PCT) <= tolerance,
      f"utilization {utilization:.1f}% (target {UTILIZATION_PCT}% +/- {tolerance})")

# SRAMs: count, orientation, core and keep-outs
counts = {}
for inst in macros:
    counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
check(counts == MACROS, f"SRAMs {counts}")
turned = [inst.getName() for inst in macros if inst.getOrient() != "R0"]
check(not turned, f"SRAM orientation R0 {'' if not turned else 'except ' + ', '.join(turned)}")
outside = [inst.getName() for inst in macros if not inside(bounds(inst.getBBox()), bounds(core))]
check(not outside, f"SRAMs inside the core {'' if not outside else 'except ' + ', '.join(outside)}")

halo_x = round(float(config_value(config_path, "MACRO_ROWS_HALO_X")) * dbu)
halo_y = round(float(config_value(config_path, "MACRO_ROWS_HALO_Y")) * dbu)
# Global placement leaves cells unlegalized, so there the keep-outs are
# judged by the rows that the halos cut. After detailed placement every cell
# is judged.
intruders = []
for macro in macros:
    left, bottom, right, top = bounds(macro.getBBox())
    keep_out = (left - halo_x, bottom - halo_y, right + halo_x, top + halo_y)
    for row in block.getRows():
        x, y = row.getOrigin()
        site = row.getSite()
        extent = (x, y, x + row.getSiteCount() * row.getSpacing(), y + site.getHeight())
        if overlaps(keep_out, extent):
            intruders.append(f"row {row.getName()} near {macro.getName()}")
    for inst in insts if stage != "gpl" else []:
        if inst != macro and inst.isPlaced() and overlaps(keep_out, bounds(inst.getBBox())):
            intruders.append(f"{inst.getName()} near {macro.getName()}")
check(not intruders, f"SRAM keep-outs of {halo_x / dbu} x {halo_y / dbu} um, {len(intruders)} rows or cells inside "
      + ", ".join(intruders[:5]))

# Pins: west edge, layers, lanes at their rows
data_rows = {}
for macro in macros:
    match = re.match(r"data\\?\[(\d)\\?\]\.", macro.getName())
    if match:
        data_rows[int(match.group(1))] = macro.getBBox()
misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = bterm.getBPins()
    if not pins:
        misplaced.append(f"{bterm.getName()} unplaced")
        continue
    for pin in pins:
        box = pin.getBBox()
        layers = {shape.getTechLayer().getName() for shape in pin.getBoxes()}
        if box.xMin() != die.xMin() or not layers <= PIN_LAYERS:
            misplaced.append(f"{bterm.getName()} on {'/'.join(sorted(layers))} at "
                             f"({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f})")
            continue
        match = re.match(r"(\w+)\[(\d+)\]$", bterm.getName())
        if match and match.group(1) in LANE_WIDTH:
            row = data_rows.get(int(match.group(2)) // LANE_WIDTH[match.group(1)])
            if row is None or box.yMin() < row.yMin() or box.yMax() > row.yMax():
                misplaced.append(f"{bterm.getName()} outside its lane at {box.yMin() / dbu:.2f}")
check(not misplaced, f"signal pins on the west edge on M4 and M6, lanes at their rows: {len(misplaced)} misplaced "
      + ", ".join(misplaced[:5]))

# Scan chains
flops = {inst.getName() for inst in insts if inst.findITerm("SI") is not None}
plain = [inst.getName() for inst in insts if inst.getMaster().getName().startswith(("DFFHQN", "DFFHQx"))]
check(not plain, f"no plain flops left {'' if not plain else '(' + str(len(plain)) + ')'}")
unenabled = []
for name in flops:
    enable = block.findInst(name).findITerm("SE").getNet()
    if enable is None or source(enable) != "scan_en":
        unenabled.append(name)
check(not unenabled, f"every scan enable from scan_en ({len(unenabled)} not)")
lengths = []
stitched = set()
for chain in range(CHAINS):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    length = 0
    ending = None
    while net is not None and ending is None:
        reached = sinks(net)
        ports = [sink[1] for sink in reached if isinstance(sink, tuple)]
        following = [sink for sink in reached if not isinstance(sink, tuple) and sink.getMTerm().getName() == "SI"]
        if ports and not following:
            ending = ports[0]
        elif len(following) == 1 and following[0].getInst().getName() not in stitched:
            inst = following[0].getInst()
            stitched.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
        else:
            ending = f"a fork to {len(following)} scan inputs"
    lengths.append(length)
    check(ending == f"scan_out[{chain}]", f"chain {chain}: scan_in[{chain}] to {ending} through {length} flops")
mean = sum(lengths) / CHAINS
check(stitched == flops, f"{len(stitched)} of {len(flops)} scan flops on a chain")
check(min(lengths) >= (1 - CHAIN_SPREAD) * mean and max(lengths) <= (1 + CHAIN_SPREAD) * mean,
      f"chain lengths {lengths} within {CHAIN_SPREAD:.0%} of their mean")

# Routing layers: the flow's setting, the database and the supply pins
top_layer = limits(toml_path)["routing"]["top_layer"]
setting = config_value(config_path, "MAX_ROUTING_LAYER")
check(setting == top_layer, f"MAX_ROUTING_LAYER {setting} (limit {top_layer})")
tech = database.getTech()
top_level = tech.findLayer(top_layer).getRoutingLevel()
check(block.getMaxRoutingLayer() == top_level, f"database routing layers up to level {block.getMaxRoutingLayer()}")
above = set()
for net in block.getNets():
    for wire in net.getSWires():
        for shape in wire.getWires():
            layer = shape.getTechLayer() if not shape.isVia() else None
            if layer is not None and layer.getRoutingLevel() > top_level:
                above.add(layer.getName())
supply_pins = {shape.getTechLayer().getName()
               for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
               for pin in bterm.getBPins() for shape in pin.getBoxes()}
check(not above and supply_pins == {top_layer},
      f"power grid up to {top_layer}, supply pins on {'/'.join(sorted(supply_pins)) or 'nothing'}")

print(f"{len(failures)} of the checks failed" if failures else "All checks passed")
sys.exit(1 if failures else 0)
