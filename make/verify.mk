# Scan shift and reset checks of the final netlists

VERIFY_DIR := $(BUILD)/verif_scan
VERIFY_SLICE_NETLIST ?= $(SLICE_DIR)/6_final.v
VERIFY_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
VERIFY_SEED ?= 1
VERIFY_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_DIR := $(VERIFY_DIR)/scan_shift
XCHECK_DIR := $(VERIFY_DIR)/reset_xcheck

XCHECK_PARTS := reset-xcheck-slice reset-xcheck-slice-rtl reset-xcheck-top reset-xcheck-top-rtl

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-selftest
.PHONY: reset-xcheck $(XCHECK_PARTS) reset-xcheck-selftest reset-xcheck-stuck

# Run a bench and keep its log, showing its progress: $(call verify_sim,RECIPE,DIR,TOP,PLUSARGS)
# Exactly one pipeline, so that PIPESTATUS holds the simulator's exit.
verify_sim = $(call $(1),$(2)/files.f,$(3),$(VERIFY_SEED),$(4)) 2>&1 | tee $(2)/sim.log \
  | grep --line-buffered -E '^(\[|SCAN |XCHECK )'

# Trace the chains of a level, then shift through all of them at once:
# $(call scan_shift,LEVEL,NETLIST,SLICE_NETLIST,DIR)
define scan_shift
	@rm -rf $(4) && mkdir -p $(4)
	@start=$$(date +%s); \
	python3 -B scripts/scan_shift.py trace --level $(1) --netlist $(2) $(if $(3),--slice-netlist $(3)) --unchained 'spare_g*' \
	  --cell-models $(VERIFY_CELL_MODELS) --out $(4) || exit 1; \
	echo "scan-shift: simulating $(1), log in $(4)/sim.log"; \
	$(call verify_sim,sim_gates,$(4),scan_shift_tb,); status=$${PIPESTATUS[0]}; \
	python3 -B scripts/scan_shift.py verdict --out $(4) --log $(4)/sim.log --status $$status; verdict=$$?; \
	echo "scan-shift: $(1) took $$(( $$(date +%s) - start )) s"; exit $$verdict
endef

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(VERIFY_SLICE_NETLIST)
	$(call bench_needs,sim_gates)
	$(call scan_shift,sde_slice,$(VERIFY_SLICE_NETLIST),,$(SCAN_DIR)/sde_slice)

# The top's chains pass through the slices, so the slice's netlist is simulated with it.
scan-shift-top: $(VERIFY_TOP_NETLIST) $(VERIFY_SLICE_NETLIST)
	$(call bench_needs,sim_gates)
	$(call scan_shift,sde_top,$(VERIFY_TOP_NETLIST),$(VERIFY_SLICE_NETLIST),$(SCAN_DIR)/sde_top)

# Bad inputs on copies of the slice's netlist: a cut link and a swapped pair must fail the
# trace, and the swapped copy must fail the shift against the chains of the good netlist.
scan-shift-selftest: $(VERIFY_SLICE_NETLIST)
	$(call bench_needs,sim_gates)
	@rm -rf $(SCAN_DIR)/selftest && mkdir -p $(SCAN_DIR)/selftest
	@failed=0; for mode in cut swap; do \
	  echo "scan-shift-selftest: a copy of the slice's netlist with a $$mode on chain 1"; \
	  python3 -B scripts/scan_shift.py break --level sde_slice --netlist $(VERIFY_SLICE_NETLIST) \
	    --cell-models $(VERIFY_CELL_MODELS) --mode $$mode --out $(SCAN_DIR)/selftest/sde_slice_$$mode.v || exit 1; \
	  if python3 -B scripts/scan_shift.py trace --level sde_slice --netlist $(SCAN_DIR)/selftest/sde_slice_$$mode.v \
	    --cell-models $(VERIFY_CELL_MODELS) --out $(SCAN_DIR)/selftest/$$mode; then \
	    echo "scan-shift-selftest: FAIL, the trace passed the $$mode"; failed=1; \
	  else echo "scan-shift-selftest: the trace refused the $$mode, as it must"; fi; \
	done; \
	work=$(SCAN_DIR)/selftest/shift; \
	echo "scan-shift-selftest: shifting through the swapped netlist against the good chains"; \
	python3 -B scripts/scan_shift.py trace --level sde_slice --netlist $(VERIFY_SLICE_NETLIST) \
	  --simulate $(SCAN_DIR)/selftest/sde_slice_swap.v --cell-models $(VERIFY_CELL_MODELS) --out $$work || exit 1; \
	$(call verify_sim,sim_gates,$$work,scan_shift_tb,); status=$${PIPESTATUS[0]}; \
	if python3 -B scripts/scan_shift.py verdict --out $$work --log $$work/sim.log --status $$status; then \
	  echo "scan-shift-selftest: FAIL, the shift passed the swapped netlist"; failed=1; \
	else echo "scan-shift-selftest: the shift failed on the swapped netlist, as it must"; fi; \
	if [ $$failed -ne 0 ]; then exit 1; fi; echo "scan-shift-selftest: PASS, every bad input failed"

# Hold both resets with the clocks running and idle inputs, release them and watch the
# control outputs from X: $(call reset_xcheck,LEVEL,NETLIST,OPTIONS,RECIPE,DIR)
define reset_xcheck
	@rm -rf $(5) && mkdir -p $(5)
	@start=$$(date +%s); \
	python3 -B scripts/reset_xcheck.py prepare --level $(1) --netlist $(2) $(3) \
	  --cell-models $(VERIFY_CELL_MODELS) --out $(5) || exit 1; \
	echo "reset-xcheck: simulating, log in $(5)/sim.log"; \
	$(call verify_sim,$(4),$(5),reset_xcheck_tb,); status=$${PIPESTATUS[0]}; \
	python3 -B scripts/reset_xcheck.py verdict --level $(1) --log $(5)/sim.log --status $$status; verdict=$$?; \
	echo "reset-xcheck: $(notdir $(5)) took $$(( $$(date +%s) - start )) s"; exit $$verdict
endef

# Run every part, netlists and RTL, then fail if any part failed. The RTL runs read the
# level's netlist for its ports only.

reset-xcheck:
	@failed=""; for part in $(XCHECK_PARTS); do \
	  echo "reset-xcheck: $$part"; $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; done; \
	if [ -n "$$failed" ]; then echo "reset-xcheck: failed:$$failed"; exit 1; fi; echo "reset-xcheck: PASS"

reset-xcheck-slice: $(VERIFY_SLICE_NETLIST)
	$(call bench_needs,sim_gates)
	$(call reset_xcheck,sde_slice,$(VERIFY_SLICE_NETLIST),,sim_gates,$(XCHECK_DIR)/sde_slice)

reset-xcheck-slice-rtl: $(VERIFY_SLICE_NETLIST)
	$(call bench_needs,sim_four_state)
	$(call reset_xcheck,sde_slice,$(VERIFY_SLICE_NETLIST),--rtl $(SLICE_RTL) $(wildcard models/*.v),sim_four_state,$(XCHECK_DIR)/sde_slice_rtl)

reset-xcheck-top: $(VERIFY_TOP_NETLIST) $(VERIFY_SLICE_NETLIST)
	$(call bench_needs,sim_gates)
	$(call reset_xcheck,sde_top,$(VERIFY_TOP_NETLIST),--slice-netlist $(VERIFY_SLICE_NETLIST),sim_gates,$(XCHECK_DIR)/sde_top)

reset-xcheck-top-rtl: $(VERIFY_TOP_NETLIST)
	$(call bench_needs,sim_four_state)
	$(call reset_xcheck,sde_top,$(VERIFY_TOP_NETLIST),--rtl $(shell python3 flow/common/rtl_files.py sde_top) $(wildcard models/*.v),sim_four_state,$(XCHECK_DIR)/sde_top_rtl)

# Bad input: a copy of the slice's netlist in which the flop behind ld_free takes its own
# output, so that it never leaves X, must fail.
reset-xcheck-selftest: $(VERIFY_SLICE_NETLIST)
	$(call bench_needs,sim_gates)
	@rm -rf $(XCHECK_DIR)/selftest && mkdir -p $(XCHECK_DIR)/selftest
	@python3 -B scripts/reset_xcheck.py break --level sde_slice --netlist $(VERIFY_SLICE_NETLIST) \
	  --cell-models $(VERIFY_CELL_MODELS) --output ld_free --out $(XCHECK_DIR)/selftest/sde_slice_stuck.v
	@if $(MAKE) --no-print-directory reset-xcheck-stuck; then \
	  echo "reset-xcheck-selftest: FAIL, the stuck ld_free passed"; exit 1; fi; \
	echo "reset-xcheck-selftest: PASS, the stuck ld_free failed"

reset-xcheck-stuck:
	$(call reset_xcheck,sde_slice,$(XCHECK_DIR)/selftest/sde_slice_stuck.v,,sim_gates,$(XCHECK_DIR)/selftest/run)
