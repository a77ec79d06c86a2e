FLOW_BUILD ?= build/flow
TECH_BUILD ?= build/tech
NUM_CORES := 8
# Global route and every stage after it run on more threads. On eight, release 1.1's chain took 25,380 s from global
# route to the final stage (runs/run9.rst, Sign-off from a clean checkout), and the sign-off command took 9,978 s more.
# Each count is fixed, so that a run repeats.
NUM_CORES_ROUTE := 14
FLOW_TIMING_DRIVEN ?= 1
export FLOW_TIMING_DRIVEN
OPENROAD ?= openroad
SIGNOFF ?= signoff
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLOW_RTL := $(sort $(wildcard rtl/*.sv))
FLOW_CONSTRAINTS := $(filter-out constraints/func.sdc constraints/shift.sdc constraints/ports_shift.sdc,$(sort $(wildcard constraints/*.sdc)))
FLOW_COMMON := flow/load.tcl flow/checks.tcl $(TECH_BUILD)/memories.tcl $(FLOW_CONSTRAINTS)
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# a stage reruns only when the content of one of its inputs changes: each input has a stamp whose
# date moves only when the file's hash does
FLOW_HASH := $(FLOW_BUILD)/hash
flow_inputs = $(patsubst %,$(FLOW_HASH)/%.sha256,$(1)) $(FLOW_BUILD)/settings.txt
flow_inputs_route = $(call flow_inputs,$(1)) $(FLOW_BUILD)/settings_route.txt

$(FLOW_HASH)/%.sha256: % flow-force
	@mkdir -p $(@D)
	@sha256sum $* | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/settings.txt: flow-force
	@mkdir -p $(@D)
	@printf '%s\n' "NUM_CORES=$(NUM_CORES)" "DONT_USE=$(FLOW_DONT_USE)" "FLOW_HOME=$(FLOW_HOME)" \
	  "openroad $$($(OPENROAD) -version 2>/dev/null | head -1)" "$$(yosys -V)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/settings_route.txt: flow-force
	@mkdir -p $(@D)
	@echo "NUM_CORES_ROUTE=$(NUM_CORES_ROUTE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: flow-force
flow-force:

flow_openroad = FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES)
flow_openroad_route = FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES_ROUTE)
# flow_run: script, stage, and 'route' for the thread count of global route and after
flow_run = mkdir -p $(FLOW_BUILD)/logs; rm -f $@; \
  start=$$(date +%s); \
  $(if $(3),$(flow_openroad_route),$(flow_openroad)) flow/$(1).tcl > $(FLOW_BUILD)/logs/$(2).log 2>&1 || \
    { rm -f $@; grep -E 'ERROR|Error' $(FLOW_BUILD)/logs/$(2).log | tail -20; echo "$(2) failed, see $(FLOW_BUILD)/logs/$(2).log"; exit 1; }; \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/logs/times.txt

# memories from the installed kit
$(TECH_BUILD)/memories.mk $(TECH_BUILD)/memories.tcl $(TECH_BUILD)/memories.txt &: $(call flow_inputs,flow/setup_tech.tcl)
	tclsh flow/setup_tech.tcl $(TECH_BUILD)

# synthesis by ORFS, then the memory check on its netlist
FLOW_ORFS := $(FLOW_BUILD)/orfs
FLOW_ORFS_RESULTS := $(FLOW_ORFS)/results/asap7/pokhara_tlb/base
$(FLOW_BUILD)/1_synth.v: $(call flow_inputs,$(FLOW_RTL) flow/config.mk $(TECH_BUILD)/memories.mk)
	rm -rf $(FLOW_ORFS)
	mkdir -p $(FLOW_BUILD)/logs
	start=$$(date +%s); \
	TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_ORFS)) \
	  TECH_DIR=$(abspath $(TECH_BUILD)) NUM_CORES=$(NUM_CORES) "DONT_USE_CELLS=$(FLOW_DONT_USE)" \
	  do-yosys-canonicalize do-yosys > $(FLOW_BUILD)/logs/1_synth.log 2>&1 || \
	  { tail -30 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/logs/times.txt
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@.new
	tclsh flow/check_memories.tcl $@.new $(TECH_BUILD)
	mv $@.new $@

# the stages, each from the database of the one before
$(FLOW_BUILD)/2_floorplan.odb: $(call flow_inputs,$(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON))
	@$(call flow_run,floorplan,2_floorplan)

$(FLOW_BUILD)/3_pdn.odb: $(call flow_inputs,$(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON))
	@$(call flow_run,pdn,3_pdn)

$(FLOW_BUILD)/4_scan.odb: $(call flow_inputs,$(FLOW_BUILD)/3_pdn.odb flow/scan.tcl $(FLOW_COMMON))
	@$(call flow_run,scan,4_scan)

$(FLOW_BUILD)/placement.txt: flow-force
	@mkdir -p $(@D)
	@echo "FLOW_TIMING_DRIVEN=$(FLOW_TIMING_DRIVEN)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/5_1_global_place.odb: $(call flow_inputs,$(FLOW_BUILD)/4_scan.odb flow/global_place.tcl $(FLOW_COMMON)) \
  $(FLOW_BUILD)/placement.txt
	@$(call flow_run,global_place,5_1_global_place)

$(FLOW_BUILD)/5_place.odb: $(call flow_inputs,$(FLOW_BUILD)/5_1_global_place.odb flow/place.tcl $(FLOW_COMMON))
	@$(call flow_run,place,5_place)

.PHONY: synth floorplan pdn scan global-place place
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
scan: $(FLOW_BUILD)/4_scan.odb
global-place: $(FLOW_BUILD)/5_1_global_place.odb
place: $(FLOW_BUILD)/5_place.odb

# the netlist holds no withdrawn macro; the second target shows the check failing on one that does
.PHONY: check-memories check-memories-fails
check-memories: $(FLOW_BUILD)/1_synth.v
	tclsh flow/check_memories.tcl $< $(TECH_BUILD)

# the same check on the routed netlist that the final stage writes
.PHONY: check-final-memories
check-final-memories: $(FLOW_BUILD)/final.odb
	tclsh flow/check_memories.tcl $(FLOW_BUILD)/final.v $(TECH_BUILD)

check-memories-fails: $(FLOW_BUILD)/1_synth.v
	mkdir -p $(FLOW_BUILD)/bad
	sed '0,/^\( *\)fakeram_256x128 /s//\1fakeram7_256x256 /' $< > $(FLOW_BUILD)/bad/withdrawn_macro.v
	if tclsh flow/check_memories.tcl $(FLOW_BUILD)/bad/withdrawn_macro.v $(TECH_BUILD); then \
	  echo "check-memories-fails: the check passed a netlist with a withdrawn macro"; exit 1; \
	else echo "check-memories-fails: the check failed as it should"; fi

# floorplan and scan targets on a placed database (CI: FLOW_CHECK_DB=build/flow/5_1_global_place.odb);
# the second target turns a macro and expects a failure
FLOW_CHECK_DB ?= $(FLOW_BUILD)/5_place.odb
.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(FLOW_CHECK_DB)
	FLOW_CHECK_DB=$< FLOW_START_DB=$(FLOW_BUILD)/5_1_global_place.odb $(flow_openroad) flow/check_floorplan.tcl

check-floorplan-fails: $(FLOW_CHECK_DB)
	mkdir -p $(FLOW_BUILD)/bad
	FLOW_CHECK_SOURCE=$< FLOW_BAD_DB=$(FLOW_BUILD)/bad/turned_macro.odb $(flow_openroad) flow/turn_macro.tcl
	if FLOW_CHECK_DB=$(FLOW_BUILD)/bad/turned_macro.odb FLOW_START_DB=$(FLOW_BUILD)/5_1_global_place.odb \
	  $(flow_openroad) flow/check_floorplan.tcl; then \
	  echo "check-floorplan-fails: the check passed a turned macro"; exit 1; \
	else echo "check-floorplan-fails: the check failed as it should"; fi

# sign-off's early checks on the placed database, with the command's own number of jobs unless SIGNOFF_EARLY_JOBS is set
SIGNOFF_EARLY_JOBS ?=
.PHONY: signoff-early
signoff-early: $(FLOW_CHECK_DB)
	$(SIGNOFF) run signoff/pokhara_tlb.toml --early $< $(if $(SIGNOFF_EARLY_JOBS),-j $(SIGNOFF_EARLY_JOBS))

# congestion and the layout picture of the placed design
.PHONY: place-report
place-report: $(FLOW_BUILD)/5_place.odb
	FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit \
	  -threads $(NUM_CORES) flow/place_report.tcl > $(FLOW_BUILD)/logs/5_place_report.log 2>&1
