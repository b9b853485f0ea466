# release runs, outside CI: four place-and-route seeds, bitstream and the long simulations

RELEASE_SEEDS ?= 1 2 3 4

.PHONY: pnr-all release-sims

pnr-seed-%: synth
	-$(MAKE) --no-print-directory pnr SEED=$*

# Every seed is reported, clocks and hold in the summary and the crossing
# delays of each seed after it, and the target fails at the end if any of
# them failed.
pnr-all: $(addprefix pnr-seed-,$(RELEASE_SEEDS))
	status=0; \
	python3 scripts/pnr_summary.py $(addprefix $(IMAGE_DIR)/seed_,$(RELEASE_SEEDS)) \
	    | tee $(IMAGE_DIR)/pnr_summary.txt || status=1; \
	for seed in $(RELEASE_SEEDS); do \
	    $(call CDC_ROUTED,$(IMAGE_DIR)/seed_$$seed) || status=1; \
	done; \
	exit $$status

release-sims: test-top-full test-top-full64-draws test-top-wrap test-top-balance test-top-gate test-top-x test-top-round-trip

full: lint test release-sims model pnr-all bit
