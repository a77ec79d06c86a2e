# pin traces of the bench on the RTL and on both netlists: make bench-trace

TRACE_DIR ?= build/trace
TRACE_FLOW ?= build/flow
TRACE_SYNTH_NETLIST ?= $(TRACE_FLOW)/1_synth.v
TRACE_FINAL_NETLIST ?= $(TRACE_FLOW)/final.v
TRACE_TB_DIR ?= tb
TRACE_TB := $(patsubst tb/%,$(TRACE_TB_DIR)/%,$(BENCH_TB)) tb/trace/pin_trace.sv
TRACE_COMPARE := python3 tb/trace/compare_pins.py
TRACE_RUNS := resets workload stress_1
TRACE_RANDOM_SEED ?= 7
TRACE_JOBS := 2

# standard cells: the kit's combinational models in every flavor, the scan check's sequential models
TRACE_KIT_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)
TRACE_CELLS := $(TRACE_DIR)/cells/combinational.v scripts/scan_flush/cells.v

# Verilator has no table primitives, and the kit's files define some that no combinational cell uses, so they
# are dropped. The kit models only the RVT flavor, whose functions the LVT and SLVT cells share.
$(TRACE_DIR)/cells/combinational.v: $(TRACE_KIT_CELLS)
	mkdir -p $(@D)
	for flavor in R L SL; do \
	  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $^ || exit 1; \
	done > $@.new
	mv $@.new $@

# benches; the bench's main process is one C++ function of 38 MB, which -O1 compiles a few minutes faster than -Os
trace_build = mkdir -p $(@D); \
  verilator --binary --timing -j $(TRACE_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module pokhara_tlb_tb \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Mdir $(@D) $(1) $(TRACE_TB) > $(dir $(@D))build.log 2>&1 || { tail -40 $(dir $(@D))build.log; exit 1; }

$(TRACE_DIR)/rtl/obj/Vpokhara_tlb_tb: $(BENCH_RAM) $(BENCH_CELLS) $(BENCH_RTL) $(TRACE_TB)
	$(call trace_build,$(BENCH_RAM) $(BENCH_CELLS) $(BENCH_RTL))

$(TRACE_DIR)/synth/obj/Vpokhara_tlb_tb: $(BENCH_RAM) $(TRACE_CELLS) $(TRACE_SYNTH_NETLIST) $(TRACE_TB)
	$(call trace_build,$(BENCH_RAM) $(TRACE_CELLS) $(TRACE_SYNTH_NETLIST))

$(TRACE_DIR)/final/obj/Vpokhara_tlb_tb: $(BENCH_RAM) $(TRACE_CELLS) $(TRACE_FINAL_NETLIST) $(TRACE_TB)
	$(call trace_build,$(BENCH_RAM) $(TRACE_CELLS) $(TRACE_FINAL_NETLIST))

# runs; resets_random starts every register and bench variable from random values
trace_args_resets_random := $(bench_args_resets) +verilator+seed+$(TRACE_RANDOM_SEED) +verilator+rand+reset+2

# the bench's verdict is its last line before the simulator's report, as in bench.mk
trace_verdict = grep -v -E '^- |^FIGURE |^\s*$$' $(1) | tail -1

trace_run = start=$$(date +%s.%N); \
  $< $(or $(trace_args_$*),$(bench_args_$*)) +period_ns=1.25 +pin_trace=$@.new > $(@:.trace=.log) 2>&1; \
  end=$$(date +%s.%N); \
  verdict=$$($(call trace_verdict,$(@:.trace=.log))); \
  printf '%-28s %6.1f s  %s\n' $(@:$(TRACE_DIR)/%.trace=%) $$(echo "$$end - $$start" | bc) "$$verdict"; \
  mv $@.new $@

$(TRACE_DIR)/rtl/%.trace: $(TRACE_DIR)/rtl/obj/Vpokhara_tlb_tb
	@$(trace_run)

$(TRACE_DIR)/synth/%.trace: $(TRACE_DIR)/synth/obj/Vpokhara_tlb_tb
	@$(trace_run)

$(TRACE_DIR)/final/%.trace: $(TRACE_DIR)/final/obj/Vpokhara_tlb_tb
	@$(trace_run)

TRACE_FILES := $(foreach bench,rtl synth final,$(foreach run,$(TRACE_RUNS),$(TRACE_DIR)/$(bench)/$(run).trace)) \
  $(TRACE_DIR)/synth/resets_random.trace $(TRACE_DIR)/final/resets_random.trace

# comparisons as first/second/run
TRACE_COMPARISONS := $(foreach run,$(TRACE_RUNS),rtl/synth/$(run) synth/final/$(run)) synth/final/resets_random

.PHONY: bench-trace bench-trace-runs

bench-trace-runs: $(TRACE_FILES)

# the traces are made two at a time, whatever -j make was given
bench-trace:
	@$(MAKE) --no-print-directory -j $(TRACE_JOBS) bench-trace-runs
	@for trace in $(TRACE_FILES); do \
	  printf '%-28s %s\n' $${trace#$(TRACE_DIR)/} "$$($(call trace_verdict,$${trace%.trace}.log))"; \
	done
	@passed=0; failed=0; \
	for comparison in $(TRACE_COMPARISONS); do \
	  IFS=/ read -r first second run <<< "$$comparison"; \
	  if $(TRACE_COMPARE) --name "$$first-$$second $$run" $(TRACE_DIR)/$$first/$$run.trace $(TRACE_DIR)/$$second/$$run.trace; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "bench-trace: $$passed comparisons passed, $$failed failed"; \
	test $$failed -eq 0

# The bench of 37bbb89 drew the stimulus of every process from one random state, so the order in which the
# simulator ran them changed the stimulus, and the two netlists got different stimulus. The comparison must fail on it.
TRACE_OLD_BENCH ?= 37bbb89
TRACE_OLD_DIR := $(TRACE_DIR)/old_bench

.PHONY: bench-trace-fails
bench-trace-fails:
	mkdir -p $(TRACE_OLD_DIR)/tb
	for file in $(notdir $(BENCH_TB)); do \
	  git show $(TRACE_OLD_BENCH):tb/$$file > $(TRACE_OLD_DIR)/tb/$$file.new || exit 1; \
	  if cmp -s $(TRACE_OLD_DIR)/tb/$$file.new $(TRACE_OLD_DIR)/tb/$$file; then rm $(TRACE_OLD_DIR)/tb/$$file.new; \
	  else mv $(TRACE_OLD_DIR)/tb/$$file.new $(TRACE_OLD_DIR)/tb/$$file; fi; \
	done
	$(MAKE) --no-print-directory -j $(TRACE_JOBS) TRACE_DIR=$(TRACE_OLD_DIR) TRACE_TB_DIR=$(TRACE_OLD_DIR)/tb \
	  $(TRACE_OLD_DIR)/synth/resets.trace $(TRACE_OLD_DIR)/final/resets.trace
	$(TRACE_COMPARE) --name "$(TRACE_OLD_BENCH) synth-final resets" $(TRACE_OLD_DIR)/synth/resets.trace \
	  $(TRACE_OLD_DIR)/final/resets.trace > $(TRACE_OLD_DIR)/compare.txt; status=$$?; \
	cat $(TRACE_OLD_DIR)/compare.txt; \
	if [ $$status -ne 1 ]; then echo "bench-trace-fails: the comparison did not fail on the stimulus of $(TRACE_OLD_BENCH)"; exit 1; fi
	@echo "bench-trace-fails: the comparison failed on the stimulus of $(TRACE_OLD_BENCH) as it should"
