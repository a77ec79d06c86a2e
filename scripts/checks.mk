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

# wire RC of the placement and global-route estimates, fitted to the extraction of a detailed-routed database;
# writes flow/rc.tcl, then checks the estimates again with it
CALIBRATE_ROUTED ?= $(CHECKS_FLOW)/8_route.odb
CALIBRATE_GROUTE ?= $(CHECKS_FLOW)/7_groute.odb
CALIBRATE_SPEF ?= $(CHECKS_FLOW)/8_route.spef
CALIBRATE_RC ?= flow/rc.tcl
CALIBRATE_BUILD ?= $(CHECKS_BUILD)/calibrate_rc
CALIBRATE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
calibrate_env = CALIBRATE_ROUTED=$(CALIBRATE_ROUTED) CALIBRATE_GROUTE=$(CALIBRATE_GROUTE) \
  CALIBRATE_SPEF=$(CALIBRATE_SPEF) CALIBRATE_OUT=$(CALIBRATE_BUILD)
calibrate_fit = $(CHECKS_PYTHON) scripts/calibrate_rc.py --run $(CALIBRATE_BUILD) --spef $(CALIBRATE_SPEF) \
  --platform $(CALIBRATE_PLATFORM) --rc $(CALIBRATE_RC)

# the stage targets are not declared phony, since make skips pattern rules for phony targets; none of them
# names a file, so each runs every time
.PHONY: calibrate-rc calibrate-rc-fails

calibrate-rc-routed:
	@for file in $(CALIBRATE_ROUTED) $(CALIBRATE_GROUTE) $(CALIBRATE_SPEF); do \
	  test -f $$file || { echo "calibrate-rc: $$file does not exist"; exit 1; }; done
	mkdir -p $(CALIBRATE_BUILD)
	rm -f $(CALIBRATE_BUILD)/summary.txt
	$(calibrate_env) CALIBRATE_STEP=routed $(CHECKS_OPENROAD) scripts/calibrate_rc.tcl \
	  > $(CALIBRATE_BUILD)/routed.log 2>&1 || { tail -5 $(CALIBRATE_BUILD)/routed.log; exit 1; }

calibrate-rc-platform-%: calibrate-rc-routed
	$(calibrate_env) CALIBRATE_STEP=estimate CALIBRATE_TAG=platform CALIBRATE_RC= CALIBRATE_MODE=$* \
	  $(CHECKS_OPENROAD) scripts/calibrate_rc.tcl > $(CALIBRATE_BUILD)/platform_$*.log 2>&1 \
	  || { tail -5 $(CALIBRATE_BUILD)/platform_$*.log; exit 1; }

calibrate-rc-calibrated-%: calibrate-rc-fit
	$(calibrate_env) CALIBRATE_STEP=estimate CALIBRATE_TAG=calibrated CALIBRATE_RC=$(abspath $(CALIBRATE_RC)) \
	  CALIBRATE_MODE=$* $(CHECKS_OPENROAD) scripts/calibrate_rc.tcl > $(CALIBRATE_BUILD)/calibrated_$*.log 2>&1 \
	  || { tail -5 $(CALIBRATE_BUILD)/calibrated_$*.log; exit 1; }

calibrate-rc-fit: calibrate-rc-platform-global_routing calibrate-rc-platform-placement
	$(calibrate_fit) --database "$$(md5sum $(CALIBRATE_GROUTE) $(CALIBRATE_ROUTED) $(CALIBRATE_SPEF) \
	  | awk '{count = split($$2, path, "/"); printf "%s%s (md5 %.8s)", (NR > 1 ? ", " : ""), path[count], $$1}')"

calibrate-rc: calibrate-rc-calibrated-global_routing calibrate-rc-calibrated-placement
	$(calibrate_fit) --database - --check calibrated

# the fit on a copy of the last run's output with one net taken out of the global-route lengths, and the
# dump with a database that does not exist; both must stop
calibrate-rc-fails:
	test -f $(CALIBRATE_BUILD)/gr_lengths.csv || { echo "calibrate-rc-fails: run make calibrate-rc first"; exit 1; }
	rm -rf $(CALIBRATE_BUILD)/broken
	mkdir -p $(CALIBRATE_BUILD)/broken
	cp $(CALIBRATE_BUILD)/*.txt $(CALIBRATE_BUILD)/*.csv $(CALIBRATE_BUILD)/*.rpt $(CALIBRATE_BUILD)/platform_*_ss.spef \
	  $(CALIBRATE_BUILD)/broken
	sed -i '/^grt: clk /d' $(CALIBRATE_BUILD)/broken/gr_lengths.csv
	if $(CHECKS_PYTHON) scripts/calibrate_rc.py --run $(CALIBRATE_BUILD)/broken --spef $(CALIBRATE_SPEF) \
	  --platform $(CALIBRATE_PLATFORM) --rc $(CALIBRATE_BUILD)/broken/rc.tcl --database broken \
	  > $(CALIBRATE_BUILD)/broken/fit.log 2>&1; then \
	  echo "calibrate-rc-fails: the fit passed with a net missing"; exit 1; fi
	grep -q 'missing from the global-route lengths, e.g. clk$$' $(CALIBRATE_BUILD)/broken/fit.log \
	  || { tail -5 $(CALIBRATE_BUILD)/broken/fit.log; echo "calibrate-rc-fails: the fit failed, but not on clk"; exit 1; }
	if CALIBRATE_ROUTED=$(CALIBRATE_BUILD)/broken/none.odb CALIBRATE_GROUTE=$(CALIBRATE_GROUTE) \
	  CALIBRATE_SPEF=$(CALIBRATE_SPEF) CALIBRATE_OUT=$(CALIBRATE_BUILD)/broken CALIBRATE_STEP=routed \
	  $(CHECKS_OPENROAD) scripts/calibrate_rc.tcl > $(CALIBRATE_BUILD)/broken/routed.log 2>&1; then \
	  echo "calibrate-rc-fails: the dump passed without a database"; exit 1; fi
	grep -q 'none.odb does not exist' $(CALIBRATE_BUILD)/broken/routed.log \
	  || { tail -5 $(CALIBRATE_BUILD)/broken/routed.log; echo "calibrate-rc-fails: the dump failed otherwise"; exit 1; }
	@grep -h 'calibrate:' $(CALIBRATE_BUILD)/broken/fit.log $(CALIBRATE_BUILD)/broken/routed.log
	@echo "calibrate-rc-fails: the fit and the dump stopped as they should"

# tracker against the released one: every register, named signal and output proven equal, and every group
# copy of the miss page proven equal to the released miss page register and clocked like it. The released
# tracker gets the reservation mend first (a reserved lookup that hits in a bank ends its reservation), the
# one change of behaviour since the release.
TRACKER_EQUIV_REFERENCE := 6d91510
TRACKER_EQUIV_MEND := scripts/tracker_reference_mend.patch
TRACKER_EQUIV_BUILD := $(CHECKS_BUILD)/tracker_equiv
tracker_equiv = timeout 1800 yosys -q -l $(1)/yosys.log -c scripts/tracker_equiv.tcl
tracker_reference = git show $(TRACKER_EQUIV_REFERENCE):rtl/tlb_tracker.sv > $(1)/tlb_tracker_mended.sv && \
  patch -s $(1)/tlb_tracker_mended.sv $(TRACKER_EQUIV_MEND) && \
  sed 's/^module tlb_tracker (/module tlb_tracker_reference (/' $(1)/tlb_tracker_mended.sv > $(1)/tlb_tracker_reference.sv

.PHONY: tracker-equiv tracker-equiv-fails tracker-equiv-fails-copy tracker-equiv-fails-enable \
  tracker-equiv-fails-clock tracker-equiv-fails-edge tracker-equiv-fails-reset tracker-equiv-fails-init \
  tracker-assert-fails

tracker-equiv:
	rm -rf $(TRACKER_EQUIV_BUILD)/design
	mkdir -p $(TRACKER_EQUIV_BUILD)/design
	$(call tracker_reference,$(TRACKER_EQUIV_BUILD)/design)
	cp rtl/tlb_tracker.sv $(TRACKER_EQUIV_BUILD)/design/
	TRACKER_EQUIV_DIR=$(TRACKER_EQUIV_BUILD)/design $(call tracker_equiv,$(TRACKER_EQUIV_BUILD)/design)
	@grep -A2 '^Found' $(TRACKER_EQUIV_BUILD)/design/status.txt
	@echo "  Of those cells $$(grep -o '^[0-9]*' $(TRACKER_EQUIV_BUILD)/design/copies.txt) pair a group copy of the miss page with the released register."

# the tracker with one patch applied (second argument), which the check must not pass
define tracker_equiv_patched
	rm -rf $(TRACKER_EQUIV_BUILD)/$(1)
	mkdir -p $(TRACKER_EQUIV_BUILD)/$(1)
	$(call tracker_reference,$(TRACKER_EQUIV_BUILD)/$(1))
	cp rtl/tlb_tracker.sv $(TRACKER_EQUIV_BUILD)/$(1)/
	patch -s $(TRACKER_EQUIV_BUILD)/$(1)/tlb_tracker.sv tests/cases/$(2)
	if TRACKER_EQUIV_DIR=$(TRACKER_EQUIV_BUILD)/$(1) $(call tracker_equiv,$(TRACKER_EQUIV_BUILD)/$(1)) \
	  > $(TRACKER_EQUIV_BUILD)/$(1).log 2>&1; then \
	  echo "$@: the check passed a tracker with $(3)"; exit 1; fi
endef

# The proof must fail on an unproven signal, and the patched signal (the fourth argument) must be among the
# unproven ones.
define tracker_equiv_fails
	$(call tracker_equiv_patched,$(1),$(2),$(3))
	if ! grep -q 'are unproven' $(TRACKER_EQUIV_BUILD)/$(1)/status.txt; then \
	  tail -20 $(TRACKER_EQUIV_BUILD)/$(1).log; \
	  echo "$@: the check failed, but not on an unproven signal"; exit 1; fi
	grep -o 'Unproven \$$equiv [^ ]*: [^ ]*' $(TRACKER_EQUIV_BUILD)/$(1)/status.txt | awk '{print $$4}' \
	  | sed 's/_gold$$//; s/\[[0-9]*\]$$//' | sort -u > $(TRACKER_EQUIV_BUILD)/$(1)/unproven.txt
	if ! grep -qxF '$(4)' $(TRACKER_EQUIV_BUILD)/$(1)/unproven.txt; then \
	  echo "$@: $(4) is not among the unproven signals"; exit 1; fi
	@grep -A2 '^Found' $(TRACKER_EQUIV_BUILD)/$(1)/status.txt
	@tr '\n' ' ' < $(TRACKER_EQUIV_BUILD)/$(1)/unproven.txt; echo
	@echo "$@: the check failed on the tracker with $(3) as it should"
endef

# The check must stop ahead of the proof on the page register problem (fourth argument), and name the patched
# copy (fifth argument).
define tracker_equiv_fails_register
	$(call tracker_equiv_patched,$(1),$(2),$(3))
	if ! grep -F 'tracker-equiv: page register $(4): ' $(TRACKER_EQUIV_BUILD)/$(1).log | grep -qF '$(5)'; then \
	  tail -20 $(TRACKER_EQUIV_BUILD)/$(1).log; \
	  echo "$@: the check failed, but not with $(5) $(4)"; exit 1; fi
	@grep -o 'tracker-equiv: page register .*' $(TRACKER_EQUIV_BUILD)/$(1).log
	@echo "$@: the check failed on the tracker with $(3) as it should"
endef

# the second and third free entries change places in the allocation
tracker-equiv-fails:
	$(call tracker_equiv_fails,swapped,tracker_rank_swapped.patch,two ranks swapped,\free_entry)

# the page copy of entries 8 to 11 takes each lane from its neighbour (lanes 0 and 1, and 2 and 3, swapped)
tracker-equiv-fails-copy:
	$(call tracker_equiv_fails,copy,tracker_copy_wrong_lane.patch,a copy loading the wrong lane,\miss_page_group[2].vpn_q)

# the page copy of entries 12 to 15 loads each lane on its neighbour's miss
tracker-equiv-fails-enable:
	$(call tracker_equiv_fails,enable,tracker_copy_wrong_enable.patch,a copy loading on the wrong enable,\miss_page_group[3].vpn_q)

# the page copy of entries 8 to 11 is clocked by entry 8's gated clock
tracker-equiv-fails-clock:
	$(call tracker_equiv_fails_register,clock,tracker_copy_gated_clock.patch,a copy on a gated clock,not clocked by clk,tlb_tracker/miss_page_group[2].vpn_q)

# the page copy of entries 4 to 7 loads on the falling edge
tracker-equiv-fails-edge:
	$(call tracker_equiv_fails_register,edge,tracker_copy_falling_edge.patch,a copy on the falling edge,not on the rising edge,tlb_tracker/miss_page_group[1].vpn_q)

# every page copy is reset asynchronously
tracker-equiv-fails-reset:
	$(call tracker_equiv_fails_register,reset,tracker_copy_async_reset.patch,copies under reset,not a plain flop,tlb_tracker/miss_page_group[0].vpn_q)

# every address-space ID copy starts at zero
tracker-equiv-fails-init:
	$(call tracker_equiv_fails_register,init,tracker_copy_initial_value.patch,copies with an initial value,with an initial value,tlb_tracker/miss_page_group[0].asid_q)

# The page copy assertion must stop the bench on the tracker of tracker_copy_wrong_enable.patch. The bench is
# built with its own compile command from a patched copy of the RTL, and one short run is made.
TRACKER_ASSERT_BUILD := $(CHECKS_BUILD)/tracker_assert
TRACKER_ASSERT_RTL := $(patsubst rtl/%,$(TRACKER_ASSERT_BUILD)/rtl/%,$(BENCH_RTL))
TRACKER_ASSERT_RUN := latency

tracker-assert-fails: $(BENCH_RAM)
	rm -rf $(TRACKER_ASSERT_BUILD)
	mkdir -p $(TRACKER_ASSERT_BUILD)/rtl
	cp $(BENCH_RTL) $(TRACKER_ASSERT_BUILD)/rtl/
	patch -s $(TRACKER_ASSERT_BUILD)/rtl/tlb_tracker.sv tests/cases/tracker_copy_wrong_enable.patch
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module pokhara_tlb_tb \
	  -Mdir $(TRACKER_ASSERT_BUILD)/obj $(BENCH_RAM) $(BENCH_CELLS) $(TRACKER_ASSERT_RTL) $(BENCH_TB) \
	  > $(TRACKER_ASSERT_BUILD)/build.log 2>&1 || { tail -40 $(TRACKER_ASSERT_BUILD)/build.log; exit 1; }
	if $(TRACKER_ASSERT_BUILD)/obj/Vpokhara_tlb_tb $(bench_args_$(TRACKER_ASSERT_RUN)) +period_ns=1.25 \
	  > $(TRACKER_ASSERT_BUILD)/$(TRACKER_ASSERT_RUN).log 2>&1; then \
	  echo "$@: the bench run passed a tracker with a copy loading on the wrong enable"; exit 1; fi
	if ! grep -q 'Assertion failed in .*u_tracker\.copy_check\[3\]\.lane\[[0-3]\]\.copy_equal' \
	  $(TRACKER_ASSERT_BUILD)/$(TRACKER_ASSERT_RUN).log; then \
	  tail -20 $(TRACKER_ASSERT_BUILD)/$(TRACKER_ASSERT_RUN).log; \
	  echo "$@: the bench run failed, but not on the page copy assertion of group 3"; exit 1; fi
	@grep -m1 'Assertion failed' $(TRACKER_ASSERT_BUILD)/$(TRACKER_ASSERT_RUN).log
	@echo "$@: the bench run failed on the tracker with a copy loading on the wrong enable as it should"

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

# longest paths of the tracker in the flow's generic mapping; TRACKER_DEPTH_COMMIT takes the tracker of a commit
TRACKER_DEPTH_BUILD := $(CHECKS_BUILD)/tracker_depth
TRACKER_DEPTH_COMMIT ?=

.PHONY: tracker-depth
tracker-depth:
	rm -rf $(TRACKER_DEPTH_BUILD)
	mkdir -p $(TRACKER_DEPTH_BUILD)
	if [ -n "$(TRACKER_DEPTH_COMMIT)" ]; then git show $(TRACKER_DEPTH_COMMIT):rtl/tlb_tracker.sv; else cat rtl/tlb_tracker.sv; fi \
	  > $(TRACKER_DEPTH_BUILD)/tlb_tracker.sv
	TRACKER_DEPTH_DIR=$(TRACKER_DEPTH_BUILD) TRACKER_DEPTH_RTL=$(TRACKER_DEPTH_BUILD)/tlb_tracker.sv \
	  yosys -q -l $(TRACKER_DEPTH_BUILD)/yosys.log -c scripts/tracker_depth.tcl
	@for cone in all rank alloc claim; do \
	  printf 'tracker-depth: %-6s %s\n' $$cone "$$(grep -o 'length=[0-9]*' $(TRACKER_DEPTH_BUILD)/$$cone.txt)"; done
