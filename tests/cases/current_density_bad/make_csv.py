#!/usr/bin/env python3
# Current files in the OpenROAD EM format for the current density check,
# built on the real VDD grid of a database: a clean one, one with a
# TopMetal2 strap at 90% of its limit, one with an unknown header and one
# with a segment off the grid. Only the clean one may pass.
import argparse
import os
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "checks"))
import current_density as density


def strap(wires, layer, horizontal, width):
    for box, kind in wires["VDD"][layer]:
        x0, y0, x1, y1 = box
        if kind != "grid":
            continue
        if horizontal and y1 - y0 == width and x1 - x0 > 100000:
            return box
        if not horizontal and x1 - x0 == width and y1 - y0 > 100000:
            return box
    sys.exit(f"no {layer} strap {width} dbu wide on VDD")


def row(layer0, point0, layer1, point1, amperes):
    return (f"{layer0},{point0[0] / 1000:.4f},{point0[1] / 1000:.4f},"
            f"{layer1},{point1[0] / 1000:.4f},{point1[1] / 1000:.4f},{amperes:.3e}")


parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
args = parser.parse_args()

limits, cut_between = density.read_limits(args.lef)
with tempfile.TemporaryDirectory() as workdir:
    units, wires, vias = density.dump_shapes(args.db, ["VDD"], workdir)
if units != 1000:
    sys.exit("the database is not in nanometres")

# a 5 um strap on each top metal, a Metal1 rail and a TopVia2 array
top2 = strap(wires, "TopMetal2", True, 5000)
top1 = strap(wires, "TopMetal1", False, 5000)
rail = strap(wires, "Metal1", True, 440)
via = next(item for item in vias["VDD"] if item[:2] == ("TopMetal1", "TopMetal2") and len(item[2]) > 1)
via_centre = ((min(cut[0] for cut in via[2]) + max(cut[2] for cut in via[2])) // 2,
              (min(cut[1] for cut in via[2]) + max(cut[3] for cut in via[2])) // 2)

y2 = (top2[1] + top2[3]) // 2
x1 = (top1[0] + top1[2]) // 2
y_rail = (rail[1] + rail[3]) // 2


def lines(top2_share):
    return [
        row("TopMetal2", (top2[0] + 10000, y2), "TopMetal2", (top2[0] + 20000, y2),
            top2_share * limits["TopMetal2"] * 5.0 / 1000),
        row("TopMetal1", (x1, top1[1] + 10000), "TopMetal1", (x1, top1[1] + 20000),
            0.5 * limits["TopMetal1"] * 5.0 / 1000),
        row("Metal1", (rail[0] + 1000, y_rail), "Metal1", (rail[0] + 3000, y_rail),
            0.1 * limits["Metal1"] * 0.44 / 1000),
        row("TopMetal1", via_centre, "TopMetal2", via_centre,
            0.2 * limits[cut_between[("TopMetal1", "TopMetal2")]] * len(via[2]) / 1000),
    ]


cases = {
    "clean": [density.HEADER] + lines(0.6),
    "over": [density.HEADER] + lines(0.9),
    "header": ["Node0,Node1,Current"] + lines(0.6),
    "off_grid": [density.HEADER] + lines(0.6) + [
        row("TopMetal2", (top2[0] + 10000, y2 + 50000), "TopMetal2", (top2[0] + 20000, y2 + 50000), 1e-3)],
}
for name, content in cases.items():
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "VDD.current.csv"), "w") as table:
        table.write("\n".join(content) + "\n")
    print(f"{folder}/VDD.current.csv")
