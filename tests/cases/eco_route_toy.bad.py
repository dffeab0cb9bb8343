#!/usr/bin/env python3
# ======================================================================
#  eco_route_toy.bad.py
#  Damaged copies of an ECO result for layer_diff.py
# ======================================================================

# Usage: eco_route_toy.bad.py KIND IN.def OUT.def
#   m8     the first M8 stripe of the special nets moves 80 nm to the right
#   v8     the first via between M8 and M9 of the special nets is removed
#   cell   the first spare cell moves one site to the right
#   stray  the first M2 wire of the first routed net moves one track up

import re
import sys


def main():
    kind, source, target = sys.argv[1:4]
    with open(source) as handle:
        lines = handle.readlines()
    section = None
    done = False
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 3 and words[2] == ";" and words[1].isdigit():
            section = words[0]
            continue
        if kind == "m8" and section == "SPECIALNETS" and re.match(r"\s+NEW M8 \d+ .*\( (\d+) ", line):
            lines[index] = re.sub(r"\( (\d+) ", lambda match: f"( {int(match.group(1)) + 80} ", line, count=1)
        elif kind == "v8" and section == "SPECIALNETS" and re.search(r"\) via8_9_\S+\s*$", line) \
                and line.lstrip().startswith("NEW"):
            lines[index] = ""
        elif kind == "cell" and section == "COMPONENTS" and re.match(r"\s+- spare_g\d+_\S+ .* \( (\d+) ", line):
            lines[index] = re.sub(r"\( (\d+) ", lambda match: f"( {int(match.group(1)) + 54} ", line, count=1)
        elif kind == "stray" and section == "NETS" and re.match(r"\s+(\+ ROUTED|NEW) M2 \( \d+ (\d+) \) \(", line):
            lines[index] = re.sub(r"M2 \( (\d+) (\d+) \)",
                                  lambda match: f"M2 ( {match.group(1)} {int(match.group(2)) + 36} )", line, count=1)
        else:
            continue
        print(f"eco_route_toy.bad: {kind}, line {index + 1}")
        done = True
        break
    if not done:
        sys.exit(f"eco_route_toy.bad: no line for {kind} in {source}")
    with open(target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
