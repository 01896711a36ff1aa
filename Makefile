# sterna_csc build

include tools/tools.mk

DESIGN := sterna_csc
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# Speed grade and derivative
# f150, the 150 MHz grade, is built from the mainline sources in build/f150.
# 133 is the base layout of release 1.3 in build: its function is that of
# release 1.2, so it is built from a copy of the sources with the ECO's
# source patch reversed (eco.mk), and its ECO layout carries the mainline's.
# compact, the compact derivative, is built from the mainline sources at the
# 133 MHz grade's constraints on a smaller outline, in build/compact.
# lowpower, the low-power revision of the compact derivative, is built on the
# same outline from the mainline sources with its own SRAM wrapper, in
# build/lowpower.
# ecc, the SECDED derivative, is built from the sources that design_ecc.json
# names, with 256x64 macros and the 133 MHz grade's constraints, in build/ecc.
GRADE ?= f150
MAINLINE_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LOWPOWER_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design_lowpower.json"))["files"]))')
# Macro of the line store, which a grade may change
GRADE_MACRO := RM_IHPSG13_1P_256x48_c2_bm_bist
ifeq ($(GRADE),f150)
GRADE_DIR := build/f150
GRADE_SDC_FILES := func flow/constraints/func_f150.sdc shift flow/constraints/shift_f150.sdc
GRADE_RTL_FILES := $(MAINLINE_RTL_FILES)
GRADE_FLOW_FILES := flow/config_spares.tcl flow/config_f150.tcl
SIGNOFF_CONFIG := signoff/sterna_csc_f150.toml
GRADE_PERIOD_NS := 6.666
# Release 1.4 rebuilds byte for byte, and at these clusters a patch that takes
# GATE off scan_en leaves Metal2 on or beside the pin or under minimum area
REACH_GATES_LISTED := spare_c01_slgcp_0 spare_c03_slgcp_0 spare_c11_slgcp_0 spare_c12_slgcp_0 spare_c19_slgcp_0 \
  spare_c20_slgcp_0 spare_c25_slgcp_0 spare_c26_slgcp_0 spare_c27_slgcp_0 spare_c28_slgcp_0
else ifeq ($(GRADE),133)
GRADE_DIR := build
GRADE_SDC_FILES := func flow/constraints/func.sdc shift flow/constraints/shift.sdc
GRADE_RTL_FILES := $(addprefix build/base/src/,$(MAINLINE_RTL_FILES))
GRADE_FLOW_FILES :=
SIGNOFF_CONFIG := signoff/sterna_csc.toml
GRADE_PERIOD_NS := 7.5
else ifeq ($(GRADE),compact)
GRADE_DIR := build/compact
GRADE_SDC_FILES := func flow/constraints/func.sdc shift flow/constraints/shift.sdc
GRADE_RTL_FILES := $(MAINLINE_RTL_FILES)
GRADE_FLOW_FILES := flow/config_spares.tcl flow/config_compact.tcl
SIGNOFF_CONFIG := signoff/sterna_csc_compact.toml
GRADE_PERIOD_NS := 7.5
GRADE_UTILIZATION := 0.65
CHECK_UTILIZATION_OPTIONS := --planned-pct 65 --at-least
else ifeq ($(GRADE),lowpower)
GRADE_DIR := build/lowpower
GRADE_SDC_FILES := func flow/constraints/func.sdc shift flow/constraints/shift.sdc
GRADE_RTL_FILES := $(LOWPOWER_RTL_FILES)
GRADE_FLOW_FILES := flow/config_spares.tcl flow/config_compact.tcl flow/config_lowpower.tcl
SIGNOFF_CONFIG := signoff/sterna_csc_lowpower.toml
GRADE_PERIOD_NS := 7.5
GRADE_UTILIZATION := 0.65
CHECK_UTILIZATION_OPTIONS := --planned-pct 65 --at-least
else ifeq ($(GRADE),ecc)
ifeq ($(wildcard design_ecc.json),)
$(error GRADE=ecc needs design_ecc.json, which names the derivative's sources)
endif
GRADE_DIR := build/ecc
GRADE_SDC_FILES := func flow/constraints/func.sdc shift flow/constraints/shift.sdc
GRADE_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design_ecc.json"))["files"]))')
GRADE_FLOW_FILES := flow/config_spares.tcl flow/config_ecc.tcl
SIGNOFF_CONFIG := signoff/sterna_csc_ecc.toml
GRADE_PERIOD_NS := 7.5
GRADE_MACRO := RM_IHPSG13_1P_256x64_c2_bm_bist
GRADE_DIE_UM := 1938.24 1300.32
else
$(error GRADE is f150, 133, compact, lowpower or ecc, not $(GRADE))
endif
GRADE_UTILIZATION ?= 0.53
FLOW_GRADE := $(GRADE)
SYNTH_DIR := $(GRADE_DIR)/synth
FLOW_DIR := $(GRADE_DIR)/flow
FINAL_DIR := $(FLOW_DIR)/final
VIEW_DIR := $(FLOW_DIR)/views
VIEW_MODELS := $(foreach corner,slow fast,$(DESIGN)_$(corner) $(DESIGN)_shift_$(corner))
VIEW_FILES := $(VIEW_DIR)/$(DESIGN).lef $(VIEW_MODELS:%=$(VIEW_DIR)/%.lib) $(VIEW_MODELS:%=$(VIEW_DIR)/%_nofill.lib)

# Taken from the grade, not from the environment, since a make that runs
# another grade exports its own; a command line still names others.
RTL_FILES := $(GRADE_RTL_FILES)
FLOW_SDC_FILES := $(GRADE_SDC_FILES)
# Every constraint file beside the modes' files, since they source shared ones
SDC_INPUTS := $(sort $(foreach file,$(filter %.sdc,$(FLOW_SDC_FILES)),$(wildcard $(dir $(file))*.sdc)))
export FLOW_HOME PDK_ROOT RTL_FILES FLOW_SDC_FILES FLOW_DIR SYNTH_DIR FLOW_GRADE

.SECONDARY:
.PHONY: all synth floorplan place cts route repair fill fill-timing timing-without-fill gds views ci-flow equivalence \
  equivalence-netlist equivalence-difference spare-report spare-reach mouth-nets picture clean-flow FORCE
all: gds

# Flow, from synthesis to GDS

# Record the inputs of a step by content
# A stamp is rewritten only when a checksum or the file list changes, so a step
# runs again only when its inputs differ, whatever their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

FLOW_COMMON := flow/config.tcl flow/common.tcl tools/layout_options.tcl $(GRADE_FLOW_FILES)
SCENES := func_slow func_fast shift_slow shift_fast
ROUTED_TIMING := $(SCENES:%=$(FLOW_DIR)/9_detail_route_%.timing)

# The kit's fill generator and the rule files that the fill reads
FILL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FILL_GENERATOR := $(FILL_KIT)/tech/scripts/filler.py
FILL_GENERATOR_FILES := $(FILL_GENERATOR) $(wildcard $(FILL_KIT)/tech/macros/sg13g2_filler_*.lym)
FILL_RULE_FILES := $(FILL_KIT)/tech/drc/rule_decks/sg13g2_maximal.drc $(FILL_KIT)/tech/drc/rule_decks/sg13g2_tech_default.json

corner_parasitics = $(FLOW_DIR)/$(1)_slow.spef $(FLOW_DIR)/$(1)_fast.spef $(FLOW_DIR)/$(1)_typ.spef
fill_parasitics = $(FLOW_DIR)/$(1)_slow_fill.spef $(FLOW_DIR)/$(1)_fast_fill.spef $(FLOW_DIR)/$(1)_typ_fill.spef

synth: $(SYNTH_DIR)/$(DESIGN).v
floorplan: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/6_place.odb $(FLOW_DIR)/6_place.checked
cts: $(FLOW_DIR)/7_cts.odb
route: $(FLOW_DIR)/9_detail_route.odb
repair: $(FLOW_DIR)/10_eco.odb
fill: $(FLOW_DIR)/11_fill.odb
gds: $(FINAL_DIR)/$(DESIGN).gds
views: $(VIEW_FILES)

$(SYNTH_DIR)/synth.inputs: $(RTL_FILES) tools/synth.tcl flow/config.tcl $(GRADE_FLOW_FILES) $(SDC_INPUTS) FORCE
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
$(FLOW_DIR)/5_scan_stitch.inputs: $(FLOW_DIR)/4_global_place.odb flow/scan_stitch.tcl flow/spares.tcl $(SDC_INPUTS) $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_SDC_FILES))
$(FLOW_DIR)/6_place.inputs: $(FLOW_DIR)/5_scan_stitch.odb flow/place.tcl $(SDC_INPUTS) $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_SDC_FILES))
$(FLOW_DIR)/7_cts.inputs: $(FLOW_DIR)/6_place.odb flow/cts.tcl $(SDC_INPUTS) $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_SDC_FILES))
$(FLOW_DIR)/8_global_route.inputs: $(FLOW_DIR)/7_cts.odb flow/global_route.tcl $(SDC_INPUTS) $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_SDC_FILES))
$(FLOW_DIR)/9_detail_route.inputs: $(FLOW_DIR)/8_global_route.odb flow/detail_route.tcl flow/spare_pins.tcl $(SDC_INPUTS) $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_SDC_FILES))
$(FLOW_DIR)/10_eco.inputs: $(FLOW_DIR)/9_detail_route.odb $(call corner_parasitics,9_detail_route) $(ROUTED_TIMING) flow/eco.tcl \
  flow/spare_pins.tcl $(SDC_INPUTS) $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_SDC_FILES))
$(FLOW_DIR)/11_fill.inputs: $(FLOW_DIR)/10_eco.odb $(call corner_parasitics,10_eco) flow/decap.tcl flow/fill_plan.tcl flow/fill_settings.tcl \
  flow/fill.py flow/metal_fill.py flow/fill.tcl flow/stream_gds.py $(FILL_GENERATOR_FILES) $(FILL_RULE_FILES) $(SDC_INPUTS) $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_SDC_FILES))
# An ECO layout takes its final stage from the ECO instead (eco.mk)
ifndef ECO_LAYOUT
$(FLOW_DIR)/12_finish.inputs: $(FLOW_DIR)/11_fill.odb $(call corner_parasitics,11_fill) flow/finish.tcl $(SDC_INPUTS) \
  $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_SDC_FILES))
endif

# Extract a routed stage at the slow corner's maximum, the fast corner's minimum and the typical corner's nominal RC
$(FLOW_DIR)/%_slow.spef $(FLOW_DIR)/%_fast.spef $(FLOW_DIR)/%_typ.spef: $(FLOW_DIR)/%.odb flow/extract.tcl flow/config.tcl
	@echo "flow: parasitics of $*, log in $(FLOW_DIR)/$*.extract.log"
	@EXTRACT_NAME=$(FLOW_DIR)/$* $(RUN_EXTRACT) flow/extract.tcl > $(FLOW_DIR)/$*.extract.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$*.extract.log; exit 1; }
	@grep -h "^extract:" $(FLOW_DIR)/$*.extract.log

# Extract a filled stage again with its fill as grounded metal, the upper bound
$(FLOW_DIR)/%_slow_fill.spef $(FLOW_DIR)/%_fast_fill.spef $(FLOW_DIR)/%_typ_fill.spef: $(FLOW_DIR)/%.odb flow/extract.tcl flow/config.tcl
	@echo "flow: parasitics of $* with grounded fill, log in $(FLOW_DIR)/$*.extract_fill.log"
	@EXTRACT_NAME=$(FLOW_DIR)/$* EXTRACT_FILL=grounded $(RUN_EXTRACT) flow/extract.tcl > $(FLOW_DIR)/$*.extract_fill.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$*.extract_fill.log; exit 1; }
	@grep -h "^extract:" $(FLOW_DIR)/$*.extract_fill.log

# Time the routed layout in each mode and corner alone, as sign-off does
$(FLOW_DIR)/9_detail_route_%.timing: $(FLOW_DIR)/9_detail_route.odb $(call corner_parasitics,9_detail_route) \
  flow/scene_timing.tcl flow/final_session.tcl $(SDC_INPUTS) $(FLOW_COMMON)
	@SCENE_STAGE=9_detail_route SCENE=$* $(RUN_TIMING) flow/scene_timing.tcl > $(FLOW_DIR)/9_detail_route_$*.timing.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/9_detail_route_$*.timing.log; exit 1; }
	@grep -h "^scene timing:" $(FLOW_DIR)/9_detail_route_$*.timing.log

STAGE_SCRIPT_1_floorplan := floorplan
STAGE_SCRIPT_2_scan_swap := scan_swap
STAGE_SCRIPT_3_pdn := pdn
STAGE_SCRIPT_4_global_place := global_place
STAGE_SCRIPT_5_scan_stitch := scan_stitch
STAGE_SCRIPT_6_place := place
STAGE_SCRIPT_7_cts := cts
STAGE_SCRIPT_8_global_route := global_route
STAGE_SCRIPT_9_detail_route := detail_route
STAGE_SCRIPT_10_eco := eco
STAGE_SCRIPT_12_finish := finish

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.inputs
	@echo "flow: $*, log in $(FLOW_DIR)/$*.log"
	@$(RUN_PNR) flow/$(STAGE_SCRIPT_$*).tcl > $(FLOW_DIR)/$*.log 2>&1 || { tail -20 $(FLOW_DIR)/$*.log; exit 1; }
	@grep -h "^floorplan:\|^pins:\|^scan:\|^place:\|^cts:\|^route:\|^global_route:\|^routed:\|^eco:\|^finish:\|^final:" $(FLOW_DIR)/$*.log || true

# Stream a DEF with the kit's cell and macro layouts: DEF, GDS, further options
stream_layout = $(PYTHON) flow/stream_gds.py --def $(1) --map $(PLATFORM_DIR)/sg13g2.map --top $(DESIGN) \
  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(GRADE_MACRO).lef \
  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(GRADE_MACRO).gds \
  --out $(2) $(3)

# Fill the routed layout
# Decap cells take the row gaps first. Metal1 to TopMetal1 are filled by the
# project's own script, Activ and GatPoly by the kit's generator,
# which runs unchanged from the kit on a copy of the layout that carries the
# keep-outs. The metal fill goes into the database, and the Activ and GatPoly
# fill, which have no layer in the technology LEF, into the GDS alone.
FILL_THREADS ?= 4
KLAYOUT ?= klayout
$(FLOW_DIR)/11_fill.odb: $(FLOW_DIR)/11_fill.inputs
	@echo "flow: 11_fill, logs in $(FLOW_DIR)/11_fill*.log"
	@test -f $(FILL_GENERATOR) || { echo "flow: no fill generator at $(FILL_GENERATOR)"; exit 1; }
	@$(RUN_PNR) flow/decap.tcl > $(FLOW_DIR)/11_decap.log 2>&1 || { tail -20 $(FLOW_DIR)/11_decap.log; exit 1; }
	@grep -h "^decap:" $(FLOW_DIR)/11_decap.log
	@$(RUN_PNR) flow/fill_plan.tcl > $(FLOW_DIR)/11_fill_plan.log 2>&1 || { tail -20 $(FLOW_DIR)/11_fill_plan.log; exit 1; }
	@grep -h "^fill:" $(FLOW_DIR)/11_fill_plan.log
	@$(call stream_layout,$(FLOW_DIR)/11_decap.def,$(FLOW_DIR)/11_fill_base.gds) > $(FLOW_DIR)/11_fill_stream.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/11_fill_stream.log; exit 1; }
	@$(KLAYOUT_PYTHON) flow/fill.py prepare --gds $(FLOW_DIR)/11_fill_base.gds --plan $(FLOW_DIR)/11_fill.plan --top $(DESIGN) \
	  --out $(FLOW_DIR)/11_fill_input.gds > $(FLOW_DIR)/11_fill_prepare.log 2>&1 || { tail -20 $(FLOW_DIR)/11_fill_prepare.log; exit 1; }
	@grep -h "^fill:" $(FLOW_DIR)/11_fill_prepare.log
	@rm -f $(FLOW_DIR)/11_fill_output.gds
	@PDK=ihp-sg13g2 KLAYOUT_PATH=$(FILL_KIT) $(KLAYOUT) -n sg13g2 -zz -r $(FILL_GENERATOR) -rd no_metal -rd no_topmetal \
	  -rd output_file=$(abspath $(FLOW_DIR))/11_fill_output.gds $(FLOW_DIR)/11_fill_input.gds > $(FLOW_DIR)/11_fill_generator.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/11_fill_generator.log; exit 1; } &  generator=$$!; \
	  $(KLAYOUT_PYTHON) flow/metal_fill.py --gds $(FLOW_DIR)/11_fill_base.gds --plan $(FLOW_DIR)/11_fill.plan --top $(DESIGN) \
	  --kit $(PDK_ROOT)/ihp-sg13g2 --threads $(FILL_THREADS) --rects $(FLOW_DIR)/11_fill_metal.rects \
	  --map $(FLOW_DIR)/11_fill_density.png > $(FLOW_DIR)/11_fill_metal.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/11_fill_metal.log; kill $$generator; exit 1; }; \
	  grep -h "^fill:.*fill shapes," $(FLOW_DIR)/11_fill_metal.log; \
	  wait $$generator
	@$(KLAYOUT_PYTHON) flow/fill.py collect --filled $(FLOW_DIR)/11_fill_output.gds --plan $(FLOW_DIR)/11_fill.plan --top $(DESIGN) \
	  --metal $(FLOW_DIR)/11_fill_metal.rects --rects $(FLOW_DIR)/11_fill.rects --feol $(FLOW_DIR)/11_fill_feol.gds \
	  > $(FLOW_DIR)/11_fill_collect.log 2>&1 || { tail -20 $(FLOW_DIR)/11_fill_collect.log; exit 1; }
	@grep -h "^fill:" $(FLOW_DIR)/11_fill_collect.log
	@$(RUN_PNR) flow/fill.tcl > $(FLOW_DIR)/11_fill.log 2>&1 || { tail -20 $(FLOW_DIR)/11_fill.log; exit 1; }
	@grep -h "^fill:" $(FLOW_DIR)/11_fill.log

# Time the filled layout in each mode and corner
# Each session reads the parasitics without the fill for early paths and with
# the fill grounded for late ones, and fails where timing is missed.
FILL_SCENES := $(SCENES)
FILL_TIMING := $(FILL_SCENES:%=$(FLOW_DIR)/12_finish_fill_%.timing)
fill-timing: $(FILL_TIMING)
$(FILL_TIMING): $(FLOW_DIR)/12_finish_fill_%.timing: $(FLOW_DIR)/12_finish.odb $(call corner_parasitics,12_finish) \
  $(call fill_parasitics,12_finish) flow/fill_timing.tcl flow/final_session.tcl $(SDC_INPUTS) $(FLOW_COMMON)
	@echo "flow: $* timing with the fill, log in $(FLOW_DIR)/12_finish_fill_$*.log"
	@FILL_SCENE=$* $(RUN_TIMING) flow/fill_timing.tcl > $(FLOW_DIR)/12_finish_fill_$*.log 2>&1 \
	  || { grep "^fill timing:" $(FLOW_DIR)/12_finish_fill_$*.log; tail -5 $(FLOW_DIR)/12_finish_fill_$*.log; exit 1; }
	@grep -h "^fill timing:" $(FLOW_DIR)/12_finish_fill_$*.log

# Time the same layout without the fill, for comparison
timing-without-fill: $(FLOW_DIR)/12_finish.odb $(call corner_parasitics,12_finish)
	@for scene in $(FILL_SCENES); do \
	  FILL_BOUND=0 FILL_SCENE=$$scene $(RUN_TIMING) flow/fill_timing.tcl > $(FLOW_DIR)/12_finish_nofill_$$scene.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/12_finish_nofill_$$scene.log; exit 1; }; \
	  grep -h "^fill timing:" $(FLOW_DIR)/12_finish_nofill_$$scene.log; \
	done

# Report each macro's read path, the select stage after it, and its inputs with the fill
.PHONY: sram-paths
sram-paths: $(FLOW_DIR)/12_finish.odb $(call corner_parasitics,12_finish) $(call fill_parasitics,12_finish)
	@for corner in slow fast; do \
	  SRAM_CORNER=$$corner $(RUN_TIMING) flow/sram_paths.tcl > $(FLOW_DIR)/12_finish_sram_$$corner.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/12_finish_sram_$$corner.log; exit 1; }; \
	  grep -h "^sram:" $(FLOW_DIR)/12_finish_sram_$$corner.log; \
	done

# Stream the final layout, with the Activ and GatPoly fill
FILL_FEOL ?= $(FLOW_DIR)/11_fill_feol.gds
$(FLOW_DIR)/11_fill_feol.gds: $(FLOW_DIR)/11_fill.odb
$(FINAL_DIR)/$(DESIGN).gds: $(FLOW_DIR)/12_finish.odb $(FILL_FEOL) $(FILL_TIMING) flow/stream_gds.py
	@echo "flow: GDS, log in $(FLOW_DIR)/stream.log"
	@$(call stream_layout,$(FINAL_DIR)/$(DESIGN).def,$@,--fill $(FILL_FEOL)) > $(FLOW_DIR)/stream.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/stream.log; rm -f $@; exit 1; }
	@grep "^stream: fill\|^stream: wrote" $(FLOW_DIR)/stream.log

# Write the hand-off views, each corner's timing model in a session of its own
$(VIEW_DIR)/views.inputs: $(FLOW_DIR)/12_finish.odb $(call corner_parasitics,12_finish) $(call fill_parasitics,12_finish) flow/views.tcl \
  scripts/reset_arcs.py $(SDC_INPUTS) $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_SDC_FILES))
$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_DIR)/views.inputs
	@echo "flow: abstract, netlist and constraints, log in $(VIEW_DIR)/views.log"
	@$(RUN_PNR) flow/views.tcl > $(VIEW_DIR)/views.log 2>&1 || { tail -20 $(VIEW_DIR)/views.log; exit 1; }
# The reset arcs are then written again from the flat slack under the reset
# bound, and a model is removed if that fails, since its own arcs are optimistic.
$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_DIR)/views.inputs
	@echo "flow: $* corner timing model, log in $(VIEW_DIR)/views_$*.log"
	@VIEW_CORNER=$* $(RUN_PNR) flow/views.tcl > $(VIEW_DIR)/views_$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/views_$*.log; rm -f $@; exit 1; }
	@grep -h "^views:" $(VIEW_DIR)/views_$*.log
	@$(PYTHON) scripts/reset_arcs.py --liberty $@ --figures $(VIEW_DIR)/$(DESIGN)_$*_resets.figures \
	  || { rm -f $@; exit 1; }
$(VIEW_DIR)/$(DESIGN)_shift_%.lib: $(VIEW_DIR)/views.inputs
	@echo "flow: $* corner timing model of the shift mode, log in $(VIEW_DIR)/views_shift_$*.log"
	@VIEW_CORNER=$* VIEW_MODE=shift $(RUN_PNR) flow/views.tcl > $(VIEW_DIR)/views_shift_$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/views_shift_$*.log; rm -f $@; exit 1; }
	@grep -h "^views:" $(VIEW_DIR)/views_shift_$*.log
	@$(PYTHON) scripts/reset_arcs.py --liberty $@ --figures $(VIEW_DIR)/$(DESIGN)_shift_$*_resets.figures \
	  || { rm -f $@; exit 1; }

# Early models, read without the fill
$(VIEW_DIR)/$(DESIGN)_%_nofill.lib: $(VIEW_DIR)/views.inputs
	@echo "flow: $* corner early timing model, log in $(VIEW_DIR)/views_$*_nofill.log"
	@VIEW_CORNER=$* VIEW_FILL=nofill $(RUN_PNR) flow/views.tcl > $(VIEW_DIR)/views_$*_nofill.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/views_$*_nofill.log; rm -f $@; exit 1; }
	@grep -h "^views:" $(VIEW_DIR)/views_$*_nofill.log
	@$(PYTHON) scripts/reset_arcs.py --liberty $@ --figures $(VIEW_DIR)/$(DESIGN)_$*_nofill_resets.figures \
	  || { rm -f $@; exit 1; }
$(VIEW_DIR)/$(DESIGN)_shift_%_nofill.lib: $(VIEW_DIR)/views.inputs
	@echo "flow: $* corner early timing model of the shift mode, log in $(VIEW_DIR)/views_shift_$*_nofill.log"
	@VIEW_CORNER=$* VIEW_MODE=shift VIEW_FILL=nofill $(RUN_PNR) flow/views.tcl > $(VIEW_DIR)/views_shift_$*_nofill.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/views_shift_$*_nofill.log; rm -f $@; exit 1; }
	@grep -h "^views:" $(VIEW_DIR)/views_shift_$*_nofill.log
	@$(PYTHON) scripts/reset_arcs.py --liberty $@ --figures $(VIEW_DIR)/$(DESIGN)_shift_$*_nofill_resets.figures \
	  || { rm -f $@; exit 1; }

# Check a placed stage against the floorplan and scan targets
CHECK_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(GRADE_MACRO).lef
$(FLOW_DIR)/%.checked: $(FLOW_DIR)/%.odb $(FLOW_DIR)/2_scan_swap.odb flow/check_flow.tcl flow/checks/floorplan_check.py \
  flow/checks/spare_check.py
	@CHECK_STAGE=$* $(RUN_PNR) flow/check_flow.tcl > $(FLOW_DIR)/$*.check.log 2>&1; \
	  status=$$?; grep "^check:" $(FLOW_DIR)/$*.check.log; \
	  if [ $$status -ne 0 ]; then echo "flow: checks of $* failed (exit $$status)"; exit 1; fi
	@$(PYTHON) flow/checks/floorplan_check.py --settings flow/config.tcl $(GRADE_FLOW_FILES) --pins flow/pins.txt \
	  --lef $(CHECK_LEFS) --start $(FLOW_DIR)/2_scan_swap.def --def $(FLOW_DIR)/$*.def --stitched --utilization $(GRADE_UTILIZATION) \
	  $(if $(filter 6_%,$*),--legal)
	@$(PYTHON) flow/checks/spare_check.py --settings flow/config.tcl $(GRADE_FLOW_FILES) --lef $(CHECK_LEFS) --def $(FLOW_DIR)/$*.def --base
	@touch $@

# Report the spare cells of the final layout: clusters, reach, and what is used
SPARE_CHECK_OPTIONS ?= --base
spare-report: $(FINAL_DIR)/$(DESIGN).gds
	@$(PYTHON) flow/checks/spare_check.py --settings flow/config.tcl $(GRADE_FLOW_FILES) --lef $(CHECK_LEFS) --def $(FINAL_DIR)/$(DESIGN).def \
	  $(SPARE_CHECK_OPTIONS)

# Try a new wire on every pin of every spare cell in the final layout
# Every other net keeps its wires, as in a metal-only ECO, and the check fails
# on a pin that no wire on the ECO's layers can reach, or on a spare clock
# gate whose GATE cannot be taken off scan_en and tied high.
REACH_DIR := $(FLOW_DIR)/reach
# Sort the nets through each channel mouth at global route, against a before list if MOUTH_BEFORE names one
MOUTH_NETS := $(FLOW_DIR)/reports/8_mouth_nets.tsv
mouth-nets: $(FLOW_DIR)/8_global_route.odb flow/mouth_nets.tcl scripts/mouth_nets.py
	@mkdir -p $(FLOW_DIR)/reports
	@MOUTH_STAGE=8_global_route MOUTH_OUT=$(MOUTH_NETS) $(RUN_PNR) flow/mouth_nets.tcl > $(FLOW_DIR)/mouth_nets.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/mouth_nets.log; exit 1; }
	@grep -h "^mouth:" $(FLOW_DIR)/mouth_nets.log
	@$(PYTHON) scripts/mouth_nets.py $(MOUTH_BEFORE) $(MOUTH_NETS)

spare-reach: $(FLOW_DIR)/12_finish.odb flow/checks/spare_reach.tcl flow/eco_wires.tcl
	@mkdir -p $(REACH_DIR)
	@echo "reach: trial routes on the spare pins of $(FLOW_DIR)/final/$(DESIGN).def, log in $(REACH_DIR)/spare_reach.log"
	@REACH_DEF=$(FLOW_DIR)/final/$(DESIGN).def REACH_OUT=$(REACH_DIR) REACH_GATES_LISTED='$(REACH_GATES_LISTED)' $(RUN_PNR) flow/checks/spare_reach.tcl \
	  > $(REACH_DIR)/spare_reach.log 2>&1; status=$$?; grep -h "^reach:" $(REACH_DIR)/spare_reach.log; \
	  if [ $$status -ne 0 ]; then tail -1 $(REACH_DIR)/spare_reach.log; echo "reach: FAIL (exit $$status)"; exit 1; fi

ci-flow: $(FLOW_DIR)/5_scan_stitch.odb $(FLOW_DIR)/5_scan_stitch.checked

equivalence: $(FLOW_DIR)/5_scan_stitch.odb
	$(run_equivalence)

# Prove a given netlist against the RTL, or show where it differs
equivalence-netlist:
	$(run_equivalence)
equivalence-difference:
	$(run_equivalence_difference)

# Draw the macros, cell density and pins of a placed stage
# The final layout is drawn at 3 um a pixel, which keeps the picture small.
picture: $(FLOW_DIR)/12_finish.png
$(FLOW_DIR)/12_finish.png: PICTURE_RESOLUTION = 3
PICTURE_RESOLUTION ?= 1.5
PICTURE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/$(GRADE_MACRO).lef
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.py
	@$(KLAYOUT_PYTHON) flow/picture.py --def $(FLOW_DIR)/$*.def --lef $(PICTURE_LEFS) \
	  --resolution $(PICTURE_RESOLUTION) --out $@ > $(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	@grep "^picture:" $(FLOW_DIR)/picture.log

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# Reduce the final picture for the README
# The PNG date chunks are left out, so the same layout always gives the same file.
CONVERT ?= convert
doc/layout.png: $(FLOW_DIR)/12_finish.png
	$(CONVERT) $< -resize 600x -colors 64 -define png:exclude-chunks=date,time $@

# The same of the compact derivative, at the same scale of 3 um a pixel
doc/layout_compact.png: FORCE
	@$(MAKE) --no-print-directory GRADE=compact picture
	$(CONVERT) build/compact/flow/12_finish.png -resize 540x -colors 64 -define png:exclude-chunks=date,time $@

# The same of the low-power revision, at the same scale
doc/layout_lowpower.png: FORCE
	@$(MAKE) --no-print-directory GRADE=lowpower picture
	$(CONVERT) build/lowpower/flow/12_finish.png -resize 540x -colors 64 -define png:exclude-chunks=date,time $@

# The same of the SECDED derivative, at the same scale
doc/layout_ecc.png: FORCE
	@$(MAKE) --no-print-directory GRADE=ecc picture
	$(CONVERT) build/ecc/flow/12_finish.png -resize 666x -colors 64 -define png:exclude-chunks=date,time $@

# The compact derivative's density map of each metal layer, from its fill stage
doc/density_compact.png: FORCE
	@$(MAKE) --no-print-directory GRADE=compact fill
	$(CONVERT) build/compact/flow/11_fill_density.png -resize 900x -colors 64 -define png:exclude-chunks=date,time $@

# Metal-only ECOs on the base layout
include eco.mk

# A trial patch on a gated spare flop of the compact derivative, not released
include trial.mk

# Verification, sign-off and the project's own checks
include verify.mk

# The SECDED derivative's code model, cases and own testbench
include ecc.mk
-include checks.mk
include views.mk
