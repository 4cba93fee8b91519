# Correlation of the layout's timer with sign-off's

# Each level's final layout is timed in func mode one corner a session, setup
# at SS and hold at FF, on the ends that sign-off found worst and on the
# timer's own worst, against the per-end tables of a sign-off run of the same
# layout. CORRELATION_SPEF picks the parasitics: rc for the files that flat
# timing and the port budgets read, flow for the layout's own extraction.
# An empty CORRELATION_TIMER leaves the timer at its defaults, and
# CORRELATION_EXTRA names a folder of LEVEL_CORNER.ends files of more ends.
CORRELATION_RUN ?= $(BUILD)/signoff
CORRELATION_SPEF ?= rc
CORRELATION_TIMER ?= tools/timer.tcl
CORRELATION_COUNT := 20
CORRELATION_AGREEMENT := 2.0
# The layout timer gives no common-path credit between a register and the
# budget reference at an output port, so the slice's output hold reads up to
# 15 ps lower than sign-off's, on the safe side.
CORRELATION_PORT_CREDIT := 15.0
CORRELATION_DIR := $(BUILD)/correlation_$(CORRELATION_SPEF)$(if $(CORRELATION_TIMER),,_defaults)
CORRELATION_SESSIONS := $(foreach level,sde_slice sde_top,$(foreach corner,SS FF,$(CORRELATION_DIR)/$(level)_$(corner).tsv))

correlation_libs = $(call corner_libs,$(2)) $(if $(filter sde_slice,$(1)), \
  $(foreach macro,$(SLICE_MACROS),$(LIB_DIR)/$(macro).lib), \
  $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(BUILD)/sde_slice/views/sde_slice_$(2).lib)
correlation_spef = $(BUILD)/$(1)/6_final.$(if $(filter rc,$(CORRELATION_SPEF)),rc.spef,spef)

.PHONY: timer-correlation timer-correlation-check
timer-correlation: $(CORRELATION_SESSIONS)
	@python3 -B scripts/timer_correlation.py $^ --agreement $(CORRELATION_AGREEMENT) --port-credit $(CORRELATION_PORT_CREDIT) \
	  --table $(CORRELATION_DIR)/table.rst --run "the build of commit $(shell git rev-parse --short HEAD) and $(CORRELATION_RUN)"

# The same comparison with one end moved by 5 ps, which must fail.
timer-correlation-check: $(CORRELATION_SESSIONS)
	@if python3 -B scripts/timer_correlation.py $(firstword $^) --agreement $(CORRELATION_AGREEMENT) --shift-first 5; then \
	  echo "timer-correlation-check: FAIL, a 5 ps difference passed"; exit 1; fi; \
	echo "timer-correlation-check: PASS, a 5 ps difference failed"

# one level at one corner: $(call correlation_session,LEVEL,CORNER)
define correlation_session
$(CORRELATION_DIR)/$(1)_$(2).tsv: FORCE
	@mkdir -p $$(dir $$@)
	@echo "correlation: $(1) at $(2), log in $$(@:.tsv=.log)"; \
	  DESIGN_NAME=$(1) CORR_CORNER=$(2) CORR_TIMER=$(CORRELATION_TIMER) CORR_COUNT=$(CORRELATION_COUNT) CORR_OUTPUT=$$@ \
	  CORR_DB=$(BUILD)/$(1)/6_final.odb CORR_SPEF=$$(call correlation_spef,$(1)) SDC_FILE=constraints/$(1).sdc \
	  CORR_TABLE=$(CORRELATION_RUN)/$(1)/timing/func/$(2)/sta.tsv \
	  CORR_EXTRA_ENDS=$(if $(CORRELATION_EXTRA),$(CORRELATION_EXTRA)/$(1)_$(2).ends) CORR_LIB_FILES="$$(call correlation_libs,$(1),$(2))" \
	  $$(call run_pnr,scripts/timer_correlation.tcl,$$(@:.tsv=.log)); status=$$$$?; \
	  grep -E "^correlation" $$(@:.tsv=.log); exit $$$$status
endef
$(foreach level,sde_slice sde_top,$(foreach corner,SS FF,$(eval $(call correlation_session,$(level),$(corner)))))

# Hold cells of each level's final layout at FF in func mode, on sign-off's
# parasitics, with the stage that placed each one.
CENSUS_DIR := $(BUILD)/hold_census
CENSUS_RUN ?= the build of commit $(shell git rev-parse --short HEAD)
census_stages_sde_slice := 4_cts 5_1_grt 6_final
census_stages_sde_top := 4_cts 5_1_global 5_route 6_final

.PHONY: hold-census
hold-census: $(CENSUS_DIR)/sde_slice.rst $(CENSUS_DIR)/sde_top.rst

$(CENSUS_DIR)/%.rst: $(CENSUS_DIR)/%.tsv
	@python3 -B scripts/hold_census.py $< $(foreach stage,$(census_stages_$*),--stage $(stage)=$(BUILD)/$*/$(stage).def) \
	  --table $@ --run "$(CENSUS_RUN)"

$(CENSUS_DIR)/%.tsv: $(BUILD)/%/6_final.odb $(BUILD)/%/6_final.rc.spef scripts/hold_census.tcl
	@mkdir -p $(dir $@)
	@echo "hold-census: $*, log in $(@:.tsv=.log)"
	@DESIGN_NAME=$* CENSUS_CORNER=FF CENSUS_OUTPUT=$@ CENSUS_DB=$(BUILD)/$*/6_final.odb CENSUS_SPEF=$(BUILD)/$*/6_final.rc.spef \
	  SDC_FILE=constraints/$*.sdc CENSUS_LIB_FILES="$(call correlation_libs,$*,FF)" \
	  $(call run_pnr,scripts/hold_census.tcl,$(@:.tsv=.log)); status=$$?; grep -E "^hold-census" $(@:.tsv=.log); exit $$status
.SECONDARY: $(CENSUS_DIR)/sde_slice.tsv $(CENSUS_DIR)/sde_top.tsv
