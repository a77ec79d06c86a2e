# a *-fails target feeds its check a bad input and passes only when the check fails on it

CHECKS_BUILD ?= build/checks
CHECKS_FLOW ?= build/flow
CHECKS_THREADS ?= 4
CHECKS_OPENROAD ?= openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS)
CHECKS_PYTHON ?= python3

.PHONY: scan-flush scan-flush-fails xcheck xcheck-fails slvt-share slvt-share-fails

# scan shift through every chain of the scanned database
SCAN_FLUSH_DB ?= $(CHECKS_FLOW)/4_scan.odb
SCAN_FLUSH_CHAINS ?= $(CHECKS_FLOW)/4_scan_chains.txt
SCAN_FLUSH_BUILD := $(CHECKS_BUILD)/scan_flush
SCAN_FLUSH_NETLIST := $(SCAN_FLUSH_BUILD)/4_scan.v
SCAN_FLUSH_JOBS ?= 4
scan_flush = timeout 1500 $(CHECKS_PYTHON) scripts/scan_flush/scan_flush.py --chains $(SCAN_FLUSH_CHAINS) \
  --model tb/cells/fakeram_256x128.v --jobs $(SCAN_FLUSH_JOBS)

$(SCAN_FLUSH_NETLIST): $(SCAN_FLUSH_DB)
	mkdir -p $(@D)
	CHECKS_DB=$< CHECKS_NETLIST=$@.new $(CHECKS_OPENROAD) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -5 $(@D)/write_netlist.log; exit 1; }
	mv $@.new $@

scan-flush: $(SCAN_FLUSH_NETLIST) $(SCAN_FLUSH_CHAINS)
	$(scan_flush) --netlist $< --out $(SCAN_FLUSH_BUILD)/design

# two scan inputs of chain 3 change places, which closes a loop and leaves the chain 600 flops short,
# and chain 9 is cut at its 500th flop; exactly those two chains must fail
scan-flush-fails: $(SCAN_FLUSH_NETLIST) $(SCAN_FLUSH_CHAINS)
	$(CHECKS_PYTHON) scripts/scan_flush/break_chain.py --netlist $< --chains $(SCAN_FLUSH_CHAINS) \
	  --out $(SCAN_FLUSH_BUILD)/broken.v --swap 3:100:700 --cut 9:500
	if $(scan_flush) --netlist $(SCAN_FLUSH_BUILD)/broken.v --out $(SCAN_FLUSH_BUILD)/broken \
	  > $(SCAN_FLUSH_BUILD)/broken.log 2>&1; then \
	  echo "scan-flush-fails: the check passed a netlist with broken chains"; exit 1; fi
	failed=$$(awk '$$2 == "FAIL" {printf "%s ", $$1}' $(SCAN_FLUSH_BUILD)/broken/report.txt 2>/dev/null); \
	if [ "$$failed" != "3 9 " ]; then \
	  tail -25 $(SCAN_FLUSH_BUILD)/broken.log; \
	  echo "scan-flush-fails: the failing chains are '$$failed', not 3 and 9"; exit 1; fi
	@cat $(SCAN_FLUSH_BUILD)/broken/report.txt
	@echo "scan-flush-fails: the check failed on chains 3 and 9 as it should"

# four-state simulation of the RTL: no control output unknown after both resets
XCHECK_BUILD := $(CHECKS_BUILD)/xcheck
xcheck = timeout 900 $(CHECKS_PYTHON) scripts/xcheck/xcheck.py

xcheck:
	$(xcheck) --out $(XCHECK_BUILD)/rtl

# eng_rsp_valid without its reset holds X while eng_rsp_ready is low after reset
xcheck-fails:
	mkdir -p $(XCHECK_BUILD)
	if $(xcheck) --patch tests/cases/xcheck_unreset_rsp_valid.patch --out $(XCHECK_BUILD)/unreset \
	  > $(XCHECK_BUILD)/unreset.log 2>&1; then \
	  echo "xcheck-fails: the check passed RTL with an output register left unreset"; exit 1; fi
	if ! grep -q '^XCHECK unknown eng_rsp_valid ' $(XCHECK_BUILD)/unreset.log; then \
	  tail -25 $(XCHECK_BUILD)/unreset.log; \
	  echo "xcheck-fails: the check failed, but not on eng_rsp_valid"; exit 1; fi
	@grep '^XCHECK unknown' $(XCHECK_BUILD)/unreset.log
	@echo "xcheck-fails: the check failed on eng_rsp_valid as it should"

# SLVT share of the standard cells; move SLVT_SHARE_DB to the final database once the flow writes it
SLVT_SHARE_DB ?= $(CHECKS_FLOW)/5_place.odb
SLVT_SHARE_BUILD := $(CHECKS_BUILD)/slvt_share

slvt-share: $(SLVT_SHARE_DB)
	SLVT_SHARE_DESIGN=$< timeout 600 $(CHECKS_OPENROAD) scripts/slvt_share.tcl

# a netlist of the same design with LVT cells swapped until 26% are SLVT
slvt-share-fails: $(SLVT_SHARE_DB)
	mkdir -p $(SLVT_SHARE_BUILD)
	CHECKS_DB=$< CHECKS_NETLIST=$(SLVT_SHARE_BUILD)/design.v $(CHECKS_OPENROAD) scripts/write_netlist.tcl \
	  > $(SLVT_SHARE_BUILD)/write_netlist.log 2>&1 || { tail -5 $(SLVT_SHARE_BUILD)/write_netlist.log; exit 1; }
	$(CHECKS_PYTHON) scripts/slvt_swap.py --netlist $(SLVT_SHARE_BUILD)/design.v --out $(SLVT_SHARE_BUILD)/swapped.v \
	  --share 26
	if SLVT_SHARE_DESIGN=$(SLVT_SHARE_BUILD)/swapped.v timeout 600 $(CHECKS_OPENROAD) scripts/slvt_share.tcl \
	  > $(SLVT_SHARE_BUILD)/swapped.log 2>&1; then \
	  echo "slvt-share-fails: the check passed a netlist with 26% SLVT"; exit 1; fi
	if ! grep -q 'is above' $(SLVT_SHARE_BUILD)/swapped.log; then \
	  tail -10 $(SLVT_SHARE_BUILD)/swapped.log; \
	  echo "slvt-share-fails: the check failed, but not on the share"; exit 1; fi
	@grep '^slvt-share:' $(SLVT_SHARE_BUILD)/swapped.log
	@echo "slvt-share-fails: the check failed on the share as it should"

# hand-off record of the last run: the memory check on both netlists, the memory list and the latency figures;
# it reads what the run left and builds nothing
HANDOFF_RECORD ?= runs/handoff.rst
HANDOFF_SCRATCH ?= $(CHECKS_BUILD)/handoff
# the sign-off run whose bench gives the latencies: full is make signoff's, release a --release run's
HANDOFF_RUN ?= full
.PHONY: handoff-record
handoff-record:
	HANDOFF_RUN=$(HANDOFF_RUN) tclsh scripts/handoff_record.tcl $(CHECKS_FLOW) $(TECH_BUILD) $(SIGNOFF_BUILD) $(BENCH_DIR) $(HANDOFF_SCRATCH) \
	  $(HANDOFF_RECORD) $(HANDOFF_FINAL)

# The reservation run must fail on the tracker of tracker_reservation_ignores_hits.patch, in which a reserved miss
# that hits in a bank keeps its reservation. The bench is built from a patched copy of the RTL as above, and both
# parts of the run, the CTRL write and reg_rst_n alone, must time out with lookups unanswered.
RESERVATION_FAILS_BUILD := $(CHECKS_BUILD)/reservation_fails
RESERVATION_FAILS_RTL := $(patsubst rtl/%,$(RESERVATION_FAILS_BUILD)/rtl/%,$(BENCH_RTL))
RESERVATION_FAILS_LOG := $(RESERVATION_FAILS_BUILD)/reservation.log

.PHONY: bench-reservation-fails
bench-reservation-fails: $(BENCH_RAM)
	rm -rf $(RESERVATION_FAILS_BUILD)
	mkdir -p $(RESERVATION_FAILS_BUILD)/rtl
	cp $(BENCH_RTL) $(RESERVATION_FAILS_BUILD)/rtl/
	patch -s $(RESERVATION_FAILS_BUILD)/rtl/tlb_tracker.sv tests/cases/tracker_reservation_ignores_hits.patch
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module pokhara_tlb_tb \
	  -Mdir $(RESERVATION_FAILS_BUILD)/obj $(BENCH_RAM) $(BENCH_CELLS) $(RESERVATION_FAILS_RTL) $(BENCH_TB) \
	  > $(RESERVATION_FAILS_BUILD)/build.log 2>&1 || { tail -40 $(RESERVATION_FAILS_BUILD)/build.log; exit 1; }
	$(RESERVATION_FAILS_BUILD)/obj/Vpokhara_tlb_tb $(bench_args_reservation) +period_ns=1.25 > $(RESERVATION_FAILS_LOG) 2>&1; \
	verdict=$$(grep -v -E '^- |^FIGURE |^\s*$$' $(RESERVATION_FAILS_LOG) | tail -1); \
	if [ "$$verdict" = "BENCH PASS" ]; then \
	  echo "$@: the reservation run passed a tracker whose reserved miss keeps its reservation after a bank hit"; exit 1; fi
	for part in 'CTRL write' 'reg_rst_n'; do \
	  if ! grep -q "^BENCH ERROR at cycle [0-9]*: reservation, $$part: lookups unanswered" $(RESERVATION_FAILS_LOG); then \
	    tail -20 $(RESERVATION_FAILS_LOG); \
	    echo "$@: the reservation run failed, but its $$part part did not time out with lookups unanswered"; exit 1; fi; \
	done
	@grep '^BENCH ERROR' $(RESERVATION_FAILS_LOG)
	@echo "$@: the reservation run failed on the tracker whose reserved miss keeps its reservation as it should"
