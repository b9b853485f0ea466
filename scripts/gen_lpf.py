#!/usr/bin/env python3
"""Write constraints/capua.lpf from the pin and bank plan.

Fixed pins are listed by hand. Every other signal of a group takes a free
pin of its bank, nearest to the group's anchor or else in die order, and
pins with a clock or PLL input function are used only when no plain pin is
left. Usage: gen_lpf.py IODB OUT
"""

import json
import sys

PACKAGE = "CABGA554"


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


def sdram(c):
    ctrl = [f"sd{c}_cke", f"sd{c}_cs_n", f"sd{c}_ras_n", f"sd{c}_cas_n", f"sd{c}_we_n"]
    return ctrl + bus(f"sd{c}_ba", 2), bus(f"sd{c}_a", 12), bus(f"sd{c}_dqm", 4), bus(f"sd{c}_dq", 32)


# fixed pins: clock inputs on their PLL or PCLK pins, forwarded clocks on
# plain pins beside their groups
FIXED = {
    "clk_ref_25": "W2",
    "usb_clk": "C25",
    "eth0_rxc": "N6",
    "eth1_rxc": "H2",
    "eth0_txc": "J6",
    "eth1_txc": "L2",
    "sd0_clk": "AB24",
    "sd1_clk": "B16",
}

sd0_ctrl, sd0_a, sd0_dqm, sd0_dq = sdram(0)
sd1_ctrl, sd1_a, sd1_dqm, sd1_dq = sdram(1)

eth = {}
for p in (0, 1):
    eth[p] = ([f"eth{p}_rx_ctl"] + bus(f"eth{p}_rxd", 4),
              [f"eth{p}_tx_ctl"] + bus(f"eth{p}_txd", 4),
              [f"eth{p}_mdc", f"eth{p}_mdio", f"eth{p}_phy_rst_n"])

usb_side = bus("usb_be", 4) + ["usb_txe_n", "usb_rxf_n", "usb_wr_n", "usb_rd_n", "usb_oe_n",
                                "usb_siwu_n", "usb_rst_n", "usb_wakeup_n", "usb_data[31]"]

# bank: groups, each (anchor pin or None, signals), and pins kept free. A
# group with an anchor takes the free pins nearest to it.
PLAN = {
    7: ([("N6", eth[0][0]), ("J6", eth[0][1]), (None, eth[0][2])], []),
    6: ([("H2", eth[1][0]), ("L2", eth[1][1]), (None, eth[1][2]),
         (None, ["btn_n", "trig_in", "trig_out"]), (None, bus("led", 4))], []),
    0: ([(None, sd1_dq)], []),
    1: ([("A23", usb_side), ("B16", sd1_ctrl + sd1_a + sd1_dqm)], ["E13", "A24", "A25"]),
    2: ([(None, bus("usb_data", 31))], []),
    3: ([(None, sd0_dq), (None, sd0_dqm), (None, sd0_a)], []),
    4: ([("AB24", sd0_ctrl)], []),
}

VCCIO = {0: 3.3, 1: 3.3, 2: 3.3, 3: 3.3, 4: 3.3, 6: 2.5, 7: 2.5}


def attributes(name, bank):
    iotype = "LVCMOS25" if VCCIO[bank] == 2.5 else "LVCMOS33"
    base = name.split("[")[0]
    inputs = {"clk_ref_25", "usb_clk", "eth0_rxc", "eth1_rxc", "eth0_rx_ctl", "eth1_rx_ctl",
              "eth0_rxd", "eth1_rxd", "trig_in"}
    pulled = {"btn_n", "usb_txe_n", "usb_rxf_n", "usb_wakeup_n"}
    slow = {"led", "trig_out", "eth0_phy_rst_n", "eth1_phy_rst_n", "eth0_mdc", "eth1_mdc",
            "usb_rst_n"}
    if base in inputs:
        return f"IO_TYPE={iotype}"
    if base in pulled:
        return f"IO_TYPE={iotype} PULLMODE=UP"
    if base in ("eth0_mdio", "eth1_mdio"):
        return f"IO_TYPE={iotype} DRIVE=4 SLEWRATE=SLOW PULLMODE=UP"
    if base in slow:
        return f"IO_TYPE={iotype} DRIVE=4 SLEWRATE=SLOW"
    if base in ("usb_wr_n", "usb_rd_n", "usb_oe_n", "usb_siwu_n"):
        return f"IO_TYPE={iotype} DRIVE=8 SLEWRATE=FAST PULLMODE=UP"
    return f"IO_TYPE={iotype} DRIVE=8 SLEWRATE=FAST"


CLOCKS = [
    ("PORT", "clk_ref_25", "25"),
    ("PORT", "usb_clk", "100"),
    ("PORT", "eth0_rxc", "125"),
    ("PORT", "eth1_rxc", "125"),
    ("NET", "clk_root", "100"),
    ("NET", "clk_core", "50"),
    ("NET", "clk_tx", "125"),
    ("NET", "clk_tx90", "125"),
    ("NET", "clk_sdram0", "133.333"),
    ("NET", "clk_sdram0_shift", "133.333"),
    ("NET", "clk_sdram1", "133.333"),
    ("NET", "clk_sdram1_shift", "133.333"),
    ("NET", "clk_usb", "100"),
]


def main():
    iodb = json.load(open(sys.argv[1]))
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for pin, loc in iodb["packages"][PACKAGE].items():
        m = meta[(loc["row"], loc["col"], loc["pio"])]
        pins[pin] = (m["bank"], (loc["row"], loc["col"], loc["pio"]), m.get("function", ""))

    fixed_pins = set(FIXED.values())
    site = dict(FIXED)
    bank_of = {name: pins[pin][0] for name, pin in FIXED.items()}

    for bank, (groups, keep_free) in PLAN.items():
        order = sorted((p for p, v in pins.items() if v[0] == bank), key=lambda p: pins[p][1])
        free = [p for p in order if p not in fixed_pins and p not in keep_free]
        for anchor, names in groups:
            if anchor:
                ar, ac = pins[anchor][1][0], pins[anchor][1][1]
                free.sort(key=lambda p: abs(pins[p][1][0] - ar) + abs(pins[p][1][1] - ac))
            # plain pins first, then those with a clock or PLL function
            plain = [p for p in free if not pins[p][2]]
            special = [p for p in free if pins[p][2]]
            if len(names) > len(free):
                sys.exit(f"bank {bank}: no room for {names[0]}")
            chosen = plain[:len(names)] + special[:max(0, len(names) - len(plain))]
            chosen.sort(key=lambda p: pins[p][1])
            for name, pin in zip(names, chosen):
                site[name] = pin
                bank_of[name] = bank
                free.remove(pin)
            free.sort(key=lambda p: pins[p][1])

    out = ["# capua-vq pins, LFE5U-85F CABGA554. Generated by scripts/gen_lpf.py from",
           "# the pin and bank plan; edit the script, not this file.", ""]

    out.append("# clocks")
    for kind, name, mhz in CLOCKS:
        out.append(f'FREQUENCY {kind} "{name}" {mhz} MHZ;')
    out.append("")

    sections = [
        ("board, bank 6", lambda n: n in ("clk_ref_25", "btn_n", "trig_in", "trig_out") or n.startswith("led")),
        ("RGMII port 0, bank 7", lambda n: n.startswith("eth0_")),
        ("RGMII port 1, bank 6", lambda n: n.startswith("eth1_")),
        ("SDRAM channel 0, banks 3 and 4", lambda n: n.startswith("sd0_")),
        ("SDRAM channel 1, banks 0 and 1", lambda n: n.startswith("sd1_")),
        ("USB FIFO, banks 1 and 2", lambda n: n.startswith("usb_")),
    ]
    for title, match in sections:
        out.append(f"# {title}")
        for name in sorted((n for n in site if match(n)), key=lambda n: (pins[site[n]][0], pins[site[n]][1])):
            out.append(f'LOCATE COMP "{name}" SITE "{site[name]}";')
            out.append(f'IOBUF PORT "{name}" {attributes(name, bank_of[name])};')
        out.append("")

    open(sys.argv[2], "w").write("\n".join(out))


if __name__ == "__main__":
    main()
