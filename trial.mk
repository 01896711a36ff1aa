# Trial metal-only patch on a gated spare flop
# A scratch layout, never released: the gate patch eco/spare_flop_trial.tcl on
# the final DEF of the compact derivative, or of the 150 MHz grade with
# TRIAL_BASE=f150 or the low-power revision with TRIAL_BASE=lowpower, in
# build/TRIAL_BASE_trial.

TRIAL_BASE ?= compact
TRIAL_NAME := spare_flop_trial
TRIAL_DIR := build/$(TRIAL_BASE)_trial
TRIAL_FLOW_DIR := $(TRIAL_DIR)/flow
TRIAL_BASE_FLOW_DIR := build/$(TRIAL_BASE)/flow
TRIAL_DEF = $(TRIAL_FLOW_DIR)/final/$(DESIGN).def
TRIAL_SIGNOFF_CONFIG := signoff/sterna_csc_compact_trial.toml
TRIAL_THREADS := 4
TRIAL_SETTINGS = GRADE=$(TRIAL_BASE) FLOW_DIR=$(TRIAL_FLOW_DIR) PNR_THREAD_LIMIT=$(TRIAL_THREADS)

.PHONY: trial trial-layout trial-equivalence trial-scan trial-bench trial-signoff

# Everything but the sign-off
trial: trial-layout
	@scripts/ci_steps.sh trial-equivalence trial-scan trial-bench

# Lay out the patch on the base's final DEF, by the ECO stage of eco.mk
# The base has no recorded checksum, so its DEF is taken as it stands.
trial-layout:
	@test -f $(TRIAL_BASE_FLOW_DIR)/final/$(DESIGN).def || { echo "trial: no final DEF in $(TRIAL_BASE_FLOW_DIR)"; exit 1; }
	@$(MAKE) --no-print-directory $(TRIAL_SETTINGS) ECO_LAYOUT=1 ECO_NAME=$(TRIAL_NAME) ECO_BASE_SUM= \
	  BASE_FINAL_DEF=$(TRIAL_BASE_FLOW_DIR)/final/$(DESIGN).def FILL_FEOL=$(TRIAL_BASE_FLOW_DIR)/11_fill_feol.gds gds

# Prove the patched netlist equal to the mainline RTL
# The spare flop that took the bit is named as the bit's register there, and
# the old flop is left out, since only its scan chain reads it.
trial-equivalence:
	@test -f $(TRIAL_FLOW_DIR)/12_finish.odb || { echo "trial: no patched layout, run make trial-layout"; exit 1; }
	@$(MAKE) --no-print-directory $(TRIAL_SETTINGS) equivalence-netlist EQUIVALENCE_NETLIST=$(TRIAL_FLOW_DIR)/12_finish.odb \
	  EQUIVALENCE_MOVED=$(TRIAL_FLOW_DIR)/11_eco_route.moved EQUIVALENCE_DIR=$(realpath $(TRIAL_DIR))/equivalence \
	  EQUIVALENCE_THREADS=$(TRIAL_THREADS)

# Trace and shift every scan chain of the patched layout
trial-scan:
	@test -f $(TRIAL_DEF) || { echo "trial: no patched layout, run make trial-layout"; exit 1; }
	@$(MAKE) --no-print-directory $(TRIAL_SETTINGS) check-scan CHECK_LAYOUT=$(TRIAL_DEF) CHECK_DIR=$(TRIAL_DIR)/checks

# Run the locked bench on the patched netlist, with the kit's cell models
# These are the bench's own twelve runs, at the base's clk period.
TRIAL_BENCH_RUNS ?= workload partial idle edges velocity+seed=3 framing framing_beats core_reset+seed=5 \
  apb_reset+seed=7 both_resets+seed=11 mbist registers
TRIAL_BENCH_DIR := $(TRIAL_DIR)/bench
TRIAL_BENCH_TIMEOUT := 3600
trial-bench:
	@test -f $(TRIAL_DEF) || { echo "trial: no patched layout, run make trial-layout"; exit 1; }
	@$(MAKE) --no-print-directory $(TRIAL_SETTINGS) trial-bench-runs

.PHONY: trial-bench-runs
trial-bench-runs:
	@mkdir -p $(TRIAL_BENCH_DIR)
	@echo "trial bench: netlist of $(TRIAL_DEF)"
	@CHECK_LAYOUT=$(TRIAL_DEF) CHECK_NETLIST=$(TRIAL_BENCH_DIR)/netlist.v $(RUN_PNR) scripts/checks/write_netlist.tcl \
	  > $(TRIAL_BENCH_DIR)/netlist.log 2>&1 || { tail -5 $(TRIAL_BENCH_DIR)/netlist.log; exit 1; }
	@failed=0; for run in $(TRIAL_BENCH_RUNS); do \
	  plusargs="+test=$$(echo $$run | sed 's/+/ +/')"; \
	  log=$(TRIAL_BENCH_DIR)/$$run.log; \
	  echo "trial bench: $$run at $(GRADE_PERIOD_NS) ns"; \
	  if timeout $(TRIAL_BENCH_TIMEOUT) $(call run_gate_bench,$(SIM_KIT_MODELS) $(TRIAL_BENCH_DIR)/netlist.v tb/sterna_csc_tb.sv,1,$$plusargs +period_ns=$(GRADE_PERIOD_NS)) \
	    > $$log 2>&1 && tail -1 $$log | grep -q "BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then \
	    echo "trial bench: $$run passed"; \
	  else echo "trial bench: $$run FAILED, see $$log"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "trial bench: FAIL, $$failed runs failed"; exit 1; fi; echo "trial bench: PASS"

# Sign off the patched layout against its base
# TRIAL_SIGNOFF_ONLY names checks for a partial run, and TRIAL_RECORD=1
# writes the run's figures to runs/signoff.csv.
TRIAL_SIGNOFF_OUT := $(TRIAL_DIR)/signoff
trial-signoff:
	@test -f $(TRIAL_FLOW_DIR)/final/$(DESIGN).gds || { echo "trial: no patched layout, run make trial-layout"; exit 1; }
	$(SIGNOFF) run $(TRIAL_SIGNOFF_CONFIG) -j $(TRIAL_THREADS) -D trial=$(TRIAL_DIR) -D base=build/$(TRIAL_BASE) \
	  $(if $(TRIAL_SIGNOFF_ONLY),--only $(TRIAL_SIGNOFF_ONLY)) $(if $(TRIAL_RECORD),--record) --out $(TRIAL_SIGNOFF_OUT)
