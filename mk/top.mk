# lint of the whole design, host bridge smoke test, pin check

UNIT_TESTS += test-hb check-pins

.PHONY: test-hb check-pins

TRELLIS_IODB ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json

# Lint: the prototype core with behavioural models, then the top level with
# the ECP5 models and yosys's own cell library. That library declares its
# flip-flop cells twice and uses specify blocks, so MODDUP and SPECIFYIGN are
# off in the second pass only, and its files are exempt from our rules.
YOSYS_ECP5 := $(dir $(YOSYS_CELLS))

lint:
	@mkdir -p $(BUILD)/top
	test -f $(YOSYS_CELLS)
	verilator --lint-only -Wall -I$(DEFS_DIR) --top-module capua_core $(CORE_SIM_SRC)
	printf '`verilator_config\nlint_off -file "%s*"\n' $(YOSYS_ECP5) > $(BUILD)/top/cells.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-MODDUP -I$(DEFS_DIR) -I$(YOSYS_ECP5) \
	    --top-module capua_top $(BUILD)/top/cells.vlt $(YOSYS_CELLS) $(YOSYS_ECP5)cells_sim.v \
	    $(IMAGE_SRC)

HB_TB_SRC := tests/unit/hb/tb_hb.sv $(sort $(wildcard rtl/proto/hb/*.v)) $(COMMON_SRC) $(IO_MODEL_SRC)

test-hb:
	@mkdir -p $(BUILD)/top
	iverilog -g2012 -I$(DEFS_DIR) -o $(BUILD)/top/tb_hb.vvp $(HB_TB_SRC)
	vvp -n $(BUILD)/top/tb_hb.vvp > $(BUILD)/top/tb_hb.log
	grep FAIL $(BUILD)/top/tb_hb.log || true
	! grep -q FAIL $(BUILD)/top/tb_hb.log
	grep '^PASS: tb_hb' $(BUILD)/top/tb_hb.log

# the pin check must pass on the constraints, fail on the broken copy, and
# print the expected error for each planted fault in mutations.txt
PIN_CASES := tests/cases/pins

check-pins:
	@mkdir -p $(BUILD)/top/pins
	python3 scripts/check_pins.py constraints/capua.lpf
	python3 scripts/gen_lpf.py $(TRELLIS_IODB) $(BUILD)/top/pins/regenerated.lpf
	diff -u $(BUILD)/top/pins/regenerated.lpf constraints/capua.lpf
	! python3 scripts/check_pins.py $(PIN_CASES)/broken.lpf > $(BUILD)/top/pins/broken.log
	test $$(grep -c '^ERROR' $(BUILD)/top/pins/broken.log) -eq 4
	grep -v '^#' $(PIN_CASES)/mutations.txt | { n=0; while IFS=$$'\t' read -r expr expect; do \
	    n=$$((n + 1)); sed -e "$$expr" constraints/capua.lpf > $(BUILD)/top/pins/mutant_$$n.lpf; \
	    if python3 scripts/check_pins.py $(BUILD)/top/pins/mutant_$$n.lpf > $(BUILD)/top/pins/mutant_$$n.log; then \
	        echo "mutant $$n passed: $$expr"; exit 1; fi; \
	    grep -qF "ERROR: $$expect" $(BUILD)/top/pins/mutant_$$n.log || { echo "mutant $$n: no '$$expect'"; exit 1; }; \
	    done; echo "$$n planted pin faults caught"; test $$n -ge 17; }

# out-of-context timing of the reposting agent, the host-side merge and the
# register bus arbiter at 66.7 MHz, with the cell counts of each, then of the
# bridge on its two clocks (usb at 133.3 MHz, core at 66.7 MHz). Only figures
# after routing count. The check fails on a unit that misses, e.g.
# HB_UNITS=hb_regbus_arb HB_FREQ=500, or HB_USB_FREQ=500 for the bridge.
HB_OOC   := $(BUILD)/top/ooc
HB_UNITS ?= hb_agent hb_host_merge hb_regbus_arb
HB_FREQ  ?= 66.7
HB_USB_FREQ ?= 133.3

# The bridge's pad registers are the I/O cell models here, timed as fabric
# flip-flops, because an out-of-context run has no pads for the ECP5 cells.
HB_BRIDGE_SRC := rtl/proto/hb/hb_bridge.v rtl/proto/hb/hb_cmd.v rtl/proto/hb/hb_usb_fifo.v \
                 rtl/proto/hb/hb_sync_fifo.v $(COMMON_SRC) $(IO_MODEL_SRC)

.PHONY: hb-timing
hb-timing:
	@mkdir -p $(HB_OOC)
	for top in $(HB_UNITS); do \
	    yosys -q -l $(HB_OOC)/$$top.synth.log -p "read_verilog -I$(DEFS_DIR) rtl/proto/hb/$$top.v \
	        rtl/proto/hb/hb_sync_fifo.v; synth_ecp5 -nowidelut -top $$top -json $(HB_OOC)/$$top.json; \
	        tee -q -o $(HB_OOC)/$$top.stat.txt stat"; \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq $(HB_FREQ) --placer static \
	        --json $(HB_OOC)/$$top.json -l $(HB_OOC)/$$top.pnr.log > /dev/null 2>&1; \
	    echo "$$top: $$(sed -n '/Routing complete/,$$p' $(HB_OOC)/$$top.pnr.log | grep 'Max frequency' | tail -1)"; \
	done | tee $(HB_OOC)/summary.txt
	yosys -q -l $(HB_OOC)/hb_bridge.synth.log -p "read_verilog -I$(DEFS_DIR) $(HB_BRIDGE_SRC); \
	    synth_ecp5 -nowidelut -top hb_bridge -json $(HB_OOC)/hb_bridge.json; tee -q -o $(HB_OOC)/hb_bridge.stat.txt stat"
	printf 'ctx.addClock("clk_usb", $(HB_USB_FREQ))\nctx.addClock("clk", $(HB_FREQ))\n' > $(HB_OOC)/hb_bridge.clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --pre-pack $(HB_OOC)/hb_bridge.clocks.py --json $(HB_OOC)/hb_bridge.json \
	    -l $(HB_OOC)/hb_bridge.pnr.log > /dev/null 2>&1 || true
	sed -n '/Routing complete/,$$p' $(HB_OOC)/hb_bridge.pnr.log | grep 'Max frequency' | sed 's/^/hb_bridge: /' \
	    | tee -a $(HB_OOC)/summary.txt
	! grep -q FAIL $(HB_OOC)/summary.txt
	[ $$(grep -c PASS $(HB_OOC)/summary.txt) -eq $$(($(words $(HB_UNITS)) + 2)) ]
	grep -E 'LUT4|TRELLIS_DPR16X4|TRELLIS_FF|CCU2C|DP16KD' $(HB_OOC)/*.stat.txt
