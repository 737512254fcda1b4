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
        lane-check lane-sanity lane-early lane-ci lane-clean stamp-always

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
	rm -rf $(LANE_BUILD)/*.odb $(LANE_BUILD)/*.v $(LANE_STAMPS) $(LANE_LOGS) $(LANE_BUILD)/reports

-include flow/top/top.mk
