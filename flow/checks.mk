# ============================================================================
# checks.mk: the project's own checks beside sign-off
# ============================================================================

# The checks read what the flow has built and never start it, so a missing
# input fails the check instead of rebuilding a level.
CHECKS := $(BUILD)/checks
STA    := sta -no_splash -exit -threads $(THREADS)
TCLSH  := tclsh

.PHONY: checks check-fourstate check-stages check-top-floorplan check-slvt \
        check-flat-timing check-skew

checks: check-fourstate check-stages check-top-floorplan check-slvt check-flat-timing check-skew check-scan

# ----------------------------------------------------------------------------
# Four-state reset run
# ----------------------------------------------------------------------------

FOURSTATE_CELLS := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

check-fourstate:
	@mkdir -p $(CHECKS)
	$(TCLSH) scripts/fourstate.tcl -libdir $(LIB_DIR) -cells $(FOURSTATE_CELLS) \
	    -out $(CHECKS)/fourstate | tee $(CHECKS)/fourstate.log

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
