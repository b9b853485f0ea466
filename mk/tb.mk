# top-level testbench and its models

TB_DIR      := $(BUILD)/tb
TB_VFLAGS   := --binary --timing -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
               -Wno-INITIALDLY -Wno-ZERODLY -Wno-TIMESCALEMOD
TB_MODELS   := tb/tb_pkg.sv tb/models/sdram_model.sv tb/models/rgmii_phy.sv tb/models/usb_fifo.sv
TB_FAULTS   := init trp trcd twr tras contention refresh fcs ifg mdc

.PHONY: test-tb-models

# model self-test: clean run passes, every planted fault fails
$(TB_DIR)/model_test/model_test: tb/model_test.sv $(TB_MODELS)
	verilator $(TB_VFLAGS) --top-module model_test -Mdir $(TB_DIR)/model_test \
	    tb/tb_pkg.sv tb/models/sdram_model.sv tb/models/rgmii_phy.sv tb/model_test.sv -o model_test \
	    > $(TB_DIR)/model_test.build.log 2>&1

test-tb-models: $(TB_DIR)/model_test/model_test
	$< > $(TB_DIR)/model_test.none.log
	grep -q '^PASS' $(TB_DIR)/model_test.none.log
	for fault in $(TB_FAULTS); do \
	    $< +fault=$$fault > $(TB_DIR)/model_test.$$fault.log; \
	    if grep -q '^PASS' $(TB_DIR)/model_test.$$fault.log; then \
	        echo "model_test: planted fault $$fault not caught"; exit 1; fi; \
	    grep -q '^FAIL' $(TB_DIR)/model_test.$$fault.log || { echo "model_test: $$fault did not finish"; exit 1; }; \
	    echo "model_test: $$fault caught: $$(grep -m1 ERROR $(TB_DIR)/model_test.$$fault.log)"; \
	done

TOP_TESTS += test-tb-models

# top-level testbench of capua_core
TB_TOP_SRC  := tb/tb_pkg.sv tb/models/sdram_model.sv tb/models/rgmii_phy.sv tb/models/usb_fifo.sv \
               tb/host_port.sv tb/tb_top.sv
TB_TOP_INC  := tb/vq_ref.svh tb/tile_snoop.svh tb/scenarios.svh
TB_TOP_FLAGS := $(TB_VFLAGS) -Wno-lint -Wno-style -Wno-MULTIDRIVEN -I$(DEFS_DIR) -Itb \
                --x-initial unique --x-assign unique --build-jobs 8 --top-module tb_top

.PHONY: test-top-short test-top-full test-top-gate test-top-x

$(TB_DIR)/top/tb_top: $(TB_TOP_SRC) $(TB_TOP_INC) $(CORE_SIM_SRC)
	mkdir -p $(TB_DIR)
	/usr/bin/time -f "tb_top build %e s" -o $(TB_DIR)/top.build.time \
	    verilator $(TB_TOP_FLAGS) -Mdir $(TB_DIR)/top $(CORE_SIM_SRC) $(TB_TOP_SRC) -o tb_top \
	    > $(TB_DIR)/top.build.log 2>&1 || { tail -30 $(TB_DIR)/top.build.log; exit 1; }
	cat $(TB_DIR)/top.build.time

# one scenario run: the log must end in PASS
define tb_run
	/usr/bin/time -f "$(2) run %e s" -o $(TB_DIR)/$(2).time \
	    $(1) $$(cat tests/cases/tb/$(2).args) > $(TB_DIR)/$(2).log 2>&1 || true
	cat $(TB_DIR)/$(2).time
	grep -E "ERROR|tb: scenario" $(TB_DIR)/$(2).log | head -20
	tail -1 $(TB_DIR)/$(2).log | grep -q . ; grep -q '^PASS' $(TB_DIR)/$(2).log
endef

test-top-short: $(TB_DIR)/top/tb_top
	$(call tb_run,$<,short)

TOP_TESTS += test-top-short
