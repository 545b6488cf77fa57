#!/usr/bin/env python3
"""Functional patch of a placed netlist from a resynthesized one.

Both netlists are read as connectivity dumps (dump_netlist.tcl). Every net of
each is simulated on the same biased random values at the common sources
(ports, registers by name, macro outputs), so a net of the new netlist that
has the signature of a net in the database is taken as that net. The patch
rebuilds each endpoint whose function changed or that is new, copying gates
from the new netlist back to the first nets that the database already has,
and sweeps the gates that no longer drive anything. It writes the patch as a
Tcl script for eco.tcl and a summary.
"""

import argparse
import collections
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys

# Source values: 128 patterns at each bias, so that wide ANDs, ORs and
# comparators also take both values somewhere.
BIASES = (0.5, 0.5, 0.75, 0.9, 0.97, 0.25, 0.1, 0.03)
CHUNK = 128
WIDTH = CHUNK * len(BIASES)
MASK = (1 << WIDTH) - 1

SCAN_PINS = {"SE", "SI"}
CLOCK_PINS = {"CLK"}
IGNORED_PORTS = ("scan_out",)


# Liberty

def parse_function(text):
    """A Liberty function as a tree of ("not", a), ("and", a, b), ("or", a, b),
    ("xor", a, b), ("pin", name) and ("const", 0 or 1)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            value = ("const", int(token))
        else:
            value = ("pin", token)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, primary())
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = ("xor", value, product())
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, xor())
        return value

    result = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return result


def to_python(tree):
    kind = tree[0]
    if kind == "pin":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "MASK" if tree[1] else "0"
    if kind == "not":
        return f"(MASK ^ {to_python(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_python(tree[1])} {operator} {to_python(tree[2])})"


def to_smt(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {to_smt(tree[1], pins)})"
    return f"({kind} {to_smt(tree[1], pins)} {to_smt(tree[2], pins)})"


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.functions = {}
        self.inputs = []
        self.outputs = []


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("}", index)
                opening = text.find("{", index)
                if opening != -1 and opening < brace:
                    depth += 1
                    index = opening + 1
                else:
                    depth -= 1
                    index = brace + 1
            body = text[start:index]
            if name in cells:
                continue
            cell = Cell(name)
            if re.search(r"\bff\s*\(", body) or re.search(r"\blatch\s*\(", body):
                cell.kind = "seq"
            if "clock_gating_integrated_cell" in body:
                cell.kind = "icg"
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_depth = 1
                pin_index = pin_start
                while pin_depth:
                    brace = body.find("}", pin_index)
                    opening = body.find("{", pin_index)
                    if opening != -1 and opening < brace:
                        pin_depth += 1
                        pin_index = opening + 1
                    else:
                        pin_depth -= 1
                        pin_index = brace + 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                direction = direction.group(1) if direction else "input"
                if direction == "output":
                    cell.outputs.append(pin.group(1))
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                    if function and cell.kind == "comb":
                        cell.functions[pin.group(1)] = parse_function(function.group(1))
                        cell.trees = cell.functions
                elif direction == "input":
                    cell.inputs.append(pin.group(1))
            cells[name] = cell
    for cell in cells.values():
        if cell.kind == "comb":
            cell.code = {pin: compile(to_python(tree), cell.name + "." + pin, "eval")
                         for pin, tree in cell.functions.items()}
    return cells


# Netlists

class Inst:
    __slots__ = ("name", "master", "x", "y", "status", "pins", "directions")

    def __init__(self, name, master, x, y, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.status = status
        self.pins = {}
        self.directions = {}


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.port_directions = {}
        self.insts = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        inst = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "B":
                    _, name, direction, net = fields
                    self.ports[name] = net
                    self.port_directions[name] = direction
                    if net != "-":
                        if direction == "INPUT":
                            self.drivers[net] = ("port", name)
                        else:
                            self.loads[net].append(("port", name))
                elif fields[0] == "I":
                    _, name, master, x, y, status = fields
                    inst = Inst(name, master, int(x), int(y), status)
                    self.insts[name] = inst
                elif fields[0] == "P":
                    _, pin, direction, net = fields
                    inst.pins[pin] = net
                    inst.directions[pin] = direction
                    if direction == "OUTPUT":
                        self.drivers[net] = (inst.name, pin)
                    else:
                        self.loads[net].append((inst.name, pin))


def register_key(name):
    index = name.rfind("$_")
    if index > 0 and name.endswith("_"):
        return name[:index]
    return name


def source_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for chunk, bias in enumerate(BIASES):
        bits = 0
        for bit in range(CHUNK):
            if generator.random() < bias:
                bits |= 1 << bit
        value |= bits << (chunk * CHUNK)
    return value


class Evaluated:
    """Signatures of every net of a netlist."""

    def __init__(self, netlist, cells, alias=None):
        self.netlist = netlist
        self.cells = cells
        self.alias = alias or {}
        self.values = {}
        self.kind = {}
        self.flops = {}
        for name, inst in netlist.insts.items():
            cell = cells.get(inst.master)
            if cell is None and not inst.pins:
                self.kind[name] = "physical"
            elif cell is None and "_ASAP7_" in inst.master:
                raise SystemExit(f"netlist_patch: no Liberty function for {inst.master}")
            elif cell is None:
                self.kind[name] = "macro"
            elif cell.kind == "seq":
                self.kind[name] = "flop"
                self.flops.setdefault(self.register(name), []).append(name)
            elif cell.kind == "icg":
                self.kind[name] = "icg"
            elif not cell.outputs:
                self.kind[name] = "physical"
            else:
                self.kind[name] = "comb"
        self.evaluate()

    def register(self, name):
        return self.alias.get(name, register_key(name))

    def source_key(self, inst, pin):
        kind = self.kind[inst.name]
        if kind == "flop":
            return "flop:" + self.register(inst.name) + "/" + pin
        if kind == "icg":
            return "clock:" + inst.name
        return "macro:" + inst.name + "/" + pin

    def evaluate(self):
        netlist = self.netlist
        for name, net in netlist.ports.items():
            if net != "-" and netlist.port_directions[name] == "INPUT":
                self.values[net] = source_value("port:" + name)
        pending = []
        for name, inst in netlist.insts.items():
            kind = self.kind[name]
            if kind in ("flop", "icg", "macro"):
                for pin, net in inst.pins.items():
                    if inst.directions[pin] == "OUTPUT":
                        self.values[net] = source_value(self.source_key(inst, pin))
            elif kind == "comb":
                pending.append(inst)
        # levelize by repeated passes over the unevaluated gates
        waiting = collections.defaultdict(list)
        missing = {}
        ready = []
        for inst in pending:
            count = 0
            for pin, net in inst.pins.items():
                if inst.directions[pin] != "OUTPUT" and net not in self.values:
                    waiting[net].append(inst)
                    count += 1
            missing[inst.name] = count
            if count == 0:
                ready.append(inst)
        done = 0
        while ready:
            inst = ready.pop()
            cell = self.cells[inst.master]
            inputs = {pin: self.values.get(net, 0) for pin, net in inst.pins.items() if inst.directions[pin] != "OUTPUT"}
            for pin in cell.inputs:
                inputs.setdefault(pin, 0)
            for pin, code in cell.code.items():
                net = inst.pins.get(pin)
                if net is None:
                    continue
                self.values[net] = eval(code, {"MASK": MASK}, {"v": inputs}) & MASK
                for load in waiting.pop(net, []):
                    missing[load.name] -= 1
                    if missing[load.name] == 0:
                        ready.append(load)
            done += 1
        unevaluated = [inst.name for inst in pending if missing[inst.name] > 0]
        if unevaluated:
            raise SystemExit(f"netlist_patch: {len(unevaluated)} gates on a loop or an undriven net, e.g. {unevaluated[:5]}")

    def source_of(self, net):
        """The source key of a net that a port, register, gate or macro drives, else None."""
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return "undriven:" + net
        if driver[0] == "port":
            return "port:" + driver[1]
        inst = self.netlist.insts[driver[0]]
        if self.kind[inst.name] == "comb":
            return None
        return self.source_key(inst, driver[1])

    def structure(self, net, memo):
        """A hash of the gates behind a net, back to its sources."""
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.source_of(current)
            if source is not None:
                memo[current] = hashlib.sha1(source.encode()).hexdigest()
                stack.pop()
                continue
            inst_name, pin = self.netlist.drivers[current]
            inst = self.netlist.insts[inst_name]
            inputs = [(p, n) for p, n in sorted(inst.pins.items()) if inst.directions[p] != "OUTPUT"]
            missing = [n for _, n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            text = inst.master + "." + pin + "(" + ",".join(p + "=" + memo[n] for p, n in inputs) + ")"
            memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    def smt(self, net, prefix, names, lines, sources):
        """SMT definitions of a net's cone; returns the net's SMT name."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            source = self.source_of(current)
            if source is not None:
                if source not in sources:
                    sources[source] = f"s{len(sources)}"
                    lines.append(f"(declare-const {sources[source]} Bool)")
                names[current] = sources[source]
                stack.pop()
                continue
            inst_name, pin = self.netlist.drivers[current]
            inst = self.netlist.insts[inst_name]
            cell = self.cells[inst.master]
            missing = [n for p, n in inst.pins.items() if inst.directions[p] != "OUTPUT" and n not in names]
            if missing:
                stack.extend(missing)
                continue
            pins = {p: names[n] for p, n in inst.pins.items() if inst.directions[p] != "OUTPUT"}
            for unused in cell.inputs:
                pins.setdefault(unused, "false")
            name = f"{prefix}{len(names)}"
            lines.append(f"(define-fun {name} () Bool {to_smt(cell.functions[pin], pins)})")
            names[current] = name
            stack.pop()
        return names[net]

    def blif(self, net, prefix, names, lines, sources):
        """BLIF gates of a net's cone; returns the net's BLIF name."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            source = self.source_of(current)
            if source is not None:
                if source not in sources:
                    sources[source] = f"s{len(sources)}"
                names[current] = sources[source]
                stack.pop()
                continue
            inst_name, pin = self.netlist.drivers[current]
            inst = self.netlist.insts[inst_name]
            cell = self.cells[inst.master]
            missing = [n for p, n in inst.pins.items() if inst.directions[p] != "OUTPUT" and n not in names]
            if missing:
                stack.extend(missing)
                continue
            inputs = [p for p in cell.inputs if p in inst.pins]
            name = f"{prefix}{len(names)}"
            lines.append(".names " + " ".join([names[inst.pins[p]] for p in inputs] + [name]))
            code = cell.code[pin]
            rows = 0
            for minterm in range(1 << len(inputs)):
                values = {p: (minterm >> index) & 1 for index, p in enumerate(inputs)}
                for unused in cell.inputs:
                    values.setdefault(unused, 0)
                if eval(code, {"MASK": 1}, {"v": values}) & 1:
                    lines.append("".join(str(values[p]) for p in inputs) + " 1")
                    rows += 1
            if not inputs and rows:
                lines.append("1")
            names[current] = name
            stack.pop()
        return names[net]

    def endpoints(self):
        """Endpoint key -> net, for register data, gate enables, macro inputs and outputs."""
        found = {}
        netlist = self.netlist
        for name, net in netlist.ports.items():
            if netlist.port_directions[name] == "OUTPUT" and net != "-" and not name.startswith(IGNORED_PORTS):
                found["port:" + name] = net
        for name, inst in netlist.insts.items():
            kind = self.kind[name]
            if kind not in ("flop", "icg", "macro"):
                continue
            for pin, net in inst.pins.items():
                if inst.directions[pin] == "OUTPUT" or pin in CLOCK_PINS:
                    continue
                if kind == "flop" and pin in SCAN_PINS:
                    continue
                if kind == "icg" and pin == "SE":
                    continue
                if kind == "flop":
                    found["flop:" + self.register(name) + "/" + pin] = net
                else:
                    found["pin:" + name + "/" + pin] = net
        return found


# Proofs

class Prover:
    """Equivalence of net pairs (new netlist, database) by z3, in parallel
    batches. A pair that z3 cannot settle in time counts as unequal, which
    only costs a copied gate."""

    def __init__(self, old, new, jobs=8, timeout_ms=10000):
        self.old = old
        self.new = new
        self.jobs = jobs
        self.timeout_ms = timeout_ms
        self.results = {}
        self.unknown = 0
        self.undecided = set()
        self.by_abc = 0

    def script(self, pairs):
        lines = [f"(set-option :timeout {self.timeout_ms})"]
        sources = {}
        old_names = {}
        new_names = {}
        queries = []
        for new_net, old_net in pairs:
            a = self.new.smt(new_net, "n", new_names, lines, sources)
            b = self.old.smt(old_net, "o", old_names, lines, sources)
            queries.append(f"(push)(assert (not (= {a} {b})))(check-sat)(pop)")
        return "\n".join(lines + queries) + "\n"

    def check(self, pairs):
        pending = [pair for pair in dict.fromkeys(pairs) if pair not in self.results]
        if not pending:
            return
        size = (len(pending) + self.jobs - 1) // self.jobs
        chunks = [pending[start:start + size] for start in range(0, len(pending), size)]
        runs = []
        for chunk in chunks:
            process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                       stderr=subprocess.PIPE, text=True)
            runs.append((chunk, process, self.script(chunk)))
        for chunk, process, script in runs:
            stdout, stderr = process.communicate(script)
            answers = [line.strip() for line in stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
            if len(answers) != len(chunk):
                raise SystemExit(f"netlist_patch: z3 answered {len(answers)} of {len(chunk)} checks: "
                                 f"{stderr[:500]} {stdout[:500]}")
            for pair, answer in zip(chunk, answers):
                self.results[pair] = answer == "unsat"
                self.unknown += answer == "unknown"
                if answer == "unknown":
                    self.undecided.add(pair)

    def settle(self, pairs, folder):
        """Pairs that z3 left undecided, by ABC's combinational check."""
        undecided = [pair for pair in dict.fromkeys(pairs) if pair in self.undecided]
        for index, (new_net, old_net) in enumerate(undecided):
            sources = {}
            files = []
            for side, evaluated, net in (("new", self.new, new_net), ("old", self.old, old_net)):
                lines = []
                top = evaluated.blif(net, side[0], {}, lines, sources)
                files.append((side, top, lines))
            paths = []
            for side, top, lines in files:
                path = os.path.join(folder, f"cone_{index}_{side}.blif")
                with open(path, "w") as out:
                    out.write(f".model cone\n.inputs {' '.join(sorted(sources.values()))}\n.outputs y\n")
                    out.write("\n".join(lines) + "\n")
                    out.write(f".names {top} y\n1 1\n.end\n")
                paths.append(path)
            result = subprocess.run(["yosys-abc", "-c", f"cec -T 120 {paths[0]} {paths[1]}"],
                                    capture_output=True, text=True, timeout=600)
            equal = "Networks are equivalent" in result.stdout
            self.results[(new_net, old_net)] = equal
            self.undecided.discard((new_net, old_net))
            self.by_abc += 1

    def equal(self, new_net, old_net):
        return self.results.get((new_net, old_net))


# Patch

BUFFER = re.compile(r"^(BUF|HB|CKBUF|clkbuf|hold|delay)", re.IGNORECASE)


class Patch:
    """One attempt at the patch, given the matches refuted so far."""

    def __init__(self, old, new, cells, prefix, candidates, prover, unchanged, structural, no_match):
        self.structural = structural
        self.no_match = no_match
        self.old = old
        self.new = new
        self.cells = cells
        self.prefix = prefix
        self.candidates = candidates
        self.prover = prover
        self.unchanged = unchanged
        self.mapped = {}
        self.outputs = {}
        self.created_insts = []
        self.created_nets = []
        self.connections = []
        self.rewired = []
        self.new_flops = []
        self.claims = []
        self.count = 0

    def name(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def old_flop(self, new_name):
        names = self.old.flops.get(self.new.register(new_name), [])
        return names[0] if len(names) == 1 else None

    def output_net(self, inst_name, pin):
        inst = self.old.netlist.insts[inst_name]
        net = inst.pins.get(pin) or self.outputs.get((inst_name, pin))
        if net is None:
            net = self.name("net")
            self.created_nets.append(net)
            self.connections.append((inst_name, pin, net))
            self.outputs[(inst_name, pin)] = net
        return net

    def match(self, net):
        """A database net taken for a new net: one of the same structure
        as a reference net of that name, else proven, else not yet tried."""
        if net in self.no_match:
            return None
        value = self.new.values[net]
        same = self.structural.get(net)
        if same is not None:
            return same
        for old_net in self.candidates.get(value, ()):
            verdict = self.prover.equal(net, old_net)
            if verdict is False:
                continue
            if verdict is None:
                self.claims.append((net, old_net))
            return old_net
        return None

    def build(self, net):
        """The database net that carries the new netlist's net."""
        if net in self.mapped:
            return self.mapped[net]
        new = self.new.netlist
        driver = new.drivers.get(net)
        if driver is None:
            raise SystemExit(f"netlist_patch: new net {net} has no driver")
        inst_name, pin = driver
        if inst_name == "port":
            result = self.old.netlist.ports[pin]
            if result == "-":
                raise SystemExit(f"netlist_patch: port {pin} is unconnected in the database")
        else:
            inst = new.insts[inst_name]
            kind = self.new.kind[inst_name]
            if kind == "flop":
                existing = self.old_flop(inst_name)
                result = self.output_net(existing, pin) if existing else self.create(inst, net)
            elif kind in ("macro", "icg"):
                if inst_name not in self.old.netlist.insts:
                    raise SystemExit(f"netlist_patch: {inst_name} is not in the database")
                result = self.output_net(inst_name, pin)
            elif not self.cells[inst.master].inputs:
                result = self.create(inst, net)
            else:
                result = self.match(net) or self.create(inst, net)
        result = self.behind_port_buffer(result)
        self.mapped[net] = result
        return result

    def behind_port_buffer(self, net):
        """The flow buffers every input port, and the port keeps that one
        load: a new load of an input port's net, whether reached from the
        port or matched to its net, goes on the buffer's output."""
        driver = self.old.netlist.drivers.get(net)
        if not driver or driver[0] != "port":
            return net
        loads = self.old.netlist.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] != "port":
            buffer = self.old.netlist.insts[loads[0][0]]
            outputs = [n for p, n in buffer.pins.items() if buffer.directions[p] == "OUTPUT"]
            if BUFFER.match(buffer.master) and len(outputs) == 1:
                return outputs[0]
        return net

    def create(self, inst, out_net):
        kind = self.new.kind[inst.name]
        # A new register keeps its name from the resynthesized netlist, so
        # that sign-off's crossings and equivalence find it as the RTL names
        # it; the other new cells are numbered.
        if kind == "flop" and inst.name not in self.old.netlist.insts:
            name = inst.name
        else:
            name = self.name("cell")
        self.created_insts.append((name, inst.master, inst.name))
        if kind == "flop":
            self.new_flops.append((name, inst.name))
        for pin, net in inst.pins.items():
            if inst.directions[pin] == "OUTPUT":
                created = self.name("net")
                self.created_nets.append(created)
                self.mapped[net] = created
                self.connections.append((name, pin, created))
        for pin, net in inst.pins.items():
            if inst.directions[pin] == "OUTPUT":
                continue
            if kind == "flop" and (pin in CLOCK_PINS or pin in SCAN_PINS):
                continue
            self.connections.append((name, pin, self.build(net)))
        return self.mapped[out_net]

    def run(self, old_ends, new_ends, reference):
        self.changed = []
        self.added = []
        for key, net in sorted(new_ends.items()):
            if key not in old_ends:
                self.added.append(key)
                continue
            old_net = old_ends[key]
            if reference.get(key) == "same":
                continue
            if self.old.values.get(old_net) != self.new.values.get(net):
                self.changed.append(key)
                continue
            verdict = self.prover.equal(net, old_net)
            if verdict is None:
                self.claims.append((net, old_net))
            elif verdict is False:
                self.changed.append(key)
        self.dropped = sorted(key for key in old_ends if key not in new_ends)
        for key in self.added:
            if not key.startswith("flop:"):
                raise SystemExit(f"netlist_patch: endpoint {key} is new but not a register")
        for key in self.changed:
            self.rewired.append((key, old_ends[key], self.build(new_ends[key])))
        # new registers, with the data of every pin but clock and scan
        for name, inst in sorted(self.new.netlist.insts.items()):
            if self.new.kind[name] != "flop" or self.old_flop(name):
                continue
            outputs = [net for pin, net in inst.pins.items() if inst.directions[pin] == "OUTPUT"]
            if not outputs:
                raise SystemExit(f"netlist_patch: new register {name} drives nothing")
            self.build(outputs[0])

    def overloaded(self, limit):
        """New nets matched to a start gate's net that would gain more than
        limit loads. Their gates are copied instead, so that the patch does
        not slow the start's paths through that net."""
        counts = collections.Counter(net for _, _, net in self.connections)
        created = set(self.created_nets)
        heavy = {net for net, count in counts.items() if count > limit and net not in created}
        found = set()
        for new_net, old_net in self.mapped.items():
            if old_net not in heavy:
                continue
            driver = self.old.netlist.drivers.get(old_net)
            if driver and driver[0] != "port" and self.old.kind[driver[0]] == "comb":
                found.add(new_net)
        return found

    def endpoint_pin(self, key):
        if key.startswith("port:"):
            return ("port", key[len("port:"):])
        if key.startswith("flop:"):
            register, pin = key[len("flop:"):].rsplit("/", 1)
            names = self.old.flops.get(register, [])
            if len(names) != 1:
                raise SystemExit(f"netlist_patch: {register} is {len(names)} registers in the database")
            return (names[0], pin)
        inst, pin = key[len("pin:"):].rsplit("/", 1)
        return (inst, pin)

    def sweep(self):
        """Database gates left driving nothing once the endpoints are rewired."""
        old = self.old.netlist
        loads = {net: list(entries) for net, entries in old.loads.items()}
        for key, old_net, new_net in self.rewired:
            inst, pin = self.endpoint_pin(key)
            loads[old_net] = [entry for entry in loads.get(old_net, []) if entry != (inst, pin)]
        used = collections.defaultdict(int)
        for _, _, net in self.connections:
            used[net] += 1
        removed = []
        queue = [old_net for _, old_net, _ in self.rewired]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen or loads.get(net) or used.get(net):
                continue
            driver = old.drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            inst = old.insts[driver[0]]
            if self.old.kind[inst.name] != "comb":
                continue
            outputs = [n for p, n in inst.pins.items() if inst.directions[p] == "OUTPUT"]
            if any(loads.get(n) or used.get(n) for n in outputs):
                continue
            seen.add(net)
            removed.append(inst.name)
            for pin, input_net in inst.pins.items():
                if inst.directions[pin] == "OUTPUT":
                    continue
                loads[input_net] = [entry for entry in loads.get(input_net, []) if entry != (inst.name, pin)]
                queue.append(input_net)
        self.removed = sorted(set(removed))

    def clock_of(self, new_name):
        """The clock gate instance or port that clocks a new register."""
        new = self.new.netlist
        net = new.insts[new_name].pins.get("CLK")
        for _ in range(64):
            driver = new.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return "port:" + driver[1]
            inst = new.insts[driver[0]]
            if self.new.kind[inst.name] == "icg":
                return "gate:" + inst.name
            inputs = [n for p, n in inst.pins.items() if inst.directions[p] != "OUTPUT"]
            if len(inputs) != 1:
                return None
            net = inputs[0]
        return None

    def write(self, path):
        with open(path, "w") as out:
            out.write("# Generated by eco/netlist_patch.py\n")
            for net in self.created_nets:
                out.write(f"prc::eco::net {{{net}}}\n")
            for name, master, source in self.created_insts:
                out.write(f"prc::eco::cell {{{name}}} {master} {{{source}}}\n")
            for inst, pin, net in self.connections:
                out.write(f"prc::eco::connect {{{inst}}} {pin} {{{net}}}\n")
            for key, old_net, new_net in self.rewired:
                inst, pin = self.endpoint_pin(key)
                if inst == "port":
                    out.write(f"prc::eco::rewire_port {{{pin}}} {{{new_net}}}\n")
                else:
                    out.write(f"prc::eco::rewire {{{inst}}} {pin} {{{new_net}}}\n")
            for name, source in self.new_flops:
                out.write(f"prc::eco::flop {{{name}}} {{{self.clock_of(source)}}}\n")
            for name in self.removed:
                out.write(f"prc::eco::remove {{{name}}}\n")


AUTO_NAME = re.compile(r"(^|/)_\d+_$")


def match_unnamed(old, new, cells):
    """Registers that synthesis named by number in one netlist and not the
    other are paired by the signature of their data input, with every pair
    found so far taken as one register. Returns the new netlist's aliases."""
    alias = {}
    for _ in range(8):
        evaluated = Evaluated(new.netlist, cells, alias)
        new_left = {name for names in evaluated.flops.values() for name in names
                    if evaluated.register(name) not in old.flops and AUTO_NAME.search(name)}
        old_left = {name for key, names in old.flops.items() for name in names
                    if key not in evaluated.flops and AUTO_NAME.search(name)}
        if not new_left or not old_left:
            return alias, evaluated
        by_value = {}
        for name in old_left:
            by_value.setdefault(old.values.get(old.netlist.insts[name].pins.get("D")), []).append(name)
        found = 0
        for name in sorted(new_left):
            value = evaluated.values.get(new.netlist.insts[name].pins.get("D"))
            matches = by_value.get(value, [])
            if len(matches) == 1:
                alias[name] = register_key(matches[0])
                by_value[value] = []
                found += 1
        if not found:
            return alias, evaluated
    return alias, Evaluated(new.netlist, cells, alias)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="dump of the placed database")
    parser.add_argument("--new", required=True, help="dump of the resynthesized netlist")
    parser.add_argument("--reference", required=True, help="dump of the database's own synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--max-new-loads", type=int, default=4, help="loads the patch may add to a start gate's net")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = read_liberty(args.liberty)
    old = Evaluated(Netlist(args.old), cells)
    reference = Evaluated(Netlist(args.reference), cells)
    alias, new = match_unnamed(old, Evaluated(Netlist(args.new), cells), cells)
    for name, key in sorted(alias.items()):
        print(f"register {name} taken as {key}")

    # Endpoints whose cone has the reference's structure need no proof,
    # since sign-off proved the database equal to the reference.
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    reference_ends = reference.endpoints()
    new_memo = {}
    reference_memo = {}
    same = {}
    for key, net in new_ends.items():
        if key in reference_ends and \
                new.structure(net, new_memo) == reference.structure(reference_ends[key], reference_memo):
            same[key] = "same"

    candidates = {}
    for net, value in old.values.items():
        if value in (0, MASK):
            continue
        driver = old.netlist.drivers.get(net)
        rank = 1
        if driver and driver[0] != "port" and BUFFER.match(old.netlist.insts[driver[0]].master):
            rank = 2
        candidates.setdefault(value, []).append((rank, net))
    candidates = {value: [net for _, net in sorted(entries)] for value, entries in candidates.items()}

    # New nets with the structure of a reference net, whose database net of
    # the same name carries the same signature, are that net.
    by_structure = {}
    for net in reference.values:
        if reference.source_of(net) is None:
            by_structure.setdefault(reference.structure(net, reference_memo), net)
    structural = {}
    for net in new.values:
        if new.source_of(net) is not None:
            continue
        twin = by_structure.get(new.structure(net, new_memo))
        if twin is not None and twin in old.values and old.values[twin] == new.values[net]:
            structural[net] = twin
    print(f"{len(structural)} new nets taken by structure")

    prover = Prover(old, new)
    no_match = set()
    for attempt in range(1, 31):
        patch = Patch(old, new, cells, args.prefix, candidates, prover, same, structural, no_match)
        patch.run(old_ends, new_ends, same)
        if not patch.claims:
            heavy = patch.overloaded(args.max_new_loads) - no_match
            if not heavy:
                break
            no_match |= heavy
            print(f"attempt {attempt}: {len(heavy)} start nets would gain over {args.max_new_loads} loads, their gates copied")
            continue
        prover.check(patch.claims)
        prover.settle(patch.claims, os.path.dirname(os.path.abspath(args.summary)))
        refuted = sum(1 for pair in patch.claims if not prover.equal(*pair))
        print(f"attempt {attempt}: {len(patch.claims)} matches to prove, {refuted} refuted")
    else:
        raise SystemExit("netlist_patch: the patch did not settle in 30 attempts")
    patch.sweep()
    patch.write(args.tcl)

    kinds = collections.Counter(master for _, master, _ in patch.created_insts)
    with open(args.summary, "w") as out:
        out.write(f"endpoints changed {len(patch.changed)}\n")
        out.write(f"endpoints added {len(patch.added)}\n")
        out.write(f"endpoints dropped {len(patch.dropped)}\n")
        out.write(f"cells added {len(patch.created_insts)}\n")
        out.write(f"registers added {len(patch.new_flops)}\n")
        out.write(f"cells removed {len(patch.removed)}\n")
        out.write(f"nets added {len(patch.created_nets)}\n")
        out.write(f"matches proven {sum(1 for verdict in prover.results.values() if verdict)}\n")
        out.write(f"matches refuted {sum(1 for verdict in prover.results.values() if not verdict)}\n")
        out.write(f"matches undecided by z3 {prover.unknown}, settled by ABC {prover.by_abc}\n")
        out.write(f"matches by structure {len(structural)}\n")
        for name, key in sorted(alias.items()):
            out.write(f"alias {name} {key}\n")
        for key in patch.changed:
            out.write(f"changed {key}\n")
        for key in patch.dropped:
            out.write(f"dropped {key}\n")
        for master, count in sorted(kinds.items()):
            out.write(f"kind {master} {count}\n")
        for name, source in patch.new_flops:
            out.write(f"register {name} {source} {patch.clock_of(source)}\n")
        for name in patch.removed:
            out.write(f"removed {name}\n")
    with open(args.summary) as handle:
        head = [line for line in handle if line.split()[0] in ("endpoints", "cells", "registers", "nets", "matches")]
    sys.stdout.write("".join(head))


if __name__ == "__main__":
    main()
