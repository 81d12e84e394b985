# usage: openroad -python scripts/grid_summary.py LEVEL DATABASE [DOC [NAME]]
# the supply straps, rails and via arrays of a level's database as a reStructuredText table; with DOC, the
# table replaces the one between the level's markers there, and NAME is the database's name in its heading
import collections
import hashlib
import re
import sys

import odb

level, path = sys.argv[1], sys.argv[2]
doc = sys.argv[3] if len(sys.argv) > 3 else None
name = sys.argv[4] if len(sys.argv) > 4 else path

database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def microns(value):
    return value / dbu


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def progression(centres):
    # the commonest step, the run of centres on it from the first, and the centres off it
    if len(centres) < 2:
        return None, centres, []
    steps = collections.Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
    step = steps.most_common(1)[0][0]
    start = centres[0]
    for first in centres:
        on = [c for c in centres if abs(((c - first) / step) - round((c - first) / step)) < 1e-3]
        if len(on) > len(centres) / 2:
            start = first
            break
    on = [c for c in centres if c >= start - 1e-6 and abs(((c - start) / step) - round((c - start) / step)) < 1e-3]
    off = [c for c in centres if c not in on]
    return step, on, off


straps = collections.defaultdict(list)
vias = collections.defaultdict(collections.Counter)
over_blocks = collections.Counter()
blocks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getMaster().getName() == "ila_engine"]
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"grid-summary: FAIL {path} has no net {net_name}")
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                via = shape.getBlockVia()
                if via is not None:
                    params = via.getViaParams()
                    pair = (params.getBottomLayer().getName(), params.getTopLayer().getName())
                    vias[(net_name, pair)][f"{params.getNumCutRows()} x {params.getNumCutCols()}"] += 1
                else:
                    tech_via = shape.getTechVia()
                    layers = [box.getTechLayer().getName() for box in tech_via.getBoxes() if box.getTechLayer().getType() == "ROUTING"]
                    pair = (min(layers), max(layers)) if layers else (tech_via.getName(), "")
                    vias[(net_name, pair)]["1 x 1"] += 1
                x, y = (shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2
                if any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in blocks):
                    over_blocks[(net_name, pair)] += 1
                continue
            vertical = shape.getDX() < shape.getDY()
            width = microns(shape.getDX() if vertical else shape.getDY())
            centre = microns((shape.xMin() + shape.xMax()) / 2 if vertical else (shape.yMin() + shape.yMax()) / 2)
            start = microns(shape.yMin() if vertical else shape.xMin())
            end = microns(shape.yMax() if vertical else shape.xMax())
            key = (shape.getTechLayer().getName(), net_name, "vertical" if vertical else "horizontal", round(width, 4),
                   shape.getWireShapeType())
            straps[key].append((round(centre, 4), start, end))


def layer_order(layer):
    match = re.match(r"M(\d+)", layer)
    return int(match.group(1)) if match else 99


rows = []
for key in sorted(straps, key=lambda key: (-layer_order(key[0]), key[1], key[2], key[3])):
    layer, net_name, direction, width, kind = key
    shapes = straps[key]
    centres = sorted({centre for centre, _, _ in shapes})
    axis = "x" if direction == "vertical" else "y"
    step, on, off = progression(centres)
    if step is None:
        where = f"{axis} = {', '.join(number(c) for c in centres)}"
    else:
        runs = [[on[0], on[0]]]
        for centre in on[1:]:
            if centre - runs[-1][1] > 1.5 * step:
                runs.append([centre, centre])
            runs[-1][1] = centre
        if len(runs) <= 4:
            parts = ", ".join(f"{number(a)} to {number(b)}" if b > a else number(a) for a, b in runs)
        else:
            parts = f"{number(on[0])} to {number(on[-1])} in {len(runs)} runs"
        where = f"{axis} = {parts} every {number(step)} ({len(on)})"
        if off and len(centres) <= 16 and len(on) < 0.75 * len(centres):
            where = f"{axis} = {', '.join(number(c) for c in centres)}"
        elif off:
            listed = ", ".join(number(c) for c in off[:6])
            where += f", and {listed}" + (f" and {len(off) - 6} more" if len(off) > 6 else "")
    low = min(start for _, start, _ in shapes)
    high = max(end for _, _, end in shapes)
    length = sum(end - start for _, start, end in shapes)
    span = f"{'y' if axis == 'x' else 'x'} = {number(low)} to {number(high)}"
    kind = {"FOLLOWPIN": "rails", "STRIPE": "straps", "DRCFILL": "via pads"}.get(kind, kind.lower())
    rows.append([layer, net_name, f"{direction} {kind}", number(width), f"{len(shapes):,}", where, span, f"{length:,.0f}"])

via_rows = []
for (net_name, pair), arrays in sorted(vias.items(), key=lambda item: (-layer_order(item[0][1][0]), item[0][0])):
    counts = ", ".join(f"{count:,} of {array}" for array, count in arrays.most_common(4))
    if len(arrays) > 4:
        counts += f", {len(arrays) - 4} other arrays"
    row = [f"{pair[0]} to {pair[1]}", net_name, f"{sum(arrays.values()):,}", counts]
    if blocks:
        row.insert(3, f"{over_blocks[(net_name, pair)]:,}")
    via_rows.append(row)


def table(header, body, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


with open(path, "rb") as file:
    digest = hashlib.sha256(file.read()).hexdigest()
text = [
    f".. begin grid table {level}, generated by scripts/grid_summary.py (make grid-summary GRID_LEVEL={level}); rerun it, do not edit",
    "",
    f"Read from ``{name}`` (sha256 ``{digest[:16]}``), die {number(microns(die.dx()))} x {number(microns(die.dy()))} um. "
    "Centres and spans are in the level's own coordinates.",
    "",
]
text += table(["Layer", "Net", "Shapes", "Width (um)", "Count", "Centres (um)", "Span (um)", "Length (um)"], rows, [6, 6, 14, 8, 7, 34, 16, 9])
text += [""]
if blocks:
    text += table(["Vias", "Net", "Count", "Over the engines", "Cut arrays (rows x columns)"], via_rows, [12, 8, 10, 12, 48])
else:
    text += table(["Vias", "Net", "Count", "Cut arrays (rows x columns)"], via_rows, [12, 8, 10, 60])
text += ["", f".. end grid table {level}"]
output = "\n".join(text) + "\n"

# openroad's python reports a plain sys.exit(0) as an error, so only a failure exits
if doc is None:
    sys.stdout.write(output)
else:
    with open(doc) as file:
        content = file.read()
    pattern = re.compile(rf"^\.\. begin grid table {level}\b.*?^\.\. end grid table {level}\n", re.S | re.M)
    if not pattern.search(content):
        sys.exit(f"grid-summary: FAIL {doc} has no markers for {level}")
    content = pattern.sub(lambda match: output, content)
    with open(doc, "w") as file:
        file.write(content)
    print(f"grid-summary: {level} table of {len(rows)} strap groups and {len(via_rows)} via groups written into {doc}")
