#!/usr/bin/env python3
"""Cells of each unit from the kept-hierarchy report, registers by group from the chip's netlist."""
import collections
import re
import sys

report_file, netlist_file = sys.argv[1], sys.argv[2]

# modules of the report: own cells and instances of submodules
print("unit cells: reading %s" % report_file)
own = {}
children = {}
for block in re.split(r"^=== ", open(report_file).read(), flags=re.M)[1:]:
    name = block.split(" ===", 1)[0].strip()
    if name == "design hierarchy":
        total_line = re.search(r"^\s+(\d+)\s+\S+\s+cells$", block, re.M)
        design_total = int(total_line.group(1))
        continue
    cells = re.search(r"^\s+(\d+)\s+\S+\s+cells$", block, re.M)
    if not cells:
        sys.exit("unit cells: no cell count for module %s" % name)
    submodules = dict((module, int(count)) for count, module in
                      re.findall(r"^\s+(\d+)\s+-\s+(\S+)$", block.split("submodules", 1)[1], re.M)) \
        if "submodules" in block else {}
    count = int(cells.group(1))
    own[name] = count
    children[name] = submodules

def total(name):
    return own[name] + sum(count * total(child) for child, count in children[name].items())

def unit(name):
    return re.sub(r"(__[0-9a-f]{8})?(\$\d+)?$", "", name)

# units counted with their synchronizers, the top without the pads and macros
units = collections.Counter()
instances = collections.Counter()
top = [name for name in own if unit(name) == "sata_pm"][0]
if total(top) != design_total:
    sys.exit("unit cells: modules add up to %d, the report says %d" % (total(top), design_total))
kept = {"rx_front_end", "tx_back_end", "frame_engine", "link_control", "pm_switch", "control_registers",
        "spi_target", "mbist_controller", "mbist_collar", "fis_buffer", "pm_port", "pm_core", "sata_pm"}

def walk(name, owner, times):
    base = unit(name)
    if base in kept:
        owner = base
        instances[owner] += times
    units[owner] += own[name] * times
    for child, count in children[name].items():
        walk(child, owner, times * count)

walk(top, "sata_pm", 1)
print("%-20s %9s %7s %9s" % ("unit", "instances", "cells", "each"))
for name in sorted(units, key=lambda name: -units[name]):
    print("%-20s %9d %7d %9d" % (name, instances[name], units[name], units[name] // instances[name]))
print("%-20s %9s %7d" % ("all", "", sum(units.values())))

# registers of the flat netlist by unit and group, ports and collars merged
print("unit cells: reading %s" % netlist_file)
groups = collections.Counter()
for flop in re.findall(r"^\s+sg13g2_(?:dfr|sdf|dl)\w*\s+\\(\S+)", open(netlist_file).read(), re.M):
    name = re.sub(r"\$_.*", "", flop)
    name = re.sub(r"\[\d+\](?=\.)", "[*]", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    name = re.sub(r"\.(g_\w+)\[\*\]\.u_sync\.stage$", r".\1", name)
    groups[name] += 1
if not groups:
    sys.exit("unit cells: no registers found in %s" % netlist_file)
print("%-8s %s" % ("flops", "group"))
for name in sorted(groups, key=lambda name: (-groups[name], name)):
    print("%-8d %s" % (groups[name], name))
print("%-8d %s" % (sum(groups.values()), "all"))
