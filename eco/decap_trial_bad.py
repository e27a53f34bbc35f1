# Bad input of the decap trial: one decap_4 from the trial's GDS with a Metal1 shape 0.02 um beyond its
# right edge, beside the upper supply finger, which the kit's M1.b must flag. klayout -zz -r, GDS and OUT set.
import os

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["GDS"])
decap = layout.cell("sg13g2_decap_4")
cell = layout.create_cell("decap_trial_bad")
cell.insert(db.CellInstArray(decap.cell_index(), db.Trans()))
cell.shapes(layout.layer(8, 0)).insert(db.Box(1940, 2600, 2300, 3200))
saved = db.SaveLayoutOptions()
saved.select_cell(cell.cell_index())
layout.write(os.environ["OUT"], saved)
print("decap_trial_bad: Metal1 shape 0.02 um right of sg13g2_decap_4, beside its upper supply finger")
