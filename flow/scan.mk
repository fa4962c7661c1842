# ============================================================================
# scan.mk: scan chain flush on the gate-level netlists
# ============================================================================

# The flush reads the netlists the flow has written and never starts the
# flow, so a missing netlist fails the target.
SCAN_SLICE_NETLIST := $(SLICE)/6_final.v
SCAN_TOP_NETLIST   := $(TOP)/6_final.v
SCAN_CHECKS        := $(BUILD)/checks/scan
SCAN_SEED          := 1
SCAN_TIME_LIMIT    := 900

IVERILOG  := iverilog
VVP       := vvp
VERILATOR := verilator

.PHONY: check-scan check-scan-slice check-scan-top

check-scan: check-scan-slice check-scan-top

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Built from the SS Liberty files of both flavours. The reader has no model
# for the clock gate, which the testbench supplies.
SCAN_CELL_LIBS := $(foreach vt,LVT RVT, \
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(SCAN_CHECKS)/cells.v: $(SCAN_CELL_LIBS)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(SCAN_CHECKS)/cells.log \
	    -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# ----------------------------------------------------------------------------
# Slice, in Icarus
# ----------------------------------------------------------------------------

SCAN_SLICE := $(SCAN_CHECKS)/slice

$(SCAN_SLICE)/chains.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON) scripts/scan_trace.py --slice $(SCAN_SLICE_NETLIST) --table $@ \
	    --simulation $(SCAN_SLICE)/netlist | tee $(SCAN_SLICE)/trace.log

check-scan-slice: $(SCAN_SLICE)/chains.txt $(SCAN_CHECKS)/cells.v
	$(IVERILOG) -g2012 -s scan_flush_tb -o $(SCAN_SLICE)/scan_flush.vvp \
	    tests/scan_flush_tb.sv models/fakeram_256x128.sv $(SCAN_CHECKS)/cells.v \
	    $(SCAN_SLICE)/netlist/empty_cells.v $(SCAN_SLICE)/netlist/rsm_slice.v \
	    > $(SCAN_SLICE)/compile.log 2>&1 || { tail $(SCAN_SLICE)/compile.log; exit 1; }
	$(TIME) $(SCAN_SLICE)/run.time timeout $(SCAN_TIME_LIMIT) \
	    $(VVP) -n $(SCAN_SLICE)/scan_flush.vvp +chains=$< +seed=$(SCAN_SEED) | tee $(SCAN_SLICE)/run.log
	@cat $(SCAN_SLICE)/run.time
	grep -qx 'scan_flush: PASS' $(SCAN_SLICE)/run.log

# ----------------------------------------------------------------------------
# Top with four slices, in Verilator
# ----------------------------------------------------------------------------

# Two-state, so every flop and memory starts at a random value: a link that
# is not driven then shows as wrong bits, since unknowns cannot show.
SCAN_TOP := $(SCAN_CHECKS)/top

SCAN_TOP_MODELS := tb/rsm_tb_pkg.sv models/serdes_rx.sv models/fakeregfile_64x64.sv \
                   models/fakeram_256x128.sv
SCAN_TOP_NETLISTS = $(addprefix $(SCAN_TOP)/netlist/,empty_cells.v rsm_slice.v rsm_top.v)
SCAN_TOP_INPUTS   = $(SCAN_TOP_MODELS) $(SCAN_CHECKS)/cells.v $(SCAN_TOP_NETLISTS) tests/scan_flush_tb.sv

SCAN_VERILATOR_FLAGS := --binary --timing -j $(THREADS) --top-module scan_flush_tb -DSCAN_TOP \
                        --timescale 1ns/1ps --x-assign unique --x-initial unique \
                        -Wno-fatal -Wno-lint -Wno-style

$(SCAN_TOP)/chains.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON) scripts/scan_trace.py --slice $(SCAN_SLICE_NETLIST) --top $(SCAN_TOP_NETLIST) \
	    --table $@ --simulation $(SCAN_TOP)/netlist | tee $(SCAN_TOP)/trace.log

# The model takes about 4 minutes to build, so it is rebuilt only when the
# netlists or the sources change.
$(SCAN_TOP)/.build.stamp: $(SCAN_TOP)/chains.txt $(SCAN_CHECKS)/cells.v
	$(call stamp,$(SCAN_TOP_INPUTS),$(SCAN_VERILATOR_FLAGS))

$(SCAN_TOP)/model/scan_flush_tb: $(SCAN_TOP)/.build.stamp
	$(TIME) $(SCAN_TOP)/build.time \
	    $(VERILATOR) $(SCAN_VERILATOR_FLAGS) -Mdir $(@D) -o $(@F) $(SCAN_TOP_INPUTS) \
	    > $(SCAN_TOP)/build.log 2>&1 || { tail $(SCAN_TOP)/build.log; exit 1; }
	@cat $(SCAN_TOP)/build.time

check-scan-top: $(SCAN_TOP)/chains.txt $(SCAN_TOP)/model/scan_flush_tb
	$(TIME) $(SCAN_TOP)/run.time timeout $(SCAN_TIME_LIMIT) \
	    $(SCAN_TOP)/model/scan_flush_tb +chains=$< +seed=$(SCAN_SEED) \
	    +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) | tee $(SCAN_TOP)/run.log
	@cat $(SCAN_TOP)/run.time
	grep -qx 'scan_flush: PASS' $(SCAN_TOP)/run.log
