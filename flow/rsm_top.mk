# ============================================================================
# rsm_top.mk: top-level flow, synthesis to GDS
# ============================================================================

TOP         := $(BUILD)/rsm_top
TOP_REPORTS := $(TOP)/reports
TOP_SDC     := constraints/rsm_top.sdc

TOP_RTL := rtl/rsm_pkg.sv \
           rtl/rsm_clock_gate.sv \
           rtl/rsm_reset.sv \
           rtl/rsm_rx.sv \
           rtl/rsm_config.sv \
           rtl/rsm_status.sv \
           rtl/rsm_scan_stage.sv \
           rtl/rsm_fifo_lane.sv \
           rtl/rsm_egress_buffer.sv \
           rtl/rsm_word_merge.sv \
           rtl/rsm_egress_arbiter.sv \
           rtl/rsm_egress_fifo.sv \
           rtl/rsm_egress_output.sv \
           rtl/rsm_egress.sv \
           rtl/rsm_top.sv

# Views of the blocks that the top places
SERDES_VIEWS := views
LANE_VIEWS   := $(PLATFORM)/lef/fakeregfile_64x64.lef $(LIB_DIR)/fakeregfile_64x64.lib
TOP_BLOCK_VIEWS := $(SLICE_ABSTRACT)/rsm_slice.lef \
                   $(foreach corner,ss tt ff,$(SLICE_ABSTRACT)/rsm_slice_$(corner).lib) \
                   $(SERDES_VIEWS)/serdes_rx.lef \
                   $(foreach corner,ss tt ff,$(SERDES_VIEWS)/serdes_rx_$(corner).lib) \
                   $(LANE_VIEWS)

TOP_SYNTH_ENV = SYNTH_TOP=rsm_top \
                SYNTH_RTL="$(TOP_RTL)" \
                SYNTH_MACRO_LIBS="$(SLICE_ABSTRACT)/rsm_slice_ss.lib $(SERDES_VIEWS)/serdes_rx_ss.lib $(LIB_DIR)/fakeregfile_64x64.lib" \
                SYNTH_PERIOD=$(PERIOD)

TOP_STAGE_ENV = QT_QPA_PLATFORM=offscreen \
                DESIGN_DIR=$(TOP) \
                REPORTS_DIR=$(TOP_REPORTS) \
                SDC_FILE=$(TOP_SDC) \
                SLICE_VIEWS=$(SLICE_ABSTRACT) \
                SERDES_VIEWS=$(SERDES_VIEWS)

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-grt top-route-first top-route top-eco top-skew top-finish \
        top-bumps top-grid-drop

top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn:       $(TOP)/3_pdn.odb
top-place:     $(TOP)/4_place.odb
top-cts:       $(TOP)/5_cts.odb
top-grt:       $(TOP)/6_grt.odb
top-route-first: $(TOP)/6_route_first.odb
top-route:     $(TOP)/6_route.odb
top-eco:       $(TOP)/6_eco.odb
top-skew:      $(TOP)/6_skew.odb
top-finish:    $(TOP)/6_final.gds
top-bumps:     $(TOP)/bumps.toml
top-grid-drop: $(TOP_REPORTS)/grid_drop.rpt

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The slice, the receive macro and the FIFO lanes are black boxes from their
# Liberty views.
$(TOP)/.synth.stamp: $(SLICE_ABSTRACT)/rsm_slice.lef FORCE
	$(call stamp,$(TOP_RTL) flow/synth.tcl $(FLOW_COMMON) $(TOP_BLOCK_VIEWS),$(PERIOD))

$(TOP)/1_synth.v: $(TOP)/.synth.stamp
	@mkdir -p $(TOP_REPORTS)
	$(TOP_SYNTH_ENV) SYNTH_REPORTS=$(TOP_REPORTS) SYNTH_NETLIST=$@ \
	    $(TIME) $(TOP_REPORTS)/1_synth.time \
	    $(YOSYS) -q -l $(TOP_REPORTS)/1_synth.log -c flow/synth.tcl

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

$(TOP)/.floorplan.stamp: $(TOP)/1_synth.v FORCE
	$(call stamp,$< flow/rsm_top/floorplan.tcl $(FLOW_COMMON) $(TOP_BLOCK_VIEWS),)

$(TOP)/2_floorplan.odb: $(TOP)/.floorplan.stamp
	$(TOP_STAGE_ENV) $(TIME) $(TOP_REPORTS)/2_floorplan.time \
	    $(OPENROAD) -log $(TOP_REPORTS)/2_floorplan.log flow/rsm_top/floorplan.tcl

$(TOP)/.pdn.stamp: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$< flow/rsm_top/pdn.tcl $(FLOW_COMMON),)

$(TOP)/3_pdn.odb: $(TOP)/.pdn.stamp
	$(TOP_STAGE_ENV) $(TIME) $(TOP_REPORTS)/3_pdn.time \
	    $(OPENROAD) -log $(TOP_REPORTS)/3_pdn.log flow/rsm_top/pdn.tcl

$(TOP)/.place.stamp: $(TOP)/3_pdn.odb FORCE
	$(call stamp,$< flow/rsm_top/place.tcl flow/scan_stitch.tcl $(TOP_SDC) $(FLOW_COMMON) $(TOP_BLOCK_VIEWS),)

$(TOP)/4_place.odb: $(TOP)/.place.stamp
	$(TOP_STAGE_ENV) $(TIME) $(TOP_REPORTS)/4_place.time \
	    $(OPENROAD) -log $(TOP_REPORTS)/4_place.log flow/rsm_top/place.tcl

# ----------------------------------------------------------------------------
# Clock tree, routing and fill
# ----------------------------------------------------------------------------

$(TOP)/.cts.stamp: $(TOP)/4_place.odb FORCE
	$(call stamp,$< flow/rsm_top/cts.tcl flow/scan_stitch.tcl flow/clock_balance.tcl $(TOP_SDC) $(FLOW_COMMON) $(TOP_BLOCK_VIEWS),)

$(TOP)/5_cts.odb: $(TOP)/.cts.stamp
	$(TOP_STAGE_ENV) $(TIME) $(TOP_REPORTS)/5_cts.time \
	    $(OPENROAD) -log $(TOP_REPORTS)/5_cts.log flow/rsm_top/cts.tcl

# Setup at SS, in ps, below which detailed routing does not start; the
# router's passes in the first routing step, whose database is saved with
# its markers; the last iteration of the second step, which resumes on it;
# and whether markers left after the second step stop the flow (0) or not
# (1). Thirteen passes took 4 h 30 min and left 72 markers in run r25.
TOP_ROUTE_FLOOR      := -20
TOP_ROUTE_PASSES     := 13
TOP_ROUTE_ITERATIONS := 64
TOP_ROUTE_KEEP       := 0
TOP_ROUTE_SCRIPTS    := flow/rsm_top/route_settings.tcl flow/clock_balance.tcl

# Global route and setup repair, then hold repair in a session of its own
# that reads the global route's parasitics as SPEF
$(TOP)/.grt.stamp: $(TOP)/5_cts.odb FORCE
	$(call stamp,$< flow/rsm_top/route.tcl flow/rsm_top/route_hold.tcl $(TOP_ROUTE_SCRIPTS) $(TOP_SDC) $(FLOW_COMMON) $(TOP_BLOCK_VIEWS),)

$(TOP)/6_grt.odb: $(TOP)/.grt.stamp
	$(TOP_STAGE_ENV) $(TIME) $(TOP_REPORTS)/6_grt.time \
	    $(OPENROAD) -log $(TOP_REPORTS)/6_grt.log flow/rsm_top/route.tcl
	$(TOP_STAGE_ENV) $(TIME) $(TOP_REPORTS)/6_grt_hold.time \
	    $(OPENROAD) -log $(TOP_REPORTS)/6_grt_hold.log flow/rsm_top/route_hold.tcl

$(TOP)/.route_first.stamp: $(TOP)/6_grt.odb FORCE
	$(call stamp,$< flow/rsm_top/detail_route.tcl $(TOP_ROUTE_SCRIPTS) $(TOP_SDC) $(FLOW_COMMON) $(TOP_BLOCK_VIEWS),$(TOP_ROUTE_FLOOR) $(TOP_ROUTE_PASSES))

$(TOP)/6_route_first.odb: $(TOP)/.route_first.stamp
	$(TOP_STAGE_ENV) ROUTE_STEP=first ROUTE_SETUP_FLOOR=$(TOP_ROUTE_FLOOR) ROUTE_PASSES=$(TOP_ROUTE_PASSES) \
	    $(TIME) $(TOP_REPORTS)/6_route_first.time \
	    $(OPENROAD) -log $(TOP_REPORTS)/6_route_first.log flow/rsm_top/detail_route.tcl

$(TOP)/.route.stamp: $(TOP)/6_route_first.odb FORCE
	$(call stamp,$< flow/rsm_top/detail_route.tcl flow/rsm_top/route_resume.tcl $(TOP_ROUTE_SCRIPTS) $(TOP_SDC) $(FLOW_COMMON) $(TOP_BLOCK_VIEWS),$(TOP_ROUTE_ITERATIONS) $(TOP_ROUTE_KEEP))

$(TOP)/6_route.odb: $(TOP)/.route.stamp
	$(TOP_STAGE_ENV) ROUTE_STEP=repair ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) ROUTE_KEEP_VIOLATIONS=$(TOP_ROUTE_KEEP) \
	    $(TIME) $(TOP_REPORTS)/6_route.time \
	    $(OPENROAD) -log $(TOP_REPORTS)/6_route.log flow/rsm_top/detail_route.tcl

# Repair on extracted parasitics: extraction in a session of its own, then
# threshold-voltage swaps, which write 6_eco.odb where they leave no miss,
# and otherwise the edits, a whole route and swaps on the new route's
# extraction in a third session (eco.tcl).
# ECO_EDITS=none finishes the routed top without edits.
ECO_EDITS :=

$(TOP)/.eco.stamp: $(TOP)/6_route.odb FORCE
	$(call stamp,$< flow/rsm_top/eco.tcl $(TOP_ROUTE_SCRIPTS) $(TOP_SDC) $(FLOW_COMMON) $(TOP_BLOCK_VIEWS),$(ECO_EDITS))

$(TOP)/6_eco.odb: $(TOP)/.eco.stamp
	$(TOP_STAGE_ENV) ECO_STEP=extract $(TIME) $(TOP_REPORTS)/6_eco_extract.time \
	    $(OPENROAD) -log $(TOP_REPORTS)/6_eco_extract.log flow/rsm_top/eco.tcl
	$(TOP_STAGE_ENV) ECO_STEP=swap ECO_EDITS=$(ECO_EDITS) $(TIME) $(TOP_REPORTS)/6_eco_swap.time \
	    $(OPENROAD) -log $(TOP_REPORTS)/6_eco_swap.log flow/rsm_top/eco.tcl
	if [ ! -f $@ ]; then \
	    $(TOP_STAGE_ENV) ECO_STEP=edit $(TIME) $(TOP_REPORTS)/6_eco.time \
	        $(OPENROAD) -log $(TOP_REPORTS)/6_eco.log flow/rsm_top/eco.tcl; \
	fi
	test -f $@

# Useful skew at the setup endpoints that the repair stage leaves: LVT
# clock buffers above a failing register swapped to RVT, where hold allows
# (skew.tcl). Extraction in a session of its own, as in the repair stage.
$(TOP)/.skew.stamp: $(TOP)/6_eco.odb FORCE
	$(call stamp,$< flow/rsm_top/skew.tcl $(TOP_ROUTE_SCRIPTS) $(TOP_SDC) $(FLOW_COMMON) $(TOP_BLOCK_VIEWS),)

$(TOP)/6_skew.odb: $(TOP)/.skew.stamp
	$(TOP_STAGE_ENV) SKEW_STEP=extract $(TIME) $(TOP_REPORTS)/6_skew_extract.time \
	    $(OPENROAD) -log $(TOP_REPORTS)/6_skew_extract.log flow/rsm_top/skew.tcl
	$(TOP_STAGE_ENV) SKEW_STEP=swap $(TIME) $(TOP_REPORTS)/6_skew.time \
	    $(OPENROAD) -log $(TOP_REPORTS)/6_skew.log flow/rsm_top/skew.tcl

$(TOP)/.finish.stamp: $(TOP)/6_skew.odb FORCE
	$(call stamp,$< flow/rsm_top/finish.tcl flow/net_names.tcl $(TOP_SDC) $(FLOW_COMMON) $(TOP_BLOCK_VIEWS),)

$(TOP)/6_final.odb: $(TOP)/.finish.stamp
	$(TOP_STAGE_ENV) $(TIME) $(TOP_REPORTS)/6_finish.time \
	    $(OPENROAD) -log $(TOP_REPORTS)/6_finish.log flow/rsm_top/finish.tcl

$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb ;

# GDS from the final DEF, the kit's cell layouts and the slice's own GDS. The
# receive macro is a black box and the kit's FIFO lane and the slice's banks
# have no layout, so their cells stay empty. Until the slice is streamed, its
# cell stays empty too and the log says so.
TOP_GDS_LEFS := $(filter %.lef,$(KIT_LEFS)) $(PLATFORM)/lef/fakeregfile_64x64.lef \
                $(SERDES_VIEWS)/serdes_rx.lef $(SLICE_ABSTRACT)/rsm_slice.lef
TOP_GDS_EMPTY = fakeregfile_64x64|serdes_rx|fakeram_256x128$(if $(wildcard $(SLICE)/6_final.gds),,|rsm_slice)

$(TOP)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt $(TOP_GDS_LEFS)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP)

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP)/klayout.lyt $(KIT_GDS) $(wildcard $(SLICE)/6_final.gds)
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' $(TIME) $(TOP_REPORTS)/6_gds.time \
	    klayout -zz -rd design_name=rsm_top -rd in_def=$< \
	        -rd in_files="$(KIT_GDS) $(wildcard $(SLICE)/6_final.gds)" \
	        -rd seal_file= -rd layer_map= -rd tech_file=$(TOP)/klayout.lyt -rd out_file=$@ \
	        -r $(FLOW_HOME)/util/def2stream.py > $(TOP_REPORTS)/6_gds.log 2>&1 \
	    || { tail $(TOP_REPORTS)/6_gds.log; exit 1; }
	@grep -h "GDS_ALLOW_EMPTY\|ignored" $(TOP_REPORTS)/6_gds.log

# ----------------------------------------------------------------------------
# Bumps and the bare-grid drop
# ----------------------------------------------------------------------------

# bumps.toml holds the [power] sources lines of the sign-off configuration.
$(TOP)/bumps.toml: $(TOP)/3_pdn.odb flow/rsm_top/bumps.tcl
	$(TOP_STAGE_ENV) $(OPENROAD) -log $(TOP_REPORTS)/bumps.log flow/rsm_top/bumps.tcl

$(TOP_REPORTS)/grid_drop.rpt: $(TOP)/3_pdn.odb $(TOP)/bumps.toml flow/rsm_top/grid_drop.tcl
	$(TOP_STAGE_ENV) $(TIME) $(TOP_REPORTS)/grid_drop.time \
	    $(OPENROAD) -log $(TOP_REPORTS)/grid_drop.log flow/rsm_top/grid_drop.tcl

# The committed copy of the bump sources that the sign-off configuration includes
signoff/rsm_top.bumps.toml: $(TOP)/bumps.toml
	cp $< $@

# ----------------------------------------------------------------------------
# Global-route probe
# ----------------------------------------------------------------------------

# Global route of the placed top with congestion allowed, for judging a
# floorplan before the tree is built. It writes no database.
.PHONY: top-route-probe
top-route-probe: $(TOP)/4_place.odb
	$(TOP_STAGE_ENV) $(OPENROAD) -log $(TOP_REPORTS)/probe.log flow/rsm_top/route_probe.tcl

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

TOP_ABSTRACT := $(TOP)/abstract

.PHONY: top-abstract

top-abstract: $(TOP_ABSTRACT)/rsm_top.lef

$(TOP_ABSTRACT)/rsm_top.lef: $(TOP)/6_final.odb $(TOP)/6_final.spef flow/rsm_top/abstract.tcl
	@mkdir -p $(@D)
	for corner in lef slow typical fast; do \
	    $(TOP_STAGE_ENV) ABSTRACT_DIR=$(TOP_ABSTRACT) ABSTRACT_CORNER=$$corner \
	        $(OPENROAD) -log $(TOP_REPORTS)/7_abstract_$$corner.log flow/rsm_top/abstract.tcl; \
	done
