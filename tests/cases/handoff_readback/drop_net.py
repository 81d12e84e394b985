# usage: python3 tests/cases/handoff_readback/drop_net.py IN.spef OUT.spef
# the spef case for the hand-off read-back: a copy without the parasitics of the first net that a cell drives
import sys

source, target = sys.argv[1], sys.argv[2]
dropped = None
with open(source) as lines, open(target, "w") as out:
    held = None
    for line in lines:
        if held is None and dropped is None and line.startswith("*D_NET"):
            held = [line]
            continue
        if held is not None:
            held.append(line)
            if line.startswith("*END"):
                if any(part.startswith("*I ") and part.split()[2] == "O" for part in held):
                    dropped = held[0].split()[1]
                else:
                    out.writelines(held)
                held = None
            continue
        out.write(line)
if dropped is None:
    sys.exit(f"{source} has no net driven by a cell")
print(f"dropped net {dropped}")
