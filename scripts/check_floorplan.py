# Floorplan and scan targets of a placed level: openroad -python -exit scripts/check_floorplan.py ...
import argparse
import math
import os
import re
import sys
import tomllib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["lce_slice", "lce_top"])
parser.add_argument("--settings", help="the level's flow settings (default flow/LEVEL/settings.tcl)")
parser.add_argument("--db", help="placed database")
parser.add_argument("--def", dest="def_file", help="placed DEF, read with the kit's LEFs")
parser.add_argument("--lef", action="append", default=[], help="further LEF, e.g. a block's abstract")
parser.add_argument("--synth", help="synthesized netlist, to count the flops to be swapped")
args = parser.parse_args()

results = []


def check(name, passed, detail):
    results.append((name, passed))
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def finish():
    failed = sum(1 for _, passed in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


def read_settings(path):
    # Only plain 'set NAME VALUE' lines are allowed, so that nothing in the file goes unread.
    settings = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)(\s*;#.*)?", text)
            if not match:
                raise SystemExit(f"FAIL settings: {path}:{number} is not a plain set: {text}")
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


# Targets
# The specification's figures that the flow's settings and the layout must keep.
TARGETS = {
    "lce_slice": {
        "utilization": 0.54,
        "utilization_tolerance": 0.06,
        "aspect_ratio": 1.30,
        "aspect_tolerance": 0.05,
        "pin_layer": "M4",
        "pin_edge": "west",
        "macro_halo_um": 2.0,
        "sram_orientations": {"MY": 2, "R0": 2},
    },
    "lce_top": {
        "spine_um": 12.0,
        "row_channel_max_um": 12.0,
        "macro_halo_um": 1.0,
    },
}
targets = TARGETS[args.level]

with open(f"signoff/{args.level}.limits.toml", "rb") as file:
    limits = tomllib.load(file)
top_layer = limits["routing"]["top_layer"]
top_supply_layer = limits["routing"]["top_supply_layer"]

settings = read_settings(args.settings or f"flow/{args.level}/settings.tcl")

# Layout
db = odb.dbDatabase.create()
if args.db:
    odb.read_db(db, args.db)
else:
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    odb.read_lef(db, os.path.join(platform, "asap7_tech_1x_201209.lef"))
    for vt in ("L", "R", "SL"):
        odb.read_lef(db, os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    for macro in settings["kit_macros"].split():
        odb.read_lef(db, os.path.join(platform, f"{macro}.lef"))
    for lef in args.lef:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), args.def_file)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    raise SystemExit("FAIL layout: no block was read")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
tech = db.getTech()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


def layer_number(name):
    return tech.findLayer(name).getRoutingLevel()


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
check("placed", all(inst.isPlaced() for inst in block.getInsts()),
      f"{sum(1 for inst in block.getInsts() if not inst.isPlaced())} of {len(block.getInsts())} instances unplaced")

# Routing layers
check("settings top layer", settings["max_routing_layer"] == top_layer,
      f"max_routing_layer {settings['max_routing_layer']}, specification {top_layer}")
high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
             for pin in bterm.getBPins() for box in pin.getBoxes()
             if layer_number(box.getTechLayer().getName()) > layer_number(top_layer)]
check("pin layers", not high_pins, f"{len(high_pins)} signal pins above {top_layer} {high_pins[:5]}")
high_wires = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    for box in net.getWire().getGeometry():
        if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING" and \
                layer_number(box.getTechLayer().getName()) > layer_number(top_layer):
            high_wires.add(net.getName())
check("signal wires", not high_wires, f"{len(high_wires)} signal nets above {top_layer}")
high_supply = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getType() == "ROUTING" and \
                    layer_number(box.getTechLayer().getName()) > layer_number(top_supply_layer):
                high_supply.add(box.getTechLayer().getName())
check("supply layers", not high_supply, f"supply wires above {top_supply_layer}: {sorted(high_supply)}")

# Keep-outs
halo = targets["macro_halo_um"]
check("settings halo", float(settings["macro_halo"]) >= halo,
      f"macro_halo {settings['macro_halo']} um, at least {halo} um")
intruders = []
for macro in macros:
    box = macro.getBBox()
    keep_out = (box.xMin() - halo * dbu, box.yMin() - halo * dbu, box.xMax() + halo * dbu, box.yMax() + halo * dbu)
    for cell in cells:
        if cell.getMaster().getType() == "CORE_WELLTAP" or cell.getMaster().isEndCap():
            continue
        other = cell.getBBox()
        if other.xMax() > keep_out[0] and other.xMin() < keep_out[2] and \
                other.yMax() > keep_out[1] and other.yMin() < keep_out[3]:
            intruders.append(f"{cell.getName()} at {macro.getName()}")
check("macro keep-out", not intruders, f"{len(intruders)} cells within {halo} um of a macro {intruders[:3]}")

# Utilization and shape
core_area = um(core.dx()) * um(core.dy())
used = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in block.getInsts()
           if inst.getMaster().getType() not in ("CORE_SPACER",) and not inst.getMaster().isFiller())
utilization = used / core_area if core_area else 0.0
if args.level == "lce_slice":
    target = targets["utilization"]
    check("settings utilization", math.isclose(float(settings["core_utilization"]), target),
          f"core_utilization {settings['core_utilization']}, specification {target}")
    check("utilization", abs(utilization - target) <= targets["utilization_tolerance"],
          f"{100 * utilization:.1f}% of the core, target {100 * target:.0f}% "
          f"+/- {100 * targets['utilization_tolerance']:.0f} points after repair")
    aspect = core.dx() / core.dy() if core.dy() else 0.0
    check("aspect ratio", abs(aspect - targets["aspect_ratio"]) <= targets["aspect_tolerance"],
          f"core {um(core.dx()):.1f} x {um(core.dy()):.1f} um, {aspect:.2f}:1")
else:
    print(f"note utilization: {100 * utilization:.1f}% of the core")

# Pins
signal_terms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def edge_of(box):
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    return sides


if args.level == "lce_slice":
    edge = targets["pin_edge"]
    layer = targets["pin_layer"]
    check("settings pins", settings["pin_layer"] == layer and settings["pin_edge"] == edge,
          f"pin_layer {settings['pin_layer']} on the {settings['pin_edge']} edge")
    astray = []
    for bterm in signal_terms:
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes or any(edge_of(box) != [edge] or box.getTechLayer().getName() != layer for box in boxes):
            astray.append(bterm.getName())
    check("pin side", not astray,
          f"{len(signal_terms) - len(astray)} of {len(signal_terms)} signal pins on the {edge} edge on {layer}, "
          f"astray {astray[:5]}")
    clock = block.findBTerm("clk")
    clock_boxes = [box for pin in clock.getBPins() for box in pin.getBoxes()] if clock else []
    middle = (die.yMin() + die.yMax()) / 2
    check("clock pin", bool(clock_boxes) and abs((clock_boxes[0].yMin() + clock_boxes[0].yMax()) / 2 - middle) < 2 * dbu,
          "clk halfway up the spine edge")
    supply_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                     if bterm.getSigType() in ("POWER", "GROUND") for pin in bterm.getBPins() for box in pin.getBoxes()}
    check("supply pins", supply_layers == {top_supply_layer},
          f"supply pins on {sorted(supply_layers)}, expected {top_supply_layer}")

if args.level == "lce_top":
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    notch = max(blockages, key=lambda box: box.getDX() * box.getDY()) if blockages else None
    share = notch.getDX() * notch.getDY() / (die.dx() * die.dy()) if notch else 0.0
    check("notch", notch is not None and notch.xMax() >= die.xMax() and notch.yMin() <= die.yMin()
          and abs(share - 1 / 6) < 0.02, f"south-east blockage {100 * share:.1f}% of the box")
    # Lines enter on the notch's west face, clock and core reset at the foot of the spine at the face's top.
    sides = [("s_axil_", "west"), ("m_axis_", "north"), ("scan_", "south"), ("test_mode", "south"),
             ("s_axis_", "notch west"), ("clk", "notch corner"), ("rst_n", "notch corner")]
    astray = []
    for bterm in signal_terms:
        name = bterm.getName()
        side = next((side for prefix, side in sides if name == prefix or name.startswith(prefix)), None)
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if side is None or not boxes:
            astray.append(name)
            continue
        box = boxes[0]
        if side == "notch west":
            placed = notch is not None and box.xMax() == notch.xMin() and box.yMax() <= notch.yMax()
        elif side == "notch corner":
            placed = notch is not None and box.xMax() == notch.xMin() and notch.yMax() - 4 * dbu <= box.yMin() \
                and box.yMax() <= notch.yMax()
        else:
            placed = edge_of(box) == [side]
        if not placed:
            astray.append(name)
    check("pin side", not astray, f"{len(signal_terms) - len(astray)} of {len(signal_terms)} signal pins on their "
          f"interface's edge, astray {astray[:5]}")
    supply_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                     if bterm.getSigType() in ("POWER", "GROUND") for pin in bterm.getBPins() for box in pin.getBoxes()}
    check("supply pins", supply_layers == {top_supply_layer},
          f"supply pins on {sorted(supply_layers)}, expected {top_supply_layer}")


def track_grid(layer_name, axis):
    """Offset and pitch in dbu of a layer's tracks along x or y: the block's, or the platform's
    make_tracks.tcl where the database has none (a DEF test case)."""
    grid = block.findTrackGrid(tech.findLayer(layer_name))
    if axis == "x" and grid is not None and grid.getNumGridPatternsX() > 0:
        tracks = grid.getGridX()
        return tracks[0], tracks[1] - tracks[0]
    if axis == "y" and grid is not None and grid.getNumGridPatternsY() > 0:
        tracks = grid.getGridY()
        return tracks[0], tracks[1] - tracks[0]
    with open(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "openRoad", "make_tracks.tcl")) as file:
        found = re.search(rf"make_tracks {layer_name} -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)",
                          file.read())
    if found is None:
        sys.exit(f"FAIL tracks: no tracks of {layer_name} in the database or the platform")
    first = 1 if axis == "x" else 3
    return round(float(found.group(first)) * dbu), round(float(found.group(first + 1)) * dbu)

# Macros
if args.level == "lce_slice":
    srams = sorted(macros, key=lambda inst: inst.getBBox().xMin())
    orientations = {}
    for sram in srams:
        orientations[sram.getOrient()] = orientations.get(sram.getOrient(), 0) + 1
    check("sram count", len(srams) == 4, f"{len(srams)} SRAMs")
    expected = ["MY", "R0", "MY", "R0"]
    check("sram orientation", [sram.getOrient() for sram in srams] == expected,
          f"west to east {[sram.getOrient() for sram in srams]}, expected {expected}")
    if len(srams) == 4:
        channels = [um(srams[1].getBBox().xMin() - srams[0].getBBox().xMax()),
                    um(srams[3].getBBox().xMin() - srams[2].getBBox().xMax())]
        target = float(settings["sram_channel"])
        check("sram channels", all(abs(channel - target) < 0.01 for channel in channels),
              f"pin edges of each pair {channels} um apart, setting {target} um")
        check("sram flush", srams[3].getBBox().xMax() == core.xMax(), "outer bank flush with the core's east edge")
    # An M5 track across an SRAM's M4 pin column stops the detailed router (DRT-0255).
    offset, pitch = track_grid("M5", "x")
    crossed = []
    for sram in srams:
        boxes = [box for iterm in sram.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")
                 for layer, box in iterm.getGeometries() if layer.getName() == "M4"]
        if not boxes:
            crossed.append(f"{sram.getName()} (no M4 pins)")
            continue
        west = min(box.xMin() for box in boxes)
        east = max(box.xMax() for box in boxes)
        if (west - offset) // pitch != (east - offset) // pitch or (west - offset) % pitch == 0:
            crossed.append(f"{sram.getName()} at x {um(west):.3f}")
    check("sram tracks", not crossed, f"M5 tracks cross the pin columns of {crossed}")
else:
    slices = {inst.getName(): inst for inst in macros if inst.getMaster().getName() == "lce_slice"}
    expected = {"u_slice0": "MY", "u_slice1": "R0", "u_slice2": "MY", "u_slice3": "R0"}
    found = {name: slices[name].getOrient() if name in slices else None for name in expected}
    check("slice orientation", found == expected, f"{found}")
    if all(name in slices for name in expected):
        box = {name: slices[name].getBBox() for name in expected}
        spine = [um(box["u_slice1"].xMin() - box["u_slice0"].xMax()), um(box["u_slice3"].xMin() - box["u_slice2"].xMax())]
        rows = [um(box["u_slice2"].yMin() - box["u_slice0"].yMax()), um(box["u_slice3"].yMin() - box["u_slice1"].yMax())]
        check("spine", all(abs(width - targets["spine_um"]) < 0.01 for width in spine),
              f"west to east slices {spine} um apart, spine {targets['spine_um']} um")
        check("row channel", all(0 < height <= targets["row_channel_max_um"] for height in rows),
              f"rows {rows} um apart, at most {targets['row_channel_max_um']} um")
    banks = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram7_256x256"),
                   key=lambda inst: inst.getBBox().xMin())
    field_maps = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"]
    found = [inst.getOrient() for inst in banks] + [inst.getOrient() for inst in field_maps]
    check("sram orientation", found == ["MY", "R0", "MY"],
          f"line buffer banks west to east and field map {found}, expected ['MY', 'R0', 'MY']")

# Every SRAM at either level: an M4 pin whose centre is off the M4 tracks gets wires that overlap the
# macro's obstruction beside it, thousands of shorts at the pin columns in detailed routing.
sram_macros = [inst for inst in macros if inst.getMaster().getName() != "lce_slice"]
offset, pitch = track_grid("M4", "y")
off_track = []
for sram in sram_macros:
    centres = [(box.yMin() + box.yMax()) // 2 for iterm in sram.getITerms()
               if iterm.getSigType() not in ("POWER", "GROUND")
               for layer, box in iterm.getGeometries() if layer.getName() == "M4"]
    missed = [centre for centre in centres if (centre - offset) % pitch != 0]
    if not centres or missed:
        off_track.append(f"{sram.getName()} ({len(missed)} of {len(centres)} pins)")
check("sram pin rows", not off_track, f"M4 pins off the M4 tracks: {off_track}")

# Scan chains
flops = [inst for inst in cells if inst.getMaster().getName().startswith("DFFHQN")]
scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
check("flops swapped", not flops and scan_flops, f"{len(scan_flops)} SDFH, {len(flops)} DFFHQN left")
if args.synth:
    with open(args.synth) as file:
        synthesized = len(re.findall(r"^\s*DFFHQNx\d_ASAP7_75t_\w+\s", file.read(), re.MULTILINE))
    check("swap count", synthesized == len(scan_flops),
          f"{synthesized} DFFHQN in the netlist, {len(scan_flops)} SDFH placed")
scan_enable = block.findBTerm("scan_en")


def driven_by_scan_enable(net, depth=0):
    # Follows buffers back from an SE net to the scan_en port.
    if net is None or depth > 20:
        return False
    if scan_enable is not None and any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            master = iterm.getInst().getMaster().getName()
            if master.startswith("BUF"):
                return driven_by_scan_enable(iterm.getInst().findITerm("A").getNet(), depth + 1)
    return False


stray = [inst.getName() for inst in scan_flops if not driven_by_scan_enable(inst.findITerm("SE").getNet())]
check("scan enable", scan_flops and not stray, f"{len(scan_flops) - len(stray)} SE pins on scan_en, stray {stray[:3]}")

finish()
