#!/usr/bin/env python3
"""Bad input for the scan shift check.

Writes a copy of a gate netlist with the scan inputs of two chains swapped and one flop taken out of
the middle of a third chain, and the lines (regular expressions) that the check must print for it.
"""

import argparse
import re
import sys
from pathlib import Path

# The netlist reader is imported from scripts/ without leaving bytecode in the tree.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from gate_netlist import Cells, Graph, Netlist, NetlistError, trace_chain  # noqa: E402


def pin_span(netlist, instance, pin):
    """Start and end in the netlist text of what is inside .pin( ... ) of an instance."""
    text = netlist.text[instance.start:instance.end]
    match = re.search(r"\.\\?" + re.escape(pin) + r"\s*\(([^()]*)\)", text)
    if match is None:
        raise NetlistError(f"no pin {pin} on {instance.name}")
    return instance.start + match.start(1), instance.start + match.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--models", nargs="+", default=["tb/models"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--swap", type=int, nargs=2, default=(3, 4))
    parser.add_argument("--shorten", type=int, default=9)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    graph = Graph(netlist, Cells(arguments.ports, arguments.models))
    edits = []

    # Swapped scan inputs: every load of one scan_in bit takes the other, spelled as in the netlist
    first, second = arguments.swap
    loads = {}
    spelling = {}
    for index in (first, second):
        loads[index] = graph.loads.get(f"scan_in[{index}]", [])
        if not loads[index] or any(load in ("port", "assign") for load, _ in loads[index]):
            raise NetlistError(f"scan_in[{index}] does not drive cell pins only")
        start, end = pin_span(netlist, netlist.instances[loads[index][0][0]], loads[index][0][1])
        spelling[index] = netlist.text[start:end]
    for index, other in ((first, second), (second, first)):
        for load, pin in loads[index]:
            start, end = pin_span(netlist, netlist.instances[load], pin)
            edits.append((start, end, spelling[other]))

    # One flop left out: the flop after it takes the scan input of the flop itself
    members, _, status = trace_chain(graph, arguments.shorten)
    if status != "ok" or len(members) < 3:
        raise NetlistError(f"chain {arguments.shorten} cannot be traced: {status}")
    middle = len(members) // 2
    skipped = netlist.instances[members[middle]]
    following = netlist.instances[members[middle + 1]]
    start, end = pin_span(netlist, skipped, "SI")
    source = netlist.text[start:end]
    start, end = pin_span(netlist, following, "SI")
    edits.append((start, end, source))

    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(arguments.out).write_text(text)

    # The simulation must find each input behind the other output, and the shortened chain one flop short.
    length = {index: len(trace_chain(graph, index)[0]) for index in (first, second)}
    expected = [
        rf"chain +{first} .* FAIL: expected .*follows scan_in\[{second}\] through {length[first]} flops"
        rf".*netlist path ends at port scan_out\[{second}\]",
        rf"chain +{second} .* FAIL: expected .*follows scan_in\[{first}\] through {length[second]} flops"
        rf".*netlist path ends at port scan_out\[{first}\]",
        rf"chain +{arguments.shorten} .* FAIL: expected {len(members)} flops.*follows scan_in\[{arguments.shorten}\] "
        rf"through {len(members) - 1} flops.*netlist path forks after",
        r"^SCAN SHIFT FAIL: ",
    ]
    Path(arguments.expect).write_text("\n".join(expected) + "\n")
    print(f"scan damage: scan_in[{first}] and scan_in[{second}] swapped, {skipped.name} "
          f"({middle + 1} of {len(members)}) left out of chain {arguments.shorten}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"scan damage: {error}", file=sys.stderr)
        sys.exit(1)
