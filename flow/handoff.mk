# ============================================================================
# handoff.mk : hand-off views, release set and full sign-off run
# ============================================================================

.PHONY: handoff handoff-signoff-lane handoff-signoff-top signoff

# ----------------------------------------------------------------------------
# Hand-off inputs
# ----------------------------------------------------------------------------

HANDOFF_BUILD        ?= build/handoff
HANDOFF_DIR          ?= build/release
HANDOFF_MANIFEST     ?= handoff/MANIFEST
HANDOFF_SIGNOFF_LANE ?= build/signoff/pcl_lane
HANDOFF_SIGNOFF_TOP  ?= build/signoff/pcl
HANDOFF_TAP_TABLE    ?= runs/tap_arrivals.rst
HANDOFF_LIMIT_MB     ?= 150
HANDOFF_LANE_RUN     ?=
HANDOFF_TOP_RUN      ?=
HANDOFF_COMMIT        = $(shell git rev-parse HEAD)
HANDOFF_LANE_COMMIT  ?= $(HANDOFF_COMMIT)
HANDOFF_TOP_COMMIT   ?= $(HANDOFF_COMMIT)

# The release takes the final lane of the top, which may differ from the
# lane run that the top was placed on
HANDOFF_LANE     = $(if $(TOP_FINAL_LANE_BUILD),$(TOP_FINAL_LANE_BUILD),$(TOP_LANE_BUILD))
HANDOFF_KLAYOUT ?= $(PYTHON_EXE)
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 4
HANDOFF_TECH     := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_LOGS      = $(HANDOFF_BUILD)/logs
HANDOFF_LIST      = $(HANDOFF_BUILD)/views.tsv
HANDOFF_CHAINS    = $(shell sed -n 's/.*LANE_SCAN_CHAINS *= *\([0-9]*\).*/\1/p' rtl/pcl_pkg.sv)

HANDOFF_SDC := constraints/pcl_lane.sdc constraints/pcl_lane_shift.sdc constraints/pcl_lane_common.sdc \
               constraints/pcl.sdc constraints/pcl_shift.sdc

HANDOFF_INPUTS = $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds \
                 $(HANDOFF_LANE)/6_final.odb $(HANDOFF_LANE)/pcl_lane.gds $(HANDOFF_LANE)/pcl_lane.lef \
                 $(foreach corner,ss tt ff,$(HANDOFF_LANE)/pcl_lane_$(corner).lib) \
                 $(foreach corner,SS TT FF,$(HANDOFF_SIGNOFF_LANE)/parasitics/$(corner).spef) \
                 $(foreach corner,SS TT FF,$(HANDOFF_SIGNOFF_TOP)/parasitics/$(corner).spef) \
                 $(HANDOFF_SDC)

# Step run with its log, the tail shown on failure and the verdict after
define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	@echo "$(2) -> $(HANDOFF_LOGS)/$(2).log"
	@$(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(2).log; exit 1; }
	@grep -E '^(PASS|FAIL|sign-off)' $(HANDOFF_LOGS)/$(2).log || true
endef

# ----------------------------------------------------------------------------
# Hand-off views and release set
# ----------------------------------------------------------------------------

# Nothing here names a flow file as a prerequisite, so that the hand-off
# never starts a flow stage. Missing inputs fail the first step instead.
handoff:
	@test -n "$(HANDOFF_KLAYOUT)" || { echo "FAIL handoff: PYTHON_EXE, KLayout's Python, is not set"; exit 1; }
	$(call handoff_run,python3 flow/handoff/check_inputs.py --lane-run "$(HANDOFF_LANE_RUN)" \
	  --top-run "$(HANDOFF_TOP_RUN)" --tap-table $(HANDOFF_TAP_TABLE) $(HANDOFF_INPUTS),inputs)

# Parasitics from sign-off runs on the released databases
	$(call handoff_run,python3 flow/handoff/signoff_source.py $(HANDOFF_SIGNOFF_LANE) $(HANDOFF_LANE)/6_final.odb,signoff_pcl_lane)
	$(call handoff_run,python3 flow/handoff/signoff_source.py $(HANDOFF_SIGNOFF_TOP) $(TOP_BUILD)/6_final.odb,signoff_pcl)

# Layouts
	$(call handoff_run,$(HANDOFF_KLAYOUT) flow/handoff/check_gds.py $(HANDOFF_LANE)/pcl_lane.gds \
	  --top pcl_lane --tech $(HANDOFF_TECH),gds_pcl_lane)
	$(call handoff_run,$(HANDOFF_KLAYOUT) flow/handoff/check_gds.py $(TOP_BUILD)/6_final.gds \
	  --top pcl --block pcl_lane --count 8 --block-gds $(HANDOFF_LANE)/pcl_lane.gds --tech $(HANDOFF_TECH),gds_pcl)

# Netlists
	$(call handoff_run,env HANDOFF_ODB=$(TOP_BUILD)/6_final.odb HANDOFF_NETLIST=$(HANDOFF_BUILD)/pcl.v \
	  $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl,netlist_pcl)
	$(call handoff_run,env HANDOFF_ODB=$(HANDOFF_LANE)/6_final.odb HANDOFF_NETLIST=$(HANDOFF_BUILD)/pcl_lane.v \
	  $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl,netlist_pcl_lane)

# Scan chains, traced on the routed databases, the lane's first
	$(call handoff_run,env HANDOFF_ODB=$(HANDOFF_LANE)/6_final.odb HANDOFF_NETS=$(HANDOFF_BUILD)/pcl_lane.nets \
	  $(HANDOFF_OPENROAD) flow/handoff/scan_nets.tcl,scan_nets_pcl_lane)
	$(call handoff_run,python3 flow/handoff/scan_chains.py $(HANDOFF_BUILD)/pcl_lane.nets \
	  $(HANDOFF_BUILD)/pcl_lane_scan.txt --source $(HANDOFF_LANE)/6_final.odb,scan_pcl_lane)
	$(call handoff_run,env HANDOFF_ODB=$(TOP_BUILD)/6_final.odb HANDOFF_NETS=$(HANDOFF_BUILD)/pcl.nets \
	  $(HANDOFF_OPENROAD) flow/handoff/scan_nets.tcl,scan_nets_pcl)
	$(call handoff_run,python3 flow/handoff/scan_chains.py $(HANDOFF_BUILD)/pcl.nets $(HANDOFF_BUILD)/pcl_scan.txt \
	  --source $(TOP_BUILD)/6_final.odb --block pcl_lane=$(HANDOFF_BUILD)/pcl_lane_scan.txt \
	  --block-chains $(HANDOFF_CHAINS),scan_pcl)

# Release list: name, source, generator, run and commit, the committed
# constraints taken at the hand-off commit. ASAP7 has one set of RC rules,
# so sign-off writes one extraction under each corner's name, and a SPEF is
# released once a level unless the corners differ.
	@{ \
	  row() { printf '%s\t%s\t%s\t%s\t%s\n' "$$@"; }; \
	  lane="$(HANDOFF_LANE_RUN) $(HANDOFF_LANE_COMMIT)"; \
	  top="$(HANDOFF_TOP_RUN) $(HANDOFF_TOP_COMMIT)"; \
	  row pcl.gds $(TOP_BUILD)/6_final.gds flow/common/stream_gds.py $$top; \
	  row pcl_lane.gds $(HANDOFF_LANE)/pcl_lane.gds flow/common/stream_gds.py $$lane; \
	  row pcl.v $(HANDOFF_BUILD)/pcl.v flow/handoff/netlist.tcl $$top; \
	  row pcl_lane.v $(HANDOFF_BUILD)/pcl_lane.v flow/handoff/netlist.tcl $$lane; \
	  row pcl_scan.txt $(HANDOFF_BUILD)/pcl_scan.txt flow/handoff/scan_chains.py $$top; \
	  row pcl_lane_scan.txt $(HANDOFF_BUILD)/pcl_lane_scan.txt flow/handoff/scan_chains.py $$lane; \
	  row pcl_lane.lef $(HANDOFF_LANE)/pcl_lane.lef flow/lane/abstract.tcl $$lane; \
	  for corner in ss tt ff; do \
	    row pcl_lane_$$corner.lib $(HANDOFF_LANE)/pcl_lane_$$corner.lib flow/lane/timing_model.tcl $$lane; \
	  done; \
	  for sdc in $(HANDOFF_SDC); do \
	    case $$sdc in */pcl_lane*) run=$(HANDOFF_LANE_RUN) ;; *) run=$(HANDOFF_TOP_RUN) ;; esac; \
	    row $$(basename $$sdc) $$sdc committed $$run $(HANDOFF_COMMIT); \
	  done; \
	  for level in pcl_lane:$(HANDOFF_SIGNOFF_LANE) pcl:$(HANDOFF_SIGNOFF_TOP); do \
	    name=$${level%%:*}; folder=$${level#*:}/parasitics; \
	    if [ $$name = pcl ]; then run=$$top; else run=$$lane; fi; \
	    if cmp -s $$folder/SS.spef $$folder/TT.spef && cmp -s $$folder/SS.spef $$folder/FF.spef; then \
	      row $$name.spef $$folder/SS.spef "signoff parasitics, SS TT FF" $$run; \
	    else \
	      for corner in SS TT FF; do \
	        row $${name}_$${corner,,}.spef $$folder/$$corner.spef "signoff parasitics, $$corner" $$run; \
	      done; \
	    fi; \
	  done; \
	  row tap_arrivals.rst $(HANDOFF_TAP_TABLE) tests/clock/tap_table.py $$top; \
	} > $(HANDOFF_LIST)

# Compressed set with its manifest, under the size limit. The set stays in
# the build folder, and only its manifest is copied into the repository.
	@{ \
	  echo "canorous-pcl release set, written by make handoff into $(HANDOFF_DIR)"; \
	  echo "hand-off commit $(HANDOFF_COMMIT), worktree $$(git status --porcelain --untracked-files=no | grep -q . && echo modified || echo clean)"; \
	  echo "lane run $(HANDOFF_LANE_RUN) from $(HANDOFF_LANE), top run $(HANDOFF_TOP_RUN) from $(TOP_BUILD)"; \
	  grep -h '^sign-off' $(HANDOFF_LOGS)/signoff_pcl_lane.log $(HANDOFF_LOGS)/signoff_pcl.log; \
	} > $(HANDOFF_BUILD)/manifest_header.txt
	$(call handoff_run,python3 flow/handoff/release.py $(HANDOFF_LIST) $(HANDOFF_DIR) --limit-mb $(HANDOFF_LIMIT_MB) \
	  --header-file $(HANDOFF_BUILD)/manifest_header.txt --manifest-copy $(HANDOFF_MANIFEST),release)

# ----------------------------------------------------------------------------
# Sign-off runs for the release
# ----------------------------------------------------------------------------

# The lane's configuration names its build folder, the top's takes its
# folders as variables
SIGNOFF_LANE_TOML ?= signoff/pcl_lane.toml
SIGNOFF_TOP_TOML  ?= signoff/pcl.toml

# A release run compares its main figures with runs/signoff.csv, and only
# a run of its own may write that file. Each level is therefore signed off
# twice: every check but the deck check with --record, then every check
# with the release bars.
SIGNOFF_RECORD_CHECKS := lock design bench coverage mutants gatesim size equiv rtl structure crossings frozen \
                         placement macros grid routing antenna power ir lvs corners parasitics slack clocks \
                         electrical sdc constrained exceptions rebuilt levels goals faults record
signoff_comma := ,
signoff_empty :=
signoff_space := $(signoff_empty) $(signoff_empty)
SIGNOFF_RECORD_ONLY := $(subst $(signoff_space),$(signoff_comma),$(strip $(SIGNOFF_RECORD_CHECKS)))
SIGNOFF_TOP_VARS = -D top=$(TOP_BUILD) -D lane_abstract=$(HANDOFF_LANE) -D lane_views=$(HANDOFF_LANE)

handoff-signoff-lane:
	signoff run $(SIGNOFF_LANE_TOML) -j 4 --record --only $(SIGNOFF_RECORD_ONLY) --out $(HANDOFF_SIGNOFF_LANE)_record
	signoff run $(SIGNOFF_LANE_TOML) -j 4 --release --out $(HANDOFF_SIGNOFF_LANE)

# The top's deck check draws 493 windows: at 4 jobs it took about 2.5 h,
# at 12 about 35 min. The clock report and flat timing run beside it.
handoff-signoff-top:
	signoff run $(SIGNOFF_TOP_TOML) -j 12 --record --only $(SIGNOFF_RECORD_ONLY) $(SIGNOFF_TOP_VARS) \
	  --out $(HANDOFF_SIGNOFF_TOP)_record
	signoff run $(SIGNOFF_TOP_TOML) -j 12 --release $(SIGNOFF_TOP_VARS) --out $(HANDOFF_SIGNOFF_TOP)

# ----------------------------------------------------------------------------
# Scan shift and four-state checks on the routed netlists
# ----------------------------------------------------------------------------

SIGNOFF_CHECK_BUILD ?= build/signoff_checks
SIGNOFF_CHECK_LIMIT ?= 2h

.PHONY: signoff-scan-lane signoff-scan-top signoff-xcheck

# Both benches shift through the scan_en port of the netlist written from
# 6_final.odb, so that a scan enable cut by repair or the ECO fails here.
# Each simulation runs on one thread, each netlist write on four.
signoff-scan-lane:
	env SCAN_BUILD=$(SIGNOFF_CHECK_BUILD)/scan LANE_BUILD=$(HANDOFF_LANE) SCAN_LANE_ODB=$(HANDOFF_LANE)/6_final.odb \
	  timeout $(SIGNOFF_CHECK_LIMIT) bash tests/scan/run.sh lane

signoff-scan-top:
	env SCAN_BUILD=$(SIGNOFF_CHECK_BUILD)/scan LANE_BUILD=$(HANDOFF_LANE) SCAN_LANE_ODB=$(HANDOFF_LANE)/6_final.odb \
	  TOP_BUILD=$(TOP_BUILD) SCAN_TOP_ODB=$(TOP_BUILD)/6_final.odb \
	  timeout $(SIGNOFF_CHECK_LIMIT) bash tests/scan/run.sh top

SIGNOFF_XCHECK = $(SIGNOFF_CHECK_BUILD)/xcheck

signoff-xcheck:
	@mkdir -p $(SIGNOFF_XCHECK)
	@rm -f $(SIGNOFF_XCHECK)/pcl_routed.v $(SIGNOFF_XCHECK)/pcl_lane_routed.v
	env HANDOFF_ODB=$(TOP_BUILD)/6_final.odb HANDOFF_NETLIST=$(SIGNOFF_XCHECK)/pcl_routed.v \
	  $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl
	env HANDOFF_ODB=$(HANDOFF_LANE)/6_final.odb HANDOFF_NETLIST=$(SIGNOFF_XCHECK)/pcl_lane_routed.v \
	  $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl
	env XCHECK_BUILD=$(SIGNOFF_XCHECK)/netlist XCHECK_TOP_NETLIST=$(SIGNOFF_XCHECK)/pcl_routed.v \
	  XCHECK_LANE_NETLIST=$(SIGNOFF_XCHECK)/pcl_lane_routed.v \
	  timeout $(SIGNOFF_CHECK_LIMIT) bash tests/xcheck/run.sh netlist

# ----------------------------------------------------------------------------
# Full run from a clean checkout
# ----------------------------------------------------------------------------

SIGNOFF_TIMES ?= build/signoff_times.txt
SIGNOFF_LOGS  ?= build/signoff_logs
SIGNOFF_STEP   = SIGNOFF_TIMES=$(SIGNOFF_TIMES) SIGNOFF_LOGS=$(SIGNOFF_LOGS) bash flow/handoff/step.sh

# Pictures go to the build folders, so that a sign-off run leaves the
# recorded ones in runs/ as they are
SIGNOFF_FLAGS = --no-print-directory \
                LANE_CONGESTION_IMAGE=$(LANE_BUILD)/congestion.png LANE_ROUTED_IMAGE=$(LANE_BUILD)/routed.png \
                TOP_CONGESTION_IMAGE=$(TOP_BUILD)/congestion.png TOP_ROUTED_IMAGE=$(TOP_BUILD)/routed.png

SIGNOFF_LANE_ODB = $(shell sed -n 's/^odb *= *"\(.*\)"/\1/p' $(SIGNOFF_LANE_TOML))

# Two jobs at most run side by side. A flow step that fails stops the run,
# while a failed check lets the others run and fails the run at the end.
#
# The top is placed once on the placed lane's views while the lane routes,
# and floorplanned and placed again on the routed views. Its database keeps
# the lane abstract read at the floorplan, and the routed lane's
# obstructions cover 2 um more of the lane's outline than the placed lane's.
#
# The guards are read with the makefile, so that a dry run stops on them too
# before it starts the sub-makes.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifeq ($(and $(HANDOFF_LANE_RUN),$(HANDOFF_TOP_RUN)),)
$(error signoff: give the run names, HANDOFF_LANE_RUN=... HANDOFF_TOP_RUN=...)
endif
ifneq ($(SIGNOFF_LANE_ODB) $(TOP_LANE_BUILD) $(HANDOFF_LANE),$(LANE_BUILD)/6_final.odb $(LANE_BUILD) $(LANE_BUILD))
$(error signoff: $(SIGNOFF_LANE_TOML) reads $(SIGNOFF_LANE_ODB), the flow builds $(LANE_BUILD))
endif
endif

signoff:
	@mkdir -p $(dir $(SIGNOFF_TIMES))
	@rm -f $(SIGNOFF_TIMES)

# Lane through placement, top synthesis and the lane's own bench beside it
	@{ $(SIGNOFF_STEP) top_synth $(MAKE) $(SIGNOFF_FLAGS) top-synth; \
	   $(SIGNOFF_STEP) lane_bench bash tests/lane/run.sh; } & \
	$(SIGNOFF_STEP) lane_place $(MAKE) $(SIGNOFF_FLAGS) $(LANE_BUILD)/3_place.odb; \
	lane=$$?; wait $$!; top=$$?; exit $$(( lane || top ))

# Lane back end and views, first top placement beside it
	@$(SIGNOFF_STEP) lane_route $(MAKE) $(SIGNOFF_FLAGS) lane-route lane-views lane-gds & \
	$(SIGNOFF_STEP) top_place_early $(MAKE) $(SIGNOFF_FLAGS) top-place; \
	top=$$?; wait $$!; lane=$$?; exit $$(( lane || top ))

# Top on the routed views, lane sign-off and scan shift beside it
	@{ $(SIGNOFF_STEP) signoff_pcl_lane $(MAKE) $(SIGNOFF_FLAGS) handoff-signoff-lane; \
	   $(SIGNOFF_STEP) scan_pcl_lane $(MAKE) $(SIGNOFF_FLAGS) signoff-scan-lane; } & \
	$(SIGNOFF_STEP) top_route $(MAKE) $(SIGNOFF_FLAGS) top-route top-gds; \
	top=$$?; wait $$!; exit $$top

# Top sign-off, with the clock report, flat timing, scan shift and the
# four-state check beside it
	@$(SIGNOFF_STEP) signoff_pcl $(MAKE) $(SIGNOFF_FLAGS) handoff-signoff-top & \
	TOP_RUN=$(HANDOFF_TOP_RUN) $(SIGNOFF_STEP) top_clock_report $(MAKE) $(SIGNOFF_FLAGS) top-clock-report; \
	$(SIGNOFF_STEP) flat_timing $(MAKE) $(SIGNOFF_FLAGS) flat-timing; \
	$(SIGNOFF_STEP) scan_pcl $(MAKE) $(SIGNOFF_FLAGS) signoff-scan-top; \
	$(SIGNOFF_STEP) xcheck_routed $(MAKE) $(SIGNOFF_FLAGS) signoff-xcheck; \
	wait $$!; true

	@$(SIGNOFF_STEP) handoff $(MAKE) $(SIGNOFF_FLAGS) handoff || true
	@cat $(SIGNOFF_TIMES)
	@! grep -q FAILED $(SIGNOFF_TIMES) || { echo "signoff: a step failed, see $(SIGNOFF_TIMES)"; exit 1; }
