# ============================================================================
# release.mk: release run and hand-off views
# ============================================================================

# ----------------------------------------------------------------------------
# Release run
# ----------------------------------------------------------------------------

# Each step runs in a make of its own, with its log, exit status and times
# in $(RELEASE), and its recipe never fails, so that every sign-off run and
# check is made after a failure. A flow step whose inputs failed is not
# started, since its make would rebuild them.
RELEASE := $(BUILD)/release

# Steps at once, threads and sign-off jobs, for 15 cores and 48 GB. The
# top's detailed route and its finish run alone and take 14 threads. The
# slice's detailed routes were slower at 14 threads than at 8 (run r24).
RELEASE_STEPS         := 2
RELEASE_ALONE_THREADS := 14
RELEASE_FLOW_THREADS  := 8
RELEASE_ROUTE_THREADS := 14
RELEASE_CHECK_THREADS := 4
RELEASE_SLICE_JOBS    := 6
RELEASE_TOP_JOBS      := 10
RELEASE_SIGNOFF_FLAGS := --record

# The slice's sign-off run has no recorded peak memory, so the top's detailed
# route (25 GB) waits for it by default to stay under 44 GB. Set 0 to let them
# overlap once memory.txt of a release shows room.
RELEASE_ROUTE_WAITS := 1

# The sign-off configurations name build/ in their files, so a release in
# another BUILD folder builds and checks, and its sign-off steps fail.
RELEASE_SIGNOFF_BUILD := build

RELEASE_CHECKS := check-fourstate check-scan-stages check-stages check-top-floorplan \
                  check-slvt check-flat-timing check-skew check-scan check-ir-sum

RELEASE_FLOW    := slice-flow slice-abstract top-flow top-route top-finish top-abstract
RELEASE_SIGNOFF := rsm_slice rsm_top
RELEASE_ALL     := $(RELEASE_FLOW) $(addsuffix -signoff,$(RELEASE_SIGNOFF)) $(RELEASE_CHECKS)

# Targets, threads and the steps that must have passed, by flow step. The
# top is made by a new make after the slice, which then reads the slice's
# GDS into the top's (a make started before the slice is streamed leaves
# the slice cells empty).
RELEASE_TARGETS_slice-flow     := slice-finish
RELEASE_TARGETS_slice-abstract := slice-abstract
RELEASE_TARGETS_top-flow       := top-grt top-bumps
RELEASE_TARGETS_top-route      := top-route
RELEASE_TARGETS_top-finish     := top-finish
RELEASE_TARGETS_top-abstract   := top-abstract

RELEASE_THREADS_slice-flow     := $(RELEASE_FLOW_THREADS)
RELEASE_THREADS_slice-abstract := $(RELEASE_FLOW_THREADS)
RELEASE_THREADS_top-flow       := $(RELEASE_FLOW_THREADS)
RELEASE_THREADS_top-route      := $(RELEASE_ROUTE_THREADS)
RELEASE_THREADS_top-finish     := $(RELEASE_ALONE_THREADS)
RELEASE_THREADS_top-abstract   := $(RELEASE_CHECK_THREADS)

RELEASE_NEEDS_slice-abstract := slice-flow
RELEASE_NEEDS_top-flow       := slice-flow slice-abstract
RELEASE_NEEDS_top-route      := top-flow
RELEASE_NEEDS_top-finish     := top-route
RELEASE_NEEDS_top-abstract   := top-finish

RELEASE_JOBS_rsm_slice := $(RELEASE_SLICE_JOBS)
RELEASE_JOBS_rsm_top   := $(RELEASE_TOP_JOBS)

.PHONY: signoff release-steps $(addprefix release-,$(RELEASE_ALL))

# Order of the steps, with the checks one at a time
release-slice-abstract:    release-slice-flow
release-rsm_slice-signoff: release-slice-flow
release-top-flow:          release-slice-abstract
release-top-route:         release-top-flow $(if $(filter 1,$(RELEASE_ROUTE_WAITS)),release-rsm_slice-signoff)
release-top-finish:        release-top-route
release-top-abstract:      release-top-finish
release-rsm_top-signoff:   release-top-finish release-rsm_slice-signoff

release-check-fourstate:     release-top-abstract
release-check-scan-stages:   release-check-fourstate
release-check-stages:        release-check-scan-stages
release-check-top-floorplan: release-check-stages
release-check-slvt:          release-check-top-floorplan
release-check-flat-timing:   release-check-slvt
release-check-skew:          release-check-flat-timing
release-check-scan:          release-check-skew
release-check-ir-sum:        release-check-scan release-rsm_top-signoff

release-steps: $(addprefix release-,$(RELEASE_ALL))

# Step record, after the step's command. The lines that hold $(MAKE) also
# run under make -n, which so shows the commands of every step and writes
# its records.
release_end = > $(RELEASE)/$(1).log 2>&1 || status=$$?; \
              echo "$$status $$start $$(date +%s)" > $(RELEASE)/$(1).status; \
              echo "release: $(1) ended with exit status $$status"

$(addprefix release-,$(RELEASE_FLOW)): release-%:
	@echo "release: $* started"
	mkdir -p $(RELEASE); start=$$(date +%s); status=0; ready=yes; \
	{ for step in $(RELEASE_NEEDS_$*); do \
	      read passed rest < $(RELEASE)/$$step.status && [ "$$passed" = 0 ] \
	          || { echo "not run: step $$step did not pass"; ready=no; }; \
	  done; \
	  [ $$ready = yes ] && $(MAKE) -j1 THREADS=$(RELEASE_THREADS_$*) $(RELEASE_TARGETS_$*); \
	} $(call release_end,$*)

$(addprefix release-,$(addsuffix -signoff,$(RELEASE_SIGNOFF))): release-%-signoff:
	@echo "release: $*-signoff started"
	mkdir -p $(RELEASE); start=$$(date +%s); status=0; \
	$(if $(filter $(abspath $(RELEASE_SIGNOFF_BUILD)),$(abspath $(BUILD))), \
	    $(SIGNOFF) signoff/$*.toml $(RELEASE_SIGNOFF_FLAGS) -j $(RELEASE_JOBS_$*) --out $(BUILD)/signoff/$*, \
	    { echo "not run: signoff/$*.toml reads $(RELEASE_SIGNOFF_BUILD)/, not $(BUILD)/"; false; }) \
	    $(call release_end,$*-signoff)

$(addprefix release-,$(RELEASE_CHECKS)): release-%:
	@echo "release: $* started"
	mkdir -p $(RELEASE); start=$$(date +%s); status=0; \
	$(MAKE) -j1 THREADS=$(RELEASE_CHECK_THREADS) $* $(call release_end,$*)

# Verdicts and times. The memory in use on the machine is sampled every
# 30 s while the steps run.
signoff:
	rm -rf $(RELEASE)
	mkdir -p $(RELEASE)
	date +%s > $(RELEASE)/start
	( while kill -0 $$$$ 2>/dev/null && [ -d $(RELEASE) ]; do \
	      echo "$$(date +%s) $$(free -m | awk '/^Mem:/ {print $$3}')" >> $(RELEASE)/memory.txt; sleep 30; \
	  done ) > /dev/null 2>&1 & \
	$(MAKE) -j$(RELEASE_STEPS) --no-print-directory release-steps
	$(PYTHON) scripts/release_summary.py --release $(RELEASE) \
	    --steps $(RELEASE_FLOW) $(addsuffix -signoff,$(RELEASE_SIGNOFF)) $(RELEASE_CHECKS) \
	    --reports rsm_slice=$(SLICE_REPORTS) rsm_top=$(TOP_REPORTS) \
	    --signoff $(foreach level,$(RELEASE_SIGNOFF),$(level)=$(BUILD)/signoff/$(level))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Like the checks, the hand-off reads the final files and never starts the
# flow, so a missing or stale input fails it.
HANDOFF       := $(BUILD)/handoff
HANDOFF_LOGS  := $(CHECKS)/handoff
HANDOFF_SLICE := $(HANDOFF)/rsm_slice
HANDOFF_TOP   := $(HANDOFF)/rsm_top
HANDOFF_RX    := $(HANDOFF)/serdes_rx
HANDOFF_MODES := func shift
VIEW_CORNERS  := ss tt ff

HANDOFF_INPUTS := $(SLICE)/6_final.gds $(SLICE)/6_final.v $(SLICE)/6_final.spef $(SLICE)/6_final.odb \
                  $(SLICE_ABSTRACT)/rsm_slice.lef \
                  $(foreach corner,$(VIEW_CORNERS),$(SLICE_ABSTRACT)/rsm_slice_$(corner).lib) \
                  $(TOP)/6_final.gds $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final.odb \
                  $(TOP_REPORTS)/6_gds.log $(TOP_ABSTRACT)/rsm_top.lef \
                  $(foreach corner,$(VIEW_CORNERS),$(TOP_ABSTRACT)/rsm_top_$(corner).lib)

# Each view must be newer than its source, or the hand-off mixes two builds
HANDOFF_ORDER := $(SLICE_ABSTRACT)/rsm_slice.lef:$(SLICE)/6_final.odb \
                 $(SLICE_ABSTRACT)/rsm_slice_ss.lib:$(SLICE)/6_final.spef \
                 $(TOP)/6_final.odb:$(SLICE_ABSTRACT)/rsm_slice.lef \
                 $(TOP)/6_final.gds:$(SLICE)/6_final.gds \
                 $(TOP_ABSTRACT)/rsm_top.lef:$(TOP)/6_final.odb \
                 $(TOP_ABSTRACT)/rsm_top_ss.lib:$(TOP)/6_final.spef

# Ports with no timed path in the flat func run. CONTEXTS = 6 ties the slot
# flags of contexts 6 and 7 low and leaves their enable bits unread
# (Interface, section 4.4), and func holds scan_en low.
BUDGET_NO_PATH := st_slot_free[12] st_slot_free[13] st_slot_free[14] st_slot_free[15] \
                  cfg_enable[6] cfg_enable[7] scan_en

.PHONY: handoff handoff-inputs handoff-copy handoff-netlist handoff-sdc handoff-budgets flat-ports

handoff: handoff-copy handoff-netlist handoff-sdc handoff-budgets
	$(PYTHON) scripts/handoff_readme.py --handoff $(HANDOFF) --commit "$$(git describe --always --dirty)" \
	    --build $(BUILD)
	ls -l $(HANDOFF) $(HANDOFF_SLICE) $(HANDOFF_TOP) $(HANDOFF_RX)

handoff-inputs:
	$(if $(filter-out $(SLICE)/6_final.odb:$(SLICE)/6_final.spef,$(SLICE_ABSTRACT_FROM):$(SLICE_ABSTRACT_SPEF)), \
	    $(error the hand-off takes the slice's views from 6_final.odb and 6_final.spef only))
	@status=0; \
	for file in $(HANDOFF_INPUTS); do [ -s $$file ] || { echo "missing $$file"; status=1; }; done; \
	for pair in $(HANDOFF_ORDER); do \
	    view=$${pair%%:*}; source=$${pair##*:}; \
	    [ ! -e $$view ] || [ ! -e $$source ] || [ ! $$source -nt $$view ] \
	        || { echo "$$view is older than $$source"; status=1; }; \
	done; \
	! grep -q "Cell 'rsm_slice' ignored" $(TOP_REPORTS)/6_gds.log 2>/dev/null \
	    || { echo "the top's GDS was streamed without the slice's layout"; status=1; }; \
	exit $$status

# Copies
handoff-copy: handoff-inputs
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_SLICE) $(HANDOFF_TOP) $(HANDOFF_RX) $(HANDOFF_LOGS)
	cp $(SLICE)/6_final.gds $(HANDOFF_SLICE)/rsm_slice.gds
	cp $(SLICE)/6_final.v $(HANDOFF_SLICE)/rsm_slice.v
	cp $(SLICE)/6_final.spef $(HANDOFF_SLICE)/rsm_slice.spef
	cp $(SLICE_ABSTRACT)/rsm_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_ABSTRACT)/rsm_slice_$(corner).lib) \
	    $(SLICE_SDC) $(HANDOFF_SLICE)/
	cp $(TOP)/6_final.gds $(HANDOFF_TOP)/rsm_top.gds
	cp $(TOP)/6_final.v $(HANDOFF_TOP)/rsm_top.v
	cp $(TOP)/6_final.spef $(HANDOFF_TOP)/rsm_top.spef
	cp $(TOP_ABSTRACT)/rsm_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_ABSTRACT)/rsm_top_$(corner).lib) \
	    $(TOP_SDC) $(HANDOFF_TOP)/
	cp $(SERDES_VIEWS)/serdes_rx.lef $(foreach corner,$(VIEW_CORNERS),$(SERDES_VIEWS)/serdes_rx_$(corner).lib) \
	    models/serdes_rx.sv tb/rsm_tb_pkg.sv $(HANDOFF_RX)/

# The top with each slice instance replaced by the slice's cells, named
# u_sliceK/NAME. Kit cells stay undefined, as in the netlists.
HANDOFF_FLATTEN = read_verilog $(TOP)/6_final.v $(SLICE)/6_final.v; hierarchy -top rsm_top; \
                  flatten -noscopeinfo -separator /; select -assert-none t:rsm_slice; stat; \
                  write_verilog -noattr $(HANDOFF_TOP)/rsm_top_flat.v

handoff-netlist: handoff-copy
	$(YOSYS) -q -l $(HANDOFF_LOGS)/rsm_top_flat.log -p '$(HANDOFF_FLATTEN)'

# Constraints of each mode with every port delay resolved against its
# reference register, so that they no longer need the sign-off's procedures
HANDOFF_SDC := $(foreach level,rsm_slice rsm_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc))

MODE_SDC_ENV_rsm_slice = MODE_SDC_NETLIST=$(SLICE)/6_final.v MODE_SDC_SPEF=$(SLICE)/6_final.spef \
                         MODE_SDC_SOURCE=$(SLICE_SDC) MODE_SDC_LIBS=
MODE_SDC_ENV_rsm_top   = MODE_SDC_NETLIST=$(TOP)/6_final.v MODE_SDC_SPEF=$(TOP)/6_final.spef \
                         MODE_SDC_SOURCE=$(TOP_SDC) \
                         MODE_SDC_LIBS="$(SLICE_ABSTRACT)/rsm_slice_ss.lib $(SERDES_VIEWS)/serdes_rx_ss.lib"

handoff-sdc: $(HANDOFF_SDC)

$(HANDOFF_SDC): handoff-copy
	$(MODE_SDC_ENV_$(notdir $(@D))) MODE_SDC_DESIGN=$(notdir $(@D)) \
	    MODE_SDC_MODE=$(lastword $(subst _, ,$(basename $(@F)))) MODE_SDC_OUT=$@ \
	    $(STA) scripts/mode_sdc.tcl > $(HANDOFF_LOGS)/$(basename $(@F)).log 2>&1 \
	    || { tail $(HANDOFF_LOGS)/$(basename $(@F)).log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/$(basename $(@F)).log

# Flat slack at every slice port, one session a corner
flat-ports: $(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat_ports_$(corner).txt)

$(CHECKS)/flat_ports_%.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	$(FLAT_ENV) FLAT_PORTS_REPORT=$@ $(STA) scripts/flat_ports.tcl | tee $(CHECKS)/flat_ports_$*.log

handoff-budgets: handoff-sdc flat-ports
	$(PYTHON) scripts/slice_budgets.py \
	    --sdc $(foreach mode,$(HANDOFF_MODES),$(mode)=$(HANDOFF_SLICE)/rsm_slice_$(mode).sdc) \
	    --flat $(foreach corner,$(FLAT_CORNERS),$(corner)=$(CHECKS)/flat_ports_$(corner).txt) \
	    --no-path $(foreach port,$(BUDGET_NO_PATH),'$(port)') --out $(HANDOFF_SLICE)/rsm_slice_budgets.csv
