# memory arbiter, payload movers and completion reorderers

LANE_BUILD := $(BUILD)/lane
LANE_TB    := tests/unit/lane
LANE_IV    := iverilog -g2012 -Wall -I$(DEFS_DIR)

.PHONY: test-lane-memarb

test-lane-memarb:
	mkdir -p $(LANE_BUILD)
	$(LANE_IV) -o $(LANE_BUILD)/tb_memarb $(LANE_TB)/tb_memarb.sv rtl/tile/vq_memarb.v
	vvp -n $(LANE_BUILD)/tb_memarb | tee $(LANE_BUILD)/tb_memarb.out
	grep -q '^PASS' $(LANE_BUILD)/tb_memarb.out
	! grep -q 'ERROR' $(LANE_BUILD)/tb_memarb.out

UNIT_TESTS += test-lane-memarb
