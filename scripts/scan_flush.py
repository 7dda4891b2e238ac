#!/usr/bin/env python3
"""Scan flush set-up: cell models, chain lengths and bench sources."""

import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 6
LATCH = "sg13g2_dllrq_1"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\b\s*(\[[^\]]*\])?\s*([^;]*);", re.M)


def log(text):
    print(f"scan flush: {text}", flush=True)


def directions(model_files):
    """Pin directions of every cell model, by module."""
    result = {}
    for path in model_files:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            pins = {}
            for port in PORT.finditer(match.group(3)):
                for name in port.group(3).split(","):
                    pins[name.strip()] = port.group(1)
            for port in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(\w+)", match.group(2)):
                pins[port.group(2)] = port.group(1)
            result[match.group(1)] = pins
    return result


def read_netlist(path, pin_directions):
    """Instances of a flat netlist, and the loads of each net."""
    text = open(path).read()
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin_directions.get(master, {}).get(pin, "input") == "input":
                loads.setdefault(net, []).append((name, pin))
    return instances, loads


def kind(master):
    if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "buffer"
    if master.startswith("sg13g2_inv_"):
        return "inverter"
    return "other"


def trace(instances, loads):
    """Each chain from its scan_in pad: flops, latches, inversions and end."""
    chains = []
    for port in range(CHAINS):
        pad = instances.get(f"u_pad_scan_in_{port}")
        if pad is None:
            raise SystemExit(f"scan flush: no pad u_pad_scan_in_{port}")
        net = pad[1].get("p2c")
        flops, latches, inversions, end, visited, elements = 0, 0, 0, None, set(), []
        while True:
            found = []
            queue = [(net, 0)]
            while queue:
                current, inverted = queue.pop()
                for name, pin in loads.get(current, []):
                    master, pins = instances[name]
                    if pin == "SCD" or (master == LATCH and pin == "D") or (
                            name.startswith("u_pad_scan_out_") and pin == "c2p"):
                        found.append((name, pin, inverted))
                    elif kind(master) == "buffer" and pin == "A":
                        queue.append((pins.get("X"), inverted))
                    elif kind(master) == "inverter" and pin == "A":
                        queue.append((pins.get("Y"), inverted + 1))
            if len(found) != 1:
                return chains, f"chain {port} is broken after {flops} flops: {len(found)} scan inputs follow"
            name, pin, inverted = found[0]
            inversions += inverted
            if pin == "c2p":
                end = name
                break
            if name in visited:
                return chains, f"chain {port} loops at {name}"
            visited.add(name)
            elements.append(name)
            if pin == "SCD":
                flops += 1
            else:
                latches += 1
            net = instances[name][1].get("Q")
        if end != f"u_pad_scan_out_{port}":
            return chains, f"chain {port} ends at {end}"
        chains.append((flops, latches, inversions % 2, elements))
    return chains, None


def run(command, log_path):
    with open(log_path, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.stdout.write("".join(open(log_path).readlines()[-30:]))
        raise SystemExit(f"scan flush: {command[0]} failed, see {log_path}")


def cell_models(build, standard_libs, macro_libs):
    """Models from the Liberty functions, and stubs with quiet outputs for the macros."""
    cells = os.path.join(build, "cells.v")
    macros = os.path.join(build, "macros.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in standard_libs)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"], os.path.join(build, "cells.log"))
    stubs = os.path.join(build, "macro_stubs.v")
    reads = "; ".join(f"read_liberty -lib {lib}" for lib in macro_libs)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr -blackboxes {stubs}"],
        os.path.join(build, "macros.log"))
    text = re.sub(r"\(\*[^*]*\*\)\s*", "", open(stubs).read())

    # Tie every macro output low: in shift mode the clock muxes select
    # test_clk, so no macro output reaches a scan path.
    def tie(match):
        body = match.group(0)
        outputs = re.findall(r"\boutput\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body)
        ties = "".join(f"  assign {name} = '0;\n" for name in outputs)
        return body.replace("endmodule", ties + "endmodule")
    open(macros, "w").write(re.sub(r"\bmodule\b.*?\bendmodule", tie, text, flags=re.S))
    return [cells, macros]


def cut_link(netlist, instances, loads, chain_port, output):
    """Copy the netlist with the scan input of a flop in the middle of a chain tied low."""
    chains, problem = trace(instances, loads)
    if problem:
        raise SystemExit(f"scan flush: {netlist}: {problem}")
    order = [name for name in chains[chain_port][3] if instances[name][0] != LATCH]
    victim = order[len(order) // 2]
    text = open(netlist).read()
    escaped = re.escape(victim)
    pattern = re.compile(r"(" + escaped + r"\s*\((?:(?!\);).)*?\.SCD\()\s*[^()]*?\s*(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<2>", text, count=1)
    if count != 1:
        raise SystemExit(f"scan flush: could not cut the scan input of {victim}")
    open(output, "w").write(text)
    log(f"cut the scan input of {victim} (chain {chain_port}, position {len(order) // 2 + 1}) in {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stitched", required=True, help="netlist that the chain lengths are read from")
    parser.add_argument("--netlist", required=True, help="netlist to simulate")
    parser.add_argument("--build", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty of cells with functions")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of macros to stub")
    parser.add_argument("--cut-link", type=int, help="write cut_netlist.v, a copy with a link of this chain cut")
    args = parser.parse_args()

    here = os.path.dirname(os.path.abspath(__file__))
    os.makedirs(args.build, exist_ok=True)
    started = time.time()

    log("writing cell models")
    models = cell_models(args.build, args.lib, args.macro_lib)
    model_files = models + [os.path.join(here, "scan_flush_cells.v")]
    pins = directions(model_files)

    log(f"tracing the chains of {args.stitched}")
    instances, loads = read_netlist(args.stitched, pins)

    # Pad-ring fillers and corners have neither pins nor a Liberty function.
    unknown = {master for master, _ in instances.values() if master not in pins}
    empty = {master for master, pins_used in instances.values() if master in unknown and not pins_used}
    if unknown - empty:
        raise SystemExit(f"scan flush: no model for {', '.join(sorted(unknown - empty))}")
    fillers = os.path.join(args.build, "empty_cells.v")
    with open(fillers, "w") as out:
        for master in sorted(empty):
            out.write(f"module {master} ();\nendmodule\n")
    model_files.append(fillers)

    chains, problem = trace(instances, loads)
    if problem:
        raise SystemExit(f"scan flush: stitched netlist: {problem}")
    for port, (flops, latches, inverted, _) in enumerate(chains):
        log(f"chain {port}: {flops} flops, {latches} lock-up latches{', inverted' if inverted else ''}")

    netlist = args.netlist
    if args.cut_link is not None:
        instances, loads = read_netlist(netlist, pins)
        netlist = os.path.join(args.build, "cut_netlist.v")
        cut_link(args.netlist, instances, loads, args.cut_link, netlist)

    # The simulated netlist's own chains are shown, but only the shift decides.
    if netlist != args.stitched:
        found, problem = trace(*read_netlist(netlist, pins))
        lengths = [chain[0] for chain in found]
        if problem:
            log(f"simulated netlist: {problem}")
        elif lengths != [chain[0] for chain in chains]:
            log(f"simulated netlist: chains of {lengths} flops, unlike the stitched netlist")
        else:
            log("simulated netlist: the same chain lengths")

    header = os.path.join(args.build, "scan_chains.svh")
    with open(header, "w") as out:
        out.write(f"localparam int CHAINS = {CHAINS};\n")
        out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c[0]) for c in chains) + "};\n")
        out.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(c[2]) for c in chains) + "};\n")

    log(f"prepared in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
