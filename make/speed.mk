# Speed classes of the flat top

# This file is read before top.mk, so everything taken from there is expanded
# when the recipe runs. The target times the layouts as they stand and never
# rebuilds them, which lets it run on a build folder that belongs to someone
# else with SPEED_DIR pointing elsewhere.
SPEED_DIR ?= $(FLAT_DIR)
SPEED_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(TOP_SDC) \
  $(BUILD)/sde_slice/views/sde_slice_SS.lib $(BUILD)/sde_slice/views/sde_slice_FF.lib \
  scripts/flat_reference.tcl scripts/speed_classes.tcl

.PHONY: speed-classes

# the inputs of flat timing, passed on the command line of each session
SPEED_ENV = SDC_FILE=$(TOP_SDC) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) SPEED_MEMORIES="$(FLAT_MACROS)"

# one corner in func mode: $(call speed_session,CORNER,SS_OR_FF)
define speed_session
echo "speed classes at $(1), log in $(SPEED_DIR)/speed_classes_$(2).log"; start=$$(date +%s); \
  $(SPEED_ENV) SIGNOFF_MODE=func FLAT_CORNER=$(1) FLAT_REFERENCE=$(SPEED_DIR)/speed_classes_$(2).reference \
  FLAT_REFERENCE_LIB_FILES="$(call flat_view_libs,$(2))" \
  $(call run_pnr,scripts/flat_reference.tcl,$(SPEED_DIR)/speed_classes_$(2)_reference.log) \
  || { grep -E "^flat-reference" $(SPEED_DIR)/speed_classes_$(2)_reference.log; false; } && \
  grep -E "^flat-reference: (clk|pclk)" $(SPEED_DIR)/speed_classes_$(2)_reference.log && \
  $(SPEED_ENV) SIGNOFF_MODE=func FLAT_CORNER=$(1) FLAT_REFERENCE=$(SPEED_DIR)/speed_classes_$(2).reference \
  SPEED_REPORT=$(SPEED_DIR)/speed_classes_$(2).rst FLAT_LIB_FILES="$(call flat_corner_libs,$(2))" \
  $(call run_pnr,scripts/speed_classes.tcl,$(SPEED_DIR)/speed_classes_$(2).log); status=$$?; \
  grep -E "^speed[ :]" $(SPEED_DIR)/speed_classes_$(2).log; \
  echo "speed classes at $(1) took $$(( $$(date +%s) - start )) s"; (exit $$status)
endef

speed-classes:
	@missing=0; for file in $(SPEED_INPUTS); do \
	  [ -s $$file ] || { echo "speed classes: missing $$file"; missing=1; }; done; \
	  [ $$missing = 0 ] || { echo "speed classes: FAIL, build the routed top and slice first"; exit 1; }
	@mkdir -p $(SPEED_DIR)
	@failed=0; \
	$(call speed_session,slow,SS) || failed=1; \
	$(call speed_session,fast,FF) || failed=1; \
	if [ $$failed = 1 ]; then echo "speed classes: FAIL"; exit 1; fi; \
	echo "speed classes: tables in $(SPEED_DIR)/speed_classes_SS.rst and $(SPEED_DIR)/speed_classes_FF.rst"
