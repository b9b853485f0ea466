# trace capture at the top level: the line-rate runs with two captures each,
# read out over USB, then the rebuild and its planted faults on every capture

.PHONY: test-top-trace

full: test-top-trace

TRACE_RUNS := full64one_trace fullmix_trace

# Every run and check is made before the target fails. The runs themselves
# fail on their rate and late-release checks, which are judged by
# test-top-full; here a run must finish, log no trace error and leave two
# dumps, and each dump must pass the rebuild. The first capture of a run
# starts at the queues' ENABLE, so it must hold whole requests, and both
# must reject every planted fault.
test-top-trace: $(TB_DIR)/top/tb_top
	status=0; \
	for run in $(TRACE_RUNS); do \
	    $(MAKE) --no-print-directory trace-run-$$run || status=1; \
	done; \
	exit $$status

trace-run-%: $(TB_DIR)/top/tb_top
	rm -f $(TB_DIR)/$*.*.trace $(TB_DIR)/$*.*.rebuild
	/usr/bin/time -f "$* run %e s" -o $(TB_DIR)/$*.time \
	    $< $$(cat tests/cases/tb/$*.args) +trace_file=$(TB_DIR)/$* > $(TB_DIR)/$*.log 2>&1 || true
	cat $(TB_DIR)/$*.time
	grep -E "trace:|ref: port .* (TX|RX):|LATE|tb: scenario" $(TB_DIR)/$*.log
	grep -q "tb: scenario full finished" $(TB_DIR)/$*.log
	! grep -m 5 "ERROR trace" $(TB_DIR)/$*.log
	status=0; \
	for n in 1 2; do \
	    dump=$(TB_DIR)/$*.$$n.trace; \
	    test -s $$dump || { echo "$*: no dump $$dump"; status=1; continue; }; \
	    min=0; [ $$n -eq 1 ] && min=1; \
	    python3 scripts/trace_rebuild.py --min-whole $$min $$dump > $(TB_DIR)/$*.$$n.rebuild || status=1; \
	    grep -m 20 -E "^(capture|load|requests|edges|broken|lost|FAIL|PASS)" $(TB_DIR)/$*.$$n.rebuild; \
	    start=""; [ $$n -eq 2 ] && start=--no-start; \
	    python3 tests/unit/trc/rebuild_faults.py $$start $$dump > $(TB_DIR)/$*.$$n.faults || status=1; \
	    tail -1 $(TB_DIR)/$*.$$n.faults; \
	done; \
	exit $$status
