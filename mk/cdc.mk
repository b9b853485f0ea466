# Dual-clock word FIFO: reset testbench, and planted faults in both dual-clock FIFOs

CDC_BUILD    := $(BUILD)/cdc
CDC_FIFO_SRC := rtl/common/cdc_async_fifo.v rtl/common/cdc_reset_sync.v rtl/common/cdc_reset_peer.v rtl/common/cdc_ptr_sync.v rtl/common/cdc_sync.v

UNIT_TESTS += test-cdc-fifo

.PHONY: test-cdc-fifo test-fifo-faults

full: test-fifo-faults

$(CDC_BUILD):
	mkdir -p $@

# write half period, read half period and seed of each run, from 1:3 to 3:1
CDC_FIFO_RUNS := 4000:4000:1 4000:12000:2 12000:4000:3 5000:7300:4 9100:4000:5 4000:11500:6

test-cdc-fifo: | $(CDC_BUILD)
	iverilog -g2012 -I$(DEFS_DIR) -o $(CDC_BUILD)/tb_cdc_fifo.vvp -s tb_cdc_fifo \
	    tests/unit/cdc/tb_cdc_fifo.sv $(CDC_FIFO_SRC)
	for run in $(CDC_FIFO_RUNS); do \
	    IFS=: read wr rd seed <<< "$$run"; \
	    vvp -n $(CDC_BUILD)/tb_cdc_fifo.vvp +wr_half=$$wr +rd_half=$$rd +seed=$$seed \
	        | tee $(CDC_BUILD)/tb_cdc_fifo_$$seed.log; \
	    grep -q '^PASS tb_cdc_fifo' $(CDC_BUILD)/tb_cdc_fifo_$$seed.log; \
	done

# each fault of tests/unit/cdc/fifo_faults.tsv must make its testbench fail (several minutes)
test-fifo-faults: | $(CDC_BUILD)
	python3 tests/unit/cdc/plant_fifo_faults.py --jobs 3 tests/unit/cdc/fifo_faults.tsv $(CDC_BUILD)/faults
