# usage: $PYTHON_EXE scripts/check_wells.py LAYOUT.gds [LAYOUT.gds ...]
# Every n-well of each layout, flattened through the engines, must touch the n-well of a tap cell.
# This stands in for the wells item of the top's sign-off lvs, which counts the engines' n-wells against the
# top's own taps only (signoff/pending). NWELL is layer 1/0 of the platform's layer map; the taps are the
# library's TAPCELL_ASAP7_75t_* cells wherever they sit in the hierarchy.
import sys

try:
    import klayout.db as db
except ImportError:
    print("check-wells: FAIL the klayout module is missing (run with $PYTHON_EXE)")
    sys.exit(1)

NWELL = (1, 0)


def check(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    nwell_layer = layout.find_layer(*NWELL)
    if nwell_layer is None:
        return f"FAIL {path} has no NWELL layer {NWELL[0]}/{NWELL[1]}"
    wells = db.Region(top.begin_shapes_rec(nwell_layer))
    wells.merge()
    taps = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("TAPCELL_ASAP7_75t_")]
    tap_wells = db.Region()
    tap_count = 0
    if taps:
        shapes = top.begin_shapes_rec(nwell_layer)
        shapes.unselect_all_cells()
        shapes.select_cells(taps)
        tap_wells = db.Region(shapes)
        instances = top.begin_instances_rec()
        instances.targets = taps
        while not instances.at_end():
            tap_count += 1
            instances.next()
    untapped = wells.not_interacting(tap_wells)
    print(f"{path}: {wells.count()} n-wells, {tap_count} tap cells, {untapped.count()} n-wells without a tap")
    if wells.count() == 0:
        return f"FAIL {path} has no n-well"
    if untapped.count():
        to_um = db.CplxTrans(layout.dbu)
        first = ", ".join(str(polygon.bbox().transformed(to_um).center()) for polygon in list(untapped.each())[:5])
        return f"FAIL {untapped.count()} n-wells of {path} reach no tap, such as at {first} um"
    return None


failures = []
if len(sys.argv) < 2:
    failures.append("FAIL no layout given")
for path in sys.argv[1:]:
    try:
        failure = check(path)
    except Exception as error:  # an unreadable layout is a failure, never a pass
        failure = f"FAIL {path} could not be read: {error}"
    if failure:
        failures.append(failure)
for failure in failures:
    print(f"check-wells: {failure}")
if failures:
    sys.exit(1)
print(f"check-wells: PASS every n-well reaches a tap in {' '.join(sys.argv[1:])}")
