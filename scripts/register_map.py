# Ring register map from the RTL

import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: register_map.py RTL_FOLDER OUTPUT.csv")
rtl, output = Path(sys.argv[1]), Path(sys.argv[2])


def fail(message):
    sys.exit(f"FAIL register map: {message}")


def read(name):
    path = rtl / name
    if not path.is_file():
        fail(f"no {path}")
    return re.sub(r"//[^\n]*", "", path.read_text())


def number(literal):
    literal = literal.replace("_", "").strip()
    if literal == "'0":
        return 0
    found = re.fullmatch(r"(\d+)?'([hbd])([0-9a-fA-F]+)", literal)
    if found:
        return int(found.group(3), {"h": 16, "b": 2, "d": 10}[found.group(2)])
    if literal.isdigit():
        return int(literal)
    fail(f"cannot read the value {literal}")


def bit_range(text):
    high, _, low = text.partition(":")
    return int(high), int(low or high)


register_file = read("register_file.sv")
core_access = read("core_access.sv")
top = read("lampung_bist.sv")

# Read the lane count and the register file's constants
lanes = int(re.search(r"parameter\s+int\s+N_LANES\s*=\s*(\d+)", top).group(1))
constants = {name: number(value) for name, value in
             re.findall(r"localparam\s+logic\s*\[[^\]]+\]\s*(\w+)\s*=\s*([^;]+);", register_file)}
addresses = {name[len("ADDRESS_"):]: value for name, value in constants.items() if name.startswith("ADDRESS_")}
print(f"register file: {len(addresses)} address constants, {lanes} lanes")

# Read reset values and write fields of the configuration registers
resets = {}
writes = {}
for reset_body, address, write_body in re.findall(
        r"if\s*\(!rst_n\)\s*begin(.*?)end\s*else\s+if\s*\(write_enable\s*&&\s*address\s*==\s*ADDRESS_(\w+)\)\s*begin(.*?)end",
        register_file, re.S):
    for signal, value in re.findall(r"(\w+)\s*<=\s*([^;]+);", reset_body):
        resets[signal] = number(value)
    for signal, bits in re.findall(r"(\w+)\s*<=\s*write_data\s*(?:\[([^\]]+)\])?\s*;", write_body):
        writes[signal] = (address, bit_range(bits) if bits else (31, 0))

# Split the read decoder into its arms
decoder = re.search(r"case\s*\(address\)(.*?)endcase", register_file, re.S)
if not decoder:
    fail("no read decoder in register_file.sv")
arms = {}
for label, body in re.findall(r"(ADDRESS_\w+|default)\s*:\s*begin(.*?)end\b", decoder.group(1), re.S):
    arms[label.replace("ADDRESS_", "")] = body


# Collect an arm's access and fields
def decode(name, body):
    access = "RW" if re.search(r"configuration\s*=\s*1'b1", body) else "RO"
    fields = []
    for bits, source in re.findall(r"read_data\s*(?:\[([^\]]+)\])?\s*=\s*([^;]+);", body):
        source = source.strip()
        if source == "'0":
            continue
        high, low = bit_range(bits) if bits else (31, 0)
        if source in constants:
            reset = constants[source]
        elif source in writes:
            if writes[source] != (name, (high, low)):
                fail(f"{name} reads {source} at [{high}:{low}] but writes it at {writes[source]}")
            reset = resets.get(source)
            if reset is None:
                fail(f"{source} has no reset value")
        else:
            # Status fields read 0 after a core reset, which the register map check reads over the ring.
            reset = 0
        fields.append([source, high, low, reset])
    if access == "RW" and any(source not in writes for source, *_ in fields):
        fail(f"configuration register {name} reads a field that no write sets")
    return access, fields


# Find the control bits that a write to CONTROL sets
control_address = number(re.search(r"localparam\s+logic\s*\[[^\]]+\]\s*ADDRESS_CONTROL\s*=\s*([^;]+);", core_access).group(1))
control_bits = []
for bit, target in re.findall(r"control_write\s*&&\s*hold_data\[(\d+)\][^)]*\)\s*begin\s*(\w+)\s*<=\s*1'b1\s*;", core_access):
    control_bits.append([re.sub(r"_pending$", "", target), int(bit), int(bit), 0])
if not control_bits:
    fail("no control bits in core_access.sv")

# Build the registers in address order
registers = []
for name, address in addresses.items():
    if name in arms:
        access, fields = decode(name, arms[name])
        if address == control_address:
            access, fields = "W", control_bits
        registers.append([address, name, access, fields])
    elif "default" in arms and re.search(r"mapped\s*=\s*" + name.lower() + r"_mapped", arms["default"]):
        access, fields = decode(name, arms["default"])
        for lane in range(lanes):
            registers.append([address + lane, f"{name}{lane}", access, fields])
    else:
        fail(f"ADDRESS_{name} is neither decoded nor an array of lanes")
registers.sort()
if len({address for address, *_ in registers}) != len(registers):
    fail("two registers share an address")

# Evaluate the core access decoder over every ring address
assigns = dict(re.findall(r"assign\s+(\w+)\s*=\s*([^;]+);", core_access))


def expression(name):
    text = assigns[name]
    text = re.sub(r"hold_address\[(\d+):(\d+)\]",
                  lambda m: f"((a >> {m.group(2)}) & {(1 << (int(m.group(1)) - int(m.group(2)) + 1)) - 1})", text)
    text = re.sub(r"hold_address\[(\d+)\]", lambda m: f"((a >> {m.group(1)}) & 1)", text)
    text = re.sub(r"\d+'\(", "(", text)
    text = re.sub(r"(\d+)?'[hbd][0-9a-fA-F_]+|'0", lambda m: str(number(m.group(0))), text)
    text = text.replace("&&", " and ").replace("||", " or ")
    text = re.sub(r"!(?!=)", " not ", text)
    text = text.replace("N_LANES", str(lanes))
    return re.sub(r"\b([a-z]\w*_(?:space|lane|mapped))\b", lambda m: f"({expression(m.group(1))})", text)


def evaluate(name):
    if name not in assigns:
        fail(f"no {name} in core_access.sv")
    function = eval("lambda a: " + expression(name))
    return [a for a in range(1 << 16) if function(a)]


register_space = set(evaluate("register_space"))
for address, name, *_ in registers:
    if address not in register_space:
        fail(f"{name} at 0x{address:04X} lies outside the register space")

# Split each table window by lane
windows = []
for space in ("step", "page", "log"):
    mapped = evaluate(f"{space}_mapped")
    lane_of = eval("lambda a: " + expression(f"{space}_lane")) if f"{space}_lane" in assigns else None
    by_lane = {}
    for a in mapped:
        by_lane.setdefault(lane_of(a) if lane_of else None, []).append(a)
    for lane, words in sorted(by_lane.items(), key=lambda item: item[1][0]):
        if words[-1] - words[0] + 1 != len(words):
            fail(f"the {space} table window of lane {lane} has gaps")
        name = f"{space.upper()}_TABLE{lane}" if lane is not None else space.upper()
        windows.append([words[0], len(words), name])
windows.sort()

# Write one row a field, and one a table window
rows = [f"# Ring register map of lampung_bist, generated by scripts/register_map.py from {rtl}",
        "address,words,register,access,reset,field,bits"]
for address, name, access, fields in registers:
    reset = 0
    for _, high, low, value in fields:
        reset |= value << low
    if not fields:
        rows.append(f"0x{address:04X},1,{name},{access},0x{reset:08X},-,-")
    for source, high, low, value in sorted(fields, key=lambda field: field[2]):
        field = name if len(fields) == 1 else source.upper()
        bits = f"{high}:{low}" if high != low else f"{low}"
        rows.append(f"0x{address:04X},1,{name},{access},0x{reset:08X},{field},{bits}")
for address, words, name in windows:
    rows.append(f"0x{address:04X},{words},{name},RO,-,-,-")
output.write_text("\n".join(rows) + "\n")
print(f"wrote {output}: {len(registers)} registers, {len(windows)} table windows")
