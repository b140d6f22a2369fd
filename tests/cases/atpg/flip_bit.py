import sys

# Flips the first known expected bit of the first sampled pattern.
patterns_path, sample_path, output_path = sys.argv[1:4]

with open(sample_path) as source:
    target = int(source.readline())

lines = open(patterns_path).read().splitlines()
current = None
for index, line in enumerate(lines):
    words = line.split()
    if words[0] == "pattern":
        current = int(words[1])
    elif words[0] == "expect" and current == target:
        bits = words[2]
        position = next((k for k, bit in enumerate(bits) if bit in "01"), None)
        if position is None:
            continue
        flipped = bits[:position] + ("1" if bits[position] == "0" else "0") + bits[position + 1:]
        lines[index] = f"expect {words[1]} {flipped}"
        break
else:
    sys.exit(f"pattern {target} has no known expected bit")

with open(output_path, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"^FAIL pattern {target} chain {words[1]} bit {position} ")
