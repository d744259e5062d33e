#!/usr/bin/env python3
"""Fan-in cones of new and changed registers, from a resynthesized netlist, as a Tcl patch."""

import argparse
import re
import sys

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
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    new = read_netlist(args.new)
    old = read_netlist(args.old)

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
            index = len(copies)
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
    print(f"eco_cones: {len(added)} new registers, {len(changed)} changed, {len(cells)} gates copied")


if __name__ == "__main__":
    main()
