# planted faults and the release runs

.PHONY: build-check mutate

# a planted fault that does not elaborate is not a fault of the design
build-check:
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -I$(DEFS_DIR) \
	    --top-module capua_core $(CORE_SIM_SRC)

mutate:
	python3 scripts/mutate.py run --jobs 4
