# Copy of the final GDS for hand-off, refused if any shape lies on a layer above M7.
# klayout -zz -r flow/view_gds.py -rd source=FINAL.gds -rd target=OUT.gds
import shutil
import sys

import pya

# M8, M9 and their vias in the kit's layer map
ABOVE_M7 = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
found = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in ABOVE_M7:
        continue
    shapes = sum(1 for _ in top.begin_shapes_rec(index))
    if shapes:
        found[f"{ABOVE_M7[info.layer]} ({info.layer}/{info.datatype})"] = shapes

if found:
    print(f"gds view: {source} has shapes above M7: {found}")
    sys.exit(1)
shutil.copyfile(source, target)
print(f"gds view: {top.name}, {len(layout.layer_indexes())} layers, none above M7, copied to {target}")
