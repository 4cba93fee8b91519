# Tools of the flow and the recipes that call them

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null | head -1)

# synthesis: $(call run_synth,LOG) with the level's variables exported
run_synth = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1

# one layout stage: $(call run_pnr,SCRIPT,LOG); the scripts pin their own thread count too
run_pnr = $(PNR) -no_init -no_splash -threads $(NUM_CORES) -log $(2) -exit $(1) > /dev/null

# The layout tool writes a block's timing view with its early arcs in the timing groups
# that have an sdf_cond, and says so in the view's header in these words.
VIEW_EARLY_NOTE := Early times stand in the groups with an sdf_cond.

# simulation: $(call sim_verilate,OPTIONS) builds a two-state binary from the simulator's
# Verilator-style options, and $(call sim_four_state,FILE_LIST,TOP,SEED,PLUSARGS) compiles
# and runs a bench in four states, ending with 1 on an error or a failed assertion
sim_verilate = $(SIM) verilate $(1)
sim_four_state = $(SIM) sim -f $(1) --top $(2) --seed $(3) $(4)

# equivalence of a level's last netlist with its RTL: $(call run_equiv,LEVEL,NETLIST,LOG)
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs
# in the real build folder with its inputs one folder below. Scan outputs come off both sides.
# equiv_steps takes a fourth argument, the work folder under the level's build folder, and
# leaves the checker's exit in status, or ends with 6 where a step before the checker fails.
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma) ,$(strip $(foreach item,$(1),'$(item)')))

define equiv_steps
work=$$(realpath -m $(BUILD)/$(1)/$(or $(4),equiv)); rm -rf $$work; mkdir -p $$work/in $(dir $(3)); \
echo "equiv: reference of $(1)"; \
$(SYNTH) ref --top $(1) $(addprefix --lib ,$(LIB_FILES)) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES)) \
  $(addprefix --remove-port ,$(SCAN_OUT_PORTS)) --findings $$work/in/ref.found \
  -o $$work/in/ref.v $(VERILOG_FILES) > $$work/ref.log 2>&1 || { tail -5 $$work/ref.log; exit 6; }; \
grep "^Warning" $$work/ref.log | sed "s/^/equiv: reference: /"; \
echo "equiv: netlist $(2) without $(SCAN_OUT_PORTS)"; \
python3 tools/strip_ports.py $(2) $(1) $(SCAN_OUT_PORTS) > $$work/in/net.v || exit 6; \
cp -r $(RESULTS_DIR)/stages $$work/in/stages; \
sed -e "s|@LIBS@|$(call yaml_list,$(LIB_FILES))|" -e "s|@TOP@|$(1)|g" $(or $(EQUIV_JOB),tools/equiv_job.yaml) > $$work/job.yaml; \
echo "equiv: proving, log in $(3)"; start=$$(date +%s); \
( cd $$work && $(EQUIV) --config job.yaml > equiv.log 2>&1 ); status=$$?; \
cp $$work/equiv.log $(3); \
echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; tail -4 $(3)
endef

run_equiv = @$(call equiv_steps,$(1),$(2),$(3)); exit $$status

# gate-level simulation with the kit's cell models, their delays and timing checks off:
# $(call sim_gates,FILE_LIST,TOP,SEED,PLUSARGS), ending with 1 on an error or a failed assertion
sim_gates = $(SIM) sim -f $(1) --top $(2) --seed $(3) -nospecify $(4)

# equivalence of a mutant with the unmutated RTL:
# $(call run_mutant_proof,TOP,WORK,BUDGET,FREE_UNRESET)
# WORK holds original.f and mutant.f, the lists of their sources. The mutant is synthesized
# as its level is, with the level's variables exported, and its netlist is compared from
# reset with the reference of the original. The call ends with the checker's exit, or 6
# where a tool before it fails, and leaves "exit N after S s" and the checker's verdict in
# WORK/result. A non-empty FREE_UNRESET lets registers without a reset take values chosen
# after the reset, which weakens the claim, and the pass line names it.
define run_mutant_proof
work=$$(realpath -m $(2)); name=$$(basename $$work); rm -rf $$work/in $$work/synth $$work/result; \
mkdir -p $$work/in $$work/synth/reports; \
echo "mutant-proofs: $$name: reference of the original"; \
$(SYNTH) ref --top $(1) $(addprefix --lib ,$(LIB_FILES)) --findings $$work/in/original.found \
  -o $$work/in/original.v $$(cat $$work/original.f) > $$work/ref.log 2>&1 || { tail -5 $$work/ref.log; echo "exit 6 after 0 s" > $$work/result; exit 6; }; \
echo "mutant-proofs: $$name: synthesis of the mutant"; \
RESULTS_DIR=$$work/synth REPORTS_DIR=$$work/synth/reports VERILOG_FILES="$$(cat $$work/mutant.f)" \
  $(call run_synth,$$work/synth.log) || { tail -5 $$work/synth.log; echo "exit 6 after 0 s" > $$work/result; exit 6; }; \
cp $$work/synth/$(1).v $$work/in/mutant.v; cp -r $$work/synth/stages $$work/in/stages; \
sed -e "s|@LIBS@|$(call yaml_list,$(LIB_FILES))|" -e "s|@TOP@|$(1)|g" -e "s|@BUDGET@|$(3)|" \
  -e "s|@UNSET_REGISTERS@|$(if $(4),chosen_after_reset,fixed)|" -e "s|@THREADS@|$(NUM_CORES)|" tools/mutant_job.yaml > $$work/job.yaml; \
echo "mutant-proofs: $$name: proving against the original, at most $(3) s"; start=$$(date +%s); \
( cd $$work && $(EQUIV) --config job.yaml > equiv.log 2>&1 ); status=$$?; \
{ echo "exit $$status after $$(( $$(date +%s) - start )) s"; sed -n 's/.*Verdict: //p' $$work/equiv.log | head -1; } > $$work/result; \
echo "mutant-proofs: $$name: $$(head -1 $$work/result)"; sed -n "2s/^/  /p" $$work/result; exit $$status
endef
