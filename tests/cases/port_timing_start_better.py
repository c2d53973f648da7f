# Flat figures of a start whose scan_en hold is better
# Copies a round's flat figures and raises the hold slack of scan_en by 50 ps, so that the round
# appears to worsen it, which the port timing check must report.

import sys

source, target = sys.argv[1], sys.argv[2]
shift = 0.050

found = 0
with open(source) as file, open(target, "w") as output:
    for line in file:
        fields = line.split()
        if fields and fields[0] == "scan_en":
            fields[2] = f"{float(fields[2]) + shift:.6f}"
            line = " ".join(fields) + "\n"
            found += 1
        output.write(line)
if found != 1:
    sys.exit(f"{source} holds {found} lines for scan_en")
print(f"wrote {target}: scan_en hold raised by {shift * 1000:.0f} ps")
