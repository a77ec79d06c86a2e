# static drop set-up: bump sites as power sources, and the check that they and the macros reach the grid
FLOW_BUILD ?= build/flow
BUMP_SITES_DB ?= $(FLOW_BUILD)/3_pdn.odb
BUMP_SITES := signoff/bump_sites.toml
IR_SETUP_DB ?= $(FLOW_BUILD)/final.odb
IR_SETUP_SOURCES ?= $(BUMP_SITES)
IR_SETUP_BUILD ?= build/checks/ir_setup
ir_setup_openroad = openroad -no_init -no_splash -exit -threads 1

# rewrites the committed list; run after a change of the outline or of the top straps
.PHONY: bump-sites ir-setup-check ir-setup-check-fails
bump-sites: $(BUMP_SITES_DB)
	BUMP_SITES_DB=$< BUMP_SITES_OUT=$(BUMP_SITES) $(ir_setup_openroad) flow/bump_sites.tcl

ir-setup-check: $(IR_SETUP_DB) $(IR_SETUP_SOURCES)
	IR_SETUP_DB=$(IR_SETUP_DB) IR_SETUP_SOURCES=$(IR_SETUP_SOURCES) timeout 900 $(ir_setup_openroad) scripts/ir_setup_check.tcl

# the first VDD point moves onto the VSS strap beside it, the first VSS point into the gap beside its
# strap, and one macro loses the vias onto its VDD pins; exactly those must fail
ir-setup-check-fails: $(IR_SETUP_DB) $(IR_SETUP_SOURCES)
	mkdir -p $(IR_SETUP_BUILD)
	awk -F', ' 'BEGIN {OFS = ", "} /^sources\./ {net = $$0; first = 1; print; next} \
	  first && /^  \[/ {$$2 = sprintf("%.3f", $$2 + (net ~ /VDD/ ? -2.4 : 1.2)); first = 0} {print}' \
	  $(IR_SETUP_SOURCES) > $(IR_SETUP_BUILD)/moved_points.toml
	IR_SETUP_SOURCE_DB=$(IR_SETUP_DB) IR_SETUP_BAD_DB=$(IR_SETUP_BUILD)/broken_macro.odb \
	  $(ir_setup_openroad) scripts/ir_setup_break.tcl > $(IR_SETUP_BUILD)/break.log 2>&1 || { tail -5 $(IR_SETUP_BUILD)/break.log; exit 1; }
	if IR_SETUP_DB=$(IR_SETUP_BUILD)/broken_macro.odb IR_SETUP_SOURCES=$(IR_SETUP_BUILD)/moved_points.toml \
	  timeout 900 $(ir_setup_openroad) scripts/ir_setup_check.tcl > $(IR_SETUP_BUILD)/bad.log 2>&1; then \
	  echo "ir-setup-check-fails: the check passed moved points and a macro cut off the grid"; exit 1; fi
	grep '^ir-setup: ' $(IR_SETUP_BUILD)/bad.log | grep -v ' points on its \| macros checked$$' > $(IR_SETUP_BUILD)/failures.txt; \
	cat $(IR_SETUP_BUILD)/failures.txt; \
	if [ "$$(grep -c 'VDD point .* lies on a VSS strap$$' $(IR_SETUP_BUILD)/failures.txt)" != 1 ] || \
	  [ "$$(grep -c 'VSS point .* lies on no M9 strap$$' $(IR_SETUP_BUILD)/failures.txt)" != 1 ] || \
	  [ "$$(grep -c 'u_sram_b/u_macro/VDD has .* without a via of VDD$$' $(IR_SETUP_BUILD)/failures.txt)" != 1 ] || \
	  [ "$$(grep -c '^ir-setup: VDD grid: ' $(IR_SETUP_BUILD)/failures.txt)" != 1 ] || \
	  [ "$$(wc -l < $(IR_SETUP_BUILD)/failures.txt)" != 4 ]; then \
	  echo "ir-setup-check-fails: the check failed, but not on exactly the planted faults"; exit 1; fi
	@echo "ir-setup-check-fails: the check failed on the two moved points and the cut-off macro as it should"

# sign-off from a clean checkout: the flow to GDS, the hand-off views, the sign-off command and the
# project's own checks on the final database, each stage timed into the run record
SIGNOFF ?= signoff
SIGNOFF_BUILD ?= build/signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_DB := $(FLOW_BUILD)/final.odb
SIGNOFF_STAGES := synth floorplan pdn scan global-place place cts groute route eco swap fix close final views
SIGNOFF_CHECKS := ir-setup-check scan-flush xcheck slvt-share check-floorplan check-final-memories views-readback
signoff_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
signoff: export SCAN_FLUSH_DB := $(SIGNOFF_DB)
signoff: export SLVT_SHARE_DB := $(SIGNOFF_DB)
signoff: export IR_SETUP_DB := $(SIGNOFF_DB)
signoff: export VIEWS_DB := $(SIGNOFF_DB)

# the floorplan check counts fill as cells, so it reads the routed database from before fill
signoff: export FLOW_CHECK_DB := $(FLOW_BUILD)/9_close.odb

.PHONY: signoff
signoff:
	@if [ "$(FLOW_BUILD)" != build/flow ]; then \
	  echo "signoff: the configuration reads build/flow, not $(FLOW_BUILD)"; exit 1; fi
	@mkdir -p $(SIGNOFF_BUILD)
	@echo "== make signoff $$(date -u +%Y-%m-%dT%H:%M:%SZ) $$(git rev-parse --short HEAD 2>/dev/null)$$(git diff --quiet 2>/dev/null || echo ' modified')" \
	  >> $(SIGNOFF_BUILD)/times.txt
	@for stage in $(SIGNOFF_STAGES); do \
	  start=$$(date +%s); \
	  if $(signoff_make) $$stage; then result=pass; else result=fail; fi; \
	  echo "$$stage $$(( $$(date +%s) - start )) s $$result" >> $(SIGNOFF_BUILD)/times.txt; \
	  if [ $$result = fail ]; then echo "signoff: stage $$stage failed"; exit 1; fi; \
	done
	@failed=0; \
	start=$$(date +%s); \
	if $(SIGNOFF) run signoff/pokhara_tlb.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_BUILD)/full; then result=pass; \
	else result=fail; failed=$$((failed + 1)); fi; \
	echo "signoff-run $$(( $$(date +%s) - start )) s $$result" >> $(SIGNOFF_BUILD)/times.txt; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  start=$$(date +%s); \
	  if $(signoff_make) $$check; then result=pass; else result=fail; failed=$$((failed + 1)); fi; \
	  echo "$$check $$(( $$(date +%s) - start )) s $$result" >> $(SIGNOFF_BUILD)/times.txt; \
	done; \
	tail -n $$(( $(words $(SIGNOFF_STAGES) $(SIGNOFF_CHECKS)) + 2 )) $(SIGNOFF_BUILD)/times.txt; \
	echo "signoff: $$failed of $(words signoff-run $(SIGNOFF_CHECKS)) judgements failed"; \
	test $$failed -eq 0
