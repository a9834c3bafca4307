import argparse
import os
import re
import sys

TOP = "midge_dpd"
TOP_SIGNAL_LAYER = 7
OBSTRUCTED_LAYERS = [f"M{index}" for index in range(1, TOP_SIGNAL_LAYER + 1)]
# Coordinates agree to a database unit of the kit, 1 nm.
TOLERANCE_UM = 0.001

failures = []


def report(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    if not passed:
        failures.append(item)


def readable(item, path):
    if not os.path.exists(path):
        report(item, False, f"{path} is missing")
        return False
    if os.path.getsize(path) == 0:
        report(item, False, f"{path} is empty")
        return False
    return True


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


# NETLIST PORTS
def netlist_ports(path):
    ports = {}
    inside = False
    with open(path) as source:
        for line in source:
            if re.match(rf"\s*module\s+{TOP}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
                continue
            high, low = int(high), int(low)
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def count_cells(path, pattern):
    expression = re.compile(rf"^\s*{pattern}\w*\s+\S+\s*\(")
    with open(path) as source:
        return sum(1 for line in source if expression.match(line))


# ABSTRACT LEF
def read_lef(path):
    macro = {"size": None, "class": None, "pins": {}, "obstructions": {}}
    pin = None
    in_macro = in_obs = in_port = False
    layer = None
    with open(path) as source:
        for raw in source:
            line = raw.strip()
            words = line.rstrip(";").split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == TOP
                continue
            if not in_macro:
                continue
            if words[0] == "CLASS" and pin is None and not in_obs:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obs:
                    macro["obstructions"].setdefault(layer, []).append(box)
                elif pin is not None and in_port:
                    pin["shapes"].append((layer, box))
            elif words[0] == "END":
                if len(words) == 1 and in_port:
                    in_port = False
                elif len(words) == 1 and in_obs:
                    in_obs = False
                elif pin is not None and len(words) > 1 and words[1] == pin["name"]:
                    pin = None
                elif len(words) > 1 and words[1] == TOP:
                    break
    return macro


# FLOORPLAN PINS FROM THE DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    units = 1000.0
    die = None
    pins = {}
    current = None
    in_pins = False
    with open(path) as source:
        for line in source:
            if not in_pins:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    die = tuple(int(value) / units for value in match.groups())
                if re.match(r"\s*PINS\s+\d+", line):
                    in_pins = True
                continue
            if re.match(r"\s*END PINS", line):
                break
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = {"layers": [], "placed": None, "use": "SIGNAL"}
                pins[match.group(1)] = current
            if current is None:
                continue
            match = re.search(r"\+\s+USE\s+(\w+)", line)
            if match:
                current["use"] = match.group(1)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
                current["layers"].append((layer, int(x1), int(y1), int(x2), int(y2)))
            match = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
            if match:
                current["placed"] = (int(match.group(1)), int(match.group(2)), match.group(3))
    boxes = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["placed"] is None:
            continue
        x, y, orientation = pin["placed"]
        turn = ORIENTATIONS[orientation]
        shapes = []
        for layer, x1, y1, x2, y2 in pin["layers"]:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            shapes.append((layer, tuple(value / units for value in
                                        (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))))
        boxes[name] = shapes
    return die, boxes


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= TOLERANCE_UM else None


def check_lef(lef_path, netlist, die, planned):
    macro = read_lef(lef_path)
    if macro["size"] is None:
        report("lef", False, f"{lef_path} has no MACRO {TOP} with a SIZE")
        return None
    width, height = macro["size"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    report("lef size", abs(width - die_width) <= TOLERANCE_UM and abs(height - die_height) <= TOLERANCE_UM,
           f"{width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")
    report("lef class", macro["class"] == "BLOCK", f"CLASS {macro['class']}")

    # Pins against the netlist and the floorplan
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(netlist) - set(signals))
    extra = sorted(set(signals) - set(netlist))
    report("lef pins", not missing and not extra,
           f"{len(signals)} signal pins, {len(netlist)} netlist ports"
           + (f"; missing {', '.join(missing[:8])}" if missing else "")
           + (f"; not in the netlist {', '.join(extra[:8])}" if extra else ""))
    wrong_direction = [name for name, pin in signals.items()
                       if name in netlist and (pin["direction"] or "").lower() != netlist[name]]
    report("lef directions", not wrong_direction,
           "; ".join(f"{name} {signals[name]['direction']}, netlist {netlist[name]}" for name in wrong_direction[:8])
           or "as in the netlist")
    misplaced = []
    layers = set()
    for name, pin in sorted(signals.items()):
        if not pin["shapes"]:
            misplaced.append(f"{name} has no shape")
            continue
        for layer, _ in pin["shapes"]:
            layers.add(layer)
        edge = edge_of(pin["shapes"][0][1], width, height)
        if name not in planned:
            misplaced.append(f"{name} is not a pin of the floorplan")
            continue
        layer, box = planned[name][0]
        floorplan_edge = edge_of(box, die_width, die_height)
        if edge != floorplan_edge:
            misplaced.append(f"{name} on the {edge or 'inner'} edge, the floorplan puts it on the {floorplan_edge} edge")
        elif pin["shapes"][0][0] != layer or any(abs(a - b) > TOLERANCE_UM for a, b in zip(pin["shapes"][0][1], box)):
            misplaced.append(f"{name} at {pin['shapes'][0][0]} {pin['shapes'][0][1]}, the floorplan has {layer} {box}")
    report("lef pin edges", not misplaced, "; ".join(misplaced[:8]) or "every pin where the floorplan puts it")
    high = sorted(layer for layer in layers if (layer_number(layer) or 99) > TOP_SIGNAL_LAYER)
    report("lef pin layers", not high, f"signal pins on {', '.join(sorted(layers))}")

    # Supplies
    for use, name in (("POWER", "VDD"), ("GROUND", "VSS")):
        pins = [pin for pin in macro["pins"].values() if pin["use"] == use]
        shapes = sum(len(pin["shapes"]) for pin in pins)
        pin_layers = sorted({layer for pin in pins for layer, _ in pin["shapes"]})
        report(f"lef {name.lower()}", bool(pins) and shapes > 0,
               f"{', '.join(pin['name'] for pin in pins) or 'no pin'} with USE {use}, {shapes} shapes on "
               f"{', '.join(pin_layers) or 'no layer'}")

    # Obstructions over the routing layers the block uses
    unblocked = []
    for layer in OBSTRUCTED_LAYERS:
        boxes = macro["obstructions"].get(layer, [])
        if not boxes:
            unblocked.append(f"{layer} has no obstruction")
    above = sorted(layer for layer in macro["obstructions"] if (layer_number(layer) or 0) > TOP_SIGNAL_LAYER)
    if above:
        unblocked.append(f"obstructions on {', '.join(above)}, which the top routes over")
    report("lef obstructions", not unblocked, "; ".join(unblocked) or f"{OBSTRUCTED_LAYERS[0]} to {OBSTRUCTED_LAYERS[-1]}")
    return macro["size"]


# GDS
def check_gds(path, size):
    import klayout.db

    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        report("gds", False, f"KLayout can't read {path}: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    report("gds top cell", tops == [TOP], f"top cells {', '.join(tops) or 'none'}")
    cell = layout.cell(TOP)
    if cell is None:
        return
    box = cell.dbbox()
    if size is None:
        report("gds size", False, "no LEF size to compare with")
    else:
        width, height = size
        inside = box.left >= -TOLERANCE_UM and box.bottom >= -TOLERANCE_UM \
            and box.right <= width + TOLERANCE_UM and box.top <= height + TOLERANCE_UM
        close = abs(box.width() - width) <= TOLERANCE_UM and abs(box.height() - height) <= TOLERANCE_UM
        report("gds size", inside and close,
               f"{box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
               f"LEF {width:.3f} x {height:.3f} um")
    abstracts = []
    for name in sorted(cell.name for cell in layout.each_cell()):
        if name.startswith("fakeregfile_"):
            instances = sum(1 for instance in cell.each_inst() if instance.cell.name == name)
            empty = layout.cell(name).is_empty()
            abstracts.append(f"{name} x{instances}{' (empty)' if empty else ''}")
    report("gds register files", bool(abstracts), ", ".join(abstracts) or "no register file cell")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--def", dest="def_path", required=True)
    arguments = parser.parse_args()

    netlist_path = os.path.join(arguments.views, f"{TOP}.v")
    lef_path = os.path.join(arguments.views, f"{TOP}.lef")
    gds_path = os.path.join(arguments.views, f"{TOP}.gds")

    netlist = {}
    if readable("netlist", netlist_path):
        netlist = netlist_ports(netlist_path)
        scan = count_cells(netlist_path, "SDFH")
        report("netlist", bool(netlist) and scan > 0, f"{len(netlist)} ports, {scan} scan flops")

    size = None
    if readable("def", arguments.def_path) and readable("lef", lef_path):
        die, planned = read_def_pins(arguments.def_path)
        if die is None or not planned:
            report("def", False, f"no DIEAREA or PINS in {arguments.def_path}")
        else:
            size = check_lef(lef_path, netlist, die, planned)

    if readable("gds", gds_path):
        check_gds(gds_path, size)

    if failures:
        print(f"{len(failures)} failed: {', '.join(failures)}")
        sys.exit(1)
    print("LEF, GDS and netlist agree")


if __name__ == "__main__":
    main()
