# Mersey-BVG build

BUILD ?= build

include tools/flow.mk

TOP = mersey_bvg
RTL = $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC = constraints/mersey_bvg_func.sdc
SDC_SHIFT = constraints/mersey_bvg_shift.sdc

BENCH_TOP = mersey_bvg_tb
BENCH_FILES = model/bvg_ref_pkg.sv $(sort $(wildcard model/sram/*.sv)) \
              $(wildcard tb/*_pkg.sv) tb/mersey_bvg_tb.sv

.PHONY: all kit synth test-withdrawn sim FORCE
.DELETE_ON_ERROR:

all: synth

FORCE:

%/:
	mkdir -p $@

# Content stamps
# A stamp lists the hashes of a stage's inputs and settings, and is replaced
# only when that list changes. Stages depend on stamps, so they rebuild when
# content changes, whatever the files' dates say.
# Each make writes its own temporary files, named by its process number, so
# that makes running side by side never read each other's half-written
# lists. The stamp names the settings file without that number.
MAKE_ID := $(shell echo $$PPID)

define content_stamp
$(file >$@.settings.$(MAKE_ID),$(2))
sha256sum $(1) $@.settings.$(MAKE_ID) > $@.sum.$(MAKE_ID)
sed 's|\.settings\.$(MAKE_ID)$$|.settings|' $@.sum.$(MAKE_ID) > $@.new.$(MAKE_ID)
rm -f $@.settings.$(MAKE_ID) $@.sum.$(MAKE_ID)
if cmp -s $@.new.$(MAKE_ID) $@; then rm -f $@.new.$(MAKE_ID); else mv -f $@.new.$(MAKE_ID) $@; fi
endef

# Kit
KIT_INPUTS = scripts/kit_setup.tcl \
             $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/* $(PLATFORM_DIR)/lef/* \
                               $(PLATFORM_DIR)/gds/* $(PLATFORM_DIR)/verilog/stdcell/*))

$(KIT).stamp: FORCE | $(BUILD)/
	@$(call content_stamp,$(KIT_INPUTS),$(KIT_SETUP) $(PLATFORM_DIR))

$(KIT)/done: $(KIT).stamp
	$(KIT_SETUP) $(PLATFORM_DIR) $(KIT)
	touch $@

$(KIT_MACRO_LIST) $(KIT_CELL_MODELS): $(KIT)/done ;

kit: $(KIT)/done

# Synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_INPUTS = $(RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl \
               $(KIT_MACRO_LIST) $(KIT)/lib_SS.txt $(KIT)/lef.txt \
               $(KIT_LIBS_SS) $(KIT_MACRO_LIBS) $(KIT_LEFS) $(KIT_MACRO_LEFS)

$(SYNTH_DIR)/inputs.stamp: $(KIT)/done FORCE | $(SYNTH_DIR)/
	@$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(call synthesize,$(SYNTH_DIR),$(TOP),$(SDC_FUNC)))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.stamp
	$(call synthesize,$(SYNTH_DIR),$(TOP),$(SDC_FUNC),$(RTL)) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/units.txt

synth: $(SYNTH_DIR)/$(TOP).v

# Withdrawn shape
# A design that instances fakeram_256x64 must fail to link, and the real
# design must link, against the same kit and the same synthesis script.
WITHDRAWN = $(BUILD)/test/withdrawn_shape

test-withdrawn: $(KIT)/done | $(WITHDRAWN)/
	! grep -qx fakeram_256x64 $(KIT_MACRO_LIST)
	! $(call link_only,$(WITHDRAWN),withdrawn_shape,tests/cases/withdrawn_shape/withdrawn_shape.sv) \
	    > $(WITHDRAWN)/withdrawn.log 2>&1
	grep -q fakeram_256x64 $(WITHDRAWN)/withdrawn.log
	$(call link_only,$(WITHDRAWN),$(TOP),$(RTL)) > $(WITHDRAWN)/design.log 2>&1 \
	    || { tail -n 20 $(WITHDRAWN)/design.log; exit 1; }
	@echo "test-withdrawn: fakeram_256x64 is refused and $(TOP) links"

# Simulation
# Each entry of bench.plusargs in design.json is one run, with the first
# clock's period added last, as sign-off runs the bench.
SIM_DIR = $(BUILD)/sim
SIM_SOURCES = $(RTL) $(BENCH_FILES)

$(SIM_DIR)/inputs.stamp: $(KIT)/done FORCE | $(SIM_DIR)/
	@$(call content_stamp,$(SIM_SOURCES) design.json $(KIT_CELL_MODELS),$(SIM_VERSION) $(TWO_STATE_VERSION) \
	    $(call four_state_run,$(BENCH_TOP)) $(call two_state_build,$(BENCH_TOP),,$(SIM_DIR)/two_state))

$(SIM_DIR)/runs.txt: $(SIM_DIR)/inputs.stamp
	$(PYTHON) -c 'import json, shlex; \
	    design = json.load(open("design.json")); \
	    period = design["clocks"][0]["period_ns"]; \
	    entries = design["bench"].get("plusargs") or [""]; \
	    [print(" ".join(shlex.split(entry) + ["+period_ns=%g" % period])) for entry in entries]' > $@

# $(call run_name,PLUSARGS): a file name for one run
run_name = $$(printf %s "$(1)" | tr -c 'A-Za-z0-9=.,-' '_')

$(SIM_DIR)/four_state.pass: $(SIM_DIR)/runs.txt
	rm -f $@ $(SIM_DIR)/four_state.*.log
	while IFS= read -r plusargs; do \
	    log=$(SIM_DIR)/four_state.$(call run_name,$$plusargs).log; \
	    $(call four_state_run,$(BENCH_TOP),$(SIM_SOURCES),$$plusargs) > $$log 2>&1 \
	        && $(call bench_verdict,$$log) \
	        || { echo "four-state run failed: $$plusargs (see $$log)"; exit 1; }; \
	    echo "four-state run passed: $$plusargs"; \
	done < $<
	touch $@

$(SIM_DIR)/two_state/bench: $(SIM_DIR)/inputs.stamp
	$(call two_state_build,$(BENCH_TOP),$(SIM_SOURCES),$(SIM_DIR)/two_state) \
	    > $(SIM_DIR)/two_state.build.log 2>&1 \
	    || { tail -n 20 $(SIM_DIR)/two_state.build.log; exit 1; }

$(SIM_DIR)/two_state.pass: $(SIM_DIR)/runs.txt $(SIM_DIR)/two_state/bench
	rm -f $@ $(SIM_DIR)/two_state.*.log
	while IFS= read -r plusargs; do \
	    log=$(SIM_DIR)/two_state.$(call run_name,$$plusargs).log; \
	    $(call two_state_run,$(SIM_DIR)/two_state/bench,$$plusargs) > $$log 2>&1 \
	        && $(call bench_verdict,$$log) \
	        || { echo "two-state run failed: $$plusargs (see $$log)"; exit 1; }; \
	    echo "two-state run passed: $$plusargs"; \
	done < $<
	touch $@

sim: $(SIM_DIR)/four_state.pass $(SIM_DIR)/two_state.pass

# Lane pipeline clock rule
# A checker bound into the scheduler compares the lanes' clock enable with
# the specification's rule at every edge of every bench run. The bench itself
# sees only the ports, and an idle lane's extra edges change none of them.
LANE_CLOCK_DIR = $(BUILD)/lane_clock
LANE_CLOCK_CHECKER = tests/lane_clock/lane_clock_check.sv
LANE_CLOCK_LINE = ^LANE CLOCK edges enabled [1-9][0-9]* stopped [1-9][0-9]* errors 0$$

# $(call lane_clock_runs,SOURCES,FOLDER)
lane_clock_runs = while IFS= read -r plusargs; do \
    log=$(2)/$(call run_name,$$plusargs).log; \
    $(call four_state_run,$(BENCH_TOP),$(1) $(LANE_CLOCK_CHECKER),$$plusargs) > $$log 2>&1 \
        && ! grep -q 'BENCH FAIL' $$log && grep -qx 'BENCH PASS' $$log && grep -q '$(LANE_CLOCK_LINE)' $$log \
        || { echo "lane clock check failed: $$plusargs (see $$log)"; exit 1; }; \
    echo "lane clock check passed: $$plusargs: $$(grep '^LANE CLOCK' $$log)"; \
  done < $(SIM_DIR)/runs.txt

.PHONY: check_lane_clock test_check_lane_clock

check_lane_clock: $(SIM_DIR)/runs.txt | $(LANE_CLOCK_DIR)/
	@$(call lane_clock_runs,$(SIM_SOURCES),$(LANE_CLOCK_DIR))

# The same check on a scheduler whose lane clock runs at every advancing edge
LANE_CLOCK_BAD = $(LANE_CLOCK_DIR)/always_on

test_check_lane_clock: $(SIM_DIR)/runs.txt | $(LANE_CLOCK_BAD)/
	sed 's/assign lane_enable = advance && (grant_valid/assign lane_enable = advance \&\& (1'"'"'b1 || grant_valid/' \
	    rtl/bvg_scheduler.sv > $(LANE_CLOCK_BAD)/bvg_scheduler.sv
	! cmp -s rtl/bvg_scheduler.sv $(LANE_CLOCK_BAD)/bvg_scheduler.sv
	@if ($(call lane_clock_runs,$(subst rtl/bvg_scheduler.sv,$(LANE_CLOCK_BAD)/bvg_scheduler.sv,$(SIM_SOURCES)),$(LANE_CLOCK_BAD))) \
	    > $(LANE_CLOCK_BAD)/runs.log 2>&1; then \
	  echo "test_check_lane_clock: the always-on lane clock was not refused"; exit 1; \
	fi
	@grep -h -m 1 'LANE CLOCK FAIL' $(LANE_CLOCK_BAD)/*.log | head -n 1
	@echo "test_check_lane_clock: the always-on lane clock was refused"

# Floorplan, placement, clock tree and routing
-include flow/pnr.mk
-include flow/handoff.mk

# Landing checks, as continuous integration runs them
.PHONY: ci
ci:
	scripts/ci.sh

# Own netlist checks: scan shift, four-state reset check, equivalence
include checks.mk

# Whole sign-off from the committed files: the layout to GDS, the sign-off
# command at every check, and the project's own checks of the targets that
# it does not measure. The run's figures go to runs/signoff.csv, which is
# committed. The own checks run even when the command fails, and the target
# fails if either does. It runs outside CI; its misses stand in
# tb/pending, the one list of open items.
# Jobs of the sign-off command. The machine has 47 GB: the release 1.0 run
# used four jobs and peaked at 32.3 GB with two CI trials beside it; the
# release 1.1 run used six, and its memory use was not logged.
SIGNOFF_JOBS ?= 3
SIGNOFF_MODE ?= --record

.PHONY: signoff release
signoff: final
	status=0; \
	signoff run signoff/mersey_bvg.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_MODE) || status=1; \
	$(MAKE) -k check_floorplan check_clock check_vt layout_gate checks || status=1; \
	exit $$status

# Release: the whole sign-off under the release bars, then the hand-off
# views and their checks. It fails if any part does. The release bars
# compare the figures with runs/signoff.csv, which a run of make signoff
# writes beforehand, and fail on any open item.
release: final
	status=0; \
	$(MAKE) signoff SIGNOFF_MODE=--release || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) -k handoff_checks || status=1; \
	exit $$status
