# usage: $PYTHON_EXE tests/cases/wells/drop_taps.py IN.gds OUT.gds
# the case for check-wells: a copy of a layout with every tap cell instance taken out of its top cell
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
taps = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("TAPCELL_ASAP7_75t_")}
removed = 0
for instance in list(top.each_inst()):
    if instance.cell_index in taps:
        instance.delete()
        removed += 1
for index in taps:
    layout.delete_cell(index)
layout.write(sys.argv[2])
print(f"removed {removed} tap cells")
