# clock tree, routing and the final views, each from the database of the stage before
FLOW_BACK_COMMON := $(FLOW_COMMON) flow/timing.tcl

$(FLOW_BUILD)/6_cts.odb: $(call flow_inputs,$(FLOW_BUILD)/5_place.odb flow/cts.tcl $(FLOW_BACK_COMMON))
	@$(call flow_run,cts,6_cts)

$(FLOW_BUILD)/7_groute.odb: export FLOW_ROUTE_STEP := global
$(FLOW_BUILD)/7_groute.odb: $(call flow_inputs,$(FLOW_BUILD)/6_cts.odb flow/route.tcl $(FLOW_BACK_COMMON))
	@$(call flow_run,route,7_groute)

$(FLOW_BUILD)/8_route.odb: export FLOW_ROUTE_STEP := detailed
$(FLOW_BUILD)/8_route.odb: $(call flow_inputs,$(FLOW_BUILD)/7_groute.odb flow/route.tcl $(FLOW_BACK_COMMON))
	@$(call flow_run,route,8_route)

# Timing repair on the extracted parasitics of the routed block, then only the nets that it changed are routed
# again, on the routed block. ECO_REROUTE=fallback routes every net again from the repair step's global routes when
# the route fails (a failed hold judgement is not routed again), and ECO_REROUTE=always does so at once; the stage's
# summary (reports/9_eco.txt) and logs/times.txt name the route that made the database.
ECO_REROUTE ?= no
ifeq ($(filter no fallback always,$(ECO_REROUTE)),)
$(error ECO_REROUTE is '$(ECO_REROUTE)', not no, fallback or always)
endif
FLOW_ECO_INPUTS := flow/eco.tcl scripts/eco_route.tcl scripts/hold_check.tcl $(FLOW_BACK_COMMON)

# files that a stage writes beside its database and a later stage reads; their hashes are inputs of that stage
$(FLOW_BUILD)/8_route.spef: $(FLOW_BUILD)/8_route.odb
$(FLOW_BUILD)/9_eco_hold_before.txt $(FLOW_BUILD)/9_eco_changed.txt: $(FLOW_BUILD)/9_eco_placed.odb
$(FLOW_BUILD)/9_eco.spef: $(FLOW_BUILD)/9_eco.odb
$(FLOW_BUILD)/8_route.spef $(FLOW_BUILD)/9_eco_hold_before.txt $(FLOW_BUILD)/9_eco_changed.txt $(FLOW_BUILD)/9_eco.spef:
	@test -f $@ || { echo "$@ is missing, though the stage that writes $(notdir $<) writes it too"; exit 1; }

$(FLOW_BUILD)/eco_route.txt: flow-force
	@mkdir -p $(@D)
	@echo "ECO_REROUTE=$(ECO_REROUTE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/9_eco_placed.odb: export FLOW_ECO_STEP := repair
$(FLOW_BUILD)/9_eco_placed.odb: $(call flow_inputs,$(FLOW_BUILD)/8_route.odb $(FLOW_BUILD)/8_route.spef $(FLOW_ECO_INPUTS))
	@$(call flow_run,eco,9_eco_placed)

$(FLOW_BUILD)/9_eco.odb: $(call flow_inputs,$(FLOW_BUILD)/9_eco_placed.odb $(FLOW_BUILD)/9_eco_hold_before.txt \
  $(FLOW_BUILD)/9_eco_changed.txt $(FLOW_ECO_INPUTS)) $(FLOW_BUILD)/eco_route.txt
	@mkdir -p $(FLOW_BUILD)/logs; rm -f $@; start=$$(date +%s); status=skipped; \
	if [ $(ECO_REROUTE) != always ]; then \
	  FLOW_ECO_STEP=route $(flow_openroad) flow/eco.tcl > $(FLOW_BUILD)/logs/9_eco.log 2>&1; status=$$?; \
	fi; \
	if [ $$status = 0 ]; then \
	  route="changed nets routed"; \
	elif [ $(ECO_REROUTE) = no ] || grep -q 'under the hold floor worse' $(FLOW_BUILD)/logs/9_eco.log; then \
	  rm -f $@; grep -E 'ERROR|Error' $(FLOW_BUILD)/logs/9_eco.log | tail -20; \
	  echo "9_eco failed, see $(FLOW_BUILD)/logs/9_eco.log"; exit 1; \
	else \
	  echo "9_eco: changed nets' route $$status, ECO_REROUTE=$(ECO_REROUTE): every net routed again" \
	    | tee -a $(FLOW_BUILD)/logs/times.txt; \
	  FLOW_ECO_STEP=reroute $(flow_openroad) flow/eco.tcl > $(FLOW_BUILD)/logs/9_eco_reroute.log 2>&1 || \
	    { rm -f $@; grep -E 'ERROR|Error' $(FLOW_BUILD)/logs/9_eco_reroute.log | tail -20; \
	      echo "9_eco failed, see $(FLOW_BUILD)/logs/9_eco_reroute.log"; exit 1; }; \
	  route="every net routed"; \
	fi; \
	echo "9_eco $$(( $$(date +%s) - start )) s, $$route" >> $(FLOW_BUILD)/logs/times.txt

# the ECO stage's hold judgement on swaps that cost hold on the worst hold path of the routed block
.PHONY: eco-hold-fails
eco-hold-fails: $(FLOW_BUILD)/8_route.odb $(FLOW_BUILD)/8_route.spef
	@mkdir -p $(FLOW_BUILD)/logs
	$(flow_openroad) scripts/eco_hold_break.tcl > $(FLOW_BUILD)/logs/eco_hold_break.log 2>&1 || \
	  { tail -5 $(FLOW_BUILD)/logs/eco_hold_break.log; echo "eco-hold-fails: the judgement passed a swap that costs hold"; exit 1; }
	@grep '^eco-hold-fails:' $(FLOW_BUILD)/logs/eco_hold_break.log

# The route rounds' reading of the router's violation report, on a report with an escaped net, port and cell pin;
# the same check with Tcl list parsing of the names (tests/cases/eco_report_list_parsing.patch) must fail.
ECO_REPORT_DB ?= $(FLOW_BUILD)/8_route.odb
ECO_REPORT_BUILD := $(FLOW_BUILD)/eco_report
eco_report_check = ECO_REPORT_DB=$(abspath $(ECO_REPORT_DB)) ECO_REPORT_SCRIPT=$(1)/scripts/eco_route.tcl \
  ECO_REPORT_OUT=$(1) $(flow_openroad) scripts/eco_report_check.tcl > $(1)/check.log 2>&1
.PHONY: eco-route-fails
eco-route-fails: $(ECO_REPORT_DB)
	rm -rf $(ECO_REPORT_BUILD)
	mkdir -p $(ECO_REPORT_BUILD)/new/scripts $(ECO_REPORT_BUILD)/old/scripts
	cp scripts/eco_route.tcl $(ECO_REPORT_BUILD)/new/scripts
	cp scripts/eco_route.tcl $(ECO_REPORT_BUILD)/old/scripts
	patch --batch --forward -p1 -d $(ECO_REPORT_BUILD)/old -i $(abspath tests/cases/eco_report_list_parsing.patch)
	$(call eco_report_check,$(abspath $(ECO_REPORT_BUILD)/new)) || \
	  { tail -8 $(ECO_REPORT_BUILD)/new/check.log; echo "eco-route-fails: the report's nets were not found"; exit 1; }
	if $(call eco_report_check,$(abspath $(ECO_REPORT_BUILD)/old)); then \
	  echo "eco-route-fails: list parsing of the report passed"; exit 1; fi
	grep -q 'not all found' $(ECO_REPORT_BUILD)/old/check.log \
	  || { tail -8 $(ECO_REPORT_BUILD)/old/check.log; echo "eco-route-fails: list parsing failed otherwise"; exit 1; }
	@grep -h '^eco-report: found' $(ECO_REPORT_BUILD)/new/check.log $(ECO_REPORT_BUILD)/old/check.log
	@echo "eco-route-fails: the report's nets are found, and list parsing loses them as it should"

# threshold-voltage swaps in place on the routed block: no cell moves and no wire changes
$(FLOW_BUILD)/9_swap.odb: $(call flow_inputs,$(FLOW_BUILD)/9_eco.odb $(FLOW_BUILD)/9_eco.spef flow/swap.tcl \
  scripts/hold_check.tcl $(FLOW_BACK_COMMON))
	@$(call flow_run,swap,9_swap)

# the swap stage's hold judgement on flops swapped beside the worst hold path, on no hold path of their own
.PHONY: swap-hold-fails
swap-hold-fails: $(FLOW_BUILD)/9_eco.odb
	$(flow_openroad) scripts/swap_hold_break.tcl > $(FLOW_BUILD)/logs/swap_hold_break.log 2>&1 || \
	  { tail -5 $(FLOW_BUILD)/logs/swap_hold_break.log; echo "swap-hold-fails: the judgement kept a swap that costs hold"; exit 1; }
	@grep '^swap-hold-fails:' $(FLOW_BUILD)/logs/swap_hold_break.log

# stronger drivers for nets over the slew limit, with only their nets routed again
$(FLOW_BUILD)/9_fix.odb: $(call flow_inputs,$(FLOW_BUILD)/9_swap.odb $(FLOW_BUILD)/9_eco.spef flow/fix.tcl \
  scripts/eco_route.tcl scripts/hold_check.tcl $(FLOW_BACK_COMMON))
	@$(call flow_run,fix,9_fix)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds &: \
  $(call flow_inputs,$(FLOW_BUILD)/9_fix.odb flow/final.tcl $(FLOW_BACK_COMMON))
	@$(call flow_run,final,final)

# the clock network holds only the clock stage's cells; the second target puts a foreign buffer in and expects a failure
CLOCK_CELLS_DB ?= $(FLOW_BUILD)/6_cts.odb
.PHONY: check-clock-cells check-clock-cells-fails
check-clock-cells: $(CLOCK_CELLS_DB)
	CLOCK_CELLS_DB=$< $(flow_openroad) flow/clock_cells.tcl

check-clock-cells-fails: $(CLOCK_CELLS_DB)
	if CLOCK_CELLS_DB=$< CLOCK_CELLS_BREAK=1 $(flow_openroad) flow/clock_cells.tcl > $(FLOW_BUILD)/logs/clock_cells_fails.log 2>&1; then \
	  echo "check-clock-cells-fails: the check passed a foreign clock buffer"; exit 1; fi
	grep -q 'foreign_clock_buffer' $(FLOW_BUILD)/logs/clock_cells_fails.log \
	  || { tail -5 $(FLOW_BUILD)/logs/clock_cells_fails.log; echo "check-clock-cells-fails: the check failed otherwise"; exit 1; }
	@echo "check-clock-cells-fails: the check failed on the foreign buffer as it should"

.PHONY: cts groute route eco swap fix final
cts: $(FLOW_BUILD)/6_cts.odb
groute: $(FLOW_BUILD)/7_groute.odb
route: $(FLOW_BUILD)/8_route.odb
eco: $(FLOW_BUILD)/9_eco.odb
swap: $(FLOW_BUILD)/9_swap.odb
fix: $(FLOW_BUILD)/9_fix.odb
final: $(FLOW_BUILD)/final.odb

# layout and congestion pictures of the latest routed database (the global route one if detailed
# routing has not run)
FLOW_PICTURE_DB ?= $(firstword $(wildcard $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/9_fix.odb $(FLOW_BUILD)/9_swap.odb $(FLOW_BUILD)/9_eco.odb $(FLOW_BUILD)/8_route.odb $(FLOW_BUILD)/7_groute.odb $(FLOW_BUILD)/7_groute_overflow.odb))
.PHONY: pictures
pictures:
	FLOW_BUILD=$(FLOW_BUILD) FLOW_PICTURE_DB=$(FLOW_PICTURE_DB) QT_QPA_PLATFORM=offscreen \
	  $(flow_openroad) flow/pictures.tcl > $(FLOW_BUILD)/logs/pictures.log 2>&1

# placement picture with each unit's cells in a colour of its own
FLOW_UNITS_DB ?= $(firstword $(wildcard $(FLOW_BUILD)/9_fix.odb $(FLOW_BUILD)/9_swap.odb $(FLOW_BUILD)/9_eco.odb $(FLOW_BUILD)/8_route.odb $(FLOW_BUILD)/5_place.odb))
.PHONY: unit-picture
unit-picture:
	FLOW_BUILD=$(FLOW_BUILD) FLOW_PICTURE_DB=$(FLOW_UNITS_DB) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -gui -exit -threads 2 flow/unit_picture.tcl > $(FLOW_BUILD)/logs/unit_picture.log 2>&1
