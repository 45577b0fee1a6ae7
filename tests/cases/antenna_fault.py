# Writes a layout that breaks the antenna rule Ant.b: one sg13g2_inv_1 of the
# kit's library whose input A carries a Metal1 strip of 1,000 x 0.33 um
# (330 um2 on a gate of about 0.25 um2, a ratio near 1,300 against 200), with
# no diode. Run: klayout -b -r tests/cases/antenna_fault.py -rd gds=OUT.gds
import os

import klayout.db as db

library = db.Layout()
library.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
inverter = library.cell("sg13g2_inv_1")

layout = db.Layout()
layout.dbu = library.dbu
top = layout.create_cell("antenna_fault")
cell = layout.create_cell("sg13g2_inv_1")
cell.copy_tree(inverter)
top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))

# the pin A of sg13g2_inv_1 lies at (0.310, 1.520; 0.625, 1.850) um
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.Box(-1_000_000, 1520, 625, 1850))
layout.write(gds)
