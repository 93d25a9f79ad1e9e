#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py  Functional patch from two synthesized netlists
# ----------------------------------------------------------------------------
"""Compare the frozen and the patched synthesis of one level, endpoint by
endpoint, and write the cones that changed as a Tcl patch for the layout.

An endpoint is a register's data input, a clock gate's enable, a macro's
input or an output port. Its function is compared by its leaves and by simulating
both netlists on the same random values at every register output, clock gate
output, macro output and input port, matched by name. Synthesis appends the
register's kind to its name ($_DFFE_PP_ and the like), so registers match on
the name without it. An endpoint whose values differ, or that only the
patched netlist has, gets the patched netlist's fan-in cone, copied gate by
gate. Registers that only the frozen netlist has are listed for removal.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

PATTERN_BITS = 2048
REGISTER_KIND = re.compile(r"\$_[A-Z0-9_]+_$")


# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

def read_liberty(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        depth = 0
        pin_depth = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
                if match and depth == 1:
                    cell = cells.setdefault(match.group(1), {"dir": {}, "func": {}})
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)", text)
                if match and cell is not None:
                    pin = match.group(1)
                    pin_depth = depth
                if pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                    if match:
                        cell["dir"][pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"(.*)\"", text)
                    if match:
                        cell["func"][pin] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if depth <= 1:
                    cell = None if depth < 1 else cell
                    if depth == 1 and text == "}":
                        cell = None
    return cells


def read_lef_directions(paths):
    """Pin directions of macros from their LEF."""
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = cells.setdefault(words[1], {"dir": {}, "func": {}})
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["dir"][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                    pin = None
    return cells


def compile_function(text, pins):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: "v['%s']" % m.group(1), expression)
    if expression.strip() == "0":
        return lambda v, mask: 0
    if expression.strip() == "1":
        return lambda v, mask: mask
    code = compile(expression, "<function>", "eval")
    return lambda v, mask: eval(code, {}, {"v": v}) & mask


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, library):
        self.ports_in = []
        self.ports_out = []
        self.insts = {}          # name -> (master, {pin: net})
        self.driver = {}         # net -> (inst, pin) or ("", port)
        self.loads = defaultdict(list)
        self.library = library
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");") + 2:]
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w$\\\[\].]+)\s*;", body, re.M):
            names = []
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                names = ["%s[%d]" % (match.group(5), i) for i in range(min(high, low), max(high, low) + 1)]
            else:
                names = [match.group(5)]
            (self.ports_in if match.group(1) == "input" else self.ports_out).extend(names)
        statement = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.M | re.S)
        for match in statement.finditer(body):
            master, name, pins = match.group(1), match.group(2), match.group(3)
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            name = name.lstrip("\\")
            connections = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", pins, re.S):
                pin, value = pin_match.group(1), pin_match.group(2).strip()
                if not value:
                    continue
                if value.startswith("{"):
                    bits = [b.strip() for b in value[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections["%s[%d]" % (pin, index)] = self.net_name(bit)
                else:
                    connections[pin] = self.net_name(value)
            self.insts[name] = (master, connections)
        for port in self.ports_in:
            self.driver[port] = ("", port)
        for name, (master, connections) in self.insts.items():
            cell = self.library.get(master)
            if cell is None:
                sys.exit("eco_patch: no library cell %s for %s" % (master, name))
            for pin, net in connections.items():
                direction = cell["dir"].get(pin, cell["dir"].get(pin.split("[")[0]))
                if direction is None:
                    sys.exit("eco_patch: cell %s has no pin %s" % (master, pin))
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def net_name(text):
        text = text.strip()
        return text[1:].strip() if text.startswith("\\") else text


def kind_of(master):
    if master.startswith(("DFF", "SDF")):
        return "register"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith(("fake", "hau_")):
        return "macro"
    return "logic"


def base_name(name):
    return REGISTER_KIND.sub("", name)


def leaf_key(netlist, net):
    """The name that a cone's leaf goes by in both netlists, or None for logic."""
    inst, pin = netlist.driver.get(net, (None, None))
    if inst is None:
        return ("undriven", net)
    if inst == "":
        return ("port", pin)
    kind = kind_of(netlist.insts[inst][0])
    if kind == "register":
        return ("register", base_name(inst))
    if kind in ("gate", "macro"):
        return (kind, inst, pin)
    return None


def endpoints(netlist):
    """Every endpoint pin with the net that feeds it."""
    ends = {}
    for name, (master, connections) in netlist.insts.items():
        kind = kind_of(master)
        if kind == "logic":
            continue
        cell = netlist.library[master]
        for pin, net in connections.items():
            direction = cell["dir"].get(pin, cell["dir"].get(pin.split("[")[0]))
            if direction == "output":
                continue
            if kind == "register" and pin == "CLK":
                continue
            if kind == "gate" and pin == "CLK":
                continue
            key = (kind, base_name(name) if kind == "register" else name, pin)
            ends[key] = (name, pin, net)
    for port in netlist.ports_out:
        ends[("output", port, "")] = ("", port, port)
    return ends


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def leaf_value(key, mask, round_name=""):
    generator = random.Random(round_name + "|".join(str(part) for part in key))
    return generator.getrandbits(PATTERN_BITS) & mask


def simulate(netlist, functions, nets, redrawn=frozenset()):
    """Values and leaf sets of the given nets, evaluated back to the leaves."""
    mask = (1 << PATTERN_BITS) - 1
    values = {}
    supports = {}
    stack = list(nets)
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        key = leaf_key(netlist, net)
        if key is not None:
            values[net] = leaf_value(key, mask, "redrawn" if key in redrawn else "")
            supports[net] = frozenset([key])
            stack.pop()
            continue
        inst, pin = netlist.driver[net]
        master, connections = netlist.insts[inst]
        inputs = {p: n for p, n in connections.items() if netlist.driver.get(n) != (inst, p)}
        missing = [n for n in inputs.values() if n not in values]
        if missing:
            stack.extend(missing)
            continue
        function = functions[(master, pin)]
        values[net] = function({p: values[n] for p, n in inputs.items()}, mask)
        supports[net] = frozenset().union(*[supports[n] for n in inputs.values()])
        stack.pop()
    return values, supports


def cone(netlist, net, gates, leaves):
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key = leaf_key(netlist, net)
        if key is not None:
            leaves[net] = key
            continue
        inst, pin = netlist.driver[net]
        gates.add(inst)
        for other_pin, other in netlist.insts[inst][1].items():
            if netlist.driver.get(other) != (inst, other_pin):
                stack.append(other)


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    for name, cell in read_lef_directions(args.lef).items():
        library.setdefault(name, cell)
    functions = {}
    for master, cell in library.items():
        for pin, text in cell["func"].items():
            if cell["dir"].get(pin) == "output" and kind_of(master) == "logic":
                functions[(master, pin)] = compile_function(text, cell["dir"])

    frozen = Netlist(args.frozen, library)
    patched = Netlist(args.patched, library)
    frozen_ends = endpoints(frozen)
    patched_ends = endpoints(patched)

    frozen_values, frozen_supports = simulate(frozen, functions, [e[2] for e in frozen_ends.values()])
    patched_values, patched_supports = simulate(patched, functions, [e[2] for e in patched_ends.values()])

    frozen_registers = {base_name(n): n for n, (m, _) in frozen.insts.items() if kind_of(m) in ("register", "gate")}
    patched_registers = {base_name(n): n for n, (m, _) in patched.insts.items() if kind_of(m) in ("register", "gate")}

    # A leaf that one netlist reads and the other does not is either new or
    # gone, and the endpoint changed, or it is redundant where it is read,
    # which new values on it alone show
    def leaf_exists(leaf):
        if leaf[0] == "register":
            return leaf[1] in frozen_registers and leaf[1] in patched_registers
        if leaf[0] == "port":
            return leaf[1] in frozen.ports_in and leaf[1] in patched.ports_in
        return leaf[1] in frozen.insts and leaf[1] in patched.insts

    def leaves_matter(frozen_net, patched_net, difference):
        if not all(leaf_exists(leaf) for leaf in difference):
            return True
        frozen_again, _ = simulate(frozen, functions, [frozen_net], difference)
        patched_again, _ = simulate(patched, functions, [patched_net], difference)
        return (frozen_again[frozen_net] != frozen_values[frozen_net]
                or patched_again[patched_net] != patched_values[patched_net])

    changed = []
    redundant = []
    for key in sorted(patched_ends):
        name, pin, net = patched_ends[key]
        if key not in frozen_ends:
            changed.append(key)
            continue
        frozen_net = frozen_ends[key][2]
        if patched_values[net] != frozen_values[frozen_net]:
            changed.append(key)
        elif patched_supports[net] != frozen_supports[frozen_net]:
            difference = patched_supports[net] ^ frozen_supports[frozen_net]
            if leaves_matter(frozen_net, net, difference):
                changed.append(key)
            else:
                redundant.append(key)

    added = sorted(set(patched_registers) - set(frozen_registers))
    removed = sorted(set(frozen_registers) - set(patched_registers))
    for key in [k for k in frozen_ends if k not in patched_ends and k[1] in patched_registers]:
        sys.exit("eco_patch: endpoint %s is gone from a register that stays" % (key,))
    for base in set(frozen_registers) & set(patched_registers):
        frozen_name, patched_name = frozen_registers[base], patched_registers[base]
        frozen_clock = frozen.driver.get(frozen.insts[frozen_name][1].get("CLK"), (None, None))[0]
        patched_clock = patched.driver.get(patched.insts[patched_name][1].get("CLK"), (None, None))[0]
        if frozen_clock != patched_clock:
            sys.exit("eco_patch: register %s changes its clock from %s to %s" % (base, frozen_clock, patched_clock))
    if any(kind_of(patched.insts[patched_registers[b]][0]) != "register" for b in added):
        sys.exit("eco_patch: the patch adds a clock gate, which this stage does not place")

    # Cones of the changed endpoints, in the patched netlist
    gates = set()
    leaves = {}
    for key in changed:
        name, pin, net = patched_ends[key]
        cone(patched, net, gates, leaves)
    for key in leaves.values():
        if key[0] == "undriven":
            sys.exit("eco_patch: an undriven net %s feeds a changed endpoint" % key[1])
        if key[0] == "register" and key[1] not in frozen_registers and key[1] not in added:
            sys.exit("eco_patch: leaf register %s is in neither netlist" % key[1])

    def net_ref(net):
        """A Tcl expression for the layout net that carries a patched net."""
        if net in leaves:
            key = leaves[net]
            if key[0] == "port":
                return "[eco_port_net %s]" % tcl_word(key[1])
            if key[0] == "register":
                if key[1] in added:
                    return "[eco_net %s]" % tcl_word(args.prefix + net)
                return "[eco_pin_net %s QN]" % tcl_word(frozen_registers[key[1]])
            return "[eco_pin_net %s %s]" % (tcl_word(key[1]), tcl_word(key[2]))
        return "[eco_net %s]" % tcl_word(args.prefix + net)

    lines = ["# Generated by scripts/eco_patch.py from %s and %s" % (args.frozen, args.patched), ""]
    lines.append("# Registers that only the frozen netlist has")
    for name in removed:
        lines.append("eco_remove_register %s" % tcl_word(frozen_registers[name]))
    lines.append("")
    lines.append("# Registers that only the patched netlist has, with the clock of their gate")
    for base in added:
        name = patched_registers[base]
        master, connections = patched.insts[name]
        source, pin = patched.driver.get(connections["CLK"], (None, None))
        if not source or source not in frozen.insts:
            sys.exit("eco_patch: register %s has a clock from a cell that the frozen netlist lacks" % name)
        lines.append("eco_add_register %s %s %s %s" % (tcl_word(name), master, tcl_word(args.prefix + connections["QN"]),
                                                       tcl_word("%s %s" % (source, pin))))
    lines.append("")
    lines.append("# Gates of the changed cones")
    for inst in sorted(gates):
        master, connections = patched.insts[inst]
        pins = []
        for pin in sorted(connections):
            net = connections[pin]
            if patched.driver.get(net) == (inst, pin):
                pins.append("%s [eco_net %s]" % (pin, tcl_word(args.prefix + net)))
            else:
                pins.append("%s %s" % (pin, net_ref(net)))
        lines.append("eco_add_gate %s %s [list %s]" % (tcl_word(args.prefix + inst), master, " ".join(pins)))
    lines.append("")
    lines.append("# Changed endpoints onto their new cones")
    for key in changed:
        name, pin, net = patched_ends[key]
        if key[0] == "output":
            lines.append("eco_connect_port %s %s" % (tcl_word(pin), net_ref(net)))
        elif key[0] == "register" and key[1] in added:
            lines.append("eco_connect_pin %s %s %s" % (tcl_word(name), pin, net_ref(net)))
        elif key[0] == "register":
            lines.append("eco_connect_pin %s %s %s" % (tcl_word(frozen_registers[key[1]]), pin, net_ref(net)))
        else:
            lines.append("eco_connect_pin %s %s %s" % (tcl_word(name), tcl_word(pin), net_ref(net)))
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    by_kind = defaultdict(int)
    for key in changed:
        by_kind[key[0]] += 1
    with open(args.report, "w") as handle:
        handle.write("eco_patch: %d endpoints compared, %d changed (%s)\n" % (
            len(patched_ends), len(changed), ", ".join("%s %d" % kv for kv in sorted(by_kind.items()))))
        handle.write("eco_patch: %d registers added, %d removed, %d gates copied, %d leaves\n" % (
            len(added), len(removed), len(gates), len(leaves)))
        for key in changed:
            state = "added" if key not in frozen_ends else "changed"
            handle.write("%-8s %s\n" % (state, " ".join(str(part) for part in key)))
        for key in redundant:
            handle.write("kept     %s (a redundant leaf differs)\n" % " ".join(str(part) for part in key))
        for name in removed:
            handle.write("removed  %s\n" % frozen_registers[name])
    with open(args.report) as handle:
        print("".join(handle.readlines()[:2]), end="")


if __name__ == "__main__":
    main()
