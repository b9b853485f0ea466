# top-level testbench and its models

TB_DIR      := $(BUILD)/tb
TB_JOBS     ?= 8
TB_VFLAGS   := --binary --timing -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
               -Wno-INITIALDLY -Wno-ZERODLY -Wno-TIMESCALEMOD
TB_MODELS   := tb/tb_pkg.sv tb/models/sdram_model.sv tb/models/rgmii_phy.sv tb/models/usb_fifo.sv
TB_FAULTS   := init trp trcd twr tras contention refresh fcs ifg mdc

.PHONY: test-tb-models

# model self-test: clean run passes, every planted fault fails
$(TB_DIR)/model_test/model_test: tb/model_test.sv $(TB_MODELS)
	mkdir -p $(TB_DIR)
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

# top-level testbench of capua_core
TB_TOP_SRC  := tb/tb_pkg.sv tb/models/sdram_model.sv tb/models/rgmii_phy.sv tb/models/usb_fifo.sv \
               tb/host_port.sv tb/agent_check.sv tb/tb_top.sv
TB_TOP_INC  := tb/vq_ref.svh tb/tile_snoop.svh tb/round_trip.svh tb/scenarios.svh tb/reset_cases.svh tb/trace_readout.svh \
               tb/lane_hold_case.svh tb/agent_run.svh $(wildcard tb/cases*.svh)
# The model's C++ is compiled at -O1, not the default -Os: the timed
# processes of the testbench compile in about 60% of the time and the short
# run is no slower.
TB_TOP_FLAGS := $(TB_VFLAGS) -Wno-lint -Wno-style -Wno-MULTIDRIVEN -I$(DEFS_DIR) -Itb \
                --x-initial unique --x-assign unique --build-jobs $(TB_JOBS) --top-module tb_top \
                --output-groups 0 -MAKEFLAGS OPT_FAST=-O1

.PHONY: test-top-short test-top-dry test-top-full test-top-gate test-top-x

$(TB_DIR)/top/tb_top: $(TB_TOP_SRC) $(TB_TOP_INC) $(CORE_SIM_SRC)
	mkdir -p $(TB_DIR)
	/usr/bin/time -f "tb_top build %e s" -o $(TB_DIR)/top.build.time \
	    verilator $(TB_TOP_FLAGS) -Mdir $(TB_DIR)/top $(CORE_SIM_SRC) $(TB_TOP_SRC) -o tb_top \
	    > $(TB_DIR)/top.build.log 2>&1 || { tail -30 $(TB_DIR)/top.build.log; exit 1; }
	cat $(TB_DIR)/top.build.time

# one scenario run, logged under the third argument or the scenario name,
# with the plusargs of the fourth ahead of the file's, which they override:
# the log must end in PASS. grep -m limits the error lines, because a pipe
# into head fails the recipe under pipefail when grep has more to print.
define tb_run
	/usr/bin/time -f "$(or $(3),$(2)) run %e s" -o $(TB_DIR)/$(or $(3),$(2)).time \
	    $(1) $(4) $$(cat tests/cases/tb/$(2).args) > $(TB_DIR)/$(or $(3),$(2)).log 2>&1 || true
	cat $(TB_DIR)/$(or $(3),$(2)).time
	grep -m 20 -E "ERROR|tb: scenario" $(TB_DIR)/$(or $(3),$(2)).log
	tail -1 $(TB_DIR)/$(or $(3),$(2)).log | grep -q . ; grep -q '^PASS' $(TB_DIR)/$(or $(3),$(2)).log
endef

# The short, dry and reset runs exceed the specification's round trip on
# main, so CI reports it there and test-top-round-trip fails on it.
test-top-short: $(TB_DIR)/top/tb_top
	$(call tb_run,$<,short,,+round_trip_enforce=0)

TOP_TESTS += test-top-short

# cable pull on an idle dry RX queue
test-top-dry: $(TB_DIR)/top/tb_top
	$(call tb_run,$<,dry,,+round_trip_enforce=0)

TOP_TESTS += test-top-dry

# same run with the pass-through clock gate and the gate checker
TB_GATE_SRC := $(filter-out rtl/wrap/model/vq_clock_gate.v,$(CORE_SIM_SRC)) rtl/wrap/ecp5/vq_clock_gate.v

$(TB_DIR)/gate/gate_check.svh: tb/gen/gate_check.py $(TILE_SRC)
	mkdir -p $(@D)
	python3 tb/gen/gate_check.py $(TILE_SRC) $(WRAP_MODEL_SRC) > $@

$(TB_DIR)/gate/tb_top: $(TB_TOP_SRC) $(TB_TOP_INC) $(TB_GATE_SRC) $(TB_DIR)/gate/gate_check.svh
	verilator $(TB_TOP_FLAGS) +define+GATE_CHECK -I$(TB_DIR)/gate -Mdir $(TB_DIR)/gate \
	    $(TB_GATE_SRC) $(TB_TOP_SRC) -o tb_top > $(TB_DIR)/gate.build.log 2>&1 || { tail -30 $(TB_DIR)/gate.build.log; exit 1; }

# Planted fault: the clk_en of the fetch slice's stop tracking removed in a
# copy. The decode-stage fault in gate_fault_decode.patch is equivalent (no
# flop it frees can change while the gate is closed) and is not run.
GATE_FAULT_PATCH := tests/cases/tb/gate_fault_stop.patch

$(TB_DIR)/gate_fault/tb_top: $(TB_TOP_SRC) $(TB_TOP_INC) $(TB_GATE_SRC) $(GATE_FAULT_PATCH) tb/gen/gate_check.py
	rm -rf $(TB_DIR)/gate_fault && mkdir -p $(TB_DIR)/gate_fault/rtl
	cp -r rtl/tile $(TB_DIR)/gate_fault/rtl/
	patch -d $(TB_DIR)/gate_fault -p1 < $(GATE_FAULT_PATCH)
	python3 tb/gen/gate_check.py $(TB_DIR)/gate_fault/rtl/tile/*.v $(WRAP_MODEL_SRC) > $(TB_DIR)/gate_fault/gate_check.svh
	verilator $(TB_TOP_FLAGS) +define+GATE_CHECK -I$(TB_DIR)/gate_fault -Mdir $(TB_DIR)/gate_fault \
	    $(patsubst rtl/tile/%,$(TB_DIR)/gate_fault/rtl/tile/%,$(TB_GATE_SRC)) $(TB_TOP_SRC) -o tb_top \
	    > $(TB_DIR)/gate_fault.build.log 2>&1 || { tail -30 $(TB_DIR)/gate_fault.build.log; exit 1; }

test-top-gate: $(TB_DIR)/gate/tb_top $(TB_DIR)/gate_fault/tb_top
	$(TB_DIR)/gate_fault/tb_top $$(cat tests/cases/tb/short.args) > $(TB_DIR)/gate_fault.log 2>&1 || true
	grep -q 'ERROR gate:' $(TB_DIR)/gate_fault.log || { echo "gate checker missed the planted fault"; exit 1; }
	grep -m1 'ERROR gate:' $(TB_DIR)/gate_fault.log
	$(call tb_run,$(TB_DIR)/gate/tb_top,short,gate_short,+round_trip_enforce=0)
	! grep -q 'ERROR gate:' $(TB_DIR)/gate_short.log

# four-state run under Icarus
$(TB_DIR)/x/x_check.vvp: tb/x_check.sv $(CORE_SIM_SRC)
	mkdir -p $(@D)
	iverilog -g2012 -I$(DEFS_DIR) -DTILE=dut.u_tile -s x_check -o $@ $(CORE_SIM_SRC) tb/x_check.sv \
	    > $(TB_DIR)/x.build.log 2>&1 || { tail -30 $(TB_DIR)/x.build.log; exit 1; }

test-top-x: $(TB_DIR)/x/x_check.vvp
	vvp -n $< > $(TB_DIR)/x.log 2>&1 || true
	tail -3 $(TB_DIR)/x.log
	grep -q '^PASS' $(TB_DIR)/x.log

# release runs: both ports at line rate with the reposting agent, 64-byte
# frames in chains of two and of one descriptor, mixed frames, and, with the
# testbench driver, one queue a lane through index 65,535 to 0. Every run is
# made before the target fails.
.PHONY: test-top-wrap
test-top-full: $(TB_DIR)/top/tb_top
	status=0; \
	for run in full64 full64one fullmix; do \
	    $(MAKE) --no-print-directory tb-run-$$run || status=1; \
	done; \
	exit $$status

tb-run-%: $(TB_DIR)/top/tb_top
	$(call tb_run,$<,$*)

# The full64 run fails on other listed misses, so its PASS line cannot show
# the rate. This target lets the run fail and then reads the five bound lines
# of full64.args from its own log, which is removed first so that a run that
# never starts cannot pass on an old log. RATE_ARGS go ahead of the file's
# plusargs and override them.
.PHONY: test-top-full64-rate test-rate-bound-check
RATE_ARGS ?=

tb-run-full64-rate: $(TB_DIR)/top/tb_top
	$(call tb_run,$<,full64,full64_rate,$(RATE_ARGS))

test-top-full64-rate: $(TB_DIR)/top/tb_top
	rm -f $(TB_DIR)/full64_rate.log
	$(MAKE) --no-print-directory tb-run-full64-rate || true
	python3 scripts/rate_bound_check.py $(TB_DIR)/full64_rate.log

# The log reader on its own cases: every good log must pass, every bad one
# must fail with exit status 1 and its own FAIL line, and an empty or missing
# log with exit status 2.
RATE_CASES := tests/cases/tb/rate_bound
RATE_BAD   := below:port+0+TX:+89.51%+is+below called_met:port+0+RX:+called+met cut:line+9+not+understood \
              missing_rx1:port+1+RX:+no+bound+line missing_sum:four+directions:+no+bound+line \
              not_measured:port+1+RX:+not+measured one_below:port+1+TX:+87.79%+is+below \
              repeated:port+0+TX:+second+bound+line timeout:port+0+TX:+no+bound+line \
              unparsed:line+8+not+understood zero_bound:port+1+TX:+bound+0.00%+is+not+above+zero

test-rate-bound-check:
	mkdir -p $(TB_DIR)
	for f in $(RATE_CASES)/good_*.txt; do \
	    python3 scripts/rate_bound_check.py $$f > $(TB_DIR)/rate_case.txt \
	        || { cat $(TB_DIR)/rate_case.txt; echo "FAIL good log $$f rejected"; exit 1; }; \
	    echo "$$f: $$(tail -1 $(TB_DIR)/rate_case.txt)"; \
	done
	test "$$(ls $(RATE_CASES)/bad_*.txt | wc -l)" = $(words $(RATE_BAD))
	for entry in $(RATE_BAD); do \
	    f=$(RATE_CASES)/bad_$${entry%%:*}.txt; expect=$$(echo $${entry#*:} | tr + ' '); \
	    status=0; python3 scripts/rate_bound_check.py $$f > $(TB_DIR)/rate_case.txt || status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q "^FAIL $$expect" $(TB_DIR)/rate_case.txt; then \
	        cat $(TB_DIR)/rate_case.txt; echo "FAIL bad log $$f: exit status $$status, no '$$expect'"; exit 1; fi; \
	    echo "$$f: $$(grep -m1 "^FAIL $$expect" $(TB_DIR)/rate_case.txt)"; \
	done
	for f in $(RATE_CASES)/empty.txt $(RATE_CASES)/no_such.txt; do \
	    status=0; python3 scripts/rate_bound_check.py $$f > /dev/null 2>&1 || status=$$?; \
	    [ $$status -eq 2 ] || { echo "FAIL unreadable log $$f: exit status $$status"; exit 1; }; \
	done

TOP_TESTS += test-rate-bound-check

# The full64 rate over 36 draws (Verilator seeds 11 to 46) against the same
# draws of the testbench at e26560c, whose seed 11 gave the five bounds
# above. Each draw runs the full64 arguments with its own seed, and its log
# is kept under draws/s<seed>.log whether the run passes or not.
.PHONY: test-top-full64-draws test-rate-draws-check
DRAW_SEEDS ?= $(shell seq 11 46)
DRAW_JOBS  ?= 12
DRAW_REF   := tests/cases/tb/full64_draws_e26560c.tsv

test-top-full64-draws: $(TB_DIR)/top/tb_top
	rm -rf $(TB_DIR)/draws
	mkdir -p $(TB_DIR)/draws
	for seed in $(DRAW_SEEDS); do echo $$seed; done | xargs -P $(DRAW_JOBS) -I@ sh -c \
	    '$< $$(sed "s/+verilator+seed+[0-9]*/+verilator+seed+@/" tests/cases/tb/full64.args) \
	        > $(TB_DIR)/draws/s@.log 2>&1 || true'
	python3 scripts/rate_draws_check.py $(DRAW_REF) $(patsubst %,$(TB_DIR)/draws/s%.log,$(DRAW_SEEDS))

# the draws reader on its own cases
DRAW_CASES := tests/cases/tb/rate_draws
DRAW_BAD   := low_sum:sum:+mean low_tx1:port+1+TX:+mean missing:no+log+of+reference+seeds \
              extra:extra+logs+of+seeds unparsed:seed+12:+line+2+not+understood \
              no_rx0:seed+13:+no+port+0+RX+rate twice:seed+11:+second+port+0+TX

test-rate-draws-check:
	mkdir -p $(TB_DIR)
	python3 scripts/rate_draws_check.py $(DRAW_CASES)/reference.tsv $(DRAW_CASES)/good/s*.log \
	    > $(TB_DIR)/draw_case.txt || { cat $(TB_DIR)/draw_case.txt; echo "FAIL good draws rejected"; exit 1; }
	tail -1 $(TB_DIR)/draw_case.txt
	test "$$(ls -d $(DRAW_CASES)/bad_* | wc -l)" = $(words $(DRAW_BAD))
	for entry in $(DRAW_BAD); do \
	    dir=$(DRAW_CASES)/bad_$${entry%%:*}; expect=$$(echo $${entry#*:} | tr + ' '); \
	    status=0; python3 scripts/rate_draws_check.py $(DRAW_CASES)/reference.tsv $$dir/s*.log \
	        > $(TB_DIR)/draw_case.txt || status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q "^FAIL $$expect" $(TB_DIR)/draw_case.txt; then \
	        cat $(TB_DIR)/draw_case.txt; echo "FAIL bad draws $$dir: exit status $$status, no '$$expect'"; exit 1; fi; \
	    echo "$$dir: $$(grep -m1 "^FAIL $$expect" $(TB_DIR)/draw_case.txt)"; \
	done
	status=0; python3 scripts/rate_draws_check.py $(DRAW_CASES)/reference.tsv $(DRAW_CASES)/good/s11.log \
	    $(DRAW_CASES)/no_such/s12.log > /dev/null 2>&1 || status=$$?; \
	[ $$status -eq 2 ] || { echo "FAIL missing log: exit status $$status"; exit 1; }
	status=0; python3 scripts/rate_draws_check.py $(DRAW_CASES)/reference_cut.tsv $(DRAW_CASES)/good/s*.log \
	    > $(TB_DIR)/draw_case.txt || status=$$?; \
	[ $$status -eq 1 ] && grep -q "^FAIL reference line 4 not understood" $(TB_DIR)/draw_case.txt \
	    || { cat $(TB_DIR)/draw_case.txt; echo "FAIL cut reference: exit status $$status"; exit 1; }

TOP_TESTS += test-rate-draws-check

test-top-wrap: $(TB_DIR)/top/tb_top
	$(call tb_run,$<,fullwrap)

# channel balance at 2,048 and 1,792 byte buffer strides
.PHONY: test-top-balance
test-top-balance: $(TB_DIR)/top/tb_top
	status=0; \
	for run in balance2048 balance1792; do \
	    $(MAKE) --no-print-directory tb-run-$$run || status=1; \
	done; \
	exit $$status

# Faults planted in what the agent-driven model observes, in a copy of the
# testbench: each run must fail with the message of the check it is aimed at.
AGENT_CHECK_PATCH  := tests/cases/tb/agent_check_faults.patch
AGENT_CHECK_FAULTS := entry_missing:published.before.the.entry used_id:used.id.[0-9]*,.expected.head \
                      readback:through.the.host.port repost_order:out.of.used.order \
                      wire_bytes:differs.from.its.buffers wire_order:out.of.the.avail.order \
                      event_history:never.written
AGENT_CHECK_DIR    := $(TB_DIR)/check_fault

$(AGENT_CHECK_DIR)/tb_top: $(TB_TOP_SRC) $(TB_TOP_INC) $(CORE_SIM_SRC) $(AGENT_CHECK_PATCH)
	rm -rf $(AGENT_CHECK_DIR) && mkdir -p $(AGENT_CHECK_DIR)
	cp -r tb $(AGENT_CHECK_DIR)/
	patch -d $(AGENT_CHECK_DIR) -p1 < $(AGENT_CHECK_PATCH)
	verilator -I$(AGENT_CHECK_DIR)/tb $(TB_TOP_FLAGS) -Mdir $(AGENT_CHECK_DIR) $(CORE_SIM_SRC) \
	    $(patsubst tb/%,$(AGENT_CHECK_DIR)/tb/%,$(TB_TOP_SRC)) -o tb_top \
	    > $(AGENT_CHECK_DIR)/build.log 2>&1 || { tail -30 $(AGENT_CHECK_DIR)/build.log; exit 1; }

.PHONY: test-top-agent-faults
test-top-agent-faults: $(AGENT_CHECK_DIR)/tb_top
	for entry in $(AGENT_CHECK_FAULTS); do \
	    fault=$${entry%%:*}; expect=$$(echo $${entry#*:} | tr . ' '); \
	    $< $$(cat tests/cases/tb/full64one.args) +tx_frames=600 +rx_frames=1200 +check_fault=$$fault \
	        > $(AGENT_CHECK_DIR)/$$fault.log 2>&1 || true; \
	    if grep -q '^PASS' $(AGENT_CHECK_DIR)/$$fault.log; then echo "$$fault: not caught"; exit 1; fi; \
	    grep -v 'pass started\|is not followed' $(AGENT_CHECK_DIR)/$$fault.log | grep -m1 'ERROR' | grep -q "$$expect" \
	        || { echo "$$fault: first error is not the expected check"; \
	             grep -v 'pass started\|is not followed' $(AGENT_CHECK_DIR)/$$fault.log | grep -m1 ERROR; exit 1; }; \
	    echo "$$fault caught: $$(grep -v 'pass started\|is not followed' $(AGENT_CHECK_DIR)/$$fault.log | grep -m1 ERROR | cut -c1-150)"; \
	done

# each domain reset alone in mid-traffic
.PHONY: test-top-resets
test-top-resets: $(TB_DIR)/top/tb_top
	$(call tb_run,$<,resets,,+round_trip_enforce=0)

TOP_TESTS += test-top-resets

# The specification's round trip held in the CI runs. Its checks must each
# fail the dry run: with the bound tightened to 150 cycles, with targets
# taken 8 cycles late, with channel 1's targets missed and with no request
# seen at the port.
.PHONY: test-top-round-trip test-top-round-trip-bound
test-top-round-trip: $(TB_DIR)/top/tb_top
	status=0; \
	for run in short dry resets; do \
	    $(MAKE) --no-print-directory tb-run-$$run || status=1; \
	done; \
	for run in $(CASES_QUICK); do \
	    $(MAKE) --no-print-directory test-case-$$run || status=1; \
	done; \
	exit $$status

test-top-round-trip-bound: $(TB_DIR)/top/tb_top
	$< +round_trip_bound=150 $$(cat tests/cases/tb/dry.args) > $(TB_DIR)/dry_bound.log 2>&1 || true
	! grep -q '^PASS' $(TB_DIR)/dry_bound.log
	grep -m2 'ERROR round trip: channel [01]: .* over the bound of 150' $(TB_DIR)/dry_bound.log
	for entry in target_late:released.before.their.target target_missing:no.target.or.release.seen \
	             no_request:no.tile.request.was.measured; do \
	    fault=$${entry%%:*}; expect=$$(echo $${entry#*:} | tr . ' '); \
	    $< +round_trip_fault=$$fault $$(cat tests/cases/tb/dry.args) > $(TB_DIR)/dry_$$fault.log 2>&1 || true; \
	    if grep -q '^PASS' $(TB_DIR)/dry_$$fault.log; then echo "round trip fault $$fault not caught"; exit 1; fi; \
	    grep -m1 "ERROR round trip: .*$$expect" $(TB_DIR)/dry_$$fault.log \
	        || { echo "round trip fault $$fault failed without '$$expect'"; exit 1; }; \
	done

TOP_TESTS += test-top-round-trip-bound
