# Tool commands

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIVALENCE_TOOL ?= eqcheck
OPENROAD ?= openroad
PYTHON ?= python3

RUN_SYNTH = $(SYNTH_TOOL) tools/synth.tcl
RUN_PNR = $(PNR_TOOL) -exit
# Hold a run beside others to fewer threads than the flow's settings ask
# The flow's scripts set their own thread count, so the script is sourced
# in a session that caps set_thread_count.
PNR_THREAD_LIMIT ?=
ifneq ($(PNR_THREAD_LIMIT),)
RUN_PNR = sh -c 'PNR_SCRIPT=$$0 PNR_THREAD_LIMIT=$(PNR_THREAD_LIMIT) exec $(PNR_TOOL) -exit tools/thread_limit.tcl'
endif
# Extract routed stages with OpenROAD
# The router's own extraction reads a median 7% more capacitance per net than
# OpenROAD's with the same rules, which sign-off uses, and 0.1 ns more delay
# on the worst register path.
RUN_EXTRACT = $(OPENROAD) -no_splash -exit

# Time the filled layout and write the timing models in OpenROAD
# The router's timer stops with an internal error (LPN-0009, an index out of
# bounds in its RC estimate) when a scene reads separate minimum and maximum
# parasitics, which the fill bound needs.
RUN_TIMING = $(OPENROAD) -no_splash -threads 4 -exit

# Equivalence of the last netlist of the flow against the RTL
# The checker refuses inputs reached through a link or lying in its working folder,
# so it runs in the real build folder with its inputs one folder below.
EQUIVALENCE_DIR = $(realpath $(FLOW_DIR))/equivalence
EQUIVALENCE_NETLIST ?= $(FLOW_DIR)/5_scan_stitch.odb
EQUIVALENCE_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIVALENCE_MACRO_LIB = $(PLATFORM_DIR)/lib/$(GRADE_MACRO)_slow_1p08V_125C.lib

define equivalence_inputs
	@rm -rf $(EQUIVALENCE_DIR)
	@mkdir -p $(EQUIVALENCE_DIR)/in
	@echo "equivalence: reference from the RTL in $(sort $(dir $(RTL_FILES)))"
	$(SYNTH_TOOL) ref --top $(DESIGN) --lib $(EQUIVALENCE_CELL_LIB) --lib $(EQUIVALENCE_MACRO_LIB) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/in/ref.findings -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIVALENCE_DIR)/ref.log 2>&1
	@echo "equivalence: netlist of $(EQUIVALENCE_NETLIST) without the scan outputs"
	EQUIVALENCE_DB=$(EQUIVALENCE_NETLIST) EQUIVALENCE_OUT=$(EQUIVALENCE_DIR)/in/netlist.v EQUIVALENCE_DROP='$(EQUIVALENCE_DROP)' \
	  EQUIVALENCE_MOVED='$(EQUIVALENCE_MOVED)' \
	  $(RUN_PNR) tools/equivalence_netlist.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1
	@cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	@sed -e 's|@TOP@|$(DESIGN)|g; s|@CELL_LIB@|$(EQUIVALENCE_CELL_LIB)|; s|@MACRO_LIB@|$(EQUIVALENCE_MACRO_LIB)|' \
	  $(if $(EQUIVALENCE_THREADS),-e 's|^threads: .*|threads: $(EQUIVALENCE_THREADS)|') tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
	@echo "equivalence: proving, log in $(EQUIVALENCE_DIR)/eqcheck.log"
endef

define run_equivalence
	$(equivalence_inputs)
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status)"; exit 1; fi
	@echo "equivalence: PASS"
endef

# Show that a netlist differs from the RTL, and only where expected
# Registers are paired by name, so each difference names a register whose next
# state differs. The checker ends with 1 on a difference that it found, and
# with 2 where it decided nothing, which does not count.
define run_equivalence_difference
	$(equivalence_inputs)
	@sed -i 's/^mode: replace$$/registers: paired/' $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -3 eqcheck.log; \
	  if [ $$status -ne 1 ]; then echo "equivalence: no difference found (exit $$status), one was expected"; exit 1; fi
	@$(PYTHON) scripts/equivalence_differences.py --report $(EQUIVALENCE_DIR)/report.json --expected '$(EQUIVALENCE_CHANGED)'
endef

# Run the testbench in the simulator: sources, simulator seed, plusargs and
# the top, sterna_csc_tb where none is given
SIM_TOOL ?= poppy
run_bench = $(SIM_TOOL) sim -DFUNCTIONAL --timescale 1ns/1ps $(1) --top $(or $(4),sterna_csc_tb) --seed $(2) $(3)
# The same on a routed netlist, whose cells switch without delay
run_gate_bench = $(SIM_TOOL) sim -nospecify --threads 4 --build-threads 4 -DFUNCTIONAL --timescale 1ns/1ps $(1) \
  --top $(or $(4),sterna_csc_tb) --seed $(2) $(3)

# Build a bench in the simulator's compiled, two-state mode: build folder, top, sources
# The executable is sim in the build folder. The TILE_COUNT wrap bench, about
# 67 million clk cycles, takes about 7 minutes in it and 10 in the four-state
# run.
build_compiled_bench = $(SIM_TOOL) verilate --binary --timing -Wno-fatal -DFUNCTIONAL --top-module $(2) -Mdir $(1) -o sim $(3)
