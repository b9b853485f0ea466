# smoke test of the synthesized core netlist with the top-level testbench

NETLIST_DIR   := $(BUILD)/netlist
NETLIST_SRC   := $(filter-out $(TOP_SRC),$(IMAGE_SRC))
NETLIST_TB    := $(TB_TOP_SRC) $(TB_TOP_INC)
NETLIST_LIB   := $(dir $(YOSYS_CELLS))
# the project's cell models first: the simulator keeps the first definition
# of DP16KD, and cells_sim.v declares it only as a blackbox
NETLIST_CELLS := tb/models/ecp5_cells.v $(NETLIST_LIB)cells_sim.v

.PHONY: test-netlist-smoke

# rewritten only when the probe list changes, so that an edit elsewhere in
# the testbench does not start a new synthesis
$(NETLIST_DIR)/keep.ys: scripts/netlist_probes.py $(NETLIST_TB)
	@mkdir -p $(@D)
	python3 scripts/netlist_probes.py keep $(NETLIST_TB) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The core is flattened before synth_ecp5 so that the probed nets can be
# kept under their flattened names. synth_ecp5 flattens at the same point of
# its own script, so the mapping is that of the image apart from those nets.
$(NETLIST_DIR)/capua_core.v: $(NETLIST_SRC) $(NETLIST_DIR)/keep.ys
	/usr/bin/time -f "netlist synthesis %e s" -o $(NETLIST_DIR)/synth.time \
	    yosys -q -l $(NETLIST_DIR)/synth.log -p "read_verilog -I$(DEFS_DIR) $(NETLIST_SRC); \
	        hierarchy -top capua_core; proc; flatten; script $(NETLIST_DIR)/keep.ys; \
	        synth_ecp5 -nowidelut -top capua_core; \
	        tee -q -o $(NETLIST_DIR)/utilisation.txt stat; \
	        write_verilog -noattr $@"
	cat $(NETLIST_DIR)/synth.time
	grep -E 'LUT4|DP16KD|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4' $(NETLIST_DIR)/utilisation.txt | tail -n 5

# The planted fault inverts one bit of the tile's memory response data at
# the LUT that drives it, switched on by +netlist_fault. With the switch off
# the net passes through an XOR with zero.
NETLIST_FAULT := u_tile.u_memarb.mrsp_data[9]

$(NETLIST_DIR)/smoke/capua_core.v: $(NETLIST_DIR)/capua_core.v scripts/netlist_probes.py $(NETLIST_TB)
	@mkdir -p $(@D)
	python3 scripts/netlist_probes.py scopes --fault '$(NETLIST_FAULT)' $< $@ $(NETLIST_TB)

# Testbench on the netlist in directory $(1). The testbench uses the shared
# constants, which the RTL build reads with the RTL sources, so they are
# given here ahead of it.
define netlist_tb
	/usr/bin/time -f "netlist testbench build %e s" -o $(1)/build.time \
	    verilator $(TB_TOP_FLAGS) -Wno-MODDUP -Wno-SPECIFYIGN -DNETLIST -I$(NETLIST_LIB) \
	    -Mdir $(1)/obj $(NETLIST_CELLS) $(DEFS_DIR)/capua_defs.vh $(1)/capua_core.v $(TB_TOP_SRC) -o tb_top \
	    > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
	cat $(1)/build.time
endef

# short scenario on the netlist in directory $(1), logged as $(2), with the
# plusargs in $(3)
define netlist_run
	/usr/bin/time -f "netlist $(2) run %e s" -o $(1)/$(2).time \
	    $(1)/obj/tb_top $$(cat tests/cases/tb/short.args) $(3) > $(1)/$(2).log 2>&1 || true
	cat $(1)/$(2).time
	grep -m 10 -E "ERROR|tb: scenario" $(1)/$(2).log
endef

$(NETLIST_DIR)/smoke/obj/tb_top: $(NETLIST_DIR)/smoke/capua_core.v $(NETLIST_CELLS) $(NETLIST_TB) \
                                 $(DEFS_DIR)/capua_defs.vh
	$(call netlist_tb,$(NETLIST_DIR)/smoke)

# The clean run must pass, and the run with the planted fault must fail on
# a check of the reference model.
test-netlist-smoke: $(NETLIST_DIR)/smoke/obj/tb_top
	$(call netlist_run,$(NETLIST_DIR)/smoke,short,+round_trip_enforce=0)
	$(call netlist_run,$(NETLIST_DIR)/smoke,planted,+netlist_fault)
	grep -q '^PASS' $(NETLIST_DIR)/smoke/short.log
	! grep -q '^PASS' $(NETLIST_DIR)/smoke/planted.log
	grep -q 'ERROR ref' $(NETLIST_DIR)/smoke/planted.log
	echo "PASS test-netlist-smoke"

full: test-netlist-smoke
