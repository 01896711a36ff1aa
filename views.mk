# Hand-off view measurements

# Both targets read whatever views and GDS are in place, and never build them.
ACCURACY_DIR ?= $(VIEW_DIR)/accuracy
ACCURACY_CORNERS := slow fast
ACCURACY_THREADS ?= 4
ACCURACY_LIMIT := 0.02
RUN_ACCURACY ?= $(OPENROAD) -no_splash -exit
DENSITY_GDS ?= $(FINAL_DIR)/$(DESIGN).gds
DENSITY_REPORT ?= $(FINAL_DIR)/density.rpt
DENSITY_THREADS ?= 4
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: view-accuracy $(ACCURACY_CORNERS:%=view-accuracy-%) view-load density decap-capacitance

view-accuracy: $(ACCURACY_CORNERS:%=view-accuracy-%)

# Time the flat layout, then the corner's model with port delays taken from it
# The target fails where the model is more than ACCURACY_LIMIT (ns) optimistic
# at a port, in setup or hold, or leaves untimed a port that the layout times.
$(ACCURACY_CORNERS:%=view-accuracy-%): view-accuracy-%:
	@mkdir -p $(ACCURACY_DIR)
	@rm -f $(ACCURACY_DIR)/flat_$*.* $(ACCURACY_DIR)/model_$*.* $(ACCURACY_DIR)/func_$*.rpt
	@echo "accuracy: flat layout at the $* corner, log in $(ACCURACY_DIR)/flat_$*.log"
	@ACCURACY_SIDE=flat ACCURACY_CORNER=$* ACCURACY_VIEWS=$(VIEW_DIR) ACCURACY_DIR=$(ACCURACY_DIR) \
	  ACCURACY_THREADS=$(ACCURACY_THREADS) $(RUN_ACCURACY) flow/view_accuracy.tcl > $(ACCURACY_DIR)/flat_$*.log 2>&1 \
	  || { tail -20 $(ACCURACY_DIR)/flat_$*.log; echo "accuracy: the flat session at the $* corner failed"; exit 1; }
	@grep "^accuracy:" $(ACCURACY_DIR)/flat_$*.log
	@$(PYTHON) scripts/view_accuracy.py constraints --corner $* --sdc $(ACCURACY_DIR)/flat_$*.sdc \
	  --figures $(ACCURACY_DIR)/flat_$*.figures --out $(ACCURACY_DIR)/model_$*.sdc
	@echo "accuracy: $* timing model, log in $(ACCURACY_DIR)/model_$*.log"
	@ACCURACY_SIDE=model ACCURACY_CORNER=$* ACCURACY_VIEWS=$(VIEW_DIR) ACCURACY_DIR=$(ACCURACY_DIR) \
	  ACCURACY_THREADS=$(ACCURACY_THREADS) $(RUN_ACCURACY) flow/view_accuracy.tcl > $(ACCURACY_DIR)/model_$*.log 2>&1 \
	  || { tail -20 $(ACCURACY_DIR)/model_$*.log; echo "accuracy: the model session at the $* corner failed"; exit 1; }
	@grep "^accuracy:" $(ACCURACY_DIR)/model_$*.log
	@$(PYTHON) scripts/view_accuracy.py compare --corner $* --flat $(ACCURACY_DIR)/flat_$*.ports \
	  --model $(ACCURACY_DIR)/model_$*.ports --inside $(ACCURACY_DIR)/flat_$*.inside \
	  --sdc $(ACCURACY_DIR)/model_$*.sdc --limit $(ACCURACY_LIMIT) --out $(ACCURACY_DIR)/func_$*.rpt

# Measure the density of every filled layer of the final GDS against the kit's rules
# TopMetal2 belongs to the chip, so the block is expected to have no shape there.
density:
	@$(KLAYOUT_PYTHON) scripts/metal_density.py --gds $(DENSITY_GDS) --top $(DESIGN) --empty TopMetal2 \
	  --map $(PLATFORM_DIR)/sg13g2.map --kit $(PDK_ROOT)/ihp-sg13g2 --threads $(DENSITY_THREADS) --out $(DENSITY_REPORT)

# Sum the decoupling capacitance of the decap cells in the final layout
DECAP_DEF ?= $(FINAL_DIR)/$(DESIGN).def
decap-capacitance:
	@$(PYTHON) scripts/decap_capacitance.py --def $(DECAP_DEF) --kit $(PDK_ROOT)/ihp-sg13g2 --out $(FINAL_DIR)/decap.rpt

# Load each hand-off set as the chip would: the flat netlist with a corner's
# parasitics and a mode's constraints, and each timing model in a wrapper
LOAD_DIR ?= $(GRADE_DIR)/views_load
view-load:
	@mkdir -p $(LOAD_DIR)
	@for kind in flat model; do for mode in func shift; do for corner in slow fast; do \
	  log=$(LOAD_DIR)/$${kind}_$${mode}_$$corner.log; \
	  LOAD_KIND=$$kind LOAD_MODE=$$mode LOAD_CORNER=$$corner LOAD_VIEWS=$(VIEW_DIR) LOAD_WRAPPER=$(LOAD_DIR)/wrapper.v \
	    $(RUN_ACCURACY) flow/view_load.tcl > $$log 2>&1 \
	    || { tail -5 $$log; echo "load: $$kind $$mode $$corner FAILED, see $$log"; exit 1; }; \
	  if [ $$kind = flat ] && ! grep -q "^load: 0 drivers of nets without full parasitics" $$log; then \
	    echo "load: $$kind $$mode $$corner leaves drivers without parasitics, see $$log"; exit 1; fi; \
	  grep "^load:" $$log; \
	done; done; done

# Hold the abstract to the final layout, the frozen outline, and the pin
# edges, order and layers of the 133 MHz grade's abstract of release 1.3
ABSTRACT_REFERENCE ?= build/eco/flow/views/$(DESIGN).lef
ABSTRACT_FAULT_DIR := $(VIEW_DIR)/abstract_fault
ABSTRACT_FAULT_LINE := abstract: FAIL pin req_x[0] differs from the layout in direction, use, layer or shape

.PHONY: abstract-check abstract-check-fault
abstract-check:
	@test -n "$(GRADE_DIE_UM)" || { echo "abstract: FAIL, no frozen outline for grade $(GRADE)"; exit 1; }
	@$(PYTHON) scripts/abstract_check.py --lef $(VIEW_DIR)/$(DESIGN).lef --def $(FINAL_DIR)/$(DESIGN).def \
	  --die $(GRADE_DIE_UM) --reference $(ABSTRACT_REFERENCE)

# Swap two neighbouring pins in a copy of the abstract, which the check must refuse
abstract-check-fault:
	@rm -rf $(ABSTRACT_FAULT_DIR)
	@mkdir -p $(ABSTRACT_FAULT_DIR)
	@sed -e 's/req_x\[0\]/SWAPPED_PIN/g' -e 's/req_x\[1\]/req_x[0]/g' -e 's/SWAPPED_PIN/req_x[1]/g' \
	  $(VIEW_DIR)/$(DESIGN).lef > $(ABSTRACT_FAULT_DIR)/$(DESIGN).lef
	@$(PYTHON) scripts/abstract_check.py --lef $(ABSTRACT_FAULT_DIR)/$(DESIGN).lef --def $(FINAL_DIR)/$(DESIGN).def \
	  --die $(GRADE_DIE_UM) --reference $(ABSTRACT_REFERENCE) > $(ABSTRACT_FAULT_DIR)/check.log 2>&1; status=$$?; \
	  cat $(ABSTRACT_FAULT_DIR)/check.log; \
	  if [ $$status -eq 0 ]; then echo "abstract fault: FAIL, the swapped pins were NOT caught"; exit 1; fi; \
	  if ! grep -qxF "$(ABSTRACT_FAULT_LINE)" $(ABSTRACT_FAULT_DIR)/check.log; then \
	    echo "abstract fault: FAIL, the check failed for another reason"; exit 1; fi; \
	  echo "abstract fault: PASS, the swapped pins were caught"
