#!/usr/bin/env python3
"""Bad input for the X check.

Writes a copy of a gate netlist in which the flop behind one control output takes an unknown value
at its D input, so it never leaves X after reset, and the lines (regular expressions) that the check
must print for it. Of the flops nearest to the output, the one with the fewest loads is taken, which
is the output's own state rather than the core reset.
"""

import argparse
import re
import sys
from pathlib import Path

# The netlist reader is imported from scripts/ without leaving bytecode in the tree.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from gate_netlist import Cells, Graph, Netlist, NetlistError  # noqa: E402

UNKNOWN_NET = "xcheck_unknown_d"


# Gates searched back from the output for its flops
LEVELS = 4


def flops_behind(graph, net):
    """The scan flops nearest to net in its fan-in, searched level by level."""
    netlist = graph.netlist
    frontier = [net]
    for _ in range(LEVELS):
        found = []
        following = []
        for current in frontier:
            driver, _, _ = graph.source(current)
            if driver in (None, "port"):
                continue
            instance = netlist.instances[driver]
            if instance.cell.startswith("SDFH"):
                found.append(driver)
                continue
            following.extend(bits[0] for pin, bits in instance.pins.items()
                             if len(bits) == 1 and graph.cells.direction(instance.cell, pin) == "input")
        if found:
            return sorted(set(found))
        frontier = following
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--models", nargs="+", default=["tb/models"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--output", default="cmd_ready")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    cells = Cells(arguments.ports, arguments.models)
    graph = Graph(netlist, cells)
    flops = flops_behind(graph, arguments.output)
    if not flops:
        raise NetlistError(f"no flop found within {LEVELS} gates of {arguments.output}")
    # The output's own state flop, not a reset that fans out to the whole core
    flop = netlist.instances[min(flops, key=lambda index: len(graph.loads[netlist.instances[index].pins["QN"][0]]))]

    text = netlist.text[flop.start:flop.end]
    match = re.search(r"\.D\s*\(([^()]*)\)", text)
    if match is None:
        raise NetlistError(f"{flop.name} has no D connection")
    start = flop.start + match.start(1)
    end = flop.start + match.end(1)

    # The declaration goes right after the module header, ahead of every use.
    header = netlist.header_end
    damaged = (netlist.text[:header] + f"\n wire {UNKNOWN_NET} = 1'bx;" + netlist.text[header:start]
               + UNKNOWN_NET + netlist.text[end:])
    Path(arguments.out).write_text(damaged)

    expected = [
        rf"xcheck: FAIL {re.escape(arguments.output)} is x at clk edge",
        r"^XCHECK FAIL: ",
    ]
    Path(arguments.expect).write_text("\n".join(expected) + "\n")
    print(f"xcheck damage: D of {flop.name}, behind {arguments.output}, tied to X")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"xcheck damage: {error}", file=sys.stderr)
        sys.exit(1)
