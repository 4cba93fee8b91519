# Top and slice testbenches and the velocity latency test

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := sde_tb
BENCH_SOURCES := $(shell python3 flow/common/rtl_files.py sde_top) $(sort $(wildcard models/*.v)) \
  tb/sde_tb_pkg.sv tb/sde_tb_fbus.sv tb/sde_tb.sv
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_RUNS := workload core_reset apb_reset backpressure settings tracker saturation malformed same_region flags weak_flow shift_clamp
BENCH_SEED ?= 1
BENCH_PERIOD_NS := 0.666
BENCH_THREADS ?= 2
BENCH_OPTIONS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS)

SLICE_BENCH_DIR := $(BENCH_DIR)/slice
SLICE_BENCH_TOP := sde_slice_tb
SLICE_BENCH_SOURCES := $(shell python3 flow/common/rtl_files.py sde_slice) $(sort $(wildcard models/*.v)) \
  tb/sde_slice_tb.sv
SLICE_BENCH_BIN := $(SLICE_BENCH_DIR)/obj/V$(SLICE_BENCH_TOP)
SLICE_BENCH_RUNS := stream hold malformed reset reset_access release_access scan

LATENCY_DIR := $(BENCH_DIR)/latency
LATENCY_TOP := sde_latency_tb
LATENCY_SOURCES := $(shell python3 flow/common/rtl_files.py sde_velocity_path) $(sort $(wildcard models/*.v)) \
  tests/latency/$(LATENCY_TOP).sv
LATENCY_BIN := $(LATENCY_DIR)/obj/V$(LATENCY_TOP)
LATENCY_ARGS ?=

.PHONY: bench bench-four-state slice-bench slice-bench-four-state slice-spectra latency

# The simulator's own commands live in tools/tools.mk
bench_needs = @test -n '$(call $(1),x)' || { echo "$@: tools/tools.mk defines no $(1) recipe"; exit 1; }

# file lists, with the time unit for the RTL, which sets none
$(BENCH_DIR)/files.f: FORCE
	@mkdir -p $(dir $@)
	@{ echo "--timescale 1ns/1ps"; printf '%s\n' $(BENCH_SOURCES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLICE_BENCH_DIR)/files.f: FORCE
	@mkdir -p $(dir $@)
	@{ echo "--timescale 1ns/1ps"; printf '%s\n' $(SLICE_BENCH_SOURCES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LATENCY_DIR)/files.f: FORCE
	@mkdir -p $(dir $@)
	@{ echo "--timescale 1ns/1ps"; printf '%s\n' $(LATENCY_SOURCES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# two-state bench binary
$(BENCH_DIR)/stamps/build: FORCE
	$(call stamp,$(BENCH_SOURCES),$(BENCH_OPTIONS))

$(BENCH_BIN): $(BENCH_DIR)/stamps/build $(BENCH_DIR)/files.f
	$(call bench_needs,sim_verilate)
	@echo "bench: building $(BENCH_TOP), log in $(BENCH_DIR)/build.log"
	@start=$$(date +%s); \
	  $(call sim_verilate,$(BENCH_OPTIONS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -f $(BENCH_DIR)/files.f) \
	    > $(BENCH_DIR)/build.log 2>&1; status=$$?; \
	  echo "bench: build took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then grep -m 10 -i error $(BENCH_DIR)/build.log; exit $$status; fi
	@touch $@

# Each run passes on BENCH PASS with no BENCH FAIL and a clean exit; the summary line counts runs.
define bench_verdict
  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
    result=pass; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); fi; \
  cycles=$$(sed -n 's/^\[\([0-9]*\)\] run [a-z_]*: .*/\1/p' $$log | tail -1); \
  printf '%-14s %-5s %8s cycles %6.1f s\n' $$run $$result "$$cycles" $$(echo "$$(date +%s.%N) - $$start" | bc); \
  grep -m 3 -e 'ERROR' -e '%Error' $$log | sed 's/^/    /'; grep '^FIGURE' $$log | sed 's/^/    /'
endef

bench: $(BENCH_BIN)
	@passed=0; failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  $(bench_verdict); \
	done; echo "bench: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# four-state runs, for unknown values after reset
bench-four-state: $(BENCH_DIR)/files.f
	$(call bench_needs,sim_four_state)
	@mkdir -p $(BENCH_DIR)/four_state
	@passed=0; failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/four_state/$$run.log; start=$$(date +%s.%N); \
	  $(call sim_four_state,$(BENCH_DIR)/files.f,$(BENCH_TOP),$(BENCH_SEED),+test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS)) \
	    > $$log 2>&1; status=$$?; \
	  $(bench_verdict); \
	done; echo "bench-four-state: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# slice bench: every spectrum bin against the model's sums
$(SLICE_BENCH_DIR)/stamps/build: FORCE
	$(call stamp,$(SLICE_BENCH_SOURCES),$(BENCH_OPTIONS))

$(SLICE_BENCH_BIN): $(SLICE_BENCH_DIR)/stamps/build $(SLICE_BENCH_DIR)/files.f
	$(call bench_needs,sim_verilate)
	@echo "slice-bench: building $(SLICE_BENCH_TOP), log in $(SLICE_BENCH_DIR)/build.log"
	@$(call sim_verilate,$(BENCH_OPTIONS) --top-module $(SLICE_BENCH_TOP) -Mdir $(SLICE_BENCH_DIR)/obj -f $(SLICE_BENCH_DIR)/files.f) \
	    > $(SLICE_BENCH_DIR)/build.log 2>&1 || { grep -m 10 -i error $(SLICE_BENCH_DIR)/build.log; exit 1; }
	@touch $@

slice-bench: $(SLICE_BENCH_BIN)
	@passed=0; failed=0; for run in $(SLICE_BENCH_RUNS); do \
	  log=$(SLICE_BENCH_DIR)/$$run.log; start=$$(date +%s.%N); \
	  $(SLICE_BENCH_BIN) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  $(bench_verdict); \
	done; echo "slice-bench: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

slice-bench-four-state: $(SLICE_BENCH_DIR)/files.f
	$(call bench_needs,sim_four_state)
	@mkdir -p $(SLICE_BENCH_DIR)/four_state
	@passed=0; failed=0; for run in $(SLICE_BENCH_RUNS); do \
	  log=$(SLICE_BENCH_DIR)/four_state/$$run.log; start=$$(date +%s.%N); \
	  $(call sim_four_state,$(SLICE_BENCH_DIR)/files.f,$(SLICE_BENCH_TOP),$(BENCH_SEED),+test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS)) \
	    > $$log 2>&1; status=$$?; \
	  $(bench_verdict); \
	done; echo "slice-bench-four-state: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Bad copies of the bank wrapper, and one of the clock gate wrapper, that the clock checks
# must refuse, each in one run that must count the mismatches named below:
#   tied        the bank gate's enable tied high
#   late        the enable taken one cycle after ce_in
#   ungated     no bank gate, the macro on clk itself
#   bypass      the bank gate kept, but the macro on clk
#   falling     the macro clocked as clk falls
#   reset_open  the bank gate open while the slice is in reset
#   scan_off    the bank gate's test enable tied low
#   gate_scan   every gate's test enable tied low, in rtl/sde_clock_gate.sv
SLICE_GATE_CHECK_DIR := $(SLICE_BENCH_DIR)/gate_check
SLICE_GATE_CHECKS := tied late ungated bypass falling reset_open scan_off gate_scan

gate_check_edit_tied := -e 's/\.enable *(access_q)/.enable (1'"'"'b1)/'
gate_check_edit_late := -e 's/\.enable *(access_q)/.enable (access_late)/' \
  -e 's/^\( *logic *macro_clk;\)/\1\n  logic access_late;/' \
  -e 's/^endmodule/  always_ff @(posedge clk) access_late <= access_q;\nendmodule/'
gate_check_edit_ungated := -e '/sde_clock_gate u_clock_gate (/,/);/d' -e 's/\.clk *(macro_clk)/.clk (clk)/'
gate_check_edit_bypass := -e 's/\.clk *(macro_clk)/.clk (clk)/'
gate_check_edit_falling := -e 's/\.clk *(macro_clk)/.clk (~clk \& access_q)/'
gate_check_edit_reset_open := -e 's/\.enable *(access_q)/.enable (access_q | !rst_n)/'
gate_check_edit_scan_off := -e 's/\.test_enable *(scan_en)/.test_enable (1'"'"'b0)/'
gate_check_edit_gate_scan := -e 's/\.SE *(test_enable)/.SE (1'"'"'b0)/'

gate_check_file = rtl/$(if $(filter gate_scan,$(1)),sde_clock_gate,sde_bank).sv

gate_check_run = $(if $(filter scan_off gate_scan,$(1)),scan,reset_access)
# what the run's bank mismatch line must count for each copy
gate_check_count_tied := [1-9][0-9]* extra edges, [0-9]* missing edges, [1-9][0-9]* in reset
gate_check_count_late := [1-9][0-9]* extra edges, [1-9][0-9]* missing edges
gate_check_count_ungated := [1-9][0-9]* extra edges, .* [1-9][0-9]* probe faults
gate_check_count_bypass := [1-9][0-9]* extra edges, .* [1-9][0-9]* probe faults
gate_check_count_falling := [1-9][0-9]* glitches
gate_check_count_reset_open := [1-9][0-9]* in reset
gate_check_count_scan_off := [1-9][0-9]* in scan
gate_check_count_gate_scan := [1-9][0-9]* in scan
gate_check_scan_gate_scan := [1-9][0-9]* edges missed

GATE_CHECK_TARGETS := $(addprefix slice-bench-gate-check-,$(SLICE_GATE_CHECKS))
.PHONY: slice-bench-gate-check $(GATE_CHECK_TARGETS)

slice-bench-gate-check: $(GATE_CHECK_TARGETS)
	@echo "slice-bench-gate-check: PASS, the clock checks refused every bad copy"

$(GATE_CHECK_TARGETS): slice-bench-gate-check-%: $(SLICE_BENCH_DIR)/files.f
	$(call bench_needs,sim_verilate)
	@$(call gate_check_one,$*)

# Build the bench on one bad copy and require its run to fail with its error: $(call gate_check_one,CHECK)
define gate_check_one
work=$(SLICE_GATE_CHECK_DIR)/$(1); rm -rf $$work; mkdir -p $$work; \
copy=$$work/$(notdir $(call gate_check_file,$(1))); \
sed $(gate_check_edit_$(1)) $(call gate_check_file,$(1)) > $$copy; \
if cmp -s $(call gate_check_file,$(1)) $$copy; then echo "slice-bench-gate-check: the $(1) edit does not apply to $(call gate_check_file,$(1))"; exit 1; fi; \
{ echo "--timescale 1ns/1ps"; printf '%s\n' $(patsubst $(call gate_check_file,$(1)),$$copy,$(SLICE_BENCH_SOURCES)); } > $$work/files.f; \
echo "slice-bench-gate-check: $(1): building, log in $$work/build.log"; \
$(call sim_verilate,$(BENCH_OPTIONS) --top-module $(SLICE_BENCH_TOP) -Mdir $$work/obj -f $$work/files.f) > $$work/build.log 2>&1 \
  || { grep -m 10 -i error $$work/build.log; echo "slice-bench-gate-check: $(1): the build failed"; exit 1; }; \
log=$$work/$(call gate_check_run,$(1)).log; \
$$work/obj/V$(SLICE_BENCH_TOP) +test=$(call gate_check_run,$(1)) +seed=$(BENCH_SEED) +stop_errors=1000000 \
  +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
if [ $$status -eq 0 ] || ! grep -q '^BENCH FAIL' $$log; then \
  echo "slice-bench-gate-check: $(1): FAIL, run $(call gate_check_run,$(1)) passed on the bad copy"; exit 1; fi; \
grep -m 1 ' ERROR set [0-9]* bank [0-9]* clock: \| ERROR banks: ' $$log | sed 's/^/    /'; \
grep '^\[[0-9]*\] \(bank mismatches\|scan\): ' $$log | sed 's/^/    /'; \
if ! grep -q '^\[[0-9]*\] bank mismatches: .*$(gate_check_count_$(1))' $$log; then \
  echo "slice-bench-gate-check: $(1): FAIL, run $(call gate_check_run,$(1)) failed without the bank clock mismatches"; exit 1; fi; \
scan_count='$(gate_check_scan_$(1))'; \
if [ -n "$$scan_count" ] && ! grep -q "^\[[0-9]*\] scan: .*$$scan_count" $$log; then \
  echo "slice-bench-gate-check: $(1): FAIL, run $(call gate_check_run,$(1)) missed no edge of the other gates"; exit 1; fi; \
echo "slice-bench-gate-check: $(1): run $(call gate_check_run,$(1)) failed on the clock checks, as it must"
endef

# the slice bench's stream and expected spectra, from blocks of the committed cases
slice-spectra:
	python3 -B model/gen_spectra.py --cases tests/cases --out tests/cases/slice

# velocity latency of the spine alone; LATENCY_ARGS=+limit=N tightens the bound
$(LATENCY_DIR)/stamps/build: FORCE
	$(call stamp,$(LATENCY_SOURCES),$(BENCH_OPTIONS))

$(LATENCY_BIN): $(LATENCY_DIR)/stamps/build $(LATENCY_DIR)/files.f
	$(call bench_needs,sim_verilate)
	@echo "latency: building $(LATENCY_TOP), log in $(LATENCY_DIR)/build.log"
	@$(call sim_verilate,$(BENCH_OPTIONS) --top-module $(LATENCY_TOP) -Mdir $(LATENCY_DIR)/obj -f $(LATENCY_DIR)/files.f) \
	    > $(LATENCY_DIR)/build.log 2>&1 || { grep -m 10 -i error $(LATENCY_DIR)/build.log; exit 1; }
	@touch $@

latency: $(LATENCY_BIN)
	@$(LATENCY_BIN) $(LATENCY_ARGS) > $(LATENCY_DIR)/latency.log 2>&1; status=$$?; \
	  grep -v '^- ' $(LATENCY_DIR)/latency.log; \
	  if [ $$status -eq 0 ] && grep -q '^LATENCY PASS' $(LATENCY_DIR)/latency.log; then exit 0; fi; \
	  echo "latency: failed"; exit 1
