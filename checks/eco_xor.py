import argparse
import collections
import os
import re
import sys
import time

import pya

parser = argparse.ArgumentParser(description="XOR of the ECO layout against the base layout")
parser.add_argument("--base", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--layer-map", default=os.path.join(
    os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
arguments = parser.parse_args()
started = time.time()


def fail(message):
    print(f"eco xor: FAIL {message}", flush=True)
    sys.exit(1)


# layer names from the kit's layer properties
names = {}
if not os.path.isfile(arguments.layer_map):
    fail(f"no layer map {arguments.layer_map}")
with open(arguments.layer_map) as source:
    text = source.read()
for name, number, datatype in re.findall(
        r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)(?:@\d+)?</source>", text):
    names[(int(number), int(datatype))] = name
if not names:
    fail(f"no layer read from {arguments.layer_map}")

# A difference may lie only on the wiring layers, their vias and their fill.
wiring = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
allowed = {f"{layer}.{purpose}" for layer in wiring for purpose in ("drawing", "filler")}
missing = sorted(name for name in allowed if name not in names.values()
                 and not (name.startswith(("Via", "TopVia")) and name.endswith(".filler")))
if missing:
    fail(f"the layer map has no {', '.join(missing)}")


def read(path):
    if not os.path.isfile(path):
        fail(f"no layout {path}")
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


base, base_top = read(arguments.base)
eco, eco_top = read(arguments.eco)
if base_top.name != eco_top.name:
    fail(f"top cells differ: {base_top.name} and {eco_top.name}")
if base.dbu != eco.dbu:
    fail(f"database units differ: {base.dbu} and {eco.dbu}")
print(f"read both layouts in {time.time() - started:.0f} s", flush=True)

layers = sorted({(info.layer, info.datatype) for layout in (base, eco)
                 for info in (layout.get_info(index) for index in layout.layer_indexes())})


def layer_index(layout, key):
    return layout.find_layer(*key)


# an instance by its cell's name and its placement, since cell indexes
# differ between the two files
def placement(instance):
    array = instance.cell_inst
    where = str(array.cplx_trans)
    if array.is_regular_array():
        where += f" {array.a} {array.b} {array.na} {array.nb}"
    return instance.cell.name, where


# Cells below the top are matched by name. A cell whose own shapes or
# instances differ marks its layers.
differing_cells = {}
for cell in base.each_cell():
    if cell.cell_index() == base_top.cell_index():
        continue
    other = eco.cell_by_name(cell.name)
    if other is None:
        continue
    other = eco.cell(other)
    changed = set()
    for key in layers:
        a = layer_index(base, key)
        b = layer_index(eco, key)
        region_a = pya.Region(cell.shapes(a)) if a is not None else pya.Region()
        region_b = pya.Region(other.shapes(b)) if b is not None else pya.Region()
        if not (region_a ^ region_b).is_empty():
            changed.add(key)
    children_a = collections.Counter(placement(instance) for instance in cell.each_inst())
    children_b = collections.Counter(placement(instance) for instance in other.each_inst())
    if children_a != children_b:
        changed.add("instances")
    if changed:
        differing_cells[cell.name] = changed


# Top instances are matched by cell and placement. Those found in one
# layout only are flattened into the XOR below, with the top's own shapes.
def instance_keys(top):
    keys = collections.Counter()
    for instance in top.each_inst():
        keys[placement(instance)] += 1
    return keys


keys_base = instance_keys(base_top)
keys_eco = instance_keys(eco_top)
only_base = keys_base - keys_eco
only_eco = keys_eco - keys_base


def differing_instances(top, only):
    found = []
    left = collections.Counter(only)
    for instance in top.each_inst():
        key = placement(instance)
        if left[key] > 0:
            left[key] -= 1
            found.append(instance)
    return found


instances_base = differing_instances(base_top, only_base)
instances_eco = differing_instances(eco_top, only_eco)
moved_cells = sorted({instance.cell.name for instance in instances_base + instances_eco
                      if not instance.cell.name.startswith("VIA_")})
via_changes = sum(1 for instance in instances_base + instances_eco if instance.cell.name.startswith("VIA_"))
print(f"top instances: {sum(keys_base.values())} base, {sum(keys_eco.values())} ECO; "
      f"{sum(only_base.values())} only in the base, {sum(only_eco.values())} only in the ECO "
      f"({via_changes} of them vias)", flush=True)


def shapes_of(layout, top, instances, key):
    index = layer_index(layout, key)
    region = pya.Region()
    if index is None:
        return region
    region.insert(top.shapes(index))
    for instance in instances:
        cell_region = pya.Region(instance.cell.begin_shapes_rec(index))
        if cell_region.is_empty():
            continue
        for transformation in instance.cell_inst.each_cplx_trans():
            region += cell_region.transformed(transformation)
    return region


# per-layer XOR
rows = []
bad = []
for key in layers:
    region_base = shapes_of(base, base_top, instances_base, key)
    region_eco = shapes_of(eco, eco_top, instances_eco, key)
    difference = region_base ^ region_eco
    cells = sorted(name for name, changed in differing_cells.items() if key in changed)
    if difference.is_empty() and not cells:
        continue
    name = names.get(key, "unnamed")
    area = difference.area() * base.dbu * base.dbu
    rows.append((key, name, difference.count(), area, cells))
    if name not in allowed:
        bad.append(f"{name} {key[0]}/{key[1]}")
for name, changed in sorted(differing_cells.items()):
    if "instances" in changed:
        bad.append(f"cell {name} has other instances")

print(f"{'layer':20s} {'gds':>8s} {'polygons':>9s} {'area um2':>12s}")
for key, name, count, area, cells in rows:
    note = f"  cells changed: {' '.join(cells[:5])}" if cells else ""
    print(f"{name:20s} {key[0]:>4d}/{key[1]:<3d} {count:9d} {area:12.3f}{note}")
if moved_cells:
    print(f"cells placed differently: {' '.join(moved_cells[:20])}")
print(f"{len(rows)} layers differ, {time.time() - started:.0f} s")

if bad:
    fail(f"differences off the wiring layers: {', '.join(bad)}")
if not rows:
    fail("the layouts are equal, so the ECO is not in the ECO layout")
print("eco xor: PASS every difference lies on Metal1 to Metal5, TopMetal1, TopMetal2, their vias and fill")
