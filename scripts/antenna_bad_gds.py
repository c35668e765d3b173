"""Writes a GDS with one antenna violation, the bad input on which scripts/antenna_strict.sh is seen
to fail: an inverter of the kit whose input has 400 um of Metal1 and nothing else on its net.

usage: $PYTHON_EXE scripts/antenna_bad_gds.py OUT.gds  (the kit's cell library is read at run time)
"""
import os
import sys

import klayout.db as db

STDCELL_GDS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
METAL1 = (8, 0)

layout = db.Layout()
layout.read(STDCELL_GDS)
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("rudbeckia_eq")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
# the input pin's Metal1 lies around (0.48, 1.68) um; the wire runs west from it, away from the cell
dbu = layout.dbu
wire = db.Box(int(-400.0 / dbu), int(1.60 / dbu), int(0.55 / dbu), int(1.80 / dbu))
top.shapes(layout.layer(*METAL1)).insert(wire)
options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(sys.argv[1], options)
