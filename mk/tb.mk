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
