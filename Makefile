# ============================================================================
# Makefile : lane flow of canorous-pcl, top flow included
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := lane-place
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Lane inputs
# ----------------------------------------------------------------------------

LANE_BUILD     ?= build/pcl_lane
LANE_PERIOD_PS ?= 833
LANE_SDC       ?= constraints/pcl_lane.sdc
LANE_SDC_ALL   := $(LANE_SDC) constraints/pcl_lane_common.sdc
LANE_MODE_SDC  := constraints/pcl_lane.sdc constraints/pcl_lane_shift.sdc
LANE_SETTINGS  := flow/lane/settings.tcl

# The check can be pointed at other targets without rebuilding the lane
LANE_CHECK_SETTINGS ?= $(LANE_SETTINGS)

# The RTL clock gate is replaced by the kit's ICG in synthesis
LANE_RTL ?= rtl/pcl_pkg.sv $(sort $(wildcard rtl/pcl_lane*.sv)) rtl/pcl_regfile.sv rtl/pcl_ram.sv
LANE_SYNTH_SOURCES := $(LANE_RTL) flow/synth_clock_gate.sv

LANE_STAMPS := $(LANE_BUILD)/stamps
LANE_LOGS   := $(LANE_BUILD)/logs
LANE_IMAGE  ?= runs/pcl_lane_placed.png

OPENROAD := openroad -no_init -no_splash -exit
YOSYS    := yosys -q

COMMON_TCL := flow/common/kit.tcl flow/common/open.tcl flow/common/report.tcl

LANE_ENV := LANE_BUILD=$(LANE_BUILD) LANE_SDC=$(LANE_SDC)

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-image \
        lane-check lane-sanity lane-early lane-ci lane-clean stamp-always \
        lane-cts lane-global-route lane-route lane-gds lane-views lane-timing lane-signoff

stamp-always:

# Stage run with its log and wall time, the log's tail shown on failure
define lane_run
	@mkdir -p $(LANE_LOGS) $(LANE_BUILD)/reports
	@echo "$(2) -> $(LANE_LOGS)/$(2).log"
	@start=$$(date +%s); \
	$(1) > $(LANE_LOGS)/$(2).log 2>&1 || { tail -40 $(LANE_LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(LANE_LOGS)/wall_times.txt
endef

# Content stamp of a stage's committed inputs
define lane_stamp
	@flow/stamp.sh $@ $(1)
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(LANE_STAMPS)/1_synth.sha: stamp-always
	$(call lane_stamp,flow/synth.tcl flow/common/kit.tcl flow/stamp.sh $(LANE_SYNTH_SOURCES))

$(LANE_BUILD)/1_synth.v: $(LANE_STAMPS)/1_synth.sha
	$(call lane_run,env SYNTH_TOP=pcl_lane SYNTH_SOURCES="$(LANE_SYNTH_SOURCES)" \
	  SYNTH_NETLIST=$@ SYNTH_REPORTS=$(LANE_BUILD)/reports SYNTH_PERIOD_PS=$(LANE_PERIOD_PS) \
	  $(YOSYS) -c flow/synth.tcl,1_synth)

lane-synth: $(LANE_BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan, taps, power grid and scan swap
# ----------------------------------------------------------------------------

$(LANE_STAMPS)/2_1_floorplan.sha: stamp-always
	$(call lane_stamp,flow/lane/floorplan.tcl flow/lane/pins.tcl $(LANE_SETTINGS) $(COMMON_TCL) $(LANE_SDC_ALL))

$(LANE_BUILD)/2_1_floorplan.odb: $(LANE_BUILD)/1_synth.v $(LANE_STAMPS)/2_1_floorplan.sha
	$(call lane_run,$(LANE_ENV) $(OPENROAD) flow/lane/floorplan.tcl,2_1_floorplan)

$(LANE_STAMPS)/2_2_tapcell.sha: stamp-always
	$(call lane_stamp,flow/lane/tapcell.tcl $(LANE_SETTINGS) $(COMMON_TCL) $(LANE_SDC_ALL))

$(LANE_BUILD)/2_2_tapcell.odb: $(LANE_BUILD)/2_1_floorplan.odb $(LANE_STAMPS)/2_2_tapcell.sha
	$(call lane_run,$(LANE_ENV) $(OPENROAD) flow/lane/tapcell.tcl,2_2_tapcell)

$(LANE_STAMPS)/2_3_pdn.sha: stamp-always
	$(call lane_stamp,flow/lane/pdn.tcl $(LANE_SETTINGS) $(COMMON_TCL) $(LANE_SDC_ALL))

$(LANE_BUILD)/2_3_pdn.odb: $(LANE_BUILD)/2_2_tapcell.odb $(LANE_STAMPS)/2_3_pdn.sha
	$(call lane_run,$(LANE_ENV) $(OPENROAD) flow/lane/pdn.tcl,2_3_pdn)

$(LANE_STAMPS)/2_4_scan_swap.sha: stamp-always
	$(call lane_stamp,flow/lane/scan_swap.tcl flow/common/scan_swap.tcl $(COMMON_TCL) $(LANE_SDC_ALL))

$(LANE_BUILD)/2_4_scan_swap.odb: $(LANE_BUILD)/2_3_pdn.odb $(LANE_STAMPS)/2_4_scan_swap.sha
	$(call lane_run,$(LANE_ENV) $(OPENROAD) flow/lane/scan_swap.tcl,2_4_scan_swap)

lane-floorplan: $(LANE_BUILD)/2_4_scan_swap.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(LANE_STAMPS)/3_1_global_place.sha: stamp-always
	$(call lane_stamp,flow/lane/global_place.tcl flow/lane/pins.tcl $(LANE_SETTINGS) $(COMMON_TCL) $(LANE_SDC_ALL))

$(LANE_BUILD)/3_1_global_place.odb: $(LANE_BUILD)/2_4_scan_swap.odb $(LANE_STAMPS)/3_1_global_place.sha
	$(call lane_run,$(LANE_ENV) $(OPENROAD) flow/lane/global_place.tcl,3_1_global_place)

$(LANE_STAMPS)/3_2_repair_timing.sha: stamp-always
	$(call lane_stamp,flow/lane/repair_timing.tcl $(LANE_SETTINGS) $(COMMON_TCL) $(LANE_SDC_ALL))

$(LANE_BUILD)/3_2_repair_timing.odb: $(LANE_BUILD)/3_1_global_place.odb $(LANE_STAMPS)/3_2_repair_timing.sha
	$(call lane_run,$(LANE_ENV) $(OPENROAD) flow/lane/repair_timing.tcl,3_2_repair_timing)

$(LANE_STAMPS)/3_place.sha: stamp-always
	$(call lane_stamp,flow/lane/detail_place.tcl $(LANE_SETTINGS) $(COMMON_TCL) $(LANE_SDC_ALL))

$(LANE_BUILD)/3_place.odb: $(LANE_BUILD)/3_2_repair_timing.odb $(LANE_STAMPS)/3_place.sha
	$(call lane_run,$(LANE_ENV) $(OPENROAD) flow/lane/detail_place.tcl,3_place)
	@cat $(LANE_BUILD)/reports/place_timing.txt

lane-global-place: $(LANE_BUILD)/3_1_global_place.odb

lane-place: $(LANE_BUILD)/3_place.odb lane-image

# Picture of the placed lane, drawn without a display
$(LANE_STAMPS)/image.sha: stamp-always
	$(call lane_stamp,flow/lane/image.tcl flow/common/open.tcl)

$(LANE_IMAGE): $(LANE_BUILD)/3_place.odb $(LANE_STAMPS)/image.sha
	$(call lane_run,env $(LANE_ENV) LANE_IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/lane/image.tcl,image)

lane-image: $(LANE_IMAGE)

# ----------------------------------------------------------------------------
# Scan stitching, clock tree and repair
# ----------------------------------------------------------------------------

LANE_BACK_END := flow/lane/settings.tcl flow/lane/settings_back_end.tcl flow/common/session.tcl \
                 $(COMMON_TCL) $(LANE_SDC_ALL)

$(LANE_STAMPS)/4_1_scan_stitch.sha: stamp-always
	$(call lane_stamp,flow/lane/scan_stitch.tcl flow/common/scan_stitch.tcl rtl/pcl_pkg.sv $(LANE_BACK_END))

$(LANE_BUILD)/4_1_scan_stitch.odb: $(LANE_BUILD)/3_place.odb $(LANE_STAMPS)/4_1_scan_stitch.sha
	$(call lane_run,$(LANE_ENV) $(OPENROAD) flow/lane/scan_stitch.tcl,4_1_scan_stitch)

$(LANE_STAMPS)/4_2_cts.sha: stamp-always
	$(call lane_stamp,flow/lane/cts.tcl $(LANE_BACK_END))

$(LANE_BUILD)/4_2_cts.odb: $(LANE_BUILD)/4_1_scan_stitch.odb $(LANE_STAMPS)/4_2_cts.sha
	$(call lane_run,$(LANE_ENV) $(OPENROAD) flow/lane/cts.tcl,4_2_cts)

$(LANE_STAMPS)/4_3_cts_repair.sha: stamp-always
	$(call lane_stamp,flow/lane/cts_repair.tcl $(LANE_BACK_END))

$(LANE_BUILD)/4_3_cts_repair.odb: $(LANE_BUILD)/4_2_cts.odb $(LANE_STAMPS)/4_3_cts_repair.sha
	$(call lane_run,$(LANE_ENV) $(OPENROAD) flow/lane/cts_repair.tcl,4_3_cts_repair)

lane-cts: $(LANE_BUILD)/4_3_cts_repair.odb

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

LANE_CONGESTION_IMAGE ?= runs/pcl_lane_congestion.png
LANE_ROUTED_IMAGE     ?= runs/pcl_lane_routed.png

$(LANE_STAMPS)/5_1_global_route.sha: stamp-always
	$(call lane_stamp,flow/lane/global_route.tcl flow/common/gui_batch.tcl $(LANE_BACK_END))

# The congestion map is drawn in the same session, from the router's grid
$(LANE_BUILD)/5_1_global_route.odb: $(LANE_BUILD)/4_3_cts_repair.odb $(LANE_STAMPS)/5_1_global_route.sha
	$(call lane_run,$(LANE_ENV) LANE_CONGESTION_IMAGE=$(abspath $(LANE_CONGESTION_IMAGE)) QT_QPA_PLATFORM=offscreen \
	  GUI_SCRIPT=flow/lane/global_route.tcl GUI_STATUS=$(LANE_LOGS)/5_1_global_route.ok \
	  openroad -gui -no_init -no_splash flow/common/gui_batch.tcl,5_1_global_route)
	@test -f $(LANE_LOGS)/5_1_global_route.ok || { tail -20 $(LANE_LOGS)/5_1_global_route.log; rm -f $@; exit 1; }

$(LANE_STAMPS)/5_2_detail_route.sha: stamp-always
	$(call lane_stamp,flow/lane/detail_route.tcl $(LANE_BACK_END))

$(LANE_BUILD)/5_2_detail_route.odb: $(LANE_BUILD)/5_1_global_route.odb $(LANE_STAMPS)/5_2_detail_route.sha
	$(call lane_run,$(LANE_ENV) $(OPENROAD) flow/lane/detail_route.tcl,5_2_detail_route)

$(LANE_STAMPS)/5_3_fill.sha: stamp-always
	$(call lane_stamp,flow/lane/fill.tcl $(LANE_BACK_END))

$(LANE_BUILD)/5_3_fill.odb: $(LANE_BUILD)/5_2_detail_route.odb $(LANE_STAMPS)/5_3_fill.sha
	$(call lane_run,$(LANE_ENV) $(OPENROAD) flow/lane/fill.tcl,5_3_fill)

# Repair on the extracted layout in rounds, each written as a patch of the
# last round's layout, routed, filled and extracted again
LANE_ECO_ROUNDS ?= 3

$(LANE_STAMPS)/6_final.sha: stamp-always
	$(call lane_stamp,flow/lane/eco_rounds.sh flow/lane/eco.tcl flow/lane/eco_route.tcl flow/lane/eco_finish.tcl \
	  $(LANE_BACK_END))

$(LANE_BUILD)/6_final.odb: $(LANE_BUILD)/5_3_fill.odb $(LANE_STAMPS)/6_final.sha
	$(call lane_run,$(LANE_ENV) LANE_ECO_ROUNDS=$(LANE_ECO_ROUNDS) flow/lane/eco_rounds.sh,6_final)
	@grep -E '^(round|register|final)' $(LANE_LOGS)/6_final.log

# The final netlist and SPEF come from the same stage
$(LANE_BUILD)/pcl_lane_final.v $(LANE_BUILD)/6_final.spef: $(LANE_BUILD)/6_final.odb ;

$(LANE_STAMPS)/routed_image.sha: stamp-always
	$(call lane_stamp,flow/lane/routed_image.tcl flow/common/open.tcl)

$(LANE_ROUTED_IMAGE): $(LANE_BUILD)/6_final.odb $(LANE_STAMPS)/routed_image.sha
	$(call lane_run,env $(LANE_ENV) LANE_IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/lane/routed_image.tcl,routed_image)

lane-global-route: $(LANE_BUILD)/5_1_global_route.odb

lane-route: $(LANE_BUILD)/6_final.odb $(LANE_ROUTED_IMAGE)

# ----------------------------------------------------------------------------
# GDS and views
# ----------------------------------------------------------------------------

KIT_DIR := $(FLOW_HOME)/platforms/asap7
LANE_GDS := $(LANE_BUILD)/pcl_lane.gds
LANE_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(foreach macro,fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128 fakeram_256x64,$(KIT_DIR)/lef/$(macro).lef)
LANE_CELL_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(LANE_STAMPS)/gds.sha: stamp-always
	$(call lane_stamp,flow/common/stream_gds.py)

# The kit ships no layout for its fake macros, so they stay black boxes
$(LANE_GDS): $(LANE_BUILD)/6_final.odb $(LANE_STAMPS)/gds.sha
	$(call lane_run,klayout -b -r flow/common/stream_gds.py \
	  -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt -rd in_def=$(LANE_BUILD)/6_final.def \
	  -rd design_name=pcl_lane -rd out_file=$(LANE_BUILD)/pcl_lane.partial.gds \
	  -rd lef_files="$(LANE_LEFS)" -rd gds_files="$(LANE_CELL_GDS)" -rd allow_empty='fake.*',gds)
	@mv $(LANE_BUILD)/pcl_lane.partial.gds $@

lane-gds: $(LANE_GDS)

# The views keep the names that the top reads. They are made here from the
# routed lane, in one session each, and stamped as a set. The final netlist
# and the SPEF come from the last routing stage, the SDC is the lane's own.
$(LANE_STAMPS)/views.sha: stamp-always
	$(call lane_stamp,flow/lane/abstract.tcl flow/lane/timing_model.tcl flow/lane/clock_routed.tcl \
	  flow/common/liberty_buses.tcl flow/common/open.tcl flow/common/session.tcl flow/common/kit.tcl $(LANE_SDC_ALL))

$(LANE_STAMPS)/views.done: $(LANE_BUILD)/6_final.odb $(LANE_STAMPS)/views.sha
	$(call lane_run,$(LANE_ENV) $(OPENROAD) flow/lane/abstract.tcl,abstract)
	$(call lane_run,$(LANE_ENV) LANE_CORNER=ss $(OPENROAD) flow/lane/timing_model.tcl,timing_model_ss)
	$(call lane_run,$(LANE_ENV) LANE_CORNER=tt $(OPENROAD) flow/lane/timing_model.tcl,timing_model_tt)
	$(call lane_run,$(LANE_ENV) LANE_CORNER=ff $(OPENROAD) flow/lane/timing_model.tcl,timing_model_ff)
	$(call lane_run,$(LANE_ENV) LANE_CORNER=ss $(OPENROAD) flow/lane/clock_routed.tcl,clock_routed_ss)
	$(call lane_run,$(LANE_ENV) LANE_CORNER=ff $(OPENROAD) flow/lane/clock_routed.tcl,clock_routed_ff)
	@{ cat $(LANE_BUILD)/reports/routed_clock_ss.txt; tail -n +2 $(LANE_BUILD)/reports/routed_clock_ff.txt; } \
	  > $(LANE_BUILD)/reports/routed_clock_corners.txt
	@cp $(LANE_SDC) $(LANE_BUILD)/pcl_lane.sdc
	@touch $@

lane-views: $(LANE_STAMPS)/views.done $(LANE_GDS)

# Always run, one session a mode and corner, on the routed lane as sign-off
# reads it. It builds nothing and fails on a missing database or SPEF.
lane-timing:
	@mkdir -p $(LANE_BUILD)/logs
	@status=0; \
	for run in func:ss func:tt func:ff shift:ss shift:tt shift:ff; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  env LANE_MODE=$$mode LANE_CORNER=$$corner LANE_BUILD=$(LANE_BUILD) \
	    $(OPENROAD) tests/flat/lane_sta.tcl > $(LANE_BUILD)/logs/lane_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|lane)' $(LANE_BUILD)/logs/lane_$${mode}_$$corner.log; \
	done; \
	exit $$status

# Full sign-off, run on its own
lane-signoff: $(LANE_BUILD)/6_final.odb $(LANE_GDS)
	signoff run signoff/pcl_lane.toml --out build/signoff/pcl_lane

# ----------------------------------------------------------------------------
# Checks and hand-off
# ----------------------------------------------------------------------------

# Constraints, macros and supply after global placement
lane-sanity: $(LANE_BUILD)/3_1_global_place.odb
	$(call lane_run,env $(LANE_ENV) LANE_ODB=$< LANE_CHECK_SDC="$(LANE_MODE_SDC)" $(OPENROAD) flow/lane/check_setup.tcl,check_setup)
	@grep -E '^(PASS|FAIL)' $(LANE_LOGS)/check_setup.log

# Floorplan and scan targets on the placed lane
lane-check: $(LANE_BUILD)/3_place.odb
	$(call lane_run,env $(LANE_ENV) LANE_SETTINGS=$(LANE_CHECK_SETTINGS) LANE_ODB=$< $(OPENROAD) flow/lane/check_floorplan.tcl,check_floorplan)
	@grep -E '^(PASS|FAIL)' $(LANE_LOGS)/check_floorplan.log

lane-early: $(LANE_BUILD)/3_place.odb
	@test -f signoff/pcl_lane.toml || { echo "signoff/pcl_lane.toml is missing"; exit 1; }
	signoff run signoff/pcl_lane.toml --early $< --out build/signoff_early/pcl_lane

lane-ci: lane-sanity lane-check lane-early

lane-clean:
	rm -rf $(LANE_BUILD)/*.odb $(LANE_BUILD)/*.v $(LANE_BUILD)/*.def $(LANE_BUILD)/*.gds $(LANE_STAMPS) \
	  $(LANE_LOGS) $(LANE_BUILD)/reports

-include flow/top/top.mk
-include flow/handoff.mk
