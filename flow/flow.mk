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
                  DIE_SIZE MACRO_PLACE_HALO MACRO_CHANNEL PLACE_DENSITY MIN_ROUTING_LAYER \
                  MAX_ROUTING_LAYER MAX_CLOCK_ROUTING_LAYER SCAN_CHAINS TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES TYP_LIB_FILES GDS_ALLOW_EMPTY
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
PDN_INPUTS = $(FLOW_DIR)/scan.hash flow/pdn.tcl flow/channel_mouths.tcl flow/topmetal2_keepout.tcl
PLACE_INPUTS = $(FLOW_DIR)/pdn.hash flow/place.tcl flow/wire_rc.tcl flow/shared_nets.tcl flow/stitch.tcl flow/corners.tcl constraints/flow.sdc \
               constraints/func_ports.sdc constraints/common.sdc

define stage_hash
	@mkdir -p $(FLOW_DIR)/logs
	@cat $(1) | sha256sum | cut -c1-16 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@echo "Stage $(1)"
	@set -o pipefail; $(STAGE_SETTINGS); /usr/bin/time -f "Stage $(1): %e s" -o $(FLOW_DIR)/logs/$(1).time \
	  openroad -exit -no_init -threads $(or $(2),4) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log > /dev/null || \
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
	signoff run -j 4 $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/ci
	signoff run -j 8 $(SIGNOFF_CONFIG) --only mutants --out build/signoff/ci_mutants
	python3 -m pytest -q model
	$(MAKE) counter-equiv
	$(MAKE) place
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
	$(MAKE) reset-xcheck

# Clock tree and global route
CTS_INPUTS = $(FLOW_DIR)/place.hash flow/cts.tcl flow/wire_rc.tcl flow/buffer_chains.tcl flow/corners.tcl constraints/flow.sdc \
             constraints/func_ports.sdc constraints/common.sdc
GRT_INPUTS = $(FLOW_DIR)/cts.hash flow/grt.tcl flow/wire_rc.tcl flow/legalize.tcl flow/legalize_run.tcl flow/corners.tcl constraints/flow.sdc \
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

# Detailed route, final database and GDS
ROUTE_INPUTS = $(FLOW_DIR)/grt.hash flow/route.tcl flow/wire_rc.tcl flow/corners.tcl
ECO_INPUTS = $(FLOW_DIR)/route.hash flow/eco.tcl flow/wire_rc.tcl flow/legalize.tcl flow/legalize_run.tcl flow/buffer_chains.tcl flow/extract.tcl flow/corners.tcl constraints/flow.sdc
# The finish stage takes the ECO stage's database. FINISH_FROM=route finishes the route stage's database as it is,
# for a first look at a routed design while the ECO stage has not run.
FINISH_FROM ?= eco
export FINISH_FROM
FINISH_INPUTS = $(FLOW_DIR)/$(FINISH_FROM).hash flow/finish.tcl flow/wire_rc.tcl flow/port_nets.tcl flow/corners.tcl
ROUTE_THREADS ?= 12

$(FLOW_DIR)/route.hash: $(FLOW_DIR)/grt.hash FORCE
	$(call stage_hash,$(ROUTE_INPUTS))
$(FLOW_DIR)/eco.hash: $(FLOW_DIR)/route.hash FORCE
	$(call stage_hash,$(ECO_INPUTS))
$(FLOW_DIR)/finish.hash: $(FLOW_DIR)/$(FINISH_FROM).hash FORCE
	$(call stage_hash,$(FINISH_INPUTS))

# Every stage's thread count is pinned, so that a rerun repeats exactly. The router gets more threads.
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.hash | $(FLOW_DIR)/grt.odb
	$(call run_stage,route,$(ROUTE_THREADS))
	@grep -E '^(Detailed route markers|Signal nets without)' $(FLOW_DIR)/logs/route.log
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.hash | $(FLOW_DIR)/route.odb
	@$(STAGE_SETTINGS); EXTRACT_DB=$(FLOW_DIR)/route.odb EXTRACT_SPEF=$(FLOW_DIR)/route.spef \
	  $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/logs/route_extract.log 2>&1 || \
	  { tail -n 30 $(FLOW_DIR)/logs/route_extract.log; exit 1; }
	$(call run_stage,eco,$(ROUTE_THREADS))
	@grep -E '^(Routed:|Router markers|Nets routed again|Signal nets without|Antenna repair|Loaded nets|Reconnect)' \
	  $(FLOW_DIR)/logs/eco.log
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/finish.hash | $(FLOW_DIR)/$(FINISH_FROM).odb
	$(call run_stage,finish)

# GDS from the final DEF, with the kit's cell and SRAM layouts merged in. KLayout finds the LEFs of its
# technology file relative to the DEF's folder, so the technology file is generated for that folder. The SRAM
# LEFs name bit-cell views that have no layout of their own, which the platform lists as allowed to be empty.
KLAYOUT_TECH = $(FLOW_DIR)/klayout.lyt
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	@$(STAGE_SETTINGS); $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $$PLATFORM_DIR/sg13g2.lyt --output $(KLAYOUT_TECH) \
	  --lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS --reference-dir $(FLOW_DIR) \
	  --map-files $$PLATFORM_DIR/sg13g2.map > $(FLOW_DIR)/logs/gds.log
	@set -o pipefail; $(STAGE_SETTINGS); klayout -zz -rd design_name=bowline_wgc -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$$GDS_FILES" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee -a $(FLOW_DIR)/logs/gds.log > /dev/null
	@$(STAGE_SETTINGS); ! grep -E '^\[(ERROR|WARNING)\]' $(FLOW_DIR)/logs/gds.log | grep -v -P "LEF Cell '($$GDS_ALLOW_EMPTY)' (has no matching|ignored\. Matches GDS_ALLOW_EMPTY)"

.PHONY: route eco finish gds
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
finish: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# Hand-off views: GDS, netlists, LEF, Liberty and SPEF of each corner, SDC of each mode, and the IR-drop and
# current-density reports at 1.25 times peak load. Each view is checked where it is written, and the logs of every
# step are in build/handoff_check.
HANDOFF = build/handoff
HANDOFF_CHECK = build/handoff_check
HANDOFF_CORNERS = slow typical fast
HANDOFF_COMPARE_CORNER = slow
# The sign-off extracts with nominal rules and times the slow and fast corners at 1.12 and 0.88 times the
# capacitance. The hand-off SPEF of each corner is scaled the same way.
HANDOFF_CAPACITANCE = slow:1.12 typical:1 fast:0.88
# The current and voltage files come from the sign-off command's ir check on the final database, run into a
# folder of its own, because the whole sign-off run that follows empties build/signoff/bowline_wgc.
HANDOFF_SIGNOFF = build/signoff/handoff
HANDOFF_SIGNOFF_JOBS ?= 3
TECH_LEF_FILE = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

define handoff_step
	@set -o pipefail; $(STAGE_SETTINGS); $(2) > $(HANDOFF_CHECK)/$(1).log 2>&1 || \
	  { tail -n 30 $(HANDOFF_CHECK)/$(1).log; exit 1; }
	@! grep -E 'WARNING STA-[0-9]+\] .* not found|^(Error|Warning):' $(HANDOFF_CHECK)/$(1).log
endef

$(HANDOFF_SIGNOFF)/ir/VDD.current.csv: $(FLOW_DIR)/final.odb
	-signoff run -j $(HANDOFF_SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --only ir --out $(HANDOFF_SIGNOFF)
	@test -f $@ -a -f $(@D)/VSS.current.csv || { echo "The sign-off's ir check wrote no current files"; exit 1; }

.PHONY: handoff
handoff: $(FLOW_DIR)/final.gds $(HANDOFF_SIGNOFF)/ir/VDD.current.csv
	@rm -rf $(HANDOFF) $(HANDOFF_CHECK)
	@mkdir -p $(HANDOFF) $(HANDOFF_CHECK)
	cp $(FLOW_DIR)/final.gds $(HANDOFF)/bowline_wgc.gds
	@grep -q '^\*C_UNIT 1 PF$$' $(FLOW_DIR)/final.spef || { echo "$(FLOW_DIR)/final.spef has no *C_UNIT 1 PF"; exit 1; }
	@for entry in $(HANDOFF_CAPACITANCE); do \
	  sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT '$${entry#*:}' PF/' $(FLOW_DIR)/final.spef > $(HANDOFF)/bowline_wgc_$${entry%:*}.spef; \
	done

# Liberty of each corner, SDC of each mode, netlists and LEF
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "Hand-off views at the $$corner corner"; \
	  $(MAKE) --no-print-directory handoff-session HANDOFF_CORNER=$$corner HANDOFF_MODE=func HANDOFF_VIEW=constraints && \
	  $(MAKE) --no-print-directory handoff-session HANDOFF_CORNER=$$corner HANDOFF_MODE=func HANDOFF_VIEW=model || exit 1; \
	done
	@echo "Hand-off SDC of the shift mode"
	@$(MAKE) --no-print-directory handoff-session HANDOFF_CORNER=typical HANDOFF_MODE=shift HANDOFF_VIEW=constraints
	@grep -h -E '^(Netlist|LEF):' $(HANDOFF_CHECK)/constraints_typical_func.log

# Checks of the views
	$(call handoff_step,lef,python3 scripts/handoff_lef.py $(HANDOFF)/bowline_wgc.lef $(HANDOFF)/bowline_wgc.gds $$PLATFORM_DIR/sg13g2.map)
	@cat $(HANDOFF_CHECK)/lef.log
	$(call handoff_step,netlist,HANDOFF_NETLIST=$(HANDOFF)/bowline_wgc.v HANDOFF_PG_NETLIST=$(HANDOFF)/bowline_wgc_pg.v $(OPENROAD) -db $(FLOW_DIR)/final.odb scripts/handoff_netlist.tcl)
	@grep -E '^(Netlist |NETLIST)' $(HANDOFF_CHECK)/netlist.log
	@echo "Memory BIST on the hand-off netlist"
	@$(MAKE) --no-print-directory bist-netlist BIST_NETLIST=$(HANDOFF)/bowline_wgc.v BIST_NETLIST_DIR=$(HANDOFF_CHECK)/bist \
	  BIST_NETLIST_LOG=$(HANDOFF)/bowline_wgc_bist.log
	$(call handoff_step,sdc_func,HANDOFF_MODE=func sta -no_init -exit scripts/handoff_sdc.tcl)
	$(call handoff_step,sdc_shift,HANDOFF_MODE=shift sta -no_init -exit scripts/handoff_sdc.tcl)
	@grep -h -E '^(SDC )' $(HANDOFF_CHECK)/sdc_func.log $(HANDOFF_CHECK)/sdc_shift.log
	$(call handoff_step,block_ports,HANDOFF_SIDE=block HANDOFF_CORNER=$(HANDOFF_COMPARE_CORNER) $(OPENROAD) scripts/handoff_liberty.tcl)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(MAKE) --no-print-directory handoff-liberty HANDOFF_CORNER=$$corner || exit 1; \
	done

# IR drop and current density at 1.25 times peak load
	@EM_SHAPES=$(HANDOFF_CHECK)/em_shapes.txt $(OPENROAD) -db $(FLOW_DIR)/final.odb scripts/em_shapes.tcl \
	  > $(HANDOFF_CHECK)/em_shapes.log 2>&1 || { tail -n 20 $(HANDOFF_CHECK)/em_shapes.log; exit 1; }
	@status=0; \
	python3 scripts/handoff_ir.py $(HANDOFF_SIGNOFF)/ir > $(HANDOFF)/bowline_wgc_ir.rpt || status=1; \
	python3 scripts/em_check.py $(HANDOFF_SIGNOFF)/ir $(HANDOFF_CHECK)/em_shapes.txt $(TECH_LEF_FILE) \
	  > $(HANDOFF)/bowline_wgc_em.rpt || status=1; \
	cat $(HANDOFF)/bowline_wgc_ir.rpt $(HANDOFF)/bowline_wgc_em.rpt; \
	ls $(HANDOFF); exit $$status

# Memory BIST on a gate netlist with the kit's cell and SRAM models, started by register and by pin, with good
# memories and with a stuck cell. make handoff runs it on its own netlist and keeps the log with the views.
BIST_NETLIST ?= $(HANDOFF)/bowline_wgc.v
BIST_NETLIST_DIR ?= build/owncheck/bist_netlist
BIST_NETLIST_LOG ?= $(BIST_NETLIST_DIR)/bist.log

.PHONY: bist-netlist
bist-netlist:
	@mkdir -p $(BIST_NETLIST_DIR) $(dir $(BIST_NETLIST_LOG))
	@set -o pipefail; BIST_FAULT_DIR=$(BIST_NETLIST_DIR) scripts/bist_fault.sh $(BIST_NETLIST) 2>&1 | tee $(BIST_NETLIST_LOG)

.PHONY: handoff-session handoff-liberty
handoff-session:
	$(call handoff_step,$(HANDOFF_VIEW)_$(HANDOFF_CORNER)_$(HANDOFF_MODE),HANDOFF_CORNER=$(HANDOFF_CORNER) HANDOFF_MODE=$(HANDOFF_MODE) HANDOFF_VIEW=$(HANDOFF_VIEW) $(OPENROAD) flow/handoff.tcl)

handoff-liberty:
	$(call handoff_step,liberty_$(HANDOFF_CORNER),HANDOFF_SIDE=model HANDOFF_CORNER=$(HANDOFF_CORNER) sta -no_init -exit scripts/handoff_liberty.tcl)
	@grep -E '^(Liberty|  |LIBERTY)' $(HANDOFF_CHECK)/liberty_$(HANDOFF_CORNER).log

# Whole sign-off: every stage from a clean checkout to GDS and the hand-off views, the sign-off command, and the
# project's own checks on the final database. Each step runs even when an earlier check fails, and the target
# fails if any did. The sign-off command writes its figures to runs/signoff.csv (--record).
.PHONY: signoff scan-shift-final check-floorplan-final em-check
scan-shift-final: $(FLOW_DIR)/final.odb
	SCAN_SHIFT_DIR=build/owncheck/scan_shift_final scripts/scan_shift.sh $(FLOW_DIR)/final.odb $(FLOW_DIR)/logs/place.log

check-floorplan-final: $(FLOW_DIR)/final.odb
	@$(STAGE_SETTINGS); $(OPENROAD) -db $(FLOW_DIR)/final.odb scripts/check_floorplan.tcl

# The nets that the ECO left with no or partial parasitics, joined to their drivers by their routed shapes
# (scripts/net_shapes.tcl). The ECO writes the list; a missing list stops the target.
.PHONY: net-shapes-final
net-shapes-final: $(FLOW_DIR)/final.odb
	@test -f $(FLOW_DIR)/eco_open.nets || { echo "$(FLOW_DIR)/eco_open.nets is missing"; exit 1; }
	DB=$(FLOW_DIR)/final.odb NETS="$$(cut -d' ' -f1 $(FLOW_DIR)/eco_open.nets)" $(OPENROAD) scripts/net_shapes.tcl

# Current density from the sign-off run's current files, with the supply shapes of the same database
em-check: $(FLOW_DIR)/final.odb
	@mkdir -p build/owncheck/em
	EM_SHAPES=build/owncheck/em/shapes.txt $(OPENROAD) -db $(FLOW_DIR)/final.odb scripts/em_shapes.tcl \
	  > build/owncheck/em/shapes.log 2>&1 || { tail -n 20 build/owncheck/em/shapes.log; exit 1; }
	python3 scripts/em_check.py build/signoff/bowline_wgc/ir build/owncheck/em/shapes.txt \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef > build/owncheck/em/em.log; \
	  status=$$?; cat build/owncheck/em/em.log; exit $$status

signoff: handoff
	@failed=""; \
	signoff run -j 8 --record $(SIGNOFF_CONFIG) || failed="$$failed signoff"; \
	$(MAKE) em-check || failed="$$failed em-check"; \
	$(MAKE) scan-shift-final || failed="$$failed scan-shift-final"; \
	$(MAKE) check-floorplan-final || failed="$$failed check-floorplan-final"; \
	$(MAKE) net-shapes-final || failed="$$failed net-shapes-final"; \
	$(MAKE) reset-xcheck || failed="$$failed reset-xcheck"; \
	$(MAKE) counter-equiv || failed="$$failed counter-equiv"; \
	if [ -n "$$failed" ]; then echo "Failed:$$failed"; exit 1; fi
