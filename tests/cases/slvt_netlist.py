import re
import sys

CELL = re.compile(r"^(\s*)(\S+)_ASAP7_75t_(R|L|SL)(\s)")

source, target = sys.argv[1], sys.argv[2]
count = 0
lines = []
with open(source) as netlist:
    for line in netlist:
        found = CELL.match(line)
        if found:
            # Every third cell moves to its SLVT twin, which lifts the share well past a quarter.
            if count % 3 == 0:
                line = CELL.sub(r"\1\2_ASAP7_75t_SL\4", line, count=1)
            count += 1
        lines.append(line)

with open(target, "w") as netlist:
    netlist.writelines(lines)
print(f"{count} cells, every third now SLVT, in {target}")
