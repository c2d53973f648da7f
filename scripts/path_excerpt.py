#!/usr/bin/env python3
# Worst paths of a sign-off timing report

import re
import sys

report, count = sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 5

# Split the report into paths
text = open(report).read()
paths = re.split(r"\n(?=Startpoint: )", text)
rows = []
for path in paths:
    start = re.search(r"Startpoint: (\S+)", path)
    end = re.search(r"Endpoint: (\S+)", path)
    slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", path)
    group = re.search(r"Path Group: (.+)", path)
    if not (start and end and slack and group):
        continue

    # Count the data path's cell stages and find the slowest
    # The data path runs from the launching register's output, or the input port, to the data arrival line.
    launch = path.split("data arrival time")[0]
    stages = []
    after_clock = False
    for line in launch.splitlines():
        cell = re.match(r"\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+[\d.]+ [v^] (\S+)/(\S+) \((\S+)\)", line)
        if not cell:
            continue
        delay, instance, pin, master = float(cell.group(1)), cell.group(2), cell.group(3), cell.group(4)
        if master.startswith("sg13g2_slgcp") or "clkbuf" in instance or "clkload" in instance:
            continue
        if pin in ("Q", "X", "Y", "GCLK") or pin.startswith("A_DOUT"):
            after_clock = True
            stages.append((delay, instance, master))
    slowest = max(stages) if stages else (0.0, "-", "-")
    rows.append((float(slack.group(1)), group.group(1).strip(), start.group(1), end.group(1), len(stages),
                 "%s %.3f" % (slowest[2], slowest[0])))

# Print the worst paths as a table
rows.sort()
print("| Slack (ns) | Group | Start | End | Stages | Slowest stage (ns) |")
print("|---|---|---|---|---|---|")
for row in rows[:count]:
    print("| %.3f | %s | %s | %s | %d | %s |" % row)
if not rows:
    print("no path found in %s" % report, file=sys.stderr)
    sys.exit(1)
