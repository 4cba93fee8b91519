# Top level

TOP := sde_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_RTL := $(shell python3 flow/common/rtl_files.py $(TOP) --boxes sde_slice)
TOP_SDC := constraints/$(TOP).sdc
TOP_NETLIST := $(TOP_DIR)/synth/$(TOP).v
TOP_RTL_COPY := $(addprefix $(TOP_DIR)/synth/rtl/,$(notdir $(TOP_RTL)))
TOP_COMMON := $(sort $(wildcard flow/common/*.tcl tools/repair.tcl))
TOP_MACROS := fakeram7_2048x39

# The slice stands in the top as the abstract and slow timing view of its placed layout.
# The layout's repairs, from the clock tree on, read its budget views instead, whose
# outputs change as early (FF) and as late (SS) as the slice's budget allows, so that they
# keep the top's part of each slice-output path within what the budget leaves the top,
# whatever the slice's actual timing.
TOP_SLICE_LEF ?= $(BUILD)/sde_slice/views/sde_slice.lef
TOP_SLICE_LIB ?= $(BUILD)/sde_slice/views/sde_slice_SS.lib
TOP_SLICE_SLOW_LIB ?= $(BUILD)/sde_slice/budget/sde_slice_SS.lib
TOP_SLICE_FAST_LIB ?= $(BUILD)/sde_slice/budget/sde_slice_FF.lib
TOP_FAST_LIB_FILES := $(call corner_libs,FF) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(TOP_SLICE_FAST_LIB)

# The placer, tree builder and router give results that depend on their thread count, so
# every build of the top, in CI and at sign-off alike, runs its stages on 6 threads.
TOP_THREADS := 6
$(TOP_DIR)/%: export NUM_CORES := $(TOP_THREADS)

# variables of the synthesis script and the layout scripts
$(TOP_DIR)/%: export DESIGN_NAME := $(TOP)
$(TOP_DIR)/%: export VERILOG_FILES := $(TOP_RTL_COPY)
$(TOP_DIR)/%: export SDC_FILE := $(TOP_SDC)
$(TOP_DIR)/%: export SYNTH_BLACKBOXES := sde_slice
$(TOP_DIR)/%: export LIB_FILES := $(STD_LIB_FILES) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(TOP_SLICE_LIB)
$(TOP_DIR)/%: export SLOW_LIB_FILES := $(STD_LIB_FILES) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(TOP_SLICE_SLOW_LIB)
$(TOP_DIR)/%: export FAST_LIB_FILES := $(TOP_FAST_LIB_FILES)
$(TOP_DIR)/%: export ADDITIONAL_LEFS := $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(TOP_SLICE_LEF)
$(TOP_DIR)/%: export DONT_USE_CELLS := $(DONT_USE_CELLS)
$(TOP_DIR)/%: export NETLIST := $(TOP_NETLIST)
$(TOP_DIR)/%: export REPORTS_DIR := $(TOP_DIR)/reports
$(TOP_DIR)/%: export LOG_DIR := $(TOP_DIR)/logs
$(TOP_DIR)/%: export SCAN_CHAINS := 8

.PHONY: top top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-final top-gds top-early top-check \
  top-bumps flat-timing flat-timing-check

top: top-final
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-grt: $(TOP_DIR)/5_1_global.odb
top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds

# synthesis, with the slice as a black box
$(TOP_DIR)/stamps/synth: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(wildcard tools/$(TOP)_synth.tcl) $(TOP_SLICE_LIB),$(SYNTH_VERSION) $(STD_LIB_FILES) $(DONT_USE_CELLS))

$(TOP_NETLIST): export RESULTS_DIR := $(TOP_DIR)/synth
$(TOP_NETLIST): $(TOP_DIR)/stamps/synth $(TOP_SLICE_LIB) $(TOP_SLICE_LEF)
	@mkdir -p $(dir $@) $(TOP_DIR)/reports $(TOP_DIR)/logs
	@rm -rf $(TOP_DIR)/synth/rtl && mkdir -p $(TOP_DIR)/synth/rtl && cp $(TOP_RTL) $(TOP_DIR)/synth/rtl/
	@echo "synthesis of $(TOP), log in $(TOP_DIR)/logs/synth.log"
	@start=$$(date +%s); $(call run_synth,$(TOP_DIR)/logs/synth.log); status=$$?; \
	  echo "synthesis took $$(( $$(date +%s) - start )) s"; \
	  grep -E '^(cells|registers|area|worst slack)' $(TOP_DIR)/reports/synth_results.txt || true; exit $$status

# layout stages, each from the database of the one before
$(TOP_DIR)/%.odb: export RESULTS_DIR := $(TOP_DIR)
$(TOP_DIR)/%.odb: export DONT_USE_CELLS := $(LAYOUT_DONT_USE)

define top_stage
$(TOP_DIR)/stamps/$(1): FORCE
	$$(call stamp,flow/$(TOP)/$(2).tcl flow/$(TOP)/setup.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(4),$(PNR_VERSION) $(STD_LIB_FILES) $(call corner_libs,FF) $(LAYOUT_DONT_USE))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/stamps/$(1) $(3)
	@mkdir -p $(TOP_DIR)/reports $(TOP_DIR)/logs
	@echo "$(2) of $(TOP), log in $(TOP_DIR)/logs/$(1).log"
	@start=$$$$(date +%s); $$(call run_pnr,flow/$(TOP)/$(2).tcl,$(TOP_DIR)/logs/$(1).log); status=$$$$?; \
	  echo "$(2) took $$$$(( $$$$(date +%s) - start )) s"; exit $$$$status
endef

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_NETLIST) $(TOP_SLICE_LEF)))
$(eval $(call top_stage,2_pdn,pdn,$(TOP_DIR)/1_floorplan.odb))
$(eval $(call top_stage,3_place,place,$(TOP_DIR)/2_pdn.odb,flow/$(TOP)/scan_stitch.tcl flow/$(TOP)/bus_place.tcl flow/$(TOP)/spares.tcl $(wildcard tools/$(TOP)_place.tcl)))
$(eval $(call top_stage,4_cts,cts,$(TOP_DIR)/3_place.odb $(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB),$(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB) $(wildcard tools/$(TOP)_cts.tcl)))
$(eval $(call top_stage,5_1_global,global_route,$(TOP_DIR)/4_cts.odb,$(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB)))
$(eval $(call top_stage,5_route,route,$(TOP_DIR)/5_1_global.odb,$(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB) $(wildcard tools/$(TOP)_route.tcl)))
$(eval $(call top_stage,6_final,final,$(TOP_DIR)/5_route.odb,$(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB)))

# GDS: KLayout streams the final DEF with the kit cells' layouts, and then adds the
# slice's own GDS. The kit has no layout of its memories, so they stay empty cells.
TOP_CELL_GDS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
TOP_SLICE_GDS ?= $(BUILD)/sde_slice/6_final.gds

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TOP_SLICE_GDS) scripts/merge_block_gds.py
	@mkdir -p $(TOP_DIR)/gds
	@echo "GDS of $(TOP), log in $(TOP_DIR)/logs/6_gds.log"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_DIR)/gds/klayout.lyt --reference-dir $(TOP_DIR) \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(TOP_SLICE_LEF)
	@start=$$(date +%s); GDS_ALLOW_EMPTY='fake.*|sde_slice' klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(TOP_DIR)/6_final.def -rd in_files="$(TOP_CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(TOP_DIR)/gds/6_top_only.gds -rd tech_file=$(TOP_DIR)/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/6_gds.log 2>&1 && \
	klayout -zz -rd top_gds=$(TOP_DIR)/gds/6_top_only.gds -rd block_gds=$(TOP_SLICE_GDS) -rd block_name=sde_slice \
	  -rd allow_empty=fake -rd out_gds=$@ -r scripts/merge_block_gds.py >> $(TOP_DIR)/logs/6_gds.log 2>&1; status=$$?; \
	  echo "GDS took $$(( $$(date +%s) - start )) s"; grep -E "ERROR|WARNING|^merge" $(TOP_DIR)/logs/6_gds.log | sort | uniq -c; exit $$status

# Flat timing: both levels' final netlists, the slice's parasitics once for each of its
# placements, each mode and corner in a session of its own, with the port budgets counted
# from the registers that the top alone counts them from. It fails on any failing end, and
# where a slice's registers lie more than FLAT_CLOCK_OFFSET_LIMIT ps from the top's at SS.
FLAT_DIR := $(TOP_DIR)/flat
FLAT_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RC_SPEF)
FLAT_SLICE_NETLIST ?= $(BUILD)/sde_slice/6_final.v
FLAT_SLICE_SPEF ?= $(SLICE_RC_SPEF)
FLAT_MACROS := $(TOP_MACROS) $(SLICE_MACROS)
FLAT_MODES := func shift
FLAT_CLOCK_OFFSET_LIMIT := 10
flat_corner_libs = $(call corner_libs,$(1)) $(foreach macro,$(FLAT_MACROS),$(LIB_DIR)/$(macro).lib)
flat_view_libs = $(call corner_libs,$(1)) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(BUILD)/sde_slice/views/sde_slice_$(1).lib

flat-timing flat-timing-check: export SDC_FILE := $(TOP_SDC)
flat-timing flat-timing-check: export FLAT_TOP_NETLIST := $(FLAT_TOP_NETLIST)
flat-timing flat-timing-check: export FLAT_TOP_SPEF := $(FLAT_TOP_SPEF)
flat-timing flat-timing-check: export FLAT_SLICE_NETLIST := $(FLAT_SLICE_NETLIST)
flat-timing flat-timing-check: export FLAT_SLICE_SPEF := $(FLAT_SLICE_SPEF)
flat-timing flat-timing-check: export FLAT_CLOCK_OFFSET_LIMIT := $(FLAT_CLOCK_OFFSET_LIMIT)

# one mode at one corner: $(call flat_session,MODE,CORNER,SS_OR_FF,NAME,EXTRA)
define flat_session
echo "flat timing in $(1) mode at $(2), log in $(FLAT_DIR)/$(4).log"; start=$$(date +%s); \
  SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_REFERENCE=$(FLAT_DIR)/$(4).reference \
  FLAT_REFERENCE_LIB_FILES="$(call flat_view_libs,$(3))" \
  $(call run_pnr,scripts/flat_reference.tcl,$(FLAT_DIR)/$(4)_reference.log) || { grep -E "^flat-reference" $(FLAT_DIR)/$(4)_reference.log; false; } && \
  grep -E "^flat-reference: (clk|pclk)" $(FLAT_DIR)/$(4)_reference.log && \
  $(5) SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_REFERENCE=$(FLAT_DIR)/$(4).reference FLAT_REPORT=$(FLAT_DIR)/$(4).rpt \
  FLAT_LIB_FILES="$(call flat_corner_libs,$(3))" $(call run_pnr,scripts/flat_timing.tcl,$(FLAT_DIR)/$(4).log); status=$$?; \
  grep -E "^flat " $(FLAT_DIR)/$(4).log; echo "flat timing in $(1) mode at $(2) took $$(( $$(date +%s) - start )) s"; (exit $$status)
endef

flat-timing: $(TOP_DIR)/6_final.odb $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF) $(BUILD)/sde_slice/views/sde_slice_SS.lib $(BUILD)/sde_slice/views/sde_slice_FF.lib
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	$(call flat_session,func,slow,SS,func_slow) || failed=1; \
	$(call flat_session,func,fast,FF,func_fast) || failed=1; \
	$(call flat_session,shift,slow,SS,shift_slow) || failed=1; \
	$(call flat_session,shift,fast,FF,shift_fast) || failed=1; \
	if [ $$failed = 1 ]; then echo "flat timing: FAIL"; exit 1; fi; echo "flat timing: PASS in every mode at both corners"

# The same in func mode at SS with the core clock tightened by 300 ps, which must fail.
flat-timing-check: $(TOP_DIR)/6_final.odb $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF) $(BUILD)/sde_slice/views/sde_slice_SS.lib
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing check: func mode with 300 ps more setup uncertainty"
	@if $(call flat_session,func,slow,SS,check,FLAT_EXTRA_UNCERTAINTY=300); then \
	  echo "flat timing check: FAIL, the tightened clock passed"; exit 1; fi; \
	grep -E "^flat: FAIL|slow setup: +(across|inside|top)" $(FLAT_DIR)/check.log; echo "flat timing check: PASS, the tightened clock failed"
	@echo "flat timing check: func mode with the clock offset limit at 1 ps"
	@if $(call flat_session,func,slow,SS,check_offset,FLAT_CLOCK_OFFSET_LIMIT=1); then \
	  echo "flat timing check: FAIL, the offsets passed a limit of 1 ps"; exit 1; fi; \
	grep -E "registers are .* over" $(FLAT_DIR)/check_offset.log || { echo "flat timing check: FAIL, no offset was found over the limit"; exit 1; }; \
	echo "flat timing check: PASS, the offsets failed a limit of 1 ps"

# Feed points of the supply bumps, which signoff/sde_top.toml holds as power.sources.
TOP_BUMP_PITCH := 27.0
TOP_BUMP_PAD := 16.0

top-bumps: export BUMP_DEF := $(TOP_DIR)/2_pdn.def
top-bumps: export BUMP_LAYER := M9
top-bumps: export BUMP_PITCH := $(TOP_BUMP_PITCH)
top-bumps: export BUMP_PAD := $(TOP_BUMP_PAD)
top-bumps: export BUMP_OUTPUT := $(TOP_DIR)/bumps.toml
top-bumps: export ADDITIONAL_LEFS := $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(TOP_SLICE_LEF)
top-bumps: $(TOP_DIR)/2_pdn.odb
	@$(call run_pnr,scripts/bump_sources.tcl,$(TOP_DIR)/logs/bumps.log); status=$$?; grep "^bumps" $(TOP_DIR)/logs/bumps.log; exit $$status

# checks of the placed top
top-check: $(TOP_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --level top --def $(TOP_DIR)/3_place.def --settings flow/$(TOP)/setup.tcl \
	  --lef $(SC_LEF) $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(TOP_SLICE_LEF)

# Sign-off times the slice by its views at every corner.
top-early: $(TOP_DIR)/3_place.odb $(foreach corner,TT FF,$(BUILD)/sde_slice/views/sde_slice_$(corner).lib)
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/3_place.def
