import sys

import klayout.db as db

# One header-slice macro of the top cell is deleted
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
victim = next(instance for instance in top.each_inst() if layout.cell(instance.cell_index).name == "fakeram7_64x28")
print(f"drop_macro: deleted the fakeram7_64x28 at {victim.dcplx_trans}")
victim.delete()
layout.write(target)
