# hand-off views of a routed database: abstract, netlist and GDS, and Liberty, SPEF and SDC for each corner
FLOW_BUILD ?= build/flow
VIEWS_DB ?= $(FLOW_BUILD)/final.odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_BUILD ?= build/views
VIEWS_SDC ?= constraints/views.sdc
VIEWS_THREADS ?= 4
VIEWS_PARASITICS ?= extracted
VIEWS_CORNERS := SS TT FF
TECH_BUILD ?= build/tech
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

VIEWS_ABSTRACT := $(VIEWS_BUILD)/pokhara_tlb.lef $(VIEWS_BUILD)/pokhara_tlb.v $(VIEWS_BUILD)/pokhara_tlb_physical.v
VIEWS_TIMING := $(foreach corner,$(VIEWS_CORNERS),$(addprefix $(VIEWS_BUILD)/pokhara_tlb_$(corner),.lib .spef .sdc))
VIEWS_INPUTS := $(VIEWS_DB) flow/views.tcl flow/checks.tcl $(TECH_BUILD)/memories.tcl

views_run = mkdir -p $(VIEWS_BUILD)/logs; \
  VIEWS_DB=$(VIEWS_DB) VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_SDC=$(VIEWS_SDC) TECH_BUILD=$(TECH_BUILD) VIEWS_STEP=$(1) \
  VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
  openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS) flow/views.tcl > $(VIEWS_BUILD)/logs/$(1).log 2>&1 || \
  { grep -E 'ERROR|Error' $(VIEWS_BUILD)/logs/$(1).log | tail -20; echo "views $(1) failed, see $(VIEWS_BUILD)/logs/$(1).log"; exit 1; }

$(VIEWS_ABSTRACT) &: $(VIEWS_INPUTS)
	@$(call views_run,abstract)

# one session a corner
$(VIEWS_BUILD)/pokhara_tlb_%.lib $(VIEWS_BUILD)/pokhara_tlb_%.spef $(VIEWS_BUILD)/pokhara_tlb_%.sdc: \
  $(VIEWS_INPUTS) $(VIEWS_SDC) $(wildcard constraints/*.sdc)
	@$(call views_run,$*)

$(VIEWS_BUILD)/pokhara_tlb.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

.PHONY: views views-timing
views: $(VIEWS_ABSTRACT) $(VIEWS_TIMING) $(VIEWS_BUILD)/pokhara_tlb.gds
views-timing: $(VIEWS_TIMING)

# each view read back once by a tool that uses it: the LEF and the three Liberty views under a generated top
# (OpenROAD), the netlist with fill and taps against the cell LEFs (OpenROAD), the GDS (KLayout), and each
# corner's SPEF and SDC on the timing netlist (OpenSTA); the views are read as they stand and never rebuilt
VIEWS_READBACK_STEPS := abstract netlist gds $(VIEWS_CORNERS)
readback_openroad := openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
readback_sta := sta -no_init -no_splash -exit -threads $(VIEWS_THREADS)

# one log a step, and a record of every step's verdict, failures and notes
views_readback = mkdir -p $(1)/readback; failed=0; : > $(1)/readback/record.txt; \
  for step in $(VIEWS_READBACK_STEPS); do \
    case $$step in abstract|netlist) tool="$(readback_openroad)";; gds) tool=tclsh;; *) tool="$(readback_sta)";; esac; \
    VIEWS_BUILD=$(1) READBACK_STEP=$$step TECH_BUILD=$(TECH_BUILD) timeout 1800 $$tool flow/views_readback.tcl \
      > $(1)/readback/$$step.log 2>&1 || failed=$$((failed + 1)); \
    grep -E '^(FAIL|note:|LEF:|Liberty [A-Z]+:|linked block:|physical netlist:|SPEF [A-Z]+: [0-9]|worst slack|tns|GDS:|views-readback )' \
      $(1)/readback/$$step.log >> $(1)/readback/record.txt; \
    grep -q "^views-readback $$step: " $(1)/readback/$$step.log || { grep -E '^Error' $(1)/readback/$$step.log | tail -1; \
      echo "views-readback $$step: FAIL (no verdict, see $(1)/readback/$$step.log)"; } >> $(1)/readback/record.txt; \
  done; \
  cat $(1)/readback/record.txt; \
  echo "views-readback: $$failed of $(words $(VIEWS_READBACK_STEPS)) steps failed ($(1))"; \
  test $$failed -eq 0

.PHONY: views-readback views-readback-fails
views-readback:
	@$(call views_readback,$(VIEWS_BUILD))

# the same views with pin eng_req_valid[3] cut out of the LEF, the SS parasitics ending after the net at
# half the file and the TT parasitics cut inside a net; the read-back must fail on all three
VIEWS_BAD := $(VIEWS_BUILD)/bad
views-readback-fails:
	@rm -rf $(VIEWS_BAD); mkdir -p $(VIEWS_BAD)
	@for view in $(notdir $(VIEWS_ABSTRACT) $(VIEWS_TIMING)) pokhara_tlb.gds; do \
	  if [ -e $(VIEWS_BUILD)/$$view ]; then ln -s ../$$view $(VIEWS_BAD)/$$view; fi; \
	done
	@rm -f $(VIEWS_BAD)/pokhara_tlb.lef $(VIEWS_BAD)/pokhara_tlb_SS.spef $(VIEWS_BAD)/pokhara_tlb_TT.spef
	awk '$$1 == "PIN" && $$2 == "eng_req_valid[3]" {skip = 1} !skip {print} $$1 == "END" && $$2 == "eng_req_valid[3]" {skip = 0}' \
	  $(VIEWS_BUILD)/pokhara_tlb.lef > $(VIEWS_BAD)/pokhara_tlb.lef
	awk -v half=$$(( $$(wc -l < $(VIEWS_BUILD)/pokhara_tlb_SS.spef) / 2 )) 'NR > half && /^\*D_NET/ {exit} {print}' \
	  $(VIEWS_BUILD)/pokhara_tlb_SS.spef > $(VIEWS_BAD)/pokhara_tlb_SS.spef
	awk -v half=$$(( $$(wc -l < $(VIEWS_BUILD)/pokhara_tlb_TT.spef) / 2 )) 'NR > half && /^\*CAP/ {exit} {print}' \
	  $(VIEWS_BUILD)/pokhara_tlb_TT.spef > $(VIEWS_BAD)/pokhara_tlb_TT.spef
	@if $(call views_readback,$(VIEWS_BAD)) > $(VIEWS_BAD)/readback.log 2>&1; then \
	  cat $(VIEWS_BAD)/readback.log; echo "views-readback-fails: the read-back passed a LEF without a pin and cut SPEF files"; exit 1; fi
	@cat $(VIEWS_BAD)/readback/record.txt
	@if ! grep -q '^FAIL LEF: pin eng_req_valid\[3\] is missing$$' $(VIEWS_BAD)/readback/record.txt || \
	  ! grep -q '^FAIL SPEF SS: [0-9]* drivers with loads unannotated' $(VIEWS_BAD)/readback/record.txt || \
	  ! grep -q '^FAIL SPEF TT: pokhara_tlb_TT.spef cannot be read' $(VIEWS_BAD)/readback/record.txt || \
	  ! grep -q '^views-readback abstract: FAIL' $(VIEWS_BAD)/readback/record.txt || \
	  ! grep -q '^views-readback SS: FAIL' $(VIEWS_BAD)/readback/record.txt || \
	  ! grep -q '^views-readback TT: FAIL' $(VIEWS_BAD)/readback/record.txt; then \
	  echo "views-readback-fails: the read-back failed, but not on the missing pin and the cut SPEF files"; exit 1; fi
	@echo "views-readback-fails: the read-back failed on the missing pin, the unannotated nets and the unreadable SPEF as it should"
