# Metal-only ECO on the base layout of the 133 MHz grade
# The base of release 1.3 carries the function of release 1.2. Its sources are
# a copy of rtl/, tb/ and model/ with the ECO's source patch reversed: the
# patch was made as the difference from the release 1.2 sources to the
# mainline's, and the mainline has carried its function since. The ECO's
# function is the mainline's, and a gate patch in eco/ maps it onto the
# base's spare cells by the stage flow/metal_eco.tcl.

ECO_NAME ?= error_count
ECO_DIR := build/eco
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_SOURCE_PATCH := eco/$(ECO_NAME).patch
ECO_GATE_PATCH := eco/$(ECO_NAME).tcl
ECO_RTL_FILES := $(MAINLINE_RTL_FILES)
ECO_SDC_FILES := func flow/constraints/func.sdc shift flow/constraints/shift.sdc
BASE_SRC := build/base/src
BASE_DESIGN := build/base/design.json
BASE_FLOW_DIR := build/flow
BASE_FINAL_DEF := $(BASE_FLOW_DIR)/final/$(DESIGN).def
# Checksum of the base's final DEF, which a scratch trial on another base leaves empty
ECO_BASE_SUM := eco/base_layout.sha256
# Checksums of the base's RTL, bench and model, those of release 1.2 (commit
# 5f96c1d), written by make base-sources-sum from a copy of that commit
BASE_SOURCES_SUM := eco/base_sources.sha256

.PHONY: eco base-sources eco-synth eco-layout eco-cone eco-equivalence eco-masks eco-spares

# The base's sources: the mainline with the ECO's source patch reversed
base-sources: $(BASE_DESIGN)
build/base/sources.inputs: $(ECO_SOURCE_PATCH) $(BASE_SOURCES_SUM) $(MAINLINE_RTL_FILES) $(wildcard tb/*.sv model/*.py) design.json scripts/eco_design.py FORCE
	$(call stamp)
$(BASE_DESIGN): build/base/sources.inputs
	@rm -rf $(BASE_SRC)
	@mkdir -p $(BASE_SRC)
	@cp -r rtl tb model $(BASE_SRC)/
	@patch -R -p1 -s --no-backup-if-mismatch -d $(BASE_SRC) < $(ECO_SOURCE_PATCH) \
	  || { echo "eco: $(ECO_SOURCE_PATCH) does not reverse on the mainline"; exit 1; }
	@cd $(BASE_SRC) && sha256sum --quiet -c $(CURDIR)/$(BASE_SOURCES_SUM) \
	  || { echo "eco: the reversed sources are not those of the base (release 1.2), see $(BASE_SOURCES_SUM)"; exit 1; }
	@$(PYTHON) scripts/eco_design.py --design design.json --sources $(BASE_SRC) --out $@
	@echo "eco: base sources of release 1.3 (function of release 1.2) in $(BASE_SRC)"
$(addprefix $(BASE_SRC)/,$(MAINLINE_RTL_FILES)): $(BASE_DESIGN) ;

# Write the checksums of the base's sources from the commit of release 1.2
# The base's design description names them: the RTL, the bench and the model.
BASE_SOURCES_COMMIT := 5f96c1d
.PHONY: base-sources-sum
base-sources-sum:
	@rm -rf build/base/release
	@mkdir -p build/base/release
	@git archive $(BASE_SOURCES_COMMIT) $(MAINLINE_RTL_FILES) tb/sterna_csc_tb.sv model/csc_model.py | tar -x -C build/base/release
	@cd build/base/release && sha256sum $(MAINLINE_RTL_FILES) tb/sterna_csc_tb.sv model/csc_model.py > $(CURDIR)/$(BASE_SOURCES_SUM)
	@echo "eco: $(BASE_SOURCES_SUM) written from commit $(BASE_SOURCES_COMMIT)"

# Write the bench's part of the ECO's source patch again after a change of the bench
# The base keeps the bench of release 1.2, so the patch must reverse the
# mainline's bench onto it exactly, whatever was added to the bench since.
.PHONY: base-bench-patch
base-bench-patch:
	@sed -n '1,/^diff --git a\/tb\/sterna_csc_tb.sv/p' $(ECO_SOURCE_PATCH) | sed '$$d' > $(ECO_SOURCE_PATCH).new
	@git diff $(BASE_SOURCES_COMMIT) -- tb/sterna_csc_tb.sv >> $(ECO_SOURCE_PATCH).new
	@mv $(ECO_SOURCE_PATCH).new $(ECO_SOURCE_PATCH)
	@echo "eco: the bench's part of $(ECO_SOURCE_PATCH) written from commit $(BASE_SOURCES_COMMIT) to the working tree"

# Synthesize the mainline RTL at the 133 MHz grade's constraints
eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN).v
$(ECO_SYNTH_DIR)/synth.inputs: $(ECO_RTL_FILES) tools/synth.tcl flow/config.tcl $(wildcard flow/constraints/*.sdc) FORCE
	$(call stamp,$(ECO_RTL_FILES) $(ECO_SDC_FILES))
$(ECO_SYNTH_DIR)/$(DESIGN).v: $(ECO_SYNTH_DIR)/synth.inputs
	@echo "eco: synthesis of the mainline RTL, log in $(ECO_SYNTH_DIR)/synth.log"
	@rm -rf $(ECO_SYNTH_DIR)/stages
	@SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" FLOW_SDC_FILES="$(ECO_SDC_FILES)" FLOW_GRADE=133 \
	  $(RUN_SYNTH) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

# Build the base, then lay out the ECO on it and write its views
eco: eco-synth
	@$(MAKE) --no-print-directory GRADE=133 gds views
	@$(MAKE) --no-print-directory eco-layout

eco-layout: $(ECO_SYNTH_DIR)/$(DESIGN).v
	@$(MAKE) --no-print-directory GRADE=133 ECO_LAYOUT=1 FLOW_DIR=$(ECO_FLOW_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	  FILL_FEOL=$(BASE_FLOW_DIR)/11_fill_feol.gds gds views

ifdef ECO_LAYOUT
# The final stage of an ECO layout is the metal-only ECO on the base's final DEF
$(FLOW_DIR)/12_finish.inputs: $(BASE_FINAL_DEF) $(ECO_GATE_PATCH) flow/metal_eco.tcl flow/eco_wires.tcl flow/eco_settings.tcl flow/eco_splice.py \
  flow/eco_finish.tcl $(ECO_BASE_SUM) \
  $(FLOW_COMMON) FORCE
	$(call stamp)
$(FLOW_DIR)/12_finish.odb: $(FLOW_DIR)/12_finish.inputs
	@echo "eco: metal-only ECO $(ECO_NAME), logs in $(FLOW_DIR)/11_eco*.log"
	$(if $(ECO_BASE_SUM),@sha256sum --quiet -c $(ECO_BASE_SUM) \
	  || { echo "eco: the rebuilt base is not the layout that the ECO was made on"; exit 1; })
	@mkdir -p $(FLOW_DIR)
	@awk '/^FILLS /{skip = 1} !skip {print} /^END FILLS/{skip = 0}' $(BASE_FINAL_DEF) > $(FLOW_DIR)/11_eco_base.def
	@rm -f $(FLOW_DIR)/11_eco_route.excluded
	@for try in 1 2 3 4 5 6 7 8; do \
	  rm -f $(FLOW_DIR)/11_eco_route.blocked; \
	  if ECO_PATCH=$(ECO_GATE_PATCH) ECO_BASE_DEF=$(FLOW_DIR)/11_eco_base.def ECO_OUT=$(FLOW_DIR)/11_eco_route \
	    ECO_EXCLUDE=$(FLOW_DIR)/11_eco_route.excluded $(RUN_PNR) flow/metal_eco.tcl > $(FLOW_DIR)/11_eco_route.log 2>&1; then \
	    exit 0; fi; \
	  if [ ! -f $(FLOW_DIR)/11_eco_route.blocked ]; then tail -20 $(FLOW_DIR)/11_eco_route.log; exit 1; fi; \
	  cat $(FLOW_DIR)/11_eco_route.blocked >> $(FLOW_DIR)/11_eco_route.excluded; \
	  echo "eco: try $$try found no way into a pin of $$(cat $(FLOW_DIR)/11_eco_route.blocked), which the next try leaves out"; \
	done; echo "eco: no routable choice of spares after 8 tries"; exit 1
	@grep -h "^eco:" $(FLOW_DIR)/11_eco_route.log
	@$(PYTHON) flow/eco_splice.py --base $(BASE_FINAL_DEF) --routed $(FLOW_DIR)/11_eco_route.def \
	  --nets $(FLOW_DIR)/11_eco_route.nets --shapes $(FLOW_DIR)/11_eco_route.shapes --cut $(FLOW_DIR)/11_eco_route.cut \
	  --fill-layers Metal2 Metal3 --keepout 2.0 --out $(FLOW_DIR)/11_eco.def > $(FLOW_DIR)/11_eco_splice.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/11_eco_splice.log; exit 1; }
	@cat $(FLOW_DIR)/11_eco_splice.log
	@$(RUN_PNR) flow/eco_finish.tcl > $(FLOW_DIR)/12_finish.log 2>&1 || { tail -20 $(FLOW_DIR)/12_finish.log; exit 1; }
	@grep -h "^finish:" $(FLOW_DIR)/12_finish.log
endif

# Find the changed cone: the base's routed netlist against the mainline RTL's
# netlist, register by register
# The proof must find a difference, and only at the framing error total.
ECO_CHANGED ?= g_total.{1,3}2.{1,3}.total_q
eco-cone: $(ECO_SYNTH_DIR)/$(DESIGN).v
	@test -f $(BASE_FLOW_DIR)/12_finish.odb || { echo "eco: build the base first"; exit 1; }
	@$(MAKE) --no-print-directory GRADE=133 equivalence-difference RTL_FILES="$(ECO_SYNTH_DIR)/$(DESIGN).v" \
	  EQUIVALENCE_NETLIST=$(BASE_FLOW_DIR)/12_finish.odb EQUIVALENCE_DIR=$(realpath $(ECO_DIR))/cone \
	  EQUIVALENCE_CHANGED='$(ECO_CHANGED)' EQUIVALENCE_DROP='spare_c*_sdfrbp_*'

# Prove the ECO layout's netlist equal to the mainline RTL
eco-equivalence: $(ECO_FLOW_DIR)/12_finish.odb
	@$(MAKE) --no-print-directory GRADE=133 equivalence-netlist RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  EQUIVALENCE_NETLIST=$(ECO_FLOW_DIR)/12_finish.odb EQUIVALENCE_DIR=$(realpath $(ECO_DIR))/equivalence

# Compare the ECO's GDS with the base's, layer by layer, to name the masks it changes
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
eco-masks: $(ECO_FLOW_DIR)/final/$(DESIGN).gds
	@$(KLAYOUT_PYTHON) scripts/gds_layers.py --base $(BASE_FLOW_DIR)/final/$(DESIGN).gds \
	  --changed $(ECO_FLOW_DIR)/final/$(DESIGN).gds --top $(DESIGN) --layers $(KIT_LAYERS)

# Report the spares of the ECO layout, used and free
eco-spares: $(ECO_FLOW_DIR)/final/$(DESIGN).gds
	@$(PYTHON) flow/checks/spare_check.py --settings flow/config.tcl --lef $(CHECK_LEFS) \
	  --def $(ECO_FLOW_DIR)/final/$(DESIGN).def
