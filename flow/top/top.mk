# ============================================================================
# top.mk : make targets of the top level flow
# ============================================================================

TOP_BUILD       ?= build/pcl
TOP_PERIOD_PS   ?= 833
TOP_SDC         ?= constraints/pcl.sdc
TOP_RTL         ?= rtl/pcl_pkg.sv $(filter-out rtl/pcl_pkg.sv rtl/pcl_clock_gate.sv,$(sort $(wildcard rtl/*.sv))) \
                   flow/synth_clock_gate.sv

TOP_LANE_BUILD  ?= build/pcl_lane
TOP_LANE_ODB    ?= $(TOP_LANE_BUILD)/3_place.odb
TOP_LANE_SDC    ?= constraints/pcl_lane.sdc
TOP_LANE_LEF    ?= $(TOP_LANE_BUILD)/pcl_lane.lef
TOP_LANE_LIB    ?= $(TOP_LANE_BUILD)/pcl_lane_ss.lib
TOP_LANE_LIB_TT ?= $(TOP_LANE_BUILD)/pcl_lane_tt.lib
TOP_LANE_LIB_FF ?= $(TOP_LANE_BUILD)/pcl_lane_ff.lib

TOP_OPENROAD    ?= openroad -no_init -no_splash -exit
TOP_YOSYS       ?= yosys -q
TOP_STAMPS      := $(TOP_BUILD)/stamps
TOP_LOGS        := $(TOP_BUILD)/logs

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) \
          LANE_LEF=$(TOP_LANE_LEF) LANE_LIB=$(TOP_LANE_LIB) \
          CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) TOP_RTL="$(TOP_RTL)"

.PHONY: top-synth top-lane-views top-floorplan top-place top-check top-image top-early top-always

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the sha256 of its inputs or settings
# changes, so that a fresh checkout with new file dates rebuilds nothing.
define top_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out top-always,$^); echo '$(strip $(1))'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "changed: $@"; fi
endef

# Tool run with its log, the tail shown on failure
define top_run
	@mkdir -p $(TOP_LOGS) $(TOP_BUILD)/reports
	@echo "$(1) -> $(TOP_LOGS)/$(2).log"
	@start=$$(date +%s); \
	$(TOP_ENV) $(1) > $(TOP_LOGS)/$(2).log 2>&1 || { tail -30 $(TOP_LOGS)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(TOP_LOGS)/wall_times.txt
endef

top-always:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TOP_STAMPS)/synth.sha: flow/top/synth.tcl flow/common/kit.tcl $(TOP_RTL) top-always
	$(call top_stamp,$(TOP_PERIOD_PS) $(TOP_RTL))

$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth.sha
	$(call top_run,$(TOP_YOSYS) -c flow/top/synth.tcl,1_synth)
	@grep -E '^ +[0-9]+ .*(cells|DFF.*|pcl_lane)$$' $(TOP_BUILD)/reports/synth_stat.txt | awk '!seen[$$0]++'

top-synth: $(TOP_BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------

$(TOP_STAMPS)/lane_views.sha: flow/top/lane_abstract.tcl flow/top/lane_model.tcl flow/common/kit.tcl \
                              $(TOP_LANE_ODB) $(TOP_LANE_SDC) top-always
	$(call top_stamp,$(TOP_LANE_LEF) $(TOP_LANE_LIB) $(TOP_LANE_LIB_TT) $(TOP_LANE_LIB_FF))

# Abstract and timing views come from separate sessions, one corner each.
# The top's flow times at SS, and sign-off reads all three.
TOP_LANE_MODEL = env LANE_ODB=$(TOP_LANE_ODB) LANE_SDC=$(TOP_LANE_SDC) LANE_CORNER=$(1) LANE_LIB=$(2) \
                 $(TOP_OPENROAD) flow/top/lane_model.tcl

$(TOP_LANE_LEF) $(TOP_LANE_LIB) $(TOP_LANE_LIB_TT) $(TOP_LANE_LIB_FF) &: $(TOP_STAMPS)/lane_views.sha
	$(call top_run,env LANE_ODB=$(TOP_LANE_ODB) $(TOP_OPENROAD) flow/top/lane_abstract.tcl,lane_abstract)
	$(call top_run,$(call TOP_LANE_MODEL,SS,$(TOP_LANE_LIB)),lane_model_ss)
	$(call top_run,$(call TOP_LANE_MODEL,TT,$(TOP_LANE_LIB_TT)),lane_model_tt)
	$(call top_run,$(call TOP_LANE_MODEL,FF,$(TOP_LANE_LIB_FF)),lane_model_ff)

top-lane-views: $(TOP_LANE_LEF) $(TOP_LANE_LIB) $(TOP_LANE_LIB_TT) $(TOP_LANE_LIB_FF)

# ----------------------------------------------------------------------------
# Floorplan, pins, taps, supply and scan swap
# ----------------------------------------------------------------------------

TOP_COMMON := flow/top/setup.tcl flow/common/kit.tcl

$(TOP_STAMPS)/2_1_floorplan.sha: flow/top/floorplan.tcl $(TOP_COMMON) $(TOP_BUILD)/1_synth.v $(TOP_LANE_LEF) $(TOP_LANE_LIB) top-always
	$(call top_stamp)
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_STAMPS)/2_1_floorplan.sha
	$(call top_run,$(TOP_OPENROAD) flow/top/floorplan.tcl,2_1_floorplan)

$(TOP_STAMPS)/2_2_pins.sha: flow/top/pins.tcl flow/top/pin_plan.tcl $(TOP_COMMON) $(TOP_BUILD)/2_1_floorplan.odb top-always
	$(call top_stamp)
$(TOP_BUILD)/2_2_pins.odb: $(TOP_STAMPS)/2_2_pins.sha
	$(call top_run,$(TOP_OPENROAD) flow/top/pins.tcl,2_2_pins)

$(TOP_STAMPS)/2_3_tapcell.sha: flow/top/tapcell.tcl $(TOP_COMMON) $(TOP_BUILD)/2_2_pins.odb top-always
	$(call top_stamp)
$(TOP_BUILD)/2_3_tapcell.odb: $(TOP_STAMPS)/2_3_tapcell.sha
	$(call top_run,$(TOP_OPENROAD) flow/top/tapcell.tcl,2_3_tapcell)

$(TOP_STAMPS)/2_4_pdn.sha: flow/top/pdn.tcl $(TOP_COMMON) $(TOP_BUILD)/2_3_tapcell.odb top-always
	$(call top_stamp)
$(TOP_BUILD)/2_4_pdn.odb: $(TOP_STAMPS)/2_4_pdn.sha
	$(call top_run,$(TOP_OPENROAD) flow/top/pdn.tcl,2_4_pdn)

$(TOP_STAMPS)/2_5_scan.sha: flow/top/scan_swap.tcl flow/common/scan_swap.tcl $(TOP_COMMON) $(TOP_BUILD)/2_4_pdn.odb top-always
	$(call top_stamp)
$(TOP_BUILD)/2_5_scan.odb: $(TOP_STAMPS)/2_5_scan.sha
	$(call top_run,$(TOP_OPENROAD) flow/top/scan_swap.tcl,2_5_scan)

top-floorplan: $(TOP_BUILD)/2_5_scan.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

TOP_PLACE_COMMON := $(TOP_COMMON) flow/top/parasitics.tcl flow/common/report.tcl $(TOP_SDC)

$(TOP_STAMPS)/3_1_global_place.sha: flow/top/global_place.tcl flow/top/pin_plan.tcl $(TOP_PLACE_COMMON) $(TOP_BUILD)/2_5_scan.odb top-always
	$(call top_stamp)
$(TOP_BUILD)/3_1_global_place.odb: $(TOP_STAMPS)/3_1_global_place.sha
	$(call top_run,$(TOP_OPENROAD) flow/top/global_place.tcl,3_1_global_place)

$(TOP_STAMPS)/3_2_resize.sha: flow/top/resize.tcl $(TOP_PLACE_COMMON) $(TOP_BUILD)/3_1_global_place.odb top-always
	$(call top_stamp)
$(TOP_BUILD)/3_2_resize.odb: $(TOP_STAMPS)/3_2_resize.sha
	$(call top_run,$(TOP_OPENROAD) flow/top/resize.tcl,3_2_resize)

$(TOP_STAMPS)/3_3_place.sha: flow/top/detail_place.tcl $(TOP_PLACE_COMMON) $(TOP_BUILD)/3_2_resize.odb top-always
	$(call top_stamp)
$(TOP_BUILD)/3_3_place.odb: $(TOP_STAMPS)/3_3_place.sha
	$(call top_run,$(TOP_OPENROAD) flow/top/detail_place.tcl,3_3_place)
	@grep -E 'worst|tns' $(TOP_BUILD)/reports/3_3_timing.txt

top-place: $(TOP_BUILD)/3_3_place.odb

# ----------------------------------------------------------------------------
# Checks and hand-off
# ----------------------------------------------------------------------------

# Always run, since the verdict is the point. TOP_CHECK_ODB may name
# another database, for example one broken on purpose.
TOP_CHECK_ODB ?= $(TOP_BUILD)/3_3_place.odb

top-check: $(TOP_CHECK_ODB)
	@mkdir -p $(TOP_LOGS)
	@$(TOP_ENV) TOP_ODB=$(TOP_CHECK_ODB) $(TOP_OPENROAD) flow/top/check.tcl > $(TOP_LOGS)/top_check.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|check|Error)' $(TOP_LOGS)/top_check.log; exit $$status

top-image: $(TOP_BUILD)/3_3_place.odb
	$(call top_run,env TOP_ODB=$(TOP_BUILD)/3_3_place.odb TOP_IMAGE=runs/pcl_placed.png QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) flow/top/image.tcl,top_image)

top-early: $(TOP_BUILD)/1_synth.v
	@test -f signoff/pcl.toml || { echo "signoff/pcl.toml is missing"; exit 1; }
	signoff run signoff/pcl.toml --early $(TOP_BUILD)/1_synth.v --out build/signoff_early/pcl
