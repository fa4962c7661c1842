# ============================================================================
# Makefile: reassembly engine flow, slice and top
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS  := 4
BUILD    := build
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR  := $(PLATFORM)/lib/NLDM

YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
PYTHON   := python3

# Elapsed seconds and peak resident memory of one tool run
TIME = /usr/bin/time -f "elapsed %e s, peak %M KB" -o

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds a hash of its stage's input files and settings, and is
# rewritten only when that hash changes. Stages depend on stamps, so they
# rerun when an input's content changes and never for a date alone.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

KIT_LIBS := $(foreach vt,LVT RVT,$(foreach corner,SS TT FF,\
              $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(corner)_nldm_2[12]*.lib*)))
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PLATFORM)/setRC.tcl
BANK_VIEWS := $(PLATFORM)/lef/fakeram_256x128.lef $(LIB_DIR)/fakeram_256x128.lib

FLOW_COMMON := flow/common.tcl $(KIT_LIBS) $(KIT_LEFS)

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

SLICE         := $(BUILD)/rsm_slice
SLICE_REPORTS := $(SLICE)/reports
SLICE_SDC     := constraints/rsm_slice.sdc
SLICE_PARAMS  :=
PERIOD        := 889

SLICE_RTL := rtl/rsm_pkg.sv \
             rtl/rsm_clock_gate.sv \
             rtl/rsm_sram_bank.sv \
             rtl/rsm_slice_in.sv \
             rtl/rsm_context.sv \
             rtl/rsm_slot_status.sv \
             rtl/rsm_rotate.sv \
             rtl/rsm_merge.sv \
             rtl/rsm_bank.sv \
             rtl/rsm_readout.sv \
             rtl/rsm_slice.sv

SLICE_SYNTH_ENV = SYNTH_TOP=rsm_slice \
                  SYNTH_RTL="$(SLICE_RTL)" \
                  SYNTH_PARAMS="$(SLICE_PARAMS)" \
                  SYNTH_MACRO_LIBS="$(LIB_DIR)/fakeram_256x128.lib" \
                  SYNTH_PERIOD=$(PERIOD)

SLICE_STAGE_ENV = QT_QPA_PLATFORM=offscreen \
                  DESIGN_DIR=$(SLICE) \
                  REPORTS_DIR=$(SLICE_REPORTS) \
                  SDC_FILE=$(SLICE_SDC)

.PHONY: slice-synth slice-units slice-floorplan slice-pdn slice-place slice-cts \
        slice-route slice-eco slice-finish slice-abstract slice-check-floorplan

slice-synth:     $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn:       $(SLICE)/3_pdn.odb
slice-place:     $(SLICE)/4_place.odb
slice-cts:       $(SLICE)/5_cts.odb
slice-route:     $(SLICE)/6_route.odb
slice-eco:       $(SLICE)/6_eco.odb
slice-finish:    $(SLICE)/6_final.gds
slice-abstract:  $(SLICE)/abstract/rsm_slice.lef

# Synthesis
$(SLICE)/.synth.stamp: FORCE
	$(call stamp,$(SLICE_RTL) flow/synth.tcl $(FLOW_COMMON) $(BANK_VIEWS),$(SLICE_PARAMS) $(PERIOD))

$(SLICE)/1_synth.v: $(SLICE)/.synth.stamp
	@mkdir -p $(SLICE_REPORTS)
	$(SLICE_SYNTH_ENV) SYNTH_REPORTS=$(SLICE_REPORTS) SYNTH_NETLIST=$@ \
	    $(TIME) $(SLICE_REPORTS)/1_synth.time \
	    $(YOSYS) -q -l $(SLICE_REPORTS)/1_synth.log -c flow/synth.tcl

# Cell count of each unit, from a run that keeps the slice's submodules
$(SLICE)/units/synth_cells.txt: $(SLICE)/.synth.stamp
	@mkdir -p $(@D)
	$(SLICE_SYNTH_ENV) SYNTH_REPORTS=$(@D) SYNTH_UNITS=1 \
	    $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

slice-units: $(SLICE)/units/synth_cells.txt
	@cat $<

# Floorplan, power grid and placement
$(SLICE)/.floorplan.stamp: $(SLICE)/1_synth.v FORCE
	$(call stamp,$< flow/rsm_slice/floorplan.tcl $(FLOW_COMMON) $(BANK_VIEWS),)

$(SLICE)/2_floorplan.odb: $(SLICE)/.floorplan.stamp
	$(SLICE_STAGE_ENV) $(TIME) $(SLICE_REPORTS)/2_floorplan.time \
	    $(OPENROAD) -log $(SLICE_REPORTS)/2_floorplan.log flow/rsm_slice/floorplan.tcl

$(SLICE)/.pdn.stamp: $(SLICE)/2_floorplan.odb FORCE
	$(call stamp,$< flow/rsm_slice/pdn.tcl $(FLOW_COMMON) $(BANK_VIEWS),)

$(SLICE)/3_pdn.odb: $(SLICE)/.pdn.stamp
	$(SLICE_STAGE_ENV) $(TIME) $(SLICE_REPORTS)/3_pdn.time \
	    $(OPENROAD) -log $(SLICE_REPORTS)/3_pdn.log flow/rsm_slice/pdn.tcl

$(SLICE)/.place.stamp: $(SLICE)/3_pdn.odb FORCE
	$(call stamp,$< flow/rsm_slice/place.tcl flow/scan_stitch.tcl $(SLICE_SDC) $(FLOW_COMMON) $(BANK_VIEWS),)

$(SLICE)/4_place.odb: $(SLICE)/.place.stamp
	$(SLICE_STAGE_ENV) $(TIME) $(SLICE_REPORTS)/4_place.time \
	    $(OPENROAD) -log $(SLICE_REPORTS)/4_place.log flow/rsm_slice/place.tcl

# Clock tree, routing and fill
$(SLICE)/.cts.stamp: $(SLICE)/4_place.odb FORCE
	$(call stamp,$< flow/rsm_slice/cts.tcl $(SLICE_SDC) $(FLOW_COMMON) $(BANK_VIEWS),)

$(SLICE)/5_cts.odb: $(SLICE)/.cts.stamp
	$(SLICE_STAGE_ENV) $(TIME) $(SLICE_REPORTS)/5_cts.time \
	    $(OPENROAD) -log $(SLICE_REPORTS)/5_cts.log flow/rsm_slice/cts.tcl

$(SLICE)/.balance.stamp: $(SLICE)/5_cts.odb FORCE
	$(call stamp,$< flow/rsm_slice/balance.tcl flow/clock_balance.tcl $(SLICE_SDC) $(FLOW_COMMON) $(BANK_VIEWS),)

$(SLICE)/5_balance.odb: $(SLICE)/.balance.stamp
	$(SLICE_STAGE_ENV) $(TIME) $(SLICE_REPORTS)/5_balance.time \
	    $(OPENROAD) -log $(SLICE_REPORTS)/5_balance.log flow/rsm_slice/balance.tcl

$(SLICE)/.route.stamp: $(SLICE)/5_balance.odb FORCE
	$(call stamp,$< flow/rsm_slice/route.tcl flow/clock_balance.tcl $(SLICE_SDC) $(FLOW_COMMON) $(BANK_VIEWS),)

$(SLICE)/6_route.odb: $(SLICE)/.route.stamp
	$(SLICE_STAGE_ENV) $(TIME) $(SLICE_REPORTS)/6_route.time \
	    $(OPENROAD) -log $(SLICE_REPORTS)/6_route.log flow/rsm_slice/route.tcl

# Repair on extracted parasitics, and a new detailed route on the old guides
$(SLICE)/.eco.stamp: $(SLICE)/6_route.odb FORCE
	$(call stamp,$< flow/rsm_slice/eco.tcl $(SLICE_SDC) $(FLOW_COMMON) $(BANK_VIEWS),)

$(SLICE)/6_eco.odb: $(SLICE)/.eco.stamp
	$(SLICE_STAGE_ENV) $(TIME) $(SLICE_REPORTS)/6_eco.time \
	    $(OPENROAD) -log $(SLICE_REPORTS)/6_eco.log flow/rsm_slice/eco.tcl

$(SLICE)/.finish.stamp: $(SLICE)/6_eco.odb FORCE
	$(call stamp,$< flow/rsm_slice/finish.tcl flow/net_names.tcl $(SLICE_SDC) $(FLOW_COMMON) $(BANK_VIEWS),)

$(SLICE)/6_final.odb: $(SLICE)/.finish.stamp
	$(SLICE_STAGE_ENV) FINISH_SOURCE=6_eco.odb $(TIME) $(SLICE_REPORTS)/6_finish.time \
	    $(OPENROAD) -log $(SLICE_REPORTS)/6_finish.log flow/rsm_slice/finish.tcl

$(SLICE)/6_final.def $(SLICE)/6_final.v $(SLICE)/6_final.spef: $(SLICE)/6_final.odb ;

# GDS from the final DEF and the kit's cell layouts. The banks ship no
# layout, so their cell stays empty. The technology file names its LEFs
# relative to the DEF's folder, or KLayout drops the vias with a warning.
SLICE_GDS_LEFS := $(filter %.lef,$(KIT_LEFS)) $(PLATFORM)/lef/fakeram_256x128.lef
KIT_GDS        := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
                  $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds

$(SLICE)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt $(SLICE_GDS_LEFS)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(SLICE_GDS_LEFS) --reference-dir $(SLICE)

$(SLICE)/6_final.gds: $(SLICE)/6_final.def $(SLICE)/klayout.lyt $(KIT_GDS)
	GDS_ALLOW_EMPTY=fakeram_256x128 $(TIME) $(SLICE_REPORTS)/6_gds.time \
	    klayout -zz -rd design_name=rsm_slice -rd in_def=$< -rd in_files="$(KIT_GDS)" \
	        -rd seal_file= -rd layer_map= -rd tech_file=$(SLICE)/klayout.lyt -rd out_file=$@ \
	        -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_REPORTS)/6_gds.log 2>&1 \
	    || { tail $(SLICE_REPORTS)/6_gds.log; exit 1; }

# Abstract views, from the final database and its extracted parasitics. An
# earlier stage can stand in, with SLICE_ABSTRACT_SPEF left empty.
SLICE_ABSTRACT_FROM := $(SLICE)/6_final.odb
SLICE_ABSTRACT_SPEF := $(SLICE)/6_final.spef
SLICE_ABSTRACT      := $(SLICE)/abstract
SLICE_ABSTRACT_ENV   = $(SLICE_STAGE_ENV) ABSTRACT_DB=$(SLICE_ABSTRACT_FROM) \
                       ABSTRACT_SPEF=$(SLICE_ABSTRACT_SPEF) ABSTRACT_DIR=$(SLICE_ABSTRACT)

$(SLICE)/.abstract.stamp: $(SLICE_ABSTRACT_FROM) $(SLICE_ABSTRACT_SPEF) FORCE
	$(call stamp,$(SLICE_ABSTRACT_FROM) $(SLICE_ABSTRACT_SPEF) flow/rsm_slice/abstract.tcl $(SLICE_SDC) $(FLOW_COMMON) $(BANK_VIEWS),)

$(SLICE_ABSTRACT)/rsm_slice.lef: $(SLICE)/.abstract.stamp
	@mkdir -p $(@D)
	$(SLICE_ABSTRACT_ENV) ABSTRACT_CORNER=lef \
	    $(OPENROAD) -log $(SLICE_REPORTS)/7_abstract_lef.log flow/rsm_slice/abstract.tcl
	for corner in slow typical fast; do \
	    $(SLICE_ABSTRACT_ENV) ABSTRACT_CORNER=$$corner \
	        $(OPENROAD) -log $(SLICE_REPORTS)/7_abstract_$$corner.log flow/rsm_slice/abstract.tcl; \
	done

# Floorplan and scan targets on the placed slice; -noscan accepts a database
# without chains.
CHECK_FLOORPLAN_FLAGS :=

slice-check-floorplan: $(SLICE)/4_place.odb
	CHECK_FLOORPLAN_ARGS="-db $< $(CHECK_FLOORPLAN_FLAGS)" \
	    $(OPENROAD) -log $(SLICE_REPORTS)/check_floorplan.log scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Models and tests
# ----------------------------------------------------------------------------

.PHONY: model check-views ref-cases

model:
	$(MAKE) -C model model

check-views:
	$(PYTHON) tests/check_views.py

ref-cases:
	$(PYTHON) tests/run_ref_cases.py

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

include flow/rsm_top.mk
include flow/checks.mk
include flow/scan.mk
include flow/release.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The function checks and the flow run side by side: make -j2 ci.
SIGNOFF      := signoff run
SIGNOFF_JOBS := 8
CI           := $(BUILD)/ci

.PHONY: ci ci-function ci-flow

ci: ci-function ci-flow

ci-function: check-views ref-cases check-fourstate check-scan-stages
	$(SIGNOFF) signoff/rsm_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI)/rsm_top
	$(SIGNOFF) signoff/rsm_slice.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI)/rsm_slice

# CI takes the slice's views from placement, since it routes nothing.
ci-flow: $(SLICE)/4_place.odb
	$(MAKE) top-synth SLICE_ABSTRACT_FROM=$(SLICE)/4_place.odb SLICE_ABSTRACT_SPEF=
	$(MAKE) slice-check-floorplan
	$(MAKE) check-stages
	$(SIGNOFF) signoff/rsm_slice.toml --early $(SLICE)/4_place.odb -j 4 --out $(CI)/rsm_slice.early
	$(SIGNOFF) signoff/rsm_top.toml --early $(TOP)/1_synth.v -j 4 --out $(CI)/rsm_top.early

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

PICTURE = openroad -python -exit scripts/picture.py

.PHONY: pictures

# Drawn from the databases as they stand; a missing one fails.
pictures:
	@mkdir -p runs/pictures
	$(PICTURE) $(SLICE)/4_place.odb runs/pictures/rsm_slice_place.png 0.5
	$(PICTURE) $(TOP)/4_place.odb runs/pictures/rsm_top_place.png 1.0
	$(PICTURE) $(TOP)/6_final.odb runs/pictures/rsm_top_route.png 1.0
