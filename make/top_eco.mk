# Metal-only ECO on the routed top

# An ECO is named by its edit file. The default is the test edit file, which
# wires spares among themselves and changes no function.
ECO ?= tests/eco_stage/spares_only.tcl
ECO_NAME := $(basename $(notdir $(ECO)))
ECO_DIR := $(BUILD)/eco/$(ECO_NAME)
ECO_START := $(TOP_DIR)/6_final
ECO_LAYOUT := $(ECO_DIR)/6_final.odb

# The stage's settings, as the top's routing stage
ECO_STAGE_TARGETS := $(ECO_DIR)/% eco-layout-check
$(ECO_STAGE_TARGETS): export DESIGN_NAME := $(TOP)
$(ECO_STAGE_TARGETS): export SDC_FILE := $(TOP_SDC)
$(ECO_STAGE_TARGETS): export LIB_FILES := $(STD_LIB_FILES) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(TOP_SLICE_LIB)
$(ECO_STAGE_TARGETS): export SLOW_LIB_FILES := $(STD_LIB_FILES) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(TOP_SLICE_SLOW_LIB)
$(ECO_STAGE_TARGETS): export FAST_LIB_FILES := $(TOP_FAST_LIB_FILES)
$(ECO_STAGE_TARGETS): export DONT_USE_CELLS := $(LAYOUT_DONT_USE)
$(ECO_STAGE_TARGETS): export SCAN_CHAINS := 8
$(ECO_STAGE_TARGETS): export NUM_CORES := $(TOP_THREADS)
$(ECO_DIR)/%: export ECO_EDITS := $(ECO)
$(ECO_DIR)/%: export RESULTS_DIR := $(ECO_DIR)
$(ECO_DIR)/%: export REPORTS_DIR := $(ECO_DIR)/reports
$(ECO_DIR)/%: export LOG_DIR := $(ECO_DIR)/logs

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)

$(ECO_DIR)/stamps/layout: FORCE
	$(call stamp,$(ECO_START).def $(ECO) flow/$(TOP)/eco.tcl flow/$(TOP)/setup.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB),$(PNR_VERSION) $(STD_LIB_FILES) $(LAYOUT_DONT_USE))

# The stage copies the routed and filled top in as its start.
$(ECO_LAYOUT): $(ECO_DIR)/stamps/layout $(ECO_START).odb
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	@cp $(ECO_START).odb $(ECO_DIR)/6_final_start.odb
	@echo "eco: $(ECO) on the routed top, log in $(ECO_DIR)/logs/6_eco.log"
	@start=$$(date +%s); $(call run_pnr,flow/$(TOP)/eco.tcl,$(ECO_DIR)/logs/6_eco.log); status=$$?; \
	  echo "eco: layout took $$(( $$(date +%s) - start )) s"; \
	  grep -E "^eco: [0-9]+ (spares|nets)|^route |^timing 6_final" $(ECO_DIR)/logs/6_eco.log; exit $$status

# The ECO's layout against its start: base layers, pins and grid unchanged, and only
# the listed nets with other pins. The same comparison of a copy with one cell moved
# and one pin of an unlisted net rewired must fail.
.PHONY: eco-compare eco-compare-check
eco-compare: $(ECO_LAYOUT)
	python3 scripts/eco_compare.py $(ECO_START).def $(ECO_DIR)/6_final.def \
	  --nets $(ECO_DIR)/reports/nets_touched.txt --spares $(ECO_DIR)/reports/spares_used.txt

eco-compare-check: $(ECO_LAYOUT)
	@mkdir -p $(ECO_DIR)/compare_bad
	python3 tests/eco_compare/make_bad.py $(ECO_DIR)/6_final.def $(ECO_DIR)/compare_bad
	@for bad in moved rewired; do \
	  if python3 scripts/eco_compare.py $(ECO_START).def $(ECO_DIR)/compare_bad/$$bad.def \
	    --nets $(ECO_DIR)/reports/nets_touched.txt --spares $(ECO_DIR)/reports/spares_used.txt \
	    > $(ECO_DIR)/compare_bad/$$bad.log 2>&1; then \
	    echo "eco-compare-check: FAIL, the $$bad copy passed"; exit 1; fi; \
	  grep -E "^eco-compare: (components|net ).*(changed|not on)" $(ECO_DIR)/compare_bad/$$bad.log | head -2; \
	  echo "eco-compare-check: the $$bad copy fails, as it must"; done

# The stage's own refusals, each on a bad edit file in a folder of its own: a spare
# wired twice, a spare input left on its tie and a design register taken as a spare.
ECO_CHECK_DIR := $(BUILD)/eco/stage_check

.PHONY: eco-layout-check
eco-layout-check: $(ECO_START).odb
	@for check in reused_spare tied_input not_spare; do \
	  case $$check in reused_spare) says="used twice";; tied_input) says="left on its tie";; not_spare) says="is not a spare";; esac; \
	  dir=$(ECO_CHECK_DIR)/$$check; rm -rf $$dir; mkdir -p $$dir; cp $(ECO_START).odb $$dir/6_final_start.odb; \
	  if ECO_EDITS=tests/eco_stage/$$check.tcl RESULTS_DIR=$$dir REPORTS_DIR=$$dir LOG_DIR=$$dir \
	    $(call run_pnr,flow/$(TOP)/eco.tcl,$$dir/eco.log); then \
	    echo "eco-layout-check: FAIL, the edits $$check passed the stage"; exit 1; fi; \
	  grep -m 1 "eco: .*$$says" $$dir/eco.log || { echo "eco-layout-check: FAIL, $$check did not stop with '$$says'"; exit 1; }; \
	  echo "eco-layout-check: the edits $$check stop the stage, as they must"; \
	done
