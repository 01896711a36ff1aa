# Project's own checks, run by make signoff after the sign-off command

include tools/checks.mk

CHECK_DIR := $(GRADE_DIR)/checks
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Keep compiled Python out of the checkout
export PYTHONDONTWRITEBYTECODE := 1

# Inputs, by default the final layout
# Point them at an earlier stage to check it, for example
# make check-scan CHECK_LAYOUT=build/flow/6_place.def
CHECK_LAYOUT ?= $(FLOW_DIR)/final/$(DESIGN).def
CHECK_SPEF ?= $(FLOW_DIR)/12_finish_typ_fill.spef
CHECK_SPEF_SLOW ?= $(FLOW_DIR)/views/$(DESIGN)_slow.spef
CHECK_SPEF_FAST ?= $(FLOW_DIR)/views/$(DESIGN)_fast.spef
CHECK_GDS ?= $(FLOW_DIR)/final/$(DESIGN).gds
CHECK_SYNTH_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v

OWN_CHECKS := check-scan check-reset-x check-power check-clocks check-topmetal2 check-utilization

.PHONY: own-checks $(OWN_CHECKS)

# Run every check, even after one fails
own-checks:
	@passed=0; failed=""; \
	for target in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed="$$failed $$target"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS, $$passed checks"

check-scan:
	@$(PYTHON) scripts/checks/scan.py --layout $(CHECK_LAYOUT) --out $(CHECK_DIR)/scan

check-reset-x:
	@$(PYTHON) scripts/checks/reset_x.py --layout $(CHECK_LAYOUT) --out $(CHECK_DIR)/reset_x

check-power:
	@$(PYTHON) scripts/checks/power.py --layout $(CHECK_LAYOUT) --spef "$(CHECK_SPEF)" --period-ns $(GRADE_PERIOD_NS) \
	  --out $(CHECK_DIR)/power

check-clocks:
	@$(PYTHON) scripts/checks/clocks.py --layout $(CHECK_LAYOUT) --spef-slow $(CHECK_SPEF_SLOW) \
	  --spef-fast $(CHECK_SPEF_FAST) --out $(CHECK_DIR)/clocks

check-topmetal2:
	@$(KLAYOUT_PYTHON) scripts/checks/topmetal2.py --gds $(CHECK_GDS) --top $(DESIGN)

check-utilization:
	@$(PYTHON) scripts/checks/utilization.py --layout $(CHECK_LAYOUT) --synth $(CHECK_SYNTH_NETLIST) \
	  --out $(CHECK_DIR)/utilization $(CHECK_UTILIZATION_OPTIONS)

# Split the standard-cell power of the power check's runs by cell group
# It reads the window VCDs that check-power leaves, so run that first.
.PHONY: power-groups
power-groups:
	@POWER_LAYOUT=$(CHECK_LAYOUT) POWER_SPEF=$(CHECK_SPEF) POWER_RESULT=$(CHECK_DIR)/power/groups.txt \
	  POWER_RUNS="$(foreach run,workload partial idle,$(run) $(CHECK_DIR)/power/$(run).window.vcd)" \
	  $(RUN_PNR) scripts/power_groups.tcl > $(CHECK_DIR)/power/groups.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/power/groups.log; exit 1; }
	@grep -h "^power_groups:" $(CHECK_DIR)/power/groups.log

# Ready outputs against the valid inputs of the same cycle
# The kit's Liberty is traced, and the flow's copy must give the same pins and arcs.
CHECK_NETLIST ?= $(FLOW_DIR)/views/$(DESIGN).v
CHECK_TIMING_MODELS ?= $(foreach model,$(VIEW_MODELS),$(FLOW_DIR)/views/$(model).lib $(FLOW_DIR)/views/$(model)_nofill.lib)
READY_LIBRARIES := sg13g2_stdcell/lib/sg13g2_stdcell sg13g2_sram/lib/$(GRADE_MACRO)
READY_KIT_LIBERTY := $(foreach library,$(READY_LIBRARIES),--liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/$(library)_slow_1p08V_125C.lib)
READY_FLOW_LIBERTY := $(foreach library,$(READY_LIBRARIES),--flow-liberty $(PLATFORM_DIR)/lib/$(notdir $(library))_slow_1p08V_125C.lib)
READY_FAULT_DIR = $(CHECK_DIR)/ready_paths_fault

.PHONY: check-ready-paths check-ready-paths-fault

check-ready-paths:
	@$(PYTHON) scripts/checks/ready_paths.py --netlist $(CHECK_NETLIST) $(READY_KIT_LIBERTY) $(READY_FLOW_LIBERTY) \
	  $(addprefix --model ,$(CHECK_TIMING_MODELS)) --out $(CHECK_DIR)/ready_paths

# Plant a path from req_valid to req_ready in copies of the netlist and the first timing model
# The target passes only when the check fails, naming both planted paths and no other fault.
check-ready-paths-fault:
	@rm -rf $(READY_FAULT_DIR)
	@$(PYTHON) scripts/checks/ready_fault.py --netlist $(CHECK_NETLIST) --model $(firstword $(CHECK_TIMING_MODELS)) \
	  $(READY_KIT_LIBERTY) --out $(READY_FAULT_DIR)
	@log=$(READY_FAULT_DIR)/check.log; \
	  if $(PYTHON) scripts/checks/ready_paths.py --netlist $(READY_FAULT_DIR)/$(notdir $(CHECK_NETLIST)) $(READY_KIT_LIBERTY) $(READY_FLOW_LIBERTY) \
	    --model $(READY_FAULT_DIR)/$(notdir $(firstword $(CHECK_TIMING_MODELS))) --out $(READY_FAULT_DIR)/check > $$log 2>&1; then \
	    echo "ready fault: FAIL, the check passed with the planted path, log in $$log"; exit 1; fi; \
	  grep "FAIL" $$log | sed 's/^/ready fault: /'; \
	  if grep -q "^check-ready-paths: FAIL combinational path req_valid -> req_ready through ready_fault_and (sg13g2_and2_1 B to X)$$" $$log \
	    && grep -q "^check-ready-paths: FAIL $(notdir $(firstword $(CHECK_TIMING_MODELS))): combinational arc from req_valid to req_ready$$" $$log \
	    && grep -q "^check-ready-paths: FAIL, 2 faults$$" $$log; then \
	    echo "ready fault: PASS, the check named the planted gate and the planted arc"; \
	  else echo "ready fault: FAIL, the check did not name exactly the planted paths, log in $$log"; exit 1; fi
