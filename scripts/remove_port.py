# Netlist copy without one port

import re
import sys

if len(sys.argv) != 4:
    print("usage: remove_port.py NETLIST PORT OUTPUT")
    sys.exit(2)
source, port, target = sys.argv[1:]
text = open(source).read()

# Drop the port from the module header and keep its net as a wire
header_end = text.index(";")
header = text[:header_end]
names = re.split(r"\s*,\s*", header[header.index("(") + 1:header.rindex(")")].strip())
if port not in names:
    print(f"{source} has no port {port}")
    sys.exit(1)
names.remove(port)
module = header[:header.index("(")]
text = module + "(" + ",\n    ".join(names) + ")" + text[header_end:]
text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};", rf"\1wire\2 {port};", text, count=1, flags=re.M)
if count != 1:
    print(f"{source} declares no output {port}")
    sys.exit(1)
open(target, "w").write(text)
print(f"wrote {target} without the port {port}")
