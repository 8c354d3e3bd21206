#!/usr/bin/env python3

import argparse
import glob
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{},;.:]")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
PATTERN_BITS = 1 << 14
BLOCKS = 8


def base_name(name):
    return REGISTER_SUFFIX.sub("", name)


def family(master):
    cell = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"x(p?\d+)(p\d+)?$", "", cell)


def read_lef_pins(paths):
    directions = {}
    blocks = set()
    for path in paths:
        master = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
    return directions, blocks


def liberty_python(expression):
    """a Liberty function as a Python expression over integers of PATTERN_BITS bits"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", expression)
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
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(expression)
            value = f"({inner})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"v_{token}"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(expression)
    return result


def read_liberty_functions(paths):
    """{master: {output pin: (input pins, function)}} for combinational cells"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    text = liberty_python(match.group(1))
                    inputs = sorted(set(re.findall(r"v_([A-Za-z0-9_]+)", text)))
                    code = eval(f"lambda MASK, {', '.join(['v_' + p for p in inputs] or ['_'])}: {text}")
                    functions.setdefault(cell, {})[pin] = (inputs, code)
    return functions


class Netlist:
    def __init__(self, path, directions, blocks):
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.driver = {}
        self.directions = directions
        self.blocks = blocks
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()
        del self.tokens
        for name, (master, pins) in self.cells.items():
            for pin, bit in pins.items():
                if bit is not None and self.is_output(master, pin):
                    self.driver[bit] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)

    def is_output(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            raise SystemExit(f"no LEF for {master}")
        return pins.get(pin) == "OUTPUT"

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, value):
        token = self.next()
        if token != value:
            raise SystemExit(f"netlist: expected {value}, found {token}")

    @staticmethod
    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        self.expect("module")
        self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "wire"):
                self.declaration(token)
            else:
                self.instance(token)

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = self.identifier(self.next())
            if width is None:
                bits = [name]
            else:
                step = -1 if width[0] >= width[1] else 1
                bits = [f"{name}[{i}]" for i in range(width[0], width[1] + step, step)]
                self.vectors[name] = bits
            if kind != "wire":
                for bit in bits:
                    self.ports[bit] = kind
            if self.next() == ";":
                return

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.next() == "}":
                    return bits
        if token == ")":
            self.position -= 1
            return [None]
        name = self.identifier(token)
        if self.peek() == "[":
            self.next()
            index = self.next()
            self.expect("]")
            return [f"{name}[{index}]"]
        return list(self.vectors.get(name, [name]))

    def instance(self, master):
        name = self.identifier(self.next())
        self.expect("(")
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise SystemExit(f"netlist: named connections only, at {name}")
            pin = self.identifier(self.next())
            self.expect("(")
            bits = self.expression()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.expect(";")
        self.cells[name] = (master, pins)

    def is_cut(self, master):
        return master in self.blocks or SEQUENTIAL.match(master) is not None

    def inputs_of(self, name, output_pin):
        master, pins = self.cells[name]
        return sorted((p, b) for p, b in pins.items()
                      if p != output_pin and b is not None and not self.is_output(master, p))

    def leaf(self, bit):
        """the name that a cut net has in both netlists, or None inside the logic"""
        if bit not in self.driver:
            raise SystemExit(f"undriven net {bit}")
        name, pin = self.driver[bit]
        if name == "":
            return f"port:{pin}"
        if self.is_cut(self.cells[name][0]):
            return f"pin:{base_name(name)}:{pin}"
        return None

    def endpoints(self):
        ends = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_cut(master):
                continue
            for pin, bit in pins.items():
                if bit is not None and not self.is_output(master, pin):
                    ends[f"end:{base_name(name)}:{pin}"] = bit
        for port, direction in self.ports.items():
            if direction == "output":
                ends[f"end:port:{port}"] = port
        return ends

    def order(self, roots):
        """the logic behind roots, each net after its inputs"""
        seen = set()
        ordered = []
        for root in roots:
            stack = [(root, False)]
            while stack:
                bit, expanded = stack.pop()
                if expanded:
                    ordered.append(bit)
                    continue
                if bit in seen:
                    continue
                seen.add(bit)
                if self.leaf(bit) is not None:
                    continue
                stack.append((bit, True))
                name, pin = self.driver[bit]
                for _, input_bit in self.inputs_of(name, pin):
                    if input_bit not in seen:
                        stack.append((input_bit, False))
        return ordered

    def signatures(self):
        memo = {}
        for bit in self.order(self.endpoints().values()):
            name, pin = self.driver[bit]
            master = self.cells[name][0]
            text = f"{master} {pin} " + " ".join(f"{p}={memo.get(b) or self.leaf(b)}"
                                                   for p, b in self.inputs_of(name, pin))
            memo[bit] = hashlib.blake2b(text.encode(), digest_size=12).hexdigest()
        return lambda bit: memo.get(bit) or self.leaf(bit)

    def simulate(self, functions, leaf_value):
        mask = (1 << PATTERN_BITS) - 1
        values = {}
        for bit in self.order(list(self.driver)):
            name, pin = self.driver[bit]
            master, pins = self.cells[name]
            inputs, code = functions[master][pin]
            arguments = [value_of(values, self, pins[p], leaf_value) for p in inputs]
            values[bit] = code(mask, *arguments) if arguments else code(mask, 0)
        return lambda bit: value_of(values, self, bit, leaf_value)

    def write_blif(self, path, functions, inputs, outputs):
        """outputs: {name: net}; every input name is declared, used or not"""
        ordered = self.order(outputs.values())
        local = {}

        def signal(bit):
            leaf = self.leaf(bit)
            if leaf is not None:
                return inputs[leaf]
            if bit not in local:
                local[bit] = f"n{len(local)}"
            return local[bit]

        with open(path, "w") as blif:
            blif.write(".model cones\n.inputs " + " ".join(sorted(inputs.values())) + "\n")
            blif.write(".outputs " + " ".join(outputs) + "\n")
            for bit in ordered:
                name, pin = self.driver[bit]
                master, pins = self.cells[name]
                names, cover = cover_of(functions, master, pin)
                arguments = [signal(pins[p]) for p in names]
                blif.write(".names " + " ".join(arguments + [signal(bit)]) + "\n" + cover)
            for output, bit in outputs.items():
                blif.write(f".names {signal(bit)} {output}\n1 1\n")
            blif.write(".end\n")


COVERS = {}


def cover_of(functions, master, pin):
    """the input pins and the BLIF on-set of one output"""
    if (master, pin) not in COVERS:
        names, code = functions[master][pin]
        count = len(names)
        if count == 0:
            cover = "1\n" if code(1, 0) else ""
        else:
            table = code((1 << (1 << count)) - 1, *[truth_column(i, count) for i in range(count)])
            cover = "".join("".join(str(row >> i & 1) for i in range(count)) + " 1\n"
                            for row in range(1 << count) if table >> row & 1)
        COVERS[(master, pin)] = (names, cover)
    return COVERS[(master, pin)]


def truth_column(index, count):
    value = 0
    for row in range(1 << count):
        if row >> index & 1:
            value |= 1 << row
    return value


def value_of(values, netlist, bit, leaf_value):
    if bit in values:
        return values[bit]
    return leaf_value(netlist.leaf(bit))


def prove(released, patched, functions, pairs, work, abc):
    """pairs: {output: (released net, patched net)}; returns the outputs that are not equal"""
    failing = set()
    remaining = dict(pairs)
    for round_index in range(200):
        if not remaining:
            return failing
        leaves = {released.leaf(b) for b in released.driver} | {patched.leaf(b) for b in patched.driver}
        leaves.discard(None)
        inputs = {leaf: f"i{index}" for index, leaf in enumerate(sorted(leaves))}
        outputs = {name: pair for name, pair in remaining.items()}
        released.write_blif(f"{work}/released.blif", functions, inputs, {k: v[0] for k, v in outputs.items()})
        patched.write_blif(f"{work}/patched.blif", functions, inputs, {k: v[1] for k, v in outputs.items()})
        result = subprocess.run([abc, "-c", f"cec -T 1200 -C 100000 {work}/released.blif {work}/patched.blif"],
                                capture_output=True, text=True)
        with open(f"{work}/cec_{round_index}.log", "w") as log:
            log.write(result.stdout + result.stderr)
        if result.returncode != 0:
            raise SystemExit(f"ABC failed, see {work}/cec_{round_index}.log")
        if re.search(r"Networks are equivalent", result.stdout):
            return failing
        match = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", result.stdout)
        if not match:
            raise SystemExit(f"equivalence undecided, see {work}/cec_{round_index}.log")
        for name in match.group(1).split():
            failing.add(name)
            remaining.pop(name, None)
    raise SystemExit("equivalence: too many rounds")


def tcl_word(value):
    if re.search(r"[\s{}\\\"]", value) or value == "":
        raise SystemExit(f"name not fit for a Tcl list: {value!r}")
    return "{" + value + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="the released synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched synthesized netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="file or glob")
    parser.add_argument("--instances", required=True, help="name and master of every database instance")
    parser.add_argument("--keep-out", help="released instances whose outputs the new cones must not take")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--work", required=True)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--report", required=True)
    parser.add_argument("--plan", required=True)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    directions, blocks = read_lef_pins(options.lef)
    libraries = sorted(p for pattern in options.liberty for p in glob.glob(pattern))
    functions = read_liberty_functions(libraries)
    released = Netlist(options.released, directions, blocks)
    patched = Netlist(options.patched, directions, blocks)

    kept_out = set()
    if options.keep_out:
        with open(options.keep_out) as source:
            kept_out = {line.strip() for line in source if line.strip()}

    database = {}
    with open(options.instances) as source:
        for line in source:
            name, master = line.split()
            database[name.replace("\\", "")] = master

    released_registers = {base_name(n): n for n, (m, _) in released.cells.items() if released.is_cut(m)}
    patched_registers = {base_name(n): n for n, (m, _) in patched.cells.items() if patched.is_cut(m)}
    new_registers = sorted(set(patched_registers) - set(released_registers))
    lost_registers = sorted(set(released_registers) - set(patched_registers))
    for name in released_registers.values():
        if name not in database:
            raise SystemExit(f"released register {name} is not in the database")

    # Endpoints are the inputs of registers, clock gates and macros and the output ports, each
    # with its cone cut at their outputs and at the input ports. Equal structure (cell and pin,
    # recursively) means an unchanged endpoint.
    released_ends = released.endpoints()
    patched_ends = patched.endpoints()
    released_signature = released.signatures()
    patched_signature = patched.signatures()
    same_structure = {e for e, bit in patched_ends.items()
                      if e in released_ends and released_signature(released_ends[e]) == patched_signature(bit)}

    # Synthesis of the patched module restructured much logic that did not change, so the other
    # endpoints are compared by function: simulation on the same random leaves finds those that
    # differ, and ABC's equivalence check proves the rest equal. Each block of patterns gives
    # every leaf its own odds of a one, so that decodes of many bits, which plain random
    # patterns almost never hit, still differ from one another.
    def leaf_value(leaf):
        seed = int.from_bytes(hashlib.blake2b(leaf.encode(), digest_size=8).digest(), "little")
        draw = random.Random(seed)
        value = 0
        for block in range(BLOCKS):
            width = PATTERN_BITS // BLOCKS
            words = [draw.getrandbits(width) for _ in range(4)]
            odds = draw.randrange(7)
            if odds < 3:
                word = words[0] & words[1] & (words[2] if odds < 2 else -1) & (words[3] if odds < 1 else -1)
            elif odds > 3:
                word = words[0] | words[1] | (words[2] if odds > 4 else 0) | (words[3] if odds > 5 else 0)
            else:
                word = words[0]
            value |= (word & ((1 << width) - 1)) << (block * width)
        return value

    released_value = released.simulate(functions, leaf_value)
    patched_value = patched.simulate(functions, leaf_value)
    status = {}
    for end, bit in patched_ends.items():
        if end not in released_ends:
            status[end] = "new"
        elif end in same_structure:
            status[end] = "same structure"
        elif released_value(released_ends[end]) != patched_value(bit):
            status[end] = "differs in simulation"
        else:
            status[end] = "candidate"

    candidates = sorted(e for e, s in status.items() if s == "candidate")
    pairs = {f"e{index}": (released_ends[e], patched_ends[e]) for index, e in enumerate(candidates)}
    failing = prove(released, patched, functions, pairs, options.work, options.abc)
    for name in failing:
        status[candidates[int(name[1:])]] = "differs by proof"
    for end, value in status.items():
        if value == "candidate":
            status[end] = "proved equal"
    taken = [e for e, s in status.items() if s in ("new", "differs in simulation", "differs by proof")]

    # Inside a new cone, a net proved equal to a released net whose driver still stands in the
    # database with its function is taken from there, unless that driver is kept out. Candidates come by simulated value, the
    # strongest driver first; nets that no pattern tells apart share a value, so a candidate
    # that fails its proof gives way to the next.
    def strength(master):
        match = re.search(r"x(p?)(\d+)", re.sub(r"_ASAP7_75t_[A-Z]+$", "", master))
        return 0 if not match else float(("0." if match.group(1) else "") + match.group(2))

    reusable = defaultdict(list)
    for bit, (name, pin) in released.driver.items():
        if name == "" or released.is_cut(released.cells[name][0]):
            continue
        if name not in database or family(database[name]) != family(released.cells[name][0]) or name in kept_out:
            continue
        reusable[released_value(bit)].append((bit, name, pin))
    for value in reusable:
        reusable[value].sort(key=lambda candidate: -strength(database[candidate[1]]))

    cone = [b for b in patched.order([patched_ends[e] for e in taken]) if patched.leaf(b) is None]
    choice = {bit: 0 for bit in cone if patched_value(bit) in reusable}
    proven_nets = {}
    for round_index in range(16):
        trial = {f"r{index}": (reusable[patched_value(bit)][choice[bit]][0], bit)
                 for index, bit in enumerate(sorted(choice))}
        if not trial:
            break
        failing = prove(released, patched, functions, trial, options.work, options.abc)
        for name, (old_bit, new_bit) in trial.items():
            if name not in failing:
                proven_nets[new_bit] = old_bit
                del choice[new_bit]
            elif choice[new_bit] + 1 < min(len(reusable[patched_value(new_bit)]), 8):
                choice[new_bit] += 1
            else:
                del choice[new_bit]

    # the patch: leaves, new gates after their inputs, and the changed ends
    leaves = {}
    gates = []
    gate_of = {}
    net_key = {}
    reused = set()

    def key_of(bit):
        leaf = patched.leaf(bit)
        if leaf is not None:
            kind, rest = leaf.split(":", 1)
            if kind == "port":
                leaves[leaf] = ("port", rest)
                return leaf
            register, pin = rest.rsplit(":", 1)
            name = released_registers.get(register, patched_registers[register])
            leaves[f"pin:{name}:{pin}"] = ("pin", name, pin)
            return f"pin:{name}:{pin}"
        if bit in proven_nets:
            name, pin = released.driver[proven_nets[bit]]
            leaves[f"pin:{name}:{pin}"] = ("pin", name, pin)
            reused.add((name, pin))
            return f"pin:{name}:{pin}"
        return None

    for root in [patched_ends[e] for e in taken]:
        stack = [(root, False)]
        while stack:
            bit, expanded = stack.pop()
            if bit in net_key:
                continue
            if not expanded:
                key = key_of(bit)
                if key is not None:
                    net_key[bit] = key
                    continue
                name, pin = patched.driver[bit]
                stack.append((bit, True))
                stack.extend((b, False) for _, b in patched.inputs_of(name, pin) if b not in net_key)
                continue
            name, pin = patched.driver[bit]
            master = patched.cells[name][0]
            inputs = [(p, net_key[b]) for p, b in patched.inputs_of(name, pin)]
            key = f"net:{len(net_key)}"
            if name not in gate_of:
                gate_of[name] = len(gates)
                gates.append([name, master, inputs, []])
            gates[gate_of[name]][3].append((pin, key))
            net_key[bit] = key

    ends = []
    for end in taken:
        _, register, pin = end.split(":", 2)
        if register == "port":
            ends.append(("port", pin, net_key[patched_ends[end]], status[end]))
        else:
            ends.append((patched_registers[register], pin, net_key[patched_ends[end]], status[end]))

    counts = defaultdict(int)
    for value in status.values():
        counts[value] += 1
    with open(options.report, "w") as report:
        report.write(f"endpoints of the patched netlist: {len(status)}\n")
        for value in ("same structure", "proved equal", "differs in simulation", "differs by proof", "new"):
            report.write(f"  {value:22s} {counts[value]}\n")
        report.write(f"registers new {len(new_registers)}, removed {len(lost_registers)}\n\n")
        report.write("changed registers\n")
        for end in sorted(taken):
            _, register, pin = end.split(":", 2)
            name = patched_registers.get(register, register)
            report.write(f"  {status[end]:22s} {name} {pin}\n")
        for name in lost_registers:
            report.write(f"  removed                {released_registers[name]}\n")
        report.write(f"\ncone: {len(gates)} new gates, {len(reused)} released nets taken\n")
        for name, master, _, _ in gates:
            report.write(f"  gate  {name} {master}\n")
        for name, pin in sorted(reused):
            report.write(f"  taken {name} {pin}\n")

    with open(options.plan, "w") as plan:
        plan.write("set registers {\n")
        for name in new_registers:
            full = patched_registers[name]
            master, pins = patched.cells[full]
            plan.write(f"  {{{tcl_word(full)} {tcl_word(master)} {tcl_word(pins['CLK'])}}}\n")
        plan.write("}\nset leaves {\n")
        for key, leaf in leaves.items():
            plan.write("  {" + " ".join(tcl_word(v) for v in (key, *leaf)) + "}\n")
        plan.write("}\nset gates {\n")
        for name, master, inputs, outputs in gates:
            pins = " ".join(f"{tcl_word(p)} {tcl_word(k)}" for p, k in inputs + outputs)
            plan.write(f"  {{{tcl_word(options.prefix + '_' + name.strip('_'))} {tcl_word(master)} {{{pins}}}}}\n")
        plan.write("}\nset ends {\n")
        for end in ends:
            plan.write("  {" + " ".join(tcl_word(v) for v in end[:3]) + "}\n")
        plan.write("}\n")

    print(f"{len(taken)} endpoints take a new cone: {len(gates)} new gates, {len(reused)} released nets taken")
    return 0


if __name__ == "__main__":
    sys.exit(main())
