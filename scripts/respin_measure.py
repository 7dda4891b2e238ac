#!/usr/bin/env python3
"""Respin measures"""

import argparse
import collections
import json
import os
import re
import sys
import tomllib

MODES = ("func", "shift", "bist")
CORNERS = ("slow", "fast")
HOLD_CLASSES = ("SRAM BIST pins", "SRAM data pins", "input ports", "PHY pins", "PHY outputs to registers",
                "scan chain hops", "register to register")
PORT_UNITS = ("rx_front_end", "tx_back_end", "frame_engine", "link_control", "fis_buffer wrappers",
              "port synchronizers")
SHARED_UNITS = ("pm_switch", "control_registers", "spi_target", "mbist_controller", "mbist_collar",
                "clock muxes and gates", "core resets and glue")
OVERHEAD_UNITS = ("clock tree buffers", "hold cells", "other repair buffers", "tie cells", "scan lockup latches",
                  "unassigned logic", "pads and PHYs", "SRAM macros")
LEFT_OUT = "fill, decap and antenna (left out)"
REPAIR_BUFFER = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|split|wire)\d+$")
HOLD_CELL = re.compile(r"^hold\d+$")
CLOCK_BUFFER = re.compile(r"^(eco_)?clkbuf_")
SCAN_LOCKUP = re.compile(r"^scan_lockup_\d+_\d+$")
TIE_MASTER = re.compile(r"^sg13g2_tie(hi|lo)$")


def fail(text):
    print(f"respin: FAIL, {text}")
    sys.exit(1)


def say(text=""):
    print(f"respin: {text}" if text else "respin:")


def clean(name):
    return name.replace("\\", "").strip()


# LEF: size, class and pin directions of every master
def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"no LEF {path}")
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "area": None, "pins": {}}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    master["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin]["direction"] = words[1].upper()
                elif words[0] == "USE" and pin is not None:
                    master["pins"][pin]["use"] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                    pin = None
    if not masters:
        fail("no MACRO in the LEF files")
    return masters


# Liberty: buffers and sequential cells among the standard cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"no Liberty {path}")
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = {"inputs": [], "outputs": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]:]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                    cell["sequential"] = True
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"][pin] = ""
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1).strip()
    for cell in cells.values():
        cell["buffer"] = (len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1
                          and list(cell["outputs"].values())[0] == cell["inputs"][0])
    return cells


# netlist: instances, their pins and nets, and the module's ports
def read_netlist(path, masters):
    if not os.path.exists(path):
        fail(f"no netlist {path}")
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs, outputs = set(), set()
    instances = {}
    body_start = text.find(";")
    if not text.lstrip().startswith("module") or body_start < 0:
        fail(f"{path} does not begin with a module")
    body = text[body_start + 1:]
    end = body.rfind("endmodule")
    if end < 0:
        fail(f"{path} has no endmodule: cut short?")
    token = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+)"
    for statement in body[:end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("wire", "input", "output", "inout"):
            names = re.sub(r"^\w+\s*(\[\d+:\d+\])?", "", statement)
            width = re.match(r"^\w+\s*\[(\d+):(\d+)\]", statement)
            for name in names.split(","):
                name = clean(name)
                if not name:
                    continue
                bits = [name]
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                if keyword == "input":
                    inputs.update(bits)
                elif keyword == "output":
                    outputs.update(bits)
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not read: {statement[:80]}")
        match = re.match(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:100]}")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        if master not in masters:
            fail(f"{path}: {name} is a {master}, which no LEF holds")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                items = [item.strip() for item in net[1:-1].split(",")]
                for item in items:
                    if not re.fullmatch(token, item):
                        fail(f"{path}: unparsed bus item {item!r} on {name}/{pin}")
                for index, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - index}]"] = clean(item)
            else:
                if not re.fullmatch(token, net):
                    fail(f"{path}: unparsed net {net!r} on {name}/{pin}")
                pins[pin] = clean(net)
        instances[name] = (master, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances, inputs, outputs


def pin_direction(masters, master, pin):
    pins = masters[master]["pins"]
    if pin in pins:
        return pins[pin]["direction"]
    base = re.sub(r"\[\d+\]$", "", pin)
    for name, info in pins.items():
        if re.sub(r"\[\d+\]$", "", name) == base:
            return info["direction"]
    return ""


# drivers and loads of every net
def connect(instances, masters):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                continue
            direction = pin_direction(masters, master, pin)
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            elif direction == "INPUT":
                loads[net].append((name, pin))
            elif direction == "INOUT":
                loads[net].append((name, pin))
            elif masters[master]["class"].startswith("CORE"):
                if masters[master]["pins"].get(pin, {}).get("use") not in ("POWER", "GROUND"):
                    fail(f"pin {pin} of {name} ({master}) has no direction in the LEF")
            else:
                loads[net].append((name, pin))
    return drivers, loads


# unit of a hierarchical name, with the register group below it
def unit_of(name):
    match = re.match(r"^u_core\.g_port\[(\d+)\]\.u_port\.u_(rx_front_end|tx_back_end|frame_engine|link_control)\.(.+)$", name)
    if match:
        return match.group(2), int(match.group(1)), group_of(match.group(3))
    match = re.match(r"^u_core\.g_port\[(\d+)\]\.u_port\.u_(rx|tx)_buffer\.u_clk_", name)
    if match:
        return "clock muxes and gates", None, f"{match.group(2)}_buffer clock gate"
    match = re.match(r"^u_core\.g_port\[(\d+)\]\.u_port\.u_(rx|tx)_buffer\.(.+)$", name)
    if match:
        return "fis_buffer wrappers", int(match.group(1)), f"{match.group(2)}_buffer.{group_of(match.group(3))}"
    match = re.match(r"^u_core\.g_port\[(\d+)\]\.u_port\.(.+)$", name)
    if match:
        return "port synchronizers", int(match.group(1)), group_of(match.group(2))
    for prefix, unit in (("u_core.u_switch.", "pm_switch"), ("u_core.u_control_registers.", "control_registers"),
                         ("u_core.u_spi_target.", "spi_target"), ("u_core.u_mbist_controller.", "mbist_controller")):
        if name.startswith(prefix):
            return unit, None, group_of(name[len(prefix):])
    match = re.match(r"^u_core\.g_collar\[\d+\]\.u_collar\.(.+)$", name)
    if match:
        return "mbist_collar", None, group_of(match.group(1))
    if re.match(r"^u_core\.(u_clk_\w+_mux|g_clk_rx\[\d+\]|u_bist_clock_gate)\.", name):
        return "clock muxes and gates", None, group_of(name[len("u_core."):])
    if name.startswith("u_core."):
        return "core resets and glue", None, group_of(name[len("u_core."):])
    return None


def group_of(rest):
    rest = re.sub(r"\$.*$", "", rest)
    rest = re.sub(r"\[\d+\]", "", rest)
    return rest


# category of every instance, and the logic that takes a unit by connection
def categorize(instances, masters):
    category = {}
    for name, (master, _) in instances.items():
        lef_class = masters[master]["class"]
        if "SPACER" in lef_class or "ANTENNACELL" in lef_class or re.search(r"fill|decap|tap|antenna", master, re.I):
            category[name] = (LEFT_OUT, None, master)
        elif master.startswith("RM_"):
            match = re.match(r"^u_core\.g_port\[(\d+)\]\.u_port\.u_(rx|tx)_buffer\.", name)
            if not match:
                fail(f"SRAM {name} is in no port's buffer wrapper")
            category[name] = ("SRAM macros", int(match.group(1)), f"{match.group(2)}_buffer.sram pins")
        elif master.startswith(("sg13g2_IOPad", "sata_phy_", "bondpad_")):
            category[name] = ("pads and PHYs", None, master)
        elif HOLD_CELL.match(name):
            category[name] = ("hold cells", None, master)
        elif CLOCK_BUFFER.match(name):
            category[name] = ("clock tree buffers", None, master)
        elif REPAIR_BUFFER.match(name):
            category[name] = ("other repair buffers", None, master)
        elif TIE_MASTER.match(master):
            category[name] = ("tie cells", None, master)
        elif SCAN_LOCKUP.match(name):
            category[name] = ("scan lockup latches", None, master)
        else:
            unit = unit_of(name)
            if unit is not None:
                category[name] = unit
    return category


def assign_logic(instances, masters, category, drivers, loads):
    transparent = {"hold cells", "other repair buffers"}

    # final loads and drivers, seen through repair buffers
    def far_loads(net, seen):
        result = []
        for load, pin in loads.get(net, ()):
            if load in category and category[load][0] in transparent:
                for out_pin, out_net in instances[load][1].items():
                    if pin_direction(masters, instances[load][0], out_pin) == "OUTPUT" and out_net not in seen:
                        seen.add(out_net)
                        result.extend(far_loads(out_net, seen))
            else:
                result.append(load)
        return result

    def far_driver(net, seen):
        driver = drivers.get(net)
        if driver is None:
            return None
        name = driver[0]
        if name in category and category[name][0] in transparent:
            for in_pin, in_net in instances[name][1].items():
                if pin_direction(masters, instances[name][0], in_pin) == "INPUT" and in_net not in seen:
                    seen.add(in_net)
                    return far_driver(in_net, seen)
            return None
        return name

    free = [name for name in instances if name not in category]
    fed = {}
    feeding = {}
    for name in free:
        master, pins = instances[name]
        fed[name] = []
        feeding[name] = []
        for pin, net in pins.items():
            direction = pin_direction(masters, master, pin)
            if direction == "OUTPUT":
                fed[name].extend(far_loads(net, {net}))
            elif direction == "INPUT":
                driver = far_driver(net, {net})
                if driver is not None:
                    feeding[name].append(driver)

    # Give each cell the unit of the cells it feeds, else of those that feed
    # it, by the most votes, one level a round.
    # Logic beside an SRAM belongs to its wrapper. Pads and PHYs take no logic,
    # so the cells between them and the core go to the unit on the core side.
    def vote_label(label):
        if label[0] == "SRAM macros":
            return ("fis_buffer wrappers",) + label[1:]
        return label if label[0] in PORT_UNITS + SHARED_UNITS else None

    joined = {}
    for neighbours in (fed, feeding):
        while True:
            found = {}
            for name in free:
                if name in joined:
                    continue
                votes = collections.Counter()
                for other in neighbours[name]:
                    label = category.get(other) or joined.get(other)
                    label = None if label is None else vote_label(label)
                    if label is not None:
                        votes[label] += 1
                if votes:
                    found[name] = max(sorted(votes, key=str), key=lambda label: votes[label])
            if not found:
                break
            joined.update(found)
    for name in free:
        category[name] = joined.get(name, ("unassigned logic", None, ""))
    return len(free), len(joined)


# SRAM inputs are data pins but for their BIST pins
def hold_class_of_pin(instances, name, pin, start):
    master = instances[name][0]
    if master.startswith("RM_"):
        return "SRAM BIST pins" if "BIST" in pin else "SRAM data pins"
    if master.startswith("sata_phy_"):
        return "PHY pins"
    if start == "port":
        return "input ports"
    if start == "phy":
        return "PHY outputs to registers"
    if pin in ("SCD", "SCE"):
        return "scan chain hops"
    return "register to register"


# kind of a timing table's startpoint
def start_kind(start):
    if "/" not in start:
        return "port"
    return "phy" if start.startswith("u_phy_") else "register"


def read_hold_table(path):
    if not os.path.exists(path):
        fail(f"no hold table {path}")
    rows = {}
    ended = None
    header = False
    built = bypassed = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if ended is not None:
                fail(f"{path} line {number}: text after the end line")
            if line.startswith("# end "):
                match = re.fullmatch(r"# end (\d+) endpoints", line)
                if not match:
                    fail(f"{path} line {number}: unparsed end line")
                ended = int(match.group(1))
                continue
            if line.startswith("# built "):
                match = re.match(r"# built (-?[\d.]+) bypassed (-?[\d.]+)", line)
                if not match:
                    fail(f"{path} line {number}: unparsed summary line")
                built, bypassed = float(match.group(1)), float(match.group(2))
                continue
            if line.startswith("#"):
                continue
            if line == "endpoint\tstartpoint\tslack_ns":
                header = True
                continue
            fields = line.split("\t")
            if not header or len(fields) != 3:
                fail(f"{path} line {number}: unparsed line: {line[:100]}")
            try:
                slack = float(fields[2])
            except ValueError:
                fail(f"{path} line {number}: no slack in {line[:100]}")
            rows[fields[0]] = (fields[1], slack)
    if ended is None:
        fail(f"{path} has no end line: cut short?")
    if ended != len(rows):
        fail(f"{path} ends at {ended} endpoints but lists {len(rows)}")
    if built is None:
        fail(f"{path} has no summary line")
    return rows, built, bypassed


# instance power table in mW: the workload's (total_w) or the virus's (power_mw)
def read_power(path):
    if not os.path.exists(path):
        fail(f"no instance power table {path}")
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if "instance" not in header:
            fail(f"{path} has no instance column")
        if "power_mw" in header:
            column, scale = header.index("power_mw"), 1.0
        elif "total_w" in header:
            column, scale = header.index("total_w"), 1000.0
        else:
            fail(f"{path} has no power_mw or total_w column")
        master_column = header.index("master") if "master" in header else header.index("cell")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, not {len(header)}: cut short?")
            try:
                value = float(fields[column]) * scale
            except ValueError:
                fail(f"{path} line {number}: no power in {line.strip()[:100]}")
            power[clean(fields[header.index("instance")])] = (fields[master_column], value)
    if not power:
        fail(f"{path} holds no instance")
    return power


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), line]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    out.append(line)
    return out


def number(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist (8_finish.v)")
    parser.add_argument("--synth-netlist", required=True, help="synthesized netlist (1_synth.v)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="MODE_CORNER=hold table of scripts/respin_measure.tcl")
    parser.add_argument("--workload", required=True, help="sign-off's instance power of the workload window")
    parser.add_argument("--virus", required=True, help="instance power of the composed virus")
    parser.add_argument("--limits", required=True, help="locked limits, for the SRAM access charge")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--plan-port", type=int, default=5500)
    parser.add_argument("--plan-shared", type=int, default=4500)
    parser.add_argument("--output", required=True, help="folder of the tables")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    lines = []

    def emit(text=""):
        say(text)
        lines.append(text)

    # read the views and the netlist
    masters = read_lef(arguments.lef)
    liberty = read_liberty(arguments.liberty)
    say(f"{len(masters)} masters from LEF, {len(liberty)} cells from Liberty")
    instances, inputs, outputs = read_netlist(arguments.netlist, masters)
    say(f"{len(instances)} instances in {arguments.netlist}")
    drivers, loads = connect(instances, masters)

    # sort the instances
    category = categorize(instances, masters)
    free, joined = assign_logic(instances, masters, category, drivers, loads)
    say(f"{free} cells named by no unit, {joined} of them joined to a unit by connection")
    cell_area = {name: masters[master]["area"] or 0.0 for name, (master, _) in instances.items()}

    # hold cells and where their chains end
    hold_cells = sorted(name for name in instances if category[name][0] == "hold cells")
    for name in hold_cells:
        if not liberty.get(instances[name][0], {}).get("buffer"):
            fail(f"hold cell {name} is a {instances[name][0]}, not a buffer")
    delay_masters = collections.Counter(instances[name][0] for name in instances
                                        if "dlygate" in instances[name][0] and name not in hold_cells)

    def endpoints(name, seen):
        result = []
        master, pins = instances[name]
        for pin, net in pins.items():
            if pin_direction(masters, master, pin) != "OUTPUT":
                continue
            if net in outputs:
                result.append(("port", net))
            for load, load_pin in loads.get(net, ()):
                load_master = instances[load][0]
                if liberty.get(load_master, {}).get("buffer") and load not in seen:
                    seen.add(load)
                    result.extend(endpoints(load, seen))
                elif load_master.startswith("sg13g2_IOPadOut"):
                    pad_net = instances[load][1].get("pad")
                    result.append(("port", pad_net) if pad_net in outputs else (load, load_pin))
                else:
                    result.append((load, load_pin))
        return result

    # what drives a chain, back through buffers: an input port, a PHY or other
    def chain_start(name):
        seen = set()
        while True:
            master, pins = instances[name]
            in_nets = [net for pin, net in pins.items() if pin_direction(masters, master, pin) == "INPUT"]
            if len(in_nets) != 1:
                return "register"
            net = in_nets[0]
            if net in inputs:
                return "port"
            driver = drivers.get(net)
            if driver is None:
                return "register"
            driver_master = instances[driver[0]][0]
            if driver_master.startswith("sg13g2_IOPadIn"):
                return "port"
            if driver_master.startswith("sata_phy_"):
                return "phy"
            if not liberty.get(driver_master, {}).get("buffer") or driver[0] in seen:
                return "register"
            seen.add(driver[0])
            name = driver[0]

    # hold tables of each mode and corner
    tables = {}
    for item in arguments.hold:
        key, path = item.split("=", 1)
        tables[key] = read_hold_table(path)
    for mode in MODES:
        for corner in CORNERS:
            if f"{mode}_{corner}" not in tables:
                fail(f"no hold table for {mode}_{corner}")

    # class and modes of each hold cell
    hold_rows = []
    mixed = 0
    unreached = 0
    for name in hold_cells:
        ends = endpoints(name, {name})
        if not ends:
            unreached += 1
        start = chain_start(name)
        classes = set()
        keys = []
        for end_name, end_pin in ends:
            if end_name == "port":
                keys.append(end_pin)
                classes.add("register to register")
                continue
            keys.append(f"{end_name}/{end_pin}")
        needed = {mode: False for mode in MODES}
        margin_needed = False
        starts = set()
        worst = None
        for mode in MODES:
            for corner in CORNERS:
                rows = tables[f"{mode}_{corner}"][0]
                for key in keys:
                    if key in rows:
                        path_start, slack = rows[key]
                        worst = slack if worst is None else min(worst, slack)
                        if slack < 0:
                            needed[mode] = True
                            starts.add(path_start)
                        if slack < 0.10:
                            margin_needed = True
        kinds = {start} | {start_kind(item) for item in starts}
        start = "port" if "port" in kinds else "phy" if "phy" in kinds else "register"
        for end_name, end_pin in ends:
            if end_name != "port":
                classes.add(hold_class_of_pin(instances, end_name, end_pin, start))
        if not classes:
            classes.add("register to register")
        if len(classes) > 1:
            mixed += 1
        hold_class = next(item for item in HOLD_CLASSES if item in classes)
        hold_rows.append({"name": name, "master": instances[name][0], "area": cell_area[name], "class": hold_class,
                          "modes": needed, "margin": margin_needed, "worst": worst,
                          "ends": keys})

    # table: hold cells by class and mode
    emit(f"Hold cells: {len(hold_cells)} instances named hold*, {area(sum(cell_area[n] for n in hold_cells))} um2")
    emit(f"  {mixed} feed endpoints of more than one class and take the first class in the order of the table; "
         f"{unreached} reach no endpoint")
    emit(f"  delay cells not named hold* (buffers that repair sized to delay cells): "
         + (", ".join(f"{count} {master}" for master, count in sorted(delay_masters.items())) or "none"))
    header = ["class", "cells", "area (um2)"] + [f"{mode}" for mode in MODES] + ["any", "none"]
    rows = []
    totals = collections.Counter()
    for hold_class in HOLD_CLASSES + ("total",):
        members = [row for row in hold_rows if hold_class == "total" or row["class"] == hold_class]
        row = [hold_class, number(len(members)), area(sum(member["area"] for member in members))]
        for mode in MODES:
            chosen = [member for member in members if member["modes"][mode]]
            row.append(f"{len(chosen):,} ({area(sum(member['area'] for member in chosen))})")
        chosen = [member for member in members if any(member["modes"].values())]
        row.append(f"{len(chosen):,} ({area(sum(member['area'] for member in chosen))})")
        chosen = [member for member in members if not any(member["modes"].values())]
        row.append(f"{len(chosen):,} ({area(sum(member['area'] for member in chosen))})")
        rows.append(row)
    for line in table(rows, header):
        emit(line)
    margin_cells = [row for row in hold_rows if row["margin"]]
    emit(f"  mode columns: cells (um2) whose chain ends at an endpoint with negative hold slack in that mode, "
         f"slow or fast, with every hold cell's delay taken out")
    emit(f"  {len(margin_cells):,} cells ({area(sum(row['area'] for row in margin_cells))} um2) end below the "
         f"0.10 ns repair margin in some mode")

    # hold endpoints failing with the chains bypassed, by class and scene
    emit()
    emit("Hold endpoints below 0 ns with the hold cells bypassed, by mode and corner")
    header = ["scene", "built (ns)", "bypassed (ns)", "failing"] + list(HOLD_CLASSES)
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            table_rows, built, bypassed = tables[f"{mode}_{corner}"]
            counts = collections.Counter()
            for key, (start, slack) in table_rows.items():
                if slack >= 0:
                    continue
                if "/" in key:
                    end_name, end_pin = key.rsplit("/", 1)
                    if end_name not in instances:
                        fail(f"hold table {mode}_{corner} names {end_name}, which the netlist lacks")
                    counts[hold_class_of_pin(instances, end_name, end_pin, start_kind(start))] += 1
                else:
                    counts["register to register"] += 1
            rows.append([f"{mode}, {corner}", f"{built:+.3f}", f"{bypassed:+.3f}", number(sum(counts.values()))]
                        + [number(counts[item]) for item in HOLD_CLASSES])
    for line in table(rows, header):
        emit(line)

    # instance power tables, which also hold the layout's fill
    if not os.path.exists(arguments.limits):
        fail(f"no limits file {arguments.limits}")
    limits = tomllib.load(open(arguments.limits, "rb"))
    charges = dict(limits.get("power", {}).get("macro_mw", {}))
    if not os.path.exists(arguments.report):
        fail(f"no sign-off report {arguments.report}")
    report = json.load(open(arguments.report))
    workload = read_power(arguments.workload)
    virus = read_power(arguments.virus)
    for table_name, power in (("workload", workload), ("virus", virus)):
        missing = set(instances) - set(power)
        if missing:
            fail(f"the {table_name} power table lacks {len(missing)} netlist instances, such as {sorted(missing)[0]}")
        for name, (master, _) in power.items():
            if name not in instances and not ("SPACER" in masters.get(master, {}).get("class", "")
                                              or re.search(r"fill|decap|tap|antenna", master)):
                fail(f"the {table_name} power table holds {name} ({master}), which the netlist lacks")


    # cells by unit, layout and synthesis
    synth_instances, _, _ = read_netlist(arguments.synth_netlist, masters)
    say(f"{len(synth_instances)} instances in {arguments.synth_netlist}")
    synth_drivers, synth_loads = connect(synth_instances, masters)
    synth_category = categorize(synth_instances, masters)
    free, joined = assign_logic(synth_instances, masters, synth_category, synth_drivers, synth_loads)
    say(f"synthesis: {free} cells named by no unit, {joined} of them joined to a unit by connection")

    def by_unit(categories, netlist):
        counts = collections.Counter()
        areas = collections.Counter()
        registers = collections.Counter()
        for name, label in categories.items():
            master = netlist[name][0]
            counts[label[0]] += 1
            areas[label[0]] += masters[master]["area"] or 0.0
            if liberty.get(master, {}).get("sequential"):
                registers[label[0]] += 1
        return counts, areas, registers

    counts, areas, registers = by_unit(category, instances)
    synth_counts, synth_areas, synth_registers = by_unit(synth_category, synth_instances)
    emit()
    emit("Cells by unit (five ports summed for the port units)")
    header = ["unit", "cells", "registers", "area (um2)", "synthesis cells", "synthesis area (um2)", "plan"]
    rows = []

    def unit_rows(units):
        subtotal = [0, 0, 0.0, 0, 0.0]
        for unit in units:
            rows.append([unit, number(counts[unit]), number(registers[unit]), area(areas[unit]),
                         number(synth_counts[unit]), area(synth_areas[unit]), ""])
            subtotal = [subtotal[0] + counts[unit], subtotal[1] + registers[unit], subtotal[2] + areas[unit],
                        subtotal[3] + synth_counts[unit], subtotal[4] + synth_areas[unit]]
        return subtotal

    port_total = unit_rows(PORT_UNITS)
    rows.append(["ports (5)", number(port_total[0]), number(port_total[1]), area(port_total[2]),
                 number(port_total[3]), area(port_total[4]), number(5 * arguments.plan_port)])
    shared_total = unit_rows(SHARED_UNITS)
    rows.append(["shared", number(shared_total[0]), number(shared_total[1]), area(shared_total[2]),
                 number(shared_total[3]), area(shared_total[4]), number(arguments.plan_shared)])
    rows.append(["logic of the units", number(port_total[0] + shared_total[0]),
                 number(port_total[1] + shared_total[1]), area(port_total[2] + shared_total[2]),
                 number(port_total[3] + shared_total[3]), area(port_total[4] + shared_total[4]),
                 number(5 * arguments.plan_port + arguments.plan_shared)])
    unit_rows(OVERHEAD_UNITS)
    placed = [name for name in instances if category[name][0] != LEFT_OUT]
    rows.append(["all but the left out", number(len(placed)), "", area(sum(cell_area[name] for name in placed)),
                 number(sum(1 for label in synth_category.values() if label[0] != LEFT_OUT)), "", ""])
    left_out = [master for name, (master, _) in workload.items() if name not in category or category[name][0] == LEFT_OUT]
    rows.append([LEFT_OUT + ", layout", number(len(left_out)), "",
                 area(sum(masters[master]["area"] or 0.0 for master in left_out)), number(synth_counts[LEFT_OUT]), "", ""])
    for line in table(rows, header):
        emit(line)

    # per port against the plan
    emit()
    emit("Logic of each port against the plan")
    header = ["port"] + list(PORT_UNITS) + ["total", "synthesis", "plan"]
    rows = []
    for port in range(5):
        row = [str(port)]
        total = 0
        for unit in PORT_UNITS:
            value = sum(1 for label in category.values() if label[0] == unit and label[1] == port)
            row.append(number(value))
            total += value
        synth_total = sum(1 for label in synth_category.values() if label[0] in PORT_UNITS and label[1] == port)
        rows.append(row + [number(total), number(synth_total), number(arguments.plan_port)])
    for line in table(rows, header):
        emit(line)

    # register groups of the largest units
    emit()
    emit("Register groups of the six largest units, five ports or ten collars summed")
    largest = sorted(PORT_UNITS + SHARED_UNITS, key=lambda unit: -counts[unit])[:6]
    group_rows = []
    for unit in largest:
        groups = collections.Counter()
        group_registers = collections.Counter()
        for name, label in category.items():
            if label[0] != unit:
                continue
            groups[label[2]] += 1
            if liberty.get(instances[name][0], {}).get("sequential"):
                group_registers[label[2]] += 1
        emit(f"{unit}: {counts[unit]:,} cells, {registers[unit]:,} registers")
        header = ["group", "cells", "registers", "logic", "share"]
        rows = []
        for group, value in groups.most_common(12):
            rows.append([group, number(value), number(group_registers[group]),
                         number(value - group_registers[group]), f"{100.0 * value / counts[unit]:.1f}%"])
            group_rows.append((unit, group, value, group_registers[group]))
        rest = counts[unit] - sum(value for _, value in groups.most_common(12))
        rows.append([f"{len(groups) - min(12, len(groups))} more groups", number(rest), "", "", f"{100.0 * rest / counts[unit]:.1f}%"])
        for line in table(rows, header):
            emit(line)

    # power by class
    def power_class(name, master):
        if name not in category:
            return "fill, decap and antenna"
        unit = category[name][0]
        if unit in ("clock tree buffers", "clock muxes and gates"):
            return "clock tree, muxes and gates"
        if unit == "SRAM macros":
            return "SRAM"
        if unit == "pads and PHYs":
            return "PHYs" if master.startswith("sata_phy_") else "pads"
        if unit == LEFT_OUT:
            return "fill, decap and antenna"
        if unit == "hold cells":
            return "hold cells"
        if unit == "other repair buffers":
            return "other repair buffers"
        if liberty.get(master, {}).get("sequential"):
            return "registers (clock pins included)"
        return "logic"

    classes = ("clock tree, muxes and gates", "registers (clock pins included)", "logic", "hold cells",
               "other repair buffers", "SRAM", "SRAM access charge", "PHYs", "pads", "fill, decap and antenna")
    sums = {"workload": collections.Counter(), "virus": collections.Counter()}
    for name, (master, value) in workload.items():
        sums["workload"][power_class(name, master)] += value
        if master in charges:
            sums["workload"]["SRAM access charge"] += charges[master]
    for name, (master, value) in virus.items():
        sums["virus"][power_class(name, master)] += value
    workload_total = sum(sums["workload"].values())
    virus_total = sum(sums["virus"].values())
    signoff_power = report.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw", {}).get("value")
    if signoff_power is None:
        fail(f"{arguments.report} has no power figure")
    if abs(workload_total - signoff_power) > 0.001 * signoff_power:
        fail(f"the workload table and charges give {workload_total:.2f} mW, sign-off {signoff_power:.2f} mW")
    emit()
    emit(f"Power by class, typical corner: workload {workload_total:.2f} mW (sign-off {signoff_power:.2f} mW), "
         f"virus {virus_total:.2f} mW")
    emit("  the virus table carries each SRAM's access charge in its own row")
    header = ["class", "workload (mW)", "share", "virus (mW)", "share"]
    rows = []
    for item in classes:
        rows.append([item, f"{sums['workload'][item]:.2f}", f"{100.0 * sums['workload'][item] / workload_total:.1f}%",
                     f"{sums['virus'][item]:.2f}" if item != "SRAM access charge" else "in SRAM",
                     f"{100.0 * sums['virus'][item] / virus_total:.1f}%" if item != "SRAM access charge" else ""])
    rows.append(["total", f"{workload_total:.2f}", "100%", f"{virus_total:.2f}", "100%"])
    for line in table(rows, header):
        emit(line)

    # sign-off figures
    emit()
    emit("Worst slack by mode and corner from sign-off (ns)")
    figures = report.get("checks", {}).get("slack", {}).get("figures", {})
    header = ["mode", "corner", "setup", "hold"]
    rows = []
    for mode in MODES:
        for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
            setup = figures.get(f"setup_slack_{mode}_{corner}_ns", {}).get("value")
            hold = figures.get(f"hold_slack_{mode}_{corner}_ns", {}).get("value")
            if setup is None or hold is None:
                fail(f"{arguments.report} has no slack of {mode} at {corner}")
            rows.append([mode, corner, f"{setup:+.3f}", f"{hold:+.3f}"])
    for line in table(rows, header):
        emit(line)
    placement = report.get("checks", {}).get("placement", {}).get("figures", {})
    routing = report.get("checks", {}).get("routing", {}).get("figures", {})
    for key, source in (("utilisation_pct", placement), ("placed_cells", placement), ("cell_area_um2", placement),
                        ("wire_length_um", routing), ("router_violations", routing)):
        if key not in source:
            fail(f"{arguments.report} has no {key}")
        emit(f"  {key} {source[key]['value']:,}")

    # per cell and per group files
    with open(os.path.join(arguments.output, "hold_cells.tsv"), "w") as output:
        output.write("cell\tmaster\tarea_um2\tclass\t" + "\t".join(MODES) + "\tworst_bypassed_ns\tendpoints\n")
        for row in hold_rows:
            worst = "" if row["worst"] is None else f"{row['worst']:.4f}"
            output.write(f"{row['name']}\t{row['master']}\t{row['area']:.3f}\t{row['class']}\t"
                         + "\t".join("1" if row["modes"][mode] else "0" for mode in MODES)
                         + f"\t{worst}\t{' '.join(row['ends'])}\n")
    with open(os.path.join(arguments.output, "units.tsv"), "w") as output:
        output.write("instance\tmaster\tunit\tport\tgroup\n")
        for name in sorted(instances):
            label = category[name]
            output.write(f"{name}\t{instances[name][0]}\t{label[0]}\t{'' if label[1] is None else label[1]}\t{label[2]}\n")
    with open(os.path.join(arguments.output, "measures.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    say(f"tables in {arguments.output}/measures.txt, each hold cell in hold_cells.tsv, each instance in units.tsv")


if __name__ == "__main__":
    main()
