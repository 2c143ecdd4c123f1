#!/usr/bin/env python3
# Netlist copy with one clamp open

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a top netlist with one clamp AND gate replaced by a buffer")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--clamp", default="u_clamp_5.g_bit[2].u_and", help="clamp instance to open")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # Find the one AND gate of that instance name
    name = re.escape("\\" + arguments.clamp + " ")
    pattern = re.compile(r"(AND2x\w+)\s+" + name + r"\s*\((.*?)\);", re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        print(f"open_clamp: FAIL expected one AND gate named {arguments.clamp}, found {len(found)}")
        sys.exit(1)
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found[0][1]))
    if set(pins) != {"A", "B", "Y"}:
        print(f"open_clamp: FAIL {arguments.clamp} has pins {sorted(pins)}")
        sys.exit(1)

    # Keep the data input and drop the enable, leaving the space that ends an escaped name
    data_in = pins["A"].strip() + " "
    data_out = pins["Y"].strip() + " "
    buffer = f"BUFx2_ASAP7_75t_R \\{arguments.clamp}  (.A({data_in}),\n    .Y({data_out}));"
    text = pattern.sub(lambda match: buffer, text, count=1)
    with open(arguments.copy, "w") as handle:
        handle.write(text)
    print(f"open_clamp: {arguments.clamp} ({found[0][0]}) is a buffer from {data_in}to {data_out}in {arguments.copy}")


if __name__ == "__main__":
    main()
