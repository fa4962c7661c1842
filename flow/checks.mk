# ============================================================================
# checks.mk: the project's own checks beside sign-off
# ============================================================================

# The checks read what the flow has built and never start it, so a missing
# input fails the check instead of rebuilding a level.
CHECKS := $(BUILD)/checks
STA    := sta -no_splash -exit -threads $(THREADS)
TCLSH  := tclsh

.PHONY: checks check-fourstate check-scan-stages check-stages check-top-floorplan \
        check-slvt check-flat-timing check-skew check-ir-sum

checks: check-fourstate check-scan-stages check-stages check-top-floorplan check-slvt \
        check-flat-timing check-skew check-scan check-ir-sum

# ----------------------------------------------------------------------------
# Four-state reset run
# ----------------------------------------------------------------------------

FOURSTATE_CELLS := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

check-fourstate:
	@mkdir -p $(CHECKS)
	$(TCLSH) scripts/fourstate.tcl -libdir $(LIB_DIR) -cells $(FOURSTATE_CELLS) \
	    -out $(CHECKS)/fourstate | tee $(CHECKS)/fourstate.log

# ----------------------------------------------------------------------------
# Slice scan chain stages, RTL
# ----------------------------------------------------------------------------

# A mutant is run by naming its copies in SCAN_STAGES_RTL, so rtl/ is never
# edited. The RTL is elaborated in Yosys for Icarus as in the four-state run,
# which keeps the instance names that the testbench reads.
SCAN_STAGES         := $(CHECKS)/scan_stages
SCAN_STAGES_RTL     := $(TOP_RTL) $(filter-out $(TOP_RTL),$(SLICE_RTL))
SCAN_STAGES_MODELS  := models/fakeram_256x128.sv models/fakeregfile_64x64.sv
SCAN_STAGES_LIBS    := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib views/serdes_rx_ss.lib
SCAN_STAGES_BENCH   := tests/fourstate_pkg.sv models/serdes_rx.sv tests/scan_stage_tb.sv
SCAN_STAGES_SEED    := 1
SCAN_STAGES_LIMIT   := 60

SCAN_STAGES_ELABORATE = $(foreach lib,$(SCAN_STAGES_LIBS),read_liberty -lib $(lib);) \
                        read_slang --keep-hierarchy --top rsm_top $(SCAN_STAGES_RTL) $(SCAN_STAGES_MODELS); \
                        hierarchy -check -top rsm_top; proc; bwmuxmap; opt_clean; \
                        write_verilog -noattr $(SCAN_STAGES)/rsm_top_rtl.v

check-scan-stages:
	@mkdir -p $(SCAN_STAGES)
	@rm -f $(SCAN_STAGES)/rsm_top_rtl.v $(SCAN_STAGES)/scan_stage_tb.vvp $(SCAN_STAGES)/run.log
	$(YOSYS) -q -l $(SCAN_STAGES)/elaborate.log -p '$(SCAN_STAGES_ELABORATE)'
	$(IVERILOG) -g2012 -s scan_stage_tb -o $(SCAN_STAGES)/scan_stage_tb.vvp \
	    $(SCAN_STAGES)/rsm_top_rtl.v $(SCAN_STAGES_BENCH) -l $(FOURSTATE_CELLS) \
	    > $(SCAN_STAGES)/compile.log 2>&1 || { tail $(SCAN_STAGES)/compile.log; exit 1; }
	timeout $(SCAN_STAGES_LIMIT) $(VVP) -n $(SCAN_STAGES)/scan_stage_tb.vvp \
	    +seed=$(SCAN_STAGES_SEED) | tee $(SCAN_STAGES)/run.log
	grep -qx 'scan_stage: PASS' $(SCAN_STAGES)/run.log

# ----------------------------------------------------------------------------
# Register stages, macro to slice
# ----------------------------------------------------------------------------

STAGES_TOP_NETLIST   := $(TOP)/1_synth.v
STAGES_SLICE_NETLIST := $(SLICE)/1_synth.v

check-stages:
	@mkdir -p $(CHECKS)
	FLAT_TOP_NETLIST=$(STAGES_TOP_NETLIST) FLAT_SLICE_NETLIST=$(STAGES_SLICE_NETLIST) \
	    $(STA) scripts/check_stages.tcl | tee $(CHECKS)/check_stages.log

# ----------------------------------------------------------------------------
# Top floorplan and SLVT share
# ----------------------------------------------------------------------------

TOP_FLOORPLAN_DB := $(TOP)/4_place.odb
SLVT_DBS         := $(TOP)/4_place.odb $(SLICE)/4_place.odb

check-top-floorplan:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(TOP_FLOORPLAN_DB) \
	    $(OPENROAD) -log $(CHECKS)/check_top_floorplan.log scripts/check_top_floorplan.tcl

check-slvt:
	@mkdir -p $(CHECKS)
	CHECK_DBS="$(SLVT_DBS)" \
	    $(OPENROAD) -log $(CHECKS)/check_slvt.log scripts/check_slvt.tcl

# ----------------------------------------------------------------------------
# Flat timing and skew across both levels
# ----------------------------------------------------------------------------

# One sta session a corner. FLAT_PARASITICS=none times the netlists without
# wires or tree, which never passes.
FLAT_CORNERS         := slow fast
FLAT_TOP_NETLIST     := $(TOP)/6_final.v
FLAT_SLICE_NETLIST   := $(SLICE)/6_final.v
# The kit has one set of extraction rules, so one SPEF serves both corners.
FLAT_TOP_SPEF_slow   := $(TOP)/6_final.spef
FLAT_TOP_SPEF_fast   := $(TOP)/6_final.spef
FLAT_SLICE_SPEF_slow := $(SLICE)/6_final.spef
FLAT_SLICE_SPEF_fast := $(SLICE)/6_final.spef
FLAT_PARASITICS      := spef

FLAT_ENV = FLAT_CORNER=$* \
           FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
           FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
           FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$*) \
           FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$*) \
           FLAT_PARASITICS=$(FLAT_PARASITICS)

check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_CORNERS))
check-skew:        $(addprefix check-skew-,$(FLAT_CORNERS))

check-flat-timing-%: FORCE
	@mkdir -p $(CHECKS)
	$(FLAT_ENV) FLAT_REPORT=$(CHECKS)/flat_timing_$*.rpt \
	    $(STA) scripts/flat_timing.tcl | tee $(CHECKS)/flat_timing_$*.log

check-skew-%: FORCE
	@mkdir -p $(CHECKS)
	$(FLAT_ENV) FLAT_REPORT=$(CHECKS)/check_skew_$*.rpt \
	    $(STA) scripts/check_skew.tcl | tee $(CHECKS)/check_skew_$*.log

# ----------------------------------------------------------------------------
# Static drop of both levels per rail
# ----------------------------------------------------------------------------

# Output folders of whole sign-off runs, and VDD at the typical corner, at
# which sign-off solves the drop
IR_SUM_TOP    := $(BUILD)/signoff/rsm_top
IR_SUM_SLICE  := $(BUILD)/signoff/rsm_slice
IR_SUM_SUPPLY := 0.7

check-ir-sum:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_ir_sum.py --top $(IR_SUM_TOP) --slice $(IR_SUM_SLICE) \
	    --supply $(IR_SUM_SUPPLY) | tee $(CHECKS)/check_ir_sum.log
