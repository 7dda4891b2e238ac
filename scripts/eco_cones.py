#!/usr/bin/env python3
# Changed cones of a functional ECO

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="synthesized netlist of the release")
parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--base", required=True, help="netlist of the routed database")
parser.add_argument("--liberty", required=True, help="standard cell library, for the cell functions")
parser.add_argument("--lef", action="append", required=True, help="views of every master, for pin directions")
parser.add_argument("--scan-twin", action="append", default=[], help="PLAIN=SCAN flop masters")
parser.add_argument("--edits", required=True, help="Tcl file of the edits")
parser.add_argument("--prefix", default="eco_")
args = parser.parse_args()


def say(text):
    print("eco cones: " + text, flush=True)


# pin directions of every master
directions = defaultdict(dict)
for path in args.lef:
    master = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
        elif words[0] == "PIN" and master:
            pin = words[1]
        elif words[0] == "DIRECTION" and master and pin:
            directions[master][pin] = words[1].rstrip(";").lower()
        elif words[0] == "END" and len(words) > 1 and words[1] == master:
            master = None

# function of each output of the combinational cells
functions = {}
text = open(args.liberty).read()
for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
    name = match.group(1)
    end = text.find("\n  cell (", match.end())
    body = text[match.end():end if end > 0 else len(text)]
    if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body):
        continue
    outputs = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
        function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
        if function and re.search(r"direction\s*:\s*\"?output", pin.group(2)):
            outputs[pin.group(1)] = function.group(1)
    if outputs and not any(re.search(r"\b(IQ|IQN|int_\w+)\b", f) for f in outputs.values()):
        functions[name] = outputs


# Canonical logic graph shared by the three netlists. Literals are 2 * node +
# inversion. AND and XOR nodes are keyed by the flattened set of their inputs,
# so that buffers, inverter pairs, resizing, pin swaps and regrouping of AND,
# OR and XOR trees do not count as a change. Equal keys mean equal functions.
node_key = [("const",)]
node_of = {("const",): 0}
node_leaves = [None]


def make_node(key, leaves=None):
    node = node_of.get(key)
    if node is None:
        node = len(node_key)
        node_of[key] = node
        node_key.append(key)
        node_leaves.append(leaves)
    return node


def leaf(name):
    return 2 * make_node(("leaf", name))


FALSE = 0
TRUE = 1


def and_of(literals):
    members = set()
    for literal in literals:
        if literal == FALSE:
            return FALSE
        if literal == TRUE:
            continue
        key = node_key[literal >> 1]
        if literal & 1 == 0 and key[0] == "and":
            members.update(key[1])
        else:
            members.add(literal)
    if any(literal ^ 1 in members for literal in members):
        return FALSE
    if not members:
        return TRUE
    if len(members) == 1:
        return members.pop()
    return 2 * make_node(("and", tuple(sorted(members))))


def xor_of(literals):
    members = Counter()
    inversion = 0
    for literal in literals:
        inversion ^= literal & 1
        literal &= ~1
        if literal == FALSE:
            continue
        key = node_key[literal >> 1]
        if key[0] == "xor":
            members.update(key[1])
        else:
            members[literal] += 1
    odd = tuple(sorted(literal for literal, count in members.items() if count % 2))
    if not odd:
        return TRUE if inversion else FALSE
    if len(odd) == 1:
        return odd[0] ^ inversion
    return 2 * make_node(("xor", odd)) ^ inversion


# Liberty function expressions: ! * + ^ and parentheses
def parse_function(expression):
    tokens = re.findall(r"\w+|[!*+^()&|]", expression)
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
            value = sum_term()
            take()
            return value
        return ("pin", token)

    def product():
        terms = [primary()]
        while peek() in ("*", "&"):
            take()
            terms.append(primary())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def xor_term():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def sum_term():
        terms = [xor_term()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_term())
        return ("or", terms) if len(terms) > 1 else terms[0]

    return sum_term()


trees = {master: {pin: parse_function(f) for pin, f in outputs.items()} for master, outputs in functions.items()}


def evaluate(tree, inputs):
    kind = tree[0]
    if kind == "pin":
        if tree[1] == "0":
            return FALSE
        if tree[1] == "1":
            return TRUE
        return inputs[tree[1]]
    if kind == "not":
        return evaluate(tree[1], inputs) ^ 1
    values = [evaluate(term, inputs) for term in tree[1]]
    if kind == "and":
        return and_of(values)
    if kind == "xor":
        return xor_of(values)
    return and_of([value ^ 1 for value in values]) ^ 1


# netlists: cells with their pins, a pin's net each; buses as concatenations
def unescape(name, escaped):
    if escaped:
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name


identifier = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+)"


def net_name(token):
    token = token.strip()
    if re.match(r"\d+'[bh]", token):
        return "1'b1" if int(token.split("'")[1][1:], 16 if "'h" in token else 2) else "1'b0"
    return unescape(token, token.startswith("\\"))


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.drivers = {}
        self.inputs = set()
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S).group(1)
        for statement in module.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = re.match(r"(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            if head:
                if head.group(1) == "input":
                    for name in re.split(r"\s*,\s*", head.group(5).strip()):
                        if head.group(2):
                            high, low = int(head.group(3)), int(head.group(4))
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.inputs.add("%s[%d]" % (name, bit))
                        else:
                            self.inputs.add(unescape(name, name.startswith("\\")))
                continue
            if statement.startswith("assign"):
                raise SystemExit("eco cones: %s holds an assign, which this reader does not take" % path)
            cell = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not cell:
                raise SystemExit("eco cones: unparsed statement in %s: %s" % (path, statement[:120]))
            master, name, body = cell.group(1), unescape(cell.group(2), cell.group(2).startswith("\\")), cell.group(3)
            pins = {}
            for connection in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                pin, value = connection.group(1), connection.group(2)
                if not value:
                    continue
                if value.startswith("{"):
                    bits = re.findall(identifier, value[1:-1])
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = net_name(bit)
                else:
                    pins[pin] = net_name(value)
            self.cells[name] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.drivers[net] = (name, pin)

    @staticmethod
    def is_output(master, pin):
        if master in functions:
            return pin in functions[master]
        return directions[master].get(pin) == "output"


def is_logic(master):
    return master in functions


def is_buffer(master):
    return master in functions and len(functions[master]) == 1 and list(functions[master].values())[0] == "A"


# canonical literal of every net of a netlist, cut at registers, macros, pads
# and ports, which keep their names in every netlist
def literals_of(netlist):
    literal = {"1'b0": FALSE, "1'b1": TRUE}
    sys.setrecursionlimit(1000000)

    def visit(net):
        if net in literal:
            return literal[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in literal:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                literal[current] = leaf(("port", current)) if current in netlist.inputs else leaf(("open", current))
                stack.pop()
                continue
            name, pin = driver
            master, pins = netlist.cells[name]
            if not is_logic(master):
                literal[current] = leaf(("pin", name, pin))
                stack.pop()
                continue
            pending = [net_in for input_pin, net_in in pins.items() if input_pin not in functions[master] and net_in not in literal]
            if pending:
                stack.extend(pending)
                continue
            inputs = {input_pin: literal[net_in] for input_pin, net_in in pins.items() if input_pin not in functions[master]}
            literal[current] = evaluate(trees[master][pin], inputs)
            stack.pop()
        return literal[net]

    for net in list(netlist.drivers):
        visit(net)
    return literal, visit


def endpoints_of(netlist):
    ends = {}
    for name, (master, pins) in netlist.cells.items():
        if is_logic(master) or not any(Netlist.is_output(master, pin) for pin in directions[master]):
            continue
        for pin, net in pins.items():
            if Netlist.is_output(master, pin) or pin == "CLK":
                continue
            ends[(name, pin)] = net
    return ends


say("reading the netlists")
old = Netlist(args.old)
new = Netlist(args.new)
base = Netlist(args.base)
say("%d cells in the release netlist, %d in the patched one, %d in the routed database" % (len(old.cells), len(new.cells), len(base.cells)))
old_literal, old_visit = literals_of(old)
new_literal, new_visit = literals_of(new)
base_literal, base_visit = literals_of(base)


def registers(netlist):
    return {name for name, (master, pins) in netlist.cells.items()
            if not is_logic(master) and "CLK" in pins and master.startswith("sg13g2_")}


old_registers = registers(old)
new_registers = registers(new)
added_registers = sorted(new_registers - old_registers)
gone_registers = sorted(old_registers - new_registers)
say("%d registers new, %d gone" % (len(added_registers), len(gone_registers)))
for name in added_registers:
    say("  new register %s" % name)
for name in gone_registers:
    say("  gone register %s" % name)

# endpoints whose cone differs between the two synthesized netlists, and those
# that the routed database must take up
old_ends = endpoints_of(old)
new_ends = endpoints_of(new)
for end, net in new_ends.items():
    new_visit(net)
for end, net in old_ends.items():
    old_visit(net)

# Random words on every cut point tell functions apart. Nets that agree on
# every word are proved equal, or not, by the SAT solver.
WIDTH = 1024
MASK = (1 << WIDTH) - 1

# A proof that needs more of the solver's work than this counts as a
# difference, which only costs cells. The limit counts work, not time, so
# that a rerun finds the same cones.
PROOF_LIMIT = 200000
signature = []


def signatures_up_to_date():
    for node in range(len(signature), len(node_key)):
        key = node_key[node]
        if key[0] == "const":
            signature.append(0)
        elif key[0] == "leaf":
            signature.append(random.Random(repr(key[1])).getrandbits(WIDTH))
        elif key[0] == "and":
            value = MASK
            for literal in key[1]:
                value &= signature[literal >> 1] ^ (MASK if literal & 1 else 0)
            signature.append(value)
        else:
            value = 0
            for literal in key[1]:
                value ^= signature[literal >> 1] ^ (MASK if literal & 1 else 0)
            signature.append(value)


def signature_of(literal):
    return signature[literal >> 1] ^ (MASK if literal & 1 else 0)


def prove_equal(pairs, limit=PROOF_LIMIT):
    """pairs of literals; returns the set of pairs that the solver proves equal"""
    if not pairs:
        return set()
    needed = set()
    stack = [literal >> 1 for pair in pairs for literal in pair]
    while stack:
        node = stack.pop()
        if node in needed:
            continue
        needed.add(node)
        if node_key[node][0] in ("and", "xor"):
            stack.extend(literal >> 1 for literal in node_key[node][1])

    def term(literal):
        name = "n%d" % (literal >> 1) if literal > 1 else "false"
        return "(not %s)" % name if literal & 1 else name

    lines = ["(set-option :produce-models false)", "(set-option :rlimit %d)" % limit]
    for node in sorted(needed):
        key = node_key[node]
        if key[0] == "leaf":
            lines.append("(declare-const n%d Bool)" % node)
        elif key[0] in ("and", "xor"):
            lines.append("(define-fun n%d () Bool (%s %s))" % (node, key[0], " ".join(term(literal) for literal in key[1])))
    for first, second in pairs:
        lines.append("(push 1)(assert (xor %s %s))(check-sat)(pop 1)" % (term(first), term(second)))
    result = subprocess.run(["z3", "-in"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        raise SystemExit("eco cones: the SAT solver gave %d answers to %d questions: %s" % (len(answers), len(pairs), result.stderr[-400:]))
    unknown = [pair for pair, answer in zip(pairs, answers) if answer == "unknown"]
    say("  the solver: %d equal, %d different, %d undecided at a limit of %d" % (
        answers.count("unsat"), answers.count("sat"), len(unknown), limit))
    proved = {pair for pair, answer in zip(pairs, answers) if answer == "unsat"}
    if unknown:
        proved |= prove_by_sweeping(unknown)
    return proved


def prove_by_sweeping(pairs):
    """The solver alone gives up on deep XOR cones such as scramblers and
    counters, whose two syntheses share most inner nets. Equivalence with SAT
    sweeping finds those inner nets and proves such pairs."""
    folder = tempfile.mkdtemp(prefix="eco_cones_")
    commands = []
    for index, pair in enumerate(pairs):
        names = []
        for side, literal in zip("ab", pair):
            path = os.path.join(folder, "%s%d.blif" % (side, index))
            write_blif(path, literal, pair)
            names.append(path)
        commands.append("cec %s %s" % tuple(names))
    script = os.path.join(folder, "prove.abc")
    with open(script, "w") as out:
        out.write("\n".join(commands) + "\n")
    result = subprocess.run(["yosys-abc", "-F", script], capture_output=True, text=True)
    verdicts = re.findall(r"Networks are (equivalent|NOT EQUIVALENT|UNDECIDED)", result.stdout)
    shutil.rmtree(folder)
    if len(verdicts) != len(pairs):
        raise SystemExit("eco cones: equivalence by sweeping gave %d verdicts on %d pairs: %s" % (
            len(verdicts), len(pairs), (result.stdout + result.stderr)[-400:]))
    say("  sweeping: %d equal, %d different, %d undecided; the undecided count as changed" % (
        verdicts.count("equivalent"), verdicts.count("NOT EQUIVALENT"), verdicts.count("UNDECIDED")))
    return {pair for pair, verdict in zip(pairs, verdicts) if verdict == "equivalent"}


def write_blif(path, literal, pair):
    """one output o for the literal, over the leaves of both sides of the pair"""
    needed = set()
    leaves = set()
    stack = [other >> 1 for other in pair]
    while stack:
        node = stack.pop()
        if node in needed:
            continue
        needed.add(node)
        if node_key[node][0] in ("and", "xor"):
            stack.extend(member >> 1 for member in node_key[node][1])
        elif node_key[node][0] == "leaf":
            leaves.add(node)
    mine = set()
    stack = [literal >> 1]
    while stack:
        node = stack.pop()
        if node in mine:
            continue
        mine.add(node)
        if node_key[node][0] in ("and", "xor"):
            stack.extend(member >> 1 for member in node_key[node][1])
    lines = [".model cone", ".inputs " + (" ".join("n%d" % node for node in sorted(leaves)) or "unused"), ".outputs o"]
    if not leaves:
        lines.append(".names unused")
    lines.append(".names false")
    for node in sorted(mine):
        key = node_key[node]
        if key[0] == "and":
            lines.append(".names %s n%d" % (" ".join("n%d" % (member >> 1) if member > 1 else "false" for member in key[1]), node))
            lines.append("".join("0" if member & 1 else "1" for member in key[1]) + " 1")
        elif key[0] == "xor":
            previous = None
            for position, member in enumerate(key[1]):
                name = "n%d" % (member >> 1) if member > 1 else "false"
                if member & 1:
                    lines.append(".names %s n%d_i%d" % (name, node, position))
                    lines.append("0 1")
                    name = "n%d_i%d" % (node, position)
                if previous is None:
                    previous = name
                    continue
                output = "n%d" % node if position == len(key[1]) - 1 else "n%d_x%d" % (node, position)
                lines.append(".names %s %s %s" % (previous, name, output))
                lines.extend(["01 1", "10 1"])
                previous = output
    if literal >> 1 == 0:
        lines.append(".names o" if literal == FALSE else ".names o\n1")
    else:
        lines.append(".names n%d o" % (literal >> 1))
        lines.append("0 1" if literal & 1 else "1 1")
    lines.append(".end")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


signatures_up_to_date()
candidates = sorted({(old_visit(old_ends[end]), new_visit(net)) for end, net in new_ends.items()
                     if end in old_ends and old_visit(old_ends[end]) != new_visit(net)
                     and signature_of(old_visit(old_ends[end])) == signature_of(new_visit(net))})
say("%d endpoints differ in structure alone, %d distinct cones to prove" % (
    sum(1 for end, net in new_ends.items() if end in old_ends and old_visit(old_ends[end]) != new_visit(net)), len(candidates)))
proved = prove_equal(candidates)
say("%d of them proved equal" % len(proved))


def same(first, second):
    return first == second or (first, second) in proved


changed = sorted(end for end, net in new_ends.items()
                 if end not in old_ends or not same(old_visit(old_ends[end]), new_visit(net)))
gone_ends = sorted(end for end in old_ends if end not in new_ends and end[0] not in gone_registers)
say("%d endpoints, %d with a changed function between the synthesized netlists" % (len(new_ends), len(changed)))
if gone_ends:
    raise SystemExit("eco cones: endpoints lost without their register: %s" % gone_ends[:5])

# the database against the patched netlist
for end, net in new_ends.items():
    if end[0] in base.cells and end[1] in base.cells[end[0]][1]:
        base_visit(base.cells[end[0]][1][end[1]])
signatures_up_to_date()
candidates = sorted({(base_visit(base.cells[name][1][pin]), new_visit(net)) for (name, pin), net in new_ends.items()
                     if name in base.cells and pin in base.cells[name][1]
                     and base_visit(base.cells[name][1][pin]) != new_visit(net)
                     and signature_of(base_visit(base.cells[name][1][pin])) == signature_of(new_visit(net))})
proved |= prove_equal(candidates)
pending = []
for end, net in sorted(new_ends.items()):
    name, pin = end
    if name in added_registers:
        pending.append(end)
        continue
    base_cell = base.cells.get(name)
    if base_cell is None:
        raise SystemExit("eco cones: %s is not in the routed database" % name)
    base_net = base_cell[1].get(pin)
    if base_net is None or not same(base_visit(base_net), new_visit(net)):
        pending.append(end)
say("%d endpoints differ from the routed database" % len(pending))
if set(pending) - set(changed):
    say("  %d of them differ there only, after the layout's own repair" % len(set(pending) - set(changed)))
by_unit = Counter(re.sub(r"\\\[\d+\\\]|\.[^.]*$", "", name) for name, pin in pending)
for unit, count in by_unit.most_common(12):
    say("  %5d %s" % (count, unit))

# nets of the database by literal, the driver's own net first
base_net_of = {}
for net in base.drivers:
    literal = base_visit(net)
    if literal in (FALSE, TRUE):
        continue
    name, pin = base.drivers[net]
    master = base.cells[name][0]
    if literal not in base_net_of or (is_buffer(base.cells[base.drivers[base_net_of[literal]][0]][0]) and not is_buffer(master)):
        base_net_of[literal] = net
for name in base.inputs:
    base_net_of.setdefault(base_visit(name), name)

# nets of the pending cones that a database net computes in another structure
signatures_up_to_date()
base_by_signature = {}
for literal in base_net_of:
    base_by_signature.setdefault(signature_of(literal), literal)
cone_nets = set()
stack = [new_ends[end] for end in pending]
while stack:
    net = stack.pop()
    if net in cone_nets or net not in new.drivers:
        continue
    cone_nets.add(net)
    name, pin = new.drivers[net]
    master, pins = new.cells[name]
    if is_logic(master):
        stack.extend(value for key, value in pins.items() if key not in functions[master])
candidates = sorted({(base_by_signature[signature_of(new_visit(net))], new_visit(net)) for net in cone_nets
                     if new_visit(net) not in base_net_of and new_visit(net) not in (FALSE, TRUE)
                     and signature_of(new_visit(net)) in base_by_signature})
equal_in_base = {second: first for first, second in prove_equal(candidates)}
say("%d nets of the pending cones are found in the database by proof, of %d tried" % (len(equal_in_base), len(candidates)))

# Build each pending cone from the patched netlist's own cells, down to nets
# that the database already has, cut points included.
new_cells = {}
new_nets = {}
net_count = 0


def bring(net):
    global net_count
    literal = new_visit(net)
    if literal in base_net_of:
        return base_net_of[literal]
    if literal in equal_in_base:
        return base_net_of[equal_in_base[literal]]
    if net in new_nets:
        return new_nets[net]
    driver = new.drivers.get(net)
    if driver is None:
        raise SystemExit("eco cones: net %s of the patched netlist has no driver and no match" % net)
    name, pin = driver
    master, pins = new.cells[name]
    if not is_logic(master):
        if name in added_registers:
            new_nets[net] = net
            return net
        raise SystemExit("eco cones: %s/%s is not in the routed database" % (name, pin))
    net_count += 1
    new_nets[net] = "%snet_%d" % (args.prefix, net_count)
    cell_name = "%s%d" % (args.prefix, len(new_cells) + 1)
    connections = {}
    new_cells[cell_name] = (master, connections)
    for input_pin, input_net in pins.items():
        if input_pin in functions[master]:
            connections[input_pin] = new_nets[net] if input_pin == pin else None
    for input_pin, input_net in pins.items():
        if input_pin not in functions[master]:
            connections[input_pin] = bring(input_net)
    for output_pin in functions[master]:
        if output_pin != pin and output_pin in pins:
            connections[output_pin] = bring(pins[output_pin])
    return new_nets[net]


reconnect = []
for end in pending:
    name, pin = end
    reconnect.append((name, pin, bring(new_ends[end])))
say("%d cells and %d nets to add, %d register pins and macro pins to reconnect" % (len(new_cells), len(new_nets), len(reconnect)))

# clock of each new register: the registers of the patched netlist on its clock net
twins = dict(item.split("=") for item in args.scan_twin)
clock_peers = {}
for name in added_registers:
    master, pins = new.cells[name]
    peers = [other for other in new_registers
             if other in base.cells and other not in added_registers and new.cells[other][1].get("CLK") == pins.get("CLK")]
    if not peers:
        raise SystemExit("eco cones: no register of the database shares the clock of %s" % name)
    clock_peers[name] = sorted(peers)


def tcl(word):
    if word is None:
        return "{}"
    return "{%s}" % word


with open(args.edits, "w") as out:
    out.write("set eco_registers {\n")
    for name in added_registers:
        master, pins = new.cells[name]
        out.write("  {%s %s %s %s}\n" % (tcl(name), twins.get(master, master), tcl(pins.get("Q", "")),
                                        tcl(" ".join(clock_peers[name]))))
    out.write("}\nset eco_gone_registers {\n")
    for name in gone_registers:
        out.write("  %s\n" % tcl(name))
    out.write("}\nset eco_cells {\n")
    for name, (master, connections) in new_cells.items():
        pairs = " ".join("%s %s" % (pin, tcl(net)) for pin, net in sorted(connections.items()) if net)
        out.write("  {%s %s {%s}}\n" % (name, master, pairs))
    out.write("}\nset eco_reconnect {\n")
    for name, pin, net in reconnect:
        out.write("  {%s %s %s}\n" % (tcl(name), pin, tcl(net)))
    out.write("}\n")
    out.write("set eco_counts {changed %d pending %d cells %d nets %d}\n" % (len(changed), len(pending), len(new_cells), len(new_nets)))
say("edits in %s" % args.edits)
