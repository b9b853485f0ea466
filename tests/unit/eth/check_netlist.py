#!/usr/bin/env python3
"""Check the synthesized two-port netlist (yosys JSON, top eth_pair): every
block-RAM control and address pin is a constant or a flop output, each RAM
reads through its output register with the word address on address bits 13:2,
the RAM enables of each port's FIFOs are reset by that port's own reset
synchronizers, and every output of a port towards the tile comes straight
from a flop. Exit status 1 on any violation or on a netlist that lacks what
the check looks for."""

import json
import sys

RAM_COUNT = 36
CONTROL_PINS = (["CEA", "CEB", "WEA", "WEB", "OCEA", "OCEB", "RSTA", "RSTB"] +
                [f"CS{s}{i}" for s in "AB" for i in range(3)] +
                [f"AD{s}{i}" for s in "AB" for i in range(14)])
# outputs of eth_pair that reach the tile in the image
TILE_OUTPUTS = ["tx_ready", "tx_flush", "rx_valid", "rx_data", "rx_bytes", "rx_last",
                "rx_flush", "link_up"]


def main():
    path = sys.argv[1]
    module = json.load(open(path))["modules"]["eth_pair"]
    cells = module["cells"]
    nets = module["netnames"]
    errors = []

    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)

    def flop_driving(bit):
        if not isinstance(bit, int):
            return None
        name, port = driver.get(bit, (None, None))
        if name is not None and cells[name]["type"] == "TRELLIS_FF" and port == "Q":
            return name
        return None

    def flops_behind(bit):
        """Flops reached backwards from bit through combinational cells."""
        found, seen, todo = set(), set(), [bit]
        while todo:
            b = todo.pop()
            if not isinstance(b, int) or b in seen:
                continue
            seen.add(b)
            if b not in driver:
                continue
            name, port = driver[b]
            cell = cells[name]
            if cell["type"] == "TRELLIS_FF":
                found.add(name)
                continue
            for p, bits in cell["connections"].items():
                if cell["port_directions"].get(p) == "input":
                    todo.extend(bits)
        return found

    names = {}
    for name, net in nets.items():
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, set()).add((name, index))

    def carries(bit, suffix, index):
        return any(n.endswith(suffix) and i == index for n, i in names.get(bit, ()))

    rams = {n: c for n, c in cells.items() if c["type"] == "DP16KD"}
    if len(rams) != RAM_COUNT:
        errors.append(f"{len(rams)} DP16KD, expected {RAM_COUNT}")

    # read through the output register, word address on bits 13:2
    for name, cell in sorted(rams.items()):
        if cell["parameters"].get("REGMODE_B") != "OUTREG":
            errors.append(f"{name}: REGMODE_B is {cell['parameters'].get('REGMODE_B')}, not OUTREG")
        for width in ("DATA_WIDTH_A", "DATA_WIDTH_B"):
            if parameter_value(cell["parameters"].get(width, "0")) != 4:
                errors.append(f"{name}: {width} is not 4")
        for side, suffix in (("A", ".ram_waddr"), ("B", ".ram_raddr")):
            for pin in (f"AD{side}0", f"AD{side}1"):
                if cell["connections"].get(pin) != ["0"]:
                    errors.append(f"{name}: {pin} is not tied low")
            for k in range(12):
                bit = cell["connections"].get(f"AD{side}{k + 2}", [None])[0]
                if not carries(bit, suffix, k):
                    errors.append(f"{name}: AD{side}{k + 2} is not {suffix[1:]}[{k}]")

    # outputs towards the tile
    ports = module["ports"]
    for port in TILE_OUTPUTS:
        if port not in ports:
            errors.append(f"output {port} missing")
            continue
        for index, bit in enumerate(ports[port]["bits"]):
            if flop_driving(bit) is None:
                kind = cells[driver[bit][0]]["type"] if bit in driver else f"constant {bit}"
                errors.append(f"output {port}[{index}] driven by {kind}, not a flop")
    for name, cell in sorted(rams.items()):
        for pin in CONTROL_PINS:
            bits = cell["connections"].get(pin)
            if bits is None:
                errors.append(f"{name}: pin {pin} missing")
                continue
            for bit in bits:
                if bit in ("0", "1"):
                    continue
                if flop_driving(bit) is None:
                    kind = cells[driver[bit][0]]["type"] if bit in driver else "no driver"
                    errors.append(f"{name}: {pin} driven by {kind}, not a flop")

    def sync_chain(flop):
        """The synchronizer chain ending in flop: flops fed one by the next,
        the first from a constant 1."""
        chain = [flop]
        while len(chain) <= 4:
            bit = cell_bit(cells[chain[-1]], "DI")
            if bit == "1":
                return chain
            previous = flop_driving(bit)
            if previous is None:
                return None
            chain.append(previous)
        return None

    # Each RAM enable flop is reset from the last flop of a synchronizer;
    # collect those chains per port, FIFO and side.
    sync_flops = {}
    enables = []
    for name, cell in sorted(rams.items()):
        fifo = "tx" if ".u_tx_fifo." in name else "rx" if ".u_rx_fifo." in name else None
        if not name.startswith("g_port[") or fifo is None:
            errors.append(f"{name}: cannot tell its port and FIFO")
            continue
        port = int(name[len("g_port[")])
        for pin, side in (("WEA", "wr"), ("CEB", "rd")):
            flop = flop_driving(cell["connections"][pin][0])
            if flop is None:
                continue
            chains = [sync_chain(f) for f in flops_behind(cell_bit(cells[flop], "LSR"))]
            chains = [c for c in chains if c]
            if len(chains) != 1 or len(chains[0]) != 3:
                errors.append(f"{name}: {pin} flop not reset by one three-flop synchronizer")
                continue
            sync_flops.setdefault((port, fifo, side), set()).update(chains[0])
            enables.append((name, pin, port, flop))

    if len(enables) != 2 * RAM_COUNT:
        errors.append(f"{len(enables)} RAM enables traced to their reset, expected {2 * RAM_COUNT}")
    for fifo in ("tx", "rx"):
        for side in ("wr", "rd"):
            shared = sync_flops.get((0, fifo, side), set()) & sync_flops.get((1, fifo, side), set())
            if shared:
                errors.append(f"{fifo} FIFO {side} side: both ports use synchronizer flops {sorted(shared)}")

    # no enable flop of one port depends on the other port's synchronizers
    for name, pin, port, flop in enables:
        other = set().union(*(f for (p, _, _), f in sync_flops.items() if p != port))
        cone = set()
        for p in ("DI", "CE", "LSR"):
            cone |= flops_behind(cell_bit(cells[flop], p))
        if cone & other:
            errors.append(f"{name}: {pin} flop depends on port {1 - port}'s synchronizer")
    checked = len(enables)

    for line in errors[:40]:
        print("FAIL " + line)
    if errors:
        print(f"FAIL check_netlist: {len(errors)} violations")
        return 1
    outputs = sum(len(ports[p]["bits"]) for p in TILE_OUTPUTS)
    print(f"PASS check_netlist: {len(rams)} DP16KD read through their output registers, "
          f"{len(rams) * len(CONTROL_PINS)} control and address pins from flops or constants, "
          f"{checked} enables reset by their own port, {outputs} outputs to the tile from flops")
    return 0


def parameter_value(value):
    """An integer parameter as yosys writes it: a 32-bit binary string."""
    if isinstance(value, int):
        return value
    return int(value, 2) if set(value) <= {"0", "1"} else int(value)


def cell_bit(cell, port):
    bits = cell["connections"].get(port, [None])
    return bits[0]


if __name__ == "__main__":
    sys.exit(main())
