# Ethernet port and trace capture: unit tests, rebuild script cases, out-of-context timing

ETH_BUILD   := $(BUILD)/eth
ETH_SIM_SRC := $(sort $(wildcard rtl/proto/eth/*.v rtl/proto/eth/model/*.v)) $(COMMON_SRC) $(IO_MODEL_SRC)
TRC_SIM_SRC := $(sort $(wildcard rtl/proto/trc/*.v)) $(COMMON_SRC)

UNIT_TESTS += test-eth-fifo test-eth-loop test-eth-slice test-trc-capture test-trace-rebuild

.PHONY: test-eth-fifo test-eth-loop test-eth-slice test-trc-capture test-trace-rebuild eth-lint eth-timing test-eth-faults eth-netlist

lint: eth-lint
full: eth-timing eth-netlist test-eth-faults

$(ETH_BUILD):
	mkdir -p $@

# the frame FIFO with a slow writer and a fast reader (TX), then the reverse (RX)
ETH_FIFO_SRC := rtl/proto/eth/eth_frame_fifo.v rtl/proto/eth/model/eth_fifo_ram.v \
                rtl/common/cdc_reset_sync.v rtl/common/cdc_reset_peer.v rtl/common/cdc_ptr_sync.v rtl/common/cdc_sync.v

# The RX port FIFO hands over whole commit points (WHOLE_FRAMES), so it is
# also run that way with the RX clocks.
test-eth-fifo: | $(ETH_BUILD)
	iverilog -g2012 -I$(DEFS_DIR) -o $(ETH_BUILD)/tb_eth_fifo.vvp -s tb_eth_fifo \
	    tests/unit/eth/tb_eth_fifo.sv $(ETH_FIFO_SRC)
	iverilog -g2012 -I$(DEFS_DIR) -P tb_eth_fifo.WHOLE_FRAMES=1 -o $(ETH_BUILD)/tb_eth_fifo_whole.vvp \
	    -s tb_eth_fifo tests/unit/eth/tb_eth_fifo.sv $(ETH_FIFO_SRC)
	vvp -n $(ETH_BUILD)/tb_eth_fifo.vvp +wr_half=10000 +rd_half=4000 | tee $(ETH_BUILD)/tb_eth_fifo_tx.log
	vvp -n $(ETH_BUILD)/tb_eth_fifo.vvp +wr_half=4000 +rd_half=10000 | tee $(ETH_BUILD)/tb_eth_fifo_rx.log
	vvp -n $(ETH_BUILD)/tb_eth_fifo_whole.vvp +wr_half=4000 +rd_half=10000 | tee $(ETH_BUILD)/tb_eth_fifo_whole.log
	grep -q '^PASS tb_eth_fifo' $(ETH_BUILD)/tb_eth_fifo_tx.log
	grep -q '^PASS tb_eth_fifo' $(ETH_BUILD)/tb_eth_fifo_rx.log
	grep -q '^PASS tb_eth_fifo' $(ETH_BUILD)/tb_eth_fifo_whole.log

test-eth-loop: | $(ETH_BUILD)
	iverilog -g2012 -I$(DEFS_DIR) -o $(ETH_BUILD)/tb_eth_loop.vvp -s tb_eth_loop \
	    tests/unit/eth/tb_eth_loop.sv $(ETH_SIM_SRC)
	vvp -n $(ETH_BUILD)/tb_eth_loop.vvp | tee $(ETH_BUILD)/tb_eth_loop.log
	grep -q '^PASS tb_eth_loop' $(ETH_BUILD)/tb_eth_loop.log

test-eth-slice: | $(ETH_BUILD)
	iverilog -g2012 -I$(DEFS_DIR) -o $(ETH_BUILD)/tb_eth_tx_slice.vvp -s tb_eth_tx_slice \
	    tests/unit/eth/tb_eth_tx_slice.sv rtl/proto/eth/eth_tx_slice.v
	vvp -n $(ETH_BUILD)/tb_eth_tx_slice.vvp | tee $(ETH_BUILD)/tb_eth_tx_slice.log
	grep -q '^PASS tb_eth_tx_slice' $(ETH_BUILD)/tb_eth_tx_slice.log

test-trc-capture: | $(ETH_BUILD)
	iverilog -g2012 -I$(DEFS_DIR) -o $(ETH_BUILD)/tb_trc_capture.vvp -s tb_trc_capture \
	    tests/unit/trc/tb_trc_capture.sv $(TRC_SIM_SRC)
	vvp -n $(ETH_BUILD)/tb_trc_capture.vvp | tee $(ETH_BUILD)/tb_trc_capture.log
	grep -q '^PASS tb_trc_capture' $(ETH_BUILD)/tb_trc_capture.log

# Every good case must pass, every bad case must be rejected with its own
# verdict (exit status 1 and a FAIL line, so a crash does not count) and every
# unreadable case with exit status 2. The planted faults then run on a
# made-up capture and on the start of a real one.
TRACE_CASES := tests/cases/trace

test-trace-rebuild: | $(ETH_BUILD)
	for f in $(TRACE_CASES)/good_*.txt $(TRACE_CASES)/real_*.txt; do \
	    python3 scripts/trace_rebuild.py --quiet $$f > $(ETH_BUILD)/rebuild.log || { cat $(ETH_BUILD)/rebuild.log; \
	        echo "FAIL rejected good capture $$f"; exit 1; }; \
	    echo "$$f: $$(grep '^requests' $(ETH_BUILD)/rebuild.log)"; \
	done
	for f in $(TRACE_CASES)/bad_*.txt; do \
	    status=0; python3 scripts/trace_rebuild.py --quiet $$f > $(ETH_BUILD)/rebuild.log || status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q '^FAIL' $(ETH_BUILD)/rebuild.log; then \
	        cat $(ETH_BUILD)/rebuild.log; echo "FAIL bad capture $$f: exit status $$status"; exit 1; fi; \
	    echo "$$f: $$(grep -m1 -E '^(broken|lost):' $(ETH_BUILD)/rebuild.log)"; \
	done
	for f in $(TRACE_CASES)/unreadable_*.txt; do \
	    status=0; python3 scripts/trace_rebuild.py $$f 2> $(ETH_BUILD)/rebuild.log || status=$$?; \
	    [ $$status -eq 2 ] || { echo "FAIL unreadable capture $$f: exit status $$status"; exit 1; }; \
	done
	python3 tests/unit/trc/rebuild_faults.py $(TRACE_CASES)/good_start.txt
	python3 tests/unit/trc/rebuild_faults.py $(TRACE_CASES)/real_start.txt
	echo "PASS test-trace-rebuild"

# each planted fault must make its smoke testbench fail (about ten minutes)
test-eth-faults: | $(ETH_BUILD)
	python3 tests/unit/eth/plant_faults.py $(ETH_BUILD)/faults

eth-lint:
	verilator --lint-only -Wall -I$(DEFS_DIR) --top-module eth_port $(ETH_SIM_SRC)
	verilator --lint-only -Wall -I$(DEFS_DIR) --top-module trc_capture $(TRC_SIM_SRC)

# Out of context, with the I/O cell models in the fabric, because the DDR
# cells of the image need pads that an out-of-context run does not have. The
# FIFO RAMs are the image's block RAMs with their output registers.
ETH_OOC_SRC := $(sort $(wildcard rtl/proto/eth/*.v rtl/proto/eth/ecp5/*.v)) $(COMMON_SRC) $(IO_MODEL_SRC)

# Each clock is constrained a third above its own rate (125 MHz tx and rx,
# 50 MHz core), so that the port keeps that margin for the full image.
ETH_SEED ?= 1

eth-timing: | $(ETH_BUILD)
	yosys -q -l $(ETH_BUILD)/eth_synth.log -p "read_verilog -I$(DEFS_DIR) $(ETH_OOC_SRC); \
	    synth_ecp5 -nowidelut -top eth_port -json $(ETH_BUILD)/eth_port.json; stat"
	printf '%s\n' 'ctx.addClock("clk", 66.7)' 'ctx.addClock("clk_tx", 166.7)' \
	    'ctx.addClock("clk_tx90", 166.7)' 'ctx.addClock("clk_rx", 166.7)' > $(ETH_BUILD)/eth_clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed $(ETH_SEED) \
	    --json $(ETH_BUILD)/eth_port.json --pre-pack $(ETH_BUILD)/eth_clocks.py \
	    --report $(ETH_BUILD)/eth_timing.json -l $(ETH_BUILD)/eth_pnr.log
	yosys -q -l $(ETH_BUILD)/trc_synth.log -p "read_verilog -I$(DEFS_DIR) $(TRC_SIM_SRC); \
	    synth_ecp5 -nowidelut -top trc_capture -json $(ETH_BUILD)/trc_capture.json; stat"
	printf '%s\n' 'ctx.addClock("clk", 66.7)' > $(ETH_BUILD)/trc_clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed $(ETH_SEED) \
	    --json $(ETH_BUILD)/trc_capture.json --pre-pack $(ETH_BUILD)/trc_clocks.py \
	    --report $(ETH_BUILD)/trc_timing.json -l $(ETH_BUILD)/trc_pnr.log
	grep "Max frequency" $(ETH_BUILD)/eth_pnr.log | tail -n 3 > $(ETH_BUILD)/fmax.txt
	grep "Max frequency" $(ETH_BUILD)/trc_pnr.log | tail -n 1 >> $(ETH_BUILD)/fmax.txt
	cat $(ETH_BUILD)/fmax.txt
	! grep -q "FAIL at" $(ETH_BUILD)/fmax.txt
	test $$(grep -c "PASS at" $(ETH_BUILD)/fmax.txt) -eq 4

# Two ports synthesized together, as in the image: every block-RAM control
# and address pin comes from a flop, and no port uses the other's reset
# synchronizers.
eth-netlist: | $(ETH_BUILD)
	yosys -q -l $(ETH_BUILD)/pair_synth.log -p "read_verilog -I$(DEFS_DIR) tests/unit/eth/eth_pair.v $(ETH_OOC_SRC); \
	    synth_ecp5 -nowidelut -top eth_pair -json $(ETH_BUILD)/eth_pair.json; stat"
	python3 tests/unit/eth/check_netlist.py $(ETH_BUILD)/eth_pair.json
