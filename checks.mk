# Checks of a layout netlist: scan shift, unknown outputs, equivalence

include tools/checks.mk

PNR_DIR ?= $(BUILD)/pnr
CHECK_DIR = $(BUILD)/checks
CHECK_THREADS = 4

# Any stage of the layout can be checked by naming its netlist
CHECK_NETLIST ?= $(PNR_DIR)/final.v
SRAM_MODELS = $(sort $(wildcard model/sram/*.sv))

.PHONY: checks test_checks scan_shift test_scan_shift xcheck test_xcheck equiv test_equiv

checks: scan_shift xcheck equiv
test_checks: test_scan_shift test_xcheck test_equiv

# Simulation copy of the netlist, without taps and other cells that have no pins
$(CHECK_DIR)/netlist.stamp: FORCE | $(CHECK_DIR)/
	@$(call content_stamp,$(CHECK_NETLIST) scripts/trim_netlist.py,$(CHECK_NETLIST))

$(CHECK_DIR)/netlist.v: $(CHECK_DIR)/netlist.stamp
	$(PYTHON) scripts/trim_netlist.py $(CHECK_NETLIST) $@

# Scan shift
# The chains are traced in a netlist and held to the lengths in the log of
# the last stitch, which is the one behind the clock tree. The shift test
# then runs on the checked netlist, by default the same one.
SCAN_DIR = $(CHECK_DIR)/scan
SCAN_RECORD_NETLIST ?= $(CHECK_NETLIST)
SCAN_FLOW_LOG ?= $(PNR_DIR)/4_cts.log
SCAN_SOURCES = $(SRAM_MODELS) scripts/scan_shift_tb.sv

# $(call scan_record,NETLIST,FOLDER)
scan_record = $(PYTHON) scripts/scan_chains.py $(1) --flow-log $(SCAN_FLOW_LOG) \
              --chains $(2)/chains.txt --order $(2)/order.txt --probes $(2)/scan_probes.svh

# $(call scan_shift_run,NETLIST,RECORD_FOLDER,LOG): passes on SCAN PASS in
# the log and no SCAN FAIL
scan_shift_run = $(call netlist_sim_run,scan_shift_tb,$(SCAN_SOURCES) $(1),$(2),+chains=$(2)/chains.txt) \
                 > $(3) 2>&1 && ! grep -q 'SCAN FAIL' $(3) && grep -q '^SCAN PASS' $(3)

$(SCAN_DIR)/record.stamp: FORCE | $(SCAN_DIR)/
	@$(call content_stamp,$(SCAN_RECORD_NETLIST) $(SCAN_FLOW_LOG) scripts/scan_chains.py,$(SCAN_RECORD_NETLIST))

$(SCAN_DIR)/chains.txt: $(SCAN_DIR)/record.stamp
	$(call scan_record,$(SCAN_RECORD_NETLIST),$(SCAN_DIR)) > $(SCAN_DIR)/chains.log 2>&1 \
	    || { grep FAIL $(SCAN_DIR)/chains.log; exit 1; }
	tail -n 1 $(SCAN_DIR)/chains.log

$(SCAN_DIR)/pass: THREADS = $(CHECK_THREADS)
$(SCAN_DIR)/pass: $(SCAN_DIR)/chains.txt $(CHECK_DIR)/netlist.v $(SCAN_SOURCES) $(KIT_CELL_MODELS)
	rm -f $@
	$(call scan_shift_run,$(CHECK_DIR)/netlist.v,$(SCAN_DIR),$(SCAN_DIR)/shift.log) \
	    || { grep -i -e '^SCAN' -e error $(SCAN_DIR)/shift.log | head -n 40; exit 1; }
	grep '^SCAN' $(SCAN_DIR)/shift.log
	touch $@

scan_shift: $(SCAN_DIR)/pass

# The shift test must refuse a chain that skips a flop and a chain that
# takes its scan input from another chain, and the tracing must refuse the
# first netlist on its own.
SCAN_BAD_DIR = $(SCAN_DIR)/bad

test_scan_shift: THREADS = $(CHECK_THREADS)
test_scan_shift: $(SCAN_DIR)/chains.txt $(CHECK_DIR)/netlist.v $(KIT_CELL_MODELS) | $(SCAN_BAD_DIR)/
	$(PYTHON) tests/cases/scan_chain/break_chain.py $(CHECK_DIR)/netlist.v $(SCAN_DIR)/order.txt $(SCAN_BAD_DIR)
	@for case in skip_flop:3 cross_chain:9; do \
	    bad=$${case%%:*}; chain=$${case#*:}; log=$(SCAN_BAD_DIR)/$$bad.log; \
	    if $(call scan_shift_run,$(SCAN_BAD_DIR)/$$bad.v,$(SCAN_DIR),$$log) \
	        || ! grep -q "^SCAN FAIL chain $$chain:" $$log; then \
	        echo "test_scan_shift: $$bad was not refused as expected (see $$log)"; exit 1; \
	    fi; \
	    grep "^SCAN FAIL chain $$chain:" $$log; \
	done
	@if $(call scan_record,$(SCAN_BAD_DIR)/skip_flop.v,$(SCAN_BAD_DIR)) > $(SCAN_BAD_DIR)/trace.log 2>&1; then \
	    echo "test_scan_shift: tracing took skip_flop.v"; exit 1; \
	fi
	@grep -m 3 FAIL $(SCAN_BAD_DIR)/trace.log
	@echo "test_scan_shift: both broken chains refused"

# Unknown control outputs
XCHECK_DIR = $(CHECK_DIR)/xcheck
XCHECK_SOURCES = $(SRAM_MODELS) scripts/xcheck_tb.sv

# $(call xcheck_run,NETLIST,LOG): passes on XCHECK PASS in the log and no
# XCHECK FAIL
xcheck_run = $(call netlist_sim_run,xcheck_tb,$(XCHECK_SOURCES) $(1)) \
             > $(2) 2>&1 && ! grep -q 'XCHECK FAIL' $(2) && grep -q '^XCHECK PASS' $(2)

$(XCHECK_DIR)/pass: THREADS = $(CHECK_THREADS)
$(XCHECK_DIR)/pass: $(CHECK_DIR)/netlist.v $(XCHECK_SOURCES) $(KIT_CELL_MODELS) | $(XCHECK_DIR)/
	rm -f $@
	$(call xcheck_run,$(CHECK_DIR)/netlist.v,$(XCHECK_DIR)/xcheck.log) \
	    || { grep -i -e '^XCHECK' -e error $(XCHECK_DIR)/xcheck.log | head -n 40; exit 1; }
	grep '^XCHECK' $(XCHECK_DIR)/xcheck.log
	touch $@

xcheck: $(XCHECK_DIR)/pass

# The check must refuse a netlist whose vw_valid flop has no reset
test_xcheck: THREADS = $(CHECK_THREADS)
test_xcheck: $(CHECK_DIR)/netlist.v $(XCHECK_SOURCES) $(KIT_CELL_MODELS) | $(XCHECK_DIR)/bad/
	$(PYTHON) tests/cases/xcheck/drop_reset.py $(CHECK_DIR)/netlist.v $(XCHECK_DIR)/bad/drop_reset.v
	@if $(call xcheck_run,$(XCHECK_DIR)/bad/drop_reset.v,$(XCHECK_DIR)/bad/drop_reset.log) \
	    || ! grep -q '^XCHECK FAIL vw_valid is x' $(XCHECK_DIR)/bad/drop_reset.log; then \
	    echo "test_xcheck: drop_reset was not refused as expected"; exit 1; \
	fi
	@grep -m 3 '^XCHECK FAIL' $(XCHECK_DIR)/bad/drop_reset.log
	@echo "test_xcheck: the flop without reset is refused"

# Equivalence
# The netlist is compared with the RTL in function mode. Scan enable is held
# low and scan_out, which the RTL ties to zero, is taken off both sides.
# The macros are compared at their pins.
EQUIV_NETLIST ?= $(CHECK_NETLIST)
EQUIV_DIR = $(CHECK_DIR)/equiv
EQUIV_BUDGET_S = 900
EQUIV_CLOCKS = clk pclk
EQUIV_HELD_LOW = scan_en
EQUIV_RESETS_LOW = rst_n presetn
EQUIV_REMOVED_PORTS = scan_out
EQUIV_LIBERTY = $(realpath $(KIT_LIBS_SS) $(KIT_MACRO_LIBS))

# The inner stages that synthesis writes beside the netlist guide the search.
# The checker believes nothing in them, but without them a proof of the
# whole block takes many times longer.
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_HINTS_FOUND = $(if $(wildcard $(EQUIV_HINTS)/ladder.txt),$(realpath $(EQUIV_HINTS)))

$(EQUIV_DIR)/inputs.stamp: $(KIT)/done FORCE | $(EQUIV_DIR)/in/
	@$(call content_stamp,$(RTL) $(EQUIV_NETLIST) scripts/trim_netlist.py tools/checks.mk,$(EQUIV_NETLIST) $(EQUIV_HINTS_FOUND) $(EQUIV_BUDGET_S) $(SYNTH_VERSION) $(EQUIV_VERSION))

# Only exit 0 passes. No answer within the budget is a failure.
$(EQUIV_DIR)/pass: THREADS = $(CHECK_THREADS)
$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.stamp
	rm -f $@ $(EQUIV_DIR)/equiv.log $(EQUIV_DIR)/report.json $(EQUIV_DIR)/status.txt
	$(call equiv_reference,$(EQUIV_DIR)/in/ref.v,$(TOP),$(EQUIV_LIBERTY),$(EQUIV_REMOVED_PORTS),$(RTL)) \
	    > $(EQUIV_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }
	$(PYTHON) scripts/trim_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v $(addprefix --drop-port ,$(EQUIV_REMOVED_PORTS))
	$(call equiv_job,$(TOP),$(EQUIV_LIBERTY),$(EQUIV_CLOCKS),$(EQUIV_HELD_LOW),$(EQUIV_RESETS_LOW),$(EQUIV_BUDGET_S),$(EQUIV_HINTS_FOUND)) \
	    > $(EQUIV_DIR)/job.yaml
	@start=$$(date +%s); status=0; \
	( $(call equiv_run,$(EQUIV_DIR)) ) > $(EQUIV_DIR)/run.log 2>&1 || status=$$?; \
	echo "equivalence: $(EQUIV_NETLIST): exit $$status after $$(( $$(date +%s) - start )) s" | tee $(EQUIV_DIR)/status.txt; \
	$(call equiv_verdict,$(EQUIV_DIR)); \
	test $$status -eq 0
	touch $@

equiv: $(EQUIV_DIR)/pass

# The check must find the netlist different at apb_slverr when that output
# is inverted. Only a verdict of not equal counts, not a refusal or no
# answer, so the netlist itself must pass first.
EQUIV_BAD_DIR = $(CHECK_DIR)/equiv_bad

test_equiv: | $(EQUIV_BAD_DIR)/
	$(PYTHON) tests/cases/equiv/invert_output.py $(EQUIV_NETLIST) $(EQUIV_BAD_DIR)/inverted.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv \
	    EQUIV_NETLIST=$(EQUIV_BAD_DIR)/inverted.v EQUIV_DIR=$(EQUIV_BAD_DIR); then \
	    echo "test_equiv: the inverted netlist passed"; exit 1; \
	fi
	@grep -q 'exit 1 ' $(EQUIV_BAD_DIR)/status.txt \
	    || { echo "test_equiv: the checker gave no verdict of not equal"; exit 1; }
	@$(call equiv_differs_at,$(EQUIV_BAD_DIR),apb_slverr) \
	    || { echo "test_equiv: the difference found is not at apb_slverr"; exit 1; }
	@echo "test_equiv: the inverted netlist is refused at apb_slverr"
