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

# The lane flow writes the routed lane's views into its own folder. Views of
# the placed lane are written here, into a folder of the top's, so that
# neither flow overwrites the other's.
TOP_LANE_PLACED  := $(TOP_BUILD)/lane_placed
TOP_ROUTED_VIEWS := $(wildcard $(TOP_LANE_BUILD)/stamps/views.done)
ifeq ($(TOP_ROUTED_VIEWS),)
TOP_LANE_VIEWS  ?= $(TOP_LANE_PLACED)
else
TOP_LANE_VIEWS  ?= $(TOP_LANE_BUILD)
endif
TOP_LANE_LEF    ?= $(TOP_LANE_VIEWS)/pcl_lane.lef
TOP_LANE_LIB    ?= $(TOP_LANE_VIEWS)/pcl_lane_ss.lib
TOP_LANE_LIB_TT ?= $(TOP_LANE_VIEWS)/pcl_lane_tt.lib
TOP_LANE_LIB_FF ?= $(TOP_LANE_VIEWS)/pcl_lane_ff.lib

TOP_OPENROAD    ?= openroad -no_init -no_splash -exit
TOP_YOSYS       ?= yosys -q
TOP_STAMPS      := $(TOP_BUILD)/stamps
TOP_LOGS        := $(TOP_BUILD)/logs

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) \
          LANE_LEF=$(TOP_LANE_LEF) LANE_LIB=$(TOP_LANE_LIB) \
          CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) TOP_RTL="$(TOP_RTL)"

.PHONY: top-synth top-lane-views top-floorplan top-place top-check top-image top-early top-always \
        top-cts top-global-route top-eco top-route top-gds top-clock-report top-timing flat-timing top-signoff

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
# Views of the placed lane
# ----------------------------------------------------------------------------

# The lane's database is hashed in the recipe rather than named as a
# prerequisite, so that make never starts the lane's own stages from here.
TOP_PLACED_LEF    := $(TOP_LANE_PLACED)/pcl_lane.lef
TOP_PLACED_LIBS   := $(foreach corner,ss tt ff,$(TOP_LANE_PLACED)/pcl_lane_$(corner).lib)

$(TOP_STAMPS)/lane_views.sha: flow/top/lane_abstract.tcl flow/top/lane_model.tcl flow/common/liberty_buses.tcl flow/common/kit.tcl \
                              $(TOP_LANE_SDC) top-always
	$(call top_stamp,$(TOP_PLACED_LEF) $(TOP_PLACED_LIBS) $(shell sha256sum $(TOP_LANE_ODB)))

# Abstract and timing views come from separate sessions, one corner each.
# The top's flow times at SS, and sign-off reads all three.
TOP_LANE_MODEL = env LANE_ODB=$(TOP_LANE_ODB) LANE_SDC=$(TOP_LANE_SDC) LANE_CORNER=$(1) \
                 LANE_LIB=$(TOP_LANE_PLACED)/pcl_lane_$(2).lib $(TOP_OPENROAD) flow/top/lane_model.tcl

$(TOP_PLACED_LEF) $(TOP_PLACED_LIBS) &: $(TOP_STAMPS)/lane_views.sha
	@mkdir -p $(TOP_LANE_PLACED)
	$(call top_run,env LANE_ODB=$(TOP_LANE_ODB) LANE_LEF=$(TOP_PLACED_LEF) $(TOP_OPENROAD) flow/top/lane_abstract.tcl,lane_abstract)
	$(call top_run,$(call TOP_LANE_MODEL,SS,ss),lane_model_ss)
	$(call top_run,$(call TOP_LANE_MODEL,TT,tt),lane_model_tt)
	$(call top_run,$(call TOP_LANE_MODEL,FF,ff),lane_model_ff)

top-lane-views: $(TOP_PLACED_LEF) $(TOP_PLACED_LIBS)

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

$(TOP_STAMPS)/2_4_pdn.sha: flow/top/pdn.tcl flow/top/grid_slivers.tcl $(TOP_COMMON) $(TOP_BUILD)/2_3_tapcell.odb top-always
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


# ----------------------------------------------------------------------------
# Lane views with the lane's clock tree
# ----------------------------------------------------------------------------

# Arcs of a view with the lane's tree carry its insertion, which the top's
# spine delay lines are matched to. The routed views are used once they
# exist, else views written here from the lane after its tree.
TOP_LANE_TREE_ODB    ?= $(TOP_LANE_BUILD)/4_3_cts_repair.odb
TOP_LANE_TREE        := $(TOP_BUILD)/lane_tree
ifeq ($(TOP_ROUTED_VIEWS),)
TOP_LANE_CLOCK_REPORT ?= $(TOP_LANE_BUILD)/reports/cts_clock_corners.txt
else
TOP_LANE_CLOCK_REPORT ?= $(TOP_LANE_BUILD)/reports/routed_clock_corners.txt
endif

ifeq ($(TOP_ROUTED_VIEWS),)
TOP_BACK_LIB_SS := $(TOP_LANE_TREE)/pcl_lane_ss.lib
TOP_BACK_LIB_TT := $(TOP_LANE_TREE)/pcl_lane_tt.lib
TOP_BACK_LIB_FF := $(TOP_LANE_TREE)/pcl_lane_ff.lib

$(TOP_STAMPS)/lane_tree.sha: flow/top/lane_model.tcl flow/common/liberty_buses.tcl flow/common/kit.tcl $(TOP_LANE_SDC) top-always
	$(call top_stamp,$(shell sha256sum $(TOP_LANE_TREE_ODB)))

TOP_LANE_TREE_MODEL = env LANE_ODB=$(TOP_LANE_TREE_ODB) LANE_SDC=$(TOP_LANE_SDC) LANE_TREE=1 LANE_CORNER=$(1) \
                      LANE_LIB=$(2) $(TOP_OPENROAD) flow/top/lane_model.tcl

$(TOP_BACK_LIB_SS) $(TOP_BACK_LIB_TT) $(TOP_BACK_LIB_FF) &: $(TOP_STAMPS)/lane_tree.sha
	@mkdir -p $(TOP_LANE_TREE)
	$(call top_run,$(call TOP_LANE_TREE_MODEL,SS,$(TOP_BACK_LIB_SS)),lane_tree_ss)
	$(call top_run,$(call TOP_LANE_TREE_MODEL,TT,$(TOP_BACK_LIB_TT)),lane_tree_tt)
	$(call top_run,$(call TOP_LANE_TREE_MODEL,FF,$(TOP_BACK_LIB_FF)),lane_tree_ff)
else
TOP_BACK_LIB_SS := $(TOP_LANE_LIB)
TOP_BACK_LIB_TT := $(TOP_LANE_LIB_TT)
TOP_BACK_LIB_FF := $(TOP_LANE_LIB_FF)
endif

TOP_BACK_ENV = $(TOP_ENV) LANE_LIB=$(TOP_BACK_LIB_SS) LANE_LIB_SS=$(TOP_BACK_LIB_SS) LANE_LIB_FF=$(TOP_BACK_LIB_FF) \
               LANE_CLOCK_REPORT=$(TOP_LANE_CLOCK_REPORT)

# The ECO, the layout and the timing checks read the final lane's views.
# A top may be placed and routed on an earlier lane run's views, provided
# that its abstract is the final lane's, which the ECO checks.
TOP_FINAL_LANE_BUILD ?= $(TOP_LANE_BUILD)
ifeq ($(TOP_FINAL_LANE_BUILD),$(TOP_LANE_BUILD))
TOP_FINAL_LIB_SS := $(TOP_BACK_LIB_SS)
TOP_FINAL_LIB_TT := $(TOP_BACK_LIB_TT)
TOP_FINAL_LIB_FF := $(TOP_BACK_LIB_FF)
TOP_FINAL_LEF    := $(TOP_LANE_LEF)
TOP_FINAL_CLOCK_REPORT := $(TOP_LANE_CLOCK_REPORT)
else
TOP_FINAL_LIB_SS := $(TOP_FINAL_LANE_BUILD)/pcl_lane_ss.lib
TOP_FINAL_LIB_TT := $(TOP_FINAL_LANE_BUILD)/pcl_lane_tt.lib
TOP_FINAL_LIB_FF := $(TOP_FINAL_LANE_BUILD)/pcl_lane_ff.lib
TOP_FINAL_LEF    := $(TOP_FINAL_LANE_BUILD)/pcl_lane.lef
TOP_FINAL_CLOCK_REPORT := $(TOP_FINAL_LANE_BUILD)/reports/routed_clock_corners.txt
endif
TOP_FINAL_ENV = env LANE_LIB=$(TOP_FINAL_LIB_SS) LANE_LIB_SS=$(TOP_FINAL_LIB_SS) LANE_LIB_FF=$(TOP_FINAL_LIB_FF) \
                LANE_CLOCK_REPORT=$(TOP_FINAL_CLOCK_REPORT)

# Back-end stage run with its log, the tail shown on failure
define top_back_run
	@mkdir -p $(TOP_LOGS) $(TOP_BUILD)/reports
	@echo "$(1) -> $(TOP_LOGS)/$(2).log"
	@start=$$(date +%s); \
	$(TOP_BACK_ENV) $(1) > $(TOP_LOGS)/$(2).log 2>&1 || { tail -30 $(TOP_LOGS)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(TOP_LOGS)/wall_times.txt
endef

# ----------------------------------------------------------------------------
# Scan stitching, H-tree and repair
# ----------------------------------------------------------------------------

TOP_BACK_COMMON := flow/top/setup.tcl flow/top/corners.tcl flow/top/parasitics.tcl flow/top/clock.tcl \
                   flow/common/kit.tcl flow/common/report.tcl $(TOP_SDC) $(TOP_BACK_LIB_SS) $(TOP_BACK_LIB_FF)

$(TOP_STAMPS)/4_1_scan_stitch.sha: flow/top/scan_stitch.tcl rtl/pcl_pkg.sv $(TOP_BACK_COMMON) $(TOP_BUILD)/3_3_place.odb top-always
	$(call top_stamp)
$(TOP_BUILD)/4_1_scan_stitch.odb: $(TOP_STAMPS)/4_1_scan_stitch.sha
	$(call top_back_run,$(TOP_OPENROAD) flow/top/scan_stitch.tcl,4_1_scan_stitch)

$(TOP_STAMPS)/4_2_htree.sha: flow/top/htree.tcl $(TOP_LANE_CLOCK_REPORT) $(TOP_BACK_COMMON) $(TOP_BUILD)/4_1_scan_stitch.odb top-always
	$(call top_stamp)
$(TOP_BUILD)/4_2_htree.odb: $(TOP_STAMPS)/4_2_htree.sha
	$(call top_back_run,$(TOP_OPENROAD) flow/top/htree.tcl,4_2_htree)

$(TOP_STAMPS)/4_3_cts_repair.sha: flow/top/cts_repair.tcl $(TOP_BACK_COMMON) $(TOP_BUILD)/4_2_htree.odb top-always
	$(call top_stamp)
$(TOP_BUILD)/4_3_cts_repair.odb: $(TOP_STAMPS)/4_3_cts_repair.sha
	$(call top_back_run,$(TOP_OPENROAD) flow/top/cts_repair.tcl,4_3_cts_repair)
	@grep -A2 'slack after repair' $(TOP_LOGS)/4_3_cts_repair.log

top-cts: $(TOP_BUILD)/4_3_cts_repair.odb

# ----------------------------------------------------------------------------
# Clock measurement
# ----------------------------------------------------------------------------

# Always run, one session a corner, on the routed top once it exists.
# It builds nothing, and each script fails on a miss.
TOP_TAP_TABLE      ?= runs/tap_arrivals.rst
TOP_CLOCK_ODB      ?= $(firstword $(wildcard $(TOP_BUILD)/6_final.odb) $(TOP_BUILD)/4_3_cts_repair.odb)
TOP_CLOCK_LANE_ODB ?= $(TOP_FINAL_LANE_BUILD)/6_final.odb

top-clock-report:
	@mkdir -p $(TOP_LOGS)
	@status=0; \
	for corner in ss ff; do \
	  $(TOP_BACK_ENV) $(TOP_FINAL_ENV) TOP_ODB=$(TOP_CLOCK_ODB) CLOCK_LANE_ODB=$(TOP_CLOCK_LANE_ODB) CLOCK_CORNER=$$corner \
	    $(TOP_OPENROAD) tests/clock/clock_report.tcl \
	    > $(TOP_LOGS)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|MISS|clock)' $(TOP_LOGS)/clock_report_$$corner.log; \
	done; \
	for corner in ss tt ff; do \
	  lib=$(TOP_FINAL_LIB_SS); \
	  [ $$corner = tt ] && lib=$(TOP_FINAL_LIB_TT); \
	  [ $$corner = ff ] && lib=$(TOP_FINAL_LIB_FF); \
	  $(TOP_BACK_ENV) TOP_ODB=$(TOP_CLOCK_ODB) CLOCK_CORNER=$$corner LANE_LIB=$$lib $(TOP_OPENROAD) tests/clock/tap_arrivals.tcl \
	    > $(TOP_LOGS)/tap_arrivals_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(TOP_LOGS)/tap_arrivals_$$corner.log; \
	done; \
	$(TOP_BACK_ENV) python3 tests/clock/tap_table.py $(foreach corner,ss tt ff,$(TOP_BUILD)/reports/tap_arrivals_$(corner).txt) \
	  $(TOP_FINAL_CLOCK_REPORT) $(TOP_TAP_TABLE) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Routing, fill and GDS
# ----------------------------------------------------------------------------

TOP_CONGESTION_IMAGE ?= runs/pcl_congestion.png
TOP_ROUTED_IMAGE     ?= runs/pcl_routed.png

$(TOP_STAMPS)/5_1_global_route.sha: flow/top/global_route.tcl $(TOP_BACK_COMMON) $(TOP_BUILD)/4_3_cts_repair.odb top-always
	$(call top_stamp)
$(TOP_BUILD)/5_1_global_route.odb: $(TOP_STAMPS)/5_1_global_route.sha
	$(call top_back_run,env TOP_CONGESTION_IMAGE=$(TOP_CONGESTION_IMAGE) QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) flow/top/global_route.tcl,5_1_global_route)

$(TOP_STAMPS)/5_2_detail_route.sha: flow/top/detail_route.tcl $(TOP_BACK_COMMON) $(TOP_BUILD)/5_1_global_route.odb top-always
	$(call top_stamp)
$(TOP_BUILD)/5_2_detail_route.odb: $(TOP_STAMPS)/5_2_detail_route.sha
	$(call top_back_run,$(TOP_OPENROAD) flow/top/detail_route.tcl,5_2_detail_route)

$(TOP_STAMPS)/5_3_fill.sha: flow/top/fill.tcl $(TOP_BACK_COMMON) $(TOP_BUILD)/5_2_detail_route.odb top-always
	$(call top_stamp)
$(TOP_BUILD)/5_3_fill.odb: $(TOP_STAMPS)/5_3_fill.sha
	$(call top_back_run,$(TOP_OPENROAD) flow/top/fill.tcl,5_3_fill)

# The ECO repairs setup and hold on the extracted layout in rounds, each
# written as a patch of the last round's layout, which is routed, filled
# and extracted again before the next round times it. Two rounds left
# three bus inputs up to 5.9 ps short of hold at FF after the second
# round's route (top-r15, flat timing). A run stopped within the stage
# takes up again after its last finished step when the stamp is the same
# (flow/top/eco_rounds.sh).
TOP_ECO_ROUNDS ?= 3

$(TOP_STAMPS)/6_final.sha: flow/top/eco_rounds.sh flow/top/eco.tcl flow/top/eco_route.tcl flow/top/eco_finish.tcl flow/top/grid_slivers.tcl \
                           flow/top/check_opens.tcl flow/top/open_nets.tcl flow/top/balance_columns.tcl flow/top/balance.tcl \
                           $(TOP_FINAL_LANE_BUILD)/pcl_lane_final.v $(TOP_FINAL_LANE_BUILD)/6_final.spef \
                           flow/top/setup.tcl flow/top/corners.tcl flow/top/parasitics.tcl flow/top/clock.tcl \
                           flow/common/kit.tcl flow/common/report.tcl $(TOP_SDC) \
                           $(TOP_FINAL_LIB_SS) $(TOP_FINAL_LIB_FF) $(TOP_FINAL_LEF) $(TOP_BUILD)/5_3_fill.odb top-always
	$(call top_stamp,$(TOP_ECO_ROUNDS))
$(TOP_BUILD)/6_final.odb: $(TOP_STAMPS)/6_final.sha
	@cmp -s <(sed '/^ *OBS/,/^ *END/d' $(TOP_LANE_LEF)) <(sed '/^ *OBS/,/^ *END/d' $(TOP_FINAL_LEF)) || \
	  { echo "the final lane's pins in $(TOP_FINAL_LEF) differ from $(TOP_LANE_LEF), which the top was placed with"; exit 1; }
	@cmp -s $(TOP_LANE_LEF) $(TOP_FINAL_LEF) || \
	  echo "note: the final lane's obstructions differ from those the top was routed against; the decks judge the merged layout"
	$(call top_back_run,$(TOP_FINAL_ENV) TOP_ECO_ROUNDS=$(TOP_ECO_ROUNDS) TOP_BALANCE_LANE=$(TOP_FINAL_LANE_BUILD) \
	  TOP_ECO_STAMP=$(TOP_STAMPS)/6_final.sha flow/top/eco_rounds.sh,6_final)
	@grep -E '^(taken up|balance|round|finishing|final|open net|no open net|5_)' $(TOP_LOGS)/6_final.log

top-eco: $(TOP_BUILD)/6_final.odb

$(TOP_ROUTED_IMAGE): $(TOP_BUILD)/6_final.odb flow/top/routed_image.tcl
	$(call top_back_run,env TOP_ODB=$< TOP_IMAGE=$@ QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) flow/top/routed_image.tcl,routed_image)

top-global-route: $(TOP_BUILD)/5_1_global_route.odb
top-route: $(TOP_BUILD)/6_final.odb $(TOP_ROUTED_IMAGE)

TOP_KIT       := $(FLOW_HOME)/platforms/asap7
TOP_GDS       := $(TOP_BUILD)/6_final.gds
TOP_LANE_GDS  := $(TOP_FINAL_LANE_BUILD)/pcl_lane.gds
TOP_GDS_LEFS  := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(TOP_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(abspath $(TOP_FINAL_LEF))
TOP_CELL_GDS  := $(TOP_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

# The lane's layout is merged once the lane flow has streamed it. Until
# then the lane stays a black box, which the stream reports.
TOP_GDS_LANE  := $(wildcard $(TOP_LANE_GDS))
TOP_GDS_EMPTY := $(if $(TOP_GDS_LANE),fake.*,fake.*|pcl_lane)

$(TOP_STAMPS)/gds.sha: flow/common/stream_gds.py $(TOP_BUILD)/6_final.odb top-always
	$(call top_stamp,$(TOP_GDS_EMPTY) $(TOP_GDS_LEFS) $(if $(TOP_GDS_LANE),$(shell sha256sum $(TOP_GDS_LANE))))
$(TOP_GDS): $(TOP_STAMPS)/gds.sha
	$(call top_back_run,klayout -b -r flow/common/stream_gds.py \
	  -rd tech_file=$(TOP_KIT)/KLayout/asap7.lyt -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd design_name=pcl -rd out_file=$(TOP_BUILD)/6_final.partial.gds \
	  -rd lef_files="$(TOP_GDS_LEFS)" -rd gds_files="$(TOP_CELL_GDS) $(abspath $(TOP_GDS_LANE))" \
	  -rd allow_empty='$(TOP_GDS_EMPTY)',gds)
	@mv $(TOP_BUILD)/6_final.partial.gds $@

top-gds: $(TOP_GDS)

# ----------------------------------------------------------------------------
# Flat timing and sign-off
# ----------------------------------------------------------------------------

# Always run, one session a mode and corner, on the routed top with the
# lane views. It builds nothing and fails on a missing database or SPEF.
top-timing:
	@mkdir -p $(TOP_LOGS)
	@status=0; \
	for run in func:ss func:tt func:ff shift:ss shift:tt shift:ff; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  env TOP_MODE=$$mode TOP_CORNER=$$corner TOP_BUILD=$(TOP_BUILD) LANE_LIB_SS=$(TOP_FINAL_LIB_SS) \
	    LANE_LIB_TT=$(TOP_FINAL_LIB_TT) LANE_LIB_FF=$(TOP_FINAL_LIB_FF) \
	    $(TOP_OPENROAD) tests/flat/top_sta.tcl > $(TOP_LOGS)/top_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|top)' $(TOP_LOGS)/top_$${mode}_$$corner.log; \
	done; \
	exit $$status

# Always run, one sta session a mode and corner. It builds nothing and
# fails on any missing netlist or SPEF.
flat-timing:
	@mkdir -p $(TOP_LOGS)
	@status=0; \
	for run in func:ss func:ff shift:ss shift:ff; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP=$(TOP_BUILD) FLAT_LANE=$(TOP_FINAL_LANE_BUILD) \
	    sta -no_init -no_splash -exit tests/flat/flat_sta.tcl > $(TOP_LOGS)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|flat)' $(TOP_LOGS)/flat_$${mode}_$$corner.log; \
	done; \
	exit $$status

# Sign-off reads the views that the layout was made with. Once the routed
# lane's views exist, both folders are the lane's own.
TOP_SIGNOFF_VIEWS = -D top=$(TOP_BUILD) \
                    -D lane_abstract=$(patsubst %/,%,$(dir $(TOP_FINAL_LEF))) \
                    -D lane_views=$(patsubst %/,%,$(dir $(TOP_FINAL_LIB_SS)))

top-signoff: $(TOP_BUILD)/6_final.odb $(TOP_GDS)
	signoff run signoff/pcl.toml -j 12 $(TOP_SIGNOFF_VIEWS) --out build/signoff/pcl

# The early run reads the lane views with the lane's clock tree, as the
# full run does.
top-early: $(TOP_BUILD)/1_synth.v $(TOP_LANE_LEF) $(TOP_BACK_LIB_SS) $(TOP_BACK_LIB_TT) $(TOP_BACK_LIB_FF)
	@test -f signoff/pcl.toml || { echo "signoff/pcl.toml is missing"; exit 1; }
	signoff run signoff/pcl.toml -j 4 --early $(TOP_BUILD)/1_synth.v $(TOP_SIGNOFF_VIEWS) --out build/signoff_early/pcl
