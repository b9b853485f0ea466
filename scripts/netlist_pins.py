"""Pin maps of one module of a yosys JSON netlist, for the netlist checks."""

from collections import defaultdict


def pin_maps(module):
    """Return the driver of each bit and the input pins each bit reaches."""
    drivers = {}
    sinks = defaultdict(list)
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"].get(pin, "input")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    drivers[bit] = (name, cell["type"], pin)
                else:
                    sinks[bit].append((name, cell["type"], pin))
    return drivers, sinks
