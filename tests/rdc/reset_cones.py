#!/usr/bin/env python3
"""List every register that takes a register of a different asynchronous reset.

Reads a flattened Yosys JSON netlist after proc. Each asynchronously reset register has a
set of reset sources: the input ports in the cone of its reset pin, and the sources of every
asynchronously reset register in that cone. A register whose D cone holds a register with a
source that its own reset lacks can see that register change at any moment against its clock.
The only such registers allowed are the first stages of synchronizers (names ending in .meta)
that take at most one foreign register in each bit. Registers and memories without a reset keep
running under every reset, so their D or write cone may hold registers of one set of reset
sources only. Ports given as PORT=VALUE are held static (test_mode=0 for the functional mode).
Exit status 1 if any other register is found.
"""
import json
import sys

netlist, top = sys.argv[1:3]
static_ports = {}
for argument in sys.argv[3:]:
    port, _, value = argument.partition("=")
    static_ports[port] = value
module = json.load(open(netlist))["modules"][top]

flop_types = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce"}


def reset_pin(cell):
    """The asynchronous reset (ARST) or the load of a constant (ALOAD, after read_slang)."""
    for port in ("ARST", "ALOAD"):
        if port in cell["connections"]:
            return cell["connections"][port]
    return None

driver = {}
for name, cell in module["cells"].items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "output":
            for bit in bits:
                driver[bit] = name
inputs = {}
for name, port in module["ports"].items():
    if port["direction"] == "input":
        for bit in port["bits"]:
            inputs[bit] = name

bit_names = {}
for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
    for bit in net["bits"]:
        bit_names.setdefault(bit, name)


def register_name(cell_name):
    cell = module["cells"][cell_name]
    return bit_names.get(cell["connections"]["Q"][0], cell_name)


def constant(bit):
    """The value of a bit that a static port (PORT=VALUE) fixes, else None."""
    if bit in ("0", "1"):
        return int(bit)
    if bit in inputs:
        value = static_ports.get(inputs[bit], "")
        return int(value) if value in ("0", "1") else None
    cell_name = driver.get(bit)
    if cell_name and module["cells"][cell_name]["type"] in ("$not", "$logic_not"):
        value = constant(module["cells"][cell_name]["connections"]["A"][0])
        return None if value is None else 1 - value
    return None


def cone(bits):
    """Registers and input ports that reach bits through logic alone, with the static ports
    set: a mux whose select they fix passes only the chosen input."""
    registers, ports, seen = set(), set(), set()
    stack = [bit for bit in bits if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in inputs:
            ports.add(inputs[bit])
            continue
        cell_name = driver.get(bit)
        if cell_name is None:
            continue
        cell = module["cells"][cell_name]
        if cell["type"] in flop_types:
            registers.add(cell_name)
            continue
        fanin = [port for port in cell["connections"] if cell["port_directions"].get(port) == "input"]
        if cell["type"] == "$mux":
            select = constant(cell["connections"]["S"][0])
            if select is not None:
                fanin = ["B" if select else "A"]
        for port in fanin:
            stack.extend(b for b in cell["connections"][port] if isinstance(b, int))
    return registers, ports


sources_memo = {}


def reset_sources(cell_name):
    """Ports whose change can reset this register at once, through any chain of resets."""
    if cell_name in sources_memo:
        return sources_memo[cell_name]
    sources_memo[cell_name] = frozenset()
    cell = module["cells"][cell_name]
    if reset_pin(cell) is None:
        return frozenset()
    registers, ports = cone(reset_pin(cell))
    found = set(ports) - set(static_ports)
    for register in registers:
        found |= reset_sources(register)
    sources_memo[cell_name] = frozenset(found)
    return sources_memo[cell_name]


reported = 0
checked = 0
flops = [name for name, cell in module["cells"].items() if cell["type"] in flop_types]
for name in sorted(flops, key=register_name):
    cell = module["cells"][name]
    if reset_pin(cell) is None:
        continue
    checked += 1
    own = reset_sources(name)
    # bit by bit, since a synchronizer of several bits is one cell
    foreign_bits = []
    for bit in cell["connections"]["D"]:
        registers, _ = cone([bit])
        foreign_bits.append(sorted(register_name(r) for r in registers
                                   if reset_sources(r) and not reset_sources(r) <= own))
    foreign = sorted({register for bits in foreign_bits for register in bits})
    if not foreign:
        continue
    target = register_name(name)
    if target.endswith(".meta") and all(len(bits) <= 1 for bits in foreign_bits):
        print(f"crossing  {target} ({', '.join(sorted(own))}) takes {', '.join(foreign)}")
        continue
    reported += 1
    print(f"RESET CROSSING  {target} ({', '.join(sorted(own))}) takes {', '.join(foreign)}")

# Storage without a reset, by register or memory
unreset = {}
for name, cell in module["cells"].items():
    if cell["type"] in flop_types and reset_pin(cell) is None:
        unreset.setdefault(register_name(name), []).extend(cell["connections"]["D"])
    elif cell["type"] == "$memwr_v2":
        target = cell["parameters"]["MEMID"].lstrip("\\")
        for port in ("EN", "ADDR", "DATA"):
            unreset.setdefault(target, []).extend(cell["connections"][port])
mixed = 0
for target, bits in sorted(unreset.items()):
    registers, _ = cone(bits)
    sources = {reset_sources(r) for r in registers if reset_sources(r)}
    if len(sources) <= 1:
        continue
    mixed += 1
    names = sorted(register_name(r) for r in registers if reset_sources(r) and reset_sources(r) != min(sources, key=len))
    print(f"RESET CROSSING  {target} (no reset) takes {', '.join(names)}, "
          f"with resets {' and '.join(', '.join(sorted(group)) for group in sorted(sources, key=len))}")

if reported or mixed:
    print(f"RESET CONES FAIL: {reported} of {checked} asynchronously reset registers take registers of another reset, "
          f"{mixed} of {len(unreset)} registers and memories without a reset take registers of two resets")
    sys.exit(1)
print(f"RESET CONES PASS: {checked} asynchronously reset registers, none takes a register of another reset "
      f"but through a synchronizer, and none of {len(unreset)} registers and memories without a reset "
      "takes registers of two resets")
