#!/usr/bin/env python3
"""Copy of a netlist with the reset of one register tied off, a bad input of the reset check."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from chains import INSTANCE, STATEMENT  # noqa: E402

RESET_PIN = re.compile(r"\.RESET_B\(\s*(?:\\\S+\s|[^()\\])*?\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="register name up to the cell suffix")
    args = parser.parse_args()

    text = open(args.netlist).read()
    found = []
    for match in STATEMENT.finditer(text):
        instance = INSTANCE.match(match.group(0))
        if instance and instance.group(2).lstrip("\\").startswith(args.register + "$"):
            found.append(match)
    if len(found) != 1:
        sys.exit(f"{len(found)} registers named {args.register} in {args.netlist}")
    match = found[0]
    statement, count = RESET_PIN.subn(".RESET_B(1'b1)", match.group(0))
    if count != 1:
        sys.exit(f"{args.register} has no reset pin")
    with open(args.output, "w") as output:
        output.write(text[:match.start()] + statement + text[match.end():])
    print(f"{args.register}: reset pin tied off")


if __name__ == "__main__":
    main()
