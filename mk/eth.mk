# Ethernet port and trace capture: unit tests, rebuild script cases, out-of-context timing

ETH_BUILD   := $(BUILD)/eth
ETH_SIM_SRC := $(sort $(wildcard rtl/proto/eth/*.v)) $(COMMON_SRC) $(IO_MODEL_SRC)
TRC_SIM_SRC := $(sort $(wildcard rtl/proto/trc/*.v)) $(COMMON_SRC)

UNIT_TESTS += test-eth-loop test-trc-capture test-trace-rebuild

.PHONY: test-eth-loop test-trc-capture test-trace-rebuild eth-lint eth-timing

$(ETH_BUILD):
	mkdir -p $@

test-eth-loop: | $(ETH_BUILD)
	iverilog -g2012 -I$(DEFS_DIR) -o $(ETH_BUILD)/tb_eth_loop.vvp -s tb_eth_loop \
	    tests/unit/eth/tb_eth_loop.sv $(ETH_SIM_SRC)
	vvp -n $(ETH_BUILD)/tb_eth_loop.vvp | tee $(ETH_BUILD)/tb_eth_loop.log
	grep -q '^PASS tb_eth_loop' $(ETH_BUILD)/tb_eth_loop.log

test-trc-capture: | $(ETH_BUILD)
	iverilog -g2012 -I$(DEFS_DIR) -o $(ETH_BUILD)/tb_trc_capture.vvp -s tb_trc_capture \
	    tests/unit/trc/tb_trc_capture.sv $(TRC_SIM_SRC)
	vvp -n $(ETH_BUILD)/tb_trc_capture.vvp | tee $(ETH_BUILD)/tb_trc_capture.log
	grep -q '^PASS tb_trc_capture' $(ETH_BUILD)/tb_trc_capture.log

# every good case must pass, every bad case must be rejected
test-trace-rebuild:
	for f in tests/cases/trace/good_*.txt; do \
	    python3 scripts/trace_rebuild.py $$f || { echo "FAIL rejected good capture $$f"; exit 1; }; \
	done
	for f in tests/cases/trace/bad_*.txt; do \
	    if python3 scripts/trace_rebuild.py $$f; then echo "FAIL accepted bad capture $$f"; exit 1; fi; \
	done
	echo "PASS test-trace-rebuild"

eth-lint:
	verilator --lint-only -Wall -I$(DEFS_DIR) --top-module eth_port $(ETH_SIM_SRC)
	verilator --lint-only -Wall -I$(DEFS_DIR) --top-module trc_capture $(TRC_SIM_SRC)

# out of context: synth_ecp5, then nextpnr with the MAC clocks at 125 MHz and core at 66.7 MHz
eth-timing: | $(ETH_BUILD)
	scripts/eth_timing.sh $(ETH_BUILD)
