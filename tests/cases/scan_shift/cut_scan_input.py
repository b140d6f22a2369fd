import re
import sys

sys.path.insert(0, "tests/scan")
import chain_report

netlist, report, chain, position, output = sys.argv[1:6]
cell = chain_report.read_report(report)[int(chain)][0][int(position)]

with open(netlist) as source:
    text = source.read()
start = re.search(r"\s\\?" + re.escape(cell) + r"\s*\(", text)
if start is None:
    sys.exit(f"{cell} of chain {chain} is not in {netlist}")
end = text.index(";", start.end())
instance = text[start.start():end]
cut, count = re.subn(r"\.SCD\((?:[^()]*)\)", ".SCD()", instance)
if count != 1:
    sys.exit(f"{cell} has {count} scan inputs")

with open(output, "w") as copy:
    copy.write(text[:start.start()] + cut + text[end:])
print(f"chain {chain}: scan input of flop {position} ({cell}) left open")
