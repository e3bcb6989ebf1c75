# The ECO layout with one standard cell moved by one site (0.48 um) to the
# east, as a placement change would leave it.
import sys

import pya

source, target = sys.argv[1], sys.argv[2]
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

for instance in top.each_inst():
    if instance.cell.name == "sg13g2_nand2_1":
        break
else:
    sys.exit(f"{source} places no sg13g2_nand2_1")
before = instance.trans
instance.transform(pya.Trans(pya.Vector(int(round(0.48 / layout.dbu)), 0)))
print(f"moved one sg13g2_nand2_1 from {before} to {instance.trans}")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
layout.write(target, options)
