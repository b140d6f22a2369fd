import re
import sys

# Turns one NAND into an AND whose output faults a sampled pattern detects.
netlist_path, faults_path, sample_path, output_path = sys.argv[1:5]

with open(sample_path) as source:
    sampled = {int(line) for line in source if line.strip()}

detected = {}
with open(faults_path) as source:
    for line in source:
        words = line.split()
        if len(words) == 7 and words[1] == "Y" and words[4] == "detected" and int(words[6]) in sampled:
            detected.setdefault(words[0], int(words[6]))

with open(netlist_path) as source:
    text = source.read()

for match in re.finditer(r"\bsg13g2_nand2_1\s+(\\?\S+)\s*\((.*?)\);", text, re.DOTALL):
    name = match.group(1).lstrip("\\")
    if name in detected and ".Y(" in match.group(2):
        changed = "sg13g2_and2_1 " + match.group(1) + " (" + match.group(2).replace(".Y(", ".X(") + ");"
        text = text[:match.start()] + changed + text[match.end():]
        break
else:
    sys.exit("no NAND with output faults detected by a sampled pattern")

with open(output_path, "w") as output:
    output.write(text)
print(f"{name}: sg13g2_nand2_1 made sg13g2_and2_1, its output faults detected by pattern {detected[name]}")
