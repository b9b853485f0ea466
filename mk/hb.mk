# reposting agent: unit testbench and its planted faults

AGENT_BUILD  := $(BUILD)/agent
AGENT_RTL    ?= rtl/proto/hb/hb_agent.v
AGENT_DEPS   := rtl/proto/hb/hb_sync_fifo.v
AGENT_JOBS   ?= 3
AGENT_TB     := tb/tb_pkg.sv tb/agent_check.sv tests/unit/hb/tb_agent.sv
AGENT_VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -I$(DEFS_DIR) \
                --x-initial unique --x-assign unique --build-jobs $(AGENT_JOBS) --top-module tb_agent

UNIT_TESTS += test-agent

.PHONY: test-agent test-agent-seeds test-agent-faults

# build a bench from the testbench files and the agent source given as $(2)
define agent_build
	mkdir -p $(1)
	verilator $(AGENT_VFLAGS) -Mdir $(1)/obj $(AGENT_TB) $(2) $(AGENT_DEPS) -o tb_agent \
	    > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

$(AGENT_BUILD)/obj/tb_agent: $(AGENT_TB) $(AGENT_RTL) $(AGENT_DEPS)
	$(call agent_build,$(AGENT_BUILD),$(AGENT_RTL))

test-agent: $(AGENT_BUILD)/obj/tb_agent
	$< +verilator+seed+1 +error_limit=1000 > $(AGENT_BUILD)/tb_agent.log 2>&1 || true
	grep -m 20 -E "ERROR|tb:|tb_agent" $(AGENT_BUILD)/tb_agent.log
	grep -q '^PASS' $(AGENT_BUILD)/tb_agent.log

# the bench on seeds 1 to 16, three at a time
AGENT_SEEDS ?= $(shell seq 1 16)

test-agent-seeds: $(AGENT_BUILD)/obj/tb_agent
	mkdir -p $(AGENT_BUILD)/seeds
	printf '%s\n' $(AGENT_SEEDS) | xargs -P $(AGENT_JOBS) -I{} sh -c \
	    'timeout 900 $< +verilator+seed+{} +error_limit=1000 > $(AGENT_BUILD)/seeds/seed_{}.log 2>&1' || true
	status=0; for seed in $(AGENT_SEEDS); do \
	    log=$(AGENT_BUILD)/seeds/seed_$$seed.log; \
	    echo "seed $$seed: $$(grep -h '^PASS\|^FAIL' $$log || echo 'no verdict'), $$(grep -c ' ERROR ' $$log) errors $$(grep -m 1 ' ERROR ' $$log | cut -c 1-150)"; \
	    grep -q '^PASS' $$log || status=1; \
	done; exit $$status

# Each planted fault, in a copy of the agent, must turn the bench from PASS to FAIL.
test-agent-faults:
	bash tests/unit/hb/planted.sh $(AGENT_BUILD)/planted
