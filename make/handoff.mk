# Hand-off views for chip integration

# This file is read before the level fragments, so its targets, prerequisites
# and simple variables name the build folders directly.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SLICE := $(BUILD)/sde_slice
HANDOFF_TOP := $(BUILD)/sde_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

.PHONY: handoff top-views handoff-views top-abstract-selftest liberty-check liberty-check-selftest

$(addprefix $(HANDOFF_SLICE)/6_final.,v spef sdc): $(HANDOFF_SLICE)/6_final.odb ;
$(addprefix $(HANDOFF_TOP)/6_final.,v spef sdc): $(HANDOFF_TOP)/6_final.odb ;

# The views of both levels follow the content of their scripts, as the stages do.
$(HANDOFF_SLICE)/stamps/handoff: FORCE
	$(call stamp,scripts/corner_spef.tcl scripts/via_resistance.tcl scripts/mode_sdc.tcl $(SLICE_COMMON) constraints/sde_slice.sdc,$(PNR_VERSION) $(STD_LIB_FILES) $(LAYOUT_DONT_USE))

$(HANDOFF_TOP)/stamps/handoff: FORCE
	$(call stamp,scripts/corner_spef.tcl scripts/via_resistance.tcl scripts/mode_sdc.tcl tools/timer.tcl flow/sde_top/abstract.tcl flow/sde_top/views.tcl flow/sde_top/setup.tcl \
	  scripts/abstract_pins.py $(TOP_COMMON) constraints/sde_top.sdc,$(PNR_VERSION) $(HANDOFF_CORNERS) $(LAYOUT_DONT_USE) $(subst ',,$(TOP_PIN_EDGES)))

$(HANDOFF_TOP)/stamps/liberty_check: FORCE
	$(call stamp,scripts/liberty_check.tcl tools/timer.tcl,$(PNR_VERSION) $(LIBERTY_CHECK_PORTS) $(LIBERTY_CHECK_LOAD))

# Parasitics of one level's final layout, written once for each corner:
# $(call corner_spef,LEVEL,DIR)
define corner_spef
	@mkdir -p $(2)/views $(2)/logs
	@echo "parasitics of $(1) at $(HANDOFF_CORNERS), log in $(2)/logs/spef.log"
	@start=$$(date +%s); \
	  DESIGN_NAME=$(1) SPEF_DB=$(2)/6_final.odb SPEF_DIR=$(2)/views SPEF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(call run_pnr,scripts/corner_spef.tcl,$(2)/logs/spef.log); status=$$?; \
	  echo "parasitics of $(1) took $$(( $$(date +%s) - start )) s"; exit $$status
endef

# Constraints of one level's final layout as read in one mode, with the
# budget references resolved on its extracted tree: $(call mode_sdc,LEVEL,DIR,MODE)
define mode_sdc
	@mkdir -p $(2)/views $(2)/logs
	@echo "constraints of $(1) in $(3) mode, log in $(2)/logs/sdc_$(3).log"
	@SIGNOFF_MODE=$(3) RESULTS_DIR=$(2) VIEW_STAGE=6_final MODE_SDC=$@ MODE_SPEF=$(2)/views/$(1)_SS.spef \
	  $(call run_pnr,scripts/mode_sdc.tcl,$(2)/logs/sdc_$(3).log); status=$$?; grep "^sdc:" $(2)/logs/sdc_$(3).log; exit $$status
endef

# slice parasitics and constraints
SLICE_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/views/sde_slice_$(corner).spef)
SLICE_MODE_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SLICE)/views/sde_slice_$(mode).sdc)

$(SLICE_SPEF) &: $(HANDOFF_SLICE)/6_final.odb $(HANDOFF_SLICE)/stamps/handoff
	$(call corner_spef,sde_slice,$(HANDOFF_SLICE))

$(SLICE_MODE_SDC): $(HANDOFF_SLICE)/views/sde_slice_%.sdc: $(HANDOFF_SLICE)/6_final.odb $(HANDOFF_SLICE)/views/sde_slice_SS.spef $(HANDOFF_SLICE)/stamps/handoff
	$(call mode_sdc,sde_slice,$(HANDOFF_SLICE),$*)

# top parasitics and constraints
TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/views/sde_top_$(corner).spef)
TOP_MODE_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/views/sde_top_$(mode).sdc)

$(TOP_SPEF) &: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/stamps/handoff
	$(call corner_spef,sde_top,$(HANDOFF_TOP))

$(TOP_MODE_SDC): $(HANDOFF_TOP)/views/sde_top_%.sdc: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/views/sde_top_SS.spef $(HANDOFF_SLICE)/views/sde_slice_SS.lib $(HANDOFF_TOP)/stamps/handoff
	$(call mode_sdc,sde_top,$(HANDOFF_TOP),$*)

# The top's timing views and their own check read its constraints without the
# driving cells, which a timing model would count into every arc.
TOP_MODEL_SDC := $(HANDOFF_TOP)/views/model/sde_top.sdc

$(TOP_MODEL_SDC): constraints/sde_top.sdc
	@mkdir -p $(dir $@)
	@grep -v '^[[:space:]]*set_driving_cell' $< > $@.new; \
	  dropped=$$(( $$(wc -l < $<) - $$(wc -l < $@.new) )); \
	  if [ $$dropped -eq 0 ] || grep -q 'set_driving_cell' $@.new || grep '^[[:space:]]*set_driving_cell.*\\$$' $<; then \
	    echo "views: cannot leave the driving cells out of $<"; rm -f $@.new; exit 1; fi; \
	  mv $@.new $@; echo "views: $@ leaves out $$dropped set_driving_cell line(s) of $<"

# top abstract and timing views, one corner a session
TOP_LEF_VIEW := $(HANDOFF_TOP)/views/sde_top.lef
TOP_VIEW_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/views/sde_top_$(corner).lib)
top-views: $(TOP_LEF_VIEW) $(TOP_VIEW_LIBS) $(TOP_SPEF) $(TOP_MODE_SDC)
handoff-views: top-views slice-views $(SLICE_SPEF) $(SLICE_MODE_SDC)

$(HANDOFF_TOP)/views/%: export RESULTS_DIR := $(HANDOFF_TOP)
$(HANDOFF_TOP)/views/%: export DONT_USE_CELLS := $(LAYOUT_DONT_USE)
$(HANDOFF_TOP)/views/%: export VIEW_STAGE := 6_final

# The pins' edges and layers that the abstract must show, first match first.
TOP_PIN_EDGES := 'fbus_in*=north:M7' 'fbus_out*=south:M7' 'm_axis_*=east:M4' '*=west:M4'
TOP_ABSTRACT_PINS = python3 -B scripts/abstract_pins.py --tech-lef $(TECH_LEF) --supply-layer M9 $(addprefix --edge ,$(TOP_PIN_EDGES))

$(TOP_LEF_VIEW): $(HANDOFF_TOP)/6_final.odb $(HANDOFF_SLICE)/views/sde_slice_SS.lib $(HANDOFF_TOP)/stamps/handoff
	@mkdir -p $(dir $@) $(HANDOFF_TOP)/views/model
	@echo "abstract of sde_top, log in $(HANDOFF_TOP)/logs/abstract.log"
	@$(call run_pnr,flow/sde_top/abstract.tcl,$(HANDOFF_TOP)/logs/abstract.log)
	@grep "^abstract:" $(HANDOFF_TOP)/logs/abstract.log
	@cp $@ $(HANDOFF_TOP)/views/model/sde_top_unopened.lef
	@$(TOP_ABSTRACT_PINS) $@

$(HANDOFF_TOP)/views/sde_top_%.lib: export VIEW_CORNER = $*
$(HANDOFF_TOP)/views/sde_top_%.lib: export VIEW_SPEF = $(HANDOFF_TOP)/views/sde_top_$*.spef
$(HANDOFF_TOP)/views/sde_top_%.lib: export SDC_FILE := $(TOP_MODEL_SDC)
$(HANDOFF_TOP)/views/sde_top_%.lib: export SIGNOFF_MODE := func
$(HANDOFF_TOP)/views/sde_top_%.lib: export LIB_FILES = $(call corner_libs,$*) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(HANDOFF_SLICE)/views/sde_slice_$*.lib

$(TOP_VIEW_LIBS): $(HANDOFF_TOP)/views/sde_top_%.lib: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/views/sde_top_%.spef $(HANDOFF_SLICE)/views/sde_slice_%.lib \
  $(TOP_MODEL_SDC) $(HANDOFF_TOP)/stamps/handoff
	@mkdir -p $(dir $@)
	@echo "timing view of sde_top at $*, log in $(HANDOFF_TOP)/logs/view_$*.log"
	@start=$$(date +%s); $(call run_pnr,flow/sde_top/views.tcl,$(HANDOFF_TOP)/logs/view_$*.log); status=$$?; \
	  grep "^views:" $(HANDOFF_TOP)/logs/view_$*.log; echo "view at $* took $$(( $$(date +%s) - start )) s"; exit $$status

# Own check of the top's Liberty: the required times of a few inputs and the
# arrival times of a few outputs of each interface, from the model and from
# static timing of the routed top at the same corner.
LIBERTY_CHECK_DIR := $(HANDOFF_TOP)/liberty_check
LIBERTY_CHECK_PORTS := s_axis_tdata[0] s_axis_tdata[127] s_axis_tuser[12] s_axis_tlast s_axis_tvalid s_axis_tready \
  m_axis_tdata[0] m_axis_tdata[58] m_axis_tlast m_axis_tvalid m_axis_tready \
  fbus_in[0] fbus_in[263] fbus_in[527] fbus_out[0] fbus_out[263] fbus_out[527] \
  apb_paddr[0] apb_paddr[11] apb_psel apb_penable apb_pwrite apb_pwdata[31] apb_prdata[0] apb_prdata[31] apb_pready apb_pslverr
LIBERTY_CHECK_LOAD := 4

# The model's output tables are linear in the load between their points, where
# the timer computes each load on its own, and that departs by up to about a
# picosecond at the sign-off load of 4 fF. The input arcs are read at their
# first points and match exactly. 2 ps covers the interpolation and still
# fails an arc that is off by a fraction of a gate delay.
LIBERTY_CHECK_TOLERANCE := 2.0
LIBERTY_CHECK_TIMING := $(foreach corner,$(HANDOFF_CORNERS),$(LIBERTY_CHECK_DIR)/timing_$(corner).txt)

$(LIBERTY_CHECK_DIR)/timing_%.txt: export LIB_FILES = $(call corner_libs,$*) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(HANDOFF_SLICE)/views/sde_slice_$*.lib
$(LIBERTY_CHECK_DIR)/timing_%.txt: export CHECK_CORNER = $*
$(LIBERTY_CHECK_DIR)/timing_%.txt: export CHECK_OUTPUT = $@
$(LIBERTY_CHECK_DIR)/timing_%.txt: export CHECK_SPEF = $(HANDOFF_TOP)/views/sde_top_$*.spef
$(LIBERTY_CHECK_DIR)/timing_%.txt: export CHECK_NETLIST := $(HANDOFF_TOP)/6_final.v
$(LIBERTY_CHECK_DIR)/timing_%.txt: export CHECK_PORTS := $(LIBERTY_CHECK_PORTS)
$(LIBERTY_CHECK_DIR)/timing_%.txt: export CHECK_LOAD := $(LIBERTY_CHECK_LOAD)
$(LIBERTY_CHECK_DIR)/timing_%.txt: export SDC_FILE := $(TOP_MODEL_SDC)
$(LIBERTY_CHECK_DIR)/timing_%.txt: export SIGNOFF_MODE := func

$(LIBERTY_CHECK_TIMING): $(LIBERTY_CHECK_DIR)/timing_%.txt: $(HANDOFF_TOP)/6_final.v $(HANDOFF_TOP)/views/sde_top_%.spef \
  $(HANDOFF_SLICE)/views/sde_slice_%.lib $(TOP_MODEL_SDC) $(HANDOFF_TOP)/stamps/liberty_check
	@mkdir -p $(dir $@)
	@echo "liberty-check: static timing of the routed top at $*, log in $(LIBERTY_CHECK_DIR)/timing_$*.log"
	@start=$$(date +%s); $(call run_pnr,scripts/liberty_check.tcl,$(LIBERTY_CHECK_DIR)/timing_$*.log); status=$$?; \
	  echo "liberty-check: timing at $* took $$(( $$(date +%s) - start )) s"; exit $$status

liberty_check_compare = python3 -B scripts/liberty_check.py compare --liberty $(1) --timing $(2) \
  --tolerance $(LIBERTY_CHECK_TOLERANCE) --ports $(foreach port,$(LIBERTY_CHECK_PORTS),'$(port)') $(3)

liberty-check: $(LIBERTY_CHECK_TIMING) $(TOP_VIEW_LIBS)
	@failed=""; for corner in $(HANDOFF_CORNERS); do \
	  $(call liberty_check_compare,$(HANDOFF_TOP)/views/sde_top_$$corner.lib,$(LIBERTY_CHECK_DIR)/timing_$$corner.txt,--report $(LIBERTY_CHECK_DIR)/report_$$corner.txt) \
	    || failed="$$failed $$corner"; done; \
	if [ -n "$$failed" ]; then echo "liberty-check: FAIL at$$failed"; exit 1; fi; \
	echo "liberty-check: PASS at $(HANDOFF_CORNERS)"

# Bad inputs: a Liberty with one setup arc and one clock-to-output arc moved by
# 5 ps, one with a line that is no Liberty, timing without one of the ports and
# a Liberty that does not exist must each fail, where the good pair passes.
LIBERTY_SELFTEST_DIR := $(LIBERTY_CHECK_DIR)/selftest

liberty-check-selftest: $(LIBERTY_CHECK_DIR)/timing_SS.txt $(HANDOFF_TOP)/views/sde_top_SS.lib
	@rm -rf $(LIBERTY_SELFTEST_DIR) && mkdir -p $(LIBERTY_SELFTEST_DIR)
	@good_lib=$(HANDOFF_TOP)/views/sde_top_SS.lib; good_timing=$(LIBERTY_CHECK_DIR)/timing_SS.txt; \
	python3 -B scripts/liberty_check.py edit --liberty $$good_lib --port 'fbus_in[263]' --timing-type setup_rising \
	  --table rise_constraint --delta 5 --out $(LIBERTY_SELFTEST_DIR)/setup_arc.lib || exit 1; \
	python3 -B scripts/liberty_check.py edit --liberty $$good_lib --port 'm_axis_tvalid' --timing-type rising_edge \
	  --table cell_fall --delta -5 --out $(LIBERTY_SELFTEST_DIR)/output_arc.lib || exit 1; \
	sed '200a this line is no Liberty' $$good_lib > $(LIBERTY_SELFTEST_DIR)/unparsed.lib; \
	grep -v '^input apb_psel ' $$good_timing > $(LIBERTY_SELFTEST_DIR)/missing_port.txt; \
	echo "liberty-check-selftest: the good Liberty"; \
	$(call liberty_check_compare,$$good_lib,$$good_timing,) > $(LIBERTY_SELFTEST_DIR)/good.log \
	  || { tail -1 $(LIBERTY_SELFTEST_DIR)/good.log; echo "liberty-check-selftest: FAIL, the good Liberty failed"; exit 1; }; \
	tail -1 $(LIBERTY_SELFTEST_DIR)/good.log; failed=0; \
	for case in setup_arc.lib:$$good_timing output_arc.lib:$$good_timing unparsed.lib:$$good_timing \
	  $$good_lib:$(LIBERTY_SELFTEST_DIR)/missing_port.txt absent.lib:$$good_timing; do \
	  lib=$${case%%:*}; timing=$${case#*:}; [ -f "$$lib" ] || lib=$(LIBERTY_SELFTEST_DIR)/$$lib; \
	  echo "liberty-check-selftest: $$(basename $$lib) against $$(basename $$timing)"; \
	  if $(call liberty_check_compare,$$lib,$$timing,) > $(LIBERTY_SELFTEST_DIR)/case.log; then \
	    echo "liberty-check-selftest: FAIL, this bad input passed"; failed=1; \
	  else grep -E "over tolerance|FAIL" $(LIBERTY_SELFTEST_DIR)/case.log | tail -3; fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; echo "liberty-check-selftest: PASS, every bad input failed"

# Bad inputs of the abstract's own check: the abstract before its pins were
# opened, and copies with one signal pin and one supply pin on another layer.
top-abstract-selftest: $(TOP_LEF_VIEW)
	@work=$(HANDOFF_TOP)/views/model; \
	awk '/^  PIN m_axis_tvalid$$/ {pin = 1} pin && /LAYER M4/ {sub("M4", "M5"); pin = 0} {print}' $(TOP_LEF_VIEW) > $$work/signal_layer.lef; \
	awk '/^  PIN VDD$$/ {pin = 1} pin && /LAYER M9/ {sub("M9", "M8"); pin = 0} {print}' $(TOP_LEF_VIEW) > $$work/supply_layer.lef; \
	echo "top-abstract-selftest: the abstract as written"; \
	$(TOP_ABSTRACT_PINS) --check-only $(TOP_LEF_VIEW) | tail -1; [ $${PIPESTATUS[0]} -eq 0 ] || { echo "top-abstract-selftest: FAIL, the good abstract failed"; exit 1; }; \
	failed=0; for lef in sde_top_unopened.lef signal_layer.lef supply_layer.lef; do \
	  echo "top-abstract-selftest: $$lef"; \
	  if $(TOP_ABSTRACT_PINS) --check-only $$work/$$lef > $$work/case.log; then echo "top-abstract-selftest: FAIL, this bad input passed"; failed=1; \
	  else grep "^  " $$work/case.log | grep -v "^  [a-z]* *M[0-9] *[0-9]*$$" | head -2; tail -1 $$work/case.log; fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; echo "top-abstract-selftest: PASS, every bad input failed"

# Hand-off folder: the files of both levels under their own names, and a
# manifest that names the make target that made each of them.
HANDOFF_NOTE_timing := Estimate because the memories have typical-only views derated 10%. Setup and hold arcs include the 5% OCV derate. Delay arcs exclude it and take the derate of the level that instantiates them.
HANDOFF_NOTE_parasitics := The kit has one extraction model so the files of all corners hold the same parasitics.
HANDOFF_NOTE_constraints := As read on the routed layout with the port budgets counted from its clock tree.
HANDOFF_NOTE_layout := The memories stay empty cells because the kit has no layout of them.
HANDOFF_NOTE_layout_sde_top := The slices are merged. The memories stay empty cells because the kit has no layout of them.
HANDOFF_NOTE_abstract_sde_slice := Supply pins on M6. The obstruction is opened over the pin edge on M3.
HANDOFF_NOTE_abstract_sde_top := Supply pins on M9. The obstruction is opened one pitch round each pin.
HANDOFF_NOTE_netlist := Routed netlist without fill cells.
HANDOFF_NOTE_check := Liberty against static timing of the routed top.
HANDOFF_MADE_BY_check := liberty-check

# one row a file: SOURCE|LEVEL|NAME|VIEW|CORNER_OR_MODE
handoff_level_rows = $(HANDOFF_$(2))/6_final.gds|$(1)|$(1).gds|layout|- \
  $(HANDOFF_$(2))/views/$(1).lef|$(1)|$(1).lef|abstract|- \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(2))/views/$(1)_$(corner).lib|$(1)|$(1)_$(corner).lib|timing|$(corner)) \
  $(HANDOFF_$(2))/6_final.v|$(1)|$(1).v|netlist|- \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(2))/views/$(1)_$(corner).spef|$(1)|$(1)_$(corner).spef|parasitics|$(corner)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_$(2))/views/$(1)_$(mode).sdc|$(1)|$(1)_$(mode).sdc|constraints|$(mode))
HANDOFF_ROWS := $(call handoff_level_rows,sde_slice,SLICE) $(call handoff_level_rows,sde_top,TOP) \
  $(foreach corner,$(HANDOFF_CORNERS),$(LIBERTY_CHECK_DIR)/report_$(corner).txt|sde_top|liberty_check_$(corner).txt|check|$(corner))
HANDOFF_SOURCES := $(foreach row,$(HANDOFF_ROWS),$(firstword $(subst |, ,$(row))))

handoff: $(filter-out %/report_SS.txt %/report_TT.txt %/report_FF.txt,$(HANDOFF_SOURCES)) liberty-check
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/sde_slice $(HANDOFF_DIR)/sde_top
	@echo "file,level,view,corner_or_mode,made_by,bytes,sha256,note" > $(HANDOFF_DIR)/manifest.csv
	@$(foreach row,$(HANDOFF_ROWS),$(call handoff_copy,$(subst |, ,$(row)))) true
	@column -s, -t < $(HANDOFF_DIR)/manifest.csv | cut -c1-150
	@echo "handoff: $(words $(HANDOFF_ROWS)) files and their manifest in $(HANDOFF_DIR)"

# Copy one file and add its row: $(call handoff_copy,SOURCE LEVEL NAME VIEW CORNER_OR_MODE)
handoff_copy = cp $(word 1,$(1)) $(HANDOFF_DIR)/$(word 2,$(1))/$(word 3,$(1)) && \
  printf '%s,%s,%s,%s,%s,%s,%s,"%s"\n' $(word 2,$(1))/$(word 3,$(1)) $(word 2,$(1)) $(word 4,$(1)) $(word 5,$(1)) \
  $(or $(HANDOFF_MADE_BY_$(word 4,$(1))),$(word 1,$(1))) $$(stat -c %s $(word 1,$(1))) $$(sha256sum $(word 1,$(1)) | cut -c1-64) '$(or $(HANDOFF_NOTE_$(word 4,$(1))_$(word 2,$(1))),$(HANDOFF_NOTE_$(word 4,$(1))))' \
  >> $(HANDOFF_DIR)/manifest.csv &&
