# Timing view with one late clock-to-output arc
# Copies a view and delays the clock-to-output arc of ac_cmd[0] by 50 ps, which the hand-off
# timing check must report at that port.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
pin = 'pin("ac_cmd[0]")'
shift = 0.050

# Shift every delay value of the pin's timing groups
with open(source) as file:
    lines = file.readlines()
inside = False
table = False
shifted = 0
for index, line in enumerate(lines):
    if line.strip().startswith(pin):
        inside = True
    elif inside and re.match(r"^    }$", line):
        inside = False
    if inside and re.match(r"^\s*cell_(rise|fall)\(", line):
        table = True
    if table and ("values(" in line or line.startswith(' "')):
        lines[index] = re.sub(r"-?\d+\.\d+(e-?\d+)?", lambda m: f"{float(m.group(0)) + shift:.5f}", line)
        shifted += 1
    if table and line.rstrip().endswith(");"):
        table = False

if not shifted:
    sys.exit(f"no clock-to-output table of {pin} in {source}")
with open(target, "w") as file:
    file.writelines(lines)
print(f"wrote {target}: {shifted} table rows of {pin} shifted by {shift * 1000:.0f} ps")
