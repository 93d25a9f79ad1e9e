#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_gating.py  Clock gating by unit, with the ungated enable registers
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL  clock_gating: {message}")
    print("CLOCK GATING FAIL")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path} can't be read: {error.strerror}")


# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

FLOP_MASTERS = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
GATE_MASTERS = ("ICG",)
PASS_MASTERS = ("BUF", "HB", "INV", "CKINV", "CLKBUF")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)
INSTANCE = re.compile(rf"^({NAME})\s+({NAME})\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
SELECT = re.compile(rf"^({NAME})\s*(?:\[(\d+)(?::(\d+))?\])?$")
CONSTANT = re.compile(r"^(\d+)'[bhd][0-9a-fA-FxzXZ_]+$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def split_top(text):
    parts, depth, start = [], 0, 0
    for position, character in enumerate(text):
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = []

    def bits(self, expression, where):
        expression = expression.strip()
        if expression == "":
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                fail(f"{where}: unparsed connection {expression}")
            result = []
            for part in split_top(expression[1:-1]):
                result.extend(self.bits(part, where))
            return result
        constant = CONSTANT.match(expression)
        if constant:
            return ["const"] * int(constant.group(1))
        select = SELECT.match(expression)
        if not select:
            fail(f"{where}: unparsed connection {expression}")
        name, high, low = plain(select.group(1)), select.group(2), select.group(3)
        if high is not None and low is not None:
            step = -1 if int(high) >= int(low) else 1
            return [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
        if high is not None:
            return [f"{name}[{high}]"]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        module = Module(plain(match.group(1)))
        modules[module.name] = module
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            where = f"{path}: module {module.name}"
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in split_top(names):
                    name = plain(name)
                    if msb is not None:
                        module.ranges[name] = (int(msb), int(lsb))
                    if kind == "input":
                        module.inputs.add(name)
                    elif kind == "output":
                        module.outputs.add(name)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                fail(f"{where}: unparsed statement {statement[:80]}")
            master, name, body = plain(instance.group(1)), plain(instance.group(2)), instance.group(3)
            pins = {pin: expression for pin, expression in PIN.findall(body)}
            if not pins and body.strip():
                fail(f"{where}: unparsed pins of {name}")
            module.cells.append((master, name, pins))
    if not modules:
        fail(f"{path} holds no module")
    return modules


def port_bits(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
    return [port]


class Netlist:
    """One level's netlist, with flops found by instance path."""

    def __init__(self, modules, top):
        if top not in modules:
            fail(f"the netlist has no module {top}")
        self.modules = modules
        self.top = top
        self.drivers = {}
        self.children = {}
        for module in modules.values():
            drivers, children = {}, {}
            for master, name, pins in module.cells:
                where = f"module {module.name} cell {name}"
                if master in modules:
                    child = modules[master]
                    connections = {}
                    for port, expression in pins.items():
                        outer = module.bits(expression, where)
                        inner = port_bits(child, port)
                        if len(outer) != len(inner):
                            fail(f"{where}: port {port} has {len(outer)} bits for {len(inner)}")
                        for outer_bit, inner_bit in zip(outer, inner):
                            connections[inner_bit] = outer_bit
                            if port in child.outputs:
                                drivers[outer_bit] = ("child", name, inner_bit)
                    children[name] = (master, connections)
                    continue
                for pin, expression in pins.items():
                    if pin in OUTPUT_PINS:
                        for bit in module.bits(expression, where):
                            drivers[bit] = ("cell", name, master, pins)
            self.drivers[module.name] = drivers
            self.children[module.name] = children

    def flops(self):
        """Each flop as (path, module, clock bit, scope stack), and the
        count of clock gates."""
        result = []
        gates = []

        def walk(module_name, prefix, stack):
            module = self.modules[module_name]
            for master, name, pins in module.cells:
                path = f"{prefix}{name}"
                if master in self.modules:
                    walk(master, f"{path}.", stack + [(module_name, name)])
                elif master.startswith(GATE_MASTERS):
                    gates.append(path)
                elif master.startswith(FLOP_MASTERS):
                    if "CLK" not in pins:
                        fail(f"flop {path} has no clock pin")
                    clock = module.bits(pins["CLK"], path)
                    result.append((path, module_name, clock[0] if clock else "const", stack))

        walk(self.top, "", [])
        return result, len(gates)

    def gate_of(self, module_name, bit, stack):
        """The clock gate that drives a clock bit, or None."""
        stack = list(stack)
        for _ in range(10000):
            driver = self.drivers[module_name].get(bit)
            if driver is None:
                port = re.sub(r"\[\d+\]$", "", bit)
                if port in self.modules[module_name].inputs and stack:
                    parent, instance = stack.pop()
                    bit = self.children[parent][instance][1].get(bit)
                    module_name = parent
                    if bit is None:
                        return None
                    continue
                return None
            if driver[0] == "child":
                _, instance, inner_bit = driver
                stack.append((module_name, instance))
                module_name = self.children[module_name][instance][0]
                bit = inner_bit
                continue
            _, name, master, pins = driver
            if master.startswith(GATE_MASTERS):
                return name
            if master.startswith(PASS_MASTERS) and "A" in pins:
                bit = self.modules[module_name].bits(pins["A"], name)[0]
                continue
            return None
        fail(f"clock trace from {bit} does not end")


def register_name(flop_path):
    """Register of a flop: its name without the bit index and cell suffix."""
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", flop_path)
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_of(name, level):
    return name.split(".", 1)[0] if "." in name else level


# ----------------------------------------------------------------------------
# Registers of the RTL, from the Yosys pass
# ----------------------------------------------------------------------------

REGISTER_CELLS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
                  "$dffsr", "$dffsre"}
ENABLE_CELLS = {"$dffe", "$sdffe", "$sdffce", "$adffe", "$aldffe", "$dffsre"}
OTHER_STATE = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$mem", "$mem_v2", "$memwr", "$memwr_v2"}


class Registers:
    """The RTL's flops, each bit with its enable if it holds under one."""

    def __init__(self, path, top):
        try:
            design = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            fail(f"{path} is not JSON: {error}")
        if top not in design.get("modules", {}):
            fail(f"{path} has no module {top}")
        module = design["modules"][top]
        self.names = defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            if net.get("hide_name", 0) or name.startswith("$"):
                continue
            width = len(net["bits"])
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if width == 1 else f"{name}[{index + offset}]"
                    self.names[bit].append((name, label))
        self.drivers = {}
        self.flop_bits = {}
        self.enable_bits = {}
        self.flop_data = {}
        self.canonical_memo = {}
        self.mux_outputs = {}
        self.memories = len(module.get("memories", {}))
        for name, cell in module.get("cells", {}).items():
            kind = cell["type"]
            connections = cell.get("connections", {})
            if kind in OTHER_STATE:
                fail(f"{path}: cell {name} of type {kind} holds state outside flops")
            if kind in REGISTER_CELLS:
                enable = None
                if kind in ENABLE_CELLS:
                    enable_bit = connections["EN"][0]
                    low = str(cell.get("parameters", {}).get("EN_POLARITY", "1")).strip("0") == ""
                    enable = (enable_bit, low)
                for bit, data in zip(connections["Q"], connections["D"]):
                    if isinstance(bit, int):
                        self.flop_bits[bit] = name
                        self.enable_bits[bit] = enable
                        self.flop_data[bit] = data
                continue
            if kind in ("$mux", "$pmux"):
                for index, bit in enumerate(connections["Y"]):
                    self.mux_outputs[bit] = (cell, index)
            for port, bits in connections.items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, cell)
        if self.memories:
            fail(f"{path} holds {self.memories} memories, which the netlist keeps as flops")

    def held_loads(self, bit, limit=4096):
        """Load conditions of a flop that holds through multiplexers.

        The enable fold stops at a multiplexer with more than one load, as
        where two writes at variable indices meet in one array, so the tree
        behind the data pin is walked here. The flop holds if a branch leads
        back to its own output, and loads under the other branches' select
        values.
        """
        loads, holds, visits = [], False, 0
        stack = [(self.flop_data[bit], ())]
        while stack:
            visits += 1
            if visits > limit:
                return None
            current, path = stack.pop()
            if current == bit:
                holds = True
                continue
            mux = self.mux_outputs.get(current) if isinstance(current, int) else None
            if mux is None:
                loads.append(path)
                continue
            cell, index = mux
            connections = cell["connections"]
            width = len(connections["Y"])
            selects = connections["S"]
            if cell["type"] == "$mux":
                stack.append((connections["A"][index], path + ((selects[0], 0),)))
                stack.append((connections["B"][index], path + ((selects[0], 1),)))
                continue
            stack.append((connections["A"][index], path + tuple((select, 0) for select in selects)))
            for number, select in enumerate(selects):
                stack.append((connections["B"][number * width + index], path + ((select, 1),)))
        if not holds:
            return None
        return frozenset(tuple(sorted(set(path), key=str)) for path in loads)

    def canonical(self, bit):
        """The same value for two bits that the same logic of the same
        signals drives, since the enable fold builds each flop's enable
        anew."""
        memo = self.canonical_memo
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.drivers.get(current) if isinstance(current, int) else None
            if driver is None or self.names.get(current):
                memo[current] = ("bit", current)
                stack.pop()
                continue
            _, cell = driver
            inputs = [(port, bits) for port, bits in sorted(cell["connections"].items())
                      if cell.get("port_directions", {}).get(port) == "input"]
            waiting = [input_bit for _, bits in inputs for input_bit in bits
                       if isinstance(input_bit, int) and input_bit not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            output = [(port, bits.index(current)) for port, bits in cell["connections"].items()
                      if cell.get("port_directions", {}).get(port) == "output" and current in bits][0]
            parameters = tuple(sorted(cell.get("parameters", {}).items()))
            memo[current] = hash((cell["type"], parameters, output,
                                  tuple((port, tuple(memo.get(input_bit, input_bit) for input_bit in bits))
                                        for port, bits in inputs)))
            stack.pop()
        return memo[bit]

    def condition_leaves(self, loads):
        bits = {select for path in loads for select, _ in path}
        found = set()
        for select in bits:
            label = self.label(select)
            found.update([label] if label else self.leaves(select))
        return sorted(found)

    def label(self, bit):
        """Public name of a bit, the shortest of its aliases."""
        names = self.names.get(bit)
        if not names:
            return None
        return sorted(names, key=lambda entry: (len(entry[1]), entry[1]))[0][1]

    def leaves(self, bit, limit=400):
        """Named signals that an unnamed enable is made of."""
        found, seen, queue = set(), set(), [bit]
        while queue and len(seen) < limit:
            current = queue.pop(0)
            if current in seen or not isinstance(current, int):
                continue
            seen.add(current)
            label = self.label(current)
            if label is not None and current != bit:
                found.add(label)
                continue
            driver = self.drivers.get(current)
            if driver is None:
                continue
            _, cell = driver
            for port, bits in cell.get("connections", {}).items():
                if cell.get("port_directions", {}).get(port) == "input":
                    queue.extend(bits)
        return sorted(found)


# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        # The file ends in the loop that applies the figures to pins and ports
        if line.startswith("foreach "):
            rest = "\n".join(lines[number - 1:])
            if rest.count("{") != rest.count("}") or "::so::activity(" not in rest or 'set "' in rest:
                fail(f"{path}:{number}: unparsed closing block")
            break
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line {line[:80]}")
        key = re.sub(r"\\([\[\]$\\])", r"\1", match.group(1))
        try:
            activity[key] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: unparsed figures {line[:80]}")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_ungated(path):
    entries = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            fail(f"{path}:{number}: an entry needs a pattern and a reason")
        entries.append((fields[0], fields[1], number))
    return entries


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock gating by unit")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--ungated", required=True)
    parser.add_argument("--min-width", type=int, default=8)
    options = parser.parse_args()
    level = options.level

    netlist = Netlist(read_netlist(options.netlist), level)
    registers = Registers(options.registers, level)
    activity = read_activity(options.activity)
    entries = read_ungated(options.ungated)

    # Flops and the gate on each clock pin
    flops = []
    gates_used = set()
    netlist_flop_list, gate_count = netlist.flops()
    for path, module_name, clock, stack in netlist_flop_list:
        gate = netlist.gate_of(module_name, clock, stack)
        if gate is not None:
            gates_used.add(f"{module_name}/{gate}")
        flops.append((path, register_name(path), unit_of(path, level), gate is not None))
    if not flops:
        fail(f"{options.netlist} holds no flops")
    flop_by_base = {re.sub(r"\$_[A-Z0-9_]+_$", "", path): path for path, _, _, _ in flops}
    netlist_flops = defaultdict(lambda: [0, 0])
    for _, register, _, gated in flops:
        netlist_flops[register][0] += 1
        netlist_flops[register][1] += int(gated)

    # RTL flop bits by register, matched to the netlist by name
    enable_bits = defaultdict(list)
    missing = defaultdict(int)
    example = {}
    for bit, enable in registers.enable_bits.items():
        if enable is None:
            loads = registers.held_loads(bit)
            if loads is not None:
                enable = ("mux", frozenset(tuple(sorted({(registers.canonical(select), value)
                                                         for select, value in path}, key=str))
                                           for path in loads))
                example[enable] = ("mux", loads)
        else:
            example_enable = ("en",) + enable
            enable = ("en", registers.canonical(enable[0]), enable[1])
            example.setdefault(enable, example_enable)
        candidates = sorted({name for name, _ in registers.names.get(bit, [])
                             if name in netlist_flops}, key=lambda name: (-len(name), name))
        if not candidates:
            label = registers.label(bit)
            missing[re.sub(r"\[\d+\]$", "", label) if label else "unnamed"] += 1
            continue
        if enable is not None:
            enable_bits[candidates[0]].append(enable)

    # Registers loaded by one enable form one group
    parent = {register: register for register in enable_bits}

    def root(register):
        while parent[register] != register:
            parent[register] = parent[parent[register]]
            register = parent[register]
        return register

    first_user = {}
    for register, enables in enable_bits.items():
        for enable in enables:
            if enable in first_user:
                parent[root(register)] = root(first_user[enable])
            else:
                first_user[enable] = register
    members = defaultdict(list)
    for register in enable_bits:
        members[root(register)].append(register)

    def flop_activity(bit):
        """Toggle rate and duty of a named enable in the workload run."""
        for name, label in registers.names.get(bit, []):
            if label in activity:
                return label, activity[label]
            if bit in registers.flop_bits and label in flop_by_base:
                path = flop_by_base[label]
                for pin, invert in (("Q", False), ("QN", True)):
                    if f"{path}.{pin}" in activity:
                        rate, duty = activity[f"{path}.{pin}"]
                        return label, (rate, 1.0 - duty if invert else duty)
        return None, None

    def describe(enable):
        enable = example[enable]
        if enable[0] == "mux":
            leaves = registers.condition_leaves(enable[1])
            shown = ", ".join(leaves[:3]) + (f" and {len(leaves) - 3} more" if len(leaves) > 3 else "")
            return f"hold through multiplexers, loads on {shown or 'constants'}", None
        _, bit, low = enable
        label = registers.label(bit)
        sense = "not " if low else ""
        if label is not None:
            return f"{sense}{label}", label
        leaves = registers.leaves(bit)
        shown = ", ".join(leaves[:3]) + (f" and {len(leaves) - 3} more" if len(leaves) > 3 else "")
        return f"{sense}logic of {shown or 'constants'}", None

    groups = []
    for register_list in members.values():
        register_list.sort(key=lambda register: (-len(enable_bits[register]), register))
        enables = sorted({enable for register in register_list for enable in enable_bits[register]}, key=str)
        width = ungated = 0
        for register in register_list:
            count, gated = netlist_flops[register]
            held = len(enable_bits[register])
            width += held
            ungated += min(held, count - gated)
        name = register_list[0]
        source, figures = None, None
        if len(enables) == 1:
            text, _ = describe(enables[0])
            first = example[enables[0]]
            if first[0] == "en":
                source, figures = flop_activity(first[1])
                if figures is not None and first[2]:
                    figures = (figures[0], 1.0 - figures[1])
        else:
            # Per-slot enables, named by the signals that most of them share
            counts = defaultdict(int)
            for enable in enables:
                enable = example[enable]
                if enable[0] == "mux":
                    leaves = registers.condition_leaves(enable[1])
                else:
                    leaves = [registers.label(enable[1])] if registers.label(enable[1]) else registers.leaves(enable[1])
                for leaf in set(leaves):
                    counts[leaf] += 1
            common = sorted(counts, key=lambda leaf: (-counts[leaf], leaf))
            shown = ", ".join(common[:3]) + (f" and {len(common) - 3} more" if len(common) > 3 else "")
            text = f"{len(enables)} enables of {shown or 'constants'}"
        groups.append({"name": name, "registers": register_list, "width": width, "ungated": ungated,
                       "enable": text, "source": source, "activity": figures,
                       "unit": unit_of(name, level)})

    rule_groups = [group for group in groups if group["ungated"] >= options.min_width]
    rule_groups.sort(key=lambda group: (group["unit"], -group["ungated"], group["name"]))

    # Figures by unit
    units = defaultdict(lambda: {"flops": 0, "gated": 0, "groups": 0, "held": 0})
    for _, _, unit, gated in flops:
        units[unit]["flops"] += 1
        units[unit]["gated"] += int(gated)
    for group in rule_groups:
        units[group["unit"]]["groups"] += 1
        units[group["unit"]]["held"] += group["ungated"]

    total = len(flops)
    gated_total = sum(unit["gated"] for unit in units.values())
    held_total = sum(unit["held"] for unit in units.values())
    print(f"clock gating of {level}")
    print(f"netlist    {options.netlist}")
    print(f"registers  {options.registers} (RTL, enables folded by the Yosys pass)")
    print(f"activity   {options.activity}")
    print("")
    print(f"flops {total}, behind a clock gate {gated_total} ({100.0 * gated_total / total:.1f}%), "
          f"clock gates {gate_count}, of which {len(gates_used)} drive flops")
    print(f"the rule (every ungated group of {options.min_width} or more bits under one enable gated) "
          f"would reach {gated_total + held_total} ({100.0 * (gated_total + held_total) / total:.1f}%)")
    print("")
    print("flops by unit")
    print("")
    print(f"{'unit':<22} {'flops':>7} {'gated':>7} {'gated%':>7} {'groups':>7} {'held':>7} {'reach%':>7}")
    for name in sorted(units, key=lambda unit: -units[unit]["flops"]):
        unit = units[name]
        print(f"{name:<22} {unit['flops']:>7} {unit['gated']:>7} {100.0 * unit['gated'] / unit['flops']:>6.1f}% "
              f"{unit['groups']:>7} {unit['held']:>7} {100.0 * (unit['gated'] + unit['held']) / unit['flops']:>6.1f}%")
    print(f"{'all':<22} {total:>7} {gated_total:>7} {100.0 * gated_total / total:>6.1f}% "
          f"{len(rule_groups):>7} {held_total:>7} {100.0 * (gated_total + held_total) / total:>6.1f}%")
    print("")
    print(f"groups: ungated register groups of {options.min_width} or more bits that hold under an enable, "
          f"held: their flops")

    # Ungated groups and the list of those left so
    listed = {}
    used = set()
    for group in rule_groups:
        for pattern, reason, number in entries:
            if fnmatch.fnmatchcase(group["name"], pattern):
                listed[group["name"]] = reason
                used.add(number)
                break
    print("")
    print(f"ungated groups of {options.min_width} or more bits, under one enable each")
    print("")
    print(f"{'unit':<16} {'bits':>5} {'rate_mhz':>9} {'duty%':>6}  {'register':<44} enable")
    for group in rule_groups:
        if group["activity"] is None:
            rate, duty = f"{'-':>9}", f"{'-':>6}"
        else:
            rate = f"{group['activity'][0] / 1e6:>9.1f}"
            duty = f"{100.0 * group['activity'][1]:>6.1f}"
        others = len(group["registers"]) - 1
        register = group["name"] + (f" and {others} more" if others else "")
        print(f"{group['unit']:<16} {group['ungated']:>5} {rate} {duty}  {register:<44} {group['enable']}")
        if group["activity"] is None:
            print(f"{'':<16} {'':>5} {'':>9} {'':>6}  {'':<44} not in the workload activity")
        elif group["source"] and group["source"] not in group["enable"].split():
            print(f"{'':<16} {'':>5} {'':>9} {'':>6}  {'':<44} activity of {group['source']}")
        if others:
            print(f"{'':<16} {'':>5} {'':>9} {'':>6}  {'':<44} with {', '.join(group['registers'][1:6])}"
                  + (" ..." if others > 5 else ""))
        if group["name"] in listed:
            print(f"{'':<16} {'':>5} {'':>9} {'':>6}  {'':<44} left ungated: {listed[group['name']]}")
    if not rule_groups:
        print("none")
    small = [group for group in groups if 0 < group["ungated"] < options.min_width]
    print("")
    print(f"{len(small)} ungated groups of fewer bits hold {sum(group['ungated'] for group in small)} flops")
    if missing:
        print(f"{sum(missing.values())} RTL flop bits have no flop of that name in the netlist "
              f"(removed by synthesis): {', '.join(sorted(missing)[:8])}" + (" ..." if len(missing) > 8 else ""))

    # Verdict
    print("")
    status = 0
    for group in rule_groups:
        if group["name"] not in listed:
            print(f"FAIL  clock_gating: {group['name']} ({group['ungated']} bits) holds under "
                  f"{group['enable']} without a gate and is not in {options.ungated}")
            status = 1
    for pattern, reason, number in entries:
        if number not in used:
            print(f"FAIL  clock_gating: {options.ungated}:{number} {pattern} matches no ungated group")
            status = 1
    detail = (f"{gated_total} of {total} flops behind a gate ({100.0 * gated_total / total:.1f}%), "
              f"{len(rule_groups)} ungated groups of {options.min_width} or more bits, {len(listed)} listed")
    if status:
        print(f"FAIL  clock_gating: {detail}")
        print("CLOCK GATING FAIL")
        sys.exit(1)
    print(f"PASS  clock_gating: {detail}")
    print("CLOCK GATING PASS")


if __name__ == "__main__":
    main()
