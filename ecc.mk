# SECDED derivative: code model, cases and the code runs of its testbench

ECC_DESIGN := design_ecc.json
ECC_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECC_DESIGN)"))["files"]))')
ECC_MACRO_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
ECC_KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(ECC_MACRO_MODEL) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
ECC_BENCH := tb/ecc/sterna_csc_ecc_tb.sv
ECC_BENCH_TOP := sterna_csc_ecc_tb
ECC_BENCH_RUNS := single_bits double_bits past_patch arming test_planes saturation core_reset apb_reset registers
ECC_BENCH_DIR := build/ecc_bench
ECC_BENCH_TIMEOUT := 300

.PHONY: ecc-model-check ecc-model-check-fault ecc-cases ecc-cases-check ecc-bench ecc-stuck-bit-sim ecc-bench-fault

# Check the code and its block model
ecc-model-check:
	$(PYTHON) model/csc_ecc_model.py

# Show that the check fails on a matrix with one entry inverted
# Bit 20 then leaves row 3, so its column has an even weight.
ECC_MODEL_FAULT_LINE := ecc model checks FAILED: columns of even weight at bits [20]
ecc-model-check-fault:
	@$(PYTHON) model/csc_ecc_model.py --flip-entry 3,20 > build/ecc_model_fault.log 2>&1; status=$$?; \
	  cat build/ecc_model_fault.log; \
	  if [ $$status -eq 0 ]; then echo "ecc model fault: FAIL, the inverted entry was NOT caught"; exit 1; fi; \
	  if ! grep -qxF "$(ECC_MODEL_FAULT_LINE)" build/ecc_model_fault.log; then \
	    echo "ecc model fault: FAIL, the check failed for another reason"; exit 1; fi; \
	  echo "ecc model fault: PASS, the inverted entry was caught"

# Write the cases of the code runs, or compare them with a fresh run
ecc-cases:
	$(PYTHON) tests/ecc/gen_ecc_cases.py

ecc-cases-check:
	@rm -rf build/ecc_cases
	@$(PYTHON) tests/ecc/gen_ecc_cases.py --output build/ecc_cases > build/ecc_cases.log 2>&1 \
	  || { cat build/ecc_cases.log; echo "ecc cases: FAIL, the generator stopped"; exit 1; }
	@if diff -r build/ecc_cases tests/ecc/cases > build/ecc_cases.diff; then echo "ecc cases: PASS, tests/ecc/cases is up to date"; \
	  else echo "ecc cases: FAIL, tests/ecc/cases differs from a fresh run, see build/ecc_cases.diff"; exit 1; fi

# Run each code run alone on the derivative's RTL
# +ecc names a code run alone, since core_reset, apb_reset and registers
# name shared runs under +test. ECC_RTL and ECC_MODELS let a target run it
# on a copy of the RTL or with another macro model, and ECC_BENCH_RUN_LIST
# runs some runs alone.
ECC_RTL = $(ECC_RTL_FILES)
ECC_MODELS = $(ECC_KIT_MODELS)
ECC_BENCH_RUN_LIST = $(ECC_BENCH_RUNS)

ecc-bench:
	@test -f $(ECC_DESIGN) || { echo "ecc bench: FAIL, no $(ECC_DESIGN)"; exit 1; }
	@mkdir -p $(ECC_BENCH_DIR)
	@echo "ecc bench: RTL of $(ECC_DESIGN) in $(sort $(dir $(ECC_RTL)))"
	@failed=0; total=0; for run in $(ECC_BENCH_RUN_LIST); do \
	  log=$(ECC_BENCH_DIR)/$$run.log; start=$$(date +%s%N); \
	  timeout $(ECC_BENCH_TIMEOUT) $(call run_bench,$(ECC_MODELS) $(ECC_RTL) $(ECC_BENCH),1,+ecc=$$run +period_ns=7.5,$(ECC_BENCH_TOP)) \
	    > $$log 2>&1; status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && tail -1 $$log | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then \
	    echo "ecc bench: $$run passed in $$ms ms"; \
	  else echo "ecc bench: $$run FAILED (exit $$status) in $$ms ms: $$(grep -m 1 "BENCH FAIL" $$log || tail -1 $$log)"; \
	    failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ecc bench: FAIL, $$failed runs failed, logs in $(ECC_BENCH_DIR)"; exit 1; fi; \
	echo "ecc bench: PASS, $(words $(ECC_BENCH_RUN_LIST)) runs"

# Plane 1 march with a bit of 63:55 stuck at 0 in the macro model
# The copy holds bit 58 of every word written at 0, which no functional
# access and no plane 0 access can see. The target passes only when the
# test planes run fails at a plane 1 march read.
ECC_STUCK_DIR := build/ecc_stuck_bit
ECC_STUCK_LINE := ^BENCH FAIL mbist_dout [0-9a-f]* at edge [0-9]*, [0-9a-f]* expected, plane 1 march r1 w0 down, macro 0, address 255$$

ecc-stuck-bit-sim:
	@rm -rf $(ECC_STUCK_DIR)
	@mkdir -p $(ECC_STUCK_DIR)
	@sed 's/\.A_DIN(A_DIN),/.A_DIN(A_DIN \& ~(64'"'"'h1 << 58)),/' $(ECC_MACRO_MODEL) > $(ECC_STUCK_DIR)/$(notdir $(ECC_MACRO_MODEL))
	@changed=$$(diff $(ECC_MACRO_MODEL) $(ECC_STUCK_DIR)/$(notdir $(ECC_MACRO_MODEL)) | grep -c "^>"); \
	  if [ $$changed -ne 1 ]; then echo "ecc stuck bit: FAIL, $$changed lines of the macro model changed, 1 expected"; exit 1; fi
	@echo "ecc stuck bit: macro model copied with bit 58 stuck at 0"
	@$(MAKE) --no-print-directory ecc-bench ECC_BENCH_DIR=$(ECC_STUCK_DIR) ECC_BENCH_RUN_LIST=test_planes \
	  ECC_MODELS="$(subst $(ECC_MACRO_MODEL),$(ECC_STUCK_DIR)/$(notdir $(ECC_MACRO_MODEL)),$(ECC_KIT_MODELS))" \
	  > $(ECC_STUCK_DIR)/bench.log 2>&1; status=$$?; \
	  first=$$(grep -m 1 "^BENCH FAIL" $(ECC_STUCK_DIR)/test_planes.log); \
	  if [ $$status -eq 0 ]; then echo "ecc stuck bit: FAIL, the stuck bit was NOT caught"; exit 1; \
	  elif ! echo "$$first" | grep -q "$(ECC_STUCK_LINE)"; then \
	    echo "ecc stuck bit: FAIL, the run failed for another reason: $${first:-no BENCH FAIL line}"; exit 1; fi; \
	  echo "ecc stuck bit: PASS, caught: $${first#BENCH FAIL }"

# Show that the run named beside each fault catches it
# Each patch is applied to a copy of the RTL, and a fault counts as caught
# only when its run ends with a BENCH FAIL line, so a copy that does not
# build or hangs fails the target.
ECC_FAULTS := $(patsubst tests/faults/%.patch,%,$(wildcard tests/faults/ecc_*.patch))
ECC_FAULT_DIR := build/ecc_fault

ecc-bench-fault:
	@failed=0; for fault in $(ECC_FAULTS); do \
	  dir=$(ECC_FAULT_DIR)/$$fault; run=$$(sed -n 's/^Caught by the \([a-z_]*\) run.*/\1/p' tests/faults/$$fault.patch); \
	  rm -rf $$dir; mkdir -p $$dir; cp --parents $(ECC_RTL_FILES) $$dir/; \
	  if [ -z "$$run" ]; then echo "ecc fault: $$fault names no run"; failed=$$((failed + 1)); continue; fi; \
	  if ! patch -p1 -s --batch --forward --no-backup-if-mismatch -d $$dir < tests/faults/$$fault.patch > $$dir/patch.log 2>&1; then \
	    echo "ecc fault: $$fault does not apply, see $$dir/patch.log"; failed=$$((failed + 1)); continue; fi; \
	  $(MAKE) --no-print-directory ecc-bench ECC_BENCH_DIR=$$dir/runs ECC_BENCH_RUN_LIST=$$run \
	    ECC_RTL="$(addprefix $$dir/,$(ECC_RTL_FILES))" > $$dir/bench.log 2>&1; status=$$?; \
	  first=$$(grep -m 1 "^BENCH FAIL" $$dir/runs/$$run.log 2>/dev/null); \
	  if [ $$status -ne 0 ] && [ -n "$$first" ]; then echo "ecc fault: $$fault caught by $$run: $${first#BENCH FAIL }"; \
	  else echo "ecc fault: $$fault NOT caught by $$run, see $$dir/bench.log"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ecc fault: FAIL, $$failed faults not shown caught"; exit 1; fi; \
	echo "ecc fault: PASS, $(words $(ECC_FAULTS)) faults caught"

# Hold the matrix equal in the specification, the package and the model
# The fault copies the package with data bit 0 added to row 4.
.PHONY: ecc-code-check ecc-code-check-fault
ECC_CODE_FAULT_DIR := build/ecc_code_fault
ecc-code-check:
	@$(PYTHON) scripts/ecc_code_check.py

ecc-code-check-fault:
	@rm -rf $(ECC_CODE_FAULT_DIR) && mkdir -p $(ECC_CODE_FAULT_DIR)
	@sed 's/48'"'"'hAF3D_B2C9_3244/48'"'"'hAF3D_B2C9_3245/' rtl/ecc/csc_ecc_pkg.sv > $(ECC_CODE_FAULT_DIR)/csc_ecc_pkg.sv
	@if cmp -s rtl/ecc/csc_ecc_pkg.sv $(ECC_CODE_FAULT_DIR)/csc_ecc_pkg.sv; then \
	  echo "ecc code fault: FAIL, the inverted entry no longer applies"; exit 1; fi
	@if $(PYTHON) scripts/ecc_code_check.py --package $(ECC_CODE_FAULT_DIR)/csc_ecc_pkg.sv > $(ECC_CODE_FAULT_DIR)/check.log 2>&1; then \
	  echo "ecc code fault: FAIL, the inverted entry was NOT caught"; exit 1; fi; \
	  if ! grep -q "row 4 of the package differs: extra \[0\]" $(ECC_CODE_FAULT_DIR)/check.log; then \
	    cat $(ECC_CODE_FAULT_DIR)/check.log; echo "ecc code fault: FAIL, the check failed for another reason"; exit 1; fi; \
	  echo "ecc code fault: PASS, $$(grep -m 1 'row 4' $(ECC_CODE_FAULT_DIR)/check.log | sed 's/^ecc code: FAIL, //')"

# Run each code run alone on the final netlist, four-state from X
ECC_GATE_NETLIST ?= build/ecc/flow/views/$(DESIGN).v
ECC_GATE_DIR := build/ecc/checks/ecc_gate_bench
ECC_GATE_TIMEOUT := 900

.PHONY: ecc-gate-bench
ecc-gate-bench:
	@test -f $(ECC_GATE_NETLIST) || { echo "ecc gate bench: FAIL, no netlist $(ECC_GATE_NETLIST)"; exit 1; }
	@mkdir -p $(ECC_GATE_DIR)
	@echo "ecc gate bench: $(ECC_GATE_NETLIST) at 7.5 ns, four-state from X"
	@failed=0; for run in $(ECC_BENCH_RUNS); do \
	  log=$(ECC_GATE_DIR)/$$run.log; \
	  if timeout $(ECC_GATE_TIMEOUT) $(call run_gate_bench,$(ECC_KIT_MODELS) $(ECC_GATE_NETLIST) $(ECC_BENCH),1,+ecc=$$run +period_ns=7.5,$(ECC_BENCH_TOP)) \
	    > $$log 2>&1 && tail -1 $$log | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then \
	    echo "ecc gate bench: $$run passed"; \
	  else echo "ecc gate bench: $$run FAILED, $$(grep -m 1 "BENCH FAIL" $$log || echo "no BENCH line"), see $$log"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ecc gate bench: FAIL, $$failed runs failed"; exit 1; fi; \
	echo "ecc gate bench: PASS, $(words $(ECC_BENCH_RUNS)) runs"
