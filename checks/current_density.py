#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import subprocess
import sys
import tempfile

HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
          "Node1 Layer,Node1 X location,Node1 Y location,Current")
NAME = "current density"
SHARE = 0.70
GRID_BIN = 50.0

DUMP = r"""
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set out [open $::env(DENSITY_SHAPES) w]
puts $out "units\t[$block getDbUnitsPerMicron]"
foreach name $::env(DENSITY_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "grid\t$name\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      set cuts {}
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        set x0 [expr {$x + [$part xMin]}]
        set y0 [expr {$y + [$part yMin]}]
        set x1 [expr {$x + [$part xMax]}]
        set y1 [expr {$y + [$part yMax]}]
        if {[$layer getType] eq "CUT"} {
          lappend cuts "$x0 $y0 $x1 $y1"
        } else {
          puts $out "grid\t$name\t[$layer getName]\t$x0\t$y0\t$x1\t$y1"
        }
      }
      puts $out "via\t$name\t[[$via getBottomLayer] getName]\t[[$via getTopLayer] getName]\t$x\t$y\t[join $cuts ,]"
    }
  }

  # pins of cells, pads and memories, which the analysis also meshes
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      puts $out "pin\t$name\t[$layer getName]\t[$rect xMin]\t[$rect yMin]\t[$rect xMax]\t[$rect yMax]"
    }
  }
}
close $out
"""


class CheckError(Exception):
    pass


# DC limits of routing and cut layers, in LEF order, and the cut layer
# between each pair of routing layers
def read_limits(lef_path):
    layers = []
    current = None
    with open(lef_path) as lef:
        for raw in lef:
            line = raw.split("#", 1)[0].strip()
            match = re.match(r"LAYER\s+(\S+)\s*$", line)
            if match and current is None:
                current = {"name": match.group(1), "type": None, "limit": None}
                continue
            if current is None:
                continue
            if re.match(r"END\s+" + re.escape(current["name"]) + r"\s*$", line):
                layers.append(current)
                current = None
                continue
            match = re.match(r"TYPE\s+(\S+)\s*;", line)
            if match:
                current["type"] = match.group(1)
            if line.startswith("DCCURRENTDENSITY"):
                match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;$", line)
                if not match:
                    raise CheckError(f"{lef_path}: unread limit of {current['name']}: {line}")
                current["limit"] = float(match.group(1))
    limits = {}
    cut_between = {}
    below = None
    pending_cut = None
    for layer in layers:
        if layer["type"] == "ROUTING":
            if below is not None and pending_cut is not None:
                cut_between[(below, layer["name"])] = pending_cut
            below = layer["name"]
            pending_cut = None
        elif layer["type"] == "CUT":
            pending_cut = layer["name"]
        if layer["type"] in ("ROUTING", "CUT") and layer["limit"] is not None:
            limits[layer["name"]] = layer["limit"]
    if not limits:
        raise CheckError(f"{lef_path}: no DCCURRENTDENSITY found")
    return limits, cut_between


def dump_shapes(db_path, nets, workdir):
    shapes_path = os.path.join(workdir, "shapes.tsv")
    script_path = os.path.join(workdir, "dump.tcl")
    with open(script_path, "w") as script:
        script.write(DUMP)
    env = dict(os.environ, DENSITY_DB=db_path, DENSITY_SHAPES=shapes_path, DENSITY_NETS=" ".join(nets))
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script_path],
                                env=env, capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        raise CheckError("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError("openroad took over 30 minutes to list the grid shapes")
    if result.returncode != 0 or not os.path.exists(shapes_path):
        raise CheckError("openroad could not list the grid shapes:\n" + result.stdout[-2000:] + result.stderr[-2000:])

    units = None
    wires = collections.defaultdict(lambda: collections.defaultdict(list))
    vias = collections.defaultdict(list)
    with open(shapes_path) as shapes:
        for line in shapes:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "units":
                units = float(fields[1])
            elif fields[0] in ("grid", "pin"):
                net, layer = fields[1], fields[2]
                box = tuple(int(value) for value in fields[3:7])
                wires[net][layer].append((box, fields[0]))
            elif fields[0] == "via":
                net, bottom, top = fields[1], fields[2], fields[3]
                cuts = [tuple(int(value) for value in cut.split()) for cut in fields[6].split(",") if cut]
                if not cuts:
                    raise CheckError(f"via without cuts in the shape list: {line.strip()}")
                vias[net].append((bottom, top, cuts))
            else:
                raise CheckError(f"unread line in the shape list: {line.strip()}")
    if units is None:
        raise CheckError("the shape list has no units line")
    return units, wires, vias


class BoxIndex:
    def __init__(self, items, units):
        self.step = int(GRID_BIN * units)
        self.bins = collections.defaultdict(list)
        for item in items:
            x0, y0, x1, y1 = item[0]
            for bx in range(x0 // self.step, x1 // self.step + 1):
                for by in range(y0 // self.step, y1 // self.step + 1):
                    self.bins[(bx, by)].append(item)

    def near(self, x, y, reach=0):
        found = {}
        for bx in range((x - reach) // self.step, (x + reach) // self.step + 1):
            for by in range((y - reach) // self.step, (y + reach) // self.step + 1):
                for item in self.bins.get((bx, by), []):
                    x0, y0, x1, y1 = item[0]
                    if x0 - reach <= x <= x1 + reach and y0 - reach <= y <= y1 + reach:
                        found[id(item)] = item
        return list(found.values())


def gap(box, point):
    return math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))


# Vias of one layer pair whose cuts lie within 2.5 um of each other form one
# array. The analysis merges nodes closer than its node pitch, so a row can
# stand for several cuts or several single-cut vias; its current is booked
# to the array and spread evenly over the array's cuts.
def via_arrays(vias, units):
    arrays = []
    reach = round(2.5 * units)
    by_pair = collections.defaultdict(list)
    for bottom, top, cuts in vias:
        by_pair[(bottom, top)].append(cuts)
    for pair, members in by_pair.items():
        boxes = [(min(c[0] for c in cuts), min(c[1] for c in cuts),
                  max(c[2] for c in cuts), max(c[3] for c in cuts)) for cuts in members]
        parent = list(range(len(members)))

        def root(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        index = BoxIndex([(box, number) for number, box in enumerate(boxes)], units)
        for number, box in enumerate(boxes):
            centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            half = max(box[2] - box[0], box[3] - box[1]) // 2 + reach
            for other_box, other in index.near(*centre, half):
                if max(other_box[0] - box[2], box[0] - other_box[2], other_box[1] - box[3], box[1] - other_box[3]) <= reach:
                    parent[root(number)] = root(other)
        groups = collections.defaultdict(list)
        for number in range(len(members)):
            groups[root(number)].append(number)
        for numbers in groups.values():
            box = (min(boxes[n][0] for n in numbers), min(boxes[n][1] for n in numbers),
                   max(boxes[n][2] for n in numbers), max(boxes[n][3] for n in numbers))
            arrays.append({"pair": pair, "box": box, "cuts": sum(len(members[n]) for n in numbers), "current": 0.0})
    return arrays


# widest single shape across the segment at a point, and whether it is grid
def cross_section(index, point, horizontal):
    best = {}
    for box, kind in index.near(*point):
        width = box[3] - box[1] if horizontal else box[2] - box[0]
        best[kind] = max(best.get(kind, 0), width)
    return best


# worst ratio to the limit on each layer, {layer: (ratio, density, place)}
def check_file(path, net, limits, cut_between, units, wires, vias):
    indexes = {layer: BoxIndex(items, units) for layer, items in wires[net].items()}
    arrays = via_arrays(vias[net], units)
    array_index = collections.defaultdict(list)
    for array in arrays:
        array_index[array["pair"]].append((array["box"], array))
    array_index = {pair: BoxIndex(items, units) for pair, items in array_index.items()}
    node_pitch = round(10.0 * units)

    worst = {}
    counts = collections.Counter()
    unmatched = []
    rows = 0
    with open(path) as table:
        header = table.readline().strip()
        if header != HEADER:
            raise CheckError(f"{path}: unknown header '{header}', expected '{HEADER}'")
        for number, line in enumerate(table, start=2):
            fields = line.strip().split(",")
            if fields == [""]:
                continue
            if len(fields) != 7:
                raise CheckError(f"{path}:{number}: unread line '{line.strip()}'")
            try:
                point0 = (round(float(fields[1]) * units), round(float(fields[2]) * units))
                point1 = (round(float(fields[4]) * units), round(float(fields[5]) * units))
                current = abs(float(fields[6]))
            except ValueError:
                raise CheckError(f"{path}:{number}: unread line '{line.strip()}'")
            if not math.isfinite(current):
                raise CheckError(f"{path}:{number}: current is not a number")
            rows += 1
            layer0, layer1 = fields[0], fields[3]

            # vias: the nearest array of the layer pair within a node pitch
            if layer0 != layer1:
                pair = (layer0, layer1) if (layer0, layer1) in cut_between else (layer1, layer0)
                best = None
                if pair in array_index:
                    for point in (point0, point1):
                        for box, array in array_index[pair].near(*point, node_pitch):
                            distance = gap(box, point)
                            if distance <= node_pitch and (best is None or distance < best[0]):
                                best = (distance, array)
                if best is not None:
                    best[1]["current"] += current
                elif all(indexes.get(layer) and indexes[layer].near(*point)
                         for layer, point in ((layer0, point0), (layer1, point1))):
                    counts["pins"] += 1
                else:
                    unmatched.append(number)
                continue

            # wires: across the segment at its middle, else at an end
            index = indexes.get(layer0)
            if index is None or layer0 not in limits:
                unmatched.append(number)
                continue
            middle = ((point0[0] + point1[0]) // 2, (point0[1] + point1[1]) // 2)
            dx, dy = abs(point1[0] - point0[0]), abs(point1[1] - point0[1])
            widths = None
            for point in (middle, point0, point1):
                if dx == 0 or dy == 0:
                    found = cross_section(index, point, dx >= dy)
                else:
                    along_x = cross_section(index, point, True)
                    along_y = cross_section(index, point, False)
                    found = {kind: min(along_x.get(kind, 0), along_y.get(kind, 0))
                             for kind in set(along_x) | set(along_y)}
                if found:
                    widths = found
                    break
            if widths is None:
                unmatched.append(number)
                continue
            if "grid" not in widths:
                counts["pins"] += 1
                continue
            width = max(widths.values())
            if width <= 0:
                unmatched.append(number)
                continue
            ratio = current * 1000.0 / (width / units) / limits[layer0]
            counts[layer0] += 1
            if layer0 not in worst or ratio > worst[layer0][0]:
                worst[layer0] = (ratio, f"{current * 1000.0 / (width / units):.4g} mA/um",
                                 f"{middle[0] / units:.2f} {middle[1] / units:.2f}")
    if rows == 0:
        raise CheckError(f"{path}: no segments")

    for array in arrays:
        if array["current"] == 0.0:
            continue
        layer = cut_between.get(array["pair"])
        if layer not in limits:
            raise CheckError(f"no DC limit for the cut layer between {array['pair'][0]} and {array['pair'][1]}")
        density = array["current"] * 1000.0 / array["cuts"]
        ratio = density / limits[layer]
        counts[layer] += 1
        if layer not in worst or ratio > worst[layer][0]:
            box = array["box"]
            worst[layer] = (ratio, f"{density:.4g} mA/cut over {array['cuts']} cuts",
                            f"{(box[0] + box[2]) / 2 / units:.2f} {(box[1] + box[3]) / 2 / units:.2f}")
    return worst, counts, unmatched, rows


def main():
    parser = argparse.ArgumentParser(description="Grid current density against 70% of the DC limits")
    parser.add_argument("csv", nargs="+", help="ir/NET.current.csv from the sign-off IR check")
    parser.add_argument("--db", default=os.path.join(os.environ.get("BUILD_DIR", "build/guillemot"), "6_final.odb"))
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    args = parser.parse_args()

    failures = 0
    try:
        for path in args.csv + [args.db, args.lef]:
            if not os.path.isfile(path):
                raise CheckError(f"{path} does not exist")
        nets = []
        for path in args.csv:
            match = re.match(r"(.+)\.current\.csv$", os.path.basename(path))
            if not match:
                raise CheckError(f"{path}: the file name gives no net (NET.current.csv)")
            nets.append(match.group(1))
        limits, cut_between = read_limits(args.lef)
        with tempfile.TemporaryDirectory() as workdir:
            units, wires, vias = dump_shapes(args.db, sorted(set(nets)), workdir)
        for path, net in zip(args.csv, nets):
            if not any(kind == "grid" for items in wires[net].values() for _, kind in items):
                raise CheckError(f"net {net} has no grid shapes in {args.db}")
            worst, counts, unmatched, total = check_file(path, net, limits, cut_between, units, wires, vias)
            print(f"{net}: {total} segments from {path}, {counts['pins']} of them inside cell, pad or "
                  f"memory pins and not judged")
            if not worst:
                failures += 1
                print(f"FAIL  {net}: no segment lies on the grid")
            if unmatched:
                failures += 1
                print(f"FAIL  {net}: {len(unmatched)} segments match no wire or via of the net "
                      f"(lines {', '.join(str(number) for number in unmatched[:5])})")
            for layer in sorted(worst, key=lambda name: list(limits).index(name)):
                ratio, density, place = worst[layer]
                verdict = "PASS" if ratio <= SHARE else "FAIL"
                if ratio > SHARE:
                    failures += 1
                print(f"{verdict}  {net} {layer}: worst {100 * ratio:.1f}% of the DC limit "
                      f"({density} against {limits[layer]:g}, at {place}, {counts[layer]} judged)")
    except CheckError as error:
        print(f"FAIL  {error}")
        print(f"{NAME}: FAIL the current density could not be checked")
        return 1

    if failures:
        print(f"{NAME}: FAIL {failures} items over {100 * SHARE:.0f}% of the DC limits or unread")
        return 1
    print(f"{NAME}: PASS grid current density within {100 * SHARE:.0f}% of the DC limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
