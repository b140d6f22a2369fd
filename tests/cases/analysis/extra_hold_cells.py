import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)
output = []
added = 0

# Three unconnected delay cells beside each hold cell
for line in lines:
    output.append(line)
    match = re.match(r"(\s*- )(hold\S*)( \S+)( .*)$", line)
    if match:
        for copy in range(3):
            output.append(f"{match.group(1)}{match.group(2)}_copy{copy} sg13g2_dlygate4sd3_1{match.group(4)}\n")
            added += 1
if added == 0:
    sys.exit(f"{source} has no hold cell to copy")
text = "".join(output)
count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
text = text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) + added} ;", 1)
open(target, "w").write(text)
print(f"{added} delay cells added")
