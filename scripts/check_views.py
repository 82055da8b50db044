import argparse
import bisect
import os
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 4
SHOWN = 10


def netlist_ports(path):
    """Bit name and direction of every port of the netlist's module."""
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction.upper()
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction.upper()
            elif ports and line.lstrip().startswith(("wire", "assign")) or line.startswith("endmodule"):
                break
    return ports


def expected_edge(name):
    if name.startswith("line_"):
        return "west"
    if name.startswith("smp_"):
        return "east"
    if name.startswith("scan_") or name == "test_mode":
        return "south"
    return "north"


def edge(box, width, height):
    if box[0] <= 0:
        return "west"
    if box[2] >= width:
        return "east"
    if box[3] >= height:
        return "north"
    if box[1] <= 0:
        return "south"
    return "inside"


def report(failures, title, items):
    status = "FAIL" if items else "pass"
    print(f"{status}  {title}" + (f": {len(items)}" if items else ""))
    for item in items[:SHOWN]:
        print(f"      {item}")
    if items:
        failures.append(title)


def check_abstract(args):
    import odb
    from openroad import Design, Tech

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
    db = block.getDataBase()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() - die.xMin(), die.yMax() - die.yMin()
    top = block.getName()

    # The abstract is read into the same database as a library of its own.
    odb.read_lef(db, args.lef)
    master = db.findMaster(top)
    if master is None:
        sys.exit(f"VIEWS FAIL: {args.lef} has no macro {top}")
    failures = []

    size = (master.getWidth(), master.getHeight())
    report(failures, "size equals the die",
           [] if size == (width, height) else [f"{size[0] / dbu} x {size[1] / dbu} against {width / dbu} x {height / dbu}"])

    # pins against the netlist's ports and the layout's pins
    ports = netlist_ports(args.netlist)
    if not ports:
        sys.exit(f"VIEWS FAIL: no ports in {args.netlist}")
    pins = {}
    for terminal in master.getMTerms():
        boxes = set()
        for pin in terminal.getMPins():
            for box in pin.getGeometry():
                boxes.add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[terminal.getName()] = (terminal.getIoType(), terminal.getSigType(), boxes)
    layout = {}
    for port in block.getBTerms():
        boxes = set()
        for pin in port.getBPins():
            for box in pin.getBoxes():
                boxes.add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        layout[port.getName()] = boxes

    signal_pins = {name for name, (_, kind, _) in pins.items() if kind not in ("POWER", "GROUND")}
    report(failures, "every port of the netlist is a pin", sorted(set(ports) - signal_pins))
    report(failures, "every signal pin is a port of the netlist", sorted(signal_pins - set(ports)))
    report(failures, "pin directions equal the ports'",
           [f"{name}: {pins[name][0]} against {ports[name]}" for name in sorted(set(ports) & signal_pins)
            if pins[name][0] != ports[name]])
    wrong_edge = []
    for name in sorted(set(ports) & signal_pins):
        edges = {edge(box[1:], width, height) for box in pins[name][2]}
        if edges != {expected_edge(name)}:
            wrong_edge.append(f"{name}: {sorted(edges)} against {expected_edge(name)}")
    report(failures, "pin edges as planned", wrong_edge)
    report(failures, "pin shapes equal the layout's",
           [name for name in sorted(signal_pins | set(SUPPLIES)) if pins.get(name, (0, 0, None))[2] != layout.get(name)])
    supply_wrong = []
    for name, kind in SUPPLIES.items():
        if name not in pins:
            supply_wrong.append(f"{name} missing")
            continue
        layers = {box[0] for box in pins[name][2]}
        if pins[name][1] != kind or layers != {"M9"}:
            supply_wrong.append(f"{name}: {pins[name][1]} on {sorted(layers)}")
    report(failures, "supply pins on M9", supply_wrong)

    # Reserved tracks as the rule report counts them: every fourth track of the layout's grid from the
    # die origin, and a shape within half a wire width plus the spacing of a track's centre lies on it.
    shapes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "obstruction")
              for box in master.getObstructions() if box.getTechLayer() is not None]
    shapes += [(*box, f"pin {name}") for name, (_, _, boxes) in pins.items() for box in boxes]
    on_track = []
    counted = {}
    for layer_name in RESERVED_LAYERS:
        layer = db.getTech().findLayer(layer_name)
        grid = block.findTrackGrid(layer)
        horizontal = layer.getDirection() == "HORIZONTAL"
        low = die.yMin() if horizontal else die.xMin()
        tracks = [track for track in (grid.getGridY() if horizontal else grid.getGridX()) if track >= low]
        centres = tracks[::RESERVED_EVERY]
        if not centres:
            sys.exit(f"VIEWS FAIL: no tracks on {layer_name}")
        reach = layer.getWidth() // 2 + layer.getSpacing()
        counted[layer_name] = 0
        for name, x0, y0, x1, y1, owner in shapes:
            if name != layer_name:
                continue
            counted[layer_name] += 1
            low_edge, high_edge = (y0, y1) if horizontal else (x0, x1)
            index = bisect.bisect_right(centres, low_edge - reach)
            if index < len(centres) and centres[index] < high_edge + reach:
                on_track.append(f"{owner} on {layer_name} at ({x0 / dbu:.3f} {y0 / dbu:.3f}) to ({x1 / dbu:.3f} {y1 / dbu:.3f})")
    for layer_name in RESERVED_LAYERS:
        print(f"      {counted[layer_name]} shapes of the abstract on {layer_name}")
    report(failures, "nothing of the abstract on a reserved track", on_track)
    # a blockage of nine tenths of the die or more counts as one over the whole layer
    whole = [f"{name} at ({x0 / dbu:.3f} {y0 / dbu:.3f}) to ({x1 / dbu:.3f} {y1 / dbu:.3f})"
             for name, x0, y0, x1, y1, owner in shapes
             if owner == "obstruction" and name in RESERVED_LAYERS and (x1 - x0) * (y1 - y0) >= 0.9 * width * height]
    report(failures, "no whole-layer obstruction on M6 or M7", whole)

    print(f"{len(pins)} pins, {len(master.getObstructions())} obstructions in {args.lef}")
    return failures


def read_figures(path):
    figures = {}
    with open(path) as table:
        header = table.readline().split("\t")
        if header[0] != "port":
            sys.exit(f"VIEWS FAIL: {path} is no port table")
        for line in table:
            port, direction, *values = line.rstrip("\n").split("\t")
            figures[port] = (direction, values)
    if not figures:
        sys.exit(f"VIEWS FAIL: {path} holds no port")
    return figures


def check_timing(args):
    block = read_figures(args.block)
    view = read_figures(args.stand_in)
    label = f"{args.mode} {args.corner}"
    failures = []
    report(failures, f"{label}: the same ports in both", sorted(set(block) ^ set(view)))
    excluded = set(args.exclude)
    apart = []
    compared = 0
    pathless = 0
    worst = 0.0
    for port in sorted(set(block) & set(view)):
        if port in excluded:
            continue
        for side, column in (("max", 0), ("min", 1)):
            block_slack = block[port][1][column]
            view_slack, view_arc = view[port][1][column], view[port][1][column + 2]
            # no path on either side, as at a port that the mode holds constant
            if block_slack == view_slack == "none":
                pathless += 1
                continue
            if block_slack == "none" or view_slack == "none":
                apart.append(f"{port} {side}: block {block_slack}, view {view_slack}")
                continue
            if view_arc == "none":
                apart.append(f"{port} {side}: no path in the view for slack {view_slack}, slack {block_slack} in the block")
                continue
            compared += 1
            difference = abs(float(block_slack) - float(view_slack))
            allowed = max(0.5, 0.01 * abs(float(view_arc)))
            worst = max(worst, difference)
            if difference > allowed:
                apart.append(f"{port} {side}: slack {block_slack} in the block, {view_slack} from the view, "
                             f"arc {view_arc} ({difference:.2f} ps, {allowed:.2f} allowed)")
    print(f"      {compared} port slacks compared, largest difference {worst:.2f} ps, {pathless} without a path in both; "
          f"left out: {' '.join(sorted(excluded)) or 'none'}")
    report(failures, f"{label}: port slacks from the view within 0.5 ps or 1% of the view's arc", apart)
    return failures


def write_stand_in(args):
    ports = netlist_ports(args.netlist)
    if not ports:
        sys.exit(f"VIEWS FAIL: no ports in {args.netlist}")
    top = args.top
    buses = {}
    for name, direction in ports.items():
        base, _, bit = name.partition("[")
        entry = buses.setdefault(base, [direction, []])
        if bit:
            entry[1].append(int(bit.rstrip("]")))
    with open(args.output, "w") as out:
        out.write(f"module {top}_stand_in ({', '.join(buses)});\n")
        for base, (direction, bits) in buses.items():
            width = f"[{max(bits)}:{min(bits)}] " if bits else ""
            out.write(f"  {direction.lower()} {width}{base};\n")
        connections = ",\n    ".join(f".{base}({base})" for base in buses)
        out.write(f"  {top} u_block (\n    {connections});\n")
        out.write("endmodule\n")
    return []


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
abstract = commands.add_parser("abstract")
abstract.add_argument("--lef", required=True)
abstract.add_argument("--netlist", required=True)
abstract.add_argument("--def", dest="def_file", required=True)
timing = commands.add_parser("timing")
timing.add_argument("--mode", required=True)
timing.add_argument("--corner", required=True)
timing.add_argument("--block", required=True)
timing.add_argument("--stand-in", required=True)
timing.add_argument("--exclude", nargs="*", default=[])
stand_in = commands.add_parser("stand-in")
stand_in.add_argument("--netlist", required=True)
stand_in.add_argument("--top", required=True)
stand_in.add_argument("--output", required=True)
args = parser.parse_args()

failed = {"abstract": check_abstract, "timing": check_timing, "stand-in": write_stand_in}[args.command](args)
if args.command != "stand-in":
    print("VIEWS FAIL" if failed else "VIEWS PASS")
# openroad's Python takes sys.exit(0) for an error, so a pass simply ends
if failed:
    sys.exit(1)
