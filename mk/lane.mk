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
