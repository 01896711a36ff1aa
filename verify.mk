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
	@scripts/ci_steps.sh model-accuracy cases-check function ci-flow eqcheck early
