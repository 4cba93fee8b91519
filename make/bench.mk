# Top and slice testbenches and the velocity latency test

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := sde_tb
BENCH_SOURCES := $(shell python3 flow/common/rtl_files.py sde_top) $(sort $(wildcard models/*.v)) \
  tb/sde_tb_pkg.sv tb/sde_tb_fbus.sv tb/sde_tb.sv
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_RUNS := workload core_reset apb_reset backpressure settings tracker saturation malformed same_region flags weak_flow shift_clamp
BENCH_SEED ?= 1
BENCH_PERIOD_NS := 0.714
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
