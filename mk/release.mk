# release runs, outside CI: four place-and-route seeds, bitstream and the long simulations

RELEASE_SEEDS ?= 1 2 3 4

.PHONY: pnr-all release-sims

pnr-seed-%: synth
	-$(MAKE) --no-print-directory pnr SEED=$*

# every seed is reported, and the summary fails on any clock below target
pnr-all: $(addprefix pnr-seed-,$(RELEASE_SEEDS))
	python3 scripts/pnr_summary.py $(addprefix $(IMAGE_DIR)/seed_,$(RELEASE_SEEDS)) \
	    | tee $(IMAGE_DIR)/pnr_summary.txt

release-sims: test-top-full test-top-wrap test-top-balance test-top-gate test-top-x

full: lint test release-sims model pnr-all bit
