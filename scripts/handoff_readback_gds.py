# usage: $PYTHON_EXE scripts/handoff_readback_gds.py LAYOUT.gds LEVEL WIDTH HEIGHT
# the layout in klayout: one top cell of the level's name, the abstract's outline, no empty cell but the srams
import sys
import klayout.db as db

if len(sys.argv) != 5:
    print(f"readback: FAIL {' '.join(sys.argv[1:])}: a layout, a level and the abstract's width and height are needed")
    sys.exit(1)
path, level = sys.argv[1], sys.argv[2]
width, height = float(sys.argv[3]), float(sys.argv[4])

layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    print(f"readback: FAIL {path} cannot be read: {error}")
    sys.exit(1)

faults = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    faults.append(f"top cells {tops}, not [{level}]")
else:
    box = layout.top_cell().dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
        faults.append(f"outline {box} differs from the abstract's {width} x {height} um")

# the srams have no layout in the kit, and stay empty cells as the stream rule allows
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram_")]
if empty:
    faults.append(f"{len(empty)} empty cells, such as {empty[0]}")
if level == "ila_top":
    engines = [instance for instance in layout.top_cell().each_inst() if layout.cell(instance.cell_index).name == "ila_engine"]
    if len(engines) != 8:
        faults.append(f"{len(engines)} ila_engine instances, not 8")

if faults:
    for fault in faults:
        print(f"readback: FAIL {path}: {fault}")
    sys.exit(1)
print(f"readback: gds {level} {width} x {height} um, {layout.cells()} cells, {len(list(layout.layer_indexes()))} layers")
