# Continuous integration

CI_DIR := $(BUILD)/ci
CI_CORES ?= 4

.PHONY: ci ci-function ci-slice-function ci-top-function ci-checks ci-layout ci-slice-layout ci-top-layout ci-netlist top-equiv

# equivalence of the top's routed netlist with its RTL, the slices compared at their pins
top-equiv top-equiv-check: export RESULTS_DIR := $(TOP_DIR)/synth
top-equiv top-equiv-check: export VERILOG_FILES := $(TOP_RTL_COPY)
top-equiv top-equiv-check: export LIB_FILES = $(STD_LIB_FILES) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(realpath $(TOP_SLICE_LIB))
top-equiv top-equiv-check: SYNTH_BLACKBOXES := sde_slice
top-equiv top-equiv-check: SCAN_OUT_PORTS := scan_out
top-equiv top-equiv-check: EQUIV_JOB := tools/equiv_job_top.yaml
top-equiv: $(TOP_DIR)/6_final.odb
	$(call run_equiv,$(TOP),$(TOP_DIR)/6_final.v,$(TOP_DIR)/logs/equiv.log)

# The same proof of a copy of the routed netlist whose first XOR gate is turned into an
# XNOR, which must end as not equivalent (exit 1). An undecided proof fails this check.
.PHONY: top-equiv-check
top-equiv-check: $(TOP_DIR)/6_final.odb
	@mkdir -p $(TOP_DIR)/equiv_bad
	@python3 scripts/swap_cell.py $(TOP_DIR)/6_final.v --cell 'XOR2(x\w+)' --into 'XNOR2\1' > $(TOP_DIR)/equiv_bad/6_final.v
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

ci: ci-checks ci-function ci-layout ci-netlist latency
	@echo "ci: all steps passed"

# Sign-off of both levels from a clean build, then the own scripts. This runs
# outside CI because each whole run takes about half an hour. SIGNOFF_FLAGS passes
# options such as --record to both runs.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	$(MAKE) slice-handoff
	$(MAKE) top-gds
	@failed=""; \
	  signoff run signoff/sde_slice.toml -j 8 $(SIGNOFF_FLAGS) || failed="$$failed sde_slice"; \
	  signoff run signoff/sde_top.toml -j 8 $(SIGNOFF_FLAGS) || failed="$$failed sde_top"; \
	  $(MAKE) flat-timing || failed="$$failed flat-timing"; \
	  $(MAKE) slice-check top-check latency || failed="$$failed own-checks"; \
	  $(MAKE) scan-shift reset-xcheck || failed="$$failed netlist-simulations"; \
	  $(MAKE) top-ir-spread || failed="$$failed ir-spread"; \
	  $(MAKE) handoff || failed="$$failed handoff"; \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	  echo "signoff: every level and script passed"
