# pokhara_tlb: test, flow and sign-off entry points
SHELL := /bin/bash
export TMPDIR := /tmp
SIGNOFF_CONFIG := signoff/pokhara_tlb.toml

.PHONY: all test ci model function signoff clean

all: test

include tb/bench.mk
-include flow/flow.mk
-include flow/back.mk
-include flow/views.mk
-include flow/signoff.mk
include scripts/checks.mk
include tb/trace.mk

# protocol models, outside CI
model:
	$(MAKE) -C model

# bench, coverage and mutants through the sign-off command
FUNCTION_JOBS ?= 4
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/signoff/function

test: ci

# every CI step runs, side by side where their inputs allow; the last line counts them
CI_STEPS := function global-place check-memories check-memories-fails check-floorplan check-floorplan-fails \
  signoff-early scan-flush scan-flush-fails xcheck xcheck-fails slvt-share slvt-share-fails
CI_BUILD := build/ci
CI_PLACED_DB := $(FLOW_BUILD)/5_1_global_place.odb

# threads of each lane, at most 15 at any time: the flow (8) runs beside the function step (6) or the
# scan flushes (3 + 3), which wait for the function step to end, and the small checks (1); the checks
# on the placed database (6 for the early run, 1 for each of the others) start when the flow has ended,
# and the early run also waits for the scan flushes
CI_FUNCTION_JOBS := 6
CI_SCAN_FLUSH_JOBS := 3
CI_EARLY_JOBS := 6
CI_CHECK_THREADS := 1

# each CI make leaves the job server and runs its own prerequisites one at a time, and takes the
# databases that the lanes share as built (-o), so that no two of them rehash or rebuild a stage at once
ci_make = MAKEFLAGS='$(filter-out -j% --jobserver% -O%,$(MAKEFLAGS))' $(MAKE) --no-print-directory
ci_flow = YOSYS_MAX_THREADS=$(NUM_CORES) $(ci_make)
ci_checks = $(ci_make) CHECKS_THREADS=$(CI_CHECK_THREADS)

# ci_run: name, the node that must have passed, command, and the node whose start counts as this one's
# start (the flow stages before it); the log, the verdict and the times go to build/ci
ci_run = start=$$(date +%s); \
  if [ -n "$(2)" ] && ! grep -q '^PASS' $(CI_BUILD)/$(2).result 2>/dev/null; then \
    echo "not run: $(2) did not pass" > $(CI_BUILD)/$(1).log; result=FAIL; \
  elif $(3) > $(CI_BUILD)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
  end=$$(date +%s); origin=$$(cat $(CI_BUILD)/start); \
  if [ -n "$(4)" ]; then start=$$((origin + $$(cut -d' ' -f3 $(CI_BUILD)/$(4).result))); fi; \
  echo "$$result $$((end - start)) $$((start - origin)) $$((end - origin))" > $(CI_BUILD)/$(1).result
ci_stage = $(call ci_run,$(1),$(2),$(3)); \
  echo "-- $(1): $$result after $$((end - start)) s"; \
  if [ $$result = FAIL ]; then tail -30 $(CI_BUILD)/$(1).log; fi
ci_step = $(call ci_run,$(1),$(2),$(3),$(4)); \
  echo "== $(1)"; cat $(CI_BUILD)/$(1).log; echo "$$result $(1) ($$((end - start)) s)"

.PHONY: ci-steps ci-synth ci-scan ci-scan-netlist $(addprefix ci-,$(CI_STEPS))
ci-steps: $(addprefix ci-,$(CI_STEPS))

# flow lane
ci-synth:
	@$(call ci_stage,synth,,$(ci_flow) synth)

ci-scan: ci-synth
	@$(call ci_stage,scan,synth,$(ci_flow) scan)

ci-global-place: ci-scan
	@$(call ci_step,global-place,scan,$(ci_flow) global-place,synth)

# function lane
ci-function:
	@$(call ci_step,function,,$(ci_make) function FUNCTION_JOBS=$(CI_FUNCTION_JOBS))

# small lane
ci-xcheck:
	@$(call ci_step,xcheck,,$(ci_checks) xcheck)

ci-xcheck-fails: | ci-xcheck
	@$(call ci_step,xcheck-fails,,$(ci_checks) xcheck-fails)

ci-check-memories: ci-synth | ci-xcheck-fails
	@$(call ci_step,check-memories,synth,$(ci_make) -o $(FLOW_BUILD)/1_synth.v check-memories)

ci-check-memories-fails: ci-synth | ci-check-memories
	@$(call ci_step,check-memories-fails,synth,$(ci_make) -o $(FLOW_BUILD)/1_synth.v check-memories-fails)

# scan flush lane
ci-scan-netlist: ci-scan | ci-function
	@$(call ci_stage,scan-netlist,scan,$(ci_make) CHECKS_THREADS=$(CI_SCAN_FLUSH_JOBS) \
	  -o $(FLOW_BUILD)/4_scan.odb $(SCAN_FLUSH_NETLIST))

ci-scan-flush: ci-scan-netlist
	@$(call ci_step,scan-flush,scan-netlist,$(ci_checks) SCAN_FLUSH_JOBS=$(CI_SCAN_FLUSH_JOBS) \
	  -o $(SCAN_FLUSH_NETLIST) scan-flush)

ci-scan-flush-fails: ci-scan-netlist
	@$(call ci_step,scan-flush-fails,scan-netlist,$(ci_checks) SCAN_FLUSH_JOBS=$(CI_SCAN_FLUSH_JOBS) \
	  -o $(SCAN_FLUSH_NETLIST) scan-flush-fails)

# placed checks; the floorplan checks read NUM_CORES for their own threads only
ci-check-floorplan: ci-global-place
	@$(call ci_step,check-floorplan,global-place,$(ci_make) NUM_CORES=$(CI_CHECK_THREADS) \
	  -o $(CI_PLACED_DB) check-floorplan)

ci-check-floorplan-fails: ci-global-place
	@$(call ci_step,check-floorplan-fails,global-place,$(ci_make) NUM_CORES=$(CI_CHECK_THREADS) \
	  -o $(CI_PLACED_DB) check-floorplan-fails)

ci-signoff-early: ci-global-place | ci-scan-flush ci-scan-flush-fails
	@$(call ci_step,signoff-early,global-place,$(ci_make) SIGNOFF_EARLY_JOBS=$(CI_EARLY_JOBS) \
	  -o $(CI_PLACED_DB) signoff-early)

ci-slvt-share: ci-global-place
	@$(call ci_step,slvt-share,global-place,$(ci_checks) -o $(CI_PLACED_DB) slvt-share)

ci-slvt-share-fails: ci-global-place
	@$(call ci_step,slvt-share-fails,global-place,$(ci_checks) -o $(CI_PLACED_DB) slvt-share-fails)

# the time of every step and stage, and its start and end from the start of CI, go to build/ci/times.txt;
# the global-place step counts from the start of synthesis
# CI places without timing-driven weights, which take 600 s of single-threaded work and change nothing that its
# checks judge (constraints, legality, supplies, floorplan and scan targets); make signoff keeps them
ci: export FLOW_TIMING_DRIVEN := 0
ci: export FLOW_CHECK_DB := $(CI_PLACED_DB)
ci: export SLVT_SHARE_DB := $(CI_PLACED_DB)
ci:
	@rm -rf $(CI_BUILD)
	@mkdir -p $(CI_BUILD)
	@date +%s > $(CI_BUILD)/start
	@$(MAKE) --no-print-directory -k -j 16 --output-sync=recurse ci-steps || echo "ci: a CI recipe stopped"
	@passed=0; failed=0; \
	printf '%-22s %7s %6s %6s  %s\n' step seconds start end result > $(CI_BUILD)/times.txt; \
	for node in $(CI_STEPS) synth scan scan-netlist; do \
	  result=- seconds=- from=- to=-; \
	  if [ -f $(CI_BUILD)/$$node.result ]; then read -r result seconds from to < $(CI_BUILD)/$$node.result; fi; \
	  case " $(CI_STEPS) " in \
	    *" $$node "*) if [ $$result = PASS ]; then passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); fi;; \
	    *) node="  $$node";; \
	  esac; \
	  printf '%-22s %7s %6s %6s  %s\n' "$$node" $$seconds $$from $$to $$result >> $(CI_BUILD)/times.txt; \
	done; \
	echo "total $$(( $$(date +%s) - $$(cat $(CI_BUILD)/start) )) s" >> $(CI_BUILD)/times.txt; \
	cat $(CI_BUILD)/times.txt; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/tb build/flow build/tech build/signoff build/views
