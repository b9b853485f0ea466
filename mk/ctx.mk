# wrappers, register block, context manager and tile assembly

CTX_BUILD := $(BUILD)/ctx
CTX_TB    := tests/unit/ctx
CTX_RTL   := rtl/tile/vq_regs.v rtl/tile/vq_qcm.v rtl/tile/vq_ecc_enc.v rtl/tile/vq_ecc_dec.v
CTX_IV    := iverilog -g2012 -I$(DEFS_DIR)
CTX_LINT  := verilator --lint-only -Wall -I$(DEFS_DIR)

UNIT_TESTS += test-ctx-wrap test-ctx-ecc test-ctx-regs test-ctx-qcm test-ctx-regs-qcm test-ctx-qcm-starve \
              test-ctx-tile-stop

.PHONY: lint-ctx test-ctx-wrap test-ctx-ecc test-ctx-regs test-ctx-qcm test-ctx-regs-qcm test-ctx-qcm-starve timing-ctx \
        test-ctx-ports test-ctx-tile-stop

lint: lint-ctx
full: timing-ctx

$(CTX_BUILD):
	mkdir -p $@

# The ECP5 divider is linted against yosys's own cell library, whose
# blackbox models carry unused ports by design.
$(CTX_BUILD)/cells.vlt: | $(CTX_BUILD)
	printf '`verilator_config\nlint_off -file "*/cells_bb.v"\n' > $@

lint-ctx: $(CTX_BUILD)/cells.vlt
	for top in vq_regs vq_qcm vq_ecc_dec; do \
	    $(CTX_LINT) --top-module $$top $(CTX_RTL) rtl/wrap/model/vq_sram_1r1w.v; done
	for file in $(WRAP_MODEL_SRC); do $(CTX_LINT) $$file; done
	$(CTX_LINT) rtl/wrap/ecp5/vq_sram_1r1w.v
	$(CTX_LINT) rtl/wrap/ecp5/vq_clock_gate.v
	$(CTX_LINT) --top-module vq_clock_div $(CTX_BUILD)/cells.vlt $(YOSYS_CELLS) rtl/wrap/ecp5/vq_clock_div.v
	$(CTX_LINT) --top-module vq_tile $(TILE_SRC) $(WRAP_MODEL_SRC)

test-ctx-wrap: | $(CTX_BUILD)
	$(CTX_IV) -o $(CTX_BUILD)/tb_wrap.vvp $(CTX_TB)/tb_wrap.sv $(WRAP_MODEL_SRC)
	vvp -n $(CTX_BUILD)/tb_wrap.vvp | tee $(CTX_BUILD)/tb_wrap.log
	grep -q '^PASS' $(CTX_BUILD)/tb_wrap.log
	! grep -q 'ERROR' $(CTX_BUILD)/tb_wrap.log

test-ctx-ecc: | $(CTX_BUILD)
	$(CTX_IV) -o $(CTX_BUILD)/tb_ecc.vvp $(CTX_TB)/tb_ecc.sv rtl/tile/vq_ecc_enc.v rtl/tile/vq_ecc_dec.v
	vvp -n $(CTX_BUILD)/tb_ecc.vvp | tee $(CTX_BUILD)/tb_ecc.log
	grep -q '^PASS' $(CTX_BUILD)/tb_ecc.log
	! grep -q 'ERROR' $(CTX_BUILD)/tb_ecc.log

test-ctx-regs: | $(CTX_BUILD)
	$(CTX_IV) -o $(CTX_BUILD)/tb_regs.vvp $(CTX_TB)/tb_regs.sv rtl/tile/vq_regs.v rtl/wrap/model/vq_sram_1r1w.v
	vvp -n $(CTX_BUILD)/tb_regs.vvp | tee $(CTX_BUILD)/tb_regs.log
	grep -q '^PASS' $(CTX_BUILD)/tb_regs.log
	! grep -q 'ERROR' $(CTX_BUILD)/tb_regs.log

test-ctx-qcm: | $(CTX_BUILD)
	$(CTX_IV) -o $(CTX_BUILD)/tb_qcm.vvp $(CTX_TB)/tb_qcm.sv rtl/tile/vq_qcm.v rtl/tile/vq_ecc_enc.v \
	    rtl/tile/vq_ecc_dec.v rtl/wrap/model/vq_sram_1r1w.v
	vvp -n $(CTX_BUILD)/tb_qcm.vvp | tee $(CTX_BUILD)/tb_qcm.log
	grep -q '^PASS' $(CTX_BUILD)/tb_qcm.log
	! grep -q 'ERROR' $(CTX_BUILD)/tb_qcm.log

test-ctx-regs-qcm: | $(CTX_BUILD)
	$(CTX_IV) -o $(CTX_BUILD)/tb_regs_qcm.vvp $(CTX_TB)/tb_regs_qcm.sv $(CTX_RTL) rtl/wrap/model/vq_sram_1r1w.v
	vvp -n $(CTX_BUILD)/tb_regs_qcm.vvp | tee $(CTX_BUILD)/tb_regs_qcm.log
	grep -q '^PASS' $(CTX_BUILD)/tb_regs_qcm.log
	! grep -q 'ERROR' $(CTX_BUILD)/tb_regs_qcm.log

# out-of-context timing of the context manager and the register block
timing-ctx: | $(CTX_BUILD)
	for top in vq_qcm vq_regs; do \
	    yosys -q -l $(CTX_BUILD)/$$top.synth.log -p "read_verilog -I$(DEFS_DIR) $(CTX_RTL) $(WRAP_ECP5_SRC); \
	        synth_ecp5 -nowidelut -top $$top -json $(CTX_BUILD)/$$top.json" && \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 66.7 --placer static \
	        --json $(CTX_BUILD)/$$top.json --report $(CTX_BUILD)/$$top.timing.json \
	        --sdf $(CTX_BUILD)/$$top.sdf -l $(CTX_BUILD)/$$top.pnr.log && \
	    grep "Max frequency" $(CTX_BUILD)/$$top.pnr.log | tail -1 || exit 1; done
	python3 scripts/port_flops.py $(CTX_BUILD)/vq_regs.json vq_regs $(CTX_REGS_PORTS)
	python3 scripts/sdf_path.py $(CTX_BUILD)/vq_regs.sdf $(CTX_BUS_PATH)

# The bus read data leave the counter RAM through the read adder into the
# rb_rdata flops, which synthesis names rb_rdata_TRELLIS_FF_Q*. nextpnr reports
# only the worst path of a clock, so this one is measured in the routed SDF,
# against the 66.7 MHz period. Without those flops the check finds no end.
CTX_BUS_PATH := --from '^u_count_bus\.mem\.' --to '^rb_rdata_TRELLIS_FF_Q(_[0-9]+)?$$' --period 14.99

# the path search on a hand-made SDF: the longer of two RAM paths, a missed
# period, and no start or no end found
SDF_CASE := tests/cases/sdf/two_paths.sdf

UNIT_TESTS += test-sdf-path
.PHONY: test-sdf-path

test-sdf-path: | $(CTX_BUILD)
	python3 scripts/sdf_path.py $(SDF_CASE) --from '^ram' --to '^out_reg' --period 6 > $(CTX_BUILD)/sdf_pass.log
	grep -q '^PASS: 2 paths.* longest 5.850 ns' $(CTX_BUILD)/sdf_pass.log
	grep -q 'far_lut/F' $(CTX_BUILD)/sdf_pass.log
	status=0; python3 scripts/sdf_path.py $(SDF_CASE) --from '^ram' --to '^out_reg' --period 5 \
	    > $(CTX_BUILD)/sdf_slow.log || status=$$?; [ $$status -eq 1 ] && grep -q '^FAIL: ' $(CTX_BUILD)/sdf_slow.log
	! python3 scripts/sdf_path.py $(SDF_CASE) --from '^ram' --to '^other' --period 6 > $(CTX_BUILD)/sdf_end.log 2>&1
	grep -q 'no checked input matches' $(CTX_BUILD)/sdf_end.log
	! python3 scripts/sdf_path.py $(SDF_CASE) --from '^nothing' --to '^out_reg' --period 6 > $(CTX_BUILD)/sdf_start.log 2>&1
	grep -q 'no clocked cell matches' $(CTX_BUILD)/sdf_start.log
	! python3 scripts/sdf_path.py mk/ctx.mk --from . --to . --period 6 > $(CTX_BUILD)/sdf_other.log 2>&1
	grep -q 'is not an SDF file' $(CTX_BUILD)/sdf_other.log
	echo "PASS test-sdf-path"

# Out of context, nextpnr leaves port paths untimed, so the register block's
# bus answer is checked in its netlist instead: every bit from a flop.
CTX_REGS_PORTS := --outputs rb_ack,rb_rdata,rb_err

UNIT_TESTS += test-ctx-ports

test-ctx-ports: | $(CTX_BUILD)
	yosys -q -l $(CTX_BUILD)/ports.synth.log -p "read_verilog -I$(DEFS_DIR) $(CTX_RTL) $(WRAP_ECP5_SRC); \
	    synth_ecp5 -nowidelut -top vq_regs -json $(CTX_BUILD)/ports_regs.json"
	python3 scripts/port_flops.py $(CTX_BUILD)/ports_regs.json vq_regs $(CTX_REGS_PORTS)

# Replicated flops of the image: the tile's reset copies must survive
# synthesis as separate nets, and no reset net of the core or data net of the
# tile may exceed its limit. Limits are set so that each net that the routing
# congestion report named first (the core reset, the arbiter's beat select,
# the register block's queue, the sweep flag) fails in its unreplicated form.
.PHONY: check-fanout
ci: check-fanout

FANOUT_RULES := --reset-nets u_core.u_tile.:10 --reset u_core.:1200 --reset u_core.u_tile.:1200 \
                --data u_core.u_tile.:260

check-fanout: synth
	python3 scripts/fanout_check.py $(IMAGE_DIR)/capua.json capua_top $(FANOUT_RULES)

# the whole tile with idle lanes: STOP and device reset, the per-lane stop
# queue copies and the per-unit reset copies
test-ctx-tile-stop: | $(CTX_BUILD)
	$(CTX_IV) -o $(CTX_BUILD)/tb_tile_stop.vvp $(CTX_TB)/tb_tile_stop.sv $(TILE_SRC) $(WRAP_MODEL_SRC)
	vvp -n $(CTX_BUILD)/tb_tile_stop.vvp | tee $(CTX_BUILD)/tb_tile_stop.log
	grep -q '^PASS' $(CTX_BUILD)/tb_tile_stop.log
	! grep -q 'ERROR' $(CTX_BUILD)/tb_tile_stop.log

# arbitration bound, from the pipeline model's starvation counterexample
test-ctx-qcm-starve: | $(CTX_BUILD)
	$(CTX_IV) -o $(CTX_BUILD)/tb_qcm_starve.vvp $(CTX_TB)/tb_qcm_starve.sv rtl/tile/vq_qcm.v \
	    rtl/tile/vq_ecc_enc.v rtl/tile/vq_ecc_dec.v rtl/wrap/model/vq_sram_1r1w.v
	vvp -n $(CTX_BUILD)/tb_qcm_starve.vvp | tee $(CTX_BUILD)/tb_qcm_starve.log
	grep -q '^PASS' $(CTX_BUILD)/tb_qcm_starve.log
	! grep -q 'ERROR' $(CTX_BUILD)/tb_qcm_starve.log
