#!/usr/bin/env python3
# Current density of the supply grid

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

EM_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
             "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SHAPES_HEADER = ["kind", "layer", "xmin", "ymin", "xmax", "ymax", "via", "name"]
BUCKET = 10.0
VIA_SEARCH = 10.0
CROSS_REACH = 20.0


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def read_limits(lef_path):
    layers = []
    limits = {}
    current = None
    kind = None
    try:
        text = open(lef_path).read()
    except OSError as error:
        fail(f"no technology LEF at {lef_path} ({error.strerror})")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#")[0].strip()
        start = re.match(r"LAYER\s+(\S+)\s*$", line)
        if start:
            current, kind = start.group(1), None
            continue
        if current is None:
            continue
        if re.match(rf"END\s+{re.escape(current)}\s*$", line):
            layers.append((current, kind))
            current = None
            continue
        match = re.match(r"TYPE\s+(\w+)\s*;", line)
        if match:
            kind = match.group(1)
        if line.startswith("DCCURRENTDENSITY"):
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;$", line)
            if not match:
                fail(f"{lef_path} line {number}: a DCCURRENTDENSITY form this check does not read: {line}")
            limits[current] = float(match.group(1))
    kinds = dict(layers)
    order = [name for name, kind in layers if kind in ("ROUTING", "CUT")]
    cut_between = {}
    for index, name in enumerate(order[:-2]):
        if (kinds[name], kinds[order[index + 1]], kinds[order[index + 2]]) == ("ROUTING", "CUT", "ROUTING"):
            cut_between[(name, order[index + 2])] = order[index + 1]
    if not cut_between:
        fail(f"{lef_path} has no cut layer between two routing layers")
    return limits, cut_between


class RectIndex:
    def __init__(self):
        self.rects = []
        self.buckets = defaultdict(list)

    def add(self, rect):
        index = len(self.rects)
        self.rects.append(rect)
        x0, y0, x1, y1 = rect
        for bx in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for by in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                self.buckets[(bx, by)].append(index)

    def near(self, x0, y0, x1, y1):
        found = set()
        for bx in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for by in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                found.update(self.buckets.get((bx, by), ()))
        return [self.rects[index] for index in found]

    def covers(self, x, y):
        for x0, y0, x1, y1 in self.near(x, y, x, y):
            if x0 <= x <= x1 and y0 <= y <= y1:
                return True
        return False

    def cross_section(self, along_x, position, across):
        # Covered interval through a point, perpendicular to the current.
        low = high = across
        while True:
            if along_x:
                candidates = self.near(position, low, position, high)
            else:
                candidates = self.near(low, position, high, position)
            grown = False
            for x0, y0, x1, y1 in candidates:
                a0, a1, c0, c1 = (x0, x1, y0, y1) if along_x else (y0, y1, x0, x1)
                if not a0 <= position <= a1 or c1 < low or c0 > high:
                    continue
                if c0 < low:
                    low, grown = c0, True
                if c1 > high:
                    high, grown = c1, True
            if not grown:
                return high - low


def read_shapes(path):
    metal = defaultdict(RectIndex)
    cuts = defaultdict(list)
    via_names = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"no grid shapes at {path} ({error.strerror})")
    with handle:
        first = handle.readline().rstrip("\n").split("\t")
        if len(first) != 2 or first[0] != "dbu":
            fail(f"{path} line 1: no database unit: {first}")
        dbu = float(first[1])
        header = handle.readline().rstrip("\n").split("\t")
        if header != SHAPES_HEADER:
            fail(f"{path} line 2: unexpected header {header}")
        for number, line in enumerate(handle, 3):
            fields = line.rstrip("\n").split("\t")
            try:
                kind, layer = fields[0], fields[1]
                rect = tuple(int(value) / dbu for value in fields[2:6])
                if len(fields) != 8 or kind not in ("wire", "enclosure", "cut"):
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path} line {number}: unparsed line: {line.rstrip()}")
            if kind == "cut":
                via = int(fields[6])
                cuts[layer].append((via, rect))
                via_names[via] = fields[7]
            else:
                metal[layer].add(rect)
    return metal, cuts, via_names


def read_currents(path):
    segments = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"no current file at {path} ({error.strerror})")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            fail(f"{path} is empty")
        if header != EM_HEADER:
            fail(f"{path} line 1: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                x0, y0, x1, y1, amps = (float(row[index]) for index in (1, 2, 4, 5, 6))
                if not all(math.isfinite(value) for value in (x0, y0, x1, y1, amps)) or amps < 0:
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number}: unparsed line: {','.join(row)}")
            segments.append((row[0], x0, y0, row[3], x1, y1, amps * 1e3))
    if not segments:
        fail(f"{path} holds no segment")
    return segments


def wire_width(index, segment):
    # Take the narrowest cross-section of the special wires along the segment.
    # Pin shapes that the solver merges with them are left out, so the width
    # can only come out smaller than the solver's.
    _, x0, y0, _, x1, y1, _ = segment
    if not (index.covers(x0, y0) and index.covers(x1, y1)):
        return None
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    start, end = (x0, x1) if along_x else (y0, y1)
    lateral0, lateral1 = (y0, y1) if along_x else (x0, x1)
    low, high = min(start, end), max(start, end)
    lateral_low, lateral_high = min(lateral0, lateral1), max(lateral0, lateral1)
    if along_x:
        nearby = index.near(low, lateral_low - CROSS_REACH, high, lateral_high + CROSS_REACH)
    else:
        nearby = index.near(lateral_low - CROSS_REACH, low, lateral_high + CROSS_REACH, high)
    edges = {low, high}
    for x0r, y0r, x1r, y1r in nearby:
        for edge in ((x0r, x1r) if along_x else (y0r, y1r)):
            if low < edge < high:
                edges.add(edge)
    edges = sorted(edges)
    samples = [(a + b) / 2 for a, b in zip(edges, edges[1:])] or [low]
    width = None
    for position in samples:
        fraction = 0.0 if high == low else (position - start) / (end - start)
        across = lateral0 + fraction * (lateral1 - lateral0)
        if not index.covers(*((position, across) if along_x else (across, position))):
            return None
        section = index.cross_section(along_x, position, across)
        width = section if width is None else min(width, section)
    return width


def rect_distance(x, y, rect):
    x0, y0, x1, y1 = rect
    return math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1))


def assign_vias(connections, vias):
    # Give each via connection of the solver to the layout via whose cuts lie
    # nearest to both its nodes. The solver merges close nodes and adds their
    # cuts, so one via can take several connections, and a connection whose
    # nodes merged across two vias is charged in full to one of them.
    buckets = defaultdict(list)
    for via, (box, _) in vias.items():
        x0, y0, x1, y1 = box
        for bx in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for by in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                buckets[(bx, by)].append(via)
    reach = int(VIA_SEARCH // BUCKET) + 1
    owners = []
    for (x0, y0), (x1, y1) in connections:
        bx, by = int((x0 + x1) / 2 // BUCKET), int((y0 + y1) / 2 // BUCKET)
        best, best_distance = None, None
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                for via in buckets.get((bx + dx, by + dy), ()):
                    box = vias[via][0]
                    distance = rect_distance(x0, y0, box) + rect_distance(x1, y1, box)
                    if best_distance is None or distance < best_distance or (distance == best_distance and via < best):
                        best, best_distance = via, distance
        owners.append(best if best_distance is not None and best_distance <= VIA_SEARCH else None)
    return owners


def judge_rail(rail, em_path, shapes_path, limits, cut_between, scale, cut_area):
    segments = read_currents(em_path)
    metal, cuts, via_names = read_shapes(shapes_path)
    problems = []
    worst = {}
    over = defaultdict(int)
    judged = defaultdict(int)
    unjudged = defaultdict(lambda: [0, 0.0, ""])
    via_connections = defaultdict(list)

    def note(layer, ratio, current, size, limit, place):
        judged[layer] += 1
        if ratio > 1.0:
            over[layer] += 1
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, current, size, limit, place)

    # wire segments
    for segment in segments:
        layer0, x0, y0, layer1, x1, y1, current = segment
        if layer0 != layer1:
            cut = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
            if cut is None:
                fail(f"{em_path}: {layer0} and {layer1} are not joined by one cut layer")
            via_connections[cut].append(segment)
            continue
        if layer0 not in limits:
            if current > 0:
                problems.append(f"{rail} {layer0} carries current and has no DC limit in the LEF")
            continue
        width = wire_width(metal[layer0], segment) if layer0 in metal else None
        if width is None:
            unjudged[layer0][0] += 1
            if current >= unjudged[layer0][1]:
                unjudged[layer0][1:] = [current, f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"]
            continue
        limit = limits[layer0] * scale * width
        note(layer0, current / limit, current, f"{width:.2f} um", limit,
             f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")

    # vias, per via of the layout
    vias = {}
    for cut, connections in sorted(via_connections.items()):
        if cut not in limits:
            problems.append(f"{rail} {cut} carries current and has no DC limit in the LEF")
            continue
        layout_vias = {}
        for via, (x0, y0, x1, y1) in cuts.get(cut, []):
            box, count = layout_vias.get(via, ((x0, y0, x1, y1), 0))
            layout_vias[via] = ((min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)), count + 1)
        owners = assign_vias([((s[1], s[2]), (s[4], s[5])) for s in connections], layout_vias)
        current = defaultdict(float)
        lost = [s for s, via in zip(connections, owners) if via is None and s[6] > 0]
        if lost:
            s = lost[0]
            problems.append(f"{rail} {cut}: {len(lost)} via connections of the solver carry current with no cut of the "
                            f"layout within {VIA_SEARCH:.0f} um, first at ({s[1]:.2f}, {s[2]:.2f})")
        for segment, via in zip(connections, owners):
            if via is not None:
                current[via] += segment[6]
        areas = {via: (x1 - x0) * (y1 - y0) for via, (x0, y0, x1, y1) in cuts.get(cut, [])}
        for via, (box, count) in sorted(layout_vias.items()):
            limit = limits[cut] * scale * (areas[via] if cut_area else 1.0)
            per_cut = current[via] / count
            place = f"{via_names[via]} at ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})"
            note(cut, per_cut / limit, per_cut, f"{count} cuts", limit, place)
            vias[via] = (cut, via_names[via], box, count, current[via], per_cut / limit)
    return segments, worst, over, judged, unjudged, vias, problems


def main():
    parser = argparse.ArgumentParser(description="Judge the supply grid's current against the DC limits of the technology LEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rail", nargs=3, action="append", required=True, metavar=("NET", "CURRENTS", "SHAPES"))
    parser.add_argument("--limit-scale", type=float, default=1.0)
    parser.add_argument("--cut-limit", choices=("per-cut", "per-area"), default="per-cut",
                        help="read a cut layer's value as mA per cut (the kit's process specification) "
                             "or as mA/um2 of cut area (the LEF standard)")
    parser.add_argument("--via-table", help="per via of the layout: cuts, current and ratio, with {net} for the rail")
    args = parser.parse_args()

    try:
        limits, cut_between = read_limits(args.lef)
        print(f"em: DC limits from {args.lef}" + (f", scaled by {args.limit_scale}" if args.limit_scale != 1.0 else ""))
        for layer, value in limits.items():
            unit = "mA/um of width"
            if layer in cut_between.values():
                unit = "mA/um2 of cut area" if args.cut_limit == "per-area" else "mA per cut"
            print(f"em:   {layer:10s} {value * args.limit_scale:g} {unit}")
        faults = 0
        problems = []
        for rail, em_path, shapes_path in args.rail:
            segments, worst, over, judged, unjudged, vias, rail_problems = judge_rail(
                rail, em_path, shapes_path, limits, cut_between, args.limit_scale, args.cut_limit == "per-area")
            problems += rail_problems
            print(f"em: {rail}: {len(segments)} segments and vias from {em_path}")
            print(f"em:   {'layer':10s} {'judged':>7s} {'worst mA':>9s} {'width/cuts':>11s} {'limit mA':>9s} {'ratio':>8s} {'over':>5s}  at")
            for layer in sorted(worst, key=lambda name: list(limits).index(name) if name in limits else 99):
                ratio, current, size, limit, place = worst[layer]
                print(f"em:   {layer:10s} {judged[layer]:7d} {current:9.4f} {size:>11s} {limit:9.4f} {100 * ratio:7.2f}% "
                      f"{over[layer]:5d}  {place}")
                faults += over[layer]
            for layer, (count, current, place) in sorted(unjudged.items()):
                print(f"em:   {layer:10s} {count:7d} segments outside the special wires, in pin shapes, not judged, "
                      f"largest {current:.4f} mA at {place}")
            if args.via_table:
                path = args.via_table.format(net=rail)
                with open(path, "w") as table:
                    table.write("via\tname\tcut_layer\txmin_um\tymin_um\txmax_um\tymax_um\tcuts\tcurrent_ma\tworst_ratio\n")
                    for via, (cut, name, box, count, current, ratio) in sorted(vias.items()):
                        table.write(f"{via}\t{name}\t{cut}\t{box[0]:.3f}\t{box[1]:.3f}\t{box[2]:.3f}\t{box[3]:.3f}\t"
                                    f"{count}\t{current:.5f}\t{ratio:.4f}\n")
                print(f"em:   each via of the layout in {path}")
        for problem in problems:
            print(f"em: FAIL, {problem}")
        if faults:
            print(f"em: FAIL, {faults} segments and vias are over their DC limit")
        if faults or problems:
            return 1
        print("em: passed, every segment and via of the special wiring is within its DC limit")
        return 0
    except CheckError as error:
        print(f"em: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
