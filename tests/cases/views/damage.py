import os
import re
import sys

import klayout.db

views, bad = sys.argv[1:3]
TOP = "midge_dpd"
DROPPED = "s_axis_tdata[5]"
MOVED = "m_axis_tvalid"

# UNCHANGED VIEWS
# The SPEF is left out, so that the copy misses a view.
for name in sorted(os.listdir(views)):
    if name.endswith((".v", ".lib", ".sdc")) and not os.path.exists(os.path.join(bad, name)):
        os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(bad, name))

# EMPTY TIMING MODEL
model = os.path.join(bad, f"{TOP}_func_ss.lib")
os.remove(model)
open(model, "w").close()
print(f"emptied {os.path.basename(model)}")

# CONSTRAINTS WITHOUT THE EAST OUTPUTS
sdc = os.path.join(bad, f"{TOP}_func_ss.sdc")
os.remove(sdc)
with open(os.path.join(views, f"{TOP}_func_ss.sdc")) as source, open(sdc, "w") as output:
    for line in source:
        if not (line.startswith("set_output_delay") and "m_axis" in line):
            output.write(line)
print("removed the m_axis output delays")

# LEF: ONE PIN DROPPED, ONE ON THE WRONG EDGE
with open(os.path.join(views, f"{TOP}.lef")) as source:
    text = source.read()
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
width = float(size.group(1))
pin = re.compile(r"  PIN (\S+)\n.*?  END \1\n", re.S)
edits = []
for match in pin.finditer(text):
    if match.group(1) == DROPPED:
        edits.append((match.span(), ""))
    elif match.group(1) == MOVED:
        def to_west(rect):
            x1, y1, x2, y2 = (float(value) for value in rect.groups())
            assert abs(x2 - width) < 0.001, f"{MOVED} is expected on the east edge"
            return f"RECT  0 {y1:g} {x2 - x1:g} {y2:g}"
        edits.append((match.span(), re.sub(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", to_west, match.group(0))))
for (start, stop), replacement in reversed(edits):
    text = text[:start] + replacement + text[stop:]
with open(os.path.join(bad, f"{TOP}.lef"), "w") as output:
    output.write(text)
print(f"dropped pin {DROPPED}")
print(f"moved pin {MOVED}")

# GDS ONE MICRON WIDER THAN THE BLOCK
layout = klayout.db.Layout()
layout.dbu = 0.001
cell = layout.create_cell(TOP)
height = float(size.group(2))
cell.shapes(layout.layer(235, 0)).insert(klayout.db.DBox(0, 0, width + 1, height))
layout.write(os.path.join(bad, f"{TOP}.gds"))
print(f"wrote a {width + 1:g} x {height:g} um GDS")
