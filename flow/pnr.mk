# Layout stages: floorplan, placement and global routing
#
# Included by the top Makefile after the tool settings, which give PNR (the
# layout tool with its thread count) and OPENROAD (for pictures and checks).

FLOORPLAN_VARIANT ?= split
PLACE_DENSITY ?= 0.6
PNR_DIR = $(BUILD)/pnr
NETLIST ?= $(BUILD)/synth/mersey_bvg.v
KIT ?= $(BUILD)/kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FUNC_SDC ?= constraints/mersey_bvg_func.sdc

PNR_ENV = BUILD=$(BUILD) KIT=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) \
  NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) FLOORPLAN_VARIANT=$(FLOORPLAN_VARIANT) \
  PLACE_DENSITY=$(PLACE_DENSITY) DONT_USE_CELLS='$(DONT_USE_CELLS)'
CHECK_ENV = BUILD=$(BUILD) KIT=$(KIT) LIMITS=signoff/mersey_bvg.limits.toml
PICTURE_ENV = QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) KIT=$(KIT)

FLOORPLAN_SCRIPTS = flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/pdn.tcl flow/bumps.tcl

.PHONY: floorplan place grt pictures check_floorplan test_check_floorplan

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.png
grt: $(PNR_DIR)/3_grt.odb $(PNR_DIR)/3_grt.congestion.png

# The variant and density are stamped, so that changing either rebuilds
# the layout.
$(PNR_DIR)/settings.stamp: FORCE | $(PNR_DIR)/
	@$(call content_stamp,,variant=$(FLOORPLAN_VARIANT) density=$(PLACE_DENSITY))

$(PNR_DIR)/1_floorplan.odb: $(NETLIST) $(FUNC_SDC) $(KIT)/macros.txt $(FLOORPLAN_SCRIPTS) $(PNR_DIR)/settings.stamp
	$(PNR_ENV) $(PNR) flow/floorplan.tcl > $(PNR_DIR)/1_floorplan.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/1_floorplan.log; exit 1; }

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/1_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/report.tcl
	$(PNR_ENV) $(PNR) flow/place.tcl > $(PNR_DIR)/2_place.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/2_place.log; exit 1; }

$(PNR_DIR)/3_grt.odb: $(PNR_DIR)/2_place.odb flow/grt.tcl flow/report.tcl
	$(PNR_ENV) $(PNR) flow/grt.tcl > $(PNR_DIR)/3_grt.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/3_grt.log; exit 1; }

$(PNR_DIR)/%.png: $(PNR_DIR)/%.odb flow/picture.tcl
	$(PICTURE_ENV) STAGE=$* $(OPENROAD) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/$*.picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$*.picture.log; exit 1; }

$(PNR_DIR)/3_grt.congestion.png: $(PNR_DIR)/3_grt.png

pictures: $(PNR_DIR)/2_place.png $(PNR_DIR)/3_grt.congestion.png

# Floorplan check of the placed design, and of the check itself on two
# broken copies: one macro moved out of the core, one pin on a wrong edge
check_floorplan: $(PNR_DIR)/2_place.odb
	$(CHECK_ENV) DEF=$(PNR_DIR)/2_place.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

test_check_floorplan: $(PNR_DIR)/2_place.odb
	$(CHECK_ENV) DEF=$(PNR_DIR)/2_place.def OUT=$(PNR_DIR)/check_bad \
	  $(OPENROAD) -no_splash -exit tests/cases/floorplan_check/break_layout.tcl
	@for case in "macro_out:FAIL macro " "pin_edge:FAIL pin sides"; do \
	  bad=$${case%%:*}; expected=$${case#*:}; \
	  $(CHECK_ENV) DEF=$(PNR_DIR)/check_bad/$$bad.def \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_bad/$$bad.log 2>&1; \
	  if [ $$? -eq 0 ] || ! grep -q "$$expected" $(PNR_DIR)/check_bad/$$bad.log; then \
	    echo "test_check_floorplan: $$bad was not refused as expected"; exit 1; \
	  fi; \
	  grep "^FAIL" $(PNR_DIR)/check_bad/$$bad.log; \
	done
	@echo "test_check_floorplan: both broken layouts refused"
