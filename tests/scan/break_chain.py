#!/usr/bin/env python3
"""Copy a stitched netlist with one scan input reconnected, so that one chain skips a flop.

usage: tests/scan/break_chain.py NETLIST CHAIN_LIST OUTPUT [CHAIN]
"""
import re
import sys


def chain_flops(chain_list, wanted):
    flops = []
    current = None
    with open(chain_list) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                current = int(words[1])
            elif current == wanted and words[0] != "lockup":
                flops.append(words[0])
    return flops


def instance(text, name):
    pattern = r"^ \S+ \\?" + re.escape(name) + r"\s+\((.*?)\);"
    match = re.search(pattern, text, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"break_chain: instance {name} not found")
    return match


def scan_input(connections, name):
    match = re.search(r"\.SI\(([^()]*)\)", connections)
    if not match:
        sys.exit(f"break_chain: {name} has no SI connection")
    return match


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__.strip())
    netlist, chain_list, output = sys.argv[1:4]
    chain = int(sys.argv[4]) if len(sys.argv) == 5 else 5

    flops = chain_flops(chain_list, chain)
    if len(flops) < 4:
        sys.exit(f"break_chain: chain {chain} has {len(flops)} flops in {chain_list}")
    position = len(flops) // 2
    skipped = flops[position - 1]
    victim = flops[position]

    with open(netlist) as handle:
        text = handle.read()

    # the victim takes the scan input of the flop before it, which drops that flop out of the chain
    source = scan_input(instance(text, skipped).group(1), skipped).group(1)
    target = instance(text, victim)
    connection = scan_input(target.group(1), victim)
    start = target.start(1) + connection.start(1)
    end = target.start(1) + connection.end(1)
    text = text[:start] + source + text[end:]

    with open(output, "w") as handle:
        handle.write(text)
    print(f"chain {chain}: SI of {victim} (flop {position + 1} of {len(flops)}) now takes {source.strip()}, "
          f"so {skipped} is skipped")


if __name__ == "__main__":
    main()
