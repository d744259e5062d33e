#!/usr/bin/env python3
"""Scan chains of a stitched netlist against the layout flow's chain report."""
import argparse
import math
import re
import sys

PERIOD_NS = 40
FALLING_NS = 20

STATEMENT = re.compile(r"(\\\S+\s|[^;\\])*;", re.S)
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*;\s*$", re.S)
DECLARATION = re.compile(r"\s*(wire|input|output|inout)\b[^;]*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate)")
LATCH_CELLS = re.compile(r"sg13g2_dl[hl]")
AND_CELLS = re.compile(r"sg13g2_and2")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule\b", text, re.S)
        if not body or len(re.findall(r"\bendmodule\b", text)) != 1:
            raise ValueError(f"{path}: not a flat netlist of one module")
        self.cells = {}
        self.driver = {}
        self.loads = {}
        rest = STATEMENT.sub("", body.group(1)).strip()
        if rest:
            raise ValueError(f"{path}: text outside any statement: {rest[:60]!r}")
        for match in STATEMENT.finditer(body.group(1)):
            statement = match.group(0)
            if DECLARATION.match(statement):
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ValueError(f"{path}: statement not read: {statement.strip()[:80]!r}")
            cell, name, connections = instance.groups()
            name = name[1:].strip() if name.startswith("\\") else name
            pins = {pin: self.net_name(net) for pin, net in PIN.findall(connections)}
            if PIN.sub("", connections).strip(", \n"):
                raise ValueError(f"{path}: pins of {name} not read")
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def net_name(net):
        net = net.strip()
        return net[1:] if net.startswith("\\") else net

    def cell(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    def scan_flops(self):
        return [name for name, (cell, _) in self.cells.items() if cell.startswith("sg13g2_sdf")]


def read_report(path):
    chains = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            header = re.match(r"chain (\d+) \S+ \S+ length (\d+) falling (\d+)\s*$", line)
            if header:
                current = int(header.group(1))
                chains[current] = {"length": int(header.group(2)),
                                   "falling": int(header.group(3)),
                                   "flops": []}
            elif line.startswith("  ") and line.strip() and current is not None:
                # brackets are escaped as OpenROAD names them
                chains[current]["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))
            elif line.strip():
                raise ValueError(f"{path}:{number}: line not read: {line.rstrip()!r}")
    return chains


# Net behind buffers and delay cells
def source_net(netlist, net):
    while net in netlist.driver and PASS_CELLS.match(netlist.cell(netlist.driver[net][0])):
        net = netlist.pin(netlist.driver[net][0], "A")
    return net


# Scan path from a net to the next scan input or scan output pad, through
# buffers, delay cells, inverters, lockup latches and an AND gate whose other
# input is test_mode.
def next_element(netlist, net):
    test_mode = netlist.pin("pad_test_mode", "p2c")
    found = []
    visited = set()
    pending = [(net, False, [])]
    while pending:
        net, inverted, latches = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cell(name)
            if cell.startswith("sg13g2_sdf") and pin == "SCD":
                found.append((name, inverted, latches))
            elif cell.startswith("sg13g2_IOPadOut") and pin == "c2p":
                found.append((name, inverted, latches))
            elif PASS_CELLS.match(cell) and pin == "A":
                pending.append((netlist.pin(name, "X"), inverted, latches))
            elif cell.startswith("sg13g2_inv") and pin == "A":
                pending.append((netlist.pin(name, "Y"), not inverted, latches))
            elif LATCH_CELLS.match(cell) and pin == "D":
                pending.append((netlist.pin(name, "Q"), inverted, latches + [name]))
            elif AND_CELLS.match(cell) and pin in ("A", "B") \
                    and source_net(netlist, netlist.pin(name, "B" if pin == "A" else "A")) == test_mode:
                pending.append((netlist.pin(name, "X"), inverted, latches))
    return found


def trace_chain(netlist, index):
    start = f"pad_scan_in{index}"
    end = f"pad_scan_out{index}"
    if start not in netlist.cells or end not in netlist.cells:
        raise ValueError(f"chain {index}: no pad {start} or {end}")
    flops = []
    latches = []
    net = netlist.pin(start, "p2c")
    while True:
        found = next_element(netlist, net)
        if len(found) != 1:
            where = flops[-1] if flops else start
            names = ", ".join(name for name, _, _ in found) or "nothing"
            raise ValueError(f"chain {index}: after {where} the scan path reaches {names}")
        name, inverted, passed = found[0]
        if inverted:
            raise ValueError(f"chain {index}: the scan path into {name} is inverted")
        latches.append(passed)
        if name == end:
            return flops, latches
        if name in flops or len(flops) > len(netlist.cells):
            raise ValueError(f"chain {index}: loop at {name}")
        flops.append(name)
        net = netlist.pin(name, "Q")


# A test multiplexer's tree goes by the pad of its functional clock, which a
# copy made by the tree builder shares with its original.
def functional_clock(netlist, mux):
    net = netlist.pin(mux, "A0")
    for _ in range(100):
        if net not in netlist.driver:
            break
        name, _ = netlist.driver[net]
        cell = netlist.cell(name)
        if cell == "sg13g2_IOPadIn":
            return name
        if not (PASS_CELLS.match(cell) or cell.startswith("sg13g2_inv")):
            break
        net = netlist.pin(name, "A")
    return mux


# Clock edge and clock tree of a flop in shift mode. The clock is followed
# back to core_clk through buffers, inverters and clock gates, and through a
# test multiplexer on the input that test_mode selects, which puts the flop on
# that multiplexer's tree.
def clock_edge(netlist, flop, clock_pin="CLK"):
    test_mode = netlist.pin("pad_test_mode", "p2c")
    net = netlist.pin(flop, clock_pin)
    inverted = False
    tree = "core_clk"
    for _ in range(100):
        if net not in netlist.driver:
            raise ValueError(f"clock of {flop} has no driver at {net}")
        name, _ = netlist.driver[net]
        cell = netlist.cell(name)
        if cell == "sg13g2_IOPadIn":
            if name != "pad_core_clk":
                raise ValueError(f"clock of {flop} comes from {name}, not core_clk, in shift mode")
            return ("fall" if inverted else "rise"), tree
        if cell.startswith("sg13g2_inv"):
            inverted = not inverted
            net = netlist.pin(name, "A")
        elif PASS_CELLS.match(cell):
            net = netlist.pin(name, "A")
        elif cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            net = netlist.pin(name, "CLK")
        elif cell.startswith("sg13g2_mux2"):
            # Repair may put inverter pairs on the select, so inversions are counted.
            select = netlist.pin(name, "S")
            select_inverted = False
            while select in netlist.driver and (PASS_CELLS.match(netlist.cell(netlist.driver[select][0]))
                                                or netlist.cell(netlist.driver[select][0]).startswith("sg13g2_inv")):
                if netlist.cell(netlist.driver[select][0]).startswith("sg13g2_inv"):
                    select_inverted = not select_inverted
                select = netlist.pin(netlist.driver[select][0], "A")
            if select != test_mode or select_inverted:
                raise ValueError(f"clock of {flop} passes {name}, not selected by test_mode")
            if tree == "core_clk":
                tree = functional_clock(netlist, name)
            net = netlist.pin(name, "A1")
            if net is None:
                raise ValueError(f"clock of {flop} passes {name}, whose test input A1 is unconnected")
        else:
            raise ValueError(f"clock of {flop} passes {name} ({cell})")
    raise ValueError(f"clock of {flop} not traced to a pad")


# A bit applied input_ns after a rising edge is taken by each flop at its
# first active edge after the bit reached it, and the tester strobes
# scan_out strobe_ns after a rising edge.
def shift_cycles(edges, input_ns, strobe_ns):
    time = input_ns
    for edge in edges:
        offset = 0 if edge == "rise" else FALLING_NS
        time = PERIOD_NS * (math.floor((time - offset) / PERIOD_NS) + 1) + offset
    return math.ceil((time - strobe_ns) / PERIOD_NS)


def first_stage(flop):
    return re.search(r"\.stage1(\[\d+\])?\$", flop) is not None


# Shift order of one chain for the hand-off: registers numbered from
# scan_in, each with its edge and clock, and the lockup latches between them.
def chain_listing(netlist, index, flops, latches, clocks):
    def clock_name(tree):
        port = netlist.pin(tree, "pad") if tree in netlist.cells else None
        return port or tree

    edges = [edge for edge, _ in clocks]
    latch_count = sum(len(passed) for passed in latches)
    lines = [f"chain {index}: scan_in[{index}] to scan_out[{index}], {len(flops)} registers, "
             f"{edges.count('fall')} on the falling edge, {latch_count} lockup "
             f"latch{'' if latch_count == 1 else 'es'}"]
    width = max((len(flop) for flop in flops), default=8)
    lines.append(f"{'':6}  {'register':{width}}  edge  branch")
    for position, (flop, (edge, tree)) in enumerate(zip(flops, clocks), 1):
        lines += [f"{'':6}  lockup latch {latch}" for latch in latches[position - 1]]
        lines.append(f"{position:6}  {flop:{width}}  {edge:4}  {clock_name(tree)}")
    lines += [f"{'':6}  lockup latch {latch}" for latch in latches[len(flops)]]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--input-ns", type=int, default=5)
    parser.add_argument("--strobe-ns", type=int, default=28)
    parser.add_argument("--report-order", action="store_true",
                        help="cycles from the report's order, without tracing the netlist")
    parser.add_argument("--list", metavar="FILE",
                        help="write every chain in shift order, once all chains check out")
    args = parser.parse_args()
    if args.list and args.report_order:
        parser.error("--list needs the netlist trace")

    try:
        chains = read_report(args.report)
        netlist = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"chains: {error}")
    errors = []

    # every scan flop on exactly one chain, every flop a scan flop
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    scan = set(netlist.scan_flops())
    plain = [name for name, (cell, _) in netlist.cells.items() if cell.startswith("sg13g2_df")]
    if plain:
        errors.append(f"{len(plain)} flops without scan, first {plain[0]}")
    if len(listed) != len(set(listed)):
        errors.append("the report lists a flop twice")
    if set(listed) != scan:
        errors.append(f"{len(scan)} scan flops in the netlist, the report lists {len(set(listed))}, "
                      f"{len(scan - set(listed))} of them missing, {len(set(listed) - scan)} unknown")

    plusargs = []
    listing = []
    for index in range(args.chains):
        if index not in chains:
            errors.append(f"no chain {index} in the report")
            continue
        chain = chains[index]
        flops = chain["flops"]
        if len(flops) != chain["length"]:
            errors.append(f"chain {index} lists {len(flops)} flops, its header says {chain['length']}")
        latches = []
        if not args.report_order:
            try:
                traced, latches = trace_chain(netlist, index)
            except (ValueError, KeyError) as error:
                errors.append(str(error))
                continue
            if traced != flops:
                position = next((k for k, (a, b) in enumerate(zip(traced, flops)) if a != b),
                                min(len(traced), len(flops)))
                errors.append(f"chain {index}: the netlist has {len(traced)} flops, the report "
                              f"{len(flops)}, first difference at position {position}")
                continue
        try:
            clocks = [clock_edge(netlist, flop) for flop in flops]
        except (ValueError, KeyError) as error:
            errors.append(f"chain {index}: {error}")
            continue
        edges = [edge for edge, _ in clocks]
        falling = edges.count("fall")
        if falling != chain["falling"]:
            errors.append(f"chain {index} has {falling} falling-edge flops, its header says {chain['falling']}")

        # Falling-edge flops after a rising-edge flop would need a lockup
        # latch, and the scan output must not show a synchronizer's first stage.
        if "rise" in edges and "fall" in edges[edges.index("rise"):]:
            errors.append(f"chain {index}: a falling-edge flop follows a rising-edge flop")
        if flops and first_stage(flops[-1]):
            errors.append(f"chain {index} ends on a synchronizer's first stage, {flops[-1]}")
        # Between two trees on the same edge a lockup latch must hold the bit
        # while the launching clock is high, so its gate is on the launching
        # flop's tree and edge. latches[k] lies in front of flops[k], and the
        # last entry in front of the scan output.
        trees = [tree for _, tree in clocks]
        crossings = sum(1 for a, b in zip(trees, trees[1:]) if a != b)
        latch_count = sum(len(passed) for passed in latches)
        missing = []
        for k in range(1, len(latches)):
            launch = clocks[k - 1]
            for latch in latches[k]:
                try:
                    gate = clock_edge(netlist, latch, "GATE_N")
                except (ValueError, KeyError) as error:
                    errors.append(f"chain {index}: {error}")
                    continue
                if gate != launch:
                    errors.append(f"chain {index}: lockup latch {latch} is gated by the {gate[0]} edge "
                                  f"of {gate[1]}, behind a flop on the {launch[0]} edge of {launch[1]}")
            if k < len(clocks) and trees[k] != trees[k - 1] and edges[k] == edges[k - 1] and not latches[k]:
                missing.append(k)
        if missing:
            k = missing[0]
            errors.append(f"chain {index}: {len(missing)} crossings between clock trees without a lockup "
                          f"latch, first from {flops[k - 1]} on {trees[k - 1]} to {flops[k]} on {trees[k]}")
        if latches and latches[0]:
            errors.append(f"chain {index}: lockup latch {latches[0][0]} in front of the first flop")
        print(f"chain {index}: {len(flops)} flops, {falling} on the falling edge, "
              f"{crossings} crossings between clock trees, {latch_count} lockup latches, "
              f"last {flops[-1] if flops else 'none'}", file=sys.stderr)

        if args.list:
            listing += chain_listing(netlist, index, flops, latches, clocks) + [""]
        plusargs.append(f"+chain_length{index}={len(flops)}")
        plusargs.append(f"+chain_cycles{index}={shift_cycles(edges, args.input_ns, args.strobe_ns)}")

    if errors:
        sys.exit("\n".join(f"chains: {error}" for error in errors))
    if args.list:
        preamble = ["Registers are numbered from scan_in. The edge is the core_clk edge on which a register takes",
                    "its bit in shift mode. The branch is the functional clock whose tree the register sits on, and",
                    "the test muxes put every branch on core_clk while shifting.", ""]
        with open(args.list, "w") as output:
            output.write("\n".join(preamble + listing[:-1]) + "\n")
    print(" ".join(plusargs))


if __name__ == "__main__":
    main()
