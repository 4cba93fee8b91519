# Continuous integration

CI_DIR := $(BUILD)/ci
CI_CORES ?= 4

.PHONY: ci ci-function ci-slice-function ci-top-function ci-checks ci-layout ci-slice-layout ci-top-layout ci-netlist ci-eco top-equiv

# equivalence of the top's routed netlist with its RTL, the slices compared at their pins
top-equiv top-equiv-check: export RESULTS_DIR := $(TOP_DIR)/synth
top-equiv top-equiv-check: export VERILOG_FILES := $(TOP_RTL_COPY)
top-equiv top-equiv-check: export LIB_FILES = $(STD_LIB_FILES) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(realpath $(TOP_SLICE_LIB))
top-equiv top-equiv-check: SYNTH_BLACKBOXES := sde_slice
top-equiv top-equiv-check: SCAN_OUT_PORTS := scan_out
top-equiv top-equiv-check: EQUIV_JOB := tools/equiv_job_top.yaml
top-equiv: $(TOP_DIR)/6_final.odb
	$(call run_equiv,$(TOP),$(TOP_DIR)/6_final.v,$(TOP_DIR)/logs/equiv.log)

# The same proof of a copy of the routed netlist in which the port buffer of m_axis_tvalid
# is an inverter, which must end as not equivalent (exit 1). An undecided proof fails this
# check. The first XOR gate of the netlist was tried first, and on the release 1.1 layout it
# ran out of the proof's 300 s budget on a loaded machine.
.PHONY: top-equiv-check
top-equiv-check: $(TOP_DIR)/6_final.odb
	@mkdir -p $(TOP_DIR)/equiv_bad
	@python3 scripts/swap_cell.py $(TOP_DIR)/6_final.v --cell 'BUFx2(_ASAP7_75t_\w+)' --into 'INVx2\1' --drives m_axis_tvalid > $(TOP_DIR)/equiv_bad/6_final.v
	@( $(call equiv_steps,$(TOP),$(TOP_DIR)/equiv_bad/6_final.v,$(TOP_DIR)/logs/equiv_check.log,equiv_check); exit $$status ); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "top equiv check: FAIL, the changed netlist ended with exit $$status, not 1"; exit 1; fi; \
	  echo "top equiv check: PASS, the changed netlist was found not equivalent"

# function checks of each level: sources, testbench, coverage and mutants
ci-slice-function:
	signoff run signoff/sde_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/sde_slice_function

ci-top-function:
	signoff run signoff/sde_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/sde_top_function

ci-function: ci-slice-function ci-top-function

# own checks and their bad-input tests
ci-checks:
	python3 tests/floorplan_check/run_tests.py
	python3 tests/floorplan_check_top/run_tests.py
	! python3 scripts/ci_gate.py --level sde_slice --timing tests/cases/ci_gate/violated.rpt --pending tests/cases/ci_gate/pending
	$(MAKE) model-test
	$(MAKE) budget-view-selftest
	$(MAKE) slice-bench-gate-check
	$(MAKE) -f Makefile -f tests/unit/spine_control/spine_control.mk spine-control-test spine-control-selftest

# layout of each level through detailed routing, then its checks
ci-slice-layout: $(SLICE_DIR)/6_final.odb
	$(MAKE) slice-check
	python3 scripts/slvt_share.py $(SLICE_DIR)/6_final.def
	python3 scripts/ci_gate.py --level sde_slice --timing $(SLICE_DIR)/reports/6_final_timing.rpt --drc $(SLICE_DIR)/reports/6_final_drc.rpt
	$(MAKE) slice-equiv || python3 scripts/ci_gate.py --level sde_slice --failed equiv
	$(MAKE) slice-early

ci-top-layout: $(TOP_DIR)/6_final.odb
	$(MAKE) top-check
	python3 scripts/slvt_share.py $(TOP_DIR)/6_final.def
	python3 scripts/ci_gate.py --level sde_top --timing $(TOP_DIR)/reports/6_final_timing.rpt --drc $(TOP_DIR)/reports/6_final_drc.rpt
	$(MAKE) top-equiv || python3 scripts/ci_gate.py --level sde_top --failed equiv
	$(MAKE) top-equiv-check
	$(MAKE) top-early

ci-layout: ci-slice-layout ci-top-layout

# scan shift and reset simulations of both final netlists, with their bad inputs
ci-netlist: ci-layout
	$(MAKE) scan-shift scan-shift-selftest
	$(MAKE) reset-xcheck reset-xcheck-selftest

# The ECO stage on the top that CI routed, with the test edit file, and its refusals.
# It follows the netlist checks, because two sub-makes that check the top's stage
# stamps at once race on the stamps' temporary files.
ci-eco: ci-top-layout ci-netlist
	$(MAKE) eco-layout eco-compare eco-compare-check eco-layout-check ECO=tests/eco_stage/spares_only.tcl

ci: ci-checks ci-function ci-layout ci-netlist ci-eco latency
	@echo "ci: all steps passed"

# Hold slack of each level's layout timer against sign-off's, on the worst hold ends of
# whole sign-off runs (func mode): make hold-gap HOLD_GAP_RUN=build/signoff
HOLD_GAP_RUN ?= $(BUILD)/signoff
HOLD_GAP_COUNT ?= 100
.PHONY: hold-gap
hold-gap: $(SLICE_DIR)/reports/hold_gap.txt $(TOP_DIR)/reports/hold_gap.txt

$(SLICE_DIR)/reports/hold_gap.txt: export RESULTS_DIR := $(SLICE_DIR)
$(SLICE_DIR)/reports/hold_gap.txt: export DONT_USE_CELLS := $(LAYOUT_DONT_USE)
$(SLICE_DIR)/reports/hold_gap.txt: export SLOW_LIB_FILES := $(STD_LIB_FILES) $(foreach macro,$(SLICE_MACROS),$(LIB_DIR)/$(macro).lib)
$(SLICE_DIR)/reports/hold_gap.txt: export FAST_LIB_FILES := $(call corner_libs,FF) $(foreach macro,$(SLICE_MACROS),$(LIB_DIR)/$(macro).lib)
$(TOP_DIR)/reports/hold_gap.txt: export RESULTS_DIR := $(TOP_DIR)
$(TOP_DIR)/reports/hold_gap.txt: export DONT_USE_CELLS := $(LAYOUT_DONT_USE)
$(SLICE_DIR)/reports/hold_gap.txt $(TOP_DIR)/reports/hold_gap.txt: export GAP_STAGE := 6_final
$(SLICE_DIR)/reports/hold_gap.txt $(TOP_DIR)/reports/hold_gap.txt: export GAP_COUNT := $(HOLD_GAP_COUNT)

%/reports/hold_gap.txt: FORCE
	@mkdir -p $(dir $@)
	@level=$(notdir $*); echo "hold-gap: $$level against $(HOLD_GAP_RUN)/$$level"; \
	  GAP_REPORT=$@ GAP_SLOW_TABLE=$(HOLD_GAP_RUN)/$$level/timing/func/SS/sta.tsv GAP_FAST_TABLE=$(HOLD_GAP_RUN)/$$level/timing/func/FF/sta.tsv \
	  $(call run_pnr,scripts/hold_gap.tcl,$*/logs/hold_gap.log); status=$$?; grep -E "^hold-gap" $*/logs/hold_gap.log; exit $$status

# Sign-off of both levels from a clean build, then the own scripts. This
# runs outside CI because each whole run takes about half an hour. SIGNOFF_FLAGS passes
# options such as --record to every run. The last lines give each run's verdict as
# sign-off printed it and each script's result, and the design counts as signed off
# only where every run says SIGNOFF PASS and every script passes.
SIGNOFF_FLAGS ?=
SIGNOFF_SCRIPTS := flat-timing port-budgets slice-check top-check latency scan-shift reset-xcheck top-ir-spread handoff \
  power-table power-table-check
.PHONY: signoff
signoff:
	$(MAKE) slice-handoff
	$(MAKE) top-gds
	@mkdir -p $(BUILD)/signoff_logs; summary=""; signed=yes; \
	for level in sde_slice sde_top; do \
	  signoff run signoff/$$level.toml -j 8 $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff_logs/$$level.log; \
	  verdict=$$(grep -E "^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)" $(BUILD)/signoff_logs/$$level.log | tail -1); \
	  [ -n "$$verdict" ] || verdict="no verdict (the run stopped)"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) signed=no ;; esac; \
	  summary="$$summary$$level: $$verdict\n"; \
	done; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  if $(MAKE) $$script > $(BUILD)/signoff_logs/$$script.log 2>&1; then result=pass; else result=FAIL; signed=no; fi; \
	  tail -5 $(BUILD)/signoff_logs/$$script.log; \
	  summary="$$summary$$script: $$result (log in $(BUILD)/signoff_logs/$$script.log)\n"; \
	done; \
	printf "$$summary" | sed 's/^/signoff: /'; \
	if [ $$signed = yes ]; then echo "signoff: signed off, every run says SIGNOFF PASS and every script passed"; \
	else echo "signoff: not signed off"; exit 1; fi
