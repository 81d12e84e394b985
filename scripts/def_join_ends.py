#!/usr/bin/env python3
# usage: def_join_ends.py IN.def OUT.def
#
# The detailed router ends some wires with a segment of a few nanometres and no extension, such as
# "( 46740 * ) ( 46737 * 0 )". KLayout's DEF reader joins such a segment into the path before it and
# drops its end, so the GDS lost wires that the database has. Where the short segment continues a
# straight run, the point between them is redundant and is removed, which leaves the same shape.
import re
import sys

SHORT = 36
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def fix_net(text):
    tokens = re.split(r"(\([^)]*\))", text)
    changed = 0
    # points of one path are consecutive tokens with only whitespace between them
    index = 0
    while index < len(tokens):
        runs = []
        position = index
        while position < len(tokens) and point.fullmatch(tokens[position].strip() or "x"):
            runs.append(position)
            if position + 2 < len(tokens) and tokens[position + 1].strip() == "":
                position += 2
            else:
                break
        if len(runs) >= 3:
            coordinates = []
            x = y = None
            for token_index in runs:
                px, py, extension = point.fullmatch(tokens[token_index].strip()).groups()
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                coordinates.append((x, y, extension))
            # the end of the path, then its beginning
            for first, middle, outer in ((len(runs) - 3, len(runs) - 2, len(runs) - 1), (2, 1, 0)):
                (xa, ya, _), (xb, yb, eb), (xc, yc, ec) = coordinates[first], coordinates[middle], coordinates[outer]
                along_x = ya == yb == yc
                along_y = xa == xb == xc
                if None in (xa, ya, xb, yb, xc, yc) or eb is not None or not (along_x or along_y) or not tokens[runs[middle]]:
                    continue
                a, b, c = (xa, xb, xc) if along_x else (ya, yb, yc)
                if abs(c - b) < SHORT and (a < b < c or a > b > c):
                    tokens[runs[middle]] = ""
                    tokens[runs[middle] + 1] = ""
                    # the outer point may carry '*' for the coordinate that the removed point gave
                    tokens[runs[outer]] = "( %d %d%s )" % (xc, yc, "" if ec is None else " " + ec)
                    changed += 1
        index = max(position + 1, index + 1)
    return "".join(tokens), changed


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = re.split(r"(\n\s*- )", text[start:end])
    total = 0
    for index, chunk in enumerate(nets):
        fixed, changed = fix_net(chunk)
        nets[index] = fixed
        total += changed
    open(target, "w").write(text[:start] + "".join(nets) + text[end:])
    print(f"def_join_ends: {total} short end segments joined")


if __name__ == "__main__":
    main()
