# image flow: synthesis, pack, place and route, bitstream
#
# Each stage's stamp is named after a hash of its inputs and settings, so a
# stage reruns when their content changes and never on a date alone.

IMAGE_DIR := $(BUILD)/image
SEED      ?= 1

.PHONY: pnr bit

# hashes are taken only for the stage being built
.SECONDEXPANSION:

# synthesis
SYNTH_SCRIPT = read_verilog -I$(DEFS_DIR) $(IMAGE_SRC); \
               synth_ecp5 -nowidelut -top capua_top -json $(IMAGE_DIR)/capua.json; \
               tee -q -o $(IMAGE_DIR)/utilisation.txt stat
SYNTH_HASH = $(shell { cat $(IMAGE_SRC) $(wildcard $(DEFS_DIR)/*.vh); \
                       echo '$(SYNTH_SCRIPT)'; yosys -V; } | sha256sum | cut -c1-16)

synth: $$(IMAGE_DIR)/synth-$$(SYNTH_HASH).done

$(IMAGE_DIR)/synth-%.done:
	@mkdir -p $(IMAGE_DIR)
	rm -f $(IMAGE_DIR)/synth-*.done $(IMAGE_DIR)/pack-*.done
	yosys -q -l $(IMAGE_DIR)/synth.log -p '$(SYNTH_SCRIPT)'
	test -s $(IMAGE_DIR)/capua.json
	! grep -A2 'Drivers conflicting' $(IMAGE_DIR)/synth.log
	grep -E 'LUT4|TRELLIS_DPR16X4|DP16KD|EHXPLLL|TRELLIS_IO|MULT18X18D|CCU2C|TRELLIS_FF' \
	    $(IMAGE_DIR)/utilisation.txt | tail -n 8
	touch $@

# packing for the device
DEVICE   := --85k --package CABGA554 --speed 8
LPF      := constraints/capua.lpf
PACK_HASH = $(shell { echo $(SYNTH_HASH) '$(DEVICE)'; cat $(LPF); nextpnr-ecp5 --version 2>&1; } | \
                    sha256sum | cut -c1-16)

pack: $$(IMAGE_DIR)/pack-$$(PACK_HASH).done

$(IMAGE_DIR)/pack-%.done: $$(IMAGE_DIR)/synth-$$(SYNTH_HASH).done
	rm -f $(IMAGE_DIR)/pack-*.done
	nextpnr-ecp5 $(DEVICE) --json $(IMAGE_DIR)/capua.json --lpf $(LPF) --pack-only \
	    --log $(IMAGE_DIR)/pack.log
	touch $@

# place and route, one directory per seed and router; nextpnr's exit status is the result
ROUTER   ?= router1
SEED_DIR := $(IMAGE_DIR)/seed_$(SEED)$(if $(filter router2,$(ROUTER)),_router2)

pnr: $$(IMAGE_DIR)/synth-$$(SYNTH_HASH).done
	@mkdir -p $(SEED_DIR)
	nextpnr-ecp5 $(DEVICE) --json $(IMAGE_DIR)/capua.json --lpf $(LPF) --placer static \
	    --router $(ROUTER) --seed $(SEED) --textcfg $(SEED_DIR)/capua.config \
	    --report $(SEED_DIR)/report.json --detailed-timing-report --sdf $(SEED_DIR)/capua.sdf \
	    --placed-svg $(SEED_DIR)/placed.svg --log $(SEED_DIR)/nextpnr.log

# bitstream from the routed seed
bit:
	test -s $(SEED_DIR)/capua.config
	ecppack --compress $(SEED_DIR)/capua.config $(SEED_DIR)/capua.bit

# logic cells per instance, from a synthesis that keeps the hierarchy
AREA_TOP ?= capua_top
AREA_DIR := $(BUILD)/area/$(AREA_TOP)
AREA_DEPTH ?= 3
AREA_SCRIPT = read_verilog -I$(DEFS_DIR) $(IMAGE_SRC); \
              synth_ecp5 -nowidelut -noflatten -top $(AREA_TOP); \
              tee -q -o $(AREA_DIR)/stat.txt stat

.PHONY: area
area:
	@mkdir -p $(AREA_DIR)
	yosys -q -l $(AREA_DIR)/synth.log -p '$(AREA_SCRIPT)'
	python3 scripts/area_report.py $(AREA_DIR)/stat.txt $(AREA_TOP) $(AREA_DEPTH) | tee $(AREA_DIR)/area.txt

# crossings of the synthesized image against the table in the clock plan
.PHONY: test-cdc-netlist cdc-check test-pnr-checks
UNIT_TESTS += test-cdc-netlist test-pnr-checks

test-cdc-netlist: synth
	python3 scripts/cdc_check.py netlist doc/clocks_resets.rst $(IMAGE_DIR)/capua.json

# routed crossing delays of the seed in directory $(1)
CDC_ROUTED = python3 scripts/cdc_check.py routed doc/clocks_resets.rst $(IMAGE_DIR)/capua.json \
    $(1)/capua.sdf --report $(1)/report.json --pins $(1)/cdc_pins.txt | tee $(1)/cdc_check.txt

# clocks, hold and crossings of one routed seed, both reported before either fails
cdc-check:
	status=0; \
	python3 scripts/pnr_summary.py $(SEED_DIR) || status=1; \
	$(call CDC_ROUTED,$(SEED_DIR)) || status=1; \
	exit $$status

# Both checks on their own cases. The summary must read hold from a real
# post-route log, and fail on a copy with a violation block inserted and on
# one cut before its clock lines. The crossing check must pass a small
# two-clock design, then fail on it with a flop planted on the far clock, with
# two bounds tightened below the routed figures and with a row that is not built.
# Both must fail when nextpnr's report disagrees with their sums of the SDF.
PNR_CASES := tests/cases/pnr
CDC_CASES := tests/cases/cdc
CDC_TEST  := $(BUILD)/cdc-test
CDC_SMALL := $(COMMON_SRC) $(CDC_CASES)/cdc_small.v

test-pnr-checks:
	@mkdir -p $(CDC_TEST)/seed_1
	! python3 scripts/pnr_summary.py $(PNR_CASES)/clean/seed_3 > $(CDC_TEST)/clean.txt
	grep -q '^hold   violations  0 ' $(CDC_TEST)/clean.txt
	test "$$(grep -c '^pnr_summary:' $(CDC_TEST)/clean.txt)" = 1
	grep -q '^pnr_summary: 5 clock result' $(CDC_TEST)/clean.txt
	! python3 scripts/pnr_summary.py $(PNR_CASES)/hold/seed_3 > $(CDC_TEST)/hold.txt
	grep -q 'seed 3: 1 hold violation(s), worst listed slack -0.39 ns' $(CDC_TEST)/hold.txt
	! python3 scripts/pnr_summary.py $(PNR_CASES)/cut/seed_3 > $(CDC_TEST)/cut.txt
	grep -q 'seed 3: no per-clock lines in the post-route timing report' $(CDC_TEST)/cut.txt
	yosys -q -l $(CDC_TEST)/small.log -p "read_verilog $(CDC_SMALL); \
	    synth_ecp5 -nowidelut -top cdc_small -json $(CDC_TEST)/small.json"
	yosys -q -l $(CDC_TEST)/planted.log -p "read_verilog -DPLANT_UNSYNC $(CDC_SMALL); \
	    synth_ecp5 -nowidelut -top cdc_small -json $(CDC_TEST)/planted.json"
	python3 scripts/cdc_check.py netlist $(CDC_CASES)/small_crossings.rst $(CDC_TEST)/small.json
	! python3 scripts/cdc_check.py netlist $(CDC_CASES)/small_crossings.rst $(CDC_TEST)/planted.json \
	    > $(CDC_TEST)/planted.txt
	grep -q '^FAIL unlisted crossing into clk_b: 1 pin(s) like raw_b_TRELLIS_FF_Q.DI from clk_a' \
	    $(CDC_TEST)/planted.txt
	nextpnr-ecp5 $(DEVICE) --json $(CDC_TEST)/small.json --lpf $(CDC_CASES)/cdc_small.lpf --seed 1 \
	    --report $(CDC_TEST)/seed_1/report.json --detailed-timing-report \
	    --sdf $(CDC_TEST)/seed_1/capua.sdf --log $(CDC_TEST)/seed_1/nextpnr.log -q
	python3 scripts/pnr_summary.py $(CDC_TEST)/seed_1
	python3 scripts/cdc_check.py routed $(CDC_CASES)/small_crossings.rst $(CDC_TEST)/small.json \
	    $(CDC_TEST)/seed_1/capua.sdf --report $(CDC_TEST)/seed_1/report.json
	! python3 scripts/cdc_check.py routed $(CDC_CASES)/small_tight.rst $(CDC_TEST)/small.json \
	    $(CDC_TEST)/seed_1/capua.sdf > $(CDC_TEST)/tight.txt
	grep -q "^FAIL row 'word write pointer' at u_fifo.u_wr2rd: bit skew is" $(CDC_TEST)/tight.txt
	grep -q "^FAIL row 'flag' at u_flag: delay is" $(CDC_TEST)/tight.txt
	! python3 scripts/cdc_check.py routed $(CDC_CASES)/small_missing.rst $(CDC_TEST)/small.json \
	    $(CDC_TEST)/seed_1/capua.sdf > $(CDC_TEST)/missing.txt
	grep -q "^FAIL row 'echo': no crossing found at u_echo" $(CDC_TEST)/missing.txt
	@mkdir -p $(CDC_TEST)/seed_2
	cp $(CDC_TEST)/seed_1/nextpnr.log $(CDC_TEST)/seed_1/capua.sdf $(CDC_TEST)/seed_2/
	python3 $(CDC_CASES)/shift_report.py $(CDC_TEST)/seed_1/report.json $(CDC_TEST)/seed_2/report.json
	! python3 scripts/pnr_summary.py $(CDC_TEST)/seed_2 > $(CDC_TEST)/shifted.txt
	grep -q '^pnr_summary: seed 2: hold arrival differs from report.json' $(CDC_TEST)/shifted.txt
	! python3 scripts/cdc_check.py routed $(CDC_CASES)/small_crossings.rst $(CDC_TEST)/small.json \
	    $(CDC_TEST)/seed_2/capua.sdf --report $(CDC_TEST)/seed_2/report.json > $(CDC_TEST)/shifted_cdc.txt
	grep -q 'ns here, .* in the report' $(CDC_TEST)/shifted_cdc.txt
	echo "PASS test-pnr-checks"

# reset-domain crossings of the synthesized image against the table in the clock plan
.PHONY: test-rdc-netlist test-rdc-checks
UNIT_TESTS += test-rdc-netlist test-rdc-checks

test-rdc-netlist: synth
	python3 scripts/rdc_check.py doc/clocks_resets.rst $(IMAGE_DIR)/capua.json

# The check must pass a small two-reset design with its table, then fail on it
# with a stage left on one reset, on a table with a row that nothing matches,
# on a file without the table, on a netlist of generic cells and on a missing
# netlist.
RDC_CASES := tests/cases/rdc
RDC_TEST  := $(BUILD)/rdc-test
RDC_SMALL := $(COMMON_SRC) $(RDC_CASES)/rdc_small.v

test-rdc-checks:
	@mkdir -p $(RDC_TEST)
	rm -f $(RDC_TEST)/*.json
	yosys -q -l $(RDC_TEST)/small.log -p "read_verilog $(RDC_SMALL); \
	    synth_ecp5 -nowidelut -top rdc_small -json $(RDC_TEST)/small.json"
	yosys -q -l $(RDC_TEST)/planted.log -p "read_verilog -DPLANT_MIXED $(RDC_SMALL); \
	    synth_ecp5 -nowidelut -top rdc_small -json $(RDC_TEST)/planted.json"
	yosys -q -l $(RDC_TEST)/generic.log -p "read_verilog $(RDC_SMALL); \
	    synth -top rdc_small; write_json $(RDC_TEST)/generic.json"
	python3 scripts/rdc_check.py $(RDC_CASES)/small_resets.rst $(RDC_TEST)/small.json > $(RDC_TEST)/small.txt
	grep -q '^rdc_check: 15 finding(s), every one listed' $(RDC_TEST)/small.txt
	grep -q '^listed   history <- pool (btn_a_n) 8 pin(s)$$' $(RDC_TEST)/small.txt
	! python3 scripts/rdc_check.py $(RDC_CASES)/small_resets.rst $(RDC_TEST)/planted.json > $(RDC_TEST)/planted.txt
	grep -q '^UNLISTED stage_valid <- pick (btn_a_n) 1 pin(s)$$' $(RDC_TEST)/planted.txt
	grep -q '^FAIL 3 of 18 finding(s) are not in the table' $(RDC_TEST)/planted.txt
	! python3 scripts/rdc_check.py $(RDC_CASES)/small_stale.rst $(RDC_TEST)/small.json > $(RDC_TEST)/stale.txt
	grep -q "^FAIL row 'stage_valid': no finding matches it" $(RDC_TEST)/stale.txt
	! python3 scripts/rdc_check.py $(RDC_CASES)/small_resets.rst $(RDC_TEST)/generic.json > $(RDC_TEST)/generic.txt
	grep -q '^FAIL netlist: cell .* of type \$$_.* is not modelled' $(RDC_TEST)/generic.txt
	! python3 scripts/rdc_check.py $(RDC_CASES)/rdc_small.v $(RDC_TEST)/small.json > $(RDC_TEST)/notable.txt
	grep -q '^FAIL .*: no reset-domain crossing table' $(RDC_TEST)/notable.txt
	! python3 scripts/rdc_check.py $(RDC_CASES)/small_resets.rst $(RDC_TEST)/missing.json > $(RDC_TEST)/missing.txt
	grep -q '^FAIL netlist: .*No such file' $(RDC_TEST)/missing.txt
	echo "PASS test-rdc-checks"
