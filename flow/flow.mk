# Implementation flow targets

FLOW := $(BUILD)/flow
DESIGN_JSON ?= designs/$(TOP).json
TRACKER_ENTRIES ?= 32
VT_LIST ?= LVT RVT
CLOCK_PERIOD_PS ?= 1176
SOURCES_FILE ?= signoff/$(TOP).sources.toml
CHECK_STAGE ?= place
GPL_TIMING ?= 1
CLOCK_STAGE ?= cts
PYTHON_EXE ?= python3

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
SDC_FILES := constraints/common.sdc constraints/func.sdc constraints/shift.sdc flow/modes.tcl
# Placement and scan stitching read the func constraints alone.
FUNC_SDC_FILES := constraints/common.sdc constraints/func.sdc
FLOW_SETUP := flow/config.tcl flow/setup.tcl

export TOP FLOW_HOME THREADS DESIGN_JSON TRACKER_ENTRIES VT_LIST CLOCK_PERIOD_PS SOURCES_FILE CHECK_STAGE GPL_TIMING CLOCK_STAGE
export FLOW_DIR := $(FLOW)
export MACROS := fakeram_256x64 fakeram7_64x28

# Line-buffered, so that a long step's log can be followed; offscreen for
# the layout picture
OPENROAD := QT_QPA_PLATFORM=offscreen stdbuf -oL openroad -no_init -threads $(THREADS) -exit

# An OpenROAD step with its own log; on failure the log's errors are shown.
define openroad_step
	@echo "openroad $(2) > $(FLOW)/$(1).log"
	@$(OPENROAD) $(2) > $(FLOW)/$(1).log 2>&1 || { grep -E "ERROR|Error" $(FLOW)/$(1).log | tail -5; exit 1; }
endef

# CONTENT STAMPS
# A stage's stamp holds the hash of its inputs and settings. It is rewritten
# only when that hash changes, so a stage reruns when its inputs' content
# changes, not their dates. The scratch file is named by the shell's PID,
# since both revisions' makes check the base floorplan's stamps at once.
define stamp
	@mkdir -p $(FLOW)/reports
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

$(FLOW)/synth.stamp: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files listed in $(DESIGN_JSON)"; exit 1; }
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl,$(TOP) $(TRACKER_ENTRIES) $(VT_LIST) $(CLOCK_PERIOD_PS))

$(FLOW)/floorplan.stamp: $(FLOW)/synth.v FORCE
	$(call stamp,$< $(FLOW_SETUP) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl,$(VT_LIST))

$(FLOW)/global_place.stamp: $(FLOW)/floorplan.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) $(FUNC_SDC_FILES) flow/global_place.tcl,$(VT_LIST) $(GPL_TIMING))

$(FLOW)/place.stamp: $(FLOW)/global_place.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) $(FUNC_SDC_FILES) flow/place.tcl,$(VT_LIST))

$(FLOW)/scan.stamp: $(FLOW)/place.odb FORCE
	$(call stamp,$< $(FLOW)/scan_map.tsv $(FLOW_SETUP) $(FUNC_SDC_FILES) flow/scan.tcl,)

$(FLOW)/cts.stamp: $(FLOW)/scan.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) $(SDC_FILES) flow/cts.tcl,$(VT_LIST))

$(FLOW)/grt.stamp: $(FLOW)/cts.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) $(SDC_FILES) flow/global_route.tcl,)

$(FLOW)/grt_repair.stamp: $(FLOW)/grt.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) $(SDC_FILES) flow/global_route_repair.tcl,)

$(FLOW)/route.stamp: $(FLOW)/grt_repair.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) flow/route.tcl flow/via_keepout.tcl,)

$(FLOW)/patch.stamp: $(FLOW)/route.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) $(SDC_FILES) flow/patch.tcl scripts/spef_drop_nets.py,)

$(FLOW)/patch_route.stamp: $(FLOW)/patch_placed.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) flow/patch_route.tcl flow/via_keepout.tcl,)

# The patch stage (PATCH=1, run F) buffers long nets and splits clock gates
# by their routed slew, and costs a second detailed route. The tree stage
# now splits wide gate parts and global routing repairs long nets with
# margin, so it is left out by default, as in runs D, E and G.
PATCH ?= 0
export ECO_INPUT := $(if $(filter 1,$(PATCH)),patch,route)
$(FLOW)/eco.stamp: $(FLOW)/$(ECO_INPUT).odb FORCE
	$(call stamp,$< $(FLOW_SETUP) $(SDC_FILES) flow/eco.tcl,$(ECO_INPUT))

$(FLOW)/eco_route.stamp: $(FLOW)/eco_placed.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) $(SDC_FILES) flow/eco_route.tcl,)

$(FLOW)/leaf.stamp: $(FLOW)/eco.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) $(SDC_FILES) flow/leaf.tcl flow/leaf_common.tcl,)

$(FLOW)/leaf_route.stamp: $(FLOW)/leaf_moves.tsv FORCE
	$(call stamp,$< $(FLOW)/eco.odb $(FLOW_SETUP) $(SDC_FILES) flow/leaf_route.tcl flow/leaf_common.tcl flow/via_keepout.tcl,)

$(FLOW)/leaf_report.stamp: $(FLOW)/leaf.odb FORCE
	$(call stamp,$< $(FLOW)/leaf_moves.tsv $(FLOW_SETUP) $(SDC_FILES) flow/leaf_report.tcl flow/leaf_common.tcl,)

# The clock leaf stage (LEAF=1) has no routed result without router
# markers yet (runs/leaf_stage.rst), so the final stage reads the ECO's
# database by default, as in run J.
LEAF ?= 0
export FINAL_INPUT := $(if $(filter 1,$(LEAF)),leaf,eco)
$(FLOW)/final.stamp: $(FLOW)/$(FINAL_INPUT).odb FORCE | $(if $(filter 1,$(LEAF)),$(FLOW)/reports/leaf_summary.rpt)
	$(call stamp,$< $(FLOW_SETUP) flow/final.tcl scripts/stream_gds.py,$(FINAL_INPUT))

$(FLOW)/sources.stamp: $(FLOW)/floorplan.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) scripts/feed_points.tcl,)

$(FLOW)/ir.stamp: $(FLOW)/floorplan.odb $(SOURCES_FILE) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SETUP) $(SDC_FILES) scripts/ir_estimate.tcl,)

# STAGES
$(FLOW)/synth.v: $(FLOW)/synth.stamp
	yosys -q -l $(FLOW)/synth.log -c flow/synth.tcl > /dev/null
	@cat $(FLOW)/reports/synth_cells.rpt

# The final revision's floorplan is the base revision's database
# (eco/fwd/fwd.mk). Its builds set FLOORPLAN_GIVEN, which reaches every
# nested make, where -o does not: an own check run from fwd-signoff once
# rebuilt the floorplan and started the whole layout again.
ifneq ($(FLOORPLAN_GIVEN),1)
$(FLOW)/floorplan.odb: $(FLOW)/floorplan.stamp
	$(call openroad_step,floorplan,flow/floorplan.tcl)
endif

$(FLOW)/global_place.odb: $(FLOW)/global_place.stamp
	$(call openroad_step,global_place,flow/global_place.tcl)

$(FLOW)/place.odb: $(FLOW)/place.stamp
	$(call openroad_step,place,flow/place.tcl)
	@cat $(FLOW)/reports/place_summary.rpt

# Also writes scan.v and the chain table
$(FLOW)/scan.odb: $(FLOW)/scan.stamp
	$(call openroad_step,scan,flow/scan.tcl)
	@cat $(FLOW)/reports/scan_summary.rpt

$(FLOW)/cts.odb: $(FLOW)/cts.stamp
	$(call openroad_step,cts,flow/cts.tcl)
	@cat $(FLOW)/reports/cts_summary.rpt

# Stops on any overflow, after writing the congestion report
$(FLOW)/grt.odb: $(FLOW)/grt.stamp
	$(call openroad_step,global_route,flow/global_route.tcl)
	@cat $(FLOW)/reports/global_route_summary.rpt

# Design and setup repair again, on the final global routes
$(FLOW)/grt_repair.odb: $(FLOW)/grt_repair.stamp
	$(call openroad_step,global_route_repair,flow/global_route_repair.tcl)
	@cat $(FLOW)/reports/global_route_repair_summary.rpt

# Detailed routing is most of the build, and runs on its own with more
# threads; the count is pinned, so that runs repeat.
# Two detailed routes at once would not fit in memory (about 23 GB each),
# so every detailed route of either revision holds ROUTE_LOCK.
ROUTE_THREADS ?= 12
ROUTE_LOCK ?= $(CURDIR)/build/route.lock
$(FLOW)/route.odb: $(FLOW)/route.stamp
	@echo "openroad flow/route.tcl > $(FLOW)/route.log ($(ROUTE_THREADS) threads)"
	@THREADS=$(ROUTE_THREADS) flock $(ROUTE_LOCK) env $(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)) flow/route.tcl > $(FLOW)/route.log 2>&1 \
	  || { grep -E "ERROR|Error" $(FLOW)/route.log | tail -5; exit 1; }
	@cat $(FLOW)/reports/route_summary.rpt

# New cells on the routed database (clock gate copies, slew and hold
# repair), then a detailed route of the nets without wires
$(FLOW)/patch_placed.odb: $(FLOW)/patch.stamp
	$(call openroad_step,patch,flow/patch.tcl)
	@cat $(FLOW)/reports/patch_repair.rpt

$(FLOW)/patch.odb: $(FLOW)/patch_route.stamp
	@echo "openroad flow/patch_route.tcl > $(FLOW)/patch_route.log ($(ROUTE_THREADS) threads)"
	@THREADS=$(ROUTE_THREADS) PATCH_LOG=$(FLOW)/patch_route.log flock $(ROUTE_LOCK) env $(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)) flow/patch_route.tcl > $(FLOW)/patch_route.log 2>&1 \
	  || { grep -E "ERROR|Error" $(FLOW)/patch_route.log | tail -5; exit 1; }
	@cat $(FLOW)/reports/patch_summary.rpt

# Threshold swaps in place on the routed (or patched) database's
# extracted parasitics
$(FLOW)/eco_placed.odb: $(FLOW)/eco.stamp
	$(call openroad_step,eco,flow/eco.tcl)
	@cat $(FLOW)/reports/eco_repair.rpt

# The ECO works in place, so this step routes nothing and takes no route
# lock: under the lock it waited for the other revision's detailed route.
$(FLOW)/eco.odb: $(FLOW)/eco_route.stamp
	$(call openroad_step,eco_route,flow/eco_route.tcl)
	@cat $(FLOW)/reports/eco_summary.rpt

# Clock gates whose leaf reads above the stage's limit on its own
# extraction are listed with the centre of their registers
$(FLOW)/leaf_moves.tsv: $(FLOW)/leaf.stamp
	$(call openroad_step,leaf,flow/leaf.tcl)
	@cat $(FLOW)/reports/leaf_choice.rpt

# The listed gates move there; only their nets are routed again, around
# every kept wire. The incremental route needed up to 23 GB in its first
# pass, like a full one, so it holds ROUTE_LOCK; the detailed router's pin
# access over the whole design is most of its time.
$(FLOW)/leaf.odb: $(FLOW)/leaf_route.stamp
	@echo "openroad flow/leaf_route.tcl > $(FLOW)/leaf_route.log ($(ROUTE_THREADS) threads)"
	@THREADS=$(ROUTE_THREADS) flock $(ROUTE_LOCK) env $(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)) flow/leaf_route.tcl > $(FLOW)/leaf_route.log 2>&1 \
	  || { grep -E "ERROR|Error" $(FLOW)/leaf_route.log | tail -5; exit 1; }
	@cat $(FLOW)/reports/leaf_route.rpt

# The leaf stage's figures on a new extraction of its database
$(FLOW)/reports/leaf_summary.rpt: $(FLOW)/leaf_report.stamp
	$(call openroad_step,leaf_report,flow/leaf_report.tcl)
	@cat $@

# Fill, then the database, the DEF and the GDS
$(FLOW)/final.gds: $(FLOW)/final.stamp
	$(call openroad_step,final,flow/final.tcl)
	@echo "stream_gds.py > $(FLOW)/stream.log"
	@$(PYTHON_EXE) scripts/stream_gds.py > $(FLOW)/stream.log 2>&1 || { tail -5 $(FLOW)/stream.log; exit 1; }
	@grep -E "^(vias|warning)" $(FLOW)/stream.log

# HAND-OFF VIEWS
# From the final database into a folder for each revision. Every corner,
# step and mode is a session of its own, two at a time: the functional
# model session extracts the corner's SPEF (at SS also the abstract and
# netlists), the others read it. The views are then read back, each by the
# tool that would use it, and any FAIL fails the target.
REVISION ?= $(TOP)
VIEWS_ROOT ?= build/views
export VIEWS_DIR := $(VIEWS_ROOT)/$(REVISION)
export VIEWS_WORK := $(FLOW)/views
VIEWS_JOBS ?= 2
VIEWS_WRITES := $(foreach corner,SS FF,$(foreach step,model constraints,$(foreach mode,func shift,$(VIEWS_WORK)/write.$(corner).$(step).$(mode).ok)))
VIEWS_WRITES += $(VIEWS_WORK)/write.SS.ir.func.ok
VIEWS_CHECKS := $(foreach corner,SS FF,$(foreach step,model netlist,$(foreach mode,func shift,$(VIEWS_WORK)/check.$(corner).$(step).$(mode).ok)))
VIEWS_CHECKS += $(VIEWS_WORK)/check.SS.supplies.func.ok $(VIEWS_WORK)/check.files.ok

views: $(FLOW)/final.gds
	@rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	cp $(FLOW)/final.gds $(VIEWS_DIR)/$(TOP).gds
	@date +%s > $(VIEWS_WORK)/started
	+@$(MAKE) --no-print-directory -k -O -j$(VIEWS_JOBS) views-sessions || touch $(VIEWS_WORK)/failed
	@grep -h -E "^(PASS|FAIL)" $(VIEWS_WORK)/check.*.log > $(VIEWS_DIR)/$(TOP).readback.rpt; \
	echo "views $(REVISION): $$(( ($$(date +%s) - $$(cat $(VIEWS_WORK)/started)) / 60 )) min," \
	  "read-back $$(grep -c ^PASS $(VIEWS_DIR)/$(TOP).readback.rpt) PASS, $$(grep -c ^FAIL $(VIEWS_DIR)/$(TOP).readback.rpt) FAIL"; \
	ls -l $(VIEWS_DIR); \
	test ! -e $(VIEWS_WORK)/failed

views-sessions: $(VIEWS_WRITES) $(VIEWS_CHECKS)

# One OpenROAD session, its corner, step and mode taken from the name
define views_session
	@set -- $(subst ., ,$(basename $(notdir $@))); \
	case $$1.$$3 in \
	  write.ir) script=flow/views_ir.tcl ;; \
	  write.*) script=flow/views.tcl ;; \
	  check.*) script=scripts/views_check.tcl ;; \
	esac; \
	log=$(basename $@).log; \
	echo "openroad $$script $$2 $$3 $$4 > $$log"; \
	VIEWS_CORNER=$$2 VIEWS_STEP=$$3 VIEWS_MODE=$$4 $(OPENROAD) $$script > $$log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|setup|hold|VDD|VSS) " $$log; \
	if [ $$status -ne 0 ]; then \
	  grep -E "ERROR|Error" $$log | tail -5; echo "FAIL $$script $$2 $$3 $$4 ended with status $$status" | tee -a $$log; exit 1; \
	fi; \
	touch $@
endef

# The corner's SPEF comes from its functional model session.
$(VIEWS_WORK)/write.%.model.func.ok:
	$(views_session)
$(VIEWS_WORK)/write.%.model.shift.ok: $(VIEWS_WORK)/write.%.model.func.ok
	$(views_session)
$(VIEWS_WORK)/write.%.constraints.func.ok: $(VIEWS_WORK)/write.%.model.func.ok
	$(views_session)
$(VIEWS_WORK)/write.%.constraints.shift.ok: $(VIEWS_WORK)/write.%.model.func.ok
	$(views_session)
$(VIEWS_WORK)/write.SS.ir.func.ok: $(VIEWS_WORK)/write.SS.model.func.ok
	$(views_session)

# Read-back. The abstract and the netlists come from the slow corner's
# functional model session.
$(VIEWS_WORK)/check.%.model.func.ok: $(VIEWS_WORK)/write.SS.model.func.ok $(VIEWS_WORK)/write.%.model.func.ok
	$(views_session)
$(VIEWS_WORK)/check.%.model.shift.ok: $(VIEWS_WORK)/write.SS.model.func.ok $(VIEWS_WORK)/write.%.model.shift.ok
	$(views_session)
$(VIEWS_WORK)/check.%.netlist.func.ok: $(VIEWS_WORK)/write.SS.model.func.ok $(VIEWS_WORK)/write.%.constraints.func.ok
	$(views_session)
$(VIEWS_WORK)/check.%.netlist.shift.ok: $(VIEWS_WORK)/write.SS.model.func.ok $(VIEWS_WORK)/write.%.constraints.shift.ok
	$(views_session)
$(VIEWS_WORK)/check.SS.supplies.func.ok: $(VIEWS_WORK)/write.SS.model.func.ok
	$(views_session)

# GDS by KLayout, the constraints' file references, the IR report, and
# the models of the two corners against each other
$(VIEWS_WORK)/check.files.ok: $(VIEWS_WRITES)
	@echo "$(PYTHON_EXE) scripts/views_check.py > $(basename $@).log"
	@$(PYTHON_EXE) scripts/views_check.py > $(basename $@).log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|clock to)" $(basename $@).log || tail -5 $(basename $@).log; \
	if [ $$status -ne 0 ]; then echo "FAIL scripts/views_check.py ended with status $$status" | tee -a $(basename $@).log; exit 1; fi
	@touch $@

# The read-back must reject a constraints file cut short and a timing
# model with a pin missing, both made from the views by
# tests/cases/views_bad.py. This target passes only when it does.
VIEWS_CASE := $(BUILD)/views_case
views-case:
	@rm -rf $(VIEWS_CASE)
	@mkdir -p $(VIEWS_CASE)
	@$(PYTHON_EXE) tests/cases/views_bad.py $(VIEWS_DIR) $(VIEWS_CASE)/views $(TOP)
	@status=0; \
	for step in model netlist; do \
	  log=$(VIEWS_CASE)/check.SS.$$step.func.log; \
	  echo "openroad scripts/views_check.tcl SS $$step func > $$log"; \
	  if VIEWS_DIR=$(VIEWS_CASE)/views VIEWS_WORK=$(VIEWS_CASE) VIEWS_CORNER=SS VIEWS_STEP=$$step VIEWS_MODE=func \
	      $(OPENROAD) scripts/views_check.tcl > $$log 2>&1; then \
	    echo "the $$step read-back passed a bad view"; status=1; \
	  fi; \
	  grep "^FAIL" $$log; \
	done; \
	if [ $$status -eq 0 ] && grep -q "^FAIL .*missing from the model: fab_req_in_valid" $(VIEWS_CASE)/check.SS.model.func.log \
	    && grep -q "^FAIL $(TOP).func.SS.sdc: read_sdc failed" $(VIEWS_CASE)/check.SS.netlist.func.log; then \
	  echo "the read-back rejected both bad views, as it must"; \
	else \
	  echo "the read-back did not give the expected verdicts"; exit 1; \
	fi

# Generated and committed: the chip's feed points on the block's M8 straps
$(SOURCES_FILE): $(FLOW)/sources.stamp
	$(call openroad_step,feed_points,scripts/feed_points.tcl)

$(FLOW)/reports/ir_estimate.rpt: $(FLOW)/ir.stamp
	$(call openroad_step,ir_estimate,scripts/ir_estimate.tcl)
	@cat $@

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
global-place: $(FLOW)/global_place.odb
place: $(FLOW)/place.odb
scan: $(FLOW)/scan.odb
cts: $(FLOW)/cts.odb
global-route: $(FLOW)/grt.odb
route: $(FLOW)/route.odb
patch: $(FLOW)/patch.odb
eco: $(FLOW)/eco.odb
leaf: $(FLOW)/leaf.odb
final: $(FLOW)/final.gds
feed-points: $(SOURCES_FILE)
ir-estimate: $(FLOW)/reports/ir_estimate.rpt

# CHECKS
# The flow as far as global placement, failing on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply
# Landing checks place without timing, which takes a quarter of the time;
# make place then redoes global placement timing-driven.
ci-flow ci-flow-case: GPL_TIMING := 0

ci-flow: $(FLOW)/global_place.odb
	$(call openroad_step,ci_checks,flow/ci_checks.tcl)

# The checks must reject a design with a constraint on a missing port, two
# overlapping banks and a flop off its supply. This target passes only when
# they do.
ci-flow-case: $(FLOW)/global_place.odb
	@if CHECK_CASE=tests/cases/ci_bad.tcl $(OPENROAD) flow/ci_checks.tcl > $(FLOW)/ci_checks_case.log 2>&1; then \
	  echo "ci checks passed a bad design"; exit 1; \
	else \
	  grep FAIL $(FLOW)/ci_checks_case.log; echo "ci checks rejected the bad design, as they must"; \
	fi

# On the placed design, or on the global placement with CHECK_STAGE=global_place
check-floorplan: $(FLOW)/$(CHECK_STAGE).odb
	$(call openroad_step,check_floorplan,scripts/check_floorplan.tcl)

# The check must reject a placed design with a turned bank and pins on the
# wrong edge. This target passes only when it does.
check-floorplan-case: $(FLOW)/$(CHECK_STAGE).odb
	@if CHECK_CASE=tests/cases/floorplan_bad.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW)/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  grep FAIL $(FLOW)/check_floorplan_case.log; echo "check_floorplan rejected the bad floorplan, as it must"; \
	fi

# Insertion delay and skew of clk at the registers and the SRAM clock pins,
# at SS and at FF, one corner a session; on the tree, or on a later stage
# with CLOCK_STAGE
clock-tree-report: $(FLOW)/$(CLOCK_STAGE).odb
	@status=0; \
	for corner in SS FF; do \
	  echo "openroad scripts/clock_tree_report.tcl $$corner > $(FLOW)/clock_tree_$$corner.log"; \
	  CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_tree_report.tcl > $(FLOW)/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -E "^(register|macro|clk at|PASS|FAIL|  )" $(FLOW)/clock_tree_$$corner.log || tail -5 $(FLOW)/clock_tree_$$corner.log; \
	done; \
	exit $$status

# The report must reject a tree with one bank clocked straight from the
# clock pin. This target passes only when it does.
clock-tree-report-case: $(FLOW)/$(CLOCK_STAGE).odb
	@if CHECK_CASE=tests/cases/clock_tree_bad.tcl CLOCK_CORNER=SS $(OPENROAD) scripts/clock_tree_report.tcl \
	    > $(FLOW)/clock_tree_case.log 2>&1; then \
	  echo "clock tree report passed a bad tree"; exit 1; \
	elif grep "^FAIL" $(FLOW)/clock_tree_case.log; then \
	  echo "clock tree report rejected the bad tree, as it must"; \
	else \
	  tail -5 $(FLOW)/clock_tree_case.log; echo "clock tree report stopped without a verdict"; exit 1; \
	fi

# Standard cells without fill, taps and decap, plus macros, over the core,
# on the routed database
utilization: $(FLOW)/final.gds
	@$(OPENROAD) scripts/utilization.tcl > $(FLOW)/utilization.log 2>&1; status=$$?; \
	grep -E "^(cells|macros|core|PASS|FAIL)" $(FLOW)/utilization.log || tail -5 $(FLOW)/utilization.log; exit $$status

# The check must reject a design with the bank row doubled.
utilization-case: $(FLOW)/final.gds
	@if CHECK_CASE=tests/cases/utilization_bad.tcl $(OPENROAD) scripts/utilization.tcl > $(FLOW)/utilization_case.log 2>&1; then \
	  echo "utilization passed a bad design"; exit 1; \
	elif grep "^FAIL" $(FLOW)/utilization_case.log; then \
	  echo "utilization rejected the bad design, as it must"; \
	else \
	  tail -5 $(FLOW)/utilization_case.log; echo "utilization stopped without a verdict"; exit 1; \
	fi

slvt-share: $(FLOW)/final.gds
	@$(OPENROAD) scripts/slvt_share.tcl > $(FLOW)/slvt_share.log 2>&1; status=$$?; \
	grep -E "^(LVT|RVT|SLVT|PASS|FAIL)" $(FLOW)/slvt_share.log || tail -5 $(FLOW)/slvt_share.log; exit $$status

# The check must reject a design with half its cells in SLVT.
slvt-share-case: $(FLOW)/final.gds
	@if CHECK_CASE=tests/cases/slvt_bad.tcl $(OPENROAD) scripts/slvt_share.tcl > $(FLOW)/slvt_share_case.log 2>&1; then \
	  echo "slvt share passed a bad design"; exit 1; \
	elif grep "^FAIL" $(FLOW)/slvt_share_case.log; then \
	  echo "slvt share rejected the bad design, as it must"; \
	else \
	  tail -5 $(FLOW)/slvt_share_case.log; echo "slvt share stopped without a verdict"; exit 1; \
	fi

# SIGNOFF
# From a clean checkout to GDS, then the sign-off run in the background
# beside the project's own checks. Every check runs; the target fails at
# the end if any of them failed, or if the verdict is not SIGNOFF PASS
# (SIGNOFF OPEN exits 0).
SIGNOFF_CHECKS := clock-tree-report utilization slvt-share scan-shift four-state
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_LOG ?= $(BUILD)/signoff_$(notdir $(basename $(SIGNOFF_CONFIG))).log
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the figures.
# Named apart from MAKE, so that make -n prints this recipe rather than
# starting the sign-off run
CHECK_MAKE = $(MAKE) --no-print-directory

# Both revisions side by side: the final revision starts from the base
# revision's floorplan, and their detailed routes take turns (ROUTE_LOCK).
# Once both are done, their macros and power grids are compared.
signoff: $(FLOW)/floorplan.odb
	@$(CHECK_MAKE) signoff-level > $(BUILD)/make_signoff_base.log 2>&1 & base=$$!; \
	$(CHECK_MAKE) fwd-signoff > $(BUILD)/make_signoff_fwd.log 2>&1 & fwd=$$!; \
	failed=""; \
	wait $$base || failed="$$failed etawah_ha"; \
	wait $$fwd || failed="$$failed etawah_ha_fwd"; \
	for log in $(BUILD)/make_signoff_base.log $(BUILD)/make_signoff_fwd.log; do echo "=== $$log"; tail -n 12 $$log; done; \
	echo "=== compare-revisions"; \
	$(CHECK_MAKE) compare-revisions || failed="$$failed compare-revisions"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both revisions passed, with macros and power grid alike"

# One level: GDS, then the sign-off run in the background beside the
# project's own checks
signoff-level: $(FLOW)/final.gds
	@echo "signoff run $(SIGNOFF_CONFIG) > $(SIGNOFF_LOG)"
	@signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1 & run=$$!; \
	failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "=== $$check"; \
	  $(CHECK_MAKE) $$check CLOCK_STAGE=final SCAN_NETLIST=$(FLOW)/final.v SCAN_TABLE=$(FLOW)/reports/scan_chains_cts.tsv || failed="$$failed $$check"; \
	done; \
	echo "=== signoff run"; \
	wait $$run || failed="$$failed signoff-run"; \
	tail -n 3 $(SIGNOFF_LOG); \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG) || failed="$$failed signoff-verdict"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

# SCAN AND FOUR-STATE SIMULATIONS
# Scan shift runs on the stitched netlist, or on a later one given as
# SCAN_NETLIST with the chain table that holds for it: the tree stage
# reorders the chains and writes scan_chains_cts.tsv.
SCAN_NETLIST ?= $(FLOW)/scan.v
SCAN_TABLE ?= $(FLOW)/reports/scan_chains.tsv
SCAN_CASE := $(BUILD)/scan_shift_case
FOUR_STATE_CASE := $(BUILD)/four_state_case

scan-shift: $(FLOW)/scan.odb
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_TABLE) $(BUILD)/scan_shift

# The simulation must fail on chain 5 alone when a copy of the netlist has
# that chain broken halfway. This target passes only when it does.
scan-shift-case: $(FLOW)/scan.odb
	@mkdir -p $(SCAN_CASE)
	@python3 tests/cases/scan_break_chain.py $(SCAN_NETLIST) $(SCAN_TABLE) $(SCAN_CASE)/broken.v 5
	@if scripts/scan_shift.sh $(SCAN_CASE)/broken.v $(SCAN_TABLE) $(SCAN_CASE)/sim > $(SCAN_CASE)/scan_shift.log 2>&1; then \
	  echo "scan shift passed a broken chain"; exit 1; \
	elif grep -E "^chain +5 .*FAIL" $(SCAN_CASE)/scan_shift.log && grep "^SCAN SHIFT FAIL: 1 of" $(SCAN_CASE)/scan_shift.log; then \
	  echo "scan shift failed on the broken chain, as it must"; \
	else \
	  tail -5 $(SCAN_CASE)/scan_shift.log; echo "scan shift stopped without the expected verdict"; exit 1; \
	fi

four-state:
	scripts/four_state.sh $(BUILD)/four_state

# The run must fail when a copy of the ingress leaves its credit counter
# without reset. This target passes only when it does.
four-state-case:
	@tests/cases/four_state_no_reset.sh $(FOUR_STATE_CASE)
	@if scripts/four_state.sh $(FOUR_STATE_CASE)/sim $(FOUR_STATE_CASE)/ha_ingress.sv > $(FOUR_STATE_CASE)/four_state.log 2>&1; then \
	  echo "four-state passed an unreset counter"; exit 1; \
	elif grep "^fab_req_in_credit .*unknown" $(FOUR_STATE_CASE)/four_state.log && grep "^FOUR-STATE FAIL" $(FOUR_STATE_CASE)/four_state.log; then \
	  echo "four-state failed on the unreset counter, as it must"; \
	else \
	  tail -5 $(FOUR_STATE_CASE)/four_state.log; echo "four-state stopped without the expected verdict"; exit 1; \
	fi

place-picture: $(FLOW)/place.odb
	$(call openroad_step,picture,scripts/layout_picture.tcl)

final-picture: $(FLOW)/final.gds
	PICTURE_STAGE=final $(OPENROAD) scripts/layout_picture.tcl > $(FLOW)/picture_final.log 2>&1 || { tail -5 $(FLOW)/picture_final.log; exit 1; }

FORCE:

.PHONY: synth floorplan global-place place scan feed-points ir-estimate ci-flow ci-flow-case check-floorplan check-floorplan-case place-picture final-picture FORCE
.PHONY: scan-shift scan-shift-case four-state four-state-case
.PHONY: cts global-route route patch eco leaf final views views-sessions views-case clock-tree-report clock-tree-report-case utilization utilization-case slvt-share slvt-share-case signoff
