import re
import sys

source, target, length = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = re.split(r"(?m)^(?=    - )", text[start:end])
added = 0

# A spur on Metal3 from the first point of each net that feeds only scan inputs
for index, net in enumerate(nets):
    loads = re.findall(r"\( (\S+) (\S+) \)", net.split("+", 1)[0])
    pins = [pin for _, pin in loads]
    if "SCD" not in pins or pins.count("SCD") + 1 != len(pins):
        continue
    point = re.search(r"\+ ROUTED \S+ \( (\d+) (\d+)", net)
    if not point:
        continue
    x, y = int(point.group(1)), int(point.group(2))
    spur = f"\n      NEW Metal3 ( {x} {y} ) ( {x + length} * )"
    nets[index] = re.sub(r" ;(\s*)$", spur + r" ;\1", net, count=1)
    added += 1
if added == 0:
    sys.exit(f"{source} has no net that feeds a scan input alone")
open(target, "w").write(text[:start] + "".join(nets) + text[end:])
print(f"{added} nets given a spur of {length} database units")
