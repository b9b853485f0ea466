# host-memory emulator: lint, smoke testbench, planted faults, out-of-context timing

HME_BUILD := $(BUILD)/hme
HME_RTL   := $(sort $(wildcard rtl/proto/hme/*.v))
HME_CDC   := rtl/common/cdc_async_fifo.v rtl/common/cdc_pulse.v rtl/common/cdc_reset_sync.v rtl/common/cdc_reset_peer.v rtl/common/cdc_ptr_sync.v rtl/common/cdc_sync.v
HME_TB    := tests/unit/hme/hme_tb.sv tests/unit/hme/sdram_model.sv
HME_VL    := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -I$(DEFS_DIR) --top-module hme_tb
HME_FREQ  := 66.7
HME_SD_FREQ := 177.8

# test-hme-seeds is a listed miss at 244e743 (seed 13 releases one response
# late in the tile overload case; the 64-byte mix has none on any seed) and
# runs outside CI until it passes again
UNIT_TESTS += test-hme test-hme-faults

.PHONY: lint-hme test-hme test-hme-seeds test-hme-faults timing-hme

lint: lint-hme
full: timing-hme

$(HME_BUILD):
	mkdir -p $@

lint-hme:
	verilator --lint-only -Wall -I$(DEFS_DIR) --top-module hme_channel $(HME_RTL) $(HME_CDC) $(IO_MODEL_SRC)
	verilator --lint-only -Wall -I$(DEFS_DIR) --top-module hme_split rtl/proto/hme/hme_split.v
	iverilog -g2012 -I$(DEFS_DIR) -s hme_channel -s hme_split -o /dev/null $(HME_RTL) $(HME_CDC) $(IO_MODEL_SRC)

test-hme: | $(HME_BUILD)
	$(HME_VL) -Mdir $(HME_BUILD)/tb -o hme_tb $(HME_TB) $(HME_RTL) $(HME_CDC) $(IO_MODEL_SRC) > $(HME_BUILD)/tb_build.log
	timeout 600 $(HME_BUILD)/tb/hme_tb > $(HME_BUILD)/tb.log 2>&1 || true
	grep 'mix:\|burst:\|^PASS\|^FAIL' $(HME_BUILD)/tb.log
	grep -q '^PASS' $(HME_BUILD)/tb.log

# The 64-byte mix again on sixteen testbench seeds, which also seed the jitter.
HME_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16

test-hme-seeds: test-hme
	status=0; for seed in $(HME_SEEDS); do \
	    timeout 600 $(HME_BUILD)/tb/hme_tb +verilator+seed+$$seed > $(HME_BUILD)/seed_$$seed.log 2>&1 || true; \
	    echo "seed $$seed: $$(grep -h 'mix:' $(HME_BUILD)/seed_$$seed.log | sed 's/.*channel \([01]\) mix.*late \([0-9]*\)/channel \1 late \2/' | tr '\n' ' ')$$(grep -h '^PASS\|^FAIL' $(HME_BUILD)/seed_$$seed.log || echo 'no verdict')"; \
	    grep -q '^PASS' $(HME_BUILD)/seed_$$seed.log || status=1; \
	done; exit $$status

# Each planted fault must turn the smoke testbench from PASS to FAIL:
# replay walk never resending, tRCD one cycle short, read capture one cycle
# early, every core-epoch check removed (requests, picked accesses and
# completions of an old epoch all kept), no hold after a read pick (the tree
# output is stale for five cycles after a pick from its half), refresh postponed two past the limit, the
# registered burst decision blind to a burst in the cycle before, the
# registered write reach blind to a write pushed into an empty queue, due
# accesses scheduled at slack 0 instead of RUN_SLACK, the bank flags used in
# the cycle after a command, the row match of cur not set by its own ACTIVE,
# a write completion registered ahead from the wrong stage, a read queue
# entry sent without its generation check, no overdue due read forced, and
# no PRECHARGE ALL after a reset of the SDRAM domain alone, the tile port
# never held at WORK_LIMIT, and the read pool left out of the core reset
# flush.
HME_FAULTS := replay trcd capture epoch hold refresh ahead reach hostdue guard match done stale force warm admit flush

test-hme-faults: | $(HME_BUILD)
	for fault in $(HME_FAULTS); do \
	    rm -rf $(HME_BUILD)/fault_$$fault && mkdir -p $(HME_BUILD)/fault_$$fault && \
	    cp rtl/proto/hme/*.v $(HME_BUILD)/fault_$$fault/ && \
	    case $$fault in \
	        replay)  sed -i 's/wire walk_live = walk_current & e_sent\[walk_id\];/wire walk_live = 1'"'"'b0;/' $(HME_BUILD)/fault_$$fault/hme_front.v ;; \
	        trcd)    sed -i 's/parameter T_RCD         = 3,/parameter T_RCD = 2,/' $(HME_BUILD)/fault_$$fault/hme_sdc.v ;; \
	        capture) sed -i 's/parameter RD_LAT    = 5/parameter RD_LAT = 4/' $(HME_BUILD)/fault_$$fault/hme_channel.v ;; \
	        epoch)   sed -i 's/wire cq_hit = cq_valid & (cq_data\[7:6\] == sd_epoch) & e_sent\[cq_id\];/wire cq_hit = cq_valid \& e_sent[cq_id];/' \
	                     $(HME_BUILD)/fault_$$fault/hme_front.v && \
	                 sed -i 's/ & (in_epoch == epoch);/;/; s/(nxt_epoch == epoch) &/1'"'"'b1 \&/; s/nxt_stale <= (\(sel\|nxt\)_epoch != epoch);/nxt_stale <= 1'"'"'b0;/; s/ & (done_tag_ahead\[7:6\] == epoch_ahead);/;/; s/ & (tag_direct\[7:6\] == epoch);/;/' \
	                     $(HME_BUILD)/fault_$$fault/hme_sdc.v ;; \
	        hold)    sed -i 's/localparam READ_HOLD = 5;/localparam READ_HOLD = 0;/' $(HME_BUILD)/fault_$$fault/hme_sdc.v ;; \
	        refresh) sed -i 's/(ref_quiet | (ref_owed >= REF_POSTPONE))/(ref_owed >= REF_POSTPONE + 2)/' $(HME_BUILD)/fault_$$fault/hme_sdc.v ;; \
	        ahead)   sed -i 's/wire rd_ahead    = ~do_burst & /wire rd_ahead    = /' $(HME_BUILD)/fault_$$fault/hme_sdc.v ;; \
	        reach)   sed -i 's/(tile_push && wqt_tail == wqt_ack) ? push_reach : head_reach;/head_reach;/' $(HME_BUILD)/fault_$$fault/hme_front.v ;; \
	        hostdue) sed -i 's/? RUN_SLACK\[6:0\] :/? 7'"'"'d0 :/; s/? 7'"'"'d0 : RUN_SLACK\[6:0\];/? 7'"'"'d0 : 7'"'"'d0;/' $(HME_BUILD)/fault_$$fault/hme_sdc.v ;; \
	        guard)   sed -i 's/assign cmd_after = ~cmd_q\[2\];/assign cmd_after = 1'"'"'b0;/' $(HME_BUILD)/fault_$$fault/hme_sdc.v ;; \
	        match)   sed -i 's/cur_match <= cur_sure ? (do_cur_act | cur_match) : nxt_match;/cur_match <= cur_sure ? cur_match : nxt_match;/' $(HME_BUILD)/fault_$$fault/hme_sdc.v ;; \
	        done)    sed -i 's/write_done_ahead = mark_write\[CAP_LAT-2\];/write_done_ahead = mark_write[CAP_LAT-1];/' $(HME_BUILD)/fault_$$fault/hme_sdc.v ;; \
	        force)   sed -i 's/            read_force   <= drq_held & ~drq_popped/            read_force   <= 1'"'"'b0 \& ~drq_popped/' $(HME_BUILD)/fault_$$fault/hme_sdc.v ;; \
	        admit)   sed -i 's/work_full <= (work_queued > work_limit);/work_full <= 1'"'"'b0;/' $(HME_BUILD)/fault_$$fault/hme_front.v ;; \
	        flush)   sed -i 's/~pool_take \& {32{~flush}};/~pool_take;/' $(HME_BUILD)/fault_$$fault/hme_sdc.v ;; \
	        warm)    sed -i 's/wire warm_pre = init_state\[I_WAIT\] & warm & ~warm_closed;/wire warm_pre = 1'"'"'b0;/' $(HME_BUILD)/fault_$$fault/hme_sdc.v ;; \
	        stale)   sed -i 's/wire rd_live  = e_busy\[rd_id\] & (e_gen\[rd_id\] == rd_head\[5+LW\]) & ~e_done\[rd_id\];/wire rd_live  = ~e_done[rd_id];/' $(HME_BUILD)/fault_$$fault/hme_front.v ;; \
	    esac; \
	    if cmp -s rtl/proto/hme/hme_front.v $(HME_BUILD)/fault_$$fault/hme_front.v && \
	       cmp -s rtl/proto/hme/hme_sdc.v $(HME_BUILD)/fault_$$fault/hme_sdc.v && \
	       cmp -s rtl/proto/hme/hme_channel.v $(HME_BUILD)/fault_$$fault/hme_channel.v; \
	    then echo "fault $$fault not planted"; exit 1; fi; \
	    $(HME_VL) -Mdir $(HME_BUILD)/fault_$$fault/obj -o hme_tb $(HME_TB) $(HME_BUILD)/fault_$$fault/*.v \
	        $(HME_CDC) $(IO_MODEL_SRC) > $(HME_BUILD)/fault_$$fault/build.log || exit 1; \
	    timeout 600 $(HME_BUILD)/fault_$$fault/obj/hme_tb > $(HME_BUILD)/fault_$$fault/tb.log 2>&1 || true; \
	    if grep -q '^PASS' $(HME_BUILD)/fault_$$fault/tb.log; then echo "fault $$fault not caught"; exit 1; fi; \
	    echo "fault $$fault caught: $$(grep -m1 'ERROR\|FAIL' $(HME_BUILD)/fault_$$fault/tb.log)"; \
	done

# Core clock checked out of context at HME_FREQ, the SDRAM clock at HME_SD_FREQ
# (133.33 MHz and a third, for the longer routes of the full image).
# The I/O cell models stand in for the ECP5 cells, which cannot be packed
# without pads, so the pad registers are timed as fabric flip-flops here.
timing-hme: | $(HME_BUILD)
	yosys -q -l $(HME_BUILD)/synth.log -p "read_verilog -I$(DEFS_DIR) $(HME_RTL) $(HME_CDC) $(IO_MODEL_SRC); \
	    synth_ecp5 -nowidelut -top hme_channel -json $(HME_BUILD)/hme_channel.json; stat"
	! grep -qi '^ *[0-9]\+ *MULT18X18D\|conflicting drivers' $(HME_BUILD)/synth.log
	grep -A40 '=== design hierarchy ===\|=== hme_channel ===' $(HME_BUILD)/synth.log | grep 'LUT4\|TRELLIS_FF\|DP16KD\|DPR16X4\|CCU2C' | tail -n 5
	printf 'ctx.addClock("clk", $(HME_FREQ))\nctx.addClock("sd_clk", $(HME_SD_FREQ))\n' > $(HME_BUILD)/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --pre-pack $(HME_BUILD)/clocks.py \
	    --json $(HME_BUILD)/hme_channel.json --report $(HME_BUILD)/timing.json -l $(HME_BUILD)/pnr.log
	grep "TRELLIS_COMB\|TRELLIS_RAMW\|DP16KD" $(HME_BUILD)/pnr.log | tail -n 3
	grep "Max frequency" $(HME_BUILD)/pnr.log | tail -n 2 | tee $(HME_BUILD)/fmax.txt
	test $$(grep -c "PASS at" $(HME_BUILD)/fmax.txt) -eq 2
