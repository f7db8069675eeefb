# Layout stages: floorplan, placement and global routing
#
# Included by the top Makefile after the tool settings, which give PNR (the
# layout tool with its thread count) and OPENROAD (for pictures and checks).

PLACE_DENSITY ?= 0.6
# VDD straps on M6 over the lane macro row (flow/pdn.tcl), on from release
# 1.2 (run record "Release 1.2"); 0 leaves them out, as releases 1.0 and
# 1.1 were built.
LANE_ROW_STRAPS ?= 1
PNR_DIR = $(BUILD)/pnr
NETLIST ?= $(BUILD)/synth/mersey_bvg.v
KIT ?= $(BUILD)/kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FUNC_SDC ?= constraints/mersey_bvg_func.sdc

LAYOUT_HOOKS = tools/layout_hooks.tcl
PNR_ENV = BUILD=$(BUILD) KIT=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) \
  PLACE_DENSITY=$(PLACE_DENSITY) LANE_ROW_STRAPS=$(LANE_ROW_STRAPS) DONT_USE_CELLS='$(DONT_USE_CELLS)'
CHECK_ENV = BUILD=$(BUILD) KIT=$(KIT) LIMITS=signoff/mersey_bvg.limits.toml
PICTURE_ENV = QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) KIT=$(KIT)

FLOORPLAN_SCRIPTS = flow/setup.tcl flow/port_budgets.tcl $(LAYOUT_HOOKS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/pdn.tcl flow/bumps.tcl

.PHONY: floorplan place grt cts route final pictures clock_tree_report check_floorplan test_check_floorplan check_clock test_check_clock check_vt test_check_vt check_bumps test_check_bumps check_spares test_check_spares

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.png
grt: $(PNR_DIR)/3_grt.odb $(PNR_DIR)/3_grt.congestion.png
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/6_eco.odb
final: $(PNR_DIR)/final.gds

# The placement density and the lane row straps are stamped, so that
# changing them rebuilds the layout.
$(PNR_DIR)/settings.stamp: FORCE | $(PNR_DIR)/
	@$(call content_stamp,,density=$(PLACE_DENSITY)$(if $(filter 1,$(LANE_ROW_STRAPS)), lane_row_straps=1))

$(PNR_DIR)/1_floorplan.odb: $(NETLIST) $(FUNC_SDC) $(KIT)/macros.txt $(FLOORPLAN_SCRIPTS) $(PNR_DIR)/settings.stamp
	$(PNR_ENV) $(PNR) flow/floorplan.tcl > $(PNR_DIR)/1_floorplan.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/1_floorplan.log; exit 1; }

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/1_floorplan.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl \
  flow/scan_chains.tcl flow/vt_share.tcl flow/report.tcl
	$(PNR_ENV) $(PNR) flow/place.tcl > $(PNR_DIR)/2_place.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/2_place.log; exit 1; }

$(PNR_DIR)/3_grt.odb: $(PNR_DIR)/2_place.odb flow/grt.tcl flow/report.tcl
	$(PNR_ENV) $(PNR) flow/grt.tcl > $(PNR_DIR)/3_grt.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/3_grt.log; exit 1; }

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/2_place.odb flow/cts.tcl flow/scan_chains.tcl flow/spares.tcl flow/vt_share.tcl \
  flow/report.tcl
	$(PNR_ENV) $(PNR) flow/cts.tcl > $(PNR_DIR)/4_cts.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/4_cts.log; exit 1; }

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/4_cts.odb flow/route.tcl flow/vt_share.tcl flow/report.tcl
	$(PNR_ENV) $(PNR) flow/route.tcl > $(PNR_DIR)/5_route.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/5_route.log; exit 1; }

# Hold repair on the routed wires, without moving a cell
$(PNR_DIR)/6_eco.odb: $(PNR_DIR)/5_route.odb flow/hold_eco.tcl
	$(PNR_ENV) $(PNR) flow/hold_eco.tcl > $(PNR_DIR)/6_eco.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/6_eco.log; exit 1; }

$(PNR_DIR)/final.odb: $(PNR_DIR)/6_eco.odb flow/final.tcl flow/report.tcl
	$(PNR_ENV) $(PNR) flow/final.tcl > $(PNR_DIR)/final.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/final.log; exit 1; }

# GDS merge of the final DEF with the kit's cell GDS
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb flow/gds_merge.py
	KIT=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) $(GDS_MERGE) -r flow/gds_merge.py \
	  > $(PNR_DIR)/gds_merge.log 2>&1 || { tail -20 $(PNR_DIR)/gds_merge.log; exit 1; }

# Clock tree check of the final layout, and of the check itself on the
# tree with a limit it cannot meet
CLOCK_CHECK_ENV = KIT=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) FUNC_SDC=$(FUNC_SDC)

check_clock: $(PNR_DIR)/final.odb
	$(CLOCK_CHECK_ENV) DEF=$(PNR_DIR)/final.def $(OPENROAD) -no_splash -exit scripts/check_clock.tcl

# The tree by level for the latest sinks, and its clock gates and buffers
clock_tree_report: $(PNR_DIR)/final.odb
	$(CLOCK_CHECK_ENV) DEF=$(PNR_DIR)/final.def $(OPENROAD) -no_splash -exit scripts/clock_tree_report.tcl \
	  > $(PNR_DIR)/clock_tree_report.log 2>&1 || { tail -20 $(PNR_DIR)/clock_tree_report.log; exit 1; }
	grep -v '^\[' $(PNR_DIR)/clock_tree_report.log > $(PNR_DIR)/clock_tree_report.txt

test_check_clock: $(PNR_DIR)/4_cts.odb
	@$(CLOCK_CHECK_ENV) DEF=$(PNR_DIR)/4_cts.def \
	  $(OPENROAD) -no_splash -exit tests/cases/clock_check/low_limit.tcl > $(PNR_DIR)/check_clock_low.log 2>&1; \
	if [ $$? -eq 0 ] || ! grep -q "^FAIL insertion" $(PNR_DIR)/check_clock_low.log; then \
	  echo "test_check_clock: a tree over the lowered limit was not refused"; exit 1; \
	fi; \
	grep "^FAIL insertion" $(PNR_DIR)/check_clock_low.log; \
	echo "test_check_clock: the lowered limit was refused"

$(PNR_DIR)/%.png: $(PNR_DIR)/%.odb flow/picture.tcl
	$(PICTURE_ENV) STAGE=$* $(OPENROAD) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/$*.picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$*.picture.log; exit 1; }

$(PNR_DIR)/3_grt.congestion.png: $(PNR_DIR)/3_grt.png

pictures: $(PNR_DIR)/2_place.png $(PNR_DIR)/3_grt.congestion.png $(PNR_DIR)/final.png

# Floorplan check of the placed design, and of the check itself on three
# broken copies: one macro moved out of the core, rst_n one track from clk,
# one pin on a wrong edge
check_floorplan: $(PNR_DIR)/2_place.odb
	$(CHECK_ENV) DEF=$(PNR_DIR)/2_place.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

test_check_floorplan: $(PNR_DIR)/2_place.odb
	$(CHECK_ENV) DEF=$(PNR_DIR)/2_place.def OUT=$(PNR_DIR)/check_bad \
	  $(OPENROAD) -no_splash -exit tests/cases/floorplan_check/break_layout.tcl
	@for case in "macro_out:FAIL macro " "rst_place:FAIL pin place rst_n" "pin_edge:FAIL pin sides"; do \
	  bad=$${case%%:*}; expected=$${case#*:}; \
	  $(CHECK_ENV) DEF=$(PNR_DIR)/check_bad/$$bad.def \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_bad/$$bad.log 2>&1; \
	  if [ $$? -eq 0 ] || ! grep -q "$$expected" $(PNR_DIR)/check_bad/$$bad.log; then \
	    echo "test_check_floorplan: $$bad was not refused as expected"; exit 1; \
	  fi; \
	  grep "^FAIL" $(PNR_DIR)/check_bad/$$bad.log; \
	done
	@echo "test_check_floorplan: all three broken layouts refused"

# Bump feed points: the committed copy that sign-off reads against the
# floorplan's file, and the check itself on a copy with one point moved
BUMPS_FILE = signoff/mersey_bvg.bumps.toml

check_bumps: $(PNR_DIR)/1_floorplan.odb
	scripts/check_bumps.sh $(PNR_DIR)/power_sources.toml $(BUMPS_FILE)

test_check_bumps: $(PNR_DIR)/1_floorplan.odb
	@mkdir -p $(PNR_DIR)/bumps_bad
	sed '0,/\["M9", /s/\["M9", \([0-9]*\)\./["M9", 1\1./' $(BUMPS_FILE) > $(PNR_DIR)/bumps_bad/bumps.toml
	@if scripts/check_bumps.sh $(PNR_DIR)/power_sources.toml $(PNR_DIR)/bumps_bad/bumps.toml \
	    > $(PNR_DIR)/bumps_bad/check.log 2>&1 || ! grep -q "^FAIL bumps" $(PNR_DIR)/bumps_bad/check.log; then \
	  echo "test_check_bumps: the copy with one point moved was not refused"; exit 1; \
	fi
	@head -n 4 $(PNR_DIR)/bumps_bad/check.log

# Landing gate on the routed layout, and the gate itself on broken reports
layout_gate: $(PNR_DIR)/final.odb
	tclsh scripts/layout_gate.tcl $(PNR_DIR)

test_layout_gate: $(PNR_DIR)/final.odb
	tests/cases/layout_gate/break_reports.sh $(PNR_DIR) $(PNR_DIR)/gate_bad
	@for case in "marker:FAIL router_drc" "slack:FAIL flow_setup_slack"; do \
	  bad=$${case%%:*}; expected=$${case#*:}; \
	  tclsh scripts/layout_gate.tcl $(PNR_DIR)/gate_bad/$$bad /dev/null > $(PNR_DIR)/gate_bad/$$bad.log 2>&1; \
	  if [ $$? -eq 0 ] || ! grep -q "$$expected" $(PNR_DIR)/gate_bad/$$bad.log; then \
	    echo "test_layout_gate: $$bad was not refused as expected"; exit 1; \
	  fi; \
	  grep "^FAIL" $(PNR_DIR)/gate_bad/$$bad.log; \
	done
	@echo "test_layout_gate: both broken reports refused"

# SLVT share of the routed netlist, and of the check itself on a copy in
# which every LVT cell is swapped for its SLVT twin
SLVT_LIMIT_PCT = 32

check_vt: $(PNR_DIR)/final.odb
	$(PYTHON) scripts/check_vt.py $(PNR_DIR)/final.v --limit-pct $(SLVT_LIMIT_PCT)

test_check_vt: $(PNR_DIR)/final.odb
	@mkdir -p $(PNR_DIR)/vt_bad
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(PNR_DIR)/final.v > $(PNR_DIR)/vt_bad/final.v
	@if $(PYTHON) scripts/check_vt.py $(PNR_DIR)/vt_bad/final.v --limit-pct $(SLVT_LIMIT_PCT) \
	    > $(PNR_DIR)/vt_bad/check.log 2>&1 || ! grep -q "^FAIL vt" $(PNR_DIR)/vt_bad/check.log; then \
	  echo "test_check_vt: the SLVT-heavy netlist was not refused"; exit 1; \
	fi
	@cat $(PNR_DIR)/vt_bad/check.log
	@echo "test_check_vt: the SLVT-heavy netlist was refused"

# Estimates for comparing layouts of one netlist while choosing a change;
# sign-off's power and IR checks give the figures. ACTIVITY is a sign-off
# run's activity/activity.tcl and POWER_TABLE its power/instances.tsv.
ESTIMATE_STAGE ?= final
MACRO_MW ?= fakeram7_64x256=1.5 fakeram7_128x64=0.8 fakeram7_256x32=0.6

.PHONY: power_estimate drop_estimate
power_estimate: $(PNR_DIR)/$(ESTIMATE_STAGE).odb
	$(PNR_ENV) STAGE=$(ESTIMATE_STAGE) ACTIVITY=$(ACTIVITY) $(PNR) flow/power_estimate.tcl

drop_estimate: $(PNR_DIR)/$(ESTIMATE_STAGE).odb
	for net in VDD VSS; do \
	  $(PNR_ENV) STAGE=$(ESTIMATE_STAGE) NET=$$net OUT=$(PNR_DIR)/drop_estimate POWER_TABLE=$(POWER_TABLE) \
	    MACRO_MW='$(MACRO_MW)' SOURCES=$(PNR_DIR)/power_sources.toml $(PNR) flow/drop_estimate.tcl \
	    > $(PNR_DIR)/drop_estimate.$$net.log 2>&1 || exit 1; \
	  grep 'Percentage drop' $(PNR_DIR)/drop_estimate.$$net.log | sed "s/^/$$net /"; \
	done

# Spare cells of the final layout: reach, mix, ties and Vt, and the check
# itself on a copy with one group taken out
# $(call spare_check,DEF)
spare_check = $(PYTHON) scripts/check_spares.py $(1) --lef $(KIT_LEFS)

check_spares: $(PNR_DIR)/final.odb
	$(call spare_check,$(PNR_DIR)/final.def)

test_check_spares: $(PNR_DIR)/final.odb
	@mkdir -p $(PNR_DIR)/spares_bad
	$(PYTHON) tests/cases/spares/drop_group.py $(PNR_DIR)/final.def $(PNR_DIR)/spares_bad/final.def
	@if $(call spare_check,$(PNR_DIR)/spares_bad/final.def) > $(PNR_DIR)/spares_bad/check.log 2>&1 \
	    || ! grep -q "^FAIL reach" $(PNR_DIR)/spares_bad/check.log; then \
	  echo "test_check_spares: the layout without a spare group was not refused"; exit 1; \
	fi
	@grep "^FAIL" $(PNR_DIR)/spares_bad/check.log
	@echo "test_check_spares: the layout without a spare group was refused"

# Metal-only change on the final layout
# A patch (make eco PATCH=eco/NAME.tcl) goes onto the base's routed
# database in a folder of its own, build/eco/NAME; the base's folder is
# only read. A patch names the nets and spares of the layout that it was
# written for. Sign-off of the change:
# signoff run signoff/mersey_bvg_eco.toml -D layout=build/eco/NAME
ECO_NAME = $(basename $(notdir $(PATCH)))
ECO_DIR = $(BUILD)/eco/$(ECO_NAME)

ifneq ($(filter eco,$(MAKECMDGOALS)),)
ifeq ($(PATCH),)
$(error make eco needs the patch: make eco PATCH=eco/NAME.tcl)
endif
endif

.PHONY: eco
eco: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.odb: $(PNR_DIR)/final.odb flow/eco.tcl $(PATCH)
	mkdir -p $(ECO_DIR)
	$(PNR_ENV) ECO_DIR=$(ECO_DIR) PATCH=$(PATCH) $(PNR) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	cp $(PNR_DIR)/power_sources.toml $(ECO_DIR)/power_sources.toml
	grep -v '^\[' $(ECO_DIR)/eco.rpt

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/gds_merge.py
	KIT=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(ECO_DIR) $(GDS_MERGE) -r flow/gds_merge.py \
	  > $(ECO_DIR)/gds_merge.log 2>&1 || { tail -20 $(ECO_DIR)/gds_merge.log; exit 1; }

# Hold buffers of the final layout by the stage that added them and by
# where they sit (ports, scan hops, macro inputs, other)
.PHONY: hold_buffer_report
hold_buffer_report: $(PNR_DIR)/final.odb
	$(PYTHON) scripts/hold_buffers.py --netlist $(PNR_DIR)/final.v --stage cts=$(PNR_DIR)/4_cts.def \
	  --stage route=$(PNR_DIR)/5_route.def --stage eco=$(PNR_DIR)/final.def > $(PNR_DIR)/hold_buffers.txt
	head -n 12 $(PNR_DIR)/hold_buffers.txt
