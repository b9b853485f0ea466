# memory arbiter, payload movers and completion reorderers

LANE_BUILD := $(BUILD)/lane
LANE_TB    := tests/unit/lane
LANE_IV    := iverilog -g2012 -I$(DEFS_DIR)
LANE_SRAM  := rtl/wrap/model/vq_sram_1r1w.v
LANE_MOVER := rtl/tile/vq_mover.v rtl/tile/vq_mover_tx.v rtl/tile/vq_mover_rx.v $(LANE_SRAM)

# run a testbench and fail unless it prints PASS and no ERROR
define lane_run
	mkdir -p $(LANE_BUILD)
	$(LANE_IV) -o $(LANE_BUILD)/$(1) $(2)
	vvp -n $(LANE_BUILD)/$(1) | tee $(LANE_BUILD)/$(1).out
	grep -q '^PASS' $(LANE_BUILD)/$(1).out
	! grep -q 'ERROR' $(LANE_BUILD)/$(1).out
endef

.PHONY: test-lane-memarb test-lane-mover-tx test-lane-mover-rx test-lane-cpl

test-lane-memarb:
	$(call lane_run,tb_memarb,$(LANE_TB)/tb_memarb.sv rtl/tile/vq_memarb.v)

test-lane-mover-tx:
	$(call lane_run,tb_mover_tx,$(LANE_TB)/tb_mover_tx.sv $(LANE_TB)/lane_mem.sv $(LANE_MOVER))

test-lane-mover-rx:
	$(call lane_run,tb_mover_rx,$(LANE_TB)/tb_mover_rx.sv $(LANE_TB)/lane_mem.sv $(LANE_MOVER))

test-lane-cpl:
	$(call lane_run,tb_cpl,$(LANE_TB)/tb_cpl.sv $(LANE_TB)/lane_mem.sv rtl/tile/vq_cpl.v $(LANE_SRAM))

UNIT_TESTS += test-lane-memarb test-lane-mover-tx test-lane-mover-rx test-lane-cpl

# planted faults, each must make its smoke test fail (about 10 minutes)
.PHONY: test-lane-planted
test-lane-planted:
	bash $(LANE_TB)/planted.sh $(LANE_BUILD)

# out-of-context synthesis and place and route of each unit at 66.7 MHz
LANE_UNITS := memarb:vq_memarb:0 mover_tx:vq_mover:0 mover_rx:vq_mover:1 cpl:vq_cpl:0
LANE_RTL   := rtl/tile/vq_memarb.v rtl/tile/vq_mover.v rtl/tile/vq_mover_tx.v rtl/tile/vq_mover_rx.v \
              rtl/tile/vq_cpl.v rtl/wrap/ecp5/vq_sram_1r1w.v

.PHONY: lane-timing
lane-timing:
	mkdir -p $(LANE_BUILD)/ooc
	for unit in $(LANE_UNITS); do \
	    name=$${unit%%:*}; rest=$${unit#*:}; top=$${rest%%:*}; lane=$${rest#*:}; \
	    param=""; [ $$top = vq_memarb ] || param="chparam -set LANE $$lane $$top;"; \
	    yosys -q -l $(LANE_BUILD)/ooc/$$name.synth.log -p "read_verilog -I$(DEFS_DIR) -DSYNTHESIS $(LANE_RTL); $$param synth_ecp5 -nowidelut -top $$top -json $(LANE_BUILD)/ooc/$$name.json"; \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 66.7 --placer static \
	        --json $(LANE_BUILD)/ooc/$$name.json -l $(LANE_BUILD)/ooc/$$name.pnr.log > /dev/null 2>&1; \
	    echo "$$name: $$(grep 'Max frequency' $(LANE_BUILD)/ooc/$$name.pnr.log | tail -1)"; \
	done | tee $(LANE_BUILD)/ooc/summary.txt
	! grep -q FAIL $(LANE_BUILD)/ooc/summary.txt
	[ $$(grep -c PASS $(LANE_BUILD)/ooc/summary.txt) -eq 4 ]
	python3 scripts/port_flops.py $(LANE_BUILD)/ooc/mover_rx.json vq_mover $(LANE_RX_PORTS)

# Out of context, nextpnr leaves port paths untimed, so the RX mover's frame
# stream is checked in its netlist instead: rx_ready from a flop, and the
# port's beats into flops through at most four LUTs and no carry chain.
LANE_RX_PORTS := --outputs rx_ready --inputs rx_valid,rx_data,rx_bytes,rx_last --depth 4

.PHONY: test-lane-ports
test-lane-ports:
	mkdir -p $(LANE_BUILD)/ports
	yosys -q -l $(LANE_BUILD)/ports/mover_rx.synth.log -p "read_verilog -I$(DEFS_DIR) -DSYNTHESIS $(LANE_RTL); \
	    chparam -set LANE 1 vq_mover; synth_ecp5 -nowidelut -top vq_mover -json $(LANE_BUILD)/ports/mover_rx.json"
	python3 scripts/port_flops.py $(LANE_BUILD)/ports/mover_rx.json vq_mover $(LANE_RX_PORTS)

UNIT_TESTS += test-lane-ports
