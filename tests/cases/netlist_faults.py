# Deliberate test faults: writes a broken copy of a netlist for the scan and reset checks to catch.
#
#   python3 tests/cases/netlist_faults.py scan-invert CHAIN IN.v OUT.v
#       inverts the scan input of the flop halfway along chain CHAIN
#   python3 tests/cases/netlist_faults.py no-reset PORT IN.v OUT.v
#       ties high the reset of the flop that drives output PORT, for example xp_valid[0]

import re
import sys

BUFFER_CELLS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTER_CELLS = ("sg13g2_inv_",)
INSTANCE = re.compile(r"^ (sg13g2_\w+|RM_\w+) (\\\S+ |\S+) \((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        instances.append((match.group(1), match.group(2).strip(), pins, match.start(), match.end()))
    return instances


def is_flop(cell):
    return cell.startswith("sg13g2_sdf")


def output_pin(cell):
    if is_flop(cell):
        return "Q"
    return "X" if cell.startswith(BUFFER_CELLS) else "Y"


def chain_flops(instances, chain):
    sinks = {}
    for index, (cell, name, pins, start, end) in enumerate(instances):
        for pin, net in pins.items():
            sinks.setdefault(net.strip(), []).append((index, pin))

    # Walk from the scan input through buffers and inverters to each next flop's scan data
    # pin. A flop that resets to one holds its complement, so the chain passes an inverter
    # behind it.
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        found = None
        pending = [net]
        while pending and found is None:
            for index, pin in sinks.get(pending.pop().strip(), []):
                cell, _, pins, _, _ = instances[index]
                if is_flop(cell) and pin == "SCD":
                    found = index
                    break
                if cell.startswith(BUFFER_CELLS + INVERTER_CELLS) and pin == "A":
                    pending.append(pins[output_pin(cell)])
        if found is None or found in flops:
            return flops
        flops.append(found)
        net = instances[found][2]["Q"]


def scan_invert(text, chain):
    instances = read_instances(text)
    flops = chain_flops(instances, chain)
    if len(flops) < 2:
        sys.exit(f"chain {chain}: no flops found from scan_in[{chain}]")
    cell, name, pins, start, end = instances[flops[len(flops) // 2]]
    block = text[start:end]
    original = pins["SCD"]
    block = block.replace(f".SCD({original})", ".SCD(scan_fault_net)", 1)
    if "scan_fault_net" not in block:
        sys.exit(f"{name}: scan input not found")
    inserted = (" wire scan_fault_net;\n"
                f" sg13g2_inv_1 scan_fault_inverter (.A({original}),\n    .Y(scan_fault_net));\n")
    print(f"chain {chain}: {len(flops)} flops, scan input of flop {len(flops) // 2} ({name}) inverted")
    return text[:start] + inserted + block + text[end:]


def no_reset(text, port):
    instances = read_instances(text)
    drivers = {}
    for index, (cell, name, pins, start, end) in enumerate(instances):
        net = pins.get(output_pin(cell))
        if net is not None:
            drivers[net.strip()] = index

    # Back from the port through buffers to its flop
    net = port
    while net in drivers:
        cell, name, pins, start, end = instances[drivers[net]]
        if is_flop(cell):
            block = text[start:end].replace(f".RESET_B({pins['RESET_B']})", ".RESET_B(1'b1)", 1)
            if block == text[start:end]:
                sys.exit(f"{name}: reset pin not found")
            print(f"{port}: reset of {name} tied high")
            return text[:start] + block + text[end:]
        if not cell.startswith(BUFFER_CELLS):
            break
        net = pins["A"].strip()
    sys.exit(f"{port}: no flop drives it through buffers alone")


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("scan-invert", "no-reset"):
        sys.exit("usage: netlist_faults.py scan-invert CHAIN | no-reset PORT, then IN.v OUT.v")
    kind, target, source, destination = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    if kind == "scan-invert":
        text = scan_invert(text, int(target))
    else:
        text = no_reset(text, target)
    with open(destination, "w") as handle:
        handle.write(text)


main()
