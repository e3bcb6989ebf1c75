import collections
import os
import re
import subprocess
import sys
import time

import pya

flow_dir = os.path.dirname(os.path.abspath(__file__))
design = "guillemot"
started = time.time()


def log(message):
    print(f"[gds {time.time() - started:7.1f} s] {message}", flush=True)


def fail(message):
    print(f"FAIL gds: {message}", flush=True)
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if value is None:
        fail(f"-rd {name}=... is missing")
    return value


in_def = os.path.abspath(setting("in_def"))
out_gds = os.path.abspath(setting("out_gds"))
work_dir = os.path.abspath(setting("work_dir"))
os.makedirs(work_dir, exist_ok=True)

# kit views, from the flow's own list
query = """
source flow/kit.tcl
puts "platform_dir $platform_dir"
puts "tech_lef $tech_lef"
puts "lefs [concat [list $cell_lef] $pad_lefs $sram_lefs]"
"""
result = subprocess.run(["tclsh"], input=query, capture_output=True, text=True,
                        cwd=os.path.dirname(flow_dir))
if result.returncode != 0:
    fail(f"flow/kit.tcl: {result.stderr.strip()}")
kit = {}
for line in result.stdout.splitlines():
    key, _, value = line.partition(" ")
    kit[key] = value.split()
platform_dir = kit["platform_dir"][0]
lef_files = kit["tech_lef"] + kit["lefs"]

# Every cell's layout lies beside its LEF, in the library's gds folder.
gds_files = []
for lef in kit["lefs"]:
    gds = re.sub(r"/lef/([^/]+)\.lef$", r"/gds/\1.gds", lef)
    if not os.path.isfile(gds):
        fail(f"no layout for {lef} (looked for {gds})")
    gds_files.append(gds)
for path in [in_def] + lef_files:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# run-time technology
# The platform's .lyt lists no LEF. This copy names every LEF by its absolute
# path, because a LEF that KLayout can't find costs only a warning, and the
# DEF then loses every via that the LEF defines (TopVia2EWNS of the grid).
with open(os.path.join(platform_dir, "sg13g2.lyt")) as template:
    technology_text = template.read()
lef_entries = "".join(f"<lef-files>{path}</lef-files>" for path in lef_files)
technology_text = re.sub(r"<lef-files>.*?</lef-files>", lef_entries, technology_text)
technology_text = re.sub(r"<map-file>.*?</map-file>",
                         f"<map-file>{platform_dir}/sg13g2.map</map-file>", technology_text)
technology_file = os.path.join(work_dir, "sg13g2.lyt")
with open(technology_file, "w") as target:
    target.write(technology_text)


# DEF die, blockages and via use
# In the routing of a net, a via is the name that follows a point.
def read_def_facts(path):
    die = None
    blockages = collections.defaultdict(list)
    via_use = collections.Counter()
    section = None
    rect = re.compile(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    not_via = {"(", ")", "NEW", "+", ";", "MASK", "RECT", "VIRTUAL", "DO", "BY", "STEP"}
    previous = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    fail(f"the die is not a rectangle: {line.strip()}")
                die = pya.Box(*points)
            elif line.startswith(("BLOCKAGES", "SPECIALNETS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "BLOCKAGES":
                kind = re.match(r"\s*- (LAYER (\S+)|PLACEMENT)", line)
                box = rect.search(line)
                if not (kind and box):
                    fail(f"unread blockage: {line.strip()}")
                key = kind.group(2) or "PLACEMENT"
                blockages[key].append(pya.Box(*[int(value) for value in box.groups()]))
            elif section in ("SPECIALNETS", "NETS"):
                tokens = line.split()
                for index, token in enumerate(tokens):
                    if previous == ")" and token not in not_via:
                        count = 1
                        if tokens[index + 1:index + 2] == ["DO"]:
                            count = int(tokens[index + 2]) * int(tokens[index + 4])
                        via_use[token] += count
                    previous = token
    return die, blockages, via_use


# stream
log(f"reading {in_def}")
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
merged = pya.Layout()
merged.read(in_def, options)
if not merged.has_cell(design):
    fail(f"the DEF has no cell {design}")
dbu = merged.dbu

die, blockages, via_use = read_def_facts(in_def)
if die is None:
    fail("the DEF has no DIEAREA")
log(f"die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, "
    f"{sum(via_use.values())} vias of {len(via_use)} kinds in the DEF")

# vias: every via of the DEF must come through as a non-empty cell
cut_layers = [(19, 0), (29, 0), (49, 0), (66, 0), (125, 0), (133, 0)]
cut_indexes = [merged.find_layer(layer, datatype) for layer, datatype in cut_layers]
cut_indexes = [index for index in cut_indexes if index is not None]
via_found = collections.Counter()
via_cuts = collections.Counter()
for instance in merged.cell(design).each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        via = re.sub(r"\$\d+$", "", name[4:])
        via_found[via] += instance.size()
        via_cuts[via] += instance.size() * sum(
            instance.cell.shapes(index).size() for index in cut_indexes)
missing = []
for via, count in sorted(via_use.items()):
    if via_found[via] != count or via_cuts[via] == 0:
        missing.append(f"{via} ({count} in the DEF, {via_found[via]} placed, "
                       f"{via_cuts[via]} cut shapes)")
if not via_use:
    missing.append("the DEF routes no via")
if sum(via_found.values()) != sum(via_use.values()):
    missing.append(f"{sum(via_found.values())} vias placed against {sum(via_use.values())} in the DEF")
if missing:
    fail("vias lost in the stream: " + "; ".join(missing))
log(f"vias: {sum(via_found.values())} placed, {sum(via_cuts.values())} cut shapes")

for cell in merged.each_cell():
    if cell.name != design and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    log(f"merging {gds}")
    merged.read(gds)

layout = pya.Layout()
layout.dbu = dbu
top = layout.create_cell(design)
top.copy_tree(merged.cell(design))
merged = None

# The SRAMs' empty bit-cell frames are empty in the kit's own layout too.
allowed_empty = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
    r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not allowed_empty.match(cell.name)]
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
orphans = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0]
if orphans:
    fail(f"orphan cells: {' '.join(orphans)}")
log(f"streamed {top.child_instances()} instances")


def layer(number, datatype):
    return layout.layer(number, datatype)


def region_of(number, datatype, cells=None):
    iterator = top.begin_shapes_rec(layer(number, datatype))
    if cells is not None:
        iterator.unselect_cells(list(cells))
    return pya.Region(iterator)


def um(value):
    return int(round(value / dbu))


# library cells by kind
sram_cells = {cell.cell_index() for cell in layout.each_cell()
              if cell.name.startswith("RM_IHPSG13_")}
io_cells = {cell.cell_index() for cell in layout.each_cell()
            if re.match(r"sg13g2_(IOPad|Filler\d|Corner)", cell.name)}
bond_pad_cells = {cell.cell_index() for cell in layout.each_cell()
                  if cell.name.startswith("bondpad_")}
instance_boxes = {"sram": pya.Region(), "io": pya.Region(), "bond_pad": pya.Region(),
                  "all": pya.Region()}
for instance in top.each_inst():
    index = instance.cell_index
    if layout.cell(index).name.startswith("VIA_"):
        continue
    box = instance.bbox()
    instance_boxes["all"].insert(box)
    if index in sram_cells:
        instance_boxes["sram"].insert(box)
    elif index in io_cells:
        instance_boxes["io"].insert(box)
    elif index in bond_pad_cells:
        instance_boxes["bond_pad"].insert(box)
for key in instance_boxes:
    instance_boxes[key].merge()

# seal ring
# The kit's cell takes the die as its EdgeSeal boundary, which must enclose
# every shape. It is flattened into the top cell, because the decks hold the
# GDS to the database and admit extra shapes only there.
log("seal ring")
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("no SG13_dev library: run klayout with -n sg13g2 and KLAYOUT_PATH at the kit's klayout folder")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
seal_variant = layout.add_pcell_variant(library, declaration.id(), {
    "w": f"{die.height() * dbu - 2 * edge_box}u",
    "l": f"{die.width() * dbu - 2 * edge_box}u",
})
seal_cell = layout.cell(layout.convert_cell_to_static(seal_variant))
layout.delete_cell(seal_variant)
seal_instance = top.insert(pya.CellInstArray(seal_cell.cell_index(), pya.Trans(die.p1)))

# The cell's two text labels (size and kit version) are dropped: Magic reads
# 63/0 as label text, and they would stand in the top cell as unconnected labels.
seal_cell.shapes(layer(63, 0)).clear()
seal_instance.flatten()
layout.delete_cell(seal_cell.cell_index())

edge_seal = region_of(39, 0).merged()
seal_holes = pya.Region([pya.Polygon(list(polygon.each_point_hole(0)))
                         for polygon in edge_seal.each() if polygon.holes() > 0])
if edge_seal.is_empty() or seal_holes.count() != 1:
    fail("the seal ring has no single inner edge")
if not top.bbox().inside(die):
    fail(f"shapes outside the die: layout {top.bbox()}, die {die}")
near_seal = instance_boxes["all"] & edge_seal.sized(um(4.9))
if not near_seal.is_empty():
    fail(f"cells within 4.9 um of the seal ring at {near_seal.bbox()}")
pad_openings = region_of(9, 0) & region_of(41, 0)
if pad_openings.is_empty():
    fail("no pad openings (Passiv over dfpad) found")
pad_to_seal = pad_openings.separation_check(edge_seal, um(25.0))
if not pad_to_seal.is_empty():
    fail(f"pad opening within 25 um of the seal ring at {pad_to_seal.bbox()}")
log(f"seal ring from {(edge_seal.bbox().left - die.left) * dbu:.1f} um to the inner edge at "
    f"{(seal_holes.bbox().left - die.left) * dbu:.1f} um from the die edge; pad openings from "
    f"{(pad_openings.bbox().left - die.left) * dbu:.1f} um")


# fill
def place_fill(region, stages, origin):
    """fill the region into the top cell in stages of (footprint, shapes)"""
    for footprint, shapes in stages:
        cell = layout.create_cell("fill")
        for (number, datatype), box in shapes:
            cell.shapes(layer(number, datatype)).insert(box)

        # Only the parts of the region that can hold a footprint are offered,
        # which keeps the search for each polygon's grid off the slivers.
        half = min(footprint.width(), footprint.height()) // 2 - 1
        offered = region.sized(-half).sized(half) & region
        remaining = pya.Region()
        untouched = pya.Region()
        scratch = layout.create_cell("fill_area")
        scratch.fill_region(offered, cell.cell_index(), footprint,
                            pya.Vector(footprint.width(), 0), pya.Vector(0, footprint.height()),
                            origin, remaining, pya.Vector(), untouched, pya.Box())
        region -= offered - remaining - untouched

        scratch.flatten(False)
        for (number, datatype), _ in shapes:
            top.shapes(layer(number, datatype)).insert(scratch.shapes(layer(number, datatype)))
        layout.delete_cell(scratch.cell_index())
        layout.delete_cell(cell.cell_index())


def centred(footprint_width, footprint_height, width, height):
    return pya.Box(um((footprint_width - width) / 2), um((footprint_height - height) / 2),
                   um((footprint_width + width) / 2), um((footprint_height + height) / 2))


def blocked(key):
    region = pya.Region()
    for box in blockages.get(key, []):
        region.insert(box)
    return region


# metal
# Each layer's own metal keeps its spacing to the fill. The bond pads, the
# SRAMs' own routing layers (Metal1 to Metal4, about 40% full) and the I/O
# cells get no fill, so their inner shapes are not read. The I/O cells'
# Metal2 is the exception: it covers about a tenth of the ring, which is a
# fifth of the die, and without fill there the layer ends near 34%. Fill
# stays out of a DEF routing blockage, which holds the lower-left corner free.
# Routed logic leaves Metal2 to Metal5 below 25% in 800 um windows unless
# the gaps between wires are filled too. Fill therefore runs along each
# layer's routing direction, close to the kit's 0.42 um spacings, and what
# each size leaves goes to the next smaller one. Metal1, whose gaps lie
# between cells, gets no middle sizes: they took half its time and added
# half a point.
sram_layers = ("Metal1", "Metal2", "Metal3", "Metal4")
io_layers = ("Metal2",)
line_sizes = [(5.0, 2.0), (5.0, 1.0), (2.0, 1.0), (1.0, 1.0)]


def fill_metal(name, number, direction, space, gap, sizes):
    margin = space - gap / 2
    skipped = set(bond_pad_cells)
    keep_out = instance_boxes["bond_pad"].sized(um(margin))
    if name in sram_layers:
        skipped |= sram_cells
        keep_out += instance_boxes["sram"].sized(um(margin))
    if name not in io_layers:
        skipped |= io_cells
        keep_out += instance_boxes["io"].sized(um(margin))
    drawn = region_of(number, 0, skipped) + region_of(number, 23, skipped) + region_of(26, 0, skipped)
    keep_out += drawn.sized(um(margin))
    keep_out += blocked(name).sized(um(margin))
    area = seal_holes.sized(-um(margin)) - keep_out
    stages = []
    for along, across in sizes:
        width, height = (along, across) if direction == "horizontal" else (across, along)
        stages.append((pya.Box(0, 0, um(width + gap), um(height + gap)),
                       [((number, 22), centred(width + gap, height + gap, width, height))]))
    place_fill(area, stages, None)


# Activ and GatPoly
# A poly square covers each Activ square by 0.4 um, because the cells alone
# bring GatPoly to 11% of the die and the kit's crossing bar to barely 15%.
# Both stay off every cell, macro and pad (the decks admit no device layer
# over a cell), off the pad openings and out of the placement blockage.
def fill_front_end():
    active_side, poly_side, pitch = 3.4, 4.2, 5.0
    margin = (pitch - poly_side) / 2

    # Every cell is kept out whole, so only the top cell's own shapes (the
    # seal ring) are read.
    front_end = pya.Region()
    for number, datatype in [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0),
                             (31, 0), (32, 0), (1, 23), (5, 23)]:
        front_end.insert(top.shapes(layer(number, datatype)))
    keep_out = (front_end + instance_boxes["all"]).sized(um(1.1 - margin))
    keep_out += pya.Region(top.shapes(layer(46, 21))).sized(um(1.5 - margin))
    keep_out += pad_openings.sized(um(11.2 - margin))
    keep_out += blocked("PLACEMENT").sized(um(1.1 - margin))
    keep_out += edge_seal.sized(um(4.9 - margin))
    area = seal_holes - keep_out
    place_fill(area, [(pya.Box(0, 0, um(pitch), um(pitch)), [
        ((1, 22), centred(pitch, pitch, active_side, active_side)),
        ((5, 22), centred(pitch, pitch, poly_side, poly_side)),
    ])], die.p1)


fill_jobs = [
    # name, fill layers, work
    ("Metal1", [8], lambda: fill_metal("Metal1", 8, "horizontal", 0.5, 0.8, [(5.0, 2.0), (1.0, 1.0)])),
    ("Metal2", [10], lambda: fill_metal("Metal2", 10, "vertical", 0.5, 0.8, line_sizes)),
    ("Metal3", [30], lambda: fill_metal("Metal3", 30, "horizontal", 0.5, 0.8, line_sizes)),
    ("Metal4", [50], lambda: fill_metal("Metal4", 50, "vertical", 0.5, 0.8, line_sizes)),
    ("Metal5", [67], lambda: fill_metal("Metal5", 67, "horizontal", 0.5, 0.8, line_sizes)),
    ("TopMetal1", [126], lambda: fill_metal("TopMetal1", 126, "vertical", 4.9, 3.0, [(10.0, 5.0)])),
    ("TopMetal2", [134], lambda: fill_metal("TopMetal2", 134, "horizontal", 4.9, 3.0, [(10.0, 5.0)])),
    ("Activ", [1, 5], fill_front_end),
]

# Each layer is filled in a process of its own, forked from this one, which
# writes its fill to a file of the build folder for this process to merge.
workers = max(1, int(os.environ.get("THREADS", "4")))
queue = list(fill_jobs)
running = {}
while queue or running:
    while queue and len(running) < workers:
        name, numbers, work = queue.pop(0)
        log(f"fill {name}")
        result_file = os.path.join(work_dir, f"fill_{name}.gds")
        if os.path.exists(result_file):
            os.remove(result_file)
        process = os.fork()
        if process == 0:
            try:
                work()
                result = pya.Layout()
                result.dbu = dbu
                result_top = result.create_cell(design)
                for number in numbers:
                    result_top.shapes(result.layer(number, 22)).insert(top.shapes(layer(number, 22)))
                result.write(result_file)
                os._exit(0)
            except BaseException as error:
                print(f"FAIL gds: fill {name}: {error!r}", flush=True)
                os._exit(1)
        running[process] = name
    process, status = os.wait()
    name = running.pop(process)
    if status != 0:
        fail(f"fill {name} ended with status {status}")

for name, numbers, _ in fill_jobs:
    result_file = os.path.join(work_dir, f"fill_{name}.gds")
    layout.read(result_file)
    os.remove(result_file)
    for number in numbers:
        shapes = top.shapes(layer(number, 22))
        density = pya.Region(shapes).area() / die.area()
        log(f"fill {number:3d}/22 {shapes.size():8d} shapes, {100 * density:5.1f}% of the die")

# write
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
log(f"writing {out_gds}")
layout.write(out_gds, options)
log("done")
