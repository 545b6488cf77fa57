#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist and write the testbench's tap list."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[LRS]+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_[LRS]+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_[LRS]+$")
ROOT_GATE = "u_root_gate/u_icg"


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb)
        self.vectors = {}      # wire or port name -> (msb, lsb)
        self.cells = {}        # instance -> (type, {pin: [bit nets, msb first]})
        self.aliases = {}      # assign target -> source


def bits(name, vectors):
    if name in vectors:
        msb, lsb = vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def parse_netlist(path):
    """Structural Verilog as written by OpenROAD or Yosys, one level per module."""
    try:
        text = open(path).read()
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise TraceError(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise TraceError(f"{path}: expected '{expected}', found '{token}'")
        return token

    def range_of():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def net(module):
        if position < len(tokens) and tokens[position] == ")":
            return []
        token = take()
        if token == "{":
            items = []
            while True:
                items.extend(net(module))
                separator = take()
                if separator == "}":
                    return items
                if separator != ",":
                    raise TraceError(f"{path}: bad concatenation in {module.name}")
        if token[0].isdigit():
            return [token]
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{token}[{high}]"]
        return bits(token, module.vectors)

    while position < len(tokens):
        take("module")
        module = Module(take())
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                width = range_of() if tokens[position] == "[" else None
                names = [take()]
                while take() == ",":
                    names.append(take())
                for name in names:
                    if width:
                        module.vectors[name] = width
                    if keyword != "wire":
                        module.ports[name] = (keyword, *(width or (None, None)))
                continue
            if keyword == "assign":
                target = net(module)
                take("=")
                source = net(module)
                take(";")
                if len(target) != len(source):
                    raise TraceError(f"{path}: assign of unequal widths in {module.name}")
                module.aliases.update(zip(target, source))
                continue
            instance = take()
            pins = {}
            take("(")
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token != ".":
                    raise TraceError(f"{path}: unparsed connection in {instance}")
                pin = take()
                take("(")
                pins[pin] = net(module)
                take(")")
            take(";")
            module.cells[instance] = (keyword, pins)
    return modules


def cell_directions(paths):
    """Pin directions of the leaf cells and macros, from their models."""
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\b(.*?)(?=;|\)\s*;|\b(?:input|output|inout)\b)", re.S)
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise TraceError(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = directions.setdefault(match.group(1), {})
            for direction, names in declaration.findall(match.group(2)):
                names = re.sub(r"\[[^\]]*\]|\b(wire|logic|reg)\b", " ", names)
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    pins[name] = direction
    return directions


def reference(net):
    """The testbench's spelling of a net, relative to its module."""
    if net.startswith("\\"):
        return net + " "
    return net


class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = dict(directions)
        for module in modules.values():
            self.directions[module.name] = {name: port[0] for name, port in module.ports.items()}
        self.drivers = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}

        def claim(net, source):
            if net in drivers:
                raise TraceError(f"{module.name}: net {net} has two drivers")
            drivers[net] = source

        for name, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for bit in bits(name, module.vectors):
                    claim(bit, ("port", bit))
        for target, source in module.aliases.items():
            claim(target, ("assign", source))
        for instance, (kind, pins) in module.cells.items():
            pin_directions = self.directions.get(kind)
            if pin_directions is None:
                raise TraceError(f"{module.name}: no model for cell {kind} ({instance})")
            for pin, nets in pins.items():
                direction = pin_directions.get(pin)
                if direction is None:
                    raise TraceError(f"{module.name}: {kind} has no pin {pin} ({instance})")
                if direction == "output":
                    for index, net in enumerate(nets):
                        claim(net, ("cell", instance, pin, len(nets) - 1 - index))
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module, net):
        """Walk back from a net to an input port, through buffers, inverters,
        scan flops and the chains of child blocks. Returns the port bit, the
        flops from the scan input on as (block path, name, QN net, inversions
        up to its QN) and the inversions of the whole path."""
        drivers = self.driver_map(module)
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"{module.name}: chain loops at {net}")
            seen.add(net)
            source = drivers.get(net)
            if source is None:
                raise TraceError(f"{module.name}: net {net} has no driver")
            if source[0] == "port":
                break
            if source[0] == "assign":
                net = source[1]
                continue
            _, instance, pin, bit = source
            kind, pins = module.cells[instance]
            if BUFFER.match(kind) and pin == "Y":
                net = pins["A"][0]
            elif INVERTER.match(kind) and pin == "Y":
                inversions += 1
                net = pins["A"][0]
            elif SCAN_FLOP.match(kind) and pin == "QN":
                inversions += 1
                flops.append(((), instance, pins["QN"][0], inversions))
                net = pins["SI"][0]
            elif kind in self.modules and pin == "scan_out":
                child = self.modules[kind]
                port, inner, inner_inversions = self.trace(child, f"scan_out[{bit}]")
                if port != f"scan_in[{bit}]":
                    raise TraceError(f"{kind}: scan_out[{bit}] traces back to {port}")
                for block, name, qn, count in reversed(inner):
                    flops.append(((instance, *block), name, qn,
                                  inversions + inner_inversions - count + 1))
                inversions += inner_inversions
                net = pins["scan_in"][len(pins["scan_in"]) - 1 - bit]
            else:
                raise TraceError(f"{module.name}: {net} is driven by {kind} {instance} pin {pin}, "
                                 "not by a buffer, inverter or scan flop")
        # Inversions were counted from the scan output backwards. Turn them
        # into counts from the scan input to each flop's QN.
        ordered = []
        for block, name, qn, count in reversed(flops):
            ordered.append((block, name, qn, inversions - count + 1))
        return net, ordered, inversions

    def scan_flops(self, module, block=()):
        found = []
        for instance, (kind, pins) in module.cells.items():
            if SCAN_FLOP.match(kind):
                found.append((block, instance, pins))
            elif kind in self.modules:
                found.extend(self.scan_flops(self.modules[kind], (*block, instance)))
        return found


def trace_design(netlists, top, chains, models):
    modules = {}
    for path in netlists:
        for name, module in parse_netlist(path).items():
            if name in modules:
                raise TraceError(f"module {name} is defined twice")
            modules[name] = module
    if top not in modules:
        raise TraceError(f"no module {top} in {' '.join(netlists)}")
    design = Design(modules, cell_directions(models))
    module = modules[top]
    if module.ports.get("scan_out", (None,))[0] != "output":
        raise TraceError(f"{top} has no scan_out port")
    width = abs(module.ports["scan_out"][1] - module.ports["scan_out"][2]) + 1
    if width != chains:
        raise TraceError(f"{top} has {width} scan outputs, {chains} expected")

    traced = []
    used = {}
    for index in range(chains):
        port, flops, inversions = design.trace(module, f"scan_out[{index}]")
        if port != f"scan_in[{index}]":
            raise TraceError(f"scan_out[{index}] traces back to {port}, not scan_in[{index}]")
        if not flops:
            raise TraceError(f"chain {index} holds no scan flop")
        for block, name, _, _ in flops:
            if (block, name) in used:
                raise TraceError(f"flop {display(block, name)} is on chains {used[block, name]} and {index}")
            used[block, name] = index
        traced.append({"index": index, "flops": flops, "inversions": inversions})

    # Every scan flop is on a chain, except synchronizers held out with SI on
    # their own D. A synchronizer is known by its first stage (stage1).
    flops = design.scan_flops(module)
    stages = {(block, name.rsplit("/", 1)[0]) for block, name, _ in flops if "/stage1" in name}
    held = []
    for block, name, pins in flops:
        if (block, name) in used:
            continue
        if pins.get("SI") == pins.get("D") and (block, name.rsplit("/", 1)[0]) in stages:
            held.append(display(block, name))
            continue
        raise TraceError(f"scan flop {display(block, name)} is on no chain")

    # Root clock gates of the slices, and their enables.
    gates = []
    if "\\" + ROOT_GATE in module.cells:
        gates.append(((), module, None))
    for instance, (kind, pins) in module.cells.items():
        if kind in modules:
            if "\\" + ROOT_GATE not in modules[kind].cells:
                raise TraceError(f"{instance}: no root clock gate {ROOT_GATE}")
            gates.append(((instance,), modules[kind], pins["clk_en"][0]))
    return module, traced, held, gates


def display(block, name=None):
    return "/".join(part.lstrip("\\") for part in (*block, *([name] if name else [])))


def hierarchical(block, net):
    return ".".join(["dut", *(reference(part) for part in block), reference(net)])


def write_include(path, traced, gates):
    taps = []
    parities = []
    lengths = []
    offsets = []
    inversions = []
    for chain in traced:
        offsets.append(len(taps))
        lengths.append(len(chain["flops"]))
        inversions.append(chain["inversions"] & 1)
        for block, _, qn, count in chain["flops"]:
            taps.append(hierarchical(block, qn))
            parities.append(count & 1)

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    def packed(values):
        number = 0
        for index, value in enumerate(values):
            number |= value << index
        return f"{len(values)}'h{number:x}"

    with open(path, "w") as out:
        out.write("// Generated by trace_chains.py from the netlist\n")
        out.write(f"localparam int CHAINS = {len(traced)};\n")
        out.write(f"localparam int TAPS = {len(taps)};\n")
        out.write(f"localparam int GATES = {len(gates)};\n")
        out.write(f"localparam int LENGTH [CHAINS] = {array(lengths)};\n")
        out.write(f"localparam int OFFSET [CHAINS] = {array(offsets)};\n")
        out.write(f"localparam bit [CHAINS-1:0] OUT_PARITY = {packed(inversions)};\n")
        out.write(f"localparam bit [TAPS-1:0] TAP_PARITY = {packed(parities)};\n\n")
        out.write("logic [TAPS-1:0] tap;\n")
        for index, name in enumerate(taps):
            out.write(f"assign tap[{index}] = {name};\n")
        out.write("\nlogic [GATES-1:0] root_clk;\nlogic [GATES-1:0] root_enable;\n")
        for index, (instance, child, enable) in enumerate(gates):
            gclk = child.cells["\\" + ROOT_GATE][1]["GCLK"][0]
            out.write(f"assign root_clk[{index}] = {hierarchical(instance, gclk)};\n")
            if enable is None:
                out.write(f"assign root_enable[{index}] = dut.clk_en;\n")
            else:
                out.write(f"assign root_enable[{index}] = {hierarchical((), enable)};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--include")
    args = parser.parse_args()
    try:
        _, traced, held, gates = trace_design(args.netlist, args.top, args.chains, args.models)
    except TraceError as error:
        print(f"trace: {error}", file=sys.stderr)
        return 1
    if args.include:
        write_include(args.include, traced, gates)
    for chain in traced:
        flops = chain["flops"]
        print(f"chain {chain['index']}: {len(flops)} flops, {chain['inversions']} inversions, "
              f"first {flops[0][1]}, last {flops[-1][1]}")
    print(f"{len(held)} scan flops held out, {len(gates)} root clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
