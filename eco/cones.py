#!/usr/bin/env python3
"""Fan-in cones of new and changed registers, from a resynthesized netlist, as a Tcl patch."""

import argparse
import ast
import re
import subprocess
import sys

import numpy

# cells that end a cone: registers, latches, clock gates, memories, pads
BOUNDARY_MASTERS = re.compile(r"^(sg13g2_(s?df|dl|lgcp|slgcp|sighold)|RM_IHPSG13|sg13g2_IOPad|bondpad)")
REGISTER_MASTERS = re.compile(r"^sg13g2_s?df")
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
CLOCK_PINS = {"CLK"}
RESET_PINS = {"RESET_B"}


def read_directions(lef_files):
    """Pin directions of every macro in the LEF files, bus pins by bit."""
    directions = {}
    macro = None
    pin = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_functions(liberty):
    """Output functions of the library's combinational cells, as Python expressions on pin arrays."""
    functions = {}
    cell = None
    pin = None
    with open(liberty) as source:
        for line in source:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).strip()
                if re.search(r"\b(IQ|IQN)\b", text):
                    continue
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                if expression in ("0", "1"):
                    expression = f"constant_{expression}"
                functions.setdefault(cell, {})[pin] = expression
    return functions


WORDS = 16


class Signatures:
    """Values of every net over 1,024 random states of the registers, memories and pads."""

    def __init__(self, netlist, drivers, functions, directions, source_key):
        self.netlist = netlist
        self.drivers = drivers
        self.functions = functions
        self.directions = directions
        self.source_key = source_key
        self.values = {}

    def source(self, key):
        seed = int.from_bytes(key.encode()[-16:].rjust(16, b"\0"), "little") ^ hash_text(key)
        return numpy.random.default_rng(seed).integers(0, 2**63, size=WORDS, dtype=numpy.uint64) * numpy.uint64(2) \
            + numpy.random.default_rng(seed + 1).integers(0, 2, size=WORDS, dtype=numpy.uint64)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            if current not in self.drivers:
                self.values[current] = self.source(f"undriven {current}")
                pending.pop()
                continue
            name, pin = self.drivers[current]
            master, pins = self.netlist[name]
            function = self.functions.get(master, {}).get(pin)
            if BOUNDARY_MASTERS.match(master) or function is None:
                self.values[current] = self.source(f"{self.source_key(name)} {pin}")
                pending.pop()
                continue
            inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                      if direction(self.directions, master, input_pin) != "OUTPUT"}
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                pending.extend(missing)
                continue
            scope = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
            scope["constant_0"] = numpy.zeros(WORDS, dtype=numpy.uint64)
            scope["constant_1"] = ~numpy.zeros(WORDS, dtype=numpy.uint64)
            self.values[current] = eval(function, {"__builtins__": {}}, scope)
            pending.pop()
        return self.values[net]


class Prover:
    """Proves a net of the new netlist equal to a net of the released layout, or to its
    complement, with an SMT solver over the registers, memories and pads that both share."""

    def __init__(self, command, seconds):
        self.solver = subprocess.Popen(command, stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.defined = set()
        self.seconds = seconds
        self.send(f"(set-option :timeout {int(seconds * 1000)})")

    def send(self, text):
        self.solver.stdin.write(text + "\n")

    def ask(self, text):
        self.send(text)
        self.solver.stdin.flush()
        answer = self.solver.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            sys.exit(f"eco_cones: the solver answered {answer!r}")
        return answer

    @staticmethod
    def symbol(side, net):
        return "|" + side + ":" + net.replace("|", "_").replace("\\", "") + "|"

    def define(self, side, values, net):
        """Defines a net and its fan-in cone, down to the shared sources."""
        pending = [net]
        while pending:
            current = pending[-1]
            name = self.symbol(side, current)
            if name in self.defined:
                pending.pop()
                continue
            driver = values.drivers.get(current)
            if driver is None:
                source = self.symbol("source", f"undriven {current}")
                expression = None
            else:
                cell, pin = driver
                master, pins = values.netlist[cell]
                function = values.functions.get(master, {}).get(pin)
                if BOUNDARY_MASTERS.match(master) or function is None:
                    source = self.symbol("source", f"{values.source_key(cell)} {pin}")
                    expression = None
                else:
                    inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                              if direction(values.directions, master, input_pin) != "OUTPUT"}
                    missing = [input_net for input_net in inputs.values() if self.symbol(side, input_net) not in self.defined]
                    if missing:
                        pending.extend(missing)
                        continue
                    expression = smt(ast.parse(function, mode="eval").body,
                                     {input_pin: self.symbol(side, input_net) for input_pin, input_net in inputs.items()})
            if expression is None:
                if source not in self.defined:
                    self.send(f"(declare-const {source} Bool)")
                    self.defined.add(source)
                expression = source
            self.send(f"(define-fun {name} () Bool {expression})")
            self.defined.add(name)
            pending.pop()
        return self.symbol(side, net)

    def same(self, new_values, new_net, final_values, final_net, inverted):
        first = self.define("new", new_values, new_net)
        second = self.define("final", final_values, final_net)
        relation = f"(= {first} {second})" if inverted else f"(distinct {first} {second})"
        answer = self.ask(f"(push 1) (assert {relation}) (check-sat) (pop 1)")
        return answer == "unsat"


def smt(node, pins):
    """An SMT-LIB term of a Liberty function, parsed as a Python expression."""
    if isinstance(node, ast.Name):
        if node.id == "constant_0":
            return "false"
        if node.id == "constant_1":
            return "true"
        return pins[node.id]
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
        return f"(not {smt(node.operand, pins)})"
    if isinstance(node, ast.BinOp):
        operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
        return f"({operator} {smt(node.left, pins)} {smt(node.right, pins)})"
    sys.exit(f"eco_cones: a cell function the solver can't take: {ast.dump(node)}")


def hash_text(text):
    value = 1469598103934665603
    for byte in text.encode():
        value = ((value ^ byte) * 1099511628211) & 0xFFFFFFFFFFFFFFFF
    return value


def ones(signature):
    return int(sum(bin(int(word)).count("1") for word in signature))


def split_connection(text):
    """Net names of a connection, a concatenation listed from its most significant bit."""
    text = text.strip()
    if text.startswith("{"):
        body = text[1:-1]
        names = []
        for match in re.finditer(r"\\\S+|[^\s,]+", body):
            names.append(match.group(0).lstrip("\\"))
        return names
    if text == "":
        return []
    return [text.lstrip("\\").strip()]


def read_netlist(path):
    """Instances of a flat netlist: name -> (master, {pin: net}), bus pins split by bit."""
    with open(path) as source:
        text = source.read()
    body = text[text.index(";") + 1:]
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, pins_text = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master in ("wire", "input", "output", "inout", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\(((?:\\\S+\s|[^()])*)\)", pins_text):
            pin, connection = pin_match.group(1), pin_match.group(2)
            nets = split_connection(connection)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        instances[name] = (master, pins)
    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit("eco_cones: the netlist has assign statements, which this script does not follow")
    return instances


def base_name(name):
    return name.split("$_")[0]


def database_name(name):
    """The database escapes the brackets of bus bits."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def direction(directions, master, pin):
    pins = directions.get(master)
    if pins is None:
        sys.exit(f"eco_cones: no LEF for master {master}")
    if pin in pins:
        return pins[pin]
    bus = pin.split("[")[0]
    for name, value in pins.items():
        if name.split("[")[0] == bus:
            return value
    sys.exit(f"eco_cones: no pin {pin} on {master}")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the released RTL")
    parser.add_argument("--changed", nargs="*", default=[], help="base names of changed registers")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for their functions")
    parser.add_argument("--final", required=True, help="netlist of the released final layout")
    parser.add_argument("--solver", default="z3 -in", help="SMT solver reading SMT-LIB from its input")
    parser.add_argument("--solver-seconds", type=float, default=20, help="time for one proof")
    parser.add_argument("--candidates", type=int, default=4, help="released nets tried for one net")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    new = read_netlist(args.new)
    old = read_netlist(args.old)
    final = {name: cell for name, cell in read_netlist(args.final).items()
             if not re.match(r"^(bondpad|sg13g2_(fill|decap|antenna))", cell[0])}

    old_by_base = {}
    for name, (master, _) in old.items():
        if BOUNDARY_MASTERS.match(master):
            old_by_base.setdefault(base_name(name), []).append(name)

    def old_name(name):
        if name in old and BOUNDARY_MASTERS.match(old[name][0]):
            return name
        matches = old_by_base.get(base_name(name), [])
        if len(matches) == 1:
            return matches[0]
        if len(matches) > 1:
            sys.exit(f"eco_cones: {name} matches several released cells: {matches}")
        return None

    # driver of every net of the new netlist
    drivers = {}
    loads = {}
    for name, (master, pins) in new.items():
        for pin, net in pins.items():
            if direction(directions, master, pin) == "OUTPUT":
                if net in drivers:
                    sys.exit(f"eco_cones: net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # Nets of the released layout that the new netlist computes too. Candidates are found by
    # their values over random states of the registers, memories and pads, which both share by
    # name, and each one is proved equal, or complementary, by an SMT solver before a cone stops
    # there, rather than copying its logic again. A candidate that the solver refutes or can't
    # decide in time is passed over: random states alone took a comparison against MAX for one
    # against MAX - 1. The final netlist of the layout is simulated, not the synthesized one,
    # since repair rebuffered some nets there through inverter pairs, and a gate's output net then
    # no longer carries what it did after synthesis. Nets that are almost constant over the random
    # states are never candidates.
    final_drivers = {}
    for name, (master, pins) in final.items():
        for pin, net in pins.items():
            if direction(directions, master, pin) == "OUTPUT":
                final_drivers[net] = (name, pin)
    final_values = Signatures(final, final_drivers, functions, directions, base_name)
    new_values = Signatures(new, drivers, functions, directions, base_name)
    least = WORDS * 64 // 16
    matches = {}
    for net, (name, pin) in sorted(final_drivers.items()):
        master = final[name][0]
        if BOUNDARY_MASTERS.match(master) or pin not in functions.get(master, {}):
            continue
        signature = final_values.value(net)
        if least <= ones(signature) <= WORDS * 64 - least:
            matches.setdefault(signature.tobytes(), []).append((net, False))
            matches.setdefault((~signature).tobytes(), []).append((net, True))
    prover = Prover(args.solver.split(), args.solver_seconds)
    refuted = 0

    def proven_match(net):
        """A released net that the solver proves equal to this one, or to its complement."""
        nonlocal refuted
        for final_net, inverted in matches.get(new_values.value(net).tobytes(), [])[:args.candidates]:
            if prover.same(new_values, net, final_values, final_net, inverted):
                name, pin = final_drivers[final_net]
                return ["oldpin", database_name(name), pin, database_name(final_net)], inverted
            refuted += 1
        return None, False

    registers = [name for name, (master, _) in new.items() if REGISTER_MASTERS.match(master)]
    added = sorted(name for name in registers if old_name(name) is None)
    changed = []
    for base in args.changed:
        hits = [name for name in registers if base_name(name) == base]
        if len(hits) != 1:
            sys.exit(f"eco_cones: changed register {base} found {len(hits)} times in the new netlist")
        if old_name(hits[0]) is None:
            sys.exit(f"eco_cones: changed register {base} is not in the released netlist")
        changed.append(hits[0])
    for name in new:
        master = new[name][0]
        if BOUNDARY_MASTERS.match(master) and not REGISTER_MASTERS.match(master) and old_name(name) is None:
            sys.exit(f"eco_cones: new cell {name} ({master}) is not a register, which the ECO cannot add")
    for name in added:
        if new[name][0] not in SCAN_TWIN:
            sys.exit(f"eco_cones: new register {name} is a {new[name][0]}, which has no scan twin here")

    # cone copy, from each data pin back to registers, macros and pads
    copies = {}
    copy_nets = {}
    reused = set()
    cells = []
    pins_out = []

    def reference(net):
        """Where a net of the new netlist comes from in the patched database."""
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver")
        driver, pin = drivers[net]
        master = new[driver][0]
        if BOUNDARY_MASTERS.match(master):
            if driver in added:
                return ["new", database_name(base_name(driver))]
            released = old_name(driver)
            if released is None:
                sys.exit(f"eco_cones: {driver} is not in the released netlist")
            return ["old", database_name(released), pin]
        if driver not in copies:
            released, inverted = proven_match(net)
            if released is not None:
                released_net = released[3]
                if not inverted:
                    reused.add(released_net)
                    return released
                index = len(cells)
                inverter = f"eco_cell_{index}"
                copies[driver] = inverter
                copy_nets[driver] = f"eco_net_{index}"
                cells.append([inverter, "sg13g2_inv_1"])
                pins_out.append([inverter, "A", released])
                pins_out.append([inverter, "Y", ["new", copy_nets[driver]]])
                reused.add(released_net)
                return ["new", copy_nets[driver]]
            index = len(cells)
            copies[driver] = f"eco_cell_{index}"
            cells.append([copies[driver], master])
            output_net = f"eco_net_{index}"
            copy_nets[driver] = output_net
            for input_pin, input_net in new[driver][1].items():
                if direction(directions, master, input_pin) == "OUTPUT":
                    if input_pin != pin:
                        sys.exit(f"eco_cones: {driver} has two outputs")
                    continue
                pins_out.append([copies[driver], input_pin, reference(input_net)])
            pins_out.append([copies[driver], pin, ["new", output_net]])
        return ["new", copy_nets[driver]]

    sys.setrecursionlimit(100000)
    flops = []
    for name in added:
        master, pins = new[name]
        flop = name
        flops.append([database_name(flop), SCAN_TWIN[master]])
        for pin, net in pins.items():
            if pin in CLOCK_PINS or pin in RESET_PINS:
                continue
            if pin == "Q":
                pins_out.append([database_name(flop), pin, ["new", database_name(base_name(name))]])
            else:
                pins_out.append([database_name(flop), pin, reference(net)])
    rewired = []
    for name in changed:
        master, pins = new[name]
        for pin, net in pins.items():
            if pin in CLOCK_PINS or pin in RESET_PINS or pin == "Q":
                continue
            rewired.append([database_name(old_name(name)), pin, reference(net)])

    # registers of the released design on the same clock and reset nets as each new register
    def siblings(net):
        names = []
        for load, pin in loads.get(net, []):
            released = old_name(load)
            if released and REGISTER_MASTERS.match(new[load][0]):
                names.append(database_name(released))
        return names

    clocks = []
    resets = []
    for name in added:
        pins = new[name][1]
        flop = database_name(name)
        clock_siblings = siblings(pins["CLK"])
        if not clock_siblings:
            sys.exit(f"eco_cones: {name} shares its clock with no released register")
        clocks.append([flop, clock_siblings])
        if "RESET_B" in pins:
            reset_net = pins["RESET_B"]
            driver = drivers.get(reset_net)
            if driver and new[driver[0]][0].startswith("sg13g2_tiehi"):
                resets.append([flop, "tiehi"])
            else:
                reset_siblings = siblings(reset_net)
                if not reset_siblings:
                    sys.exit(f"eco_cones: {name} shares its reset with no released register")
                resets.append([flop, reset_siblings])

    def tcl_list(rows):
        lines = []
        for row in rows:
            words = []
            for item in row:
                if isinstance(item, list):
                    words.append("{" + " ".join(tcl_word(word) for word in item) + "}")
                else:
                    words.append(tcl_word(item))
            lines.append("  {" + " ".join(words) + "}")
        return "{\n" + "\n".join(lines) + "\n}"

    with open(args.output, "w") as output:
        output.write("# Generated by eco/cones.py from the resynthesized netlist; not edited by hand\n")
        output.write(f"set eco_cells {tcl_list(cells)}\n")
        output.write(f"set eco_flops {tcl_list(flops)}\n")
        output.write(f"set eco_pins {tcl_list(pins_out)}\n")
        output.write(f"set eco_rewired {tcl_list(rewired)}\n")
        output.write(f"set eco_clocks {tcl_list(clocks)}\n")
        output.write(f"set eco_resets {tcl_list(resets)}\n")
    print(f"eco_cones: {len(added)} new registers, {len(changed)} changed, {len(cells)} gates copied, "
          f"{len(reused)} released nets reused, {refuted} candidates refuted by the solver")


if __name__ == "__main__":
    main()
