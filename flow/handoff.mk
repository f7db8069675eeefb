# Hand-off views of the routed block and their checks
#
# Included by the top Makefile after flow/pnr.mk. The views come from the
# layout in PNR_DIR. A finished layout elsewhere can be handed over without
# rebuilding it, for example
#   make handoff PNR_DIR=/path/pnr -o /path/pnr/final.odb -o /path/pnr/final.gds

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = ss tt ff
HANDOFF_ENV = KIT=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) HANDOFF_DIR=$(HANDOFF_DIR)

HANDOFF_VIEWS = $(HANDOFF_DIR)/mersey_bvg.gds $(HANDOFF_DIR)/mersey_bvg.lef \
  $(HANDOFF_DIR)/mersey_bvg.v $(HANDOFF_DIR)/mersey_bvg.phys.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mersey_bvg_$(corner).lib $(HANDOFF_DIR)/mersey_bvg_$(corner).spef) \
  $(HANDOFF_DIR)/sdc/mersey_bvg_func.sdc $(HANDOFF_DIR)/sdc/mersey_bvg_shift.sdc \
  $(HANDOFF_DIR)/mersey_bvg.constraints.rst $(HANDOFF_DIR)/mersey_bvg.scan.txt

.PHONY: handoff handoff_checks test_handoff_checks handoff_check_copies handoff_check_lef \
  handoff_check_liberty handoff_check_netlist handoff_check_spef handoff_check_scan

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# GDS, merged and filled, as sign-off reads it
$(HANDOFF_DIR)/mersey_bvg.gds: $(PNR_DIR)/final.gds | $(HANDOFF_DIR)/
	cp $< $@

# LEF abstract and netlists
$(HANDOFF_DIR)/mersey_bvg.lef $(HANDOFF_DIR)/mersey_bvg.v $(HANDOFF_DIR)/mersey_bvg.phys.v &: \
  $(PNR_DIR)/final.odb flow/handoff_layout.tcl | $(HANDOFF_WORK)/
	$(HANDOFF_ENV) $(PNR) flow/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/layout.log; exit 1; }

# Timing views by corner, from the functional SDC without its driving cells
$(HANDOFF_WORK)/func_model.sdc: $(SDC_FUNC) | $(HANDOFF_WORK)/
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(HANDOFF_DIR)/mersey_bvg_%.lib $(HANDOFF_DIR)/mersey_bvg_%.spef $(HANDOFF_WORK)/clock_%.txt: \
  $(PNR_DIR)/final.odb $(HANDOFF_WORK)/func_model.sdc flow/handoff_timing.tcl $(KIT)/done | $(HANDOFF_WORK)/
	$(HANDOFF_ENV) CORNER=$* MODEL_SDC=$(HANDOFF_WORK)/func_model.sdc $(PNR) flow/handoff_timing.tcl \
	  > $(HANDOFF_WORK)/timing_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }

# Constraints by mode, and the note of what the chip must supply
$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc | $(HANDOFF_DIR)/sdc/
	cp $< $@

$(HANDOFF_DIR)/mersey_bvg.constraints.rst: scripts/handoff_constraints.py $(SDC_FUNC) $(SDC_SHIFT) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clock_$(corner).txt)
	$(PYTHON) scripts/handoff_constraints.py --func $(SDC_FUNC) --shift $(SDC_SHIFT) \
	  --database "$(PNR_DIR)/final.odb" \
	  $(foreach corner,$(HANDOFF_CORNERS),--clock $(HANDOFF_WORK)/clock_$(corner).txt) > $@

# Scan description, traced in the hand-off netlist
HANDOFF_SCAN = $(HANDOFF_WORK)/scan

$(HANDOFF_SCAN)/chains.txt: $(HANDOFF_DIR)/mersey_bvg.v scripts/scan_chains.py | $(HANDOFF_SCAN)/
	$(call scan_record,$(HANDOFF_DIR)/mersey_bvg.v,$(HANDOFF_SCAN)) > $(HANDOFF_SCAN)/chains.log 2>&1 \
	  || { grep FAIL $(HANDOFF_SCAN)/chains.log; exit 1; }
	tail -n 1 $(HANDOFF_SCAN)/chains.log

$(HANDOFF_DIR)/mersey_bvg.scan.txt: $(HANDOFF_SCAN)/chains.txt scripts/handoff_scan.py $(SDC_FUNC) $(SDC_SHIFT)
	$(PYTHON) scripts/handoff_scan.py --chains $(HANDOFF_SCAN)/chains.txt --order $(HANDOFF_SCAN)/order.txt \
	  --func $(SDC_FUNC) --shift $(SDC_SHIFT) > $@

# Checks of the views
handoff_checks: handoff_check_copies handoff_check_lef handoff_check_liberty handoff_check_netlist \
  handoff_check_spef handoff_check_scan

# $(call handoff_copies,GDS,FUNC_SDC,SHIFT_SDC): each view equals its source
handoff_copies = $(PYTHON) scripts/handoff_check_copies.py $(PNR_DIR)/final.gds:$(1) \
  $(SDC_FUNC):$(2) $(SDC_SHIFT):$(3)

handoff_check_copies: $(HANDOFF_VIEWS)
	$(call handoff_copies,$(HANDOFF_DIR)/mersey_bvg.gds,$(HANDOFF_DIR)/sdc/mersey_bvg_func.sdc,$(HANDOFF_DIR)/sdc/mersey_bvg_shift.sdc)

handoff_check_lef: $(HANDOFF_DIR)/mersey_bvg.lef
	$(PYTHON) scripts/handoff_check_lef.py $< $(PNR_DIR)/final.def

# $(call handoff_liberty,CORNER,LIBERTY,LOG): the abstract's port arcs against
# the block's own timing at CORNER, passing on the last line alone
handoff_liberty = $(HANDOFF_ENV) CORNER=$(1) LIBERTY=$(2) MODEL_SDC=$(HANDOFF_WORK)/func_model.sdc \
  SPEF=$(HANDOFF_DIR)/mersey_bvg_$(1).spef $(PNR) scripts/handoff_check_liberty.tcl > $(3) 2>&1; \
  grep -e '^FAIL' -e '^handoff_check_liberty' $(3) | tail -n 12; \
  test "$$(tail -n 1 $(3))" = "handoff_check_liberty: $(1) passed"

handoff_check_liberty: $(HANDOFF_VIEWS)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_liberty,$$corner,$(HANDOFF_DIR)/mersey_bvg_$$corner.lib,$(HANDOFF_WORK)/check_liberty_$$corner.log) \
	    || exit 1; \
	done

# The logical netlist is proved equal to the RTL by the equivalence check
# of checks.mk, and the physical one must hold the same cells and nets.
handoff_check_netlist: $(HANDOFF_DIR)/mersey_bvg.v $(HANDOFF_DIR)/mersey_bvg.phys.v
	$(PYTHON) scripts/handoff_check_netlist.py $(HANDOFF_DIR)/mersey_bvg.v $(HANDOFF_DIR)/mersey_bvg.phys.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(HANDOFF_DIR)/mersey_bvg.v EQUIV_DIR=$(HANDOFF_WORK)/equiv

# $(call handoff_spef,CORNER,SPEF,LOG)
handoff_spef = $(HANDOFF_ENV) CORNER=$(1) SPEF=$(2) $(PNR) scripts/handoff_check_spef.tcl > $(3) 2>&1; \
  grep -e '^FAIL' -e '^handoff_check_spef' $(3) | tail -n 12; \
  test "$$(tail -n 1 $(3))" = "handoff_check_spef: $(1) passed"

handoff_check_spef: $(HANDOFF_VIEWS)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_spef,$$corner,$(HANDOFF_DIR)/mersey_bvg_$$corner.spef,$(HANDOFF_WORK)/check_spef_$$corner.log) \
	    || exit 1; \
	done

# The description against the chains traced in the layout's own netlist
HANDOFF_SCAN_CHECK = $(HANDOFF_WORK)/scan_check

handoff_check_scan: $(HANDOFF_DIR)/mersey_bvg.scan.txt | $(HANDOFF_SCAN_CHECK)/
	$(call scan_record,$(PNR_DIR)/final.v,$(HANDOFF_SCAN_CHECK)) > $(HANDOFF_SCAN_CHECK)/chains.log 2>&1 \
	  || { grep FAIL $(HANDOFF_SCAN_CHECK)/chains.log; exit 1; }
	$(PYTHON) scripts/handoff_check_scan.py $< --chains $(HANDOFF_SCAN_CHECK)/chains.txt \
	  --order $(HANDOFF_SCAN_CHECK)/order.txt --shift $(SDC_SHIFT) --func $(SDC_FUNC)

# Each check on broken views
HANDOFF_BAD = $(HANDOFF_WORK)/bad

# $(call refused,NAME,EXPECTED,LOG,COMMAND): COMMAND must fail and print EXPECTED
refused = if ( $(4) ) > $(3) 2>&1 || ! grep -q "$(2)" $(3); then \
    echo "test_handoff_checks: $(1) was not refused as expected (see $(3))"; exit 1; \
  fi; \
  grep -m 2 "$(2)" $(3)

test_handoff_checks: $(HANDOFF_VIEWS) | $(HANDOFF_BAD)/
	$(PYTHON) tests/cases/handoff_copies/edit_sdc.py $(HANDOFF_DIR)/sdc/mersey_bvg_func.sdc $(HANDOFF_BAD)/func_edited.sdc
	$(PYTHON) tests/cases/handoff_lef/break_lef.py $(HANDOFF_DIR)/mersey_bvg.lef $(HANDOFF_BAD)
	$(PYTHON) tests/cases/handoff_liberty/break_liberty.py $(HANDOFF_DIR)/mersey_bvg_ss.lib $(HANDOFF_BAD)
	$(PYTHON) tests/cases/handoff_netlist/drop_cell.py $(HANDOFF_DIR)/mersey_bvg.phys.v $(HANDOFF_BAD)/dropped_cell.phys.v
	$(PYTHON) tests/cases/handoff_spef/drop_net.py $(HANDOFF_DIR)/mersey_bvg_ss.spef $(HANDOFF_BAD)/dropped_net.spef
	$(PYTHON) tests/cases/handoff_scan/edit_length.py $(HANDOFF_DIR)/mersey_bvg.scan.txt $(HANDOFF_BAD)/short_chain.scan.txt
	@$(call refused,func_edited,FAIL .*differs from $(SDC_FUNC),$(HANDOFF_BAD)/copies.log,\
	  $(call handoff_copies,$(HANDOFF_DIR)/mersey_bvg.gds,$(HANDOFF_BAD)/func_edited.sdc,$(HANDOFF_DIR)/sdc/mersey_bvg_shift.sdc))
	@for case in "pin_edge:FAIL pin bk_valid edge east" "pin_missing:FAIL pin vw_ready missing"; do \
	  bad=$${case%%:*}; expected=$${case#*:}; \
	  $(call refused,$$bad,$$expected,$(HANDOFF_BAD)/$$bad.lef.log,\
	    $(PYTHON) scripts/handoff_check_lef.py $(HANDOFF_BAD)/$$bad.lef $(PNR_DIR)/final.def); \
	done
	@for case in "setup_shift:FAIL setup bk_data\[5\] fall" "arcs_missing:FAIL arcs vw_valid" \
	    "output_early:FAIL clock-to-output max vw_data\[251\] rise"; do \
	  bad=$${case%%:*}; expected=$${case#*:}; \
	  $(call refused,$$bad,$$expected,$(HANDOFF_BAD)/$$bad.lib.log,\
	    $(call handoff_liberty,ss,$(HANDOFF_BAD)/$$bad.lib,$(HANDOFF_BAD)/$$bad.lib.run.log)); \
	done
	@$(call refused,dropped_cell,FAIL .* missing from the physical netlist,$(HANDOFF_BAD)/dropped_cell.log,\
	  $(PYTHON) scripts/handoff_check_netlist.py $(HANDOFF_DIR)/mersey_bvg.v $(HANDOFF_BAD)/dropped_cell.phys.v)
	@$(call refused,dropped_net,FAIL unannotated,$(HANDOFF_BAD)/dropped_net.log,\
	  $(call handoff_spef,ss,$(HANDOFF_BAD)/dropped_net.spef,$(HANDOFF_BAD)/dropped_net.run.log))
	@$(call refused,short_chain,FAIL chain 3 length,$(HANDOFF_BAD)/short_chain.log,\
	  $(PYTHON) scripts/handoff_check_scan.py $(HANDOFF_BAD)/short_chain.scan.txt \
	    --chains $(HANDOFF_SCAN)/chains.txt --order $(HANDOFF_SCAN)/order.txt --shift $(SDC_SHIFT) --func $(SDC_FUNC))
	$(MAKE) --no-print-directory test_equiv EQUIV_NETLIST=$(HANDOFF_DIR)/mersey_bvg.v EQUIV_BAD_DIR=$(HANDOFF_BAD)/equiv
	@echo "test_handoff_checks: every broken view refused"
