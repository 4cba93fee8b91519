# Slice level

SLICE := sde_slice
SLICE_DIR := $(BUILD)/$(SLICE)
SLICE_RTL := $(shell python3 flow/common/rtl_files.py $(SLICE))
SLICE_SDC := constraints/$(SLICE).sdc
SLICE_NETLIST := $(SLICE_DIR)/synth/$(SLICE).v
SLICE_RTL_COPY := $(addprefix $(SLICE_DIR)/synth/rtl/,$(notdir $(SLICE_RTL)))
SLICE_COMMON := $(sort $(wildcard flow/common/*.tcl tools/repair.tcl))
SLICE_MACROS := fakeram7_256x32 fakeregfile_64x64

# The placer, tree builder and router give results that depend on their thread count, so
# every build of the slice, in CI and at sign-off alike, runs its stages on 8 threads.
SLICE_THREADS := 8
$(SLICE_DIR)/%: export NUM_CORES := $(SLICE_THREADS)

# variables of the synthesis script and the layout scripts
$(SLICE_DIR)/%: export DESIGN_NAME := $(SLICE)
$(SLICE_DIR)/%: export VERILOG_FILES := $(SLICE_RTL_COPY)
$(SLICE_DIR)/%: export SDC_FILE := $(SLICE_SDC)
$(SLICE_DIR)/%: export SYNTH_BLACKBOXES :=
$(SLICE_DIR)/%: export LIB_FILES := $(STD_LIB_FILES) $(foreach macro,$(SLICE_MACROS),$(LIB_DIR)/$(macro).lib)
$(SLICE_DIR)/%: export ADDITIONAL_LEFS := $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
$(SLICE_DIR)/%: export DONT_USE_CELLS := $(DONT_USE_CELLS)
$(SLICE_DIR)/%: export NETLIST := $(SLICE_NETLIST)
$(SLICE_DIR)/%: export REPORTS_DIR := $(SLICE_DIR)/reports
$(SLICE_DIR)/%: export LOG_DIR := $(SLICE_DIR)/logs

.PHONY: slice-check slice slice-synth slice-floorplan slice-pdn slice-place slice-cts slice-grt slice-route slice-final slice-gds slice-handoff slice-views slice-budget-views budget-view-selftest slice-equiv slice-early

slice: slice-final
slice-synth: $(SLICE_NETLIST)
slice-floorplan: $(SLICE_DIR)/1_floorplan.odb
slice-pdn: $(SLICE_DIR)/2_pdn.odb
slice-place: $(SLICE_DIR)/3_place.odb
slice-cts: $(SLICE_DIR)/4_cts.odb
slice-grt: $(SLICE_DIR)/5_1_grt.odb
slice-route: $(SLICE_DIR)/5_2_route.odb
slice-final: $(SLICE_DIR)/6_final.odb
slice-gds: $(SLICE_DIR)/6_final.gds
slice-handoff: slice-gds slice-views

# synthesis
$(SLICE_DIR)/stamps/synth: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) $(wildcard tools/$(SLICE)_synth.tcl),$(SYNTH_VERSION) $(STD_LIB_FILES) $(DONT_USE_CELLS))

$(SLICE_NETLIST): export RESULTS_DIR := $(SLICE_DIR)/synth
$(SLICE_NETLIST): $(SLICE_DIR)/stamps/synth
	@mkdir -p $(dir $@) $(SLICE_DIR)/reports $(SLICE_DIR)/logs
	@rm -rf $(SLICE_DIR)/synth/rtl && mkdir -p $(SLICE_DIR)/synth/rtl && cp $(SLICE_RTL) $(SLICE_DIR)/synth/rtl/
	@echo "synthesis of $(SLICE), log in $(SLICE_DIR)/logs/synth.log"
	@start=$$(date +%s); $(call run_synth,$(SLICE_DIR)/logs/synth.log); status=$$?; \
	  echo "synthesis took $$(( $$(date +%s) - start )) s"; \
	  grep -E '^(cells|registers|area|worst slack)' $(SLICE_DIR)/reports/synth_results.txt || true; exit $$status

# layout stages, each from the database of the one before
$(SLICE_DIR)/%.odb: export RESULTS_DIR := $(SLICE_DIR)
$(SLICE_DIR)/%.odb: export DONT_USE_CELLS := $(LAYOUT_DONT_USE)
$(SLICE_DIR)/%.odb: export SLOW_LIB_FILES := $(STD_LIB_FILES) $(foreach macro,$(SLICE_MACROS),$(LIB_DIR)/$(macro).lib)
$(SLICE_DIR)/%.odb: export FAST_LIB_FILES := $(call corner_libs,FF) $(foreach macro,$(SLICE_MACROS),$(LIB_DIR)/$(macro).lib)

define slice_stage
$(SLICE_DIR)/stamps/$(1): FORCE
	$$(call stamp,flow/$(SLICE)/$(2).tcl flow/$(SLICE)/setup.tcl $(SLICE_COMMON) $(SLICE_SDC) $(4),$(PNR_VERSION) $(STD_LIB_FILES) $(call corner_libs,FF) $(LAYOUT_DONT_USE))

$(SLICE_DIR)/$(1).odb: $(SLICE_DIR)/stamps/$(1) $(3)
	@mkdir -p $(SLICE_DIR)/reports $(SLICE_DIR)/logs
	@echo "$(2) of $(SLICE), log in $(SLICE_DIR)/logs/$(1).log"
	@start=$$$$(date +%s); $$(call run_pnr,flow/$(SLICE)/$(2).tcl,$(SLICE_DIR)/logs/$(1).log); status=$$$$?; \
	  echo "$(2) took $$$$(( $$$$(date +%s) - start )) s"; exit $$$$status
endef

$(eval $(call slice_stage,1_floorplan,floorplan,$(SLICE_NETLIST)))
$(eval $(call slice_stage,2_pdn,pdn,$(SLICE_DIR)/1_floorplan.odb))
$(eval $(call slice_stage,3_place,place,$(SLICE_DIR)/2_pdn.odb))
$(eval $(call slice_stage,4_cts,clock,$(SLICE_DIR)/3_place.odb,$(wildcard tools/$(SLICE)_cts.tcl)))
$(eval $(call slice_stage,5_1_grt,global_route,$(SLICE_DIR)/4_cts.odb))
$(eval $(call slice_stage,5_2_route,route,$(SLICE_DIR)/5_1_grt.odb))
$(eval $(call slice_stage,6_final,finish,$(SLICE_DIR)/5_2_route.odb))

# GDS: KLayout streams the final DEF and merges the kit cells' layouts. The kit has no
# layout of its memories, so they stay empty cells, and the technology file is written per
# run because its LEF paths count from the DEF's folder.
SLICE_CELL_GDS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
SLICE_EMPTY_CELLS := fake.*

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.odb
	@mkdir -p $(SLICE_DIR)/gds
	@echo "GDS of $(SLICE), log in $(SLICE_DIR)/logs/6_gds.log"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(SLICE_DIR)/gds/klayout.lyt --reference-dir $(SLICE_DIR) \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
	@start=$$(date +%s); GDS_ALLOW_EMPTY='$(SLICE_EMPTY_CELLS)' klayout -zz -rd design_name=$(SLICE) \
	  -rd in_def=$(SLICE_DIR)/6_final.def -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(SLICE_DIR)/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_DIR)/logs/6_gds.log 2>&1; status=$$?; \
	  echo "GDS took $$(( $$(date +%s) - start )) s"; grep -E "ERROR|WARNING" $(SLICE_DIR)/logs/6_gds.log | sort | uniq -c; exit $$status

# abstract and timing views for the top, one corner a session, from the last stage
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEW_CORNERS := SS TT FF
SLICE_VIEWS := $(SLICE_DIR)/views/$(SLICE).lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_DIR)/views/$(SLICE)_$(corner).lib)
slice-views: $(SLICE_VIEWS)

$(SLICE_DIR)/views/%: export RESULTS_DIR := $(SLICE_DIR)
$(SLICE_DIR)/views/%: export DONT_USE_CELLS := $(LAYOUT_DONT_USE)
$(SLICE_DIR)/views/%: export VIEW_STAGE := $(SLICE_VIEW_STAGE)

# The views read sign-off's parasitics and time as sign-off does. An empty
# SLICE_VIEW_SPEF reads the router's extraction of the stage instead.
SLICE_VIEW_SPEF ?= $(SLICE_RC_SPEF)
$(SLICE_DIR)/views/%: export VIEW_SPEF := $(SLICE_VIEW_SPEF)

$(SLICE_DIR)/stamps/views: FORCE
	$(call stamp,flow/$(SLICE)/abstract.tcl flow/$(SLICE)/views.tcl flow/$(SLICE)/setup.tcl tools/timer.tcl scripts/open_pin_edge.py $(SLICE_COMMON) $(SLICE_SDC),$(PNR_VERSION) $(LAYOUT_DONT_USE) $(SLICE_VIEW_STAGE) $(SLICE_VIEW_SPEF))

$(SLICE_DIR)/views/$(SLICE).lef: $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb $(SLICE_DIR)/stamps/views
	@mkdir -p $(dir $@)
	@echo "abstract of $(SLICE) from $(SLICE_VIEW_STAGE), log in $(SLICE_DIR)/logs/abstract.log"
	@$(call run_pnr,flow/$(SLICE)/abstract.tcl,$(SLICE_DIR)/logs/abstract.log)
	python3 scripts/open_pin_edge.py $@

$(SLICE_DIR)/views/$(SLICE)_%.lib: export VIEW_CORNER = $*
$(SLICE_DIR)/views/$(SLICE)_%.lib: export LIB_FILES = $(call corner_libs,$*) $(foreach macro,$(SLICE_MACROS),$(LIB_DIR)/$(macro).lib)
$(SLICE_DIR)/views/$(SLICE)_%.lib: $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb $(SLICE_VIEW_SPEF) $(SLICE_DIR)/stamps/views
	@mkdir -p $(dir $@)
	@echo "timing view of $(SLICE) at $* from $(SLICE_VIEW_STAGE), log in $(SLICE_DIR)/logs/view_$*.log"
	@start=$$(date +%s); $(call run_pnr,flow/$(SLICE)/views.tcl,$(SLICE_DIR)/logs/view_$*.log); status=$$?; \
	  echo "view at $* took $$(( $$(date +%s) - start )) s"; exit $$status

# Budget views for the top's layout repairs: at FF the early arcs of each
# output moved to the earliest change that the slice's budget allows, at SS
# the late arcs to the latest, from the slice's own timing at that corner in
# each mode, as the port budgets read it (scripts/budget_view.py). The 0.95
# and 1.05 are the derates that the top's constraints give the view. Sign-off
# and flat timing read the plain views.
SLICE_BUDGET_DIR := $(SLICE_DIR)/budget
SLICE_BUDGET_VIEWS := $(foreach corner,SS FF,$(SLICE_BUDGET_DIR)/$(SLICE)_$(corner).lib)
SLICE_BUDGET_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS FF,$(SLICE_BUDGET_DIR)/slice_$(mode)_$(corner).txt))
budget_arcs = $(if $(filter FF,$(1)),early,late)
budget_derate = $(if $(filter FF,$(1)),0.95,1.05)
slice-budget-views: $(SLICE_BUDGET_VIEWS)

define slice_budget_session
$(SLICE_BUDGET_DIR)/slice_$(1)_$(2).txt: export INTEGRATION_LEVEL := slice
$(SLICE_BUDGET_DIR)/slice_$(1)_$(2).txt: export SIGNOFF_MODE := $(1)
$(SLICE_BUDGET_DIR)/slice_$(1)_$(2).txt: export INTEGRATION_CORNER := $(2)
$(SLICE_BUDGET_DIR)/slice_$(1)_$(2).txt: export INTEGRATION_OUTPUT := $(SLICE_BUDGET_DIR)/slice_$(1)_$(2).txt
$(SLICE_BUDGET_DIR)/slice_$(1)_$(2).txt: export LIB_FILES := $(call corner_libs,$(2)) $(foreach macro,$(SLICE_MACROS),$(LIB_DIR)/$(macro).lib)
$(SLICE_BUDGET_DIR)/slice_$(1)_$(2).txt: export FLAT_SLICE_NETLIST := $(SLICE_DIR)/6_final.v
$(SLICE_BUDGET_DIR)/slice_$(1)_$(2).txt: export FLAT_SLICE_SPEF := $(SLICE_RC_SPEF)
$(SLICE_BUDGET_DIR)/slice_$(1)_$(2).txt: $(SLICE_DIR)/6_final.odb $(SLICE_RC_SPEF) $(SLICE_SDC) scripts/integration_timing.tcl
	@mkdir -p $$(dir $$@)
	@$$(call run_pnr,scripts/integration_timing.tcl,$$(@:.txt=.log)) \
	  || { rm -f $$@; grep -iE "error" $$(@:.txt=.log) | head -5; exit 1; }
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call slice_budget_session,$(mode),$(corner)))))

$(SLICE_BUDGET_DIR)/$(SLICE)_%.lib: $(SLICE_DIR)/views/$(SLICE)_%.lib $(SLICE_BUDGET_SESSIONS) scripts/budget_view.py scripts/port_budgets.py
	python3 scripts/budget_view.py --view $< --results $(SLICE_BUDGET_DIR) --corner $* --modes func shift \
	  --arcs $(call budget_arcs,$*) --derate $(call budget_derate,$*) --early-note "$(VIEW_EARLY_NOTE)" --out $@

# Bad inputs of the budget view: the committed case, given the header line of
# the views' writer, moves each arc by its slack over the derate, and a view
# that does not say where its early arcs stand, a budgeted output missing from
# the view, an unread line in the slack file and an output without a minimum
# delay must fail.
BUDGET_VIEW_CASE := tests/cases/budget_view
budget-view-selftest: scripts/budget_view.py scripts/port_budgets.py
	@work=$(SLICE_BUDGET_DIR)/selftest; rm -rf $$work; \
	for case in good noearly missing unread nomin; do mkdir -p $$work/$$case && cp $(BUDGET_VIEW_CASE)/* $$work/$$case/; done; \
	for case in good missing unread nomin; do sed -i 's|^  delay_model|  /* $(VIEW_EARLY_NOTE) */\n&|' $$work/$$case/view.lib; done; \
	sed -i 's/pin("q\[1\]")/pin("q[2]")/' $$work/missing/view.lib; \
	echo "bit - q[1] fifty 19.0" >> $$work/unread/slice_shift_FF.txt; \
	sed -i '/-min -add_delay \[get_ports {result}\]/d' $$work/nomin/slice_func_FF.sdc; \
	python3 scripts/budget_view.py --view $$work/good/view.lib --results $$work/good --arcs early --derate 0.95 --early-note "$(VIEW_EARLY_NOTE)" \
	  --out $$work/good/early.lib > $$work/good.log 2>&1 \
	  && python3 scripts/budget_view.py --view $$work/good/view.lib --results $$work/good --arcs late --derate 1.05 --early-note "$(VIEW_EARLY_NOTE)" \
	  --out $$work/good/late.lib >> $$work/good.log 2>&1 \
	  || { cat $$work/good.log; echo "budget-view selftest: FAIL, the good case failed"; exit 1; }; \
	grep -q 'values("68.42,78.42"' $$work/good/early.lib && grep -q 'values("80.00,90.00"' $$work/good/early.lib \
	  && grep -q 'values("257.14,267.14"' $$work/good/late.lib && grep -q 'values("266.67,276.67"' $$work/good/late.lib \
	  && [ $$(grep -c 'values("200,210"' $$work/good/early.lib) -eq 5 ] && [ $$(grep -c 'values("100,110"' $$work/good/early.lib) -eq 2 ] \
	  && [ $$(grep -c 'values("100,110"' $$work/good/late.lib) -eq 5 ] \
	  || { echo "budget-view selftest: FAIL, the good case moved the wrong arcs or by the wrong time"; exit 1; }; \
	echo "budget-view selftest: the good case moved each arc by its slack"; \
	for case in noearly missing unread nomin; do \
	  if python3 scripts/budget_view.py --view $$work/$$case/view.lib --results $$work/$$case --arcs early --derate 0.95 --early-note "$(VIEW_EARLY_NOTE)" \
	    --out $$work/$$case/early.lib > $$work/$$case.log 2>&1; then echo "budget-view selftest: FAIL, the $$case case passed"; exit 1; fi; \
	  echo "budget-view selftest: the $$case case failed: $$(grep -E 'error' $$work/$$case.log | tail -1)"; \
	done; \
	echo "budget-view selftest: PASS"

# checks of the placed slice
slice-check: $(SLICE_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --level slice --def $(SLICE_DIR)/3_place.def --settings flow/$(SLICE)/setup.tcl \
	  --lef $(SC_LEF) $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

slice-early: $(SLICE_DIR)/3_place.odb
	signoff run signoff/$(SLICE).toml --early $(SLICE_DIR)/3_place.def

# equivalence of the last netlist, the routed one unless another stage is named
SLICE_EQUIV_STAGE ?= 6_final
slice-equiv: export RESULTS_DIR := $(SLICE_DIR)/synth
slice-equiv: export VERILOG_FILES := $(SLICE_RTL_COPY)
slice-equiv: export LIB_FILES := $(STD_LIB_FILES) $(foreach macro,$(SLICE_MACROS),$(LIB_DIR)/$(macro).lib)
slice-equiv: SCAN_OUT_PORTS := scan_out
slice-equiv: $(SLICE_DIR)/$(SLICE_EQUIV_STAGE).odb
	$(call run_equiv,$(SLICE),$(SLICE_DIR)/$(SLICE_EQUIV_STAGE).v,$(SLICE_DIR)/logs/equiv.log)
