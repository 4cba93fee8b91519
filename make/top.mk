# Top level

TOP := sde_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_RTL := $(shell python3 flow/common/rtl_files.py $(TOP) --boxes sde_slice)
TOP_SDC := constraints/$(TOP).sdc
TOP_NETLIST := $(TOP_DIR)/synth/$(TOP).v
TOP_RTL_COPY := $(addprefix $(TOP_DIR)/synth/rtl/,$(notdir $(TOP_RTL)))
TOP_COMMON := $(sort $(wildcard flow/common/*.tcl))
TOP_MACROS := fakeram7_2048x39

# The slice stands in the top as the abstract and slow timing view of its placed layout.
TOP_SLICE_LEF ?= $(BUILD)/sde_slice/views/sde_slice.lef
TOP_SLICE_LIB ?= $(BUILD)/sde_slice/views/sde_slice_SS.lib

# variables of the synthesis script and the layout scripts
$(TOP_DIR)/%: export DESIGN_NAME := $(TOP)
$(TOP_DIR)/%: export VERILOG_FILES := $(TOP_RTL_COPY)
$(TOP_DIR)/%: export SDC_FILE := $(TOP_SDC)
$(TOP_DIR)/%: export SYNTH_BLACKBOXES := sde_slice
$(TOP_DIR)/%: export LIB_FILES := $(STD_LIB_FILES) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(TOP_SLICE_LIB)
$(TOP_DIR)/%: export ADDITIONAL_LEFS := $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(TOP_SLICE_LEF)
$(TOP_DIR)/%: export DONT_USE_CELLS := $(DONT_USE_CELLS)
$(TOP_DIR)/%: export NETLIST := $(TOP_NETLIST)
$(TOP_DIR)/%: export REPORTS_DIR := $(TOP_DIR)/reports
$(TOP_DIR)/%: export LOG_DIR := $(TOP_DIR)/logs
$(TOP_DIR)/%: export SCAN_CHAINS := 8

.PHONY: top top-synth top-floorplan top-pdn top-place top-early top-check

top: top-place
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb

# synthesis, with the slice as a black box
$(TOP_DIR)/stamps/synth: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(wildcard tools/$(TOP)_synth.tcl) $(TOP_SLICE_LIB),$(SYNTH_VERSION) $(STD_LIB_FILES) $(DONT_USE_CELLS))

$(TOP_NETLIST): export RESULTS_DIR := $(TOP_DIR)/synth
$(TOP_NETLIST): $(TOP_DIR)/stamps/synth $(TOP_SLICE_LIB)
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
	$$(call stamp,flow/$(TOP)/$(2).tcl flow/$(TOP)/setup.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(4),$(PNR_VERSION) $(STD_LIB_FILES) $(LAYOUT_DONT_USE))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/stamps/$(1) $(3)
	@mkdir -p $(TOP_DIR)/reports $(TOP_DIR)/logs
	@echo "$(2) of $(TOP), log in $(TOP_DIR)/logs/$(1).log"
	@start=$$$$(date +%s); $$(call run_pnr,flow/$(TOP)/$(2).tcl,$(TOP_DIR)/logs/$(1).log); status=$$$$?; \
	  echo "$(2) took $$$$(( $$$$(date +%s) - start )) s"; exit $$$$status
endef

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_NETLIST) $(TOP_SLICE_LEF)))
$(eval $(call top_stage,2_pdn,pdn,$(TOP_DIR)/1_floorplan.odb))
$(eval $(call top_stage,3_place,place,$(TOP_DIR)/2_pdn.odb,flow/$(TOP)/scan_stitch.tcl $(wildcard tools/$(TOP)_place.tcl)))

# checks of the placed top
top-check: $(TOP_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --level top --def $(TOP_DIR)/3_place.def --settings flow/$(TOP)/setup.tcl \
	  --lef $(SC_LEF) $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(TOP_SLICE_LEF)

# Sign-off times the slice by its views at every corner.
top-early: $(TOP_DIR)/3_place.odb $(foreach corner,TT FF,$(BUILD)/sde_slice/views/sde_slice_$(corner).lib)
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/3_place.def
