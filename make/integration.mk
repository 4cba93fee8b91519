# Integration notes

# This file is read before the level fragments, so its targets and
# prerequisites name the build folders directly, and everything else that
# they define is expanded when a recipe runs.
INTEGRATION_SLICE := $(BUILD)/sde_slice
INTEGRATION_TOP := $(BUILD)/sde_top
INTEGRATION_DIR := $(BUILD)/integration
INTEGRATION_DOC := doc/integration.rst
INTEGRATION_RUN ?= the build of commit $(shell git rev-parse --short HEAD)

.PHONY: integration integration-timing port-budgets port-budgets-selftest clock-figures pin-map pin-map-selftest

# The budget check comes last, so that a finding there leaves the other figures written.
integration: clock-figures pin-map picture port-budgets

# Timing sessions, one mode and corner each: the slice alone with its own
# constraints, the top alone with the slice's timing views, and both levels
# flat with each level's parasitics.
integration_macros = $(if $(filter slice,$(1)),$(SLICE_MACROS),$(if $(filter top,$(1)),$(TOP_MACROS),$(TOP_MACROS) $(SLICE_MACROS)))
integration_libs = $(call corner_libs,$(2)) $(foreach macro,$(call integration_macros,$(1)),$(LIB_DIR)/$(macro).lib) \
  $(if $(filter top,$(1)),$(INTEGRATION_SLICE)/views/sde_slice_$(2).lib)
INTEGRATION_INPUTS := $(foreach level,$(INTEGRATION_SLICE) $(INTEGRATION_TOP),$(addprefix $(level)/6_final.,odb v rc.spef)) \
  scripts/integration_timing.tcl

define integration_session
INTEGRATION_SESSIONS += $(INTEGRATION_DIR)/$(1)_$(2)_$(3).txt
$(INTEGRATION_DIR)/$(1)_$(2)_$(3).txt: export INTEGRATION_LEVEL := $(1)
$(INTEGRATION_DIR)/$(1)_$(2)_$(3).txt: export SIGNOFF_MODE := $(2)
$(INTEGRATION_DIR)/$(1)_$(2)_$(3).txt: export INTEGRATION_CORNER := $(3)
$(INTEGRATION_DIR)/$(1)_$(2)_$(3).txt: export INTEGRATION_OUTPUT := $(INTEGRATION_DIR)/$(1)_$(2)_$(3).txt
$(INTEGRATION_DIR)/$(1)_$(2)_$(3).txt: export LIB_FILES = $$(call integration_libs,$(1),$(3))
$(INTEGRATION_DIR)/$(1)_$(2)_$(3).txt: export SDC_FILE := constraints/sde_$(if $(filter slice,$(1)),slice,top).sdc
$(INTEGRATION_DIR)/$(1)_$(2)_$(3).txt: export FLAT_SLICE_NETLIST := $(INTEGRATION_SLICE)/6_final.v
$(INTEGRATION_DIR)/$(1)_$(2)_$(3).txt: export FLAT_SLICE_SPEF := $(INTEGRATION_SLICE)/6_final.rc.spef
$(INTEGRATION_DIR)/$(1)_$(2)_$(3).txt: export FLAT_TOP_NETLIST := $(INTEGRATION_TOP)/6_final.v
$(INTEGRATION_DIR)/$(1)_$(2)_$(3).txt: export FLAT_TOP_SPEF := $(INTEGRATION_TOP)/6_final.rc.spef
$(INTEGRATION_DIR)/$(1)_$(2)_$(3).txt: $(INTEGRATION_INPUTS) constraints/sde_$(if $(filter slice,$(1)),slice,top).sdc \
  $(if $(filter top,$(1)),$(INTEGRATION_SLICE)/views/sde_slice_$(3).lib)
	@mkdir -p $(INTEGRATION_DIR)
	@echo "integration timing: $(1) in $(2) mode at $(3), log in $(INTEGRATION_DIR)/$(1)_$(2)_$(3).log"
	@start=$$$$(date +%s); $$(call run_pnr,scripts/integration_timing.tcl,$(INTEGRATION_DIR)/$(1)_$(2)_$(3).log) \
	  || { rm -f $$@; grep -iE "error" $(INTEGRATION_DIR)/$(1)_$(2)_$(3).log | head -5; exit 1; }; \
	  echo "integration timing: $(1) in $(2) mode at $(3) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(foreach level,slice flat,$(foreach mode,func shift,$(foreach corner,SS FF, \
  $(eval $(call integration_session,$(level),$(mode),$(corner))))))
$(foreach corner,SS FF,$(eval $(call integration_session,top,func,$(corner))))

integration-timing: $(INTEGRATION_SESSIONS)

# Slice port budgets against the flat slack of all four placements. The
# table in the integration notes is rewritten, and a port whose flat slack
# is below its slack in the slice's own timing fails the target.
port-budgets: $(filter-out $(INTEGRATION_DIR)/top_%,$(INTEGRATION_SESSIONS)) scripts/port_budgets.py
	python3 scripts/port_budgets.py --results $(INTEGRATION_DIR) --doc $(INTEGRATION_DOC) --run "$(INTEGRATION_RUN)"

# Clock insertion delay and skew of the slice, the top and both flat.
clock-figures: $(filter %_func_SS.txt %_func_FF.txt,$(INTEGRATION_SESSIONS)) scripts/clock_figures.py
	python3 scripts/clock_figures.py --results $(INTEGRATION_DIR) --doc $(INTEGRATION_DOC) --run "$(INTEGRATION_RUN)"

# Pin map of the routed top by edge, from its DEF.
pin-map: $(INTEGRATION_TOP)/6_final.odb scripts/pin_map.py
	python3 scripts/pin_map.py --def $(INTEGRATION_TOP)/6_final.def --doc $(INTEGRATION_DOC) --run "$(INTEGRATION_RUN)"

# Layout pictures of the routed top for the README and of the routed slice for
# the floorplan guide, each with its groups coloured and labelled.
.PHONY: picture
PICTURE_DIR := doc/images

picture: export QT_QPA_PLATFORM = offscreen
picture: $(INTEGRATION_TOP)/6_final.odb $(INTEGRATION_SLICE)/6_final.odb $(INTEGRATION_SLICE)/views/sde_slice.lef \
  scripts/layout_picture.tcl
	@mkdir -p $(INTEGRATION_DIR)
	@echo "picture: top, log in $(INTEGRATION_DIR)/picture_top.log"
	@PICTURE_LEVEL=top PICTURE_DEF=$(INTEGRATION_TOP)/6_final.def PICTURE_WIRE_LAYER=M7 PICTURE_RESOLUTION=0.5 \
	  PICTURE_LEFS="$(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(INTEGRATION_SLICE)/views/sde_slice.lef" \
	  PICTURE_PNG=$(PICTURE_DIR)/sde_top_layout.png \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(INTEGRATION_DIR)/picture_top.log 2>&1 \
	  || { tail -5 $(INTEGRATION_DIR)/picture_top.log; exit 1; }
	@grep "^picture: [0-9]" $(INTEGRATION_DIR)/picture_top.log
	@echo "picture: slice, log in $(INTEGRATION_DIR)/picture_slice.log"
	@PICTURE_LEVEL=slice PICTURE_DEF=$(INTEGRATION_SLICE)/6_final.def PICTURE_WIRE_LAYER= PICTURE_RESOLUTION=0.25 \
	  PICTURE_LEFS="$(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  PICTURE_PNG=$(PICTURE_DIR)/sde_slice_layout.png \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(INTEGRATION_DIR)/picture_slice.log 2>&1 \
	  || { tail -5 $(INTEGRATION_DIR)/picture_slice.log; exit 1; }
	@grep "^picture: [0-9]" $(INTEGRATION_DIR)/picture_slice.log

# Bad inputs of the budget and pin-map scripts: the committed cases pass, and
# copies with a flat slack below the slice's own, an unread line, a missing
# session or a frame-bus exit off its track must fail.
BUDGET_CASES := tests/cases/port_budgets
PIN_CASES := tests/cases/pin_map

port-budgets-selftest: scripts/port_budgets.py
	@work=$(INTEGRATION_DIR)/selftest/budgets; rm -rf $$work; \
	for case in good finding unread missing; do \
	  mkdir -p $$work/$$case && cp $(BUDGET_CASES)/* $$work/$$case/ && \
	  printf 'Case\n====\n\n.. begin port_budgets, written by scripts/port_budgets.py\n.. end port_budgets\n' > $$work/$$case/doc.rst; \
	done; \
	sed -i 's/^bit u_slice_se data\[1\] 145.0 24.0$$/bit u_slice_se data[1] 145.0 5.0/' $$work/finding/flat_func_FF.txt; \
	echo "port u_slice_nw data input two 1.0 1.0" >> $$work/unread/flat_shift_SS.txt; \
	rm $$work/missing/slice_shift_FF.txt; \
	grep -q "data\[1\] 145.0 5.0" $$work/finding/flat_func_FF.txt || { echo "port-budgets selftest: the finding was not made"; exit 1; }; \
	python3 scripts/port_budgets.py --results $$work/good --doc $$work/good/doc.rst --run "the good case" > $$work/good.log 2>&1 \
	  || { cat $$work/good.log; echo "port-budgets selftest: FAIL, the good case failed"; exit 1; }; \
	echo "port-budgets selftest: the good case passed"; \
	for case in finding unread missing; do \
	  if python3 scripts/port_budgets.py --results $$work/$$case --doc $$work/$$case/doc.rst --run "the $$case case" > $$work/$$case.log 2>&1; then \
	    echo "port-budgets selftest: FAIL, the $$case case passed"; exit 1; fi; \
	  echo "port-budgets selftest: the $$case case failed: $$(grep -E 'FAIL|error' $$work/$$case.log | tail -1)"; \
	done; \
	echo "port-budgets selftest: PASS"

pin-map-selftest: scripts/pin_map.py
	@work=$(INTEGRATION_DIR)/selftest/pins; rm -rf $$work; mkdir -p $$work; \
	printf 'Case\n====\n\n.. begin pin_map, written by scripts/pin_map.py\n.. end pin_map\n' > $$work/doc.rst; \
	sed 's/FIXED ( 4176 128 )/FIXED ( 4304 128 )/' $(PIN_CASES)/good.def > $$work/moved.def; \
	grep -v "^PINS\|END PINS" $(PIN_CASES)/good.def | sed '/^    - /,$$d' > $$work/nopins.def; \
	python3 scripts/pin_map.py --def $(PIN_CASES)/good.def --config $(PIN_CASES)/sources.toml --doc $$work/doc.rst \
	  --run "the good case" > $$work/good.log 2>&1 || { cat $$work/good.log; echo "pin-map selftest: FAIL, the good case failed"; exit 1; }; \
	echo "pin-map selftest: the good case passed"; \
	for case in moved nopins; do \
	  if python3 scripts/pin_map.py --def $$work/$$case.def --config $(PIN_CASES)/sources.toml --doc $$work/doc.rst \
	    --run "the $$case case" > $$work/$$case.log 2>&1; then echo "pin-map selftest: FAIL, the $$case case passed"; exit 1; fi; \
	  echo "pin-map selftest: the $$case case failed: $$(grep error $$work/$$case.log | head -1)"; \
	done; \
	echo "pin-map selftest: PASS"
