# Round parasitics with the new registers' clock leaves stretched
# The first final round placed new registers some 600 um from clock leaves that span about 30 um.
# This scales the resistance and capacitance of every leaf that clocks a new register twenty times,
# for the clock report's slew check.

import re
import sys

STRETCH = 20.0

spef_path, registers_path, out_path = sys.argv[1:4]
with open(registers_path) as registers:
    new = {line.split()[1] for line in registers if line.startswith("new ")}
if not new:
    sys.exit(f"no new registers in {registers_path}")


def scaled(line, fields):
    parts = line.split()
    if len(parts) != fields:
        return line
    parts[-1] = f"{float(parts[-1]) * STRETCH:.6g}"
    return " ".join(parts) + "\n"


ids = set()
stretched = 0
with open(spef_path) as spef, open(out_path, "w") as out:
    net = []
    for line in spef:
        if not net:
            match = re.match(r"^(\*\d+) (\S+)$", line)
            if match and match.group(2).replace("\\", "") in new:
                ids.add(match.group(1))
            if line.startswith("*D_NET"):
                net = [line]
            else:
                out.write(line)
            continue
        net.append(line)
        if not line.startswith("*END"):
            continue
        clock_pins = {f"{register}:CLK" for register in ids}
        if any(entry.startswith("*I ") and entry.split()[1] in clock_pins for entry in net):
            stretched += 1
            section = None
            for index, entry in enumerate(net):
                if entry.startswith("*D_NET"):
                    net[index] = scaled(entry, 3)
                elif entry.startswith("*"):
                    section = entry.split()[0]
                elif section == "*CAP":
                    net[index] = scaled(entry, 3 if len(entry.split()) == 3 else 4)
                elif section == "*RES":
                    net[index] = scaled(entry, 4)
        out.writelines(net)
        net = []

if len(ids) != len(new) or not stretched:
    sys.exit(f"found {len(ids)} of {len(new)} new registers and {stretched} leaves in {spef_path}")
print(f"wrote {out_path}: {stretched} clock leaves of {len(ids)} new registers stretched {STRETCH:g} times")
