# lint of the whole design, host bridge smoke test, pin check

UNIT_TESTS += test-hb check-pins

.PHONY: test-hb check-pins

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

check-pins:
	python3 scripts/check_pins.py constraints/capua.lpf
	! python3 scripts/check_pins.py tests/cases/pins/broken.lpf > $(BUILD)/top/check_pins_broken.log 2>&1
	grep -c '^ERROR' $(BUILD)/top/check_pins_broken.log
