# directed top-level cases of the design review, on the shared testbench binary

CASES_QUICK   := window ecc stall memreset stop usb regs mdio
CASES_RELEASE := link link-mdio allqueues malrate malrate-loop
CASES_MISSES  := malrate-two

.PHONY: test-cases test-cases-release test-cases-misses test-cases-faults

test-case-%: $(TB_DIR)/top/tb_top
	$(call tb_run,$<,$*,case_$*,$(CASE_ARGS))

# every case is run before the target fails, with the make arguments in $(2)
define cases_group
	status=0; \
	for run in $(1); do \
	    $(MAKE) --no-print-directory test-case-$$run $(2) || status=1; \
	done; \
	exit $$status
endef

# The quick cases exceed the specification's round trip on the design as it
# is, so CI reports it and test-top-round-trip fails on it.
test-cases: $(TB_DIR)/top/tb_top
	$(call cases_group,$(CASES_QUICK),CASE_ARGS=+round_trip_enforce=0)

TOP_TESTS += test-cases

test-cases-release: $(TB_DIR)/top/tb_top
	$(call cases_group,$(CASES_RELEASE))

# cases that fail on the design as it is, kept apart and listed as misses
test-cases-misses: $(TB_DIR)/top/tb_top
	$(call cases_group,$(CASES_MISSES))

# Planted faults: a copy of the RTL with every fault of tb/gen/case_faults.py,
# each switched on by its plusarg. Each row of case_faults.tsv names a case,
# a fault and the error that the case must report with the fault on.
CASE_FAULT_TABLE := tests/cases/tb/case_faults.tsv

$(TB_DIR)/case_faults/tb_top: $(TB_TOP_SRC) $(TB_TOP_INC) $(CORE_SIM_SRC) tb/gen/case_faults.py
	rm -rf $(TB_DIR)/case_faults && mkdir -p $(TB_DIR)/case_faults
	python3 tb/gen/case_faults.py $(TB_DIR)/case_faults
	sources=""; for file in $(CORE_SIM_SRC); do \
	    if [ -f $(TB_DIR)/case_faults/$$file ]; then sources="$$sources $(TB_DIR)/case_faults/$$file"; \
	    else sources="$$sources $$file"; fi; done; \
	verilator $(TB_TOP_FLAGS) -Mdir $(TB_DIR)/case_faults $$sources $(TB_TOP_SRC) -o tb_top \
	    > $(TB_DIR)/case_faults.build.log 2>&1 || { tail -30 $(TB_DIR)/case_faults.build.log; exit 1; }

test-cases-faults: $(TB_DIR)/case_faults/tb_top
	grep -v '^#' $(CASE_FAULT_TABLE) | { count=0; while IFS=$$'\t' read -r run fault expect; do \
	    count=$$((count + 1)); \
	    log=$(TB_DIR)/case_faults/$$run.$$fault.log; \
	    $< $$(cat tests/cases/tb/$$run.args) +$$fault > $$log 2>&1 || true; \
	    if grep -q '^PASS' $$log; then echo "$$run: $$fault not caught"; exit 1; fi; \
	    grep -m1 -F "$$expect" $$log || { echo "$$run: $$fault failed without '$$expect'"; \
	        grep -m3 ERROR $$log; exit 1; }; \
	    done; echo "$$count planted faults caught"; test $$count -ge 11; }

release-sims: test-cases test-cases-release test-cases-faults
