#!/usr/bin/env python3
"""Instance powers for scripts/ir_trial.tcl.

Reads the supply analysis script that a full sign-off run leaves in its
ir/ folder (VDD.tcl), whose ::so::watts list holds the power of every
instance on the simulated workload, and writes one "instance watts" line
each. Usage: ir_watts.py RUN/ir/VDD.tcl OUT.txt
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ir_watts.py RUN/ir/VDD.tcl OUT.txt")
    text = open(sys.argv[1]).read()
    found = re.search(r'set ::so::watts \[list (.*?)\]\n', text)
    if not found:
        sys.exit(f"ir_watts: no instance power list in {sys.argv[1]}")
    tokens = re.findall(r'"([^"]*)"', found.group(1))
    if not tokens or len(tokens) % 2:
        sys.exit(f"ir_watts: the power list in {sys.argv[1]} is not in pairs")
    total = 0.0
    with open(sys.argv[2], "w") as out:
        for name, watts in zip(tokens[::2], tokens[1::2]):
            total += float(watts)
            out.write(f"{name} {watts}\n")
    print(f"ir_watts: {len(tokens) // 2} instances, {total * 1e3:.2f} mW")


if __name__ == "__main__":
    main()
