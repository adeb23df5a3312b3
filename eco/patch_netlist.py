#!/usr/bin/env python3
"""usage: eco/patch_netlist.py OLD_DUMP NEW_DUMP LIBERTY --out PATCH_TCL --report REPORT"""
import argparse
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

import numpy as np

WORDS = 64
SEED = 20261223
PREFIX = "efci_eco"

BUFFERS = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
FLOPS = re.compile(r"sg13g2_s?dfrbpq?_\d$")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_\d$")
LATCHES = re.compile(r"sg13g2_dl[hl]\w*$")
TIES = {"sg13g2_tiehi": ("L_HI", 1), "sg13g2_tielo": ("L_LO", 0)}
PASSIVE = re.compile(r"sg13g2_(fill|decap|antenna|Filler|Corner|IOPad(Vdd|Vss|IOVdd|IOVss))|bondpad")
SCAN_TWINS = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
              "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
HELD = {"scan_en": 0, "test_mode": 0}
CLOCK_BUFFER = "sg13g2_buf_4"


class Failure(Exception):
    """a patch that this script cannot make"""


# liberty: the function of each combinational output pin
def read_liberty(path):
    text = open(path).read()
    functions = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth, index = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[match.end():index]
        pins = {}
        starts = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
        for number, pin in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body[pin.end():end])
            if function:
                pins[pin.group(1)] = function.group(1)
        functions[name] = pins
    return functions


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|']|0|1", text)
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
            value = primary()
            return ("not", value)
        if token == "(":
            value = expression()
            if take() != ")":
                raise Failure(f"function {text!r} not understood")
            node = value
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor())
        return node

    tree = expression()
    if position != len(tokens):
        raise Failure(f"function {text!r} not understood")
    return tree


def evaluate(tree, inputs):
    kind = tree[0]
    if kind == "pin":
        return inputs[tree[1]]
    if kind == "const":
        return np.full(WORDS, ~np.uint64(0) if tree[1] else np.uint64(0), dtype=np.uint64)
    if kind == "not":
        return ~evaluate(tree[1], inputs)
    left = evaluate(tree[1], inputs)
    right = evaluate(tree[2], inputs)
    return {"and": np.bitwise_and, "or": np.bitwise_or, "xor": np.bitwise_xor}[kind](left, right)


def pins_of(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            pins_of(child, found)
    return found


# a dump: ports, then instances with their pins
class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.sigtype = {}
        current = None
        for number, line in enumerate(open(path), 1):
            fields = tcl_list(line)
            if fields[0] == "port":
                self.ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "inst":
                current = {"name": fields[1], "master": fields[2], "x": float(fields[3]), "y": float(fields[4]),
                           "pins": {}, "dirs": {}}
                self.insts[fields[1]] = current
            elif fields[0] == "pin":
                _, pin, direction, net, sigtype = fields
                current["pins"][pin] = net
                current["dirs"][pin] = direction
                self.sigtype[net] = sigtype
                if sigtype in ("POWER", "GROUND"):
                    continue
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise Failure(f"{path}:{number}: net {net} has two drivers")
                    self.driver[net] = (current["name"], pin)
                else:
                    self.loads[net].append((current["name"], pin))
            else:
                raise Failure(f"{path}:{number}: line not understood")
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver.setdefault(net, ("PORT", port))
            else:
                self.loads[net].append(("PORT", port))


def tcl_list(line):
    words = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", line):
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
    return words


def register_key(name):
    return name.replace("\\", "").split("$")[0]


def plain(name):
    return name.replace("\\", "")


class Model:
    """random simulation of one netlist's logic between registers, clock gates, macros and ports"""

    def __init__(self, netlist, functions, variables):
        self.netlist = netlist
        self.functions = functions
        self.variables = variables
        self.values = {}
        self.trees = {}

    def variable(self, key):
        if key not in self.variables:
            digest = hashlib.sha256(f"{SEED}:{key}".encode()).digest()
            generator = np.random.Generator(np.random.PCG64(int.from_bytes(digest[:8], "little")))
            words = generator.integers(0, 2 ** 63, size=(3, WORDS), dtype=np.uint64) * np.uint64(2) \
                + generator.integers(0, 2, size=(3, WORDS), dtype=np.uint64)
            value = words[0].copy()
            value[WORDS // 2: 3 * WORDS // 4] |= words[1][WORDS // 2: 3 * WORDS // 4] | words[2][WORDS // 2: 3 * WORDS // 4]
            value[3 * WORDS // 4:] &= words[1][3 * WORDS // 4:] & words[2][3 * WORDS // 4:]
            self.variables[key] = value
        return self.variables[key]

    def kind(self, inst):
        master = inst["master"]
        if FLOPS.match(master) or LATCHES.match(master):
            return "state"
        if CLOCK_GATES.match(master):
            return "gate"
        if master in TIES:
            return "tie"
        if master.startswith("sg13g2_IOPadIn"):
            return "pad_in"
        if master.startswith("RM_"):
            return "macro"
        if PASSIVE.match(master) or master.startswith("sg13g2_IOPad"):
            return "passive"
        return "logic"

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise Failure(f"no function for {master}/{pin}")
            self.trees[key] = parse_function(function)
        return self.trees[key]

    def source_key(self, net):
        """the variable that a net starts from, or None for logic"""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        inst_name, pin = driver
        if inst_name == "PORT":
            return ("port", pin)
        inst = self.netlist.insts[inst_name]
        kind = self.kind(inst)
        if kind == "state":
            return ("state", register_key(inst_name), pin)
        if kind == "gate":
            return ("clock", plain(inst_name))
        if kind == "pad_in":
            port_net = inst["pins"]["pad"]
            return ("port", port_net)
        if kind == "macro":
            return ("macro", plain(inst_name), pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                if key[0] == "port" and key[1] in HELD:
                    self.values[current] = np.full(WORDS, ~np.uint64(0) if HELD[key[1]] else np.uint64(0), dtype=np.uint64)
                elif key[0] == "state" and key[2] in ("Q_N",):
                    self.values[current] = ~self.variable(key[:2] + ("Q",))
                else:
                    self.values[current] = self.variable(key)
                stack.pop()
                continue
            inst_name, pin = self.netlist.driver[current]
            inst = self.netlist.insts[inst_name]
            if self.kind(inst) == "tie":
                self.values[current] = np.full(WORDS, ~np.uint64(0) if TIES[inst["master"]][1] else np.uint64(0), dtype=np.uint64)
                stack.pop()
                continue
            tree = self.tree(inst["master"], pin)
            inputs = {}
            missing = []
            for name in pins_of(tree):
                input_net = inst["pins"].get(name)
                if input_net is None:
                    raise Failure(f"{inst_name}/{name} is not connected")
                if input_net in self.values:
                    inputs[name] = self.values[input_net]
                else:
                    missing.append(input_net)
            if missing:
                if len(stack) > 200000:
                    raise Failure(f"a loop through {current}")
                stack.extend(missing)
                continue
            self.values[current] = evaluate(tree, inputs)
            stack.pop()
        return self.values[net]

    def support(self, net, memo):
        if net in memo:
            return memo[net]
        result = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.source_key(current)
            if key is not None:
                if not (key[0] == "port" and key[1] in HELD):
                    result.add(key)
                continue
            inst_name, pin = self.netlist.driver[current]
            inst = self.netlist.insts[inst_name]
            if self.kind(inst) == "tie":
                continue
            for name in pins_of(self.tree(inst["master"], pin)):
                stack.append(inst["pins"][name])
        memo[net] = frozenset(result)
        return memo[net]

    # the clock of a register: its source port and the enables of the gates on its way
    def clock_of(self, net):
        enables = []
        seen = 0
        while True:
            seen += 1
            if seen > 1000:
                raise Failure(f"clock path of {net} does not end")
            driver = self.netlist.driver.get(net)
            if driver is None:
                return ("undriven", net), tuple(enables)
            inst_name, pin = driver
            if inst_name == "PORT":
                return ("port", pin), tuple(sorted(enables))
            inst = self.netlist.insts[inst_name]
            master = inst["master"]
            if master.startswith("sg13g2_IOPadIn"):
                return ("port", inst["pins"]["pad"]), tuple(sorted(enables))
            if CLOCK_GATES.match(master):
                enables.append(signature(self.value(inst["pins"]["GATE"])))
                net = inst["pins"]["CLK"]
            elif BUFFERS.match(master):
                net = inst["pins"]["A"]
            else:
                # inverters and the test clock multiplexer are followed as logic
                return ("logic", signature(self.value(net))), tuple(sorted(enables))


class Proof:
    """equality of two cones by z3 on an SMT-LIB query, the variables shared by their keys"""

    def __init__(self, command="z3"):
        self.command = command
        self.queries = 0

    def expression(self, model, net, names, lines, side):
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in names:
                stack.pop()
                continue
            key = model.source_key(current)
            if key is not None:
                if key[0] == "port" and key[1] in HELD:
                    names[(side, current)] = "true" if HELD[key[1]] else "false"
                else:
                    if key[0] == "state" and key[2] == "Q_N":
                        symbol = "v_" + hashlib.sha256(repr(key[:2] + ("Q",)).encode()).hexdigest()[:16]
                        names[(side, current)] = f"(not {symbol})"
                    else:
                        symbol = "v_" + hashlib.sha256(repr(key).encode()).hexdigest()[:16]
                        names[(side, current)] = symbol
                    if ("declared", symbol) not in names:
                        names[("declared", symbol)] = True
                        lines.append(f"(declare-const {symbol} Bool)")
                stack.pop()
                continue
            inst_name, pin = model.netlist.driver[current]
            inst = model.netlist.insts[inst_name]
            if model.kind(inst) == "tie":
                names[(side, current)] = "true" if TIES[inst["master"]][1] else "false"
                stack.pop()
                continue
            tree = model.tree(inst["master"], pin)
            missing = [inst["pins"][name] for name in pins_of(tree) if (side, inst["pins"][name]) not in names]
            if missing:
                stack.extend(missing)
                continue
            symbol = f"n{len(names)}"
            lines.append(f"(define-fun {symbol} () Bool {self.smt(tree, inst, names, side)})")
            names[(side, current)] = symbol
            stack.pop()
        return names[(side, net)]

    def smt(self, tree, inst, names, side):
        kind = tree[0]
        if kind == "pin":
            return names[(side, inst["pins"][tree[1]])]
        if kind == "const":
            return "true" if tree[1] else "false"
        if kind == "not":
            return f"(not {self.smt(tree[1], inst, names, side)})"
        operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
        return f"({operator} {self.smt(tree[1], inst, names, side)} {self.smt(tree[2], inst, names, side)})"

    def differs(self, pairs, condition=()):
        """true when some input makes the conditions hold and a pair's two sides differ"""
        return self.any_differs([(pairs, condition)])

    def which_differ(self, items):
        """the items (pairs, conditions) whose sides differ, found by halving the list"""
        if not items:
            return []
        if not self.any_differs(items):
            return []
        if len(items) == 1:
            return [0]
        half = len(items) // 2
        return self.which_differ(items[:half]) + [half + index for index in self.which_differ(items[half:])]

    def any_differs(self, items):
        names = {}
        lines = []
        goals = []
        for pairs, condition in items:
            differences = []
            for (model_a, net_a), (model_b, net_b) in pairs:
                a = self.expression(model_a, net_a, names, lines, id(model_a))
                b = self.expression(model_b, net_b, names, lines, id(model_b))
                differences.append(f"(xor {a} {b})")
            conditions = [self.expression(model, net, names, lines, id(model)) for model, net in condition]
            goal = differences[0] if len(differences) == 1 else "(or " + " ".join(differences) + ")"
            if conditions:
                goal = "(and " + " ".join(conditions) + " " + goal + ")"
            goals.append(goal)
        goal = goals[0] if len(goals) == 1 else "(or " + " ".join(goals) + ")"
        lines.append(f"(assert {goal})")
        lines.append("(check-sat)")
        self.queries += 1
        result = subprocess.run([self.command, "-in", "-T:60"], input="\n".join(lines) + "\n", text=True,
                                capture_output=True)
        answer = result.stdout.strip().splitlines()[-1:] if result.stdout.strip() else []
        if answer == ["unsat"]:
            return False
        if answer == ["sat"]:
            return True
        raise Failure(f"the proof gave no answer ({result.stdout.strip()[:200]} {result.stderr.strip()[:200]})")


def signature(value):
    return hashlib.sha256(value.tobytes()).hexdigest()[:32]


def flops_of(netlist, model):
    flops = {}
    for name, inst in netlist.insts.items():
        if FLOPS.match(inst["master"]):
            key = register_key(name)
            if key in flops:
                raise Failure(f"two registers named {key}")
            flops[key] = name
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = {}
    for path in args.liberty:
        functions.update(read_liberty(path))
    old = Netlist(args.old)
    new = Netlist(args.new)
    variables = {}
    old_model = Model(old, functions, variables)
    new_model = Model(new, functions, variables)
    old_flops = flops_of(old, old_model)
    new_flops = flops_of(new, new_model)

    report = []

    # next state of every register, and the clock it is on
    def next_state(model, netlist, inst_name):
        inst = netlist.insts[inst_name]
        data = model.value(inst["pins"]["D"])
        root, enables = model.clock_of(inst["pins"]["CLK"])
        enable = np.full(WORDS, ~np.uint64(0), dtype=np.uint64)
        state = model.variable(("state", register_key(inst_name), "Q"))
        gate_value = enable
        net = inst["pins"]["CLK"]
        while True:
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "PORT":
                break
            gate = netlist.insts[driver[0]]
            if CLOCK_GATES.match(gate["master"]):
                gate_value = gate_value & model.value(gate["pins"]["GATE"])
                net = gate["pins"]["CLK"]
            elif BUFFERS.match(gate["master"]):
                net = gate["pins"]["A"]
            else:
                break
        return (data & gate_value) | (state & ~gate_value), root, enables, gate_value

    proof = Proof()

    def clock_gates_of(netlist, net):
        enables = []
        while True:
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "PORT":
                return enables
            gate = netlist.insts[driver[0]]
            if CLOCK_GATES.match(gate["master"]):
                enables.append(gate["pins"]["GATE"])
                net = gate["pins"]["CLK"]
            elif BUFFERS.match(gate["master"]):
                net = gate["pins"]["A"]
            else:
                return enables

    changed = []
    same_enable = []
    enable_changed = []
    for key, new_name in sorted(new_flops.items()):
        if key not in old_flops:
            continue
        old_name = old_flops[key]
        new_next, new_root, new_enables, new_gate = next_state(new_model, new, new_name)
        old_next, old_root, old_enables, old_gate = next_state(old_model, old, old_name)
        reset_new = new_model.value(new.insts[new_name]["pins"]["RESET_B"])
        reset_old = old_model.value(old.insts[old_name]["pins"]["RESET_B"])
        if signature(reset_new) != signature(reset_old):
            raise Failure(f"the reset of {key} changed, which this script does not patch")
        if new_root != old_root:
            raise Failure(f"the clock of {key} changed from {old_root} to {new_root}")
        # with the same enable the data input alone decides, proved under that enable, since a change under a rare
        # enable seldom shows in random patterns
        if signature(new_gate) == signature(old_gate):
            enables = [(old_model, net) for net in clock_gates_of(old, old.insts[old_name]["pins"]["CLK"])]
            same_enable.append((key, [((new_model, new.insts[new_name]["pins"]["D"]),
                                       (old_model, old.insts[old_name]["pins"]["D"]))], enables))
            continue
        if signature(new_next) != signature(old_next):
            enable_changed.append(key)
    for start in range(0, len(same_enable), 400):
        batch = same_enable[start:start + 400]
        for index in proof.which_differ([(pairs, enables) for _, pairs, enables in batch]):
            changed.append(batch[index][0])
    changed.sort()
    if enable_changed:
        raise Failure(f"clock enables changed on {len(enable_changed)} registers, for example {enable_changed[:5]}")
    removed = sorted(set(old_flops) - set(new_flops))
    if removed:
        raise Failure(f"registers of the release are not in the new netlist: {removed[:10]}")
    added = sorted(set(new_flops) - set(old_flops))

    # macro inputs and output pads: the other sinks
    other_sinks = []
    for name, inst in new.insts.items():
        kind = new_model.kind(inst)
        if kind not in ("macro", "passive") and not inst["master"].startswith("sg13g2_IOPadOut"):
            continue
        if name not in old.insts:
            continue
        for pin, net in inst["pins"].items():
            if inst["dirs"][pin] != "INPUT" or new.sigtype.get(net) in ("POWER", "GROUND"):
                continue
            if pin in ("pad",):
                continue
            old_net = old.insts[name]["pins"].get(pin)
            if old_net is None:
                continue
            if signature(new_model.value(net)) != signature(old_model.value(old_net)):
                other_sinks.append((name, pin))
    if other_sinks:
        raise Failure(f"macro or pad inputs changed, which this script does not patch: {other_sinks[:10]}")

    report.append(f"registers compared: {len(set(new_flops) & set(old_flops))}")
    report.append(f"registers whose next state changed: {len(changed)}")
    for key in changed:
        report.append(f"  changed {key}")
    report.append(f"registers added: {len(added)}")
    for key in added:
        report.append(f"  added {key}")

    # where each changed register's data comes from in the release: the net at its pin, and the buffers above it
    old_support_memo = {}
    new_support_memo = {}
    required = {}
    for key in changed:
        new_inst = new.insts[new_flops[key]]
        old_inst = old.insts[old_flops[key]]
        required[(old_inst["name"], "D")] = new_inst["pins"]["D"]

    def required_of_net(net, memo={}):
        """the new function that every load of this old net needs, through buffers; None where any load keeps the old"""
        if net in memo:
            return memo[net]
        memo[net] = None
        wanted = set()
        loads = [load for load in old.loads.get(net, []) if load[0] == "PORT" or not old.insts[load[0]]["master"].startswith("sg13g2_antenna")]
        if not loads:
            return None
        for inst_name, pin in loads:
            if inst_name == "PORT":
                return None
            if (inst_name, pin) in required:
                wanted.add(signature(new_model.value(required[(inst_name, pin)])))
                continue
            inst = old.insts[inst_name]
            if BUFFERS.match(inst["master"]):
                below = required_of_net(inst["pins"]["X"])
                if below is None:
                    return None
                wanted.add(below)
                continue
            return None
        if len(wanted) != 1:
            return None
        memo[net] = wanted.pop()
        return memo[net]

    patch_points = {}
    for (inst_name, pin), new_net in required.items():
        net = old.insts[inst_name]["pins"][pin]
        target = signature(new_model.value(new_net))
        if required_of_net(net) != target:
            patch_points.setdefault(("pins", new_net), []).append((inst_name, pin))
            continue
        while True:
            driver = old.driver.get(net)
            if driver is None or driver[0] == "PORT":
                break
            inst = old.insts[driver[0]]
            if not BUFFERS.match(inst["master"]) or required_of_net(inst["pins"]["A"]) != target:
                break
            net = inst["pins"]["A"]
        patch_points[("net", net)] = new_net

    # nets that change their function are not reused
    dying = set()
    for point in patch_points:
        if point[0] == "net":
            stack = [point[1]]
            while stack:
                net = stack.pop()
                dying.add(net)
                for inst_name, pin in old.loads.get(net, []):
                    if inst_name != "PORT" and BUFFERS.match(old.insts[inst_name]["master"]):
                        stack.append(old.insts[inst_name]["pins"]["X"])

    # every release net by its function
    by_signature = defaultdict(list)
    for net in list(old.driver):
        if old.sigtype.get(net) not in ("SIGNAL", None) or net in dying:
            continue
        key = old_model.source_key(net)
        if key is not None and key[0] == "clock":
            continue
        by_signature[signature(old_model.value(net))].append(net)

    ops = []
    created = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{PREFIX}_{kind}_{counter[0]}"

    new_insts = {}
    clock_pins = []
    tie_cells = {}

    def existing(new_net):
        candidates = by_signature.get(signature(new_model.value(new_net)), [])
        if not candidates:
            return None
        wanted = new_model.support(new_net, new_support_memo)
        matches = [net for net in candidates if old_model.support(net, old_support_memo) == wanted]
        matches = [net for net in matches if not proof.differs([((new_model, new_net), (old_model, net))])][:1] \
            if len(matches) == 1 else [net for net in matches if not proof.differs([((new_model, new_net), (old_model, net))])]
        if not matches:
            return None
        # the first driver of the function, ahead of its buffers
        def depth(net):
            steps = 0
            while True:
                driver = old.driver.get(net)
                if driver is None or driver[0] == "PORT" or not BUFFERS.match(old.insts[driver[0]]["master"]):
                    return steps
                net = old.insts[driver[0]]["pins"]["A"]
                steps += 1
        return min(matches, key=lambda net: (depth(net), net))

    def need(new_net, drive=None):
        """an old or new net with the function of new_net; drive names the old net that the new logic must drive"""
        if drive is None and new_net in created:
            return created[new_net]
        key = new_model.source_key(new_net)
        if key is not None and key[0] == "state" and key[1] in old_flops and drive is None:
            old_inst = old.insts[old_flops[key[1]]]
            return old_inst["pins"][key[2]]
        if key is not None and key[0] == "state" and key[1] not in old_flops:
            if drive is not None:
                raise Failure(f"{new_net} would drive {drive} from a new register")
            return make_flop(new.driver[new_net][0], new_net)
        if key is not None and key[0] not in ("state",):
            match = existing(new_net)
            if match is None:
                raise Failure(f"{new_net} starts at {key}, which the release lacks")
            if drive is not None:
                return move_loads(drive, match)
            return match
        driver_name, driver_pin = new.driver[new_net]
        inst = new.insts[driver_name]
        if new_model.kind(inst) == "tie":
            value = TIES[inst["master"]][1]
            if drive is not None:
                raise Failure(f"{drive} would be tied to {value}")
            name = fresh("tie")
            net = fresh("net")
            ops.append(("inst", name, inst["master"]))
            ops.append(("net", net))
            ops.append(("connect", name, TIES[inst["master"]][0], net))
            new_insts[name] = {"master": inst["master"], "source": driver_name}
            created[new_net] = net
            return net
        if drive is None:
            match = existing(new_net)
            if match is not None:
                created[new_net] = match
                return match
        else:
            match = existing(new_net)
            if match is not None:
                return move_loads(drive, match)
        if new_model.kind(inst) != "logic":
            raise Failure(f"{new_net} is driven by {inst['master']}, which this script does not copy")
        name = fresh("cell")
        if drive is not None:
            net = drive
            old_driver = old.driver.get(drive)
            if old_driver is not None and old_driver[0] != "PORT":
                ops.append(("disconnect", old_driver[0], old_driver[1]))
        else:
            net = fresh("net")
            ops.append(("net", net))
            created[new_net] = net
        ops.append(("inst", name, inst["master"]))
        new_insts[name] = {"master": inst["master"], "source": driver_name}
        tree = new_model.tree(inst["master"], driver_pin)
        for pin in sorted(pins_of(tree)):
            ops.append(("connect", name, pin, need(inst["pins"][pin])))
        ops.append(("connect", name, driver_pin, net))
        return net

    def move_loads(drive, match):
        for inst_name, pin in old.loads.get(drive, []):
            if inst_name == "PORT":
                raise Failure(f"{drive} drives a port")
            ops.append(("disconnect", inst_name, pin))
            ops.append(("connect", inst_name, pin, match))
        return match

    def make_flop(new_name, q_net):
        inst = new.insts[new_name]
        name = new_name
        if name in created:
            return created[name]
        twin = SCAN_TWINS.get(inst["master"])
        if twin is None:
            raise Failure(f"no scan twin for {inst['master']}")
        net = fresh("net")
        created[name] = net
        created[q_net] = net
        ops.append(("net", net))
        ops.append(("inst", name, twin))
        new_insts[name] = {"master": twin, "source": new_name, "flop": True}
        ops.append(("connect", name, "Q", net))
        ops.append(("scan", name))
        ops.append(("connect", name, "D", need(inst["pins"]["D"])))
        ops.append(("connect", name, "RESET_B", need(inst["pins"]["RESET_B"])))
        clock(name, inst["pins"]["CLK"])
        return net

    gate_nets = {}

    # a clock by its gates from the source on: a gate that the RTL instantiates by its name, an inferred one by its
    # enable, which is proved equal between the two netlists
    def gate_chain(netlist, net):
        chain = []
        for _ in range(1000):
            driver = netlist.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PORT":
                return (driver[1], tuple(reversed(chain)))
            inst = netlist.insts[driver[0]]
            master = inst["master"]
            if master.startswith("sg13g2_IOPadIn"):
                return (inst["pins"]["pad"], tuple(reversed(chain)))
            if CLOCK_GATES.match(master):
                if driver[0].startswith("clockgate"):
                    chain.append(("inferred", inst["pins"]["GATE"]))
                else:
                    chain.append(("unit", plain(driver[0])))
                net = inst["pins"]["CLK"]
            elif BUFFERS.match(master):
                net = inst["pins"]["A"]
            else:
                return ("logic " + plain(driver[0]), tuple(reversed(chain)))
        raise Failure(f"the clock path of {net} does not end")

    proved_gates = {}

    def same_chain(new_chain, old_chain):
        if new_chain is None or old_chain is None or new_chain[0] != old_chain[0] or len(new_chain[1]) != len(old_chain[1]):
            return False
        for (new_kind, new_item), (old_kind, old_item) in zip(new_chain[1], old_chain[1]):
            if new_kind != old_kind:
                return False
            if new_kind == "unit" and new_item != old_item:
                return False
            if new_kind == "inferred":
                key = (new_item, old_item)
                if key not in proved_gates:
                    proved_gates[key] = not proof.differs([((new_model, new_item), (old_model, old_item))])
                if not proved_gates[key]:
                    return False
        return True

    # clock nets of the release, each with its gates; leaves first, those that clock registers
    old_clock_nets = []
    for name, inst in old.insts.items():
        if CLOCK_GATES.match(inst["master"]) or (BUFFERS.match(inst["master"]) and old.sigtype.get(inst["pins"].get("X")) == "CLOCK"):
            out = inst["pins"].get("GCLK") or inst["pins"].get("X")
            if out is None:
                continue
            # a gate's own output drives one tree buffer, and takes no register of the patch
            if CLOCK_GATES.match(inst["master"]):
                continue
            leaf = any(FLOPS.match(old.insts[load[0]]["master"]) for load in old.loads.get(out, []) if load[0] != "PORT")
            old_clock_nets.append((out, gate_chain(old, out), leaf))

    def clock_candidates(new_clock_net):
        new_chain = gate_chain(new, new_clock_net)
        found = [(net, leaf) for net, chain, leaf in old_clock_nets
                 if chain is not None and chain[0] == new_chain[0] and len(chain[1]) == len(new_chain[1])
                 and all(a[0] == b[0] and (a[0] != "unit" or a[1] == b[1]) for a, b in zip(chain[1], new_chain[1]))]
        found = [(net, leaf) for net, leaf in found if same_chain(new_chain, gate_chain(old, net))]
        return [net for net, leaf in found if leaf], [net for net, leaf in found if not leaf]

    def clock(name, new_clock_net):
        driver = new.driver.get(new_clock_net)
        leaves, others = clock_candidates(new_clock_net)
        gate = new.insts[driver[0]] if driver and driver[0] != "PORT" else None
        if not leaves and not others and gate is not None and CLOCK_GATES.match(gate["master"]):
            if new_clock_net not in gate_nets:
                # a clock buffer after the gate, as the tree has after every gate, so that the gate's weak output
                # drives one pin
                gate_name = fresh("clockgate")
                gated = fresh("clock")
                buffer_name = fresh("clkbuf")
                net = fresh("clock")
                gate_nets[new_clock_net] = net
                ops.append(("net", gated))
                ops.append(("net", net))
                ops.append(("inst", gate_name, gate["master"]))
                new_insts[gate_name] = {"master": gate["master"], "source": driver[0], "gate": True}
                ops.append(("inst", buffer_name, CLOCK_BUFFER))
                new_insts[buffer_name] = {"master": CLOCK_BUFFER, "source": driver[0], "gate": True}
                ops.append(("connect", gate_name, "GCLK", gated))
                ops.append(("connect", buffer_name, "A", gated))
                ops.append(("connect", buffer_name, "X", net))
                ops.append(("scan_enable", gate_name, "SCE"))
                ops.append(("connect", gate_name, "GATE", need(gate["pins"]["GATE"])))
                clock(gate_name, gate["pins"]["CLK"])
            ops.append(("connect", name, "CLK", gate_nets[new_clock_net]))
            return
        if not leaves and not others:
            raise Failure(f"no clock net of the release has the clock of {name}: {gate_chain(new, new_clock_net)}")
        ops.append(("clock", name, "CLK", leaves, others))

    for key in added:
        make_flop(new_flops[key], new.insts[new_flops[key]]["pins"]["Q"])
    for point, new_net in sorted(patch_points.items(), key=lambda item: str(item[0])):
        if point[0] == "net":
            need(new_net, drive=point[1])
        else:
            net = need(new_net)
            for inst_name, pin in patch_points[point]:
                ops.append(("disconnect", inst_name, pin))
                ops.append(("connect", inst_name, pin, net))

    # gates of the release that no longer drive anything, and the antenna diodes of nets that lost every load
    def diode(name):
        return name in old.insts and old.insts[name]["master"].startswith("sg13g2_antenna")

    loads = defaultdict(set)
    for net, items in old.loads.items():
        loads[net].update(items)
    for op in ops:
        if op[0] == "disconnect" and op[1] in old.insts:
            loads[old.insts[op[1]]["pins"].get(op[2])].discard((op[1], op[2]))
        elif op[0] == "connect":
            loads[op[3]].add((op[1], op[2]))
    disconnected = {(op[1], op[2]) for op in ops if op[0] == "disconnect"}
    removed_cells = []
    removed_set = set()
    sweeping = True
    while sweeping:
        sweeping = False
        for name, inst in old.insts.items():
            if name in removed_set or old_model.kind(inst) not in ("logic", "tie"):
                continue
            live = False
            for pin, net in inst["pins"].items():
                if inst["dirs"][pin] != "OUTPUT" or (name, pin) in disconnected:
                    continue
                if any(load[0] == "PORT" or not diode(load[0]) for load in loads.get(net, ())):
                    live = True
            if live:
                continue
            removed_cells.append(name)
            removed_set.add(name)
            sweeping = True
            for pin, net in inst["pins"].items():
                if inst["dirs"][pin] == "INPUT":
                    loads[net].discard((name, pin))
    for name, inst in old.insts.items():
        if not diode(name):
            continue
        nets = [net for net in inst["pins"].values() if old.sigtype.get(net) == "SIGNAL"]
        if nets and not any(load[0] == "PORT" or not diode(load[0]) for load in loads.get(nets[0], ())):
            removed_cells.append(name)
            removed_set.add(name)

    for name in removed_cells:
        ops.append(("remove", name))

    new_logic = [name for name, item in new_insts.items() if not item.get("flop") and not item.get("gate")]
    report.append(f"patch points: {sum(1 for point in patch_points if point[0] == 'net')} nets driven anew, "
                  f"{sum(len(pins) for point, pins in patch_points.items() if point[0] == 'pins')} pins moved")
    report.append(f"cells added: {len(new_insts)} ({sum(1 for item in new_insts.values() if item.get('flop'))} registers, "
                  f"{sum(1 for item in new_insts.values() if item.get('gate'))} clock gates, {len(new_logic)} logic)")
    report.append(f"cells removed: {len(removed_cells)}")
    report.append(f"proofs: {proof.queries}")
    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")
    with open(args.out, "w") as file:
        file.write("# generated by eco/patch_netlist.py from the release netlist and the resynthesized one\n")
        for op in ops:
            file.write(tcl_line(op) + "\n")
    print("\n".join(report[:3] + report[-4:]))


def tcl_quote(word):
    if isinstance(word, list):
        return "{" + " ".join(tcl_quote(item) for item in word) + "}"
    if re.fullmatch(r"[A-Za-z0-9_.$:/\[\]\\-]+", word) and not re.search(r"[\[\]$\\]", word):
        return word
    return "{" + word + "}"


def tcl_line(op):
    return "eco_" + op[0] + " " + " ".join(tcl_quote(word) for word in op[1:])


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"patch_netlist: {failure}", file=sys.stderr)
        sys.exit(1)
