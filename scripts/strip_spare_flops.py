#!/usr/bin/env python3
"""Copy of a level's netlist without its tied spare flip-flops, for the scan shift run."""

import re
import sys

INSTANCE = re.compile(r"^\s*sky130_fd_sc_hd__(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\n", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
STORAGE = re.compile(r"(e?df\w*|dl[xr]\w*)$")
PREFIX = "spare_"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strip_spare_flops.py NETLIST RESULT")
    source, result = sys.argv[1:]
    try:
        text = open(source).read()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {source}: {error.strerror}")
    cells = INSTANCE.findall(text)
    if not cells:
        sys.exit(f"FAIL: no cell read in {source}")
    ties = set()
    for kind, name, pins in cells:
        if kind.startswith("conb_"):
            ties.update(net.strip("\\ ") for _, net in PIN.findall(pins) if net)

    # A spare flop is named spare_*, its data and reset pins are on a tie
    # cell and its outputs are open. Others stay, and the chain check judges
    # them.
    removed = []
    kept = []

    def strip(match):
        kind, name, pins = match.groups()
        if not STORAGE.match(kind) or not name.lstrip("\\").startswith(PREFIX):
            return match.group(0)
        connections = {pin: net.strip("\\ ") for pin, net in PIN.findall(pins)}
        inputs = [net for pin, net in connections.items() if pin not in ("CLK", "Q", "Q_N")]
        if inputs and all(net in ties for net in inputs) and not any(connections.get(pin) for pin in ("Q", "Q_N")):
            removed.append(name)
            return ""
        kept.append(name)
        return match.group(0)

    stripped = INSTANCE.sub(strip, text)
    open(result, "w").write(stripped)
    print(f"strip_spare_flops: {len(removed)} tied spare flip-flops left out of {result}"
          + (f", {len(kept)} spare-named storage cells kept: {' '.join(kept[:3])}" if kept else ""))


main()
