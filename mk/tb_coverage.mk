# line coverage of the simulated RTL by the top-level testbench

COV_DIR   := $(BUILD)/cov
COV_MIN   ?= 90
COV_RUNS  := short dry resets window ecc stall memreset stop usb regs agent_short
COV_EXCL  := tests/cases/coverage/exclusions.tsv

.PHONY: coverage test-coverage-report

$(COV_DIR)/top/tb_top: $(TB_TOP_SRC) $(TB_TOP_INC) $(CORE_SIM_SRC)
	mkdir -p $(COV_DIR)
	/usr/bin/time -f "coverage tb_top build %e s" -o $(COV_DIR)/top.build.time \
	    verilator $(TB_TOP_FLAGS) --coverage-line -Mdir $(COV_DIR)/top $(CORE_SIM_SRC) $(TB_TOP_SRC) -o tb_top \
	    > $(COV_DIR)/top.build.log 2>&1 || { tail -30 $(COV_DIR)/top.build.log; exit 1; }
	cat $(COV_DIR)/top.build.time

# one scenario with its coverage file; only a run that passes is merged.
# The round trip bound and late releases are held in the plain runs, not
# here: the short run of the coverage build of e26560c released one read late.
cov-run-%: $(COV_DIR)/top/tb_top
	rm -f $(COV_DIR)/$*.dat
	/usr/bin/time -f "coverage $* run %e s" -o $(COV_DIR)/$*.time \
	    $< +round_trip_enforce=0 +late_enforce=0 $$(cat tests/cases/tb/$*.args) +trace_file=$(COV_DIR)/$* \
	    +verilator+coverage+file+$(COV_DIR)/$*.dat > $(COV_DIR)/$*.log 2>&1 || true
	cat $(COV_DIR)/$*.time
	grep -m 10 -E "ERROR|tb: scenario" $(COV_DIR)/$*.log
	grep -q '^PASS' $(COV_DIR)/$*.log
	test -s $(COV_DIR)/$*.dat

coverage: $(addprefix cov-run-,$(COV_RUNS))
	verilator_coverage --write-info $(COV_DIR)/coverage.info $(addprefix $(COV_DIR)/,$(addsuffix .dat,$(COV_RUNS)))
	rm -rf $(COV_DIR)/annotate
	verilator_coverage --annotate $(COV_DIR)/annotate --annotate-min 1 \
	    $(addprefix $(COV_DIR)/,$(addsuffix .dat,$(COV_RUNS))) > /dev/null
	python3 scripts/coverage_report.py $(COV_DIR)/coverage.info --exclusions $(COV_EXCL) --min $(COV_MIN) \
	    --missed $(COV_DIR)/missed.txt $(CORE_SIM_SRC) | tee $(COV_DIR)/coverage.txt
	$(MAKE) --no-print-directory test-coverage-report

# The report must fail on the same data with a bound above the figure, with
# one file's record removed and with an exclusion of lines that ran.
test-coverage-report:
	! python3 scripts/coverage_report.py $(COV_DIR)/coverage.info --exclusions $(COV_EXCL) --min 99.9 \
	    $(CORE_SIM_SRC) > $(COV_DIR)/bound.txt
	grep -q '^FAIL coverage: total line coverage .* is below 99.9%' $(COV_DIR)/bound.txt
	awk '/^SF:/ { skip = ($$0 == "SF:rtl/tile/vq_fetch.v") } !skip' $(COV_DIR)/coverage.info \
	    > $(COV_DIR)/dropped.info
	! python3 scripts/coverage_report.py $(COV_DIR)/dropped.info --exclusions $(COV_EXCL) --min 0 \
	    $(CORE_SIM_SRC) > $(COV_DIR)/dropped.txt
	grep -q '^FAIL coverage: rtl/tile/vq_fetch.v: no coverage data' $(COV_DIR)/dropped.txt
	cp $(COV_EXCL) $(COV_DIR)/wrong.tsv
	printf 'rtl/common/cdc_sync.v\tlines\talways @(posedge clk\t2\tplanted\n' >> $(COV_DIR)/wrong.tsv
	! python3 scripts/coverage_report.py $(COV_DIR)/coverage.info --exclusions $(COV_DIR)/wrong.tsv --min 0 \
	    $(CORE_SIM_SRC) > $(COV_DIR)/wrong.txt
	grep -q '^FAIL coverage: rtl/common/cdc_sync.v:[0-9]* is excluded as never executed but ran' \
	    $(COV_DIR)/wrong.txt
	echo "PASS test-coverage-report"

full: coverage
