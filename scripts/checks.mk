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
