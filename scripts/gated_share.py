#!/usr/bin/env python3
"""Gated share of flops

Counts the flops of a flat netlist whose clock pin is driven, through
buffers and inverters only, by an integrated clock gate.
"""

import re
import sys
from collections import Counter

FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp_")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
INPUT_OF_PASS = "A"

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
SKIP = re.compile(r"^(module|endmodule|input|output|inout|wire|reg|supply[01])\b")


def fail(message):
    print("gated share: FAIL, " + message)
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[:-1] if text.startswith("\\") and text.endswith(" ") else text


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # split into statements, keeping escaped names whole
    statements = []
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
        elif character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    if "".join(current).strip() not in ("", "endmodule"):
        fail("netlist ends inside a statement")

    cells = {}
    alias = {}
    modules = 0
    for statement in statements:
        statement = statement.replace("endmodule", "").strip()
        if not statement:
            continue
        if statement.startswith("module"):
            modules += 1
            continue
        if SKIP.match(statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            alias[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail("unparsed statement: " + statement[:120])
        master, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        if not pins and body.strip():
            fail("instance without named pins: " + name)
        cells[net_name(name)] = (master, pins)
    if modules != 1:
        fail("expected one flat module, found %d" % modules)
    return cells, alias


def main():
    if len(sys.argv) != 2:
        fail("usage: gated_share.py NETLIST")
    cells, alias = read_netlist(sys.argv[1])
    print("gated share: read %d instances from %s" % (len(cells), sys.argv[1]))

    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name

    # walk back from each clock pin to the first cell that is not a buffer
    def clock_source(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in alias:
                net = alias[net]
                continue
            name = driver.get(net)
            if name is None:
                return None
            master, pins = cells[name]
            if GATE.match(master):
                return name
            if PASS_THROUGH.match(master) and INPUT_OF_PASS in pins:
                net = pins[INPUT_OF_PASS]
                continue
            return None
        return None

    flops = 0
    gated = Counter()
    for name, (master, pins) in cells.items():
        if not FLOP.match(master):
            continue
        if "CLK" not in pins:
            fail("flop %s has no CLK pin" % name)
        flops += 1
        source = clock_source(pins["CLK"])
        if source is not None:
            gated[source] += 1
    if flops == 0:
        fail("no flops found")

    gates = sum(1 for master, _ in cells.values() if GATE.match(master))
    for source, count in sorted(gated.items()):
        print("  %5d  %s" % (count, source))
    total = sum(gated.values())
    print("gated share: %d clock gates, %d of %d flops behind a gate, %.1f%%"
          % (gates, total, flops, 100.0 * total / flops))


if __name__ == "__main__":
    main()
