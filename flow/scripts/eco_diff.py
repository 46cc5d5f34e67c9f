#!/usr/bin/env python3
# Logic difference for a functional ECO

import argparse
import collections
import difflib
import functools
import gzip
import json
import random
import re
import sys

WIDTH = 16384
MASK = (1 << WIDTH) - 1
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
PRIVATE = re.compile(r"(^|\.)_\d+_$")


def log(text):
    print(f"eco diff: {text}", flush=True)


# Liberty functions
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                found = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if found and "direction : output" in pin.group(2).replace("  ", " "):
                    pins[pin.group(1)] = found.group(1)
            if pins:
                functions[cell] = pins
    return functions


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
    return compile(python, expression, "eval")


# Structural netlists
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]*)\s*\)", body):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    assigns = []
    for left, right in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", text, re.M):
        assigns.append((left.lstrip("\\").strip(), right.lstrip("\\").strip()))
    ports = {}
    for direction, body in re.findall(r"^\s*(input|output)\s+(.*?);", text, re.M | re.S):
        width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", body)
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in names.split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name.strip().lstrip(chr(92))}[{bit}]"] = direction
        else:
            for name in body.split(","):
                ports[name.strip().lstrip("\\")] = direction
    return cells, assigns, ports


class Design:
    def __init__(self, path, functions):
        self.cells, self.assigns, self.ports = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for left, right in self.assigns:
            self.driver[left] = ("=", right)
            self.loads[right].append(("=", left))
        log(f"{path}: {len(self.cells)} cells, {len(self.assigns)} assigns, {len(self.ports)} port bits")

    def is_output(self, master, pin):
        if master in self.functions:
            return pin in self.functions[master]
        if FLOP.match(master):
            return pin in ("QN", "Q")
        if GATE.match(master):
            return pin == "GCLK"
        return pin.startswith(("rd_out", "Q", "dout")) or pin in OUTPUT_PINS

    def flops(self, prefix=""):
        return sorted((name for name, (master, _) in self.cells.items()
                       if FLOP.match(master) and name.startswith(prefix)), key=number_key)

    # The clock gate or clock net that a flop's clock pin comes from, through buffers and inverters
    def clock_source(self, flop):
        net = self.cells[flop][1]["CLK"]
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return ("net", net)
            name, pin = driver
            if name == "=":
                net = pin
                continue
            master, pins = self.cells[name]
            if GATE.match(master):
                return ("gate", name)
            if re.match(r"^(BUF|INV|CKINV|HB)", master):
                net = pins["A"]
                continue
            return ("net", net)
        return ("net", net)


def number_key(name):
    found = re.search(r"_(\d+)_$", name)
    return (0, int(found.group(1)), name) if found else (1, 0, name)


def public(net):
    return net is not None and not PRIVATE.search(net) and not net.startswith("1'")


# Register correspondence between two syntheses of the same RTL
def flop_key(design, flop):
    master, pins = design.cells[flop]
    kind, source = design.clock_source(flop)
    if kind == "gate":
        enable = design.cells[source][1].get("ENA")
        clock = "gate:" + (enable if public(enable) else "?")
    else:
        clock = source if public(source) else "?"
    data = pins.get("D")
    data = data if public(data) else "?"
    output = pins.get("QN")
    name = "?"
    if public(output):
        name = output
    else:
        for load, pin in design.loads.get(output, []):
            if load != "=" and re.match(r"^(INV|BUF)", design.cells[load][0]):
                target = design.cells[load][1].get("Y")
                if public(target):
                    name = design.cells[load][0][:3] + ":" + target
    return (clock, data, name)


def unit_flops(design, prefix):
    if prefix:
        return design.flops(prefix)
    return [flop for flop in design.flops() if "." not in flop]


def nearest_bit(name, candidates, name_of):
    found = re.search(r"([\w.]+)\[(\d+)\]$", name)
    if not found:
        return candidates
    base, bit = found.group(1), int(found.group(2))
    scored = []
    for candidate in candidates:
        other = re.search(r"([\w.]+)\[(\d+)\]$", name_of(candidate))
        if other and other.group(1) == base:
            scored.append((abs(int(other.group(2)) - bit), candidate))
    scored.sort()
    if scored and (len(scored) == 1 or scored[0][0] < scored[1][0]):
        return [scored[0][1]]
    return candidates


def match_registers(old, new, prefix, named_only=False):
    old_flops = unit_flops(old, prefix)
    new_flops = unit_flops(new, prefix)
    old_keys = [flop_key(old, flop) for flop in old_flops]
    new_keys = [flop_key(new, flop) for flop in new_flops]
    pairs = {}
    matcher = difflib.SequenceMatcher(a=old_keys, b=new_keys, autojunk=False)
    for tag, a0, a1, b0, b1 in matcher.get_opcodes():
        if tag == "equal":
            for k in range(a1 - a0):
                if not named_only or old_keys[a0 + k][1:] != ("?", "?"):
                    pairs[new_flops[b0 + k]] = old_flops[a0 + k]
        elif tag == "replace" and not named_only:
            # Pair in order where only the unnamed parts differ
            for k in range(min(a1 - a0, b1 - b0)):
                if old_keys[a0 + k][0] == new_keys[b0 + k][0]:
                    pairs[new_flops[b0 + k]] = old_flops[a0 + k]
    named = sum(1 for key in old_keys if key[1] != "?" or key[2] != "?")
    log(f"{prefix or 'all'} registers: {len(old_flops)} old, {len(new_flops)} new, {len(pairs)} paired "
        f"({named} old ones with a named data or output net)")
    return pairs


# Bit-parallel simulation
class Simulator:
    def __init__(self, design, variables, constants):
        self.design = design
        self.variables = variables
        self.constants = constants
        self.values = {}
        self.compiled = {}

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            ready, result = self.evaluate(top, stack)
            if ready:
                self.values[top] = result
                stack.pop()
        return self.values[net]

    def evaluate(self, net, stack):
        if net.startswith("1'"):
            return True, MASK if net.endswith("1") else 0
        if net in self.constants:
            return True, self.constants[net]
        if net in self.variables:
            return True, self.variables[net]
        driver = self.design.driver.get(net)
        if driver is None:
            return True, self.source(("net", net))
        name, pin = driver
        if name == "=":
            if pin.startswith("1'"):
                return True, MASK if pin.endswith("1") else 0
            if pin in self.values:
                return True, self.values[pin]
            stack.append(pin)
            return False, None
        master, pins = self.design.cells[name]
        if TIE.match(master):
            return True, MASK if master.startswith("TIEHI") else 0
        if FLOP.match(master) or GATE.match(master) or master not in self.design.functions:
            return True, self.source(("cell", name, pin, master))
        function = self.design.functions[master][pin]
        needed = sorted(set(re.findall(r"\b([A-Za-z_]\w*)\b", function)))
        missing = [pins[p] for p in needed if pins.get(p) is not None and pins[p] not in self.values
                   and not pins[p].startswith("1'")]
        if missing:
            stack.extend(missing)
            return False, None
        inputs = {}
        for p in needed:
            net_in = pins.get(p)
            if net_in is None:
                inputs[p] = 0
            elif net_in.startswith("1'"):
                inputs[p] = MASK if net_in.endswith("1") else 0
            else:
                inputs[p] = self.values[net_in]
        code = self.compiled.get(function)
        if code is None:
            code = self.compiled[function] = compile_function(function)
        return True, eval(code, {}, {"v": inputs}) & MASK

    def source(self, key):
        return self.variables.setdefault(key, random_vector(key))


SEED = 20261224


@functools.lru_cache(maxsize=None)
def random_vector(key):
    # Each stretch of the patterns has its own bias (1/2, 1/4, 3/4, 1/8, 7/8,
    # 1/32, 31/32), so that wide AND and equality terms (a sample at full
    # scale, a counter at its end) are reached
    generator = random.Random(f"{SEED}:{key}")
    stretch = WIDTH // 8
    value = 0
    for index, (depth, invert) in enumerate([(1, 0), (1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (5, 0), (5, 1)]):
        bits = (1 << stretch) - 1
        for _ in range(depth):
            word = generator.getrandbits(stretch)
            bits &= ~word if invert else word
        if invert:
            bits = ~bits & ((1 << stretch) - 1)
        value |= bits << (index * stretch)
    return value


def flop_state(design, flop):
    # The stored value as seen at QN, inverted
    return ("state", flop)


def main():
    parser = argparse.ArgumentParser(description="Logic difference of a resynthesized netlist against a layout")
    parser.add_argument("--frozen-synth", required=True, help="the frozen design's synthesized netlist")
    parser.add_argument("--layout", required=True, help="the frozen layout's netlist (no fill or taps)")
    parser.add_argument("--synth", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--unit", default="u_engine.", help="prefix of the unit whose registers are paired")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "scan_mode=0"])
    parser.add_argument("--directed", nargs="*", default=[],
                        help="BUS=VALUES, values as a,b or low-high/step, held on BUS[bit] nets in every other pattern")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="ports that only the layout drives")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--debug-merge", nargs="*", default=[])
    parser.add_argument("--debug", nargs="*", default=[], help="old:FLOP or new:FLOP, to print its functions")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    log(f"{len(functions)} cells with functions from {len(args.liberty)} Liberty files")
    frozen = Design(args.frozen_synth, functions)
    layout = Design(args.layout, functions)
    synth = Design(args.synth, functions)

    # Pair registers: the frozen synthesis and the layout share names, and the
    # changed synthesis is paired with the frozen one outside the unit by
    # order and inside it by keys and order
    units = sorted({flop.split(".")[0] + "." if "." in flop else "" for flop in frozen.flops()})
    pairs = {}
    for unit in units:
        found = match_registers(frozen, synth, unit)
        pairs.update(found)
    missing = [old for old in pairs.values() if old not in layout.cells]
    if missing:
        sys.exit(f"eco diff: paired registers missing from the layout: {missing[:5]}")

    # Buses held to listed values in every other pattern, so that decoded
    # addresses (a table write to one entry) are reached, which random
    # patterns almost never do
    directed_vectors = {}
    for item in args.directed:
        bus, listed = item.split("=")
        values = []
        for part in listed.split(","):
            if "-" in part:
                low, rest = part.split("-")
                high, step = rest.split("/")
                values += list(range(int(low, 0), int(high, 0) + 1, int(step, 0)))
            else:
                values.append(int(part, 0))
        generator = random.Random(f"{SEED}:directed:{bus}")
        picks = [generator.choice(values) for _ in range(WIDTH)]
        # Every bit of the bus, the upper ones at 0 for the listed values
        for bit in range(32):
            directed = sum(1 << index for index, value in enumerate(picks) if (value >> bit) & 1)
            mixed = random_vector(("directed", bus, bit))
            every_other = int("01" * (WIDTH // 2), 2)
            directed_vectors[f"{bus}[{bit}]"] = (directed & every_other) | (mixed & ~every_other & MASK)

    # The bus is the output of registers: hold their stored values, so that
    # every load of every branch of the bus sees the listed values
    directed_states = {}
    for flop in frozen.flops():
        name = flop_key(frozen, flop)[2]
        kind, _, net = name.partition(":")
        if net in directed_vectors:
            vector = directed_vectors[net]
            directed_states[flop] = vector if kind == "INV" else ~vector & MASK
    directed_vectors = {}
    log(f"{len(directed_states)} registers held to listed values in every other pattern")

    constants = {}
    for item in args.hold:
        port, value = item.split("=")
        constants[port] = MASK if value == "1" else 0

    # Shared sources: the stored value of each paired register, ports and
    # macro outputs by name. Registers of one side only hold 0 where zero is
    # set, which is the reset state of the change's registers.
    def simulators(pairs, zero, directed=False):
        sims = []
        for design, side in ((layout, "old"), (synth, "new")):
            variables = {}
            paired = set(pairs.values()) if side == "old" else set(pairs)
            for name, (master, pins) in design.cells.items():
                if FLOP.match(master):
                    key = pairs[name] if side == "new" and name in pairs else name
                    if name in paired:
                        state = directed_states[key] if directed and key in directed_states \
                            else random_vector(("state", key))
                    elif zero:
                        state = 0
                    else:
                        state = random_vector(("state", side, name))
                    for pin, net in pins.items():
                        if pin == "QN":
                            variables[net] = ~state & MASK
                        elif pin == "Q":
                            variables[net] = state
                elif master not in functions and not GATE.match(master) and not TIE.match(master):
                    for pin, net in pins.items():
                        if design.is_output(master, pin):
                            variables[net] = random_vector(("macro", name, pin))
            for port, direction in design.ports.items():
                if direction == "input" and port not in constants:
                    variables[port] = random_vector(("port", port))
            variables.update(directed_vectors)
            sims.append(Simulator(design, variables, constants))
        return sims

    # Pair the unit's remaining registers by the function of their data and
    # clock enable, the unpaired ones held at 0, until no more pairs are found
    # A register's own value enters its data function as one shared vector,
    # so that registers that hold their value compare by what they load
    own_value = random_vector(("own",))

    def flop_function(sim, design, flop, own=True):
        if not own:
            data = sim.value(design.cells[flop][1]["D"])
            kind, source = design.clock_source(flop)
            enable = sim.value(design.cells[source][1]["ENA"]) if kind == "gate" else None
            return (data, enable)
        override = {}
        for pin, net in design.cells[flop][1].items():
            if pin == "QN":
                override[net] = ~own_value & MASK
            elif pin == "Q":
                override[net] = own_value
        local = Simulator(design, collections.ChainMap(override, sim.variables), sim.constants)
        local.values = collections.ChainMap({}, sim.values) if not override else {}
        data = local.value(design.cells[flop][1]["D"])
        kind, source = design.clock_source(flop)
        enable = local.value(design.cells[source][1]["ENA"]) if kind == "gate" else None
        return (data, enable)

    for round_index in range(40):
        old_sim, new_sim = simulators(pairs, zero=True)

        # Drop the unit's pairs whose data or enable functions disagree, as
        # where synthesis merged equal registers under another name
        dropped = 0
        for new_flop, old_flop in list(pairs.items()):
            if flop_function(new_sim, synth, new_flop, own=False) != flop_function(old_sim, layout, old_flop, own=False):
                del pairs[new_flop]
                dropped += 1
        if dropped:
            log(f"pairing round {round_index}: {dropped} pairs dropped whose functions disagree")
            old_sim, new_sim = simulators(pairs, zero=True)

        taken = set(pairs.values())
        old_left = [flop for flop in layout.flops() if flop not in taken]
        new_left = [flop for flop in synth.flops() if flop not in pairs]
        old_by = collections.defaultdict(list)
        for flop in old_left:
            old_by[flop_function(old_sim, layout, flop)].append(flop)
        new_by = collections.defaultdict(list)
        for flop in new_left:
            new_by[flop_function(new_sim, synth, flop)].append(flop)
        found = 0
        for key, new_group in new_by.items():
            old_group = old_by.get(key, [])
            if len(new_group) == 1 and len(old_group) == 1:
                pairs[new_group[0]] = old_group[0]
                found += 1
        log(f"pairing round {round_index}: {len(new_left)} new and {len(old_left)} old registers left, {found} paired by function")
        if not found and not dropped:
            break

    # Ambiguous groups of equal function are paired in name order
    found = 0
    for key, new_group in new_by.items():
        old_group = old_by.get(key, [])
        for new_flop, old_flop in zip(sorted(new_group, key=number_key), sorted(old_group, key=number_key)):
            if new_flop not in pairs:
                pairs[new_flop] = old_flop
                found += 1
    log(f"{found} registers paired in name order within groups of equal function")

    # Registers that the frozen synthesis merged: a register left over whose
    # function equals that of a paired layout register shares its value
    old_sim, new_sim = simulators(pairs, zero=True)
    old_all = collections.defaultdict(list)
    for flop in layout.flops():
        old_all[flop_function(old_sim, layout, flop)].append(flop)
    merged = {}
    for flop in synth.flops():
        if flop in pairs:
            continue
        key = flop_function(new_sim, synth, flop)
        if key[0] in (0, MASK):
            continue
        # Try each layout register of the same function, with this register's
        # value taken as that register's
        found = []
        for candidate in old_all.get(key, [])[:64]:
            state = random_vector(("state", candidate))
            override = {}
            for pin, net in synth.cells[flop][1].items():
                if pin == "QN":
                    override[net] = ~state & MASK
                elif pin == "Q":
                    override[net] = state
            local = Simulator(synth, collections.ChainMap(override, new_sim.variables), new_sim.constants)
            data = local.value(synth.cells[flop][1]["D"])
            if data == flop_function(old_sim, layout, candidate, own=False)[0]:
                found.append(candidate)
        if flop in args.debug_merge:
            log(f"merge {flop}: {len(old_all.get(key, []))} candidates {old_all.get(key, [])[:5]}, matching {found}")
        if len(found) > 1:
            # Equal on every pattern: take the register of the same bus whose bit lies nearest
            found = nearest_bit(flop_key(synth, flop)[2], found, lambda old: flop_key(frozen, old)[2])
        if len(found) == 1:
            merged[flop] = found[0]
    pairs.update(merged)
    log(f"{len(merged)} registers share the value of a layout register that synthesis merged them into")

    # Where several registers share one layout register, the one whose data
    # function is unchanged keeps it, and the others are new
    check_pairs = dict(pairs)
    partners = collections.defaultdict(list)
    for new_flop, old_flop in pairs.items():
        partners[old_flop].append(new_flop)
    old_sim, new_sim = simulators(pairs, zero=False)
    # Registers of the change itself, paired with nothing: a net whose cone
    # reaches one of them is taken as changed whatever its patterns show, since
    # random patterns seldom reach a decoded address
    fresh = {flop for flop in synth.flops() if flop not in pairs}
    reach_memo = {}

    def reaches(net, registers):
        stack = [net]
        order = []
        while stack:
            top = stack.pop()
            if top in reach_memo or top.startswith("1'"):
                continue
            driver = synth.driver.get(top)
            if driver is None:
                reach_memo[top] = False
                continue
            name, pin = driver
            if name == "=":
                inputs = [pin]
            else:
                master, pins = synth.cells[name]
                if FLOP.match(master) or GATE.match(master) or master not in functions:
                    reach_memo[top] = name in registers
                    continue
                inputs = [n for p, n in pins.items() if not synth.is_output(master, p)]
            pending = [n for n in inputs if n not in reach_memo and not n.startswith("1'")]
            if pending:
                stack.append(top)
                stack.extend(pending)
                continue
            reach_memo[top] = any(reach_memo.get(n, False) for n in inputs)
        return reach_memo.get(net, False)

    for old_flop, group in partners.items():
        if len(group) < 2:
            continue
        target = flop_function(old_sim, layout, old_flop)
        keeper = next((flop for flop in sorted(group, key=number_key)
                       if not reaches(synth.cells[flop][1]["D"], fresh)
                       and flop_function(new_sim, synth, flop) == target), sorted(group, key=number_key)[0])
        for flop in group:
            if flop != keeper:
                del pairs[flop]
        log(f"layout register {old_flop} is kept by {keeper}; new: {', '.join(f for f in group if f != keeper)}")

    # Signatures of every net, with the listed bus values in half the patterns
    old_sim, new_sim = simulators(pairs, zero=True, directed=True)
    # Signatures of every net of the layout
    log("simulating the layout")
    by_value = {}
    for net in layout.driver:
        value = old_sim.value(net)
        if value in (0, MASK):
            continue
        by_value.setdefault(value, []).append(net)
    for net in old_sim.variables:
        value = old_sim.variables[net]
        if value not in (0, MASK):
            by_value.setdefault(value, []).append(net)
    log(f"{len(by_value)} distinct net functions in the layout")

    # Best layout net for a function: a named one, then the one nearest its cone's root
    def layout_net(value, hint):
        nets = by_value.get(value)
        if not nets:
            return None
        if hint in nets:
            return hint
        return min(nets, key=lambda net: (layout_buffer_depth(net), net))

    depth_cache = {}

    # The nets of one buffer and inverter tree with the same function, so that
    # each new load can take the branch nearest to it
    def tree_root(net):
        current = net
        for _ in range(64):
            driver = layout.driver.get(current)
            if driver is None or driver[0] == "=":
                return current
            master = layout.cells[driver[0]][0]
            if not re.match(r"^(BUF|HB|INV)", master):
                return current
            current = layout.cells[driver[0]][1]["A"]
        return current

    def tree_alternatives(net, value):
        root = tree_root(net)
        return sorted(other for other in by_value.get(value, []) if tree_root(other) == root)

    def layout_buffer_depth(net):
        if net in depth_cache:
            return depth_cache[net]
        depth = 0
        current = net
        while True:
            driver = layout.driver.get(current)
            if driver is None or driver[0] == "=":
                break
            master = layout.cells[driver[0]][0]
            if not re.match(r"^(BUF|HB)", master):
                break
            current = layout.cells[driver[0]][1]["A"]
            depth += 1
        depth_cache[net] = depth
        return depth

    # Endpoints of the changed synthesis: register data, clock gate enables,
    # macro inputs and output ports, each compared with its layout counterpart
    log("simulating the changed synthesis")
    reverse = {name: old for name, old in pairs.items()}
    new_flops = [name for name in synth.flops() if name not in reverse]
    gate_pairs = {}
    for name in synth.flops():
        kind, source = synth.clock_source(name)
        if kind != "gate" or name not in reverse:
            continue
        old_kind, old_source = layout.clock_source(reverse[name])
        if old_kind == "gate":
            gate_pairs.setdefault(source, collections.Counter())[old_source] += 1
    gate_map = {}
    for gate, counter in gate_pairs.items():
        (old_gate, count), = counter.most_common(1)
        if len(counter) > 1:
            log(f"clock gate {gate} clocks registers of {len(counter)} layout gates; taking {old_gate}")
        gate_map[gate] = old_gate

    endpoints = []
    for name, (master, pins) in synth.cells.items():
        if FLOP.match(master):
            if name in reverse:
                endpoints.append(("flop", name, "D", reverse[name], "D"))
        elif GATE.match(master):
            if name in gate_map:
                endpoints.append(("gate", name, "ENA", gate_map[name], "ENA"))
        elif master not in functions and not TIE.match(master):
            if name in layout.cells:
                for pin, net in pins.items():
                    if not synth.is_output(master, pin):
                        endpoints.append(("macro", name, pin, name, pin))
    for port, direction in synth.ports.items():
        if direction == "output" and not any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in args.inserted):
            endpoints.append(("port", port, None, port, None))

    def compare(old_sim, new_sim, structural=False):
        result = []
        for kind, name, pin, old_name, old_pin in endpoints:
            if kind == "port":
                new_net, old_net = name, old_name
            else:
                new_net = synth.cells[name][1].get(pin)
                old_net = layout.cells[old_name][1].get(old_pin)
            if new_net is None or old_net is None:
                continue
            if kind == "macro" and "clk" in pin.lower():
                continue
            if new_sim.value(new_net) != old_sim.value(old_net) or structural and reaches(new_net, fresh):
                result.append((kind, name, pin, old_name, old_pin, new_net))
        return result

    with open(args.plan + ".pairs", "w") as handle:
        json.dump({"pairs": pairs, "check_pairs": check_pairs}, handle, indent=0, sort_keys=True)
    if args.debug:
        old_sim, new_sim = simulators(check_pairs, zero=True)
        for name in args.debug:
            design, sim = (synth, new_sim) if name.startswith("new:") else (layout, old_sim)
            flop = name.split(":", 1)[1]
            data, enable = flop_function(sim, design, flop)
            log(f"debug {name}: own data equals own value in {bin(~(data ^ own_value) & MASK).count('1')} of {WIDTH}, qn {design.cells[flop][1].get('QN')} in variables {design.cells[flop][1].get('QN') in sim.variables}")
            log(f"debug {name}: paired {check_pairs.get(flop)} own data {hash(data) % 10**8} regular {hash(flop_function(sim, design, flop, own=False)[0]) % 10**8}")
            log(f"debug {name}: clock {design.clock_source(flop)} data {hash(data) % 10**8} "
                f"enable {hash(enable) % 10**8 if enable is not None else None} pins {design.cells[flop][1]}")
    differ = compare(*simulators(check_pairs, zero=True, directed=True))
    log(f"with the change's registers at 0, {len(differ)} of {len(endpoints)} endpoints differ from the layout")
    for entry in differ[:200]:
        log(f"  differs: {entry[0]} {entry[3]}/{entry[4]} (changed synthesis {entry[1]})")
    if differ:
        sys.exit("eco diff: the registers are not paired, or the change is not neutral with its registers at 0")
    old_sim, new_sim = simulators(pairs, zero=False, directed=True)
    fresh = {flop for flop in synth.flops() if flop not in pairs}
    reach_memo.clear()
    changed_endpoints = compare(old_sim, new_sim, structural=True)
    log(f"{len(endpoints)} endpoints compared, {len(changed_endpoints)} changed")

    # The patch: cells of the changed synthesis that drive a net with no
    # counterpart in the layout, reached back from the changed endpoints
    patch_cells = {}
    net_refs = {}
    new_flop_needed = set()
    work = [entry[5] for entry in changed_endpoints]
    while work:
        net = work.pop()
        if net in net_refs:
            continue
        if net.startswith("1'"):
            net_refs[net] = {"const": 1 if net.endswith("1") else 0}
            continue
        value = new_sim.value(net)
        driver = synth.driver.get(net)
        if value in (0, MASK) and driver and driver[0] != "=" and TIE.match(synth.cells[driver[0]][0]):
            net_refs[net] = {"const": 1 if value == MASK else 0}
            continue
        hint = net if public(net) else None
        # A net that no pattern moved is copied with its cone, never tied off
        found = None if reaches(net, fresh) or value in (0, MASK) else layout_net(value, hint)
        if found is not None:
            net_refs[net] = {"old": found}
            alternatives = tree_alternatives(found, value)
            if len(alternatives) > 1:
                net_refs[net]["alternatives"] = alternatives
            continue
        driver = synth.driver.get(net)
        if driver is None or driver[0] == "=":
            sys.exit(f"eco diff: net {net} has no counterpart in the layout and no driver cell")
        name, pin = driver
        master, pins = synth.cells[name]
        net_refs[net] = {"new": net}
        if FLOP.match(master):
            if name in reverse:
                sys.exit(f"eco diff: paired register {name} drives {net}, which has no layout counterpart")
            new_flop_needed.add(name)
            work.append(pins["D"])
            continue
        patch_cells[name] = (master, pins)
        for in_pin, in_net in pins.items():
            if not synth.is_output(master, in_pin):
                work.append(in_net)

    unmatched_new = [name for name in new_flops if name not in new_flop_needed]
    # Layout registers on the same clock, for the new registers' leaves and chains
    by_source = collections.defaultdict(list)
    for name, old in pairs.items():
        if name.startswith(args.unit):
            by_source[synth.clock_source(name)].append(old)
    flops_out = []
    for name in sorted(new_flop_needed, key=number_key):
        master, pins = synth.cells[name]
        kind, source = synth.clock_source(name)
        if kind == "gate":
            if source not in gate_map:
                sys.exit(f"eco diff: new register {name} sits behind clock gate {source}, which has no layout counterpart")
            clock = {"gate": gate_map[source]}
        else:
            clock = {"net": source}
        flops_out.append({"name": name, "master": master, "data": net_refs[pins["D"]] if pins["D"] in net_refs
                          else {"new": pins["D"]}, "output": pins.get("QN"), "clock": clock,
                          "peers": sorted(by_source[synth.clock_source(name)], key=number_key)})

    cells_out = []
    for name in sorted(patch_cells, key=number_key):
        master, pins = patch_cells[name]
        connections = {}
        for pin, net in pins.items():
            if synth.is_output(master, pin):
                connections[pin] = {"new": net}
            else:
                connections[pin] = net_refs[net]
        cells_out.append({"name": name, "master": master, "pins": connections})
    rewires = [{"kind": kind, "inst": old_name, "pin": old_pin, "net": net_refs[new_net],
                "synth_inst": name} for kind, name, pin, old_name, old_pin, new_net in changed_endpoints]

    plan = {"cells": cells_out, "flops": flops_out, "rewires": rewires,
            "logic_difference": len(cells_out) + len(flops_out)}
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    counts = collections.Counter(kind for kind, *_ in changed_endpoints)
    masters = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", cell["master"]) for cell in cells_out)
    with open(args.report, "w") as handle:
        handle.write(f"Logic difference of {args.synth} against {args.layout}\n\n")
        handle.write(f"registers paired with the frozen synthesis: {len(pairs)}\n")
        handle.write(f"new registers: {len(new_flops)} ({', '.join(new_flops)})\n")
        handle.write(f"new registers that the change reaches: {len(new_flop_needed)}\n")
        if unmatched_new:
            handle.write(f"new registers that no changed endpoint reaches: {', '.join(unmatched_new)}\n")
        handle.write(f"endpoints compared: {len(endpoints)}\n")
        handle.write("changed endpoints: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) + "\n")
        handle.write(f"combinational cells copied: {len(cells_out)}\n")
        handle.write(f"logic difference (cells and registers): {plan['logic_difference']}\n")
        handle.write("copied cells by type: " + ", ".join(f"{m} {c}" for m, c in sorted(masters.items())) + "\n\n")
        for kind, name, pin, old_name, old_pin, new_net in changed_endpoints:
            handle.write(f"rewire {kind} {old_name}/{old_pin or ''} to {json.dumps(net_refs[new_net])}\n")
    log(f"plan: {len(cells_out)} cells, {len(flops_out)} registers, {len(rewires)} rewired pins; {args.plan}")


if __name__ == "__main__":
    main()
