#!/usr/bin/env python3
"""Broken scan link in a copy of a netlist"""

import re
import sys


def main():
    netlist, members, chain, copy = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]

    # Pick the middle flop of the chain's own segment
    with open(members) as handle:
        names = [line.split(maxsplit=2)[2].strip() for line in handle if line.split()[0] == chain]
    if not names:
        sys.exit(f"scan_fault: no flops on chain {chain} in {members}")
    victim = names[len(names) // 2]

    # Tie its scan input low
    with open(netlist) as handle:
        text = handle.read()
    escaped = re.escape(victim if re.fullmatch(r"[A-Za-z_][\w$]*", victim) else "\\" + victim + " ")
    pattern = re.compile(r"(\s" + escaped + r"\s*\((?:[^;])*?\.SCD\()([^)]*)(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text)
    if count != 1:
        sys.exit(f"scan_fault: found {victim} {count} times in {netlist}")
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"scan_fault: tied SCD of {victim} low, flop {len(names) // 2} of chain {chain}, in {copy}")


if __name__ == "__main__":
    main()
