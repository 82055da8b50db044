import argparse
import bisect
import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 4
TRUNK_LAYERS = ("M6", "M7")
CLOCK_PORTS = ("clk", "pclk")
ROOT_GATE = re.compile(r"g_gate\[\d+\]\.u_gate\.u_cell$")
CLOCK_BUFFER = re.compile(r"^(BUF|CKINV|INV)\w*_ASAP7")
PADDING_PINS = 5
# A trunk net drops from M6 to its pins through via stacks, which may need short jogs on the layers
# below. Wire below M6 within this distance of one of the net's own pins counts as pin access.
PIN_ACCESS_UM = 1.0
SHOWN = 20

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("report")
args = parser.parse_args()

platform = os.environ["PLATFORM_DIR"]
tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for flavor in ("R", "L", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef")
for macro in ("fakeram_256x64", "fakeram_256x128"):
    tech.readLef(f"{platform}/lef/{macro}.lef")
design = Design(tech)
design.readDef(args.def_file)
block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
lines = [f"Manufacturability rules of {block.getName()}", f"Layout: {args.def_file}", ""]
failures = 0


def um(value):
    return value / dbu


def where(box):
    return f"({um(box[0]):.3f} {um(box[1]):.3f}) to ({um(box[2]):.3f} {um(box[3]):.3f})"


def via_boxes(via, origin):
    x, y = origin
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            yield layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def wire_shapes(net):
    """Layer, box and kind of every shape of a net's routing."""
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    for layer_name, box in via_boxes(via, shape.getViaXY()):
                        yield layer_name, box, "via"
                else:
                    box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                    yield shape.getTechLayer().getName(), box, "wire"
    for special_wire in net.getSWires():
        for box in special_wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                for layer_name, via_box in via_boxes(via, box.getViaXY()):
                    yield layer_name, via_box, "supply via"
            else:
                yield box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "supply wire"


# reserved tracks
# Every fourth track of the database's grid, counted from the die origin, in the layer's preferred
# direction. A shape is on the track when it comes closer to the track's centre line than half a wire
# width plus the spacing, since a wire of the top on that track could then not be drawn.
reserved = {}
for layer_name in RESERVED_LAYERS:
    layer = db_tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if grid is None:
        sys.exit(f"RULES FAIL: no track grid on {layer_name}")
    horizontal = layer.getDirection() == "HORIZONTAL"
    low = die.yMin() if horizontal else die.xMin()
    tracks = [track for track in (grid.getGridY() if horizontal else grid.getGridX()) if track >= low]
    if not tracks:
        sys.exit(f"RULES FAIL: empty track grid on {layer_name}")
    centres = tracks[::RESERVED_EVERY]
    reach = layer.getWidth() // 2 + layer.getSpacing()
    reserved[layer_name] = (horizontal, centres, reach)
    lines.append(f"{layer_name}: {len(centres)} reserved of {len(tracks)} tracks, first at "
                 f"{um(centres[0]):.3f} um, pitch {um(tracks[1] - tracks[0]):.3f} um, "
                 f"{'horizontal' if horizontal else 'vertical'}")


def on_reserved_track(layer_name, box):
    horizontal, centres, reach = reserved[layer_name]
    low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
    index = bisect.bisect_right(centres, low - reach)
    return index < len(centres) and centres[index] < high + reach


track_hits = []
shapes_checked = collections.Counter()


def check_track(layer_name, box, owner):
    if layer_name in reserved:
        shapes_checked[layer_name] += 1
        if on_reserved_track(layer_name, box):
            track_hits.append(f"{owner} on {layer_name} at {where(box)}")


for net in block.getNets():
    for layer_name, box, kind in wire_shapes(net):
        check_track(layer_name, box, f"{kind} of {net.getName()}")
for port in block.getBTerms():
    for pin in port.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer()
            if layer is not None:
                check_track(layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                            f"pin {port.getName()}")
for fill in block.getFills():
    rect = fill.getRect()
    check_track(fill.getTechLayer().getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), "fill")


def master_layers(master):
    names = {box.getTechLayer().getName() for box in master.getObstructions() if box.getTechLayer()}
    for terminal in master.getMTerms():
        for pin in terminal.getMPins():
            names |= {box.getTechLayer().getName() for box in pin.getGeometry() if box.getTechLayer()}
    return names


tall_masters = {master.getName() for library in block.getDb().getLibs() for master in library.getMasters()
                if master_layers(master) & set(RESERVED_LAYERS)}
instance_shape = odb.dbShape()
for inst in block.getInsts():
    if inst.getMaster().getName() not in tall_masters:
        continue
    shapes = odb.dbInstShapeItr(False)
    shapes.begin(inst, odb.dbInstShapeItr.ALL)
    while shapes.next(instance_shape):
        layer = instance_shape.getTechLayer()
        if layer is not None:
            box = (instance_shape.xMin(), instance_shape.yMin(), instance_shape.xMax(), instance_shape.yMax())
            check_track(layer.getName(), box, f"cell {inst.getName()}")

lines.append(f"Shapes checked: {', '.join(f'{count} on {name}' for name, count in sorted(shapes_checked.items()))}")
lines.append(f"Shapes on reserved tracks: {len(track_hits)}")
lines.extend(f"  {hit}" for hit in track_hits[:SHOWN])
lines.append("")
failures += len(track_hits)


# clock trunks
# From each clock port through buffers, inverters and the root clock gates. A net is trunk when it
# feeds only such cells, and leaf once it feeds a register, a macro or an enable gate.
def clock_loads(net):
    return [pin for pin in net.getITerms() if pin.isInputSignal()]


trunk_nets = {}
for port_name in CLOCK_PORTS:
    port = block.findBTerm(port_name)
    if port is None or port.getNet() is None:
        sys.exit(f"RULES FAIL: no clock port {port_name}")
    frontier = [port.getNet()]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        trunk = True
        for pin in clock_loads(net):
            inst = pin.getInst()
            master_name = inst.getMaster().getName()
            if CLOCK_BUFFER.match(master_name):
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
            elif master_name.startswith("ICG") and ROOT_GATE.search(inst.getName().replace("\\", "")) and port_name == "clk":
                output = inst.findITerm("GCLK")
            else:
                trunk = False
                continue
            if output.getNet() is not None:
                frontier.append(output.getNet())
        if trunk:
            trunk_nets[net.getName()] = (port_name, net)

trunk_length = collections.Counter()
trunk_faults = []
access = round(PIN_ACCESS_UM * dbu)
for name, (port_name, net) in sorted(trunk_nets.items()):
    pins = [pin.getBBox() for pin in net.getITerms()]
    pins += [pin.getBBox() for pin in net.getBTerms()]
    routed = False
    for layer_name, box, kind in wire_shapes(net):
        if kind != "wire":
            continue
        routed = True
        length = um(max(box[2] - box[0], box[3] - box[1]))
        trunk_length[layer_name] += length
        if layer_name in TRUNK_LAYERS:
            continue
        near_pin = any(box[0] >= pin.xMin() - access and box[1] >= pin.yMin() - access
                       and box[2] <= pin.xMax() + access and box[3] <= pin.yMax() + access for pin in pins)
        if not near_pin:
            trunk_faults.append(f"{name}: {length:.3f} um on {layer_name} at {where(box)}")
    if not routed:
        trunk_faults.append(f"{name}: not routed")

by_clock = collections.Counter(port_name for port_name, _ in trunk_nets.values())
if by_clock["clk"] == 0:
    trunk_faults.append("no trunk net on clk: the tree is not built")
lines.append("Clock trunks: " + ", ".join(f"{count} nets on {name}" for name, count in sorted(by_clock.items())))
lines.append("Trunk wire by layer: " + ", ".join(f"{name} {length:.1f} um" for name, length in sorted(trunk_length.items())))
lines.append(f"Trunk wire off M6 and M7 beyond pin access ({PIN_ACCESS_UM} um): {len(trunk_faults)}")
lines.extend(f"  {fault}" for fault in trunk_faults[:SHOWN])
lines.append("")
failures += len(trunk_faults)


# padding
# Flip-flops and clock gates are the cells with a clock pin, and the pin count leaves out supplies.
def signal_pins(master):
    return [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]


def padded(master):
    pins = signal_pins(master)
    return len(pins) >= PADDING_PINS or any(term.getSigType() == "CLOCK" for term in pins)


rows = block.getRows()
if not rows:
    sys.exit("RULES FAIL: no rows")
site = rows[0].getSite()
site_width = site.getWidth()
row_height = site.getHeight()
by_row = collections.defaultdict(list)
padded_count = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or re.match(r"^(FILLER|DECAP)", master.getName()):
        continue
    if not inst.isPlaced():
        sys.exit(f"RULES FAIL: {inst.getName()} is not placed")
    box = inst.getBBox()
    is_padded = padded(master)
    if is_padded:
        padded_count["clock pin" if any(t.getSigType() == "CLOCK" for t in master.getMTerms())
                     else "five or more pins"] += 1
    for bottom in range(box.yMin(), box.yMax(), row_height):
        by_row[bottom].append((box.xMin(), box.xMax(), is_padded, inst.getName()))

crowded = []
for bottom, cells in by_row.items():
    cells.sort()
    for left, right in zip(cells, cells[1:]):
        gap = right[0] - left[1]
        if (left[2] or right[2]) and gap < site_width:
            crowded.append(f"{left[3]} and {right[3]}: {um(gap):.3f} um apart at y {um(bottom):.3f}")

lines.append("Padded cells: " + ", ".join(f"{count} with {kind}" for kind, count in sorted(padded_count.items())))
lines.append(f"Neighbours closer than one site ({um(site_width):.3f} um): {len(crowded)}")
lines.extend(f"  {pair}" for pair in crowded[:SHOWN])
lines.append("")
failures += len(crowded)

verdict = "RULES PASS" if failures == 0 else f"RULES FAIL: {failures} violations"
lines.append(verdict)
with open(args.report, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))

# openroad's Python takes sys.exit(0) for an error, so a pass simply ends
if failures:
    sys.exit(1)
