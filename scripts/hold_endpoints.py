#!/usr/bin/env python3
"""Hold cells by endpoint class

Reads a flat netlist written by the layout flow, follows each hold cell
(instance hold<N>) forward through buffers and delay cells to the pins it
feeds, and counts the cells by the class of those pins. A cell whose chain
ends on a flop's D pin is classed by what drives the chain: an input pad,
a PHY output or a register.
"""

import re
import sys
from collections import Counter, defaultdict

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "p2c", "pad"}
PASS = re.compile(r"^sg13g2_(buf|dlygate|clkbuf)")
CLASSES = ["SRAM BIST pins", "SRAM data pins", "PHY pins", "input ports", "PHY outputs to registers",
           "scan enable", "scan chain hops", "resets", "register to register", "other"]


def fail(message):
    print("hold endpoints: FAIL, " + message)
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: hold_endpoints.py NETLIST")
    text = open(sys.argv[1]).read()
    cells = {}
    loads = defaultdict(list)
    driver = {}
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", body):
            if value.startswith("{"):
                bits = [bit.strip() for bit in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, index)] = bit
            else:
                pins[pin] = value.strip()
        if not pins:
            continue
        name = name.strip()
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if net.startswith("1'b") or not net:
                continue
            base = pin.split("[")[0]
            if base in OUTPUTS or base.endswith("DOUT") or (master.startswith("sata_phy") and base.startswith(("RX_", "READY", "CORE_CLK", "TX_CLK_OUT"))):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    holds = [name for name in cells if re.match(r"^hold\d+$", name)]
    if not holds:
        fail("no hold cells in " + sys.argv[1])

    def source_of(name):
        seen = set()
        while True:
            master, pins = cells[name]
            net = pins.get("A", "").strip()
            if net in seen or net not in driver:
                return "register"
            seen.add(net)
            source, pin = driver[net]
            source_master = cells[source][0]
            if PASS.match(source_master) or re.match(r"^sg13g2_inv", source_master):
                name = source
                continue
            if source_master.startswith("sg13g2_IOPad"):
                return "input"
            if source_master.startswith("sata_phy"):
                return "phy"
            return "register"

    def classify(name):
        found = []
        front = [name]
        seen = set()
        while front:
            current = front.pop()
            if current in seen:
                continue
            seen.add(current)
            net = cells[current][1].get("X", "").strip()
            for load, pin in loads.get(net, []):
                master = cells[load][0]
                if PASS.match(master):
                    front.append(load)
                elif master.startswith("RM_IHPSG13"):
                    found.append("SRAM BIST pins" if "BIST" in pin else "SRAM data pins")
                elif master.startswith("sata_phy"):
                    found.append("PHY pins")
                elif pin == "SCE":
                    found.append("scan enable")
                elif pin == "SCD":
                    found.append("scan chain hops")
                elif pin in ("RESET_B", "SET_B"):
                    found.append("resets")
                elif pin == "D":
                    source = source_of(name)
                    found.append({"input": "input ports", "phy": "PHY outputs to registers"}.get(source, "register to register"))
                else:
                    found.append("other")
        for kind in CLASSES:
            if kind in found:
                return kind
        return "other"

    counts = Counter()
    masters = defaultdict(Counter)
    for name in holds:
        kind = classify(name)
        counts[kind] += 1
        masters[kind][cells[name][0]] += 1
    print("hold endpoints: %d hold cells in %s" % (len(holds), sys.argv[1]))
    print("%-26s %6s  %s" % ("class", "cells", "cells by master"))
    for kind in CLASSES:
        if counts[kind]:
            mix = ", ".join("%s %d" % (master.replace("sg13g2_", ""), count) for master, count in masters[kind].most_common())
            print("%-26s %6d  %s" % (kind, counts[kind], mix))


if __name__ == "__main__":
    main()
