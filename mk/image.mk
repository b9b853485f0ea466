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
