# Verification and sign-off targets

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/sterna_csc.toml
SIGNOFF_OUT := build/signoff

.PHONY: model-accuracy cases-check function early signoff-slack signoff-full signoff ci

# Check the reference model and the generated cases
model-accuracy:
	$(PYTHON) model/csc_model.py
	$(PYTHON) model/accuracy.py

cases-check:
	$(PYTHON) tests/gen_cases.py --check-only

# Run the bench, its coverage and mutants through the sign-off command
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Hold the constraints of the placed design to their limits
early: $(FLOW_DIR)/5_scan_stitch.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_scan_stitch.def --out $(SIGNOFF_OUT)/early

# Time the final layout between full runs
signoff-slack:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical --out $(SIGNOFF_OUT)/slack

# Sign off the final layout, then run the project's own checks
signoff-full:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/sterna_csc

signoff: gds views
	@scripts/ci_steps.sh signoff-full own-checks

# Continuous integration
ci:
	@scripts/ci_steps.sh model-accuracy cases-check function skew-sim skew-sim-fault ci-flow equivalence early

# Reset runs with synchronizers that settle a cycle late at random
# The model of tests/skew stands in for the synchronizer, so separately
# synchronized signals skew against each other as metastable stages would.
SIM_KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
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
	  if $(call run_bench,$(SIM_KIT_MODELS) tests/skew/csc_sync.sv $(SKEW_RTL) tb/sterna_csc_tb.sv,$$seed,$$plusargs +period_ns=7.5) > $$log 2>&1 \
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
