# ECO 1 on release 1.1's routed top: SHIFT writes above 8 clamp to 8, ID revision 2

ECO := eco_1
ECO_DIR := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/$(ECO)_rtl.patch eco/$(ECO)_tb.patch
ECO_CASES := shift_clamp

# The frozen sources, copied as they are and then patched
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv models/*.v)) designs/sde_top.json
ECO_RTL = $(shell python3 flow/common/rtl_files.py sde_top --rtl $(ECO_SRC)/rtl)
ECO_TOP_RTL = $(shell python3 flow/common/rtl_files.py sde_top --rtl $(ECO_SRC)/rtl --boxes sde_slice)

.PHONY: eco-src eco-bench eco-bench-frozen

eco-src: $(ECO_DIR)/stamps/src

# Copy the frozen sources and cases, apply the patches, add the ECO's case and a
# design description whose files are the patched copies.
$(ECO_DIR)/stamps/src.sum: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES) eco/gen_cases.py eco/design.py model/sde_model.py model/gen_cases.py \
	  $(shell find tests/cases -type f | sort),$(ECO_CASES))

$(ECO_DIR)/stamps/src: $(ECO_DIR)/stamps/src.sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/designs $(ECO_SRC)/tests
	@cp -r rtl tb models $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@python3 -B eco/gen_cases.py --out $(ECO_SRC)/tests/cases $(ECO_CASES)
	@python3 -B eco/design.py --design designs/sde_top.json --src $(ECO_SRC) --runs $(ECO_CASES) \
	  > $(ECO_SRC)/designs/sde_top.json
	@touch $@

# patched testbench on the patched RTL, every run of the frozen list and the ECO's own
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_BIN := $(ECO_BENCH_DIR)/obj/V$(BENCH_TOP)
ECO_BENCH_RUNS := $(BENCH_RUNS) $(ECO_CASES)
eco_bench_sources = $(1) $(sort $(wildcard $(ECO_SRC)/models/*.v)) \
  $(addprefix $(ECO_SRC)/tb/,sde_tb_pkg.sv sde_tb_fbus.sv sde_tb.sv)

# $(call eco_bench_build,FOLDER,RTL FILES)
define eco_bench_build
	$(call bench_needs,sim_verilate)
	@mkdir -p $(1)
	@{ echo "--timescale 1ns/1ps"; printf '%s\n' $(call eco_bench_sources,$(2)); } > $(1)/files.f
	@echo "eco: building the patched testbench in $(1), log in $(1)/build.log"
	@$(call sim_verilate,$(BENCH_OPTIONS) --top-module $(BENCH_TOP) -Mdir $(1)/obj -f $(1)/files.f) \
	  > $(1)/build.log 2>&1 || { grep -m 10 -i error $(1)/build.log; exit 1; }
endef

# $(call eco_bench_runs,FOLDER,RUNS)
define eco_bench_runs
	@passed=0; failed=0; for run in $(2); do \
	  log=$(1)/$$run.log; start=$$(date +%s.%N); \
	  $(1)/obj/V$(BENCH_TOP) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	    +cases=$(ECO_SRC)/tests/cases/ > $$log 2>&1; status=$$?; \
	  $(bench_verdict); \
	done; echo "$@: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef

$(ECO_BENCH_BIN): $(ECO_DIR)/stamps/src
	$(call eco_bench_build,$(ECO_BENCH_DIR),$(ECO_RTL))

eco-bench: $(ECO_BENCH_BIN)
	$(call eco_bench_runs,$(ECO_BENCH_DIR),$(ECO_BENCH_RUNS))

# The patched testbench on the frozen RTL must fail where the behaviour changed: each
# changed run must report the old ID and a SHIFT write above 8 that ended with pslverr.
ECO_FROZEN_BENCH_DIR := $(ECO_DIR)/bench_frozen
ECO_CHANGED_RUNS := apb_reset $(ECO_CASES)

eco-bench-frozen: $(ECO_DIR)/stamps/src
	$(call eco_bench_build,$(ECO_FROZEN_BENCH_DIR),$(shell python3 flow/common/rtl_files.py sde_top))
	@for run in $(ECO_CHANGED_RUNS); do \
	  log=$(ECO_FROZEN_BENCH_DIR)/$$run.log; \
	  $(ECO_FROZEN_BENCH_DIR)/obj/V$(BENCH_TOP) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	    +cases=$(ECO_SRC)/tests/cases/ > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "eco-bench-frozen: FAIL, run $$run passed on the frozen RTL"; exit 1; fi; \
	  for pattern in 'ERROR ID reads 53444501' 'ERROR .*write of 000000(09|10) .*ended with pslverr 1'; do \
	    grep -E -m 1 "$$pattern" $$log | sed "s/^/    $$run: /" | grep . || \
	      { echo "eco-bench-frozen: FAIL, run $$run did not report /$$pattern/"; exit 1; }; \
	  done; \
	  echo "eco-bench-frozen: run $$run fails on the frozen RTL at the ID and the SHIFT refusal, as it must"; \
	done

# synthesis of the patched RTL, as the top's, with the slice as a black box
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_COPY = $(addprefix $(ECO_SYNTH_DIR)/rtl/,$(notdir $(ECO_TOP_RTL)))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): export DESIGN_NAME := $(TOP)
$(ECO_NETLIST): export SDC_FILE := $(TOP_SDC)
$(ECO_NETLIST): export SYNTH_BLACKBOXES := sde_slice
$(ECO_NETLIST): export LIB_FILES := $(STD_LIB_FILES) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(TOP_SLICE_LIB)
$(ECO_NETLIST): export ADDITIONAL_LEFS := $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(TOP_SLICE_LEF)
$(ECO_NETLIST): export DONT_USE_CELLS := $(DONT_USE_CELLS)
$(ECO_NETLIST): export NUM_CORES := $(TOP_THREADS)
$(ECO_NETLIST): export RESULTS_DIR := $(ECO_SYNTH_DIR)
$(ECO_NETLIST): export REPORTS_DIR := $(ECO_DIR)/reports
$(ECO_NETLIST): $(ECO_DIR)/stamps/src $(TOP_SLICE_LIB) $(TOP_SLICE_LEF) $(TOP_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	@rm -rf $(ECO_SYNTH_DIR)/rtl && mkdir -p $(ECO_SYNTH_DIR)/rtl && cp $(ECO_TOP_RTL) $(ECO_SYNTH_DIR)/rtl/
	@echo "eco: synthesis of the patched $(TOP), log in $(ECO_DIR)/logs/synth.log"
	@export VERILOG_FILES="$(ECO_RTL_COPY)"; $(call run_synth,$(ECO_DIR)/logs/synth.log); status=$$?; \
	  grep -E '^(cells|registers|area|worst slack)' $(ECO_DIR)/reports/synth_results.txt || true; exit $$status

# The ECO stage on release 1.1's routed and filled top, which it copies in as its start
ECO_START := $(TOP_DIR)/6_final
ECO_LAYOUT := $(ECO_DIR)/6_final.odb

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_LAYOUT)
eco-gds: $(ECO_DIR)/6_final.gds

$(ECO_DIR)/%: export NUM_CORES := $(TOP_THREADS)
$(ECO_DIR)/%: export RESULTS_DIR := $(ECO_DIR)
$(ECO_DIR)/%: export REPORTS_DIR := $(ECO_DIR)/reports
$(ECO_DIR)/%: export LOG_DIR := $(ECO_DIR)/logs
$(ECO_DIR)/%: export DESIGN_NAME := $(TOP)
$(ECO_DIR)/%: export ECO_NAME := $(ECO)
$(ECO_DIR)/%: export SDC_FILE := $(TOP_SDC)
$(ECO_DIR)/%: export LIB_FILES := $(STD_LIB_FILES) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(TOP_SLICE_LIB)
$(ECO_DIR)/%: export SLOW_LIB_FILES := $(STD_LIB_FILES) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(TOP_SLICE_LIB)
$(ECO_DIR)/%: export FAST_LIB_FILES := $(TOP_FAST_LIB_FILES)
$(ECO_DIR)/%: export DONT_USE_CELLS := $(LAYOUT_DONT_USE)
$(ECO_DIR)/%: export SCAN_CHAINS := 8

$(ECO_DIR)/stamps/layout: FORCE
	$(call stamp,$(ECO_START).def eco/$(ECO).tcl flow/$(TOP)/eco.tcl flow/$(TOP)/setup.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB),$(PNR_VERSION) $(STD_LIB_FILES) $(LAYOUT_DONT_USE))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/stamps/layout $(ECO_START).odb
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	@cp $(ECO_START).odb $(ECO_DIR)/6_final_start.odb
	@echo "eco: $(ECO) on the routed top, log in $(ECO_DIR)/logs/6_eco.log"
	@start=$$(date +%s); $(call run_pnr,flow/$(TOP)/eco.tcl,$(ECO_DIR)/logs/6_eco.log); status=$$?; \
	  echo "eco: layout took $$(( $$(date +%s) - start )) s"; \
	  grep -E "^eco: [0-9]+ (spares|nets)|^route |^timing 6_final" $(ECO_DIR)/logs/6_eco.log; exit $$status

# Equivalence of the ECO's routed netlist with the patched RTL, the slices at their pins.
# The same proof of release 1.1's routed netlist must find it different, at the cones that
# the ECO changes.
.PHONY: eco-equiv eco-equiv-frozen
eco-equiv eco-equiv-frozen: export RESULTS_DIR := $(ECO_SYNTH_DIR)
eco-equiv eco-equiv-frozen: export VERILOG_FILES = $(ECO_RTL_COPY)
eco-equiv eco-equiv-frozen: export LIB_FILES = $(STD_LIB_FILES) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(realpath $(TOP_SLICE_LIB))
eco-equiv eco-equiv-frozen: SYNTH_BLACKBOXES := sde_slice
eco-equiv eco-equiv-frozen: SCAN_OUT_PORTS := scan_out
eco-equiv eco-equiv-frozen: EQUIV_JOB := tools/equiv_job_top.yaml

eco-equiv: $(ECO_LAYOUT) $(ECO_NETLIST)
	@$(call equiv_steps,$(TOP),$(ECO_DIR)/6_final.v,$(ECO_DIR)/logs/equiv.log,../$(ECO)/equiv); exit $$status

eco-equiv-frozen: $(TOP_DIR)/6_final.odb $(ECO_NETLIST)
	@( $(call equiv_steps,$(TOP),$(TOP_DIR)/6_final.v,$(ECO_DIR)/logs/equiv_frozen.log,../$(ECO)/equiv_frozen); exit $$status ); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "eco-equiv-frozen: FAIL, release 1.1's netlist ended with exit $$status, not 1"; exit 1; fi; \
	  echo "eco-equiv-frozen: PASS, release 1.1's netlist differs from the patched RTL"

# GDS of the ECO's layout, streamed and merged as the top's
$(ECO_DIR)/6_final.gds: $(ECO_LAYOUT) $(TOP_SLICE_GDS) scripts/merge_block_gds.py
	@mkdir -p $(ECO_DIR)/gds
	@echo "eco: GDS of $(TOP) with $(ECO), log in $(ECO_DIR)/logs/6_gds.log"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_DIR)/gds/klayout.lyt --reference-dir $(ECO_DIR) \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(TOP_SLICE_LEF)
	@start=$$(date +%s); GDS_ALLOW_EMPTY='fake.*|sde_slice' klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(ECO_DIR)/6_final.def -rd in_files="$(TOP_CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(ECO_DIR)/gds/6_top_only.gds -rd tech_file=$(ECO_DIR)/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/logs/6_gds.log 2>&1 && \
	klayout -zz -rd top_gds=$(ECO_DIR)/gds/6_top_only.gds -rd block_gds=$(TOP_SLICE_GDS) -rd block_name=sde_slice \
	  -rd allow_empty=fake -rd out_gds=$@ -r scripts/merge_block_gds.py >> $(ECO_DIR)/logs/6_gds.log 2>&1; status=$$?; \
	  echo "eco: GDS took $$(( $$(date +%s) - start )) s"; grep -E "ERROR|WARNING|^merge" $(ECO_DIR)/logs/6_gds.log | sort | uniq -c; exit $$status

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

# Flat timing of both levels on the ECO's layout, in a folder of its own
.PHONY: eco-flat-timing
eco-flat-timing: $(ECO_LAYOUT)
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(ECO_DIR)/6_final.v FLAT_TOP_SPEF=$(ECO_DIR)/6_final.spef FLAT_DIR=$(ECO_DIR)/flat

# everything that the ECO's sign-off reads
.PHONY: eco-build
eco-build: eco-src $(ECO_NETLIST) $(ECO_DIR)/6_final.gds

# Hand-off views of the ECO's top beside release 1.1's slice, in a folder of their own
.PHONY: eco-handoff
eco-handoff: $(ECO_LAYOUT)
	$(MAKE) handoff HANDOFF_TOP=$(ECO_DIR) HANDOFF_DIR=$(BUILD)/handoff_$(ECO)

# The stage's own refusals, each on a bad edit file in a folder of its own: a spare
# wired twice, a spare input left on its tie and a design gate taken as a spare.
.PHONY: eco-layout-check
eco-layout-check: export DESIGN_NAME := $(TOP)
eco-layout-check: export SDC_FILE := $(TOP_SDC)
eco-layout-check: export LIB_FILES := $(STD_LIB_FILES) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(TOP_SLICE_LIB)
eco-layout-check: export SLOW_LIB_FILES := $(STD_LIB_FILES) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(TOP_SLICE_LIB)
eco-layout-check: export FAST_LIB_FILES := $(TOP_FAST_LIB_FILES)
eco-layout-check: export DONT_USE_CELLS := $(LAYOUT_DONT_USE)
eco-layout-check: export SCAN_CHAINS := 8
eco-layout-check: export NUM_CORES := $(TOP_THREADS)
eco-layout-check: $(ECO_START).odb
	@for check in reused_spare tied_input not_spare; do \
	  case $$check in reused_spare) says="used twice";; tied_input) says="left on its tie";; not_spare) says="is not a spare";; esac; \
	  dir=$(ECO_DIR)/stage_check/$$check; rm -rf $$dir; mkdir -p $$dir; cp $(ECO_START).odb $$dir/6_final_start.odb; \
	  if RESULTS_DIR=$$dir REPORTS_DIR=$$dir ECO_NAME=../tests/eco_stage/$$check \
	    $(call run_pnr,flow/$(TOP)/eco.tcl,$$dir/eco.log); then \
	    echo "eco-layout-check: FAIL, the edits $$check passed the stage"; exit 1; fi; \
	  grep -m 1 "eco: .*$$says" $$dir/eco.log || { echo "eco-layout-check: FAIL, $$check did not stop with '$$says'"; exit 1; }; \
	  echo "eco-layout-check: the edits $$check stop the stage, as they must"; \
	done

# Scan shift through every chain of the ECO's netlist, in a folder of its own
.PHONY: eco-scan-shift
eco-scan-shift: $(ECO_LAYOUT)
	$(MAKE) scan-shift-top VERIFY_TOP_NETLIST=$(ECO_DIR)/6_final.v VERIFY_DIR=$(ECO_DIR)/verif_scan
