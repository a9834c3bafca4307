import argparse
import glob
import itertools
import os
import re
import sys

CHAINS = 16
SCAN_CELL = re.compile(r"SDFH")
CONE_CELLS = 32
CONE_SOURCES = 10
FORCED_HIGH = ("test_se", "test_mode")   # held at 1 while the chains shift

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def plain(name):
    return name.lstrip("\\").replace("\\", "")


# LIBERTY
# Only pin directions, output functions and whether a cell stores state are
# read, and only for the cells that the netlist uses.
def read_liberty(paths, wanted):
    cells = {}
    cell_start = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', re.M)
    pin_start = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)', re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in cell_start.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            stateful = re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell",
                                 body, re.M) is not None
            pins = {}
            functions = {}
            pin_marks = [(match.start(), match.group(1)) for match in pin_start.finditer(body)]
            for pin_index, (pin_at, pin) in enumerate(pin_marks):
                pin_end = pin_marks[pin_index + 1][0] if pin_index + 1 < len(pin_marks) else len(body)
                pin_body = body[pin_at:pin_end]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "input"
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function and pins[pin] == "output":
                    functions[pin] = compile_function(function.group(1))
            cells[name] = {"pins": pins, "functions": functions, "stateful": stateful}
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"value['\1']", expression)
    return eval(f"lambda value: ({expression}) & 1")


# NETLIST
# The flat netlist that OpenROAD writes: one module, named connections,
# escaped names for hierarchical instances and nets.
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    aliases = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if words[0] == "assign":
            match = re.match(rf"assign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER}|1'b[01])$", statement)
            if match is None:
                raise SystemExit(f"FAIL netlist: cannot read '{statement[:80]}'")
            aliases[match.group(1)] = match.group(2)
            continue
        match = re.match(rf"(\S+)\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
        if match is None:
            raise SystemExit(f"FAIL netlist: cannot read '{statement[:80]}'")
        cell, name, body = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)", body, re.S):
            if net and not net.startswith("{"):
                connections[pin] = net
        instances[name] = (cell, connections)
    return ports, aliases, instances


class Design:
    def __init__(self, ports, aliases, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.alias = {}
        for target, source in aliases.items():
            self.alias[target] = source
        self.shorted = {}
        for name, (cell, connections) in instances.items():
            pins = cells.get(cell, {}).get("pins", {})
            for pin, net in connections.items():
                if pins.get(pin) == "output":
                    net = self.resolve(net)
                    if net in self.driver or self.ports.get(net) == "input":
                        self.shorted.setdefault(net, [self.driver.get(net, (net, "port"))]).append((name, pin))
                    self.driver[net] = (name, pin)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 8:
            net = self.alias[net]
            seen += 1
        return net

    def net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.resolve(net)

    # A source is a port, a stored value or a net the cone cannot see through.
    def source_kind(self, net):
        if net in ("1'b0", "1'b1"):
            return "constant"
        if net in self.driver:
            instance, pin = self.driver[net]
            cell = self.cells.get(self.instances[instance][0])
            if cell is None:
                return "macro"
            if cell["stateful"]:
                return "flop"
            if pin in cell["functions"]:
                return None
            return "other"
        if self.ports.get(net) == "input":
            return "port"
        return "undriven"

    def cone(self, net):
        cells = []
        sources = []
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            kind = self.source_kind(current)
            if kind is not None:
                sources.append((current, kind))
                continue
            instance, _ = self.driver[current]
            cells.append(instance)
            if len(cells) > CONE_CELLS:
                return None, None
            for pin, input_net in self.instances[instance][1].items():
                if self.cells[self.instances[instance][0]]["pins"].get(pin) != "output":
                    stack.append(self.resolve(input_net))
        return cells, sources

    def evaluate(self, net, values):
        if net in values:
            return values[net]
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        instance, pin = self.driver[net]
        cell, connections = self.instances[instance]
        inputs = {input_pin: self.evaluate(self.resolve(input_net), values)
                  for input_pin, input_net in connections.items()
                  if self.cells[cell]["pins"].get(input_pin) != "output"}
        values[net] = self.cells[cell]["functions"][pin](inputs)
        return values[net]

    # The one source that the net follows while the chains shift, with the
    # inversion between them, or a reason why there is none.
    def follows(self, net):
        if net is None:
            return None, None, "the pin is not connected"
        cells, sources = self.cone(net)
        if cells is None:
            return None, None, f"more than {CONE_CELLS} cells lie on the scan path"
        free = [source for source, kind in sources if source not in FORCED_HIGH and kind != "constant"]
        if len(free) > CONE_SOURCES:
            return None, None, f"the scan path depends on {len(free)} signals"
        fixed = {source: 1 for source in FORCED_HIGH}
        candidates = {source: set() for source in free}
        for bits in itertools.product((0, 1), repeat=len(free)):
            values = dict(fixed)
            values.update(zip(free, bits))
            result = self.evaluate(net, values)
            for source, bit in zip(free, bits):
                candidates[source].add(result ^ bit)
        followed = [source for source in free if len(candidates[source]) == 1]
        if len(followed) != 1:
            names = ", ".join(plain(source) for source in free) or "no signal"
            return None, None, f"the scan path does not follow one signal (it depends on {names})"
        source = followed[0]
        return source, candidates[source].pop(), None

    def clock_domain(self, net):
        for _ in range(64):
            if net == "clk_shift":
                return "shift"
            if net not in self.driver:
                return None
            instance, _ = self.driver[net]
            match = re.match(r"\\?u_occ_(tx|trn|fab)\.u_mux\.", instance)
            if match:
                return match.group(1)
            cell, connections = self.instances[instance]
            pins = self.cells.get(cell, {}).get("pins", {})
            if "CLK" in connections:
                net = self.resolve(connections["CLK"])
                continue
            inputs = [pin for pin in connections if pins.get(pin) == "input"]
            if len(inputs) != 1:
                return None
            net = self.resolve(connections[inputs[0]])
        return None


# STITCH REPORT
def read_stitch(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 6 and fields[0].isdigit() and fields[4] == "...":
                chains[int(fields[0])] = {"domain": fields[1], "flops": int(fields[2]),
                                          "first": plain(fields[3]), "last": plain(fields[5])}
    return chains


# TRACE
# Each chain is followed from its scan output back to its scan input, one
# storage element at a time. The scan input of a scan flop is SI, of the
# pulse-count segment's plain flops D.
def trace(design, index, owner):
    port = f"test_so[{index}]"
    chain = []
    parities = []
    net = design.resolve(port)
    while True:
        source, parity, reason = design.follows(net)
        if source is None:
            where = f"flop {plain(chain[-1])}" if chain else port
            fail(f"chain {index}: scan input of {where}: {reason}")
            return None, None
        parities.append(parity)
        if source == f"test_si[{index}]":
            break
        if design.source_kind(source) != "flop":
            where = f"flop {plain(chain[-1])}" if chain else port
            fail(f"chain {index}: scan input of {where} comes from {plain(source)}")
            return None, None
        instance, pin = design.driver[source]
        cell = design.instances[instance][0]
        if pin != "QN" or not (SCAN_CELL.match(cell) or cell.startswith("DFFHQN")):
            fail(f"chain {index}: {plain(instance)} ({cell}) is on the scan path")
            return None, None
        if instance in owner:
            fail(f"chain {index}: {plain(instance)} is reached twice (chain {owner[instance]}), the chain loops")
            return None, None
        owner[instance] = index
        chain.append(instance)
        scan_pin = "SI" if SCAN_CELL.match(cell) else "D"
        net = design.net(instance, scan_pin)
    chain.reverse()
    parities.reverse()
    return chain, parities


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--stitch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--names", required=True)
    arguments = parser.parse_args()

    if os.path.exists(arguments.include):
        os.remove(arguments.include)
    ports, aliases, instances = read_netlist(arguments.netlist)
    wanted = {cell for cell, _ in instances.values()}
    libraries = [path for pattern in arguments.liberty for path in sorted(glob.glob(pattern))]
    if not libraries:
        raise SystemExit("FAIL liberty: no library found")
    cells = read_liberty(libraries, wanted)
    missing = sorted(cell for cell in wanted if cell not in cells and not cell.startswith("fakeregfile"))
    if missing:
        raise SystemExit(f"FAIL liberty: no model of {', '.join(missing)}")
    design = Design(ports, aliases, instances, cells)
    stitch = read_stitch(arguments.stitch)
    if sorted(stitch) != list(range(CHAINS)):
        raise SystemExit(f"FAIL stitch report: {len(stitch)} chains read from {arguments.stitch}")

    # A net with two drivers, such as a port that the netlist also connects
    # to another cell's output under the port's own name
    for net, drivers in sorted(design.shorted.items())[:4]:
        names = " and ".join(f"{plain(instance)}.{pin} ({instances[instance][0]})" if instance in instances
                             else plain(instance) for instance, pin in drivers)
        port = [name for name in ports if design.resolve(name) == net]
        fail(f"{'port ' + port[0] if port else 'net ' + plain(net)} is driven by {names}")
    if len(design.shorted) > 4:
        fail(f"{len(design.shorted) - 4} more nets or ports have two drivers")

    # CHAINS
    owner = {}
    chains = []
    for index in range(CHAINS):
        chain, parities = trace(design, index, owner)
        chains.append((chain, parities))

    # COVERAGE, LENGTHS AND DOMAINS
    # Spare flops, with their clock and inputs tied, are on no chain.
    scan_flops = [name for name, (cell, _) in instances.items()
                  if SCAN_CELL.match(cell) and not plain(name).startswith("spare_")]
    unchained = [name for name in scan_flops if name not in owner]
    if unchained:
        fail(f"{len(unchained)} scan flops are on no chain, {plain(unchained[0])} first")
    expected_domain = {"clk_tx": "tx", "clk_trn": "trn", "clk_fab": "fab"}
    domains = []
    for index, (chain, _) in enumerate(chains):
        reference = stitch[index]
        domain = expected_domain.get(reference["domain"])
        domains.append(reference["domain"])
        if chain is None:
            continue
        scan = [name for name in chain if SCAN_CELL.match(instances[name][0])]
        head = chain[:len(chain) - len(scan)]
        if chain[len(head):] != scan:
            fail(f"chain {index}: plain flops lie between scan flops")
        if len(scan) != reference["flops"]:
            fail(f"chain {index}: {len(scan)} scan flops traced, {reference['flops']} stitched")
        elif plain(scan[0]) != reference["first"] or plain(scan[-1]) != reference["last"]:
            fail(f"chain {index}: ends {plain(scan[0])} ... {plain(scan[-1])}, "
                 f"stitched {reference['first']} ... {reference['last']}")
        if head and (index != CHAINS - 1 or not all("u_occ_config.segment" in name for name in head)):
            fail(f"chain {index}: plain flops {plain(head[0])} at its head")
        for name in chain:
            clock = design.clock_domain(design.net(name, "CLK"))
            allowed = (domain, "shift") if name in head else (domain,)
            if clock not in allowed:
                fail(f"chain {index}: {plain(name)} is clocked from {clock or 'an unknown source'}, "
                     f"not {reference['domain']}")
                break

    # CONTROLLER OUTPUTS
    controller_clocks = {}
    for domain in ("tx", "trn"):
        found = [name for name, (cell, _) in instances.items()
                 if plain(name).startswith(f"u_occ_{domain}.u_mux.") and cell.startswith("AO22")]
        if len(found) != 1:
            fail(f"no single clock mux of u_occ_{domain}")
        else:
            controller_clocks[domain] = found[0]

    # The simulation still runs on chains that trace but differ from the
    # stitch report, so that it can show its own faults as well.
    write_report(arguments.report, chains, domains, instances)
    if all(chain is not None for chain, _ in chains) and len(controller_clocks) == 2:
        write_include(arguments.include, arguments.names, chains, domains, controller_clocks)
    flops = sum(len(chain) for chain, _ in chains if chain)
    if failures:
        print(f"scan_chains FAIL: {len(failures)} faults, {flops} flops traced")
        sys.exit(1)
    print(f"scan_chains PASS: {CHAINS} chains, {flops} flops, {len(scan_flops)} scan flops all chained")


# Per position, the inversion from the chain's scan input to the flop's QN
# (load) and from its QN to the scan output (unload). Every flop inverts once.
def parities_of(parities):
    load = []
    running = 0
    for parity in parities[:-1]:
        running ^= parity ^ 1
        load.append(running)
    total = running ^ parities[-1]
    unload = [total ^ value for value in load]
    return load, unload, total


def write_report(path, chains, domains, instances):
    with open(path, "w") as handle:
        handle.write("chain domain   length parity  first ... last\n")
        for index, (chain, parities) in enumerate(chains):
            if chain is None:
                handle.write(f"{index:<5} {domains[index]:<8} broken\n")
                continue
            _, _, total = parities_of(parities)
            handle.write(f"{index:<5} {domains[index]:<8} {len(chain):6} {total:6}  "
                         f"{plain(chain[0])} ... {plain(chain[-1])}\n")
        handle.write("\nchain position load unload cell name\n")
        for index, (chain, parities) in enumerate(chains):
            if chain is None:
                continue
            load, unload, _ = parities_of(parities)
            for position, name in enumerate(chain):
                handle.write(f"{index} {position} {load[position]} {unload[position]} "
                             f"{instances[name][0]} {plain(name)}\n")


def bits_literal(width, bits):
    value = sum(bit << position for position, bit in enumerate(bits))
    return f"{width}'h{value:x}"


def write_include(path, names_path, chains, domains, controller_clocks):
    with open(names_path, "w") as handle:
        for chain, _ in chains:
            handle.write("".join(f"{plain(name)}\n" for name in chain))
    longest = max(len(chain) for chain, _ in chains)
    lines = ["// Generated by scripts/scan_chains.py from the netlist; do not edit.",
             f"localparam int MAX_LENGTH = {longest};",
             f'localparam string NAMES_FILE = "{names_path}";',
             "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(chain)) for chain, _ in chains) + "};",
             "localparam string DOMAIN [CHAINS] = '{" + ", ".join(f'"{domain}"' for domain in domains) + "};"]
    loads, unloads, totals = [], [], []
    for chain, parities in chains:
        load, unload, total = parities_of(parities)
        loads.append(bits_literal(longest, load))
        unloads.append(bits_literal(longest, unload))
        totals.append(str(total))
    lines.append("localparam bit [MAX_LENGTH-1:0] LOAD_PARITY [CHAINS] = '{" + ", ".join(loads) + "};")
    lines.append("localparam bit [MAX_LENGTH-1:0] UNLOAD_PARITY [CHAINS] = '{" + ", ".join(unloads) + "};")
    lines.append("localparam bit CHAIN_PARITY [CHAINS] = '{" + ", ".join(totals) + "};")
    lines.append("")
    lines.append("wire [MAX_LENGTH-1:0] state [CHAINS];")
    for index, (chain, _) in enumerate(chains):
        pad = [] if len(chain) == longest else [f"{longest - len(chain)}'b0"]
        terms = pad + [f"dut.{name} .QN" for name in reversed(chain)]
        lines.append(f"assign state[{index}] = {{" + ", ".join(terms) + "};")
    lines.append("")
    lines.append(f"wire tx_clock_out = dut.{controller_clocks['tx']} .Y;")
    lines.append(f"wire trn_clock_out = dut.{controller_clocks['trn']} .Y;")
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
