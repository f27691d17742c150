# Final revision: dirty-data forwarding, built from a patched copy of the base sources

FWD_BUILD := build/fwd
FWD_SRC := $(FWD_BUILD)/src
FWD_FLOW := $(FWD_BUILD)/flow
FWD_DESIGN := designs/etawah_ha_fwd.json
FWD_PATCHES := eco/fwd/rtl.patch eco/fwd/tb.patch
# The base revision's floorplan, which make brings up to date first
FWD_START ?= build/flow/floorplan.odb
# Empty takes the working tree; a commit (FWD_BASE_REV=HEAD) takes that commit's files
FWD_BASE_REV ?=

FWD_MAKE := $(MAKE) --no-print-directory BUILD=$(FWD_BUILD) DESIGN_JSON=$(FWD_DESIGN) FLOORPLAN_GIVEN=1

# SOURCES
# The copy is patched in a staging folder and synchronised into src by
# content, so files that did not change keep their dates and the bench is
# not rebuilt for nothing. A patch that does not apply exactly stops here.
fwd-sources:
	@rm -rf $(FWD_BUILD)/stage
	@mkdir -p $(FWD_BUILD)/stage $(FWD_SRC)
	@set -o pipefail; \
	if [ -n "$(FWD_BASE_REV)" ]; then \
	  git archive $(FWD_BASE_REV) rtl tb model | tar -x -C $(FWD_BUILD)/stage || exit 1; \
	  git rev-parse --short $(FWD_BASE_REV) > $(FWD_BUILD)/stage/BASE; \
	else \
	  cp -r rtl tb model $(FWD_BUILD)/stage/; \
	  { git rev-parse --short HEAD; git status --short rtl tb model; } > $(FWD_BUILD)/stage/BASE; \
	fi
	@for patch in $(FWD_PATCHES); do \
	  patch -d $(FWD_BUILD)/stage -p1 -F0 -N -s --no-backup-if-mismatch -r - < $$patch \
	    || { echo "fwd-sources: $$patch does not apply to the base sources"; exit 1; }; \
	done
	@rsync -rc --delete $(FWD_BUILD)/stage/ $(FWD_SRC)/
	@echo "fwd-sources: $(FWD_SRC) patched over $$(head -1 $(FWD_SRC)/BASE)"

# BENCH
# Every run of the final revision's design file, on the patched RTL and bench
fwd-sim: fwd-sources
	@$(FWD_MAKE) sim SIM_DESIGN=$(FWD_DESIGN)

# SYNTHESIS
fwd-synth: fwd-sources
	@$(FWD_MAKE) synth

# PLACEMENT
# The floorplan is the base revision's database with the final netlist in
# it: outline, rows, tracks, pins, macros and power grid are taken as they
# are. Global placement and placement are the base flow's own steps, run in
# build/fwd/flow; -o keeps the sub-make from deriving a floorplan of its own.
# The sub-make's own flow.mk names the same file, so the rule stands only here.
ifneq ($(FLOW),$(FWD_FLOW))
$(FWD_FLOW)/floorplan.odb: $(FWD_FLOW)/synth.v $(FWD_START) eco/fwd/floorplan.tcl $(FLOW_SETUP)
	@echo "openroad eco/fwd/floorplan.tcl > $(FWD_FLOW)/floorplan.log"
	@FLOW_DIR=$(FWD_FLOW) FWD_START=$(FWD_START) $(OPENROAD) eco/fwd/floorplan.tcl > $(FWD_FLOW)/floorplan.log 2>&1 \
	  || { grep -E "ERROR|Error" $(FWD_FLOW)/floorplan.log | tail -5; exit 1; }
	@cat $(FWD_FLOW)/reports/floorplan.rpt
endif

fwd-floorplan: fwd-synth
	@$(MAKE) --no-print-directory $(FWD_FLOW)/floorplan.odb

fwd-place: fwd-floorplan
	@$(FWD_MAKE) -o $(FWD_FLOW)/floorplan.odb place

# LAYOUT AND SIGN-OFF
# The base revision's stages from scan insertion on, in build/fwd/flow
fwd-final: fwd-floorplan
	@$(FWD_MAKE) -o $(FWD_FLOW)/floorplan.odb final

fwd-signoff: fwd-floorplan
	@$(FWD_MAKE) -o $(FWD_FLOW)/floorplan.odb signoff-level SIGNOFF_CONFIG=signoff/etawah_ha_fwd.toml

# REVISION COMPARISON
# The eleven macros and the supply wires and vias of both final databases
# must be identical. Sign-off's frozen check of the final revision covers
# ports, pins, pin order and outline only.
REVISION_BASE ?= $(FLOW)/final.odb
REVISION_FINAL ?= $(FWD_FLOW)/final.odb
REVISION_REPORT ?= $(BUILD)/revision_compare.rpt
REVISION_CASE := $(BUILD)/revision_compare_case

compare-revisions:
	@rm -f $(REVISION_REPORT)
	@COMPARE_BASE=$(REVISION_BASE) COMPARE_FINAL=$(REVISION_FINAL) COMPARE_REPORT=$(REVISION_REPORT) \
	  $(OPENROAD) scripts/compare_revisions.tcl > $(BUILD)/revision_compare.log 2>&1; status=$$?; \
	if [ -s $(REVISION_REPORT) ]; then cat $(REVISION_REPORT); else tail -5 $(BUILD)/revision_compare.log; fi; \
	exit $$status

# The comparison must fail on copies of the final database with bank 3 one
# row north, with one VDD strap on M5 moved one track, and with one VSS via
# array from M7 to M8 removed, each time naming that macro or that net and
# layer alone; and it must fail when a database is missing. This target
# passes only when all four fail so.
compare-revisions-case:
	@mkdir -p $(REVISION_CASE)
	@rm -f $(REVISION_CASE)/*.odb $(REVISION_CASE)/*.rpt
	@CASE_SOURCE=$(REVISION_FINAL) CASE_DIR=$(REVISION_CASE) $(OPENROAD) tests/cases/revision_compare_bad.tcl \
	  > $(REVISION_CASE)/copies.log 2>&1 || { tail -5 $(REVISION_CASE)/copies.log; exit 1; }
	@grep -E "^(macro_moved|strap_moved|via_removed):" $(REVISION_CASE)/copies.log
	@status=0; \
	for copy in macro_moved strap_moved via_removed missing; do \
	  case $$copy in \
	    macro_moved) expected='^macro +u_vb_data\.u_vb_bank\[3\]\.u_macro .* differs' ;; \
	    strap_moved) expected='^grid +VDD +wires +M5 .* differs' ;; \
	    via_removed) expected='^grid +VSS +vias +via7_8_[0-9_]+ .* differs' ;; \
	    missing) expected='^FAIL cannot read' ;; \
	  esac; \
	  log=$(REVISION_CASE)/$$copy.log; \
	  if COMPARE_BASE=$(REVISION_BASE) COMPARE_FINAL=$(REVISION_CASE)/$$copy.odb COMPARE_REPORT=$(REVISION_CASE)/$$copy.rpt \
	      $(OPENROAD) scripts/compare_revisions.tcl > $$log 2>&1; then \
	    echo "$$copy: the comparison passed a bad database"; status=1; \
	  elif grep -qE "$$expected" $$log && [ "$$(grep -cE '^(macro|grid) .* differs' $$log)" -le 1 ]; then \
	    grep -E "$$expected|^FAIL" $$log; echo "$$copy: rejected for the expected reason, as it must be"; \
	  else \
	    tail -5 $$log; echo "$$copy: the comparison failed without the expected reason"; status=1; \
	  fi; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# The base revision's views target on build/fwd/flow, into the final
# revision's own folder
fwd-views: fwd-floorplan
	+@$(FWD_MAKE) -o $(FWD_FLOW)/floorplan.odb views REVISION=$(basename $(notdir $(FWD_DESIGN)))

# Both revisions one after the other, so that at most two sessions run at
# once
all-views:
	+@failed=""; \
	$(MAKE) --no-print-directory views || failed="$$failed $(TOP)"; \
	$(MAKE) --no-print-directory fwd-views || failed="$$failed $(basename $(notdir $(FWD_DESIGN)))"; \
	test -z "$$failed" || { echo "views failed:$$failed"; exit 1; }

.PHONY: fwd-sources fwd-sim fwd-synth fwd-floorplan fwd-place fwd-final fwd-signoff fwd-views all-views compare-revisions compare-revisions-case
