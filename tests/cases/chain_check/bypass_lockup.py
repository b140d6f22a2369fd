import re
import sys

netlist, cell, output = sys.argv[1:4]

with open(netlist) as source:
    text = source.read()
match = re.search(r"^\s*" + re.escape(cell) + r"\s+(\S+)\s*\((.*?)\);\n", text, re.MULTILINE | re.DOTALL)
if match is None:
    sys.exit(f"no {cell} in {netlist}")
pins = dict(re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", match.group(2)))
data = pins["D"]
latch_output = pins["Q"]
replacement = f"({data} )" if data.startswith("\\") else f"({data})"

text = text[:match.start()] + "\n" + text[match.end():]
loads = re.compile(r"\(\s*" + re.escape(latch_output) + r"\s*\)")
text, count = loads.subn(lambda found: replacement, text)
if count == 0:
    sys.exit(f"{match.group(1)} drives nothing")

with open(output, "w") as copy:
    copy.write(text)
print(f"lockup latch {match.group(1)} taken out, {count} loads moved to its input")
