# ============================================================================
# rsm_top.mk: top-level synthesis, floorplan, power grid and placement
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
           rtl/rsm_fifo_lane.sv \
           rtl/rsm_egress_buffer.sv \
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

.PHONY: top-synth top-floorplan top-pdn top-place top-bumps top-grid-drop

top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn:       $(TOP)/3_pdn.odb
top-place:     $(TOP)/4_place.odb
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
	$(call stamp,$< flow/rsm_top/place.tcl $(TOP_SDC) $(FLOW_COMMON) $(TOP_BLOCK_VIEWS),)

$(TOP)/4_place.odb: $(TOP)/.place.stamp
	$(TOP_STAGE_ENV) $(TIME) $(TOP_REPORTS)/4_place.time \
	    $(OPENROAD) -log $(TOP_REPORTS)/4_place.log flow/rsm_top/place.tcl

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
