import fnmatch
import glob
import math
import re
import sys

import numpy
import odb

UTILIZATION = (0.53, 0.55)
ASPECT = (1.57, 1.63)
MARGIN_UM = (2.0, 2.2)
HALO_UM = 1.0
TOP_SIGNAL_LAYER = 7
CHAINS = 16
CHAIN_BALANCE = 0.10

# Spare islands: prefix, grid and the mix of each island (kind: master
# without its threshold-voltage suffix).
SPARE_PREFIX = "spare_"
SPARE_GRID = (6, 5)
SPARE_MIX = {
    "tielo": "TIELOx1", "tiehi": "TIEHIx1", "inv": "INVx1", "buf": "BUFx2", "nand2": "NAND2xp5",
    "nor2": "NOR2xp33", "aoi21": "AOI21xp5", "oai21": "OAI21xp5", "aoi22": "AOI22xp5", "ao22": "AO22x1",
    "ao21": "AO21x1", "xor2": "XOR2xp5", "dff": "SDFHx1",
}
SPARE_REACH_UM = 26.0

# Port edges, with the half of the south edge where one is planned.
PORT_EDGES = [
    ("clk_tx", "north"), ("clk_trn", "south west"), ("clk_shift", "north"),
    ("rst_tx_n", "north"), ("rst_trn_n", "south west"), ("test_*", "north"),
    ("clk_fab", "south east"), ("rst_fab_n", "south east"), ("ahb_*", "south east"),
    ("obs_*", "south west"),
    ("s_axis_*", "west"),
    ("m_axis_*", "east"),
]

failures = []


def report(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    if not passed:
        failures.append(item)


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise SystemExit(f"FAIL load: cannot read {path}")
    block = database.getChip().getBlock()
    return database, block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def is_tap(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAPCELL")


# UTILIZATION AND OUTLINE AT THE FLOORPLAN
def check_outline(block):
    core = block.getCoreArea()
    die = block.getDieArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_tap(master):
            continue
        used += um(block, master.getWidth()) * um(block, master.getHeight())
    utilization = used / core_area
    report("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
           f"{100 * utilization:.1f}% of the core at the floorplan, target 54%")
    aspect = core.dx() / core.dy()
    report("aspect", ASPECT[0] <= aspect <= ASPECT[1],
           f"core {um(block, core.dx()):.2f} x {um(block, core.dy()):.2f} um, {aspect:.3f}:1, target 1.6:1")
    margins = [um(block, value) for value in (core.xMin() - die.xMin(), core.yMin() - die.yMin(),
                                              die.xMax() - core.xMax(), die.yMax() - core.yMax())]
    report("margin", all(MARGIN_UM[0] <= value <= MARGIN_UM[1] for value in margins),
           "core to die " + " ".join(f"{value:.2f}" for value in margins) + " um")


# MACROS
def macros_of(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                  key=lambda inst: inst.getName())


def check_macros(block):
    core = block.getCoreArea()
    macros = macros_of(block)
    report("macro count", len(macros) == 12, f"{len(macros)} macros, 12 planned")

    tech = block.getDataBase().getTech()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    problems = []
    boxes = []
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is not fixed")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            problems.append(f"{name} leaves the core")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append(f"{name} is off the manufacturing grid")
        for other_name, other in boxes:
            if box.xMin() < other.xMax() and other.xMin() < box.xMax() and \
                    box.yMin() < other.yMax() and other.yMin() < box.yMax():
                problems.append(f"{name} overlaps {other_name}")
        boxes.append((name, box))
    report("macro legality", not problems, "; ".join(problems) or "fixed, inside the core, on the grid, no overlap")

    # Upright coefficient macros on the north edge; capture macros on the
    # south edge. Both keep their pin edge on the west.
    problems = []
    for inst in macros:
        master = inst.getMaster().getName()
        orient = inst.getOrient()
        box = inst.getBBox()
        if master == "fakeregfile_64x64":
            if orient != "R0":
                problems.append(f"{inst.getName()} is {orient}, planned R0")
            if core.yMax() - box.yMax() > 270:
                problems.append(f"{inst.getName()} is not on the north edge")
        else:
            if orient not in ("R0", "MX"):
                problems.append(f"{inst.getName()} is {orient}, pins must face west")
            if box.yMin() - core.yMin() > 270:
                problems.append(f"{inst.getName()} is not on the south edge")
    report("macro orientation", not problems, "; ".join(problems) or "coefficient R0 on the north edge, capture pins west on the south edge")

    # No row within the halo, and a soft channel in front of each pin edge.
    halo = round(HALO_UM * block.getDbUnitsPerMicron())
    problems = []
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for inst in macros:
        box = inst.getBBox()
        for row in block.getRows():
            row_box = row.getBBox()
            if row_box.xMin() < box.xMax() + halo and box.xMin() - halo < row_box.xMax() and \
                    row_box.yMin() < box.yMax() + halo and box.yMin() - halo < row_box.yMax():
                problems.append(f"row {row.getName()} inside the halo of {inst.getName()}")
                break
        if not any(channel.xMax() <= box.xMin() and channel.xMax() >= box.xMin() - 2 * halo and
                   channel.yMin() < box.yMax() and box.yMin() < channel.yMax() for channel in soft):
            problems.append(f"no channel in front of {inst.getName()}")
    report("macro halos", not problems, "; ".join(problems[:6]) or f"rows {HALO_UM} um clear and a soft channel at every pin edge")


# PINS
def pin_edge(block, bterm):
    die = block.getDieArea()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None, None
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    edge = min(distances, key=distances.get)
    half = "west" if x < (die.xMin() + die.xMax()) / 2 else "east"
    return edge, half


def check_pins(block):
    problems = []
    layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        planned = next((edge for pattern, edge in PORT_EDGES if fnmatch.fnmatchcase(name, pattern)), None)
        edge, half = pin_edge(block, bterm)
        if planned is None:
            problems.append(f"{name} has no planned edge")
            continue
        if edge is None:
            problems.append(f"{name} is not placed")
            continue
        side = planned.split()
        if edge != side[0] or (len(side) > 1 and half != side[1]):
            problems.append(f"{name} on the {edge} edge ({half} half), planned {planned}")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layers.add(box.getTechLayer().getName())
    report("pin sides", not problems, "; ".join(problems[:8]) or "every port on its planned edge")
    high = [layer for layer in layers if int(re.sub(r"\D", "", layer) or 0) > TOP_SIGNAL_LAYER]
    report("pin layers", not high, f"signal pins on {', '.join(sorted(layers))}")


# ROUTING LAYERS IN THE FLOW SETTINGS
def check_routing_settings(block, scripts):
    settings = []
    for path in scripts:
        with open(path) as source:
            for line in source:
                match = re.match(r"\s*set_routing_layers\s+(.*)", line)
                if match:
                    settings.append((path, match.group(1).strip()))
    if not settings:
        report("routing layers", False, "no set_routing_layers in the flow scripts")
        return
    problems = []
    for path, arguments in settings:
        for kind, low, high in re.findall(r"-(signal|clock)\s+M(\d)-M(\d)", arguments):
            if int(high) > TOP_SIGNAL_LAYER:
                problems.append(f"{path}: {kind} up to M{high}")
    wires_above = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            layer = shape.getTechLayer()
            if layer and int(re.sub(r"\D", "", layer.getName()) or 0) > TOP_SIGNAL_LAYER:
                wires_above.append(net.getName())
                break
    problems += [f"signal wire above M7 on {name}" for name in wires_above[:5]]
    report("routing layers", not problems,
           "; ".join(problems) or "signals and clocks on M7 and below: " + "; ".join(arguments for _, arguments in settings))


# SCAN CHAINS
# A chain is followed from its scan-in port, through repeaters only, from
# each scan flop's QN to the next SI.
def next_scan_inputs(net):
    found = []
    nets = [net]
    seen = set()
    while nets:
        current = nets.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif re.match(r"(BUF|INV|HB)", master):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        nets.append(output.getNet())
    return found


def is_spare(inst):
    return inst.getName().startswith(SPARE_PREFIX)


def check_chains(block):
    scan_flops = [inst for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH") and not is_spare(inst)]
    lengths = []
    segment = [inst for inst in block.getInsts()
               if re.fullmatch(r"u_occ_config\.segment\\?\[0\\?\]_reg", inst.getName())]
    for index in range(CHAINS):
        port = block.findBTerm(f"test_si[{index}]")
        net = port.getNet() if port else None
        # The clk_fab chain goes on from the pulse-count segment, which
        # test_si[15] feeds through its own logic.
        if index == CHAINS - 1 and segment:
            net = segment[0].findITerm("QN").getNet()
        length = 0
        seen = set()
        while net is not None:
            following = [inst for inst in next_scan_inputs(net) if inst.getName() not in seen]
            if len(following) != 1:
                break
            seen.add(following[0].getName())
            length += 1
            net = following[0].findITerm("QN").getNet()
        lengths.append(length)
    if not any(lengths):
        report("scan chains", False, f"{len(scan_flops)} scan flops, chains not stitched yet ({CHAINS} planned)")
        return
    problems = []
    if sum(1 for length in lengths if length) != CHAINS:
        problems.append(f"{sum(1 for length in lengths if length)} chains found, {CHAINS} planned")
    if sum(lengths) != len(scan_flops):
        problems.append(f"{sum(lengths)} of {len(scan_flops)} scan flops on a chain")
    for group, members in (("clk_tx", lengths[0:5]), ("clk_trn", lengths[5:15])):
        if members and min(members) and max(members) > (1 + CHAIN_BALANCE) * min(members):
            problems.append(f"{group} chains {min(members)} to {max(members)} flops, over 10% apart")
    report("scan chains", not problems, "; ".join(problems) or "lengths " + " ".join(map(str, lengths)))


# SPARE ISLANDS
# Count and mix, grid and reach, ties, and placement clear of halos and
# blockages, on the placed database, so that repair after the spares were
# laid down is judged too.
def check_spares(block):
    dbu = block.getDbUnitsPerMicron()
    islands = {}
    for inst in block.getInsts():
        if not is_spare(inst):
            continue
        match = re.fullmatch(re.escape(SPARE_PREFIX) + r"(r(\d+)c(\d+))_(\w+)", inst.getName())
        if not match:
            islands.setdefault("unnamed", {})[inst.getName()] = inst
            continue
        islands.setdefault(match.group(1), {})[match.group(4)] = inst

    columns, rows = SPARE_GRID
    planned = {f"r{r}c{c}" for r in range(rows) for c in range(columns)}
    problems = []
    if set(islands) != planned:
        missing = sorted(planned - set(islands))
        extra = sorted(set(islands) - planned)
        problems += [f"island {name} missing" for name in missing[:4]]
        problems += [f"{name} is not a planned island" for name in extra[:4]]
    for name, cells in sorted(islands.items()):
        kinds = {kind: re.sub(r"_ASAP7_75t_\w+$", "", inst.getMaster().getName()) for kind, inst in cells.items()}
        if kinds != SPARE_MIX:
            wrong = sorted(set(SPARE_MIX.items()) ^ set(kinds.items()))
            problems.append(f"{name}: mix differs in {', '.join(kind for kind, _ in wrong[:4])}")
    count = sum(len(cells) for cells in islands.values())
    report("spare count", not problems,
           "; ".join(problems[:6]) or f"{len(islands)} islands ({columns} by {rows}), {count} cells, "
           f"{len(SPARE_MIX)} of each island's kinds")

    # Placement: fixed, untouchable, in a row, clear of macro halos and of
    # every blockage.
    halo = round(HALO_UM * dbu)
    macros = [inst.getBBox() for inst in macros_of(block)]
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    problems = []
    for cells in islands.values():
        for inst in cells.values():
            box = inst.getBBox()
            if inst.getPlacementStatus() != "FIRM" or not inst.isDoNotTouch():
                problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}"
                                f"{'' if inst.isDoNotTouch() else ', not do-not-touch'}")
            for macro in macros:
                if box.xMin() < macro.xMax() + halo and macro.xMin() - halo < box.xMax() and \
                        box.yMin() < macro.yMax() + halo and macro.yMin() - halo < box.yMax():
                    problems.append(f"{inst.getName()} inside a macro halo")
            for blockage in blockages:
                if box.xMin() < blockage.xMax() and blockage.xMin() < box.xMax() and \
                        box.yMin() < blockage.yMax() and blockage.yMin() < box.yMax():
                    problems.append(f"{inst.getName()} on a placement blockage")
    report("spare placement", not problems,
           "; ".join(problems[:6]) or f"fixed and do-not-touch, {HALO_UM} um clear of every macro, off every blockage")

    # Ties: every input on a tie net of its own island, every output open,
    # each tie net loaded by its island's spares alone.
    problems = []
    for name, cells in sorted(islands.items()):
        tie_nets = {}
        for kind in ("tielo", "tiehi"):
            inst = cells.get(kind)
            net = next((iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()), None) if inst else None
            if net is None:
                problems.append(f"{name}: no {kind} net")
                continue
            tie_nets[net.getName()] = net
            outside = [iterm.getInst().getName() for iterm in net.getITerms()
                       if not iterm.getInst().getName().startswith(f"{SPARE_PREFIX}{name}_")]
            if outside or net.getBTerms():
                problems.append(f"{name}: {kind} net also reaches {(outside or ['a port'])[0]}")
            if not net.isDoNotTouch():
                problems.append(f"{name}: {kind} net is not do-not-touch")
        for kind, inst in cells.items():
            if kind in ("tielo", "tiehi"):
                continue
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pin = iterm.getMTerm().getName()
                if iterm.isOutputSignal():
                    if net is not None:
                        problems.append(f"{inst.getName()}/{pin} drives {net.getName()}")
                elif net is None or net.getName() not in tie_nets:
                    problems.append(f"{inst.getName()}/{pin} is {'open' if net is None else 'on ' + net.getName()}")
    report("spare ties", not problems,
           "; ".join(problems[:6]) or "every input on its island's tie cells, every output open")

    # Reach: the largest distance from a row site (sampled every 1 um) to the
    # nearest spare of each kind, and each island's offset from its grid point.
    core = block.getCoreArea()
    pitch = (core.dx() / columns, core.dy() / rows)
    offsets = []
    for name, cells in islands.items():
        match = re.fullmatch(r"r(\d+)c(\d+)", name)
        if not match or not cells:
            continue
        boxes = [inst.getBBox() for inst in cells.values()]
        cx = (min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2
        cy = (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2
        gx = core.xMin() + (int(match.group(2)) + 0.5) * pitch[0]
        gy = core.yMin() + (int(match.group(1)) + 0.5) * pitch[1]
        offsets.append(math.hypot(cx - gx, cy - gy) / dbu)
    points = []
    for row in block.getRows():
        box = row.getBBox()
        y = (box.yMin() + box.yMax()) / 2
        x = box.xMin()
        while x <= box.xMax():
            points.append((x, y))
            x += dbu
    sites = numpy.array(points, dtype=float)
    reach = {}
    for kind in SPARE_MIX:
        centres = []
        for cells in islands.values():
            inst = cells.get(kind)
            if inst is not None:
                box = inst.getBBox()
                centres.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
        if not centres:
            reach[kind] = (math.inf, math.inf)
            continue
        dx = numpy.abs(sites[:, 0:1] - numpy.array([c[0] for c in centres])[None, :])
        dy = numpy.abs(sites[:, 1:2] - numpy.array([c[1] for c in centres])[None, :])
        worst_e = float(numpy.hypot(dx, dy).min(axis=1).max())
        worst_m = float((dx + dy).min(axis=1).max())
        reach[kind] = (worst_e / dbu, worst_m / dbu)
    far = max(value[0] for value in reach.values()) if reach else math.inf
    report("spare pitch", far <= SPARE_REACH_UM,
           f"grid {pitch[0] / dbu:.2f} x {pitch[1] / dbu:.2f} um, islands up to "
           f"{max(offsets, default=math.inf):.2f} um from their grid points; largest distance from a row site to a "
           f"spare {far:.1f} um (limit {SPARE_REACH_UM}), Manhattan {max(v[1] for v in reach.values()):.1f} um")
    for kind, (euclid, manhattan) in reach.items():
        print(f"  reach {kind:6s} {euclid:6.1f} um, Manhattan {manhattan:6.1f} um")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("FAIL usage: check_floorplan.py FLOORPLAN_ODB PLACED_ODB")
    _, floorplan = load(sys.argv[1])
    check_outline(floorplan)
    _, placed = load(sys.argv[2])
    check_macros(placed)
    check_pins(placed)
    check_routing_settings(placed, sorted(glob.glob("flow/*.tcl")))
    check_chains(placed)
    check_spares(placed)
    if failures:
        print(f"{len(failures)} failed: {', '.join(failures)}")
        sys.exit(1)
    print("all floorplan and scan targets met")


main()
