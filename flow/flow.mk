# Synthesis and layout through global placement, and the CI run of the flow

# The including Makefile keeps its own default goal.
FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)

FLOW_DIR = build/flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs
ORFS_RESULTS = $(FLOW_DIR)/orfs/results/ihp-sg13g2/bowline_wgc/base
ORFS_REPORTS = $(FLOW_DIR)/orfs/reports/ihp-sg13g2/bowline_wgc/base
OPENROAD = openroad -exit -no_init -threads 4
SIGNOFF_CONFIG ?= signoff/bowline_wgc.toml

# Settings that the stages read from the environment, as ORFS resolves them from flow/config.mk
STAGE_VARIABLES = SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS PLATFORM_DIR REMOVE_ABC_BUFFERS \
                  FREE_AREA_UTILIZATION MACRO_PLACE_HALO MACRO_CHANNEL PLACE_DENSITY MIN_ROUTING_LAYER \
                  MAX_ROUTING_LAYER SCAN_CHAINS
STAGE_SETTINGS = eval "$$($(ORFS) -s DESIGN_FILES=none $(addprefix print-,$(STAGE_VARIABLES)) \
                 | sed -E "s/^([A-Z_]+): (.*)/export \1='\2'/")"

# Stage runs
# A stage reruns when the hash of its inputs changes, whatever the dates of files under build/.
# Each hash takes in the previous stage's, so a change anywhere upstream reaches every later stage.
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS = design.json $(RTL_FILES) flow/config.mk
FLOORPLAN_INPUTS = $(FLOW_DIR)/synth.hash flow/floorplan.tcl flow/corners.tcl flow/config.mk \
                   constraints/flow.sdc constraints/func_ports.sdc constraints/common.sdc
SCAN_INPUTS = $(FLOW_DIR)/floorplan.hash flow/scan.tcl flow/corners.tcl
PDN_INPUTS = $(FLOW_DIR)/scan.hash flow/pdn.tcl
PLACE_INPUTS = $(FLOW_DIR)/pdn.hash flow/place.tcl flow/stitch.tcl flow/corners.tcl constraints/flow.sdc \
               constraints/func_ports.sdc constraints/common.sdc

define stage_hash
	@mkdir -p $(FLOW_DIR)/logs
	@cat $(1) | sha256sum | cut -c1-16 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@echo "Stage $(1)"
	@set -o pipefail; $(STAGE_SETTINGS); /usr/bin/time -f "Stage $(1): %e s" -o $(FLOW_DIR)/logs/$(1).time \
	  $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log > /dev/null || \
	  { tail -n 30 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@! grep -E 'WARNING STA-[0-9]+\] .* not found' $(FLOW_DIR)/logs/$(1).log
	@grep -E '^(Standard cells|Free area|Core|Die|Pixel|Defect|Other|Scan|Supply|Tap|Placed|Worst|Total|Utilisation|Picture)' \
	  $(FLOW_DIR)/logs/$(1).log || true
	@cat $(FLOW_DIR)/logs/$(1).time
endef

.PHONY: FORCE
FORCE:

$(FLOW_DIR)/synth.hash: FORCE
	$(call stage_hash,$(SYNTH_INPUTS))
$(FLOW_DIR)/floorplan.hash: $(FLOW_DIR)/synth.hash FORCE
	$(call stage_hash,$(FLOORPLAN_INPUTS))
$(FLOW_DIR)/scan.hash: $(FLOW_DIR)/floorplan.hash FORCE
	$(call stage_hash,$(SCAN_INPUTS))
$(FLOW_DIR)/pdn.hash: $(FLOW_DIR)/scan.hash FORCE
	$(call stage_hash,$(PDN_INPUTS))
$(FLOW_DIR)/place.hash: $(FLOW_DIR)/pdn.hash FORCE
	$(call stage_hash,$(PLACE_INPUTS))

# Synthesis by ORFS
$(FLOW_DIR)/synth.odb: $(FLOW_DIR)/synth.hash
	@echo "Stage synth"
	@mkdir -p $(FLOW_DIR)/logs
	@$(ORFS) clean_synth > /dev/null
	@set -o pipefail; /usr/bin/time -f "Stage synth: %e s" -o $(FLOW_DIR)/logs/synth.time \
	  $(ORFS) synth 2>&1 | tee $(FLOW_DIR)/logs/synth.log > /dev/null || { tail -n 30 $(FLOW_DIR)/logs/synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	@grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$|Chip area' $(ORFS_REPORTS)/synth_stat.txt
	@cat $(FLOW_DIR)/logs/synth.time

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.hash | $(FLOW_DIR)/synth.odb
	$(call run_stage,floorplan)
$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.hash | $(FLOW_DIR)/floorplan.odb
	$(call run_stage,scan)
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.hash | $(FLOW_DIR)/scan.odb
	$(call run_stage,pdn)
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.hash | $(FLOW_DIR)/pdn.odb
	$(call run_stage,place)

.PHONY: synth floorplan scan pdn place check-floorplan signoff-early ci-flow
synth: $(FLOW_DIR)/synth.odb
floorplan: $(FLOW_DIR)/floorplan.odb
scan: $(FLOW_DIR)/scan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/place.odb
	@$(STAGE_SETTINGS); $(OPENROAD) -db $(FLOW_DIR)/place.odb scripts/check_floorplan.tcl

signoff-early: $(FLOW_DIR)/place.odb
	signoff run -j 4 $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.odb

ci-flow:
	signoff run -j 4 $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci
	signoff run -j 8 $(SIGNOFF_CONFIG) --only mutants --out build/signoff/ci_mutants
	python3 -m pytest -q model
	$(MAKE) place
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
	$(MAKE) reset-xcheck

# Clock tree and global route
CTS_INPUTS = $(FLOW_DIR)/place.hash flow/cts.tcl flow/corners.tcl constraints/flow.sdc \
             constraints/func_ports.sdc constraints/common.sdc
GRT_INPUTS = $(FLOW_DIR)/cts.hash flow/grt.tcl flow/corners.tcl constraints/flow.sdc \
             constraints/func_ports.sdc constraints/common.sdc

$(FLOW_DIR)/cts.hash: $(FLOW_DIR)/place.hash FORCE
	$(call stage_hash,$(CTS_INPUTS))
$(FLOW_DIR)/grt.hash: $(FLOW_DIR)/cts.hash FORCE
	$(call stage_hash,$(GRT_INPUTS))

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.hash | $(FLOW_DIR)/place.odb
	$(call run_stage,cts)
	@grep -E '^(SRAM clock buffers|AXI clock|Register clock|Cells)' $(FLOW_DIR)/logs/cts.log
$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.hash | $(FLOW_DIR)/cts.odb
	$(call run_stage,grt)
	@grep -E '^(Overflow|Congestion map)|ANT-000[12]' $(FLOW_DIR)/logs/grt.log

.PHONY: cts grt
cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grt.odb

# Four-state reset simulation of the RTL, and scan shift through every chain of the placed design
.PHONY: reset-xcheck scan-shift
reset-xcheck:
	scripts/reset_xcheck.sh

scan-shift: $(FLOW_DIR)/place.odb
	scripts/scan_shift.sh $(FLOW_DIR)/place.odb $(FLOW_DIR)/logs/place.log

.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
