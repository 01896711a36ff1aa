# Verification and sign-off targets

SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff
# SIGNOFF_FLAGS=--release applies the release bars to every whole sign-off
SIGNOFF_FLAGS ?=

.PHONY: model-accuracy cases-check function early signoff-slack signoff-full signoff-base signoff ci \
  eco-function eco-signoff-full eco-signoff-slack eco-own-checks eco-density eco-ready-paths

# Check the reference model and the generated cases
model-accuracy:
	$(PYTHON) model/csc_model.py
	$(PYTHON) model/accuracy.py

cases-check:
	$(PYTHON) tests/gen_cases.py --check-only

# Run the bench, its coverage and mutants through the sign-off command
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_$(GRADE)

# Run the bench, its coverage and mutants at the 133 MHz grade's clock
eco-function:
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco_function

# Hold the constraints of the placed design to their limits
early: $(FLOW_DIR)/5_scan_stitch.odb
	@echo "early: the $(GRADE) grade's placed layout $(FLOW_DIR)/5_scan_stitch.def, from the RTL in $(sort $(dir $(RTL_FILES)))"
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_scan_stitch.def --out $(SIGNOFF_OUT)/early_$(GRADE)

# Time the final layout between full runs
signoff-slack:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical --out $(SIGNOFF_OUT)/slack_$(GRADE)

# Sign off the final layout, then run the project's own checks
signoff-full:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(basename $(notdir $(SIGNOFF_CONFIG)))

# The base layout of release 1.3 alone
signoff-base:
	@$(MAKE) --no-print-directory GRADE=133 gds views
	@GRADE=133 scripts/ci_steps.sh signoff-full own-checks

# Sign off the release: the metal-only ECO on the base, and its own checks
ECO_SIGNOFF_CONFIG := signoff/sterna_csc_eco.toml
ECO_CHECK_SETTINGS = GRADE=133 FLOW_DIR=$(ECO_FLOW_DIR) CHECK_DIR=$(ECO_DIR)/checks CHECK_SYNTH_NETLIST=$(ECO_SYNTH_DIR)/$(DESIGN).v \
  RTL_FILES="$(ECO_RTL_FILES)"

eco-signoff-full:
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/sterna_csc_eco

eco-signoff-slack:
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only slack,electrical --out $(SIGNOFF_OUT)/eco_slack

eco-own-checks:
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECK_SETTINGS)

eco-density:
	@$(MAKE) --no-print-directory density GRADE=133 FLOW_DIR=$(ECO_FLOW_DIR)

eco-ready-paths:
	@$(MAKE) --no-print-directory check-ready-paths check-ready-paths-fault $(ECO_CHECK_SETTINGS)

# Every released layout: release 1.3 (the ECO on its base), the 150 MHz grade,
# the compact derivative and its low-power revision, each with its own
# checks, even after one fails
.PHONY: signoff-133 signoff-f150 signoff-compact signoff-lowpower signoff-ecc
signoff-133: eco
	@GRADE=133 scripts/ci_steps.sh eco-signoff-full eco-own-checks eco-density eco-ready-paths eco-gate-bench

signoff-f150:
	@$(MAKE) --no-print-directory GRADE=f150 gds views
	@GRADE=f150 scripts/ci_steps.sh signoff-full own-checks density spare-reach power-groups sram-paths \
	  check-ready-paths check-ready-paths-fault gate-bench

signoff-compact:
	@$(MAKE) --no-print-directory GRADE=compact gds views
	@GRADE=compact scripts/ci_steps.sh signoff-full own-checks density spare-reach power-groups sram-paths \
	  check-ready-paths check-ready-paths-fault gate-bench

signoff-lowpower:
	@$(MAKE) --no-print-directory GRADE=lowpower gds views
	@GRADE=lowpower scripts/ci_steps.sh signoff-full own-checks density spare-reach power-groups sram-paths \
	  check-ready-paths check-ready-paths-fault gate-bench read-reuse-probe mouth-nets lef-pins

signoff-ecc:
	@$(MAKE) --no-print-directory GRADE=ecc gds views
	@GRADE=ecc scripts/ci_steps.sh signoff-full own-checks density spare-reach power-groups sram-paths \
	  check-ready-paths check-ready-paths-fault gate-bench ecc-gate-bench mouth-nets ecc-crossing-proof ecc-crossing-proof-fault \
	  abstract-check abstract-check-fault view-accuracy view-load

# Hold the low-power revision's outline and pins to the compact derivative's
# Both abstracts must be built; make signoff builds the compact one first.
.PHONY: lef-pins
lef-pins:
	@$(PYTHON) scripts/lef_pins.py --reference build/compact/flow/views/$(DESIGN).lef --lef $(VIEW_DIR)/$(DESIGN).lef

# Sign off every released layout and the SECDED derivative, then run the TILE_COUNT wrap bench and the mutant 7 proof
signoff:
	@scripts/ci_steps.sh signoff-133 signoff-f150 signoff-compact signoff-lowpower signoff-ecc tile-count-sim mutant7-proof

# Continuous integration
# Two lanes run side by side, each step after step, since neither reads what
# the other builds: the derivative's function check, whose bench takes
# minutes to compile on one core, with the flows, and the other simulations.
CI_FLOW_LANE := ci-ecc-function ci-flow equivalence early ci-compact-flow ci-compact-equivalence ci-compact-early \
  ci-lowpower-flow ci-lowpower-equivalence ci-lowpower-early ci-ecc-flow ci-ecc-equivalence ci-ecc-early
CI_SIM_LANE := model-accuracy cases-check function eco-function skew-sim skew-sim-fault activity-sim activity-sim-fault \
  mbist-idle-sim mbist-idle-sim-fault mbist-read-fault ci-lowpower-activity reuse-lockstep-sim reuse-lockstep-sim-fault \
  ci-ecc-activity ecc-model-check ecc-model-check-fault ecc-code-check ecc-code-check-fault ecc-cases-check \
  ecc-stuck-bit-sim ecc-bench-fault ecc-crossing-proof ecc-crossing-proof-fault
CI_LOG_DIR := build/ci

ci:
	@mkdir -p $(CI_LOG_DIR)
	@{ scripts/ci_steps.sh $(CI_FLOW_LANE) 2>&1 | tee $(CI_LOG_DIR)/flow_lane.log | sed -u 's/^/flow lane: /'; } & lane=$$!; \
	  scripts/ci_steps.sh $(CI_SIM_LANE) 2>&1 | tee $(CI_LOG_DIR)/sim_lane.log; \
	  wait $$lane; \
	  passed=$$(cat $(CI_LOG_DIR)/*_lane.log | grep -c "^ci: step .* passed$$"); \
	  failed=$$(cat $(CI_LOG_DIR)/*_lane.log | grep -c "^ci: step .* FAILED$$"); \
	  steps=$$(echo $(CI_FLOW_LANE) $(CI_SIM_LANE) | wc -w); \
	  echo "$$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ] && [ $$passed -eq $$steps ]

# The compact derivative through placement, with its checks, equivalence and early sign-off
.PHONY: ci-compact-flow ci-compact-equivalence ci-compact-early
ci-compact-flow:
	@$(MAKE) --no-print-directory GRADE=compact ci-flow
ci-compact-equivalence:
	@$(MAKE) --no-print-directory GRADE=compact equivalence
ci-compact-early:
	@$(MAKE) --no-print-directory GRADE=compact early

# The low-power revision through placement, with the activity check of its read reuse
.PHONY: ci-lowpower-activity ci-lowpower-flow ci-lowpower-equivalence ci-lowpower-early
ci-lowpower-activity:
	@$(MAKE) --no-print-directory GRADE=lowpower activity-sim activity-sim-fault
ci-lowpower-flow:
	@$(MAKE) --no-print-directory GRADE=lowpower ci-flow
ci-lowpower-equivalence:
	@$(MAKE) --no-print-directory GRADE=lowpower equivalence
ci-lowpower-early:
	@$(MAKE) --no-print-directory GRADE=lowpower early

# The SECDED derivative's bench, coverage and mutants, the macro activity
# check that catches its two power-only survivors, and its flow through
# placement, with its checks, equivalence and early sign-off
.PHONY: ci-ecc-function ci-ecc-activity ci-ecc-flow ci-ecc-equivalence ci-ecc-early
ci-ecc-function:
	@$(MAKE) --no-print-directory GRADE=ecc function
ci-ecc-activity:
	@$(MAKE) --no-print-directory GRADE=ecc activity-sim activity-sim-fault
ci-ecc-flow:
	@$(MAKE) --no-print-directory GRADE=ecc ci-flow
ci-ecc-equivalence:
	@$(MAKE) --no-print-directory GRADE=ecc equivalence
ci-ecc-early:
	@$(MAKE) --no-print-directory GRADE=ecc early

# TILE_COUNT past its wrap at 65,536 tiles
# The bench runs 65,537 tiles, about 67 million clk cycles, so it runs in the
# simulator's compiled mode and in make signoff, not in CI.
TILE_COUNT_DIR := build/tile_count
TILE_COUNT_RTL = $(MAINLINE_RTL_FILES)
TILE_COUNT_FAULT_DIR := build/tile_count_fault
TILE_COUNT_FAULT_LINE := BENCH FAIL TILE_COUNT reads 65535 after 65536 tiles, 0 expected

.PHONY: tile-count-sim tile-count-sim-fault
tile-count-sim:
	@rm -rf $(TILE_COUNT_DIR)
	@mkdir -p $(TILE_COUNT_DIR)
	@echo "tile count: building the bench on the RTL in $(sort $(dir $(TILE_COUNT_RTL)))"
	@if ! $(call build_compiled_bench,$(TILE_COUNT_DIR)/obj,tile_count_tb,$(MAINLINE_SIM_MODELS) $(TILE_COUNT_RTL) tests/tile_count/tile_count_tb.sv) \
	  > $(TILE_COUNT_DIR)/build.log 2>&1; then echo "tile count: FAIL, the bench did not build, see $(TILE_COUNT_DIR)/build.log"; exit 1; fi
	@start=$$(date +%s); \
	  { $(TILE_COUNT_DIR)/obj/sim; echo $$? > $(TILE_COUNT_DIR)/status; } 2>&1 | tee $(TILE_COUNT_DIR)/run.log | grep --line-buffered "^\[\|^BENCH"; \
	  status=$$(cat $(TILE_COUNT_DIR)/status 2>/dev/null || echo 1); seconds=$$(($$(date +%s) - start)); \
	  if [ "$$status" -ne 0 ] || ! grep -q "^BENCH PASS" $(TILE_COUNT_DIR)/run.log || grep -q "BENCH FAIL" $(TILE_COUNT_DIR)/run.log; then \
	    echo "tile count: FAIL (exit $$status) after $$seconds s, see $(TILE_COUNT_DIR)/run.log"; exit 1; fi; \
	  echo "tile count: PASS in $$seconds s"

# Show that the bench catches a tile total that saturates instead of wrapping
tile-count-sim-fault:
	@rm -rf $(TILE_COUNT_FAULT_DIR)
	@mkdir -p $(TILE_COUNT_FAULT_DIR)
	@cp --parents $(MAINLINE_RTL_FILES) $(TILE_COUNT_FAULT_DIR)/
	@if ! patch -p1 -d $(TILE_COUNT_FAULT_DIR) < tests/faults/tile_count_saturates.patch > $(TILE_COUNT_FAULT_DIR)/patch.log 2>&1; then \
	  echo "tile count fault: FAIL, the patch no longer applies, see $(TILE_COUNT_FAULT_DIR)/patch.log"; exit 1; fi
	@echo "tile count fault: tile total saturating in $(TILE_COUNT_FAULT_DIR)/rtl"
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory tile-count-sim TILE_COUNT_DIR=$(TILE_COUNT_FAULT_DIR)/run \
	    TILE_COUNT_RTL="$(addprefix $(TILE_COUNT_FAULT_DIR)/,$(MAINLINE_RTL_FILES))" > $(TILE_COUNT_FAULT_DIR)/sim.log 2>&1; \
	  status=$$?; seconds=$$(($$(date +%s) - start)); \
	  first=$$(grep -m 1 "BENCH FAIL" $(TILE_COUNT_FAULT_DIR)/run/run.log 2>/dev/null); \
	  if [ $$status -eq 0 ]; then echo "tile count fault: FAIL, the saturating total was NOT caught, see $(TILE_COUNT_FAULT_DIR)/sim.log"; exit 1; \
	  elif [ "$$first" != "$(TILE_COUNT_FAULT_LINE)" ]; then \
	    echo "tile count fault: FAIL, the run failed for another reason: $${first:-no BENCH FAIL line}, see $(TILE_COUNT_FAULT_DIR)/sim.log"; exit 1; fi; \
	  echo "tile count fault: PASS in $$seconds s, caught at the wrap read: $${first#BENCH FAIL }"

# Kit models of the cells and of a macro
# Runs on the mainline sources take the mainline's macro whatever the grade.
KIT_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
kit_models = $(KIT_MODEL_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_MODEL_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_MODEL_DIR)/sg13g2_sram/verilog/$(1).v $(KIT_MODEL_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_KIT_MODELS := $(call kit_models,$(GRADE_MACRO))
MAINLINE_SIM_MODELS := $(call kit_models,RM_IHPSG13_1P_256x48_c2_bm_bist)

# Reset runs with synchronizers that settle a cycle late at random
# The model of tests/skew stands in for the synchronizer, so separately
# synchronized signals skew against each other as metastable stages would.
SKEW_RUNS := both_resets+seed=11 both_resets+seed=3 core_reset+seed=5 core_reset+seed=9 apb_reset+seed=7
SKEW_SEEDS := 1 2 3
SKEW_DIR := build/skew
SKEW_RTL = $(filter-out rtl/csc_sync.sv,$(RTL_FILES))

.PHONY: skew-sim skew-sim-fault
skew-sim:
	@mkdir -p $(SKEW_DIR)
	@failed=0; for run in $(SKEW_RUNS); do for seed in $(SKEW_SEEDS); do \
	  plusargs="+test=$$(echo $$run | sed 's/+/ +/')"; \
	  log=$(SKEW_DIR)/$$run.$$seed.log; \
	  if $(call run_bench,$(SIM_KIT_MODELS) tests/skew/csc_sync.sv $(SKEW_RTL) tb/sterna_csc_tb.sv,$$seed,$$plusargs +period_ns=$(GRADE_PERIOD_NS)) > $$log 2>&1 \
	    && tail -1 $$log | grep -q "BENCH PASS"; then echo "skew: $$run, seed $$seed passed"; \
	  else echo "skew: $$run, seed $$seed FAILED, see $$log"; failed=$$((failed + 1)); fi; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "skew: FAIL, $$failed runs failed"; exit 1; fi; echo "skew: PASS"

# Show that the skewed runs catch counts that skip their two extra stages
skew-sim-fault:
	@mkdir -p $(SKEW_DIR)/fault/rtl
	@sed -f tests/skew/remove_count_delay.sed rtl/csc_apb_regs.sv > $(SKEW_DIR)/fault/rtl/csc_apb_regs.sv
	@if cmp -s rtl/csc_apb_regs.sv $(SKEW_DIR)/fault/rtl/csc_apb_regs.sv; then echo "skew fault: the patch no longer applies"; exit 1; fi
	@if $(MAKE) --no-print-directory skew-sim SKEW_DIR=$(SKEW_DIR)/fault \
	  RTL_FILES="$(subst rtl/csc_apb_regs.sv,$(SKEW_DIR)/fault/rtl/csc_apb_regs.sv,$(RTL_FILES))" > $(SKEW_DIR)/fault.log 2>&1; then \
	  echo "skew fault: FAIL, the runs passed without the extra count stages"; exit 1; fi
	@grep -c "FAILED" $(SKEW_DIR)/fault.log | sed 's/^/skew fault: PASS, runs that caught the missing stages: /'

# Mutant 7 against the reset rule
# Two copies of the top, the original and the mutant, take the same inputs
# and the same macro read data. The SBY file names build/proof, so the
# folder is fixed.
YOSYS ?= yosys
SBY ?= sby
PROOF_DIR := build/proof
PROOF_MUTANT_RTL := $(patsubst rtl/%,$(PROOF_DIR)/mutant/rtl/%,$(MAINLINE_RTL_FILES))
PROOF_RELAX := --relax u_coord.index_valid=index_valid_free --relax u_core_regs.u_gate_active.u_cell.enable=gate_active_free
PROOF_TIMEOUT := 1500
PROOF_CUTS := cut_one cut_zero bypass_one bypass_zero scan_free

# Run one task of the SBY file and print its status, exit code and seconds
define proof_task
timeout $(PROOF_TIMEOUT) $(SBY) -f -d $(PROOF_DIR)/$(1) tests/proof/mutant7.sby $(1) > $(PROOF_DIR)/$(1).log 2>&1; \
  cat $(PROOF_DIR)/$(1)/status 2>/dev/null || echo "ERROR none"
endef

.PHONY: mutant7-proof mutant7-proof-model mutant7-proof-cut
mutant7-proof-model:
	@rm -rf $(PROOF_DIR)
	@mkdir -p $(PROOF_DIR)/mutant/rtl
	@cp $(MAINLINE_RTL_FILES) $(PROOF_DIR)/mutant/rtl/
	@sed -i -f tests/proof/mutant7.sed $(PROOF_DIR)/mutant/rtl/csc_coord.sv
	@changed=$$(for file in $(MAINLINE_RTL_FILES); do diff $$file $(PROOF_DIR)/mutant/$$file; done); \
	  removed=$$(echo "$$changed" | grep -c "^< *index_valid <= "); \
	  added=$$(echo "$$changed" | grep -c "^>"); \
	  if [ $$removed -ne 2 ] || [ $$added -ne 4 ] || [ $$(echo "$$changed" | grep -c "^[<>]") -ne 6 ]; then \
	    echo "mutant 7 proof: the sed script no longer applies ($$removed of 2 lines removed, $$added of 4 added)"; exit 1; fi; \
	  echo "mutant 7 proof: mutant copied, index_valid of csc_coord without its reset"
	@PROOF_DIR=$(PROOF_DIR) ORIGINAL_RTL="$(MAINLINE_RTL_FILES)" MUTANT_RTL="$(PROOF_MUTANT_RTL)" \
	  $(YOSYS) -q -l $(PROOF_DIR)/pair.log -c tests/proof/pair.tcl
	@$(PYTHON) tests/proof/pair_top.py --pair $(PROOF_DIR)/pair.json --interface $(PROOF_DIR)/interface.json \
	  $(PROOF_RELAX) --out $(PROOF_DIR)/mutant7_proof.sv
	@$(PYTHON) tests/proof/pair_top.py --pair $(PROOF_DIR)/pair.json --interface $(PROOF_DIR)/interface.json \
	  $(PROOF_RELAX) --own-state --start-free u_coord.index_valid --out $(PROOF_DIR)/mutant7_miter.sv

# Prove the claim, show a request after a reset under its rules, then cut the rule
# An undecided proof, an error or a time-out fails like a counterexample.
mutant7-proof: mutant7-proof-model
	@echo "mutant 7 proof: proving with z3 and with yices, rst_n low for two clk edges, scan_mode 0"
	@for task in proof proof_yices; do \
	  result=$$($(call proof_task,$$task)); set -- $$result; \
	  log=$(PROOF_DIR)/$$task.log; \
	  solver=$$(sed -n 's/.*engine_0 (smtbmc \([a-z0-9]*\)).*/\1/p' $$log | head -1); \
	  if [ "$$1" != PASS ] || ! grep -q "successful proof by k-induction" $$log; then \
	    failed=$$(grep -m 1 "failed assertion" $$log | sed 's/.*failed assertion //'); \
	    echo "mutant 7 proof: FAIL, $$task $$1 after $${3:-?} s $${failed:+at $$failed}, see $$log"; exit 1; fi; \
	  echo "mutant 7 proof: $$task: proved by induction with $$solver in $$3 s"; \
	done
	@echo "mutant 7 proof: looking for a request taken after a reset under the same rules"
	@result=$$($(call proof_task,witness)); set -- $$result; \
	  step=$$(grep -m 1 "Reached cover statement in step" $(PROOF_DIR)/witness.log | sed 's/.*in step \([0-9]*\).*/\1/'); \
	  if [ "$$1" != PASS ] || [ -z "$$step" ]; then \
	    echo "mutant 7 proof: FAIL, no witness ($$1 after $${3:-?} s), see $(PROOF_DIR)/witness.log"; exit 1; fi; \
	  echo "mutant 7 proof: witness reached at step $$step in $$3 s, $(PROOF_DIR)/witness/engine_0/trace0.vcd"
	@$(MAKE) --no-print-directory mutant7-proof-cut PROOF_MODEL_READY=1

# Each cut of the rule either proves or gives a trace in which an output
# or a macro pin differs. bypass_zero and scan_free must give one, and a
# trace search that ends without one fails, since it decides nothing.
mutant7-proof-cut: $(if $(PROOF_MODEL_READY),,mutant7-proof-model)
	@failed=0; for task in $(PROOF_CUTS); do \
	  result=$$($(call proof_task,$$task)); set -- $$result; \
	  log=$(PROOF_DIR)/$$task.log; \
	  claim=$$(grep -m 1 "failed assertion mutant7_proof.claim_" $$log | sed 's/.*failed assertion mutant7_proof\.claim_\([^ ]*\) .* step \([0-9]*\).*/\1 at step \2/'); \
	  if [ "$$1" = PASS ] && grep -q "successful proof by k-induction" $$log; then \
	    outcome=proved; echo "mutant 7 cut: $$task proved, no counterexample, $$3 s"; \
	  elif [ "$$1" = FAIL ] && [ -n "$$claim" ]; then \
	    outcome=counterexample; echo "mutant 7 cut: $$task gave a counterexample, $$claim differs, $$3 s, $(PROOF_DIR)/$$task/engine_0/trace.vcd"; \
	  elif [ "$$1" = PASS ]; then \
	    outcome=bounded; echo "mutant 7 cut: $$task FAILED, no counterexample within its depth, which decides nothing, $$3 s"; \
	    failed=$$((failed + 1)); \
	  else \
	    outcome=undecided; echo "mutant 7 cut: $$task FAILED, $$1 and neither proof nor counterexample, see $$log"; failed=$$((failed + 1)); fi; \
	  if [ $$task = bypass_zero ] && [ $$outcome != counterexample ]; then \
	    echo "mutant 7 cut: FAIL, no counterexample with the synchronizer bypassed and no edge in reset"; failed=$$((failed + 1)); fi; \
	  if [ $$task = scan_free ] && [ $$outcome != counterexample ]; then \
	    echo "mutant 7 cut: FAIL, no counterexample with scan_mode free"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "mutant 7 cut: FAIL, $$failed runs"; exit 1; fi; \
	echo "mutant 7 cut: PASS, every cut decided and the bypassed synchronizer shows the mutant"

# Macro activity against the specification
# The checker binds itself to the SRAM wrappers and the top level, so the
# bench runs unchanged and never names it.
ACTIVITY_RUNS := workload partial idle edges velocity+seed=3 framing framing_beats core_reset+seed=5 \
  apb_reset+seed=7 both_resets+seed=11 mbist registers
ACTIVITY_MUTANTS := fetch_read_enable_stuck sram_6_read_done_stuck
ACTIVITY_DIR := build/activity
ACTIVITY_TIMEOUT := 120

# The low-power revision serves a repeated fetch read from the capture
# register, which the checker judges only with +read_reuse. Its own run
# read_reuse starts every tile of a buffer at the address that each macro
# was last written at and last read at two tiles before.
ifeq ($(GRADE),lowpower)
ACTIVITY_PLUSARGS := +read_reuse
ACTIVITY_OWN_RUNS := read_reuse
ACTIVITY_MUTANTS += reuse_never_taken held_kept_by_write address_on_control_gate enable_without_access
ACTIVITY_DIR := $(GRADE_DIR)/activity
endif
ifeq ($(GRADE),ecc)
ACTIVITY_DIR := $(GRADE_DIR)/activity
endif
ACTIVITY_RUN_COUNT := $(words $(ACTIVITY_RUNS) $(ACTIVITY_OWN_RUNS))

.PHONY: activity-sim activity-sim-fault
activity-sim:
	@mkdir -p $(ACTIVITY_DIR)
	@failed=0; for run in $(ACTIVITY_RUNS) $(ACTIVITY_OWN_RUNS:%=own:%); do \
	  case $$run in \
	    own:*) name=$${run#own:}; top=$${name}_tb; bench=tests/activity/$$top.sv; plusargs=""; ;; \
	    *) name=$$run; top=sterna_csc_tb; bench=tb/sterna_csc_tb.sv; plusargs="+test=$$(echo $$run | sed 's/+/ +/')"; ;; \
	  esac; \
	  log=$(ACTIVITY_DIR)/$$name.log; \
	  if timeout $(ACTIVITY_TIMEOUT) $(call run_bench,$(SIM_KIT_MODELS) $(RTL_FILES) $$bench tb/macro_activity.sv,1,$$plusargs $(ACTIVITY_PLUSARGS) +period_ns=$(GRADE_PERIOD_NS),$$top) > $$log 2>&1 \
	    && grep -q "^BENCH PASS" $$log && grep -q "^macro activity: PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "activity: $$name passed"; \
	  else echo "activity: $$name FAILED, see $$log"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "activity: FAIL, $$failed runs failed"; exit 1; fi; echo "activity: PASS"

# Show that the runs catch each mutant that changes only the power of the macros
# A mutant counts as caught only where the checker itself reports a failure
# and every run reached its summary, so a mutant that does not build or
# hangs fails the target.
activity-sim-fault:
	@failed=0; for mutant in $(ACTIVITY_MUTANTS); do \
	  dir=$(ACTIVITY_DIR)/fault/$$mutant; \
	  rm -rf $$dir; mkdir -p $$dir; cp --parents $(RTL_FILES) $$dir/; \
	  if ! sed -i -f tests/activity/$$mutant.sed $(addprefix $$dir/,$(RTL_FILES)); then \
	    echo "activity fault: $$mutant: the sed script did not run"; failed=$$((failed + 1)); continue; fi; \
	  changed=$$(for file in $(RTL_FILES); do diff $$file $$dir/$$file; done | grep -c "^>"); \
	  expected=$$(grep -c "^s" tests/activity/$$mutant.sed); \
	  if [ $$changed -ne $$expected ]; then \
	    echo "activity fault: $$mutant: $$changed lines changed, $$expected expected, the script no longer applies"; \
	    failed=$$((failed + 1)); continue; fi; \
	  echo "activity fault: $$mutant applied, $$changed lines changed"; \
	  $(MAKE) --no-print-directory activity-sim ACTIVITY_DIR=$$dir/runs \
	    RTL_FILES="$(addprefix $$dir/,$(RTL_FILES))" > $$dir/activity.log 2>&1; \
	  status=$$?; \
	  finished=$$(grep -l "^macro activity: \(PASS\|FAIL\)" $$dir/runs/*.log | wc -l); \
	  caught=$$(grep -l "^macro activity: FAIL" $$dir/runs/*.log | wc -l); \
	  if [ $$finished -ne $(ACTIVITY_RUN_COUNT) ]; then \
	    echo "activity fault: $$mutant: only $$finished of $(ACTIVITY_RUN_COUNT) runs finished, see $$dir/runs"; failed=$$((failed + 1)); \
	  elif [ $$status -eq 0 ] || [ $$caught -eq 0 ]; then \
	    echo "activity fault: $$mutant NOT caught, see $$dir/activity.log"; failed=$$((failed + 1)); \
	  else echo "activity fault: $$mutant caught by $$caught of $$finished runs"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "activity fault: FAIL, $$failed mutants not shown caught"; exit 1; fi; \
	echo "activity fault: PASS, every mutant caught"

# Idle streams at each rise of mbist_en
# The 150 MHz grade gives the paths from mbist_en to the ready outputs two
# cycles, which holds only while nothing is offered at the first edge that
# samples mbist_en high. The checker binds itself to the top level, so the
# bench runs unchanged and never names it.
MBIST_IDLE_RUNS := workload partial idle edges velocity+seed=3 framing framing_beats core_reset+seed=5 \
  apb_reset+seed=7 both_resets+seed=11 mbist registers
MBIST_IDLE_DIR := build/mbist_idle
MBIST_IDLE_PERIOD_NS := 6.666
MBIST_IDLE_TIMEOUT := 120

.PHONY: mbist-idle-sim mbist-idle-sim-fault
mbist-idle-sim:
	@mkdir -p $(MBIST_IDLE_DIR)
	@failed=0; rises=0; for run in $(MBIST_IDLE_RUNS); do \
	  plusargs="+test=$$(echo $$run | sed 's/+/ +/')"; \
	  log=$(MBIST_IDLE_DIR)/$$run.log; \
	  timeout $(MBIST_IDLE_TIMEOUT) $(call run_bench,$(MAINLINE_SIM_MODELS) $(MAINLINE_RTL_FILES) tb/sterna_csc_tb.sv tb/mbist_idle.sv,1,$$plusargs +period_ns=$(MBIST_IDLE_PERIOD_NS)) > $$log 2>&1; \
	  status=$$?; \
	  summary=$$(grep "^mbist idle: \(PASS\|FAIL\)" $$log); \
	  if [ -z "$$summary" ]; then \
	    echo "mbist idle: $$run FAILED, no summary from the checker (exit $$status), see $$log"; failed=$$((failed + 1)); \
	  elif [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL" $$log \
	    || ! echo "$$summary" | grep -q "^mbist idle: PASS"; then \
	    echo "mbist idle: $$run FAILED (exit $$status), $${summary#mbist idle: }, see $$log"; failed=$$((failed + 1)); \
	  else \
	    rises=$$((rises + $$(echo "$$summary" | sed -n 's/^mbist idle: PASS, \([0-9]*\) rise.*/\1/p'))); \
	    echo "mbist idle: $$run passed, $${summary#mbist idle: PASS, }"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "mbist idle: FAIL, $$failed runs failed"; exit 1; fi; \
	if [ $$rises -eq 0 ]; then echo "mbist idle: FAIL, no run raised mbist_en, so nothing was checked"; exit 1; fi; \
	echo "mbist idle: PASS, $$rises rises checked over $(words $(MBIST_IDLE_RUNS)) runs"

# Show that the checker catches a patch offered at the rise of mbist_en
# The copy of the bench offers patch 2 one cycle early in the SRAM test run,
# where both buffers are full, so the bench itself still passes and only the
# checker may fail the run.
mbist-idle-sim-fault:
	@rm -rf $(MBIST_IDLE_DIR)/fault
	@mkdir -p $(MBIST_IDLE_DIR)/fault
	@sed -f tests/mbist_idle/offer_at_rise.sed tb/sterna_csc_tb.sv > $(MBIST_IDLE_DIR)/fault/sterna_csc_tb.sv
	@changed=$$(diff tb/sterna_csc_tb.sv $(MBIST_IDLE_DIR)/fault/sterna_csc_tb.sv | grep -c "^>"); \
	  expected=$$(grep -c "^s" tests/mbist_idle/offer_at_rise.sed); \
	  if [ $$changed -ne $$expected ]; then \
	    echo "mbist idle fault: $$changed lines changed, $$expected expected, the script no longer applies"; exit 1; fi; \
	  echo "mbist idle fault: bench copied with patch 2 offered at the rise, $$changed lines changed"
	@log=$(MBIST_IDLE_DIR)/fault/mbist.log; \
	  timeout $(MBIST_IDLE_TIMEOUT) $(call run_bench,$(MAINLINE_SIM_MODELS) $(MAINLINE_RTL_FILES) $(MBIST_IDLE_DIR)/fault/sterna_csc_tb.sv tb/mbist_idle.sv,1,+test=mbist +period_ns=$(MBIST_IDLE_PERIOD_NS)) > $$log 2>&1; \
	  status=$$?; \
	  summary=$$(grep "^mbist idle: \(PASS\|FAIL\)" $$log); \
	  first=$$(grep -m 1 "BENCH FAIL" $$log); \
	  if [ -z "$$summary" ] || ! grep -q "^BENCH PASS" $$log; then \
	    echo "mbist idle fault: FAIL, the run did not finish with the bench passing (exit $$status), see $$log"; exit 1; \
	  elif [ $$status -eq 0 ] || ! echo "$$summary" | grep -q "^mbist idle: FAIL"; then \
	    echo "mbist idle fault: FAIL, the patch offered at the rise was NOT caught, see $$log"; exit 1; \
	  elif ! echo "$$first" | grep -q "^BENCH FAIL mbist idle: patch_valid 1, req_valid 0 at edge [0-9]*, the first that samples mbist_en high"; then \
	    echo "mbist idle fault: FAIL, the run failed for another reason: $$first"; exit 1; fi; \
	  echo "mbist idle fault: PASS, caught: $${first#BENCH FAIL mbist idle: }"; \
	  echo "mbist idle fault: the checker ends with: $$summary"

# Show that the SRAM test run fails a test read whose data never arrive
# The copy of the RTL keeps the registered copy of mbist_en at 0, so no test
# access reaches a macro and mbist_dout stays unknown. The target passes only
# when the run ends and its first failure is the bench's mbist_dout check at
# the first checked read, so a copy that does not build, crashes or times out
# fails it.
MBIST_READ_DIR := build/mbist_read
MBIST_READ_PATCH := tests/faults/mbist_en_stuck.patch
MBIST_READ_TIMEOUT := 300

.PHONY: mbist-read-fault
mbist-read-fault:
	@rm -rf $(MBIST_READ_DIR)
	@mkdir -p $(MBIST_READ_DIR)
	@cp -r rtl $(MBIST_READ_DIR)/
	@patch -p1 -s --batch --forward --no-backup-if-mismatch -d $(MBIST_READ_DIR) < $(MBIST_READ_PATCH) \
	  || { echo "mbist read fault: FAIL, $(MBIST_READ_PATCH) does not apply"; exit 1; }
	@echo "mbist read fault: RTL copied to $(MBIST_READ_DIR) with $(MBIST_READ_PATCH) applied"
	@log=$(MBIST_READ_DIR)/mbist.log; \
	  timeout $(MBIST_READ_TIMEOUT) $(call run_bench,$(MAINLINE_SIM_MODELS) $(patsubst rtl/%,$(MBIST_READ_DIR)/rtl/%,$(MAINLINE_RTL_FILES)) tb/sterna_csc_tb.sv,1,+test=mbist +period_ns=$(GRADE_PERIOD_NS)) > $$log 2>&1; \
	  status=$$?; \
	  first=$$(grep -m 1 "^BENCH FAIL" $$log); \
	  if [ $$status -eq 124 ]; then \
	    echo "mbist read fault: FAIL, the run timed out after $(MBIST_READ_TIMEOUT) s, see $$log"; exit 1; \
	  elif ! tail -1 $$log | grep -q "^BENCH \(PASS\|FAIL [0-9]* checks failed\)$$"; then \
	    echo "mbist read fault: FAIL, the run did not build or did not reach its end (exit $$status), see $$log"; exit 1; \
	  elif [ $$status -eq 0 ] || [ -z "$$first" ]; then \
	    echo "mbist read fault: FAIL, the test reads were NOT caught, see $$log"; exit 1; \
	  elif [ $$status -ne 1 ]; then \
	    echo "mbist read fault: FAIL, the simulator ended with exit $$status, see $$log"; exit 1; \
	  elif ! echo "$$first" | grep -q "^BENCH FAIL mbist_dout [0-9a-fxz]* at edge [0-9]*, [0-9a-f]* expected from test read 1 "; then \
	    echo "mbist read fault: FAIL, the first failure is not the first checked test read: $$first"; exit 1; fi; \
	  echo "mbist read fault: PASS, caught: $${first#BENCH FAIL }"; \
	  echo "mbist read fault: the run ends with: $$(tail -1 $$log)"

# Count the repeats of each macro's read address and capture data on the RTL
# The probe binds itself to the SRAM wrappers and the fetch unit, and prints
# figures for the power plan without judging them.
REUSE_PROBE_DIR := $(GRADE_DIR)/reuse_probe
.PHONY: read-reuse-probe
read-reuse-probe:
	@mkdir -p $(REUSE_PROBE_DIR)
	@for run in workload partial; do \
	  log=$(REUSE_PROBE_DIR)/$$run.log; \
	  if ! $(call run_bench,$(SIM_KIT_MODELS) $(RTL_FILES) tb/sterna_csc_tb.sv tests/power/read_reuse.sv,1,+test=$$run +period_ns=$(GRADE_PERIOD_NS)) \
	    > $$log 2>&1 || ! grep -q "^BENCH PASS" $$log; then echo "read reuse probe: the $$run run failed, see $$log"; exit 1; fi; \
	  count=$$(grep -c "^read reuse: " $$log); \
	  if [ $$count -ne 9 ]; then echo "read reuse probe: $$count figures in $$log, 9 expected"; exit 1; fi; \
	  grep "^read reuse: " $$log | sed "s/^read reuse: sterna_csc_tb.dut./read reuse: $$run: /"; \
	done

# Lockstep run of the low-power revision against the mainline
# Both designs declare the same modules, so the bench takes the mainline from
# a copy in which every module and package name ends in _ref.
REUSE_DIR := build/reuse
REUSE_RTL = $(LOWPOWER_RTL_FILES)
REUSE_MAINLINE_DIR = $(REUSE_DIR)/mainline
REUSE_TIMEOUT := 300
REUSE_FAULTS := reuse_held_after_write reuse_held_in_scan reuse_address_range_bit
REUSE_FAULT_DIR := build/reuse_fault

.PHONY: reuse-lockstep-sim reuse-lockstep-sim-fault
reuse-lockstep-sim:
	@rm -rf $(REUSE_DIR)
	@mkdir -p $(REUSE_DIR)
	@if ! $(PYTHON) tests/reuse/rename_modules.py --suffix _ref --out $(REUSE_MAINLINE_DIR) $(MAINLINE_RTL_FILES) \
	  > $(REUSE_DIR)/rename.log 2>&1; then cat $(REUSE_DIR)/rename.log; echo "reuse lockstep: FAIL, the mainline copy is not renamed"; exit 1; fi
	@echo "reuse lockstep: mainline copied to $(REUSE_MAINLINE_DIR), $$(sed -n 's/^rename: \([0-9]* modules and packages renamed\).*/\1/p' $(REUSE_DIR)/rename.log)"
	@echo "reuse lockstep: low-power revision with $(filter %/csc_sram.sv,$(REUSE_RTL))"
	@start=$$(date +%s); log=$(REUSE_DIR)/run.log; \
	  { timeout $(REUSE_TIMEOUT) $(call run_bench,$(MAINLINE_SIM_MODELS) $(REUSE_RTL) \
	      $(addprefix $(REUSE_MAINLINE_DIR)/,$(notdir $(MAINLINE_RTL_FILES))) tests/reuse/reuse_tb.sv,1,,reuse_tb); \
	    echo $$? > $(REUSE_DIR)/status; } 2>&1 | tee $$log | grep --line-buffered "^\[\|^reuse:\|^BENCH"; \
	  status=$$(cat $(REUSE_DIR)/status 2>/dev/null || echo 1); seconds=$$(($$(date +%s) - start)); \
	  if [ "$$status" -eq 124 ]; then echo "reuse lockstep: FAIL, timed out after $(REUSE_TIMEOUT) s, see $$log"; exit 1; fi; \
	  if grep -q "^BENCH FAIL" $$log; then echo "reuse lockstep: FAIL (exit $$status) after $$seconds s, see $$log"; exit 1; fi; \
	  if [ "$$status" -ne 0 ] || ! grep -q "^BENCH PASS$$" $$log; then \
	    echo "reuse lockstep: FAIL, the run ended without BENCH PASS (exit $$status) after $$seconds s, see $$log"; exit 1; fi; \
	  echo "reuse lockstep: PASS in $$seconds s"

# Show that the lockstep run catches each fault of the read reuse
# A fault counts as caught only where the run reaches its end and fails on a
# mismatch of the outputs, so a copy that does not build, crashes or times
# out fails the target.
reuse-lockstep-sim-fault:
	@failed=0; for fault in $(REUSE_FAULTS); do \
	  dir=$(REUSE_FAULT_DIR)/$$fault; \
	  rm -rf $$dir; mkdir -p $$dir; cp --parents $(LOWPOWER_RTL_FILES) $$dir/; \
	  if ! patch -p1 -s --batch --forward --no-backup-if-mismatch -d $$dir < tests/faults/$$fault.patch > $$dir/patch.log 2>&1; then \
	    echo "reuse fault: $$fault: the patch does not apply, see $$dir/patch.log"; failed=$$((failed + 1)); continue; fi; \
	  echo "reuse fault: $$fault applied to $$dir/rtl"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory reuse-lockstep-sim REUSE_DIR=$$dir/run REUSE_RTL="$(addprefix $$dir/,$(LOWPOWER_RTL_FILES))" \
	    > $$dir/sim.log 2>&1; \
	  status=$$?; seconds=$$(($$(date +%s) - start)); log=$$dir/run/run.log; \
	  last=$$(grep "^BENCH \(PASS\|FAIL [0-9]* mismatches\|FAIL run stopped\|FAIL no mismatch\)" $$log 2>/dev/null | tail -1); \
	  caught=$$(sed -n 's/^reuse: scenario \([a-j]\), .*, mismatches \([1-9][0-9]*\), .*/\1 (\2)/p' $$log 2>/dev/null | paste -sd ' ' -); \
	  if [ $$status -eq 0 ]; then \
	    echo "reuse fault: $$fault NOT caught, see $$dir/sim.log"; failed=$$((failed + 1)); \
	  elif ! echo "$$last" | grep -q "^BENCH FAIL [0-9]* mismatches, in scenarios "; then \
	    echo "reuse fault: $$fault: the run failed without a mismatch: $${last:-no BENCH line}, see $$dir/sim.log"; \
	    failed=$$((failed + 1)); \
	  else \
	    echo "reuse fault: $$fault caught in $$seconds s, mismatches by scenario: $$caught"; \
	    echo "reuse fault: $$fault first: $$(grep -m 1 '^BENCH FAIL mismatch' $$log | sed 's/^BENCH FAIL mismatch //')"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "reuse fault: FAIL, $$failed faults not shown caught"; exit 1; fi; \
	echo "reuse fault: PASS, every fault caught by a mismatch of the outputs"

# The twelve runs four-state on a layout's final netlist, with the kit's cell models
# Sign-off runs them two-state, so this is the run in which an unknown output
# of the netlist fails.
GATE_BENCH_RUNS := $(ACTIVITY_RUNS)
GATE_BENCH_NETLIST ?= $(FLOW_DIR)/views/$(DESIGN).v
GATE_BENCH_DIR = $(CHECK_DIR)/gate_bench
GATE_BENCH_TIMEOUT := 900

.PHONY: gate-bench eco-gate-bench
gate-bench:
	@test -f $(GATE_BENCH_NETLIST) || { echo "gate bench: FAIL, no netlist $(GATE_BENCH_NETLIST)"; exit 1; }
	@mkdir -p $(GATE_BENCH_DIR)
	@echo "gate bench: $(GATE_BENCH_NETLIST) at $(GRADE_PERIOD_NS) ns, four-state from X"
	@failed=0; for run in $(GATE_BENCH_RUNS); do \
	  plusargs="+test=$$(echo $$run | sed 's/+/ +/')"; \
	  log=$(GATE_BENCH_DIR)/$$run.log; \
	  if timeout $(GATE_BENCH_TIMEOUT) $(call run_gate_bench,$(SIM_KIT_MODELS) $(GATE_BENCH_NETLIST) tb/sterna_csc_tb.sv,1,$$plusargs +period_ns=$(GRADE_PERIOD_NS)) \
	    > $$log 2>&1 && tail -1 $$log | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then \
	    echo "gate bench: $$run passed"; \
	  else echo "gate bench: $$run FAILED, $$(grep -m 1 "BENCH FAIL" $$log || echo "no BENCH line"), see $$log"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "gate bench: FAIL, $$failed runs failed"; exit 1; fi; \
	echo "gate bench: PASS, $(words $(GATE_BENCH_RUNS)) runs"

eco-gate-bench:
	@$(MAKE) --no-print-directory gate-bench $(ECO_CHECK_SETTINGS)

# Crossing rules of the SECDED derivative's registers
# The injection positions change only two pclk periods or more after the arm
# fell, and the first-error capture holds while its full flag is high. Each
# fault removes the rule from a copy of the RTL and must make its proof fail.
ECC_PROOF_DIR := build/proof_ecc
ECC_PROOF_RTL := rtl/ecc/csc_apb_regs.sv rtl/ecc/csc_core_regs.sv
ECC_PROOF_FAULTS := inject:csc_apb_regs.sv first:csc_core_regs.sv

# Run one task on the RTL copied into a folder and print its status
define ecc_proof_task
timeout 900 $(SBY) -f -d $(1)/$(2) tests/proof/ecc_crossings.sby $(2) > $(1)/$(2).log 2>&1; \
  cat $(1)/$(2)/status 2>/dev/null || echo "ERROR none"
endef

.PHONY: ecc-crossing-proof ecc-crossing-proof-fault
ecc-crossing-proof:
	@rm -rf $(ECC_PROOF_DIR) && mkdir -p $(ECC_PROOF_DIR)/rtl && cp $(ECC_PROOF_RTL) $(ECC_PROOF_DIR)/rtl/
	@for task in inject first; do \
	  result=$$($(call ecc_proof_task,$(ECC_PROOF_DIR),$$task)); set -- $$result; \
	  if [ "$$1" != PASS ] || ! grep -q "successful proof by k-induction" $(ECC_PROOF_DIR)/$$task.log; then \
	    echo "ecc crossing proof: FAIL, $$task $$1 after $${3:-?} s, see $(ECC_PROOF_DIR)/$$task.log"; exit 1; fi; \
	  echo "ecc crossing proof: $$task proved by induction in $$3 s"; \
	done

ecc-crossing-proof-fault:
	@for fault in $(ECC_PROOF_FAULTS); do \
	  task=$${fault%%:*}; file=$${fault#*:}; \
	  rm -rf $(ECC_PROOF_DIR) && mkdir -p $(ECC_PROOF_DIR)/rtl && cp $(ECC_PROOF_RTL) $(ECC_PROOF_DIR)/rtl/; \
	  sed -i -f tests/proof/ecc_$${task}_fault.sed $(ECC_PROOF_DIR)/rtl/$$file; \
	  if cmp -s rtl/ecc/$$file $(ECC_PROOF_DIR)/rtl/$$file; then \
	    echo "ecc crossing proof fault: the $$task fault no longer applies to $$file"; exit 1; fi; \
	  result=$$($(call ecc_proof_task,$(ECC_PROOF_DIR),$$task)); set -- $$result; \
	  if [ "$$1" != FAIL ]; then \
	    echo "ecc crossing proof fault: FAIL, the $$task proof gave $$1 without its rule"; exit 1; fi; \
	  echo "ecc crossing proof fault: the $$task proof fails without its rule, as it must"; \
	done
