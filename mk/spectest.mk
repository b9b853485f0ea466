# unit tests written from the interface specification

SPEC_BUILD := $(BUILD)/spectest
SPEC_TB    := tests/unit/spec
SPEC_IV    := iverilog -g2012 -I$(DEFS_DIR) -I$(SPEC_TB)
SPEC_VL    := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -I$(DEFS_DIR) -I$(SPEC_TB)
SPEC_CTX   := rtl/tile/vq_regs.v rtl/tile/vq_qcm.v rtl/tile/vq_ecc_enc.v rtl/tile/vq_ecc_dec.v \
              rtl/wrap/model/vq_sram_1r1w.v

# A planted-fault run passes SPEC_FAULT, faulted copies of RTL files that
# replace the files of the same names, and its own SPEC_OUT.
SPEC_FAULT ?=
SPEC_OUT   ?= $(SPEC_BUILD)
spec_src    = $(foreach f,$(1),$(or $(filter %/$(notdir $(f)),$(SPEC_FAULT)),$(f)))

UNIT_TESTS += test-spec-fieldmap test-spec-random-init test-spec-memarb test-spec-hme-reset

.PHONY: test-spec-fieldmap test-spec-random-init test-spec-memarb test-spec-hme-reset test-spec-faults

test-spec-fieldmap:
	mkdir -p $(SPEC_OUT)
	$(SPEC_IV) -o $(SPEC_OUT)/fieldmap.vvp $(SPEC_TB)/tb_spec_fieldmap.sv $(call spec_src,$(SPEC_CTX))
	vvp -n $(SPEC_OUT)/fieldmap.vvp +seed=1 > $(SPEC_OUT)/fieldmap.log
	grep -v '^    ' $(SPEC_OUT)/fieldmap.log | tail -n 20
	grep -q '^PASS' $(SPEC_OUT)/fieldmap.log

# Uninitialised state starts random, so the context SRAM powers up with
# random code words. Three seeds give three different power-up contents.
SPEC_INIT_SEEDS := 1 2 3

test-spec-random-init:
	mkdir -p $(SPEC_OUT)
	$(SPEC_VL) --x-initial unique --top-module tb_spec_random_init -Mdir $(SPEC_OUT)/random_init \
	    -o tb $(SPEC_TB)/tb_spec_random_init.sv $(call spec_src,$(SPEC_CTX)) > $(SPEC_OUT)/random_init_build.log
	status=0; for seed in $(SPEC_INIT_SEEDS); do \
	    $(SPEC_OUT)/random_init/tb +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed \
	        > $(SPEC_OUT)/random_init_$$seed.log 2>&1 || true; \
	    grep -v '^    \|^- ' $(SPEC_OUT)/random_init_$$seed.log | tail -n 8; \
	    grep -q '^PASS' $(SPEC_OUT)/random_init_$$seed.log || status=1; \
	done; exit $$status

# The arbiter's own port checks are compiled out (SYNTHESIS), so only the
# testbench decides.
SPEC_ARB_SEEDS := 1 2 3

test-spec-memarb:
	mkdir -p $(SPEC_OUT)
	$(SPEC_VL) -DSYNTHESIS --top-module tb_spec_memarb -Mdir $(SPEC_OUT)/memarb -o tb \
	    $(SPEC_TB)/tb_spec_memarb.sv $(call spec_src,rtl/tile/vq_memarb.v) > $(SPEC_OUT)/memarb_build.log
	status=0; for seed in $(SPEC_ARB_SEEDS); do \
	    timeout 300 $(SPEC_OUT)/memarb/tb +seed=$$seed > $(SPEC_OUT)/memarb_$$seed.log 2>&1 || true; \
	    grep -v '^- ' $(SPEC_OUT)/memarb_$$seed.log | tail -n 6; \
	    grep -q '^PASS' $(SPEC_OUT)/memarb_$$seed.log || status=1; \
	done; exit $$status

SPEC_HME := $(sort $(wildcard rtl/proto/hme/*.v)) rtl/common/cdc_async_fifo.v rtl/common/cdc_pulse.v \
            rtl/common/cdc_reset_sync.v rtl/common/cdc_reset_peer.v rtl/common/cdc_ptr_sync.v rtl/common/cdc_sync.v $(IO_MODEL_SRC)
SPEC_HME_SEEDS := 1 2

test-spec-hme-reset:
	mkdir -p $(SPEC_OUT)
	$(SPEC_VL) --top-module tb_spec_hme_reset -Mdir $(SPEC_OUT)/hme_reset -o tb tb/tb_pkg.sv \
	    tb/models/sdram_model.sv $(SPEC_TB)/tb_spec_hme_reset.sv $(call spec_src,$(SPEC_HME)) \
	    > $(SPEC_OUT)/hme_reset_build.log
	status=0; for seed in $(SPEC_HME_SEEDS); do \
	    timeout 300 $(SPEC_OUT)/hme_reset/tb +seed=$$seed > $(SPEC_OUT)/hme_reset_$$seed.log 2>&1 || true; \
	    grep -v '^- \|initialisation complete' $(SPEC_OUT)/hme_reset_$$seed.log | tail -n 14; \
	    grep -q '^PASS' $(SPEC_OUT)/hme_reset_$$seed.log || status=1; \
	done; exit $$status

# Every test against its planted faults. A fault counts as caught only when
# the testbench ran and printed FAIL or the run stopped on a simulation check
# of the RTL, so a copy that does not build is an error here, not a catch.
SPEC_FAULT_RUNS := fieldmap:qcm-last-shift fieldmap:qcm-reserved fieldmap:regs-range \
                   fieldmap:regs-used-readback random-init:qcm-sweep-short random-init:qcm-early-accept \
                   memarb:memarb-tag-hold memarb:memarb-write-lock memarb:memarb-ring-route \
                   hme-reset:hme-replay hme-reset:hme-epoch hme-reset:hme-read-early hme-reset:hme-range

test-spec-faults:
	for run in $(SPEC_FAULT_RUNS); do \
	    test=$${run%%:*}; fault=$${run#*:}; out=$(SPEC_BUILD)/fault_$$fault; \
	    rm -rf $$out; \
	    copies=$$(python3 $(SPEC_TB)/plant_fault.py $$fault $$out) || exit 1; \
	    if $(MAKE) --no-print-directory test-spec-$$test SPEC_FAULT="$$copies" SPEC_OUT=$$out > $$out/make.log 2>&1; then \
	        echo "fault $$fault not caught by test-spec-$$test"; exit 1; fi; \
	    if ! grep -q '^FAIL\|Assertion failed' $$out/*.log; then \
	        echo "fault $$fault: test-spec-$$test did not run"; tail -n 5 $$out/make.log; exit 1; fi; \
	    echo "fault $$fault caught by test-spec-$$test: $$(grep -h -m1 'ERROR' $$out/*.log | head -n 1)"; \
	done
