# clock tree, routing and the final views, each from the database of the stage before
FLOW_BACK_COMMON := $(FLOW_COMMON) flow/timing.tcl

$(FLOW_BUILD)/6_cts.odb: $(call flow_inputs,$(FLOW_BUILD)/5_place.odb flow/cts.tcl $(FLOW_BACK_COMMON))
	@$(call flow_run,cts,6_cts)

$(FLOW_BUILD)/7_groute.odb: export FLOW_ROUTE_STEP := global
$(FLOW_BUILD)/7_groute.odb: $(call flow_inputs_route,$(FLOW_BUILD)/6_cts.odb flow/route.tcl $(FLOW_BACK_COMMON))
	@$(call flow_run,route,7_groute,route)

$(FLOW_BUILD)/8_route.odb: export FLOW_ROUTE_STEP := detailed
$(FLOW_BUILD)/8_route.odb: $(call flow_inputs_route,$(FLOW_BUILD)/7_groute.odb flow/route.tcl $(FLOW_BACK_COMMON))
	@$(call flow_run,route,8_route,route)

# timing repair on the extracted parasitics of the routed block, then routing again. Routing only the changed nets
# on the reloaded database does not work with the installed detailed router: in run6's release chain its first
# iteration routed every net again over the wires left in place (5,242,439 violations) and then stopped on
# "checkConnectivity break, net clk". So by default every net, the clock's too, is routed again on the global
# routes (flow/eco.tcl gives the reason for the clock). ECO_ROUTE_ROUNDS=N tries the changed nets alone first, for at most N rounds, taking up
# the net of each pin that the router cannot reach beside the new cells.
ECO_ROUTE_ROUNDS ?= 0
$(FLOW_BUILD)/9_eco_placed.odb: export FLOW_ECO_STEP := repair
$(FLOW_BUILD)/9_eco_placed.odb: $(call flow_inputs_route,$(FLOW_BUILD)/8_route.odb flow/eco.tcl $(FLOW_BACK_COMMON))
	@$(call flow_run,eco,9_eco_placed,route)

$(FLOW_BUILD)/9_eco.odb: $(call flow_inputs_route,$(FLOW_BUILD)/9_eco_placed.odb flow/eco.tcl $(FLOW_BACK_COMMON))
	@mkdir -p $(FLOW_BUILD)/logs; start=$$(date +%s); rm -f $(FLOW_BUILD)/9_eco_unreachable.txt; status=skipped; \
	for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
	  FLOW_ECO_STEP=route $(flow_openroad_route) flow/eco.tcl > $(FLOW_BUILD)/logs/9_eco_route.log 2>&1; status=$$?; \
	  cp $(FLOW_BUILD)/logs/9_eco_route.log $(FLOW_BUILD)/logs/9_eco_route_$$round.log; \
	  if [ $$status != 4 ]; then break; fi; \
	done; \
	if [ $$status = 0 ]; then \
	  echo "9_eco changed nets routed alone, round $$round"; \
	elif FLOW_ECO_STEP=reroute $(flow_openroad_route) flow/eco.tcl > $(FLOW_BUILD)/logs/9_eco_reroute.log 2>&1; then \
	  if [ $$status = skipped ]; then echo "9_eco every net routed again"; \
	  else echo "9_eco changed nets failed to route alone (status $$status); every net routed again"; fi; \
	else \
	  rm -f $@; grep -E 'ERROR|Error' $(FLOW_BUILD)/logs/9_eco_reroute.log | tail -20; \
	  echo "9_eco failed, see $(FLOW_BUILD)/logs/9_eco_route.log and 9_eco_reroute.log"; exit 1; \
	fi; \
	echo "9_eco $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/logs/times.txt

# threshold-voltage swaps in place on the routed block: no cell moves and no wire changes
$(FLOW_BUILD)/9_swap.odb: $(call flow_inputs_route,$(FLOW_BUILD)/9_eco.odb flow/swap.tcl $(FLOW_BACK_COMMON))
	@$(call flow_run,swap,9_swap,route)

# stronger drivers for nets over the slew limit, with only their nets routed again
$(FLOW_BUILD)/9_fix.odb: $(call flow_inputs_route,$(FLOW_BUILD)/9_swap.odb flow/fix.tcl $(FLOW_BACK_COMMON))
	@$(call flow_run,fix,9_fix,route)

# the last setup and hold misses, by threshold-voltage swaps in place on the routed block (flow/close.tcl): the fix
# stage's block extracted in a session of its own, then the swaps
$(FLOW_BUILD)/9_close_before.spef: export FLOW_CLOSE_STEP := extract
$(FLOW_BUILD)/9_close_before.spef: $(call flow_inputs_route,$(FLOW_BUILD)/9_fix.odb flow/close.tcl $(FLOW_BACK_COMMON))
	@$(call flow_run,close,9_close_extract,route)

$(FLOW_BUILD)/9_close.odb: export FLOW_CLOSE_STEP := close
$(FLOW_BUILD)/9_close.odb: $(FLOW_BUILD)/9_close_before.spef \
  $(call flow_inputs_route,$(FLOW_BUILD)/9_fix.odb flow/close.tcl $(FLOW_BACK_COMMON))
	@$(call flow_run,close,9_close,route)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds &: \
  $(call flow_inputs_route,$(FLOW_BUILD)/9_close.odb flow/final.tcl $(FLOW_BACK_COMMON))
	@$(call flow_run,final,final,route)

.PHONY: cts groute route eco swap fix close final
cts: $(FLOW_BUILD)/6_cts.odb
groute: $(FLOW_BUILD)/7_groute.odb
route: $(FLOW_BUILD)/8_route.odb
eco: $(FLOW_BUILD)/9_eco.odb
swap: $(FLOW_BUILD)/9_swap.odb
fix: $(FLOW_BUILD)/9_fix.odb
close: $(FLOW_BUILD)/9_close.odb
final: $(FLOW_BUILD)/final.odb

# layout and congestion pictures of the latest routed database (the global route one if detailed
# routing has not run)
FLOW_PICTURE_DB ?= $(firstword $(wildcard $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/9_close.odb $(FLOW_BUILD)/9_fix.odb $(FLOW_BUILD)/9_swap.odb $(FLOW_BUILD)/9_eco.odb $(FLOW_BUILD)/8_route.odb $(FLOW_BUILD)/7_groute.odb $(FLOW_BUILD)/7_groute_overflow.odb))
.PHONY: pictures
pictures:
	FLOW_BUILD=$(FLOW_BUILD) FLOW_PICTURE_DB=$(FLOW_PICTURE_DB) QT_QPA_PLATFORM=offscreen \
	  $(flow_openroad) flow/pictures.tcl > $(FLOW_BUILD)/logs/pictures.log 2>&1

# placement picture with each unit's cells in a colour of its own
FLOW_UNITS_DB ?= $(firstword $(wildcard $(FLOW_BUILD)/9_close.odb $(FLOW_BUILD)/9_fix.odb $(FLOW_BUILD)/9_swap.odb $(FLOW_BUILD)/9_eco.odb $(FLOW_BUILD)/8_route.odb $(FLOW_BUILD)/5_place.odb))
.PHONY: unit-picture
unit-picture:
	FLOW_BUILD=$(FLOW_BUILD) FLOW_PICTURE_DB=$(FLOW_UNITS_DB) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -gui -exit -threads 2 flow/unit_picture.tcl > $(FLOW_BUILD)/logs/unit_picture.log 2>&1
