# Implementation stages of vtc_slice and vtc_top through OpenROAD-flow-scripts
#
# Each stage keeps a content stamp of its inputs under build/LEVEL/stamps and
# runs again when the stamp or an earlier stage changes. File dates of the
# inputs are never looked at, so a fresh clone rebuilds from its own files.

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4
FLOW_SCRIPTS := $(CURDIR)/flow/scripts
BUILD ?= build
OPENROAD ?= openroad

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS with '=', so the
# full list goes on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_RTL ?= rtl/vtc_pkg.sv $(filter-out rtl/vtc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# stamp(file, settings, inputs)
stamp = $(shell $(FLOW_SCRIPTS)/stamp.sh $(1) '$(2)' $(3))

SYNTH_SETTINGS := PLATFORM|DESIGN_.*|VERILOG_.*|SDC_FILE|SYNTH_.*|ADDITIONAL_.*|CORNER|ASAP7_.*|ADDER_.*|ABC_.*
FLOORPLAN_SETTINGS := CORNERS|SLOW_.*|FAST_.*|DIE_AREA|CORE_AREA|MACRO_.*|IO_.*|POST_FLOORPLAN_TCL|.*TAPCELL.*|PDN_TCL|M.._ROUTING_LAYER|.*_SLACK_MARGIN|PDN_.*|BUMP_.*
PLACE_SETTINGS := PLACE_.*|SLEW_MARGIN|CAP_MARGIN|GPL_.*|.*GLOBAL_PLACE.*|SCAN_.*|CELL_PAD_.*|.*DETAIL_PLACE.*|.*RESIZE.*|TNS_.*
CTS_SETTINGS := .*CTS_.*|HOLD_BUFFER_CELLS
ROUTE_SETTINGS := HOLD_BUFFER_CELLS|.*GLOBAL_ROUTE.*|.*DETAIL_ROUTE.*|.*ROUTING_LAYER|.*ANTENNA.*|SKIP_INCREMENTAL_REPAIR|FASTROUTE_TCL|FILL_CELLS
FINAL_SETTINGS := USE_FILL|FILL_CONFIG|GDS_.*|.*FINAL_REPORT.*|PWR_NETS_.*|GND_NETS_.*

# The ECO stage repairs and routes the level again when routing left setup
# or hold violations; ECO_REPAIR=0 makes it report them and keep the database.
ECO_REPAIR ?= 1
# The ECO routes every signal wire again. With ECO_REROUTE_ALL=0 it keeps the
# unchanged wires, but on the slice that left 515 markers through five
# incremental rounds and a full route after them (slice-eco-6), while a full
# route from the start ran clean (slice-eco-5).
ECO_REROUTE_ALL ?= 1
# The top's ECO repairs on its own extraction and then routes every signal
# wire again for at most 30 iterations, as its detailed route does. That route
# ran clean in 1 h 38 min (top-eco-3). Keeping the unchanged wires does not
# suit the top, because the incremental route visits every tile of the top at
# about 25 min an iteration and held 688 markers against the kept wires
# (top-markers-2).
TOP_ECO_REPAIR ?= 1
TOP_ECO_REROUTE_ALL ?= 1
TOP_ECO_ROUTE_ITERATIONS ?= 30
# The marker stage between the top's route and its ECO routes incrementally
# too, so it is left out unless TOP_ROUTE_MARKERS=1.
TOP_ROUTE_MARKERS ?= 0
# Each incremental route of the ECO stops after this many iterations.
ECO_ROUTE_ITERATIONS ?= 12

# Detailed routing starts only from a global route without overflow (the
# router stops on it) and within these slacks at every corner, in ps.
ROUTE_HOLD_FLOOR ?= -10
# The top's global route, after its repair on its own wires, leaves 52
# endpoints up to 90 ps short at SS and 575 hold endpoints up to 31 ps short
# at FF (top-grt-17), where a route of the plain kind had left 554 ps. The
# ECO stage repairs both on the extracted wires.
TOP_ROUTE_SETUP_FLOOR ?= -100
TOP_ROUTE_HOLD_FLOOR ?= -40
# The slice's global route leaves fill-input paths into the tag SRAMs, the
# texel output registers and the L0 gate enables up to 45 ps short at SS
# (slice-grt-5). Detailed routing has given 20 to 45 ps back on this
# platform, and the ECO stage repairs what is left.
SLICE_ROUTE_SETUP_FLOOR ?= -50

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(FLOW_CORES) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' 'VTC_RTL=$(abspath $(FLOW_RTL))' ECO_REPAIR=$(ECO_REPAIR)

# placed_timing(orfs, work, level): slack in the flow's own SDC and in the
# functional mode, where scan_en is held at 0
define placed_timing
	for mode in flow func; do \
	  $(1) FLOW_TIMING_ODB=$(2)/placed.odb FLOW_TIMING_SDC=$(abspath sdc/$(3)_$$mode.sdc) \
	    FLOW_TIMING_REPORT=$(2)/placed_timing_$$mode.txt run RUN_SCRIPT=$(FLOW_SCRIPTS)/placed_timing.tcl \
	    > $(2)/placed_timing_$$mode.log 2>&1 || exit 1; \
	done
endef

.PHONY: slice-synth slice-floorplan slice-place slice-abstract slice-cts slice-route slice-eco slice-final \
        top-synth top-floorplan top-place top-cts top-route top-eco top-final flow-all

flow-all: slice-final slice-abstract top-final

# ---------------------------------------------------------------------------
# vtc_slice

SLICE_CONFIG := flow/vtc_slice/config.mk
SLICE_WORK := $(abspath $(BUILD)/vtc_slice)
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/vtc_slice/base
SLICE_LOGS := $(SLICE_WORK)/logs/asap7/vtc_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/vtc_slice/base
SLICE_SDC ?= sdc/vtc_slice_flow.sdc
SLICE_SDC_PARTS := sdc/vtc_slice_common.sdc
SLICE_SCRIPTS := slice_macros.tcl slice_pins.tcl scan_swap.tcl channel_taps.tcl slice_pdn.tcl

SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) WORK_HOME=$(SLICE_WORK) \
  VTC_SDC=$(abspath $(SLICE_SDC))

# The slice's stamp holds only the files of its own hierarchy, so that an edit
# in the top's modules leaves the slice's stages alone.
SLICE_RTL := $(shell python3 flow/scripts/rtl_files.py rtl vtc_slice)

SLICE_SYNTH_STAMP = $(call stamp,$(SLICE_WORK)/stamps/synth,$(FLOW_DONT_USE),\
  $(SLICE_SDC) $(SLICE_SDC_PARTS) $(SLICE_RTL) flow/scripts/rtl_files.py \
  $(SLICE_CONFIG):'$(SYNTH_SETTINGS)')
SLICE_FLOORPLAN_STAMP = $(call stamp,$(SLICE_WORK)/stamps/floorplan,,\
  $(addprefix flow/scripts/,$(SLICE_SCRIPTS) outline.tcl) $(SLICE_CONFIG):'$(FLOORPLAN_SETTINGS)')
SLICE_PLACE_STAMP = $(call stamp,$(SLICE_WORK)/stamps/place,,\
  flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl $(SLICE_CONFIG):'$(PLACE_SETTINGS)')
SLICE_CHECK_STAMP = $(call stamp,$(SLICE_WORK)/stamps/check,,\
  flow/scripts/check_placed.tcl flow/scripts/placed_timing.tcl flow/scripts/check_logs.sh \
  $(wildcard sdc/vtc_slice_*.sdc))
# The top reads the slice's views from its routed database; 'cts' or 'placed'
# lets the top start from an earlier slice while the slice is being routed. Every
# make call writes every stamp, so the choice is not part of one.
SLICE_VIEW_SOURCE ?= final
SLICE_VIEW_ODB := $(SLICE_WORK)/$(patsubst checked,placed,$(SLICE_VIEW_SOURCE:placed=checked)).odb
SLICE_VIEW_DONE := $(SLICE_WORK)/$(SLICE_VIEW_SOURCE:placed=checked).done
SLICE_VIEW_PARASITICS := $(if $(filter final,$(SLICE_VIEW_SOURCE)),extract,placement)
SLICE_VIEW_CLOCKS := $(if $(filter placed,$(SLICE_VIEW_SOURCE)),ideal,propagated)
SLICE_ABSTRACT_STAMP = $(call stamp,$(SLICE_WORK)/stamps/abstract,,\
  flow/scripts/abstract.tcl flow/scripts/rcx.tcl)
SLICE_CTS_STAMP = $(call stamp,$(SLICE_WORK)/stamps/cts,,\
  flow/scripts/cts_prepare.tcl flow/scripts/cts_repair.tcl flow/scripts/clock_balance.tcl flow/scripts/stage_slack.tcl flow/scripts/repair_modes.tcl flow/scripts/hold_cells.tcl \
  $(SLICE_CONFIG):'$(CTS_SETTINGS)')
SLICE_ROUTE_STAMP = $(call stamp,$(SLICE_WORK)/stamps/route,,\
  flow/scripts/grt_report.tcl flow/scripts/grt_repair.tcl flow/scripts/hold_cells.tcl $(SLICE_CONFIG):'$(ROUTE_SETTINGS)')
SLICE_ECO_STAMP = $(call stamp,$(SLICE_WORK)/stamps/eco,$(ECO_REPAIR) $(ECO_REROUTE_ALL) $(ECO_ROUTE_ITERATIONS),flow/scripts/eco.tcl flow/scripts/eco_extract.tcl flow/scripts/stage_slack.tcl \
  flow/scripts/rcx.tcl flow/scripts/clock_balance.tcl)
SLICE_FINAL_STAMP = $(call stamp,$(SLICE_WORK)/stamps/final,,\
  $(SLICE_CONFIG):'$(FINAL_SETTINGS)')

slice-synth: $(SLICE_WORK)/synth.done
slice-floorplan: $(SLICE_WORK)/floorplan.done
slice-place: $(SLICE_WORK)/checked.done
slice-abstract: $(SLICE_WORK)/abstract.done
slice-cts: $(SLICE_WORK)/cts.done
slice-route: $(SLICE_WORK)/route.done
slice-eco: $(SLICE_WORK)/eco.done
slice-final: $(SLICE_WORK)/final.done

# The SDC sources its common part from its own folder, and the flow reads a
# copy of it in the results folder, so the common part goes there too.
$(SLICE_WORK)/synth.done: $(SLICE_SYNTH_STAMP)
	rm -rf $(SLICE_RESULTS) $(SLICE_LOGS) $(SLICE_WORK)/reports $(SLICE_WORK)/objects
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_SDC_PARTS) $(SLICE_RESULTS)/
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_WORK)/synth.v
	touch $@

$(SLICE_WORK)/outline.mk: $(SLICE_WORK)/synth.done $(SLICE_FLOORPLAN_STAMP)
	ODB=$(SLICE_RESULTS)/1_synth.odb OUTLINE=$@ UTILIZATION=0.54 ASPECT=1.5 MARGIN=1.08 \
	  $(OPENROAD) -exit -no_init flow/scripts/outline.tcl | tee $(SLICE_WORK)/outline.log

$(SLICE_WORK)/floorplan.done: $(SLICE_WORK)/synth.done $(SLICE_WORK)/outline.mk $(SLICE_FLOORPLAN_STAMP)
	$(SLICE_ORFS) do-floorplan
	cp $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_WORK)/floorplan.odb
	touch $@

$(SLICE_WORK)/place.done: $(SLICE_WORK)/floorplan.done $(SLICE_PLACE_STAMP)
	$(SLICE_ORFS) do-place
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE_WORK)/placed.odb
	cp $(SLICE_RESULTS)/3_place.sdc $(SLICE_WORK)/placed.sdc
	touch $@

# CI stops after global placement: the same checks on the database of the
# global placer, without legalisation and repair.
.PHONY: slice-global-place
slice-global-place: $(SLICE_WORK)/global_placed.done

$(SLICE_WORK)/global_placed.done: $(SLICE_WORK)/floorplan.done $(SLICE_PLACE_STAMP) $(SLICE_CHECK_STAMP)
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_WORK)/global_placed.odb
	$(SLICE_ORFS) FLOW_CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb FLOW_CHECK_LEGAL=0 \
	  run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_placed.tcl > $(SLICE_WORK)/check_global_placed.log 2>&1 || true
	bash flow/scripts/check_logs.sh $(SLICE_WORK)/check_global_placed.log $(SLICE_LOGS)/2_1_floorplan.log
	touch $@

# The placed check must fail on a single unconstrained endpoint, which
# OpenSTA words in the singular.
.PHONY: slice-global-place-bad
slice-global-place-bad: $(SLICE_WORK)/global_placed.done
	$(SLICE_ORFS) FLOW_CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb FLOW_CHECK_LEGAL=0 \
	  FLOW_CHECK_SDC_EDIT=$(abspath tests/cases/placed_one_flop_unclocked.sdc) \
	  run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_placed.tcl > $(SLICE_WORK)/check_global_placed_bad.log 2>&1 || true
	! bash flow/scripts/check_logs.sh $(SLICE_WORK)/check_global_placed_bad.log
	grep -q "There is 1 unconstrained endpoint" $(SLICE_WORK)/check_global_placed_bad.log
	grep -q "^CHECK FAIL: constrained endpoints and clocked registers (1)" $(SLICE_WORK)/check_global_placed_bad.log

# CI holds the placed slice to these: every endpoint constrained, every SDC
# object matched, macros legal and every supply pin on its net.
$(SLICE_WORK)/checked.done: $(SLICE_WORK)/place.done $(SLICE_CHECK_STAMP)
	$(SLICE_ORFS) FLOW_CHECK_ODB=$(SLICE_RESULTS)/3_place.odb \
	  run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_placed.tcl > $(SLICE_WORK)/check_placed.log 2>&1 || true
	bash flow/scripts/check_logs.sh $(SLICE_WORK)/check_placed.log $(SLICE_LOGS)/2_1_floorplan.log
	$(call placed_timing,$(SLICE_ORFS),$(SLICE_WORK),vtc_slice)
	touch $@

# Timing views come from an SDC without driving cells, one corner a session.
$(SLICE_WORK)/abstract.done: $(SLICE_VIEW_DONE) $(SLICE_ABSTRACT_STAMP)
	mkdir -p $(SLICE_WORK)/abstract
	grep -v set_driving_cell $(SLICE_WORK)/placed.sdc > $(SLICE_WORK)/abstract/vtc_slice.sdc
	for corner in slow typical fast; do \
	  $(SLICE_ORFS) ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(SLICE_WORK)/abstract \
	    ABSTRACT_ODB=$(SLICE_VIEW_ODB) ABSTRACT_PARASITICS=$(SLICE_VIEW_PARASITICS) \
	    ABSTRACT_CLOCKS=$(SLICE_VIEW_CLOCKS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl \
	    > $(SLICE_WORK)/abstract/$$corner.log 2>&1 || exit 1; \
	done
	touch $@

# CI's views of the slice come from the global placer's database, with ideal
# clocks and placement parasitics. They stand in for the routed slice in the
# top's early run only, and are kept in a folder of their own so that the
# top's flow never reads them.
.PHONY: slice-global-abstract
slice-global-abstract: $(SLICE_WORK)/global_abstract.done

SLICE_GLOBAL_VIEWS := $(SLICE_WORK)/global_abstract

$(SLICE_WORK)/global_abstract.done: $(SLICE_WORK)/global_placed.done $(SLICE_ABSTRACT_STAMP)
	rm -rf $(SLICE_GLOBAL_VIEWS)
	mkdir -p $(SLICE_GLOBAL_VIEWS)
	grep -v set_driving_cell $(SLICE_RESULTS)/2_floorplan.sdc > $(SLICE_GLOBAL_VIEWS)/vtc_slice.sdc
	for corner in slow typical fast; do \
	  $(SLICE_ORFS) ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(SLICE_GLOBAL_VIEWS) \
	    ABSTRACT_ODB=$(SLICE_WORK)/global_placed.odb ABSTRACT_PARASITICS=placement \
	    ABSTRACT_CLOCKS=ideal run RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl \
	    > $(SLICE_GLOBAL_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	touch $@

$(SLICE_WORK)/cts.done: $(SLICE_WORK)/checked.done $(SLICE_CTS_STAMP)
	$(SLICE_ORFS) do-cts
	cp $(SLICE_RESULTS)/4_cts.odb $(SLICE_WORK)/cts.odb
	cp $(SLICE_REPORTS)/4_cts_slack.txt $(SLICE_WORK)/cts_slack.txt
	touch $@

# The global route is kept on its own, so that a route that misses the gate
# can be read in the GUI before anything else runs.
$(SLICE_WORK)/grt.done: $(SLICE_WORK)/cts.done $(SLICE_ROUTE_STAMP)
	$(SLICE_ORFS) do-grt
	cp $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_WORK)/grt.odb
	cp $(SLICE_REPORTS)/5_1_grt_slack.txt $(SLICE_WORK)/grt_slack.txt
	touch $@

$(SLICE_WORK)/route.done: $(SLICE_WORK)/grt.done
	awk -v setup=$(SLICE_ROUTE_SETUP_FLOOR) -v hold=$(ROUTE_HOLD_FLOOR) \
	  '$$4 < setup || $$13 < hold { print "route gate: " $$0; missed = 1 } END { exit missed }' \
	  $(SLICE_WORK)/grt_slack.txt
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route_before_eco.odb
	touch $@

# ECO on the routed database, for what repair before routing left. It reads
# the router's database as it was and writes 5_route.odb, which the final
# report reads.
$(SLICE_WORK)/eco.done: $(SLICE_WORK)/route.done $(SLICE_ECO_STAMP)
	test -f $(SLICE_RESULTS)/5_route_before_eco.odb || cp $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route_before_eco.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_extract.tcl > $(SLICE_WORK)/eco_extract.log 2>&1
	$(SLICE_ORFS) ECO_REROUTE_ALL=$(ECO_REROUTE_ALL) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl > $(SLICE_WORK)/eco.log 2>&1
	grep -h "^slow:\|^fast:\|^eco:" $(SLICE_WORK)/eco.log
	touch $@

# The final report writes the database and the DEF before extraction.
$(SLICE_WORK)/final.done: $(SLICE_WORK)/eco.done $(SLICE_FINAL_STAMP)
	$(SLICE_ORFS) do-finish do-gds
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_WORK)/final.odb
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_WORK)/final.def
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_WORK)/final.gds
	touch $@

# ---------------------------------------------------------------------------
# vtc_top

TOP_CONFIG := flow/vtc_top/config.mk
TOP_WORK := $(abspath $(BUILD)/vtc_top)
TOP_RESULTS := $(TOP_WORK)/results/asap7/vtc_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/vtc_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/vtc_top/base
TOP_SDC ?= sdc/vtc_top_flow.sdc
TOP_SDC_PARTS := sdc/vtc_top_common.sdc
TOP_SCRIPTS := top_layout.tcl top_macros.tcl top_pins.tcl scan_swap.tcl channel_taps.tcl top_pdn.tcl top_supply_pins.tcl

TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_WORK) \
  VTC_SDC=$(abspath $(TOP_SDC)) VTC_SLICE_VIEWS=$(SLICE_WORK)/abstract VTC_SLICE_GDS=$(SLICE_WORK)/final.gds

TOP_SYNTH_STAMP = $(call stamp,$(TOP_WORK)/stamps/synth,$(FLOW_DONT_USE),\
  $(TOP_SDC) $(TOP_SDC_PARTS) $(FLOW_RTL) $(TOP_CONFIG):'$(SYNTH_SETTINGS)')
TOP_FLOORPLAN_STAMP = $(call stamp,$(TOP_WORK)/stamps/floorplan,,\
  $(addprefix flow/scripts/,$(TOP_SCRIPTS) top_outline.tcl bump_sites.tcl) \
  $(TOP_CONFIG):'$(FLOORPLAN_SETTINGS)|TOP_.*')
TOP_PLACE_STAMP = $(call stamp,$(TOP_WORK)/stamps/place,,\
  flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl flow/scripts/top_clamps.tcl \
  flow/scripts/top_global_place.tcl flow/scripts/top_branch_registers.tcl flow/scripts/top_place_resize.tcl $(TOP_CONFIG):'$(PLACE_SETTINGS)')
TOP_CHECK_STAMP = $(call stamp,$(TOP_WORK)/stamps/check,,\
  flow/scripts/check_placed.tcl flow/scripts/placed_timing.tcl flow/scripts/check_logs.sh \
  $(wildcard sdc/vtc_top_*.sdc))

top-synth: $(TOP_WORK)/synth.done
top-floorplan: $(TOP_WORK)/floorplan.done
top-place: $(TOP_WORK)/checked.done

# Sign-off takes the bump sites from its own folder.
.PHONY: top-power-sources
top-power-sources: $(TOP_WORK)/floorplan.done
	{ echo "# Generated by 'make top-power-sources' from the top floorplan's M9 straps. Do not edit."; \
	  grep -v '^#' $(TOP_WORK)/power_sources.toml; } > signoff/vtc_top.power.toml

$(TOP_WORK)/synth.done: $(SLICE_WORK)/abstract.done $(TOP_SYNTH_STAMP)
	rm -rf $(TOP_RESULTS) $(TOP_LOGS) $(TOP_WORK)/reports $(TOP_WORK)/objects
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SDC_PARTS) $(TOP_RESULTS)/
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v
	touch $@

# CI synthesizes the top on the global-placed slice's views, in a work folder
# of its own, and stops at the netlist. The WORK_HOME and VTC_SLICE_VIEWS
# given after TOP_ORFS replace its own, since the last one on make's command
# line wins.
.PHONY: top-synth-global
top-synth-global: $(TOP_WORK)/synth_global.done

TOP_GLOBAL_WORK := $(TOP_WORK)/synth_global
TOP_GLOBAL_RESULTS := $(TOP_GLOBAL_WORK)/results/asap7/vtc_top/base

$(TOP_WORK)/synth_global.done: $(SLICE_WORK)/global_abstract.done $(TOP_SYNTH_STAMP)
	rm -rf $(TOP_GLOBAL_WORK)
	mkdir -p $(TOP_GLOBAL_RESULTS)
	cp $(TOP_SDC_PARTS) $(TOP_GLOBAL_RESULTS)/
	$(TOP_ORFS) WORK_HOME=$(TOP_GLOBAL_WORK) VTC_SLICE_VIEWS=$(SLICE_GLOBAL_VIEWS) do-yosys-canonicalize do-yosys
	cp $(TOP_GLOBAL_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth_global.v
	touch $@

$(TOP_WORK)/outline.mk: $(SLICE_WORK)/abstract.done $(TOP_FLOORPLAN_STAMP)
	$(TOP_ORFS) SLICE_LEF=$(SLICE_WORK)/abstract/vtc_slice.lef OUTLINE=$@ \
	  run RUN_SCRIPT=$(FLOW_SCRIPTS)/top_outline.tcl > $(TOP_WORK)/outline.log 2>&1
	grep -q "top outline" $(TOP_WORK)/outline.log

# The bump sites come from the finished grid, as sign-off power sources.
$(TOP_WORK)/floorplan.done: $(TOP_WORK)/synth.done $(TOP_WORK)/outline.mk $(TOP_FLOORPLAN_STAMP)
	$(TOP_ORFS) do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/floorplan.odb
	$(TOP_ORFS) BUMP_ODB=$(TOP_WORK)/floorplan.odb BUMP_TOML=$(TOP_WORK)/power_sources.toml \
	  BUMP_SITES=$(TOP_WORK)/bump_sites.txt run RUN_SCRIPT=$(FLOW_SCRIPTS)/bump_sites.tcl \
	  > $(TOP_WORK)/bump_sites.log 2>&1
	grep -q "^bumps:" $(TOP_WORK)/bump_sites.log
	touch $@

$(TOP_WORK)/place.done: $(TOP_WORK)/floorplan.done $(TOP_PLACE_STAMP)
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb
	touch $@

$(TOP_WORK)/checked.done: $(TOP_WORK)/place.done $(TOP_CHECK_STAMP)
	$(TOP_ORFS) FLOW_CHECK_ODB=$(TOP_RESULTS)/3_place.odb \
	  run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_placed.tcl > $(TOP_WORK)/check_placed.log 2>&1 || true
	bash flow/scripts/check_logs.sh $(TOP_WORK)/check_placed.log $(TOP_LOGS)/2_1_floorplan.log
	$(call placed_timing,$(TOP_ORFS),$(TOP_WORK),vtc_top)
	touch $@

TOP_CTS_STAMP = $(call stamp,$(TOP_WORK)/stamps/cts,,\
  flow/scripts/cts_prepare.tcl flow/scripts/cts_repair.tcl flow/scripts/clock_balance.tcl flow/scripts/stage_slack.tcl flow/scripts/repair_modes.tcl flow/scripts/hold_cells.tcl \
  flow/scripts/repair_bounded.tcl flow/scripts/cts_slices.tcl flow/scripts/top_cts_prepare.tcl flow/scripts/top_clock_trim.tcl \
  flow/scripts/top_clock_trunks.tcl flow/scripts/top_clock_levels.tcl \
  $(TOP_CONFIG):'$(CTS_SETTINGS)')
TOP_ROUTE_STAMP = $(call stamp,$(TOP_WORK)/stamps/route,,\
  flow/scripts/grt_report.tcl flow/scripts/top_grt_repair.tcl flow/scripts/top_grt_report.tcl \
  flow/scripts/stage_slack.tcl $(TOP_CONFIG):'$(ROUTE_SETTINGS)')
TOP_DRT_STAMP = $(call stamp,$(TOP_WORK)/stamps/drt,,$(TOP_CONFIG):'DETAILED_ROUTE_.*')
TOP_MARKERS_STAMP = $(call stamp,$(TOP_WORK)/stamps/markers,$(ECO_ROUTE_ITERATIONS),flow/scripts/route_markers.tcl)
TOP_ECO_STAMP = $(call stamp,$(TOP_WORK)/stamps/eco,$(TOP_ECO_REPAIR) $(TOP_ECO_REROUTE_ALL) $(TOP_ROUTE_MARKERS) $(TOP_ECO_ROUTE_ITERATIONS),flow/scripts/eco.tcl flow/scripts/eco_extract.tcl flow/scripts/stage_slack.tcl \
  flow/scripts/rcx.tcl flow/scripts/clock_balance.tcl)
TOP_FINAL_STAMP = $(call stamp,$(TOP_WORK)/stamps/final,,\
  flow/scripts/final_rc.tcl $(TOP_CONFIG):'$(FINAL_SETTINGS)')

top-cts: $(TOP_WORK)/cts.done
top-route: $(TOP_WORK)/route.done
top-eco: $(TOP_WORK)/eco.done
top-final: $(TOP_WORK)/final.done

$(TOP_WORK)/cts.done: $(TOP_WORK)/checked.done $(TOP_CTS_STAMP)
	$(TOP_ORFS) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_WORK)/cts.odb
	cp $(TOP_REPORTS)/4_cts_slack.txt $(TOP_WORK)/cts_slack.txt
	touch $@

$(TOP_WORK)/grt.done: $(TOP_WORK)/cts.done $(TOP_ROUTE_STAMP)
	$(TOP_ORFS) do-grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_WORK)/grt.odb
	cp $(TOP_REPORTS)/5_1_grt_slack.txt $(TOP_WORK)/grt_slack.txt
	touch $@

$(TOP_WORK)/route.done: $(TOP_WORK)/grt.done $(TOP_DRT_STAMP)
	awk -v setup=$(TOP_ROUTE_SETUP_FLOOR) -v hold=$(TOP_ROUTE_HOLD_FLOOR) \
	  '$$4 < setup || $$13 < hold { print "route gate: " $$0; missed = 1 } END { exit missed }' \
	  $(TOP_WORK)/grt_slack.txt
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_drt.odb
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_before_eco.odb
	touch $@

# The markers that the detailed route left when it stopped are cleared on the
# router's database (5_route_drt.odb), which the ECO stage then reads.
$(TOP_WORK)/markers.done: $(TOP_WORK)/route.done $(TOP_MARKERS_STAMP)
	$(TOP_ORFS) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/route_markers.tcl > $(TOP_WORK)/route_markers.log 2>&1
	grep -h "^route markers:" $(TOP_WORK)/route_markers.log
	touch $@

$(TOP_WORK)/eco.done: $(if $(filter 1,$(TOP_ROUTE_MARKERS)),$(TOP_WORK)/markers.done,$(TOP_WORK)/route.done) $(TOP_ECO_STAMP)
	test -f $(TOP_RESULTS)/5_route_before_eco.odb || cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_before_eco.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_extract.tcl > $(TOP_WORK)/eco_extract.log 2>&1
	$(TOP_ORFS) ECO_REPAIR=$(TOP_ECO_REPAIR) ECO_REROUTE_ALL=$(TOP_ECO_REROUTE_ALL) ECO_ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl > $(TOP_WORK)/eco.log 2>&1
	grep -h "^slow:\|^fast:\|^eco:" $(TOP_WORK)/eco.log
	touch $@

$(TOP_WORK)/final.done: $(TOP_WORK)/eco.done $(SLICE_WORK)/final.done $(TOP_FINAL_STAMP)
	$(TOP_ORFS) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/final.odb
	cp $(TOP_RESULTS)/6_final.def $(TOP_WORK)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds
	touch $@

# ---------------------------------------------------------------------------
# hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF, SDC, UPF

HANDOFF := $(abspath $(BUILD)/handoff)

.PHONY: handoff
handoff: $(SLICE_WORK)/abstract.done $(TOP_WORK)/final.done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/vtc_slice $(HANDOFF)/vtc_top/abstract
	cp $(SLICE_WORK)/final.gds $(HANDOFF)/vtc_slice/vtc_slice.gds
	cp $(SLICE_WORK)/abstract/vtc_slice.lef $(SLICE_WORK)/abstract/vtc_slice_*.lib \
	  $(SLICE_WORK)/abstract/vtc_slice.v $(SLICE_WORK)/abstract/vtc_slice.spef \
	  $(SLICE_WORK)/abstract/vtc_slice_*.insertion $(HANDOFF)/vtc_slice/
	cp sdc/vtc_slice_common.sdc sdc/vtc_slice_func.sdc sdc/vtc_slice_scan_shift.sdc $(HANDOFF)/vtc_slice/
	grep -v set_driving_cell $(TOP_RESULTS)/6_final.sdc > $(HANDOFF)/vtc_top/abstract/vtc_top.sdc
	for corner in slow typical fast; do \
	  $(TOP_ORFS) ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(HANDOFF)/vtc_top/abstract \
	    ABSTRACT_ODB=$(TOP_WORK)/final.odb ABSTRACT_PARASITICS=extract ABSTRACT_CLOCKS=propagated run RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl \
	    > $(HANDOFF)/vtc_top/abstract/$$corner.log 2>&1 || exit 1; \
	done
	cp $(TOP_WORK)/final.gds $(HANDOFF)/vtc_top/vtc_top.gds
	cp $(HANDOFF)/vtc_top/abstract/vtc_top.lef $(HANDOFF)/vtc_top/abstract/vtc_top_*.lib \
	  $(HANDOFF)/vtc_top/abstract/vtc_top.v $(HANDOFF)/vtc_top/abstract/vtc_top.spef $(HANDOFF)/vtc_top/
	cp sdc/vtc_top_common.sdc sdc/vtc_top_func.sdc sdc/vtc_top_scan_shift.sdc sdc/vtc_top_slices_off.sdc \
	  $(HANDOFF)/vtc_top/
	if [ -d upf ]; then cp upf/vtc_slice.upf $(HANDOFF)/vtc_slice/ && cp upf/vtc_top.upf $(HANDOFF)/vtc_top/; fi
	$(MAKE) --no-print-directory handoff-ir
	ls -l $(HANDOFF)/vtc_slice $(HANDOFF)/vtc_top

# IR results of the sign-off runs (make signoff first), at the typical corner's
# 0.7 V, with a drop map of each rail
IR_NETS_vtc_slice := VDD_TX VSS
IR_NETS_vtc_top := VDD VDD_TX VSS

.PHONY: handoff-ir
handoff-ir:
	for level in vtc_slice vtc_top; do \
	  nets="$(IR_NETS_vtc_slice)"; [ $$level = vtc_top ] && nets="$(IR_NETS_vtc_top)"; \
	  mkdir -p $(HANDOFF)/$$level/ir; \
	  for net in $$nets; do \
	    supply=0.7; [ $$net = VSS ] && supply=0; \
	    cp $(BUILD)/signoff/$$level/ir/$$net.voltage.csv $(HANDOFF)/$$level/ir/ || exit 1; \
	    python3 scripts/ir_map.py $(HANDOFF)/$$level/ir/$$net.voltage.csv $(HANDOFF)/$$level/ir/$$net.png \
	      --supply $$supply || exit 1; \
	  done; \
	done

# ---------------------------------------------------------------------------
# pictures of the placed levels, with and without the RUDY congestion map

.PHONY: flow-pictures
flow-pictures: $(SLICE_WORK)/checked.done $(TOP_WORK)/checked.done
	for work in $(SLICE_WORK) $(TOP_WORK); do \
	  for heatmap in 0 1; do \
	    QT_QPA_PLATFORM=offscreen PICTURE_ODB=$$work/placed.odb PICTURE_HEATMAP=$$heatmap \
	      PICTURE_PNG=$$work/placed_$$heatmap.png PICTURE_WIDTH=900 \
	      $(OPENROAD) -exit flow/scripts/picture.tcl > $$work/picture.log 2>&1 || exit 1; \
	  done; \
	done

# ---------------------------------------------------------------------------
# flops and cells of each unit, for the size table of the specification

# The flow's synthesis flattens each level, so only flops keep a unit's name.
# These runs repeat the same synthesis with every module kept, in folders of
# their own, and leave the flow's stages alone.
UNITS_WORK ?= $(abspath $(BUILD)/units)
UNITS_SLICE_VIEWS ?= $(SLICE_WORK)/abstract
UNITS_SLICE_FLAT ?= $(SLICE_WORK)/synth.v
UNITS_TOP_FLAT ?= $(TOP_WORK)/synth.v
UNITS_SLICE_RESULTS := $(UNITS_WORK)/vtc_slice/results/asap7/vtc_slice/base
UNITS_TOP_RESULTS := $(UNITS_WORK)/vtc_top/results/asap7/vtc_top/base

.PHONY: unit-counts
unit-counts: $(UNITS_WORK)/vtc_slice.v $(UNITS_WORK)/vtc_top.v
	python3 scripts/unit_counts.py --slice $(UNITS_SLICE_FLAT) $(UNITS_WORK)/vtc_slice.v \
	  --top $(UNITS_TOP_FLAT) $(UNITS_WORK)/vtc_top.v > $(UNITS_WORK)/unit_counts.inc
	cp $(UNITS_WORK)/unit_counts.inc doc/unit_counts.inc

$(UNITS_WORK)/vtc_slice.v: $(FLOW_RTL) $(SLICE_CONFIG)
	rm -rf $(UNITS_WORK)/vtc_slice
	mkdir -p $(UNITS_SLICE_RESULTS)
	cp $(SLICE_SDC_PARTS) $(UNITS_SLICE_RESULTS)/
	$(ORFS) DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) WORK_HOME=$(UNITS_WORK)/vtc_slice \
	  VTC_SDC=$(abspath $(SLICE_SDC)) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	  do-yosys-canonicalize do-yosys
	cp $(UNITS_SLICE_RESULTS)/1_2_yosys.v $@

$(UNITS_WORK)/vtc_top.v: $(FLOW_RTL) $(TOP_CONFIG)
	rm -rf $(UNITS_WORK)/vtc_top
	mkdir -p $(UNITS_TOP_RESULTS)
	cp $(TOP_SDC_PARTS) $(UNITS_TOP_RESULTS)/
	$(ORFS) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(UNITS_WORK)/vtc_top \
	  VTC_SDC=$(abspath $(TOP_SDC)) VTC_SLICE_VIEWS=$(UNITS_SLICE_VIEWS) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	  do-yosys-canonicalize do-yosys
	cp $(UNITS_TOP_RESULTS)/1_2_yosys.v $@
