#!/usr/bin/env python3
"""Copy of a stitched netlist with broken scan chains, the bad input of the scan shift check."""
import argparse
import re
import sys

from chains import INSTANCE, STATEMENT, Netlist, read_report

SCAN_DATA = re.compile(r"\.SCD\(\s*(?:\\\S+\s|[^()\\])*?\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--bypass", type=int, action="append", default=[],
                        help="chain whose middle flop the scan path skips")
    parser.add_argument("--cut", type=int, action="append", default=[],
                        help="chain whose scan path is tied to 0 at its middle flop")
    parser.add_argument("--bist-enable", action="store_true",
                        help="the first macro's A_BIST_EN driven from scan_in[0], which shifts data")
    args = parser.parse_args()

    chains = read_report(args.report)
    netlist = Netlist(args.netlist)

    # new scan input of each changed flop
    changes = {}
    for index in args.bypass + args.cut:
        flops = chains.get(index, {}).get("flops", [])
        if len(flops) < 3:
            sys.exit(f"chain {index} not in {args.report}")
        middle = len(flops) // 2
        if index in args.bypass:
            # the next flop takes the middle flop's scan input, so the chain is one flop short
            changes[flops[middle + 1]] = "\\" + netlist.pin(flops[middle], "SCD") + " "
            print(f"chain {index}: {flops[middle]} bypassed")
        else:
            changes[flops[middle]] = "1'b0"
            print(f"chain {index}: cut at {flops[middle]}")

    text = open(args.netlist).read()
    pieces = []
    done = 0
    position = 0
    for match in STATEMENT.finditer(text):
        instance = INSTANCE.match(match.group(0))
        if not instance:
            continue
        name = instance.group(2)
        name = name[1:].strip() if name.startswith("\\") else name
        if name in changes:
            statement, count = SCAN_DATA.subn(lambda _: f".SCD({changes[name]})", match.group(0))
            if count != 1:
                sys.exit(f"{name}: no single SCD pin")
            pieces.append(text[position:match.start()])
            pieces.append(statement)
            position = match.end()
            done += 1
    pieces.append(text[position:])
    if done != len(changes):
        sys.exit(f"{len(changes) - done} flops to change not found in {args.netlist}")
    text = "".join(pieces)

    if args.bist_enable:
        pad = re.search(r"sg13g2_IOPadIn\s+pad_scan_in0\s*\(.*?\.p2c\(\s*(\\\S+\s|[^()\s]+)\s*\)",
                        text, re.S)
        macro = re.search(r"RM_IHPSG13_\w+\s+(\\\S+\s|\S+)\s*\((?:[^;])*?\.A_BIST_EN\(([^()]*)\)", text)
        if not pad or not macro:
            sys.exit(f"no scan_in0 pad or no macro with A_BIST_EN in {args.netlist}")
        start, end = macro.span(2)
        text = text[:start] + pad.group(1).strip() + " " + text[end:]
        print(f"{macro.group(1).strip()}: A_BIST_EN driven from scan_in[0]")
    pieces = [text]
    with open(args.output, "w") as output:
        output.write("".join(pieces))


if __name__ == "__main__":
    main()
