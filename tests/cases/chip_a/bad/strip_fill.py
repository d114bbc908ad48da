#!/usr/bin/env python3
# A copy of a streamed top without its filler and decap cells, whose n-wells
# then break between cells and taps.
import re
import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
fill = {cell.cell_index() for cell in layout.each_cell() if re.match(r"(FILLER|DECAP)\w*_ASAP7_75t_", cell.name)}
removed = [inst for inst in top.each_inst() if inst.cell_index in fill]
if not removed:
    sys.exit(f"strip_fill: {source} has no filler or decap cell in {top_name}")
for inst in removed:
    inst.delete()
layout.write(target)
print(f"strip_fill: {len(removed)} cells removed")
