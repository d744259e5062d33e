#!/usr/bin/env python3
"""Control registers of the netlist for the reset check, as a testbench include."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from chains import Netlist  # noqa: E402

# Registers reset synchronously by the launch reset in the rx port. They have
# no reset pin, so that nothing asynchronous reaches the DAC launch.
SYNCHRONOUS_RESET = re.compile(r"^u_rx_port\.(q_next|lanes_off|u_launch_sync\.\w+)\b")

# The DAC launch registers, which are never reset
LAUNCH = re.compile(r"^u_rx_port\.u_dac_\w+\.(rise|fall)_q\$")
LAUNCH_COUNT = 16


def reset_source(netlist, net):
    for _ in range(100):
        if net is None or "'b" in net:
            return "constant"
        if net not in netlist.driver:
            raise ValueError(f"reset net {net} has no driver")
        name, _ = netlist.driver[net]
        cell = netlist.cell(name)
        if re.match(r"sg13g2_(buf|dlygate|inv)", cell):
            net = netlist.pin(name, "A")
        elif cell.startswith("sg13g2_tie"):
            return "constant"
        else:
            return name
    raise ValueError(f"reset net {net} not traced")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("include")
    parser.add_argument("--random-scopes", help="file for the DAC launch registers' instance paths")
    parser.add_argument("--rtl", action="store_true", help="name the RTL signals instead of the cells")
    parser.add_argument("--prefix", default="xcheck_tb.dut")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        flops = sorted(name for name, (cell, _) in netlist.cells.items() if cell.startswith("sg13g2_sdf"))
        reset = [name for name in flops if reset_source(netlist, netlist.pin(name, "RESET_B")) != "constant"]
    except ValueError as error:
        sys.exit(f"watch list: {error}")
    synchronous = [name for name in flops if SYNCHRONOUS_RESET.match(name)]
    gates = sorted(name for name, (cell, _) in netlist.cells.items() if re.match(r"sg13g2_s?lgcp", cell))
    launch = [name for name in flops if LAUNCH.match(name)]
    if len(launch) != LAUNCH_COUNT or set(launch) & set(reset):
        sys.exit(f"watch list: {len(launch)} DAC launch registers without reset, expected {LAUNCH_COUNT}")
    if not reset or not synchronous or not gates:
        sys.exit(f"watch list: {len(reset)} reset registers, {len(synchronous)} launch controls, {len(gates)} clock gates")

    # Netlist cells are named by escaped identifiers, and the RTL keeps their
    # names up to the cell suffix.
    signals = []
    for name in reset + synchronous:
        signal = re.sub(r"\$.*$", "", name)
        signals.append((signal, f"dut.{signal}" if args.rtl else f"dut.\\{name} .Q"))
    for name in gates:
        signals.append((f"{name}.GCLK", f"dut.{name}.GCLK" if args.rtl else f"dut.\\{name} .GCLK"))

    with open(args.include, "w") as include:
        include.write(f"localparam int WATCH_COUNT = {len(signals)};\n")
        include.write("wire [WATCH_COUNT-1:0] watched;\n")
        for index, (_, reference) in enumerate(signals):
            include.write(f"assign watched[{index}] = {reference};\n")
        include.write("string WATCH_NAMES [WATCH_COUNT] = '{\n")
        include.write(",\n".join(f'  "{signal}"' for signal, _ in signals))
        include.write("\n};\n")
    if args.random_scopes:
        with open(args.random_scopes, "w") as scopes:
            for name in launch:
                scopes.write(f"{args.prefix}.{name}\n")
    print(f"watch list: {len(reset)} registers with reset, {len(synchronous)} launch controls, "
          f"{len(gates)} clock gates, {len(signals)} signals")


if __name__ == "__main__":
    main()
