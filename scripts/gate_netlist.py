#!/usr/bin/env python3
"""Bus-port wrapper, traced scan chains and X probes of a flat gate netlist, for its simulations."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(
    r"\s*(?:"
    r"(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<punct>[()\[\]{}.,;:=#])"
    r"|(?P<other>\S)"
    r")",
    re.S,
)

# Constant bits keep their Verilog spelling as net names.
CONSTANT_BITS = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz"}


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins", "start", "end")

    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.module = None
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.header_end = None
        self._parse()

    # Tokens as (kind, value, position); comments dropped
    def _tokens(self):
        text = self.text
        position = 0
        length = len(text)
        while True:
            match = TOKEN.match(text, position)
            if match is None or match.end() == position:
                if text[position:].strip():
                    raise NetlistError(f"{self.path}: cannot read at offset {position}")
                return
            position = match.end()
            kind = match.lastgroup
            if kind == "comment":
                continue
            if kind == "other":
                line = text.count("\n", 0, match.start()) + 1
                raise NetlistError(f"{self.path}:{line}: unexpected '{match.group(kind)}'")
            yield kind, match.group(kind), match.start(kind)
            if position >= length:
                return

    def _statements(self):
        statement = []
        for token in self._tokens():
            statement.append(token)
            if token[1] == ";" or (token[0] == "name" and token[1] == "endmodule" and len(statement) == 1):
                yield statement
                statement = []
        if statement:
            raise NetlistError(f"{self.path}: text after the last statement")

    def _parse(self):
        for statement in self._statements():
            keyword = statement[0][1]
            if keyword == "endmodule":
                if self.module is None:
                    raise NetlistError(f"{self.path}: endmodule without module")
                self.module_end = statement[0][2]
                continue
            if keyword == "module":
                if self.module is not None:
                    raise NetlistError(f"{self.path}: more than one module; a flat netlist is expected")
                self.module = statement[1][1].lstrip("\\")
                self.port_order = [normal(value) for kind, value, _ in statement[2:] if kind in ("name", "escaped")]
                self.header_end = statement[-1][2] + 1
            elif self.module is None:
                raise NetlistError(f"{self.path}: statement before the module header")
            elif keyword in ("input", "output", "inout", "wire"):
                self._declaration(statement)
            elif keyword == "assign":
                self._assign(statement)
            elif statement[0][0] in ("name", "escaped"):
                self._instance(statement)
            else:
                raise NetlistError(f"{self.path}: cannot read the statement at offset {statement[0][2]}")
        if self.module is None:
            raise NetlistError(f"{self.path}: no module")
        missing = [port for port in self.port_order if port not in self.ports]
        if missing:
            raise NetlistError(f"{self.path}: ports without a direction: {missing[:5]}")

    def _declaration(self, statement):
        keyword = statement[0][1]
        equal = next((index for index, token in enumerate(statement) if token[1] == "="), None)
        if equal is not None:
            # wire name = expression;
            self._declaration(statement[:equal] + statement[-1:])
            self._assign([statement[0]] + statement[equal - 1:])
            return
        values = [value for _, value, _ in statement[1:-1]]
        width = None
        if values and values[0] == "[":
            close = values.index("]")
            msb, lsb = int(values[1]), int(values[3])
            width = (msb, lsb)
            values = values[close + 1:]
        for value in values:
            if value == ",":
                continue
            name = normal(value)
            if width:
                self.widths[name] = width
            if keyword != "wire":
                self.ports[name] = keyword

    def _assign(self, statement):
        equal = next(index for index, token in enumerate(statement) if token[1] == "=")
        left = self._bits(statement[1:equal])
        right = self._bits(statement[equal + 1:-1])
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of unequal widths at offset {statement[0][2]}")
        self.assigns.extend(zip(left, right))

    def _instance(self, statement):
        cell = normal(statement[0][1])
        name = normal(statement[1][1])
        if statement[2][1] != "(":
            raise NetlistError(f"{self.path}: instance {name} of {cell} has parameters or no port list")
        pins = {}
        index = 3
        while statement[index][1] != ")":
            if statement[index][1] == ",":
                index += 1
                continue
            if statement[index][1] != ".":
                raise NetlistError(f"{self.path}: instance {name} connects by position")
            pin = normal(statement[index + 1][1])
            depth = 0
            first = index + 2
            index = first
            while True:
                value = statement[index][1]
                if value == "(":
                    depth += 1
                elif value == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            pins[pin] = self._bits(statement[first + 1:index])
            index += 1
        self.instances.append(Instance(cell, name, pins, statement[0][2], statement[-1][2] + 1))

    # An expression as a list of bit names, most significant first
    def _bits(self, tokens):
        values = [value for _, value, _ in tokens]
        if not values:
            return []
        if values[0] == "{":
            bits = []
            for part in split_top(values[1:-1]):
                bits.extend(self._bits_of(part))
            return bits
        return self._bits_of(values)

    def _bits_of(self, values):
        head = values[0]
        if "'" in head:
            size, digits = head.split("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "").lower()
            if base != "b":
                value = int(digits, {"h": 16, "d": 10, "o": 8}[base])
                digits = format(value, "b")
            width = int(size) if size else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [CONSTANT_BITS[digit] for digit in digits]
        if head[0].isdigit():
            return [CONSTANT_BITS[digit] for digit in format(int(head), "032b")]
        name = normal(head)
        if len(values) == 1:
            if name in self.widths:
                msb, lsb = self.widths[name]
                return [f"{name}[{bit}]" for bit in bit_range(msb, lsb)]
            return [name]
        if values[1] == "[" and values[-1] == "]":
            if len(values) == 4:
                return [f"{name}[{values[2]}]"]
            if len(values) == 6 and values[3] == ":":
                return [f"{name}[{bit}]" for bit in bit_range(int(values[2]), int(values[4]))]
        raise NetlistError(f"{self.path}: cannot read the expression {' '.join(values)}")

    def port_bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            return [f"{name}[{bit}]" for bit in bit_range(msb, lsb)]
        return [name]


def normal(value):
    return value[1:] if value.startswith("\\") else value


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def split_top(values):
    parts = []
    current = []
    depth = 0
    for value in values:
        if value in "([{":
            depth += 1
        elif value in ")]}":
            depth -= 1
        if value == "," and depth == 0:
            parts.append(current)
            current = []
        else:
            current.append(value)
    if current:
        parts.append(current)
    return parts


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


class Cells:
    """Pin directions of the cell models, and which cells are plain buffers or inverters."""

    def __init__(self, ports_json, model_dirs):
        self.directions = {}
        self.buffers = set()
        self.inverters = set()
        modules = json.loads(Path(ports_json).read_text())["modules"]
        for cell, module in modules.items():
            ports = module["ports"]
            self.directions[cell] = {pin: port["direction"] for pin, port in ports.items()}
            inputs = [port["bits"] for port in ports.values() if port["direction"] == "input"]
            outputs = [port["bits"] for port in ports.values() if port["direction"] == "output"]
            if len(inputs) != 1 or len(outputs) != 1 or len(inputs[0]) != 1:
                continue
            cells = list(module.get("cells", {}).values())
            if outputs[0] == inputs[0] and not cells:
                self.buffers.add(cell)
            elif len(cells) == 1 and cells[0]["type"] == "$_NOT_" \
                    and cells[0]["connections"] == {"A": inputs[0], "Y": outputs[0]}:
                self.inverters.add(cell)
        if isinstance(model_dirs, str):
            model_dirs = [model_dirs]
        for model in sorted(model for folder in model_dirs for model in Path(folder).glob("*.sv")):
            text = model.read_text()
            cell = re.search(r"\bmodule\s+(\w+)", text).group(1)
            self.directions[cell] = {
                match.group(2): match.group(1)
                for match in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)", text)
            }

    def direction(self, cell, pin):
        pins = self.directions.get(cell, {})
        try:
            return pins[pin] if pin in pins else pins[re.sub(r"\[\d+\]$", "", pin)]
        except KeyError:
            raise NetlistError(f"no model gives the direction of {cell} pin {pin}") from None


class Graph:
    """Drivers and loads of every net, with assigns taken as buffers."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits(port):
                if direction == "input":
                    self.drivers[bit].append(("port", bit))
                else:
                    self.loads[bit].append(("port", bit))
        for index, instance in enumerate(netlist.instances):
            for pin, bits in instance.pins.items():
                side = self.drivers if cells.direction(instance.cell, pin) == "output" else self.loads
                for bit in bits:
                    if bit not in CONSTANT_BITS.values():
                        side[bit].append((index, pin))
        for left, right in netlist.assigns:
            self.drivers[left].append(("assign", right))
            if right not in CONSTANT_BITS.values():
                self.loads[right].append(("assign", left))

    def through_buffers(self, net):
        """Every load reached from net through buffers, inverters and assigns, with its inversion."""
        netlist = self.netlist
        reached = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, inverted = frontier.pop()
            for load, pin in self.loads.get(current, ()):
                if load == "port":
                    reached.append(("port", pin, inverted))
                    continue
                if load == "assign":
                    following = (pin, inverted)
                else:
                    cell = netlist.instances[load].cell
                    if cell in self.cells.buffers or cell in self.cells.inverters:
                        output = self.pin_net(load, "output")
                        if output is None:
                            continue
                        following = (output, inverted ^ (cell in self.cells.inverters))
                    else:
                        reached.append((load, pin, inverted))
                        continue
                if following[0] not in seen:
                    seen.add(following[0])
                    frontier.append(following)
        return reached

    def pin_net(self, index, direction):
        """The net on the one input or output pin of a buffer or inverter, None when it is open."""
        instance = self.netlist.instances[index]
        for name, bits in instance.pins.items():
            if self.cells.direction(instance.cell, name) == direction:
                return bits[0] if len(bits) == 1 else None
        return None

    def source(self, net):
        """The port or cell output behind net through buffers, inverters and assigns."""
        inverted = 0
        for _ in range(256):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, net, inverted
            driver, pin = drivers[0]
            if driver == "port":
                return "port", pin, inverted
            if driver == "assign":
                net = pin
                continue
            instance = self.netlist.instances[driver]
            if instance.cell in self.cells.buffers or instance.cell in self.cells.inverters:
                inverted ^= instance.cell in self.cells.inverters
                net = self.pin_net(driver, "input")
                if net is None:
                    return None, instance.name, inverted
                continue
            return driver, pin, inverted
        return None, net, inverted

    def clock_root(self, net):
        """The clock port behind a clock pin, through buffers, inverters and clock gates."""
        for _ in range(64):
            driver, pin, _ = self.source(net)
            if driver == "port":
                return pin
            if driver is None:
                return None
            instance = self.netlist.instances[driver]
            clock = instance.pins.get("CLK", [])
            if not instance.cell.startswith("ICG") or len(clock) != 1:
                return None
            net = clock[0]
        return None


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def trace_chain(graph, index):
    """Follows scan_in[index] through the SI pins to a scan output port."""
    netlist = graph.netlist
    net = f"scan_in[{index}]"
    members = []
    inversions = 0
    visited = set()
    while True:
        ends = []
        for end in graph.through_buffers(net):
            if end[0] == "port":
                if end[1].startswith("scan_out["):
                    ends.append(end)
            elif is_scan_flop(netlist.instances[end[0]].cell) and end[1] == "SI":
                ends.append(end)
        flops = [end for end in ends if end[0] != "port"]
        ports = [end for end in ends if end[0] == "port"]
        if len(flops) == 1 and not ports:
            flop, _, inverted = flops[0]
            if flop in visited:
                return members, inversions, f"loops back at {netlist.instances[flop].name}"
            visited.add(flop)
            members.append(flop)
            inversions += inverted + 1
            pins = netlist.instances[flop].pins
            if not pins.get("QN"):
                return members, inversions, f"ends at {netlist.instances[flop].name}, whose QN is open"
            net = pins["QN"][0]
            continue
        if len(ports) == 1 and not flops:
            _, port, inverted = ports[0]
            inversions += inverted
            if port != f"scan_out[{index}]":
                return members, inversions, f"ends at port {port}"
            return members, inversions, "ok"
        where = netlist.instances[members[-1]].name if members else f"scan_in[{index}]"
        if not ends:
            return members, inversions, f"ends after {where}, which reaches no scan input or port"
        names = [end[1] if end[0] == "port" else netlist.instances[end[0]].name for end in ends]
        return members, inversions, f"forks after {where} into {', '.join(names[:4])}"


def check_drivers(graph, index, members):
    """Walks the traced chain back from scan_out: every net on the way must have exactly one driver."""
    netlist = graph.netlist
    previous = [("port", f"scan_in[{index}]")] + [(member, "QN") for member in members[:-1]]
    ends = [(netlist.instances[member].pins["SI"][0], netlist.instances[member].name) for member in members]
    ends.append((f"scan_out[{index}]", f"scan_out[{index}]"))
    previous.append((members[-1], "QN"))
    for (net, name), wanted in zip(ends, previous):
        driver, pin, _ = graph.source(net)
        if driver is None:
            drivers = [f"{pin_name} of {netlist.instances[source].name}" if source not in ("port", "assign")
                       else f"{source} {pin_name}" for source, pin_name in graph.drivers.get(pin, [])]
            where = f"net {pin}" if pin == name else f"net {pin} before {name}"
            if not drivers:
                return f"{where} has no driver"
            return f"{where} has {len(drivers)} drivers: {', '.join(drivers[:3])}"
        if (driver, pin) != wanted:
            return f"{name} is driven from {pin} of {netlist.instances[driver].name if driver != 'port' else 'a port'}"
    return "ok"


def read_chain_report(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise NetlistError(f"{path}:{number}: cannot read '{line}'")
        chains[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]),
                                  "first": fields[3].replace("\\", ""), "last": fields[4].replace("\\", "")}
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise NetlistError(f"{path}: chains are not numbered from 0 without gaps")
    return chains


def write_wrapper(netlist, path):
    groups = {}
    for port in netlist.port_order:
        match = re.fullmatch(r"(.*)\[(\d+)\]", port)
        if match and port not in netlist.widths:
            base, bit = match.group(1), int(match.group(2))
            groups.setdefault(base, {"direction": netlist.ports[port], "bits": []})["bits"].append(bit)
        else:
            groups[port] = {"direction": netlist.ports[port], "whole": True}
    declarations = []
    connections = []
    for base, group in groups.items():
        direction = f"{group['direction']:6} wire"
        if group.get("whole"):
            width = netlist.widths.get(base)
            packed = f" [{width[0]}:{width[1]}]" if width else ""
            declarations.append(f"  {direction}{packed} {base}")
            connections.append(f"    .{escape(base)}({base})")
            continue
        bits = sorted(group["bits"])
        if bits != list(range(len(bits))):
            raise NetlistError(f"{netlist.path}: bits of port {base} are not 0 to {len(bits) - 1}")
        declarations.append(f"  {direction} [{len(bits) - 1}:0] {base}")
        connections.extend(f"    .{escape(f'{base}[{bit}]')}({base}[{bit}])" for bit in bits)
    lines = [f"// Bus ports around the gate netlist {netlist.path}", "module obmc_gate ("]
    lines.append(",\n".join(declarations))
    lines.append(");\n")
    lines.append(f"  {escape(netlist.module)} u_netlist (")
    lines.append(",\n".join(connections))
    lines.append("  );\n\nendmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_probes(netlist, graph, path):
    """Tasks of the X check: count the unknown flops and clock gate outputs of each clock."""
    flops = defaultdict(list)
    gates = defaultdict(list)
    for instance in netlist.instances:
        if is_scan_flop(instance.cell) or instance.cell.startswith("ICG"):
            clock = instance.pins.get("CLK")
            root = graph.clock_root(clock[0]) if clock else None
            target = gates if instance.cell.startswith("ICG") else flops
            target[root or "none"].append(instance.name)
    lines = ["// Unknown flops and clock gate outputs of the gate netlist, by clock"]
    for kind, groups, pin in (("flops", flops, "QN"), ("gates", gates, "GCLK")):
        for clock in ("clk", "hclk", "none"):
            names = groups.get(clock, [])
            lines.append(f"localparam int {kind.upper()}_{clock.upper()} = {len(names)};")
            lines.append(f"task automatic unknown_{kind}_{clock}(output int count, input int listed);")
            lines.append("  count = 0;")
            for name in names:
                reference = f"dut.u_netlist.{escape(name)}.{pin}"
                lines.append(f"  if ($isunknown({reference})) begin count++; "
                             f"if (count <= listed) $display(\"  unknown {name.replace(chr(92), chr(92) * 2)}\"); end")
            lines.append("endtask")
    Path(path).write_text("\n".join(lines) + "\n")
    return {clock: len(names) for clock, names in flops.items()}, {clock: len(names) for clock, names in gates.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--ports", required=True, help="cell ports as written by scripts/cell_models.tcl")
    parser.add_argument("--models", nargs="+", default=["tb/models"], help="folders of hand-written cell models")
    parser.add_argument("--chain-report", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        netlist = Netlist(arguments.netlist)
        cells = Cells(arguments.ports, arguments.models)
        unmodelled = sorted({instance.cell for instance in netlist.instances} - set(cells.directions))
        if unmodelled:
            raise NetlistError(f"cells without a simulation model: {', '.join(unmodelled)}")
        graph = Graph(netlist, cells)
        report = read_chain_report(arguments.chain_report)
    except (NetlistError, OSError) as error:
        print(f"gate netlist: {error}", file=sys.stderr)
        return 1

    write_wrapper(netlist, out / "obmc_gate.sv")
    flops, gates = write_probes(netlist, graph, out / "probes.svh")

    # Expected length from the chain report. Every scan flop inverts, and the traced path adds its inverters.
    rows = []
    summary = []
    for index, expected in sorted(report.items()):
        members, inversions, status = trace_chain(graph, index)
        names = [netlist.instances[member].name for member in members]
        notes = []
        if status != "ok":
            notes.append(f"netlist path {status} after {len(members)} flops")
        else:
            if len(members) != expected["length"]:
                notes.append(f"netlist path has {len(members)} flops")
            if names[-1] != expected["last"]:
                notes.append(f"last flop is {names[-1]}")
            drivers = check_drivers(graph, index, members)
            if drivers != "ok":
                notes.append(drivers)
        if names and names[0] != expected["first"]:
            notes.append(f"first flop is {names[0]}")
        inverting = (inversions - len(members) + expected["length"]) % 2
        note = "; ".join(notes) if notes else "netlist path matches the chain report"
        rows.append(f"{index} {expected['clock']} {expected['length']} {inverting} {1 if not notes else 0} {note}")
        summary.append(f"chain {index:2} {expected['clock']:4} {expected['length']:5} flops, "
                       f"{'inverting' if inverting else 'not inverting'}: {note}")
    (out / "chains.txt").write_text("\n".join(rows) + "\n")

    total = sum(1 for instance in netlist.instances if is_scan_flop(instance.cell))
    chained = sum(chain["length"] for chain in report.values())
    lines = [f"netlist {netlist.path}: module {netlist.module}, {len(netlist.instances)} instances, "
             f"{sum(len(netlist.port_bits(port)) for port in netlist.port_order)} port bits",
             f"scan flops {total}, in the chain report {chained}",
             "flops by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(flops.items())),
             "clock gates by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(gates.items()))]
    lines.extend(summary)
    shorted = sorted(net for net, drivers in graph.drivers.items() if len(drivers) > 1)
    floating = sorted(net for net, loads in graph.loads.items() if loads and not graph.drivers.get(net))
    lines.append(f"nets with more than one driver: {len(shorted)}" + (f" ({', '.join(shorted[:8])})" if shorted else ""))
    lines.append(f"nets with loads and no driver: {len(floating)}" + (f" ({', '.join(floating[:8])})" if floating else ""))
    (out / "netlist.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if flops.get("none") or gates.get("none"):
        print("gate netlist: some flops or clock gates reach neither clk nor hclk", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
