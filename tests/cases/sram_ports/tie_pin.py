import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scan"))

import netlist  # noqa: E402


def reference(bit):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?|1'b[01]", bit):
        return bit
    return "\\" + bit + " "


def main():
    if len(sys.argv) != 7:
        print("usage: tie_pin.py NETLIST MACRO_MODEL INSTANCE PIN_BIT VALUE OUTPUT")
        return 2
    source, model, instance, pin_bit, value, output = sys.argv[1:]
    pin = re.fullmatch(r"(\w+)(\[\d+\])?", pin_bit).group(1)
    with open(source) as handle:
        text = handle.read()

    # Connection of the pin, as the parser reads it
    modules = netlist.read_netlist(source)
    found = [(module, module.instances[instance]) for module in modules.values() if instance in module.instances]
    if len(found) != 1:
        print(f"tie_pin: {instance} found {len(found)} times in {source}")
        return 1
    module, (cell, connections) = found[0]
    master = netlist.library_ports(model, {cell})[cell]
    pin_bits = master.bits(pin)
    bits = list(connections[pin])
    bits[pin_bits.index(pin_bit)] = f"1'b{value}"

    # Replace that connection in the instance's text
    escaped = re.escape("\\" + instance + " ") if not re.fullmatch(r"\w+", instance) else re.escape(instance)
    start = re.search(rf"\b{re.escape(cell)}\s+{escaped}\s*\(", text)
    if start is None:
        print(f"tie_pin: cannot find the text of {instance}")
        return 1
    connection = re.compile(rf"\.{pin}\s*\(").search(text, start.end())
    depth = 0
    position = connection.end() - 1
    while True:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        if depth == 0:
            break
        position += 1
    tied = "{" + ", ".join(reference(bit) for bit in bits) + "}"
    text = text[:connection.end()] + tied + text[position:]
    with open(output, "w") as handle:
        handle.write(text)
    print(f"tie_pin: {instance}.{pin_bit} tied to {value} in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
