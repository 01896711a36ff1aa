# sterna_csc build

include tools/tools.mk

DESIGN := sterna_csc
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SYNTH_DIR := build/synth
FLOW_DIR := build/flow

ifndef RTL_FILES
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
FLOW_SDC_FILES ?= func flow/constraints/func.sdc shift flow/constraints/shift.sdc
# Every constraint file beside the modes' files, since they source shared ones
SDC_INPUTS := $(sort $(foreach file,$(filter %.sdc,$(FLOW_SDC_FILES)),$(wildcard $(dir $(file))*.sdc)))
export FLOW_HOME PDK_ROOT RTL_FILES FLOW_SDC_FILES

.SECONDARY:
.PHONY: all synth floorplan place ci-flow eqcheck picture clean-flow FORCE
all: place

# Flow, from synthesis through detailed placement

# Record the inputs of a step by content
# A stamp is rewritten only when a checksum or the file list changes, so a step
# runs again only when its inputs differ, whatever their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

FLOW_COMMON := flow/config.tcl flow/common.tcl

synth: $(SYNTH_DIR)/$(DESIGN).v
floorplan: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/6_place.odb $(FLOW_DIR)/6_place.checked

$(SYNTH_DIR)/synth.inputs: $(RTL_FILES) tools/synth.tcl flow/config.tcl $(SDC_INPUTS) FORCE
	$(call stamp,$(RTL_FILES) $(FLOW_SDC_FILES))

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/synth.inputs
	@echo "flow: synthesis, log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages
	@$(RUN_SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

$(FLOW_DIR)/1_floorplan.inputs: $(SYNTH_DIR)/$(DESIGN).v flow/floorplan.tcl flow/pins.tcl flow/pins.txt $(FLOW_COMMON) FORCE
	$(call stamp)
$(FLOW_DIR)/2_scan_swap.inputs: $(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(FLOW_DIR)/3_pdn.inputs: $(FLOW_DIR)/2_scan_swap.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(FLOW_DIR)/4_global_place.inputs: $(FLOW_DIR)/3_pdn.odb flow/global_place.tcl $(SDC_INPUTS) $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_SDC_FILES))
$(FLOW_DIR)/5_scan_stitch.inputs: $(FLOW_DIR)/4_global_place.odb flow/scan_stitch.tcl $(SDC_INPUTS) $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_SDC_FILES))
$(FLOW_DIR)/6_place.inputs: $(FLOW_DIR)/5_scan_stitch.odb flow/place.tcl $(SDC_INPUTS) $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_SDC_FILES))

STAGE_SCRIPT_1_floorplan := floorplan
STAGE_SCRIPT_2_scan_swap := scan_swap
STAGE_SCRIPT_3_pdn := pdn
STAGE_SCRIPT_4_global_place := global_place
STAGE_SCRIPT_5_scan_stitch := scan_stitch
STAGE_SCRIPT_6_place := place

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.inputs
	@echo "flow: $*, log in $(FLOW_DIR)/$*.log"
	@$(RUN_PNR) flow/$(STAGE_SCRIPT_$*).tcl > $(FLOW_DIR)/$*.log 2>&1 || { tail -20 $(FLOW_DIR)/$*.log; exit 1; }
	@grep -h "^floorplan:\|^pins:\|^scan:\|^place:" $(FLOW_DIR)/$*.log || true

# Check a placed stage against the floorplan and scan targets
CHECK_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
$(FLOW_DIR)/%.checked: $(FLOW_DIR)/%.odb $(FLOW_DIR)/2_scan_swap.odb flow/check_flow.tcl flow/checks/floorplan_check.py
	@CHECK_STAGE=$* $(RUN_PNR) flow/check_flow.tcl > $(FLOW_DIR)/$*.check.log 2>&1; \
	  status=$$?; grep "^check:" $(FLOW_DIR)/$*.check.log; \
	  if [ $$status -ne 0 ]; then echo "flow: checks of $* failed (exit $$status)"; exit 1; fi
	@$(PYTHON) flow/checks/floorplan_check.py --settings flow/config.tcl --pins flow/pins.txt \
	  --lef $(CHECK_LEFS) --start $(FLOW_DIR)/2_scan_swap.def --def $(FLOW_DIR)/$*.def --stitched \
	  $(if $(filter 6_%,$*),--legal)
	@touch $@

ci-flow: $(FLOW_DIR)/5_scan_stitch.odb $(FLOW_DIR)/5_scan_stitch.checked

eqcheck: $(FLOW_DIR)/5_scan_stitch.odb
	$(run_equivalence)

picture: $(FLOW_DIR)/6_place.png
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	@PICTURE_DEF=$(FLOW_DIR)/$*.def PICTURE_FILE=$@ $(RUN_PICTURE) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	@echo "flow: picture in $@"

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
