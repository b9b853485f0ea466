# fetch slice: lint, smoke testbench on every lane, planted faults, out-of-context timing

FETCH_BUILD := $(BUILD)/fetch
FETCH_RTL   := rtl/tile/vq_fetch.v rtl/tile/vq_fetch_fifo.v
FETCH_TB    := tests/unit/fetch/tb_vq_fetch.sv
FETCH_IV    := iverilog -g2012 -I$(DEFS_DIR)
FETCH_LANES := 0 1 2 3
FETCH_FREQ  := 66.7

UNIT_TESTS += test-fetch test-fetch-faults

.PHONY: lint-fetch test-fetch test-fetch-faults timing-fetch

lint: lint-fetch
full: timing-fetch

$(FETCH_BUILD):
	mkdir -p $@

lint-fetch:
	for lane in $(FETCH_LANES); do \
	    verilator --lint-only -Wall -I$(DEFS_DIR) -GLANE=$$lane --top-module vq_fetch \
	        $(FETCH_RTL) rtl/wrap/model/vq_sram_1r1w.v || exit 1; done

test-fetch: | $(FETCH_BUILD)
	for lane in $(FETCH_LANES); do \
	    $(FETCH_IV) -P tb_vq_fetch.LANE=$$lane -o $(FETCH_BUILD)/tb_lane$$lane.vvp \
	        $(FETCH_TB) $(FETCH_RTL) rtl/wrap/model/vq_sram_1r1w.v || exit 1; \
	    vvp -n $(FETCH_BUILD)/tb_lane$$lane.vvp > $(FETCH_BUILD)/tb_lane$$lane.log || exit 1; \
	    grep '^PASS\|^FAIL' $(FETCH_BUILD)/tb_lane$$lane.log; \
	    grep -q '^PASS' $(FETCH_BUILD)/tb_lane$$lane.log || exit 1; done

# Every planted fault must turn the smoke testbench from PASS to FAIL.
test-fetch-faults: | $(FETCH_BUILD)
	python3 tests/unit/fetch/plant_fault.py --list > $(FETCH_BUILD)/faults.txt
	while read fault lane; do \
	    python3 tests/unit/fetch/plant_fault.py $$fault rtl/tile/vq_fetch.v \
	        $(FETCH_BUILD)/fault_$$fault.v || exit 1; \
	    $(FETCH_IV) -P tb_vq_fetch.LANE=$$lane -o $(FETCH_BUILD)/fault_$$fault.vvp $(FETCH_TB) \
	        $(FETCH_BUILD)/fault_$$fault.v rtl/tile/vq_fetch_fifo.v rtl/wrap/model/vq_sram_1r1w.v || exit 1; \
	    timeout 300 vvp -n $(FETCH_BUILD)/fault_$$fault.vvp > $(FETCH_BUILD)/fault_$$fault.log || true; \
	    if grep -q '^PASS' $(FETCH_BUILD)/fault_$$fault.log || ! grep -q '^FAIL' $(FETCH_BUILD)/fault_$$fault.log; \
	    then echo "fault $$fault not caught"; exit 1; fi; \
	    echo "fault $$fault caught: $$(grep -m1 '^FAIL' $(FETCH_BUILD)/fault_$$fault.log)"; \
	done < $(FETCH_BUILD)/faults.txt

timing-fetch: | $(FETCH_BUILD)
	yosys -q -l $(FETCH_BUILD)/synth.log -p "read_verilog -I$(DEFS_DIR) $(FETCH_RTL) rtl/wrap/ecp5/vq_sram_1r1w.v; \
	    synth_ecp5 -nowidelut -top vq_fetch -json $(FETCH_BUILD)/vq_fetch.json; stat"
	! grep -q '^ *[0-9]\+ *MULT18X18D\|Drivers conflicting' $(FETCH_BUILD)/synth.log
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq $(FETCH_FREQ) --placer static \
	    --json $(FETCH_BUILD)/vq_fetch.json --report $(FETCH_BUILD)/timing.json -l $(FETCH_BUILD)/pnr.log
	grep "TRELLIS_COMB\|TRELLIS_RAMW\|DP16KD" $(FETCH_BUILD)/pnr.log | tail -n 3
	grep "Max frequency" $(FETCH_BUILD)/pnr.log | tail -n 1 | tee $(FETCH_BUILD)/fmax.txt
	grep -q "PASS at" $(FETCH_BUILD)/fmax.txt
