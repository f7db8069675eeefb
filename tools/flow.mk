# Tool commands and options, included by the Makefile and flow/pnr.mk

# No run takes more than eight threads
THREADS = 8

# Run-time kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KIT = $(BUILD)/kit
KIT_SETUP = tclsh scripts/kit_setup.tcl
KIT_MACRO_LIST = $(KIT)/macros.txt
KIT_MACROS = $(strip $(file <$(KIT_MACRO_LIST)))
KIT_MACRO_LEFS = $(foreach shape,$(KIT_MACROS),$(KIT)/lef/$(shape).lef)
KIT_MACRO_LIBS = $(foreach shape,$(KIT_MACROS),$(KIT)/lib/$(shape).lib)
KIT_LIBS_SS = $(strip $(file <$(KIT)/lib_SS.txt))
KIT_LIBS_TT = $(strip $(file <$(KIT)/lib_TT.txt))
KIT_LIBS_FF = $(strip $(file <$(KIT)/lib_FF.txt))
KIT_LEFS = $(strip $(file <$(KIT)/lef.txt))
KIT_GDS = $(strip $(file <$(KIT)/gds.txt))
KIT_CELL_MODELS = $(KIT)/verilog/asap7sc7p5t_cells.v

# Cells that no step may choose. DFFHQx4 has no scan twin, SDF* come in with
# the scan swap alone, the xp and x1p cells are barred for pin access as in
# the stock platform, and every flop stays LVT.
DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7* \
                 *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_ARGS = kit=$(KIT) threads=$(THREADS) $(foreach pattern,$(DONT_USE_CELLS),'dont_use=$(pattern)')
SYNTH_VERSION = $(shell $(SYNTH) --version)

# $(call synthesize,OUT,TOP,SDC,SOURCES)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_ARGS) out=$(1) top=$(2) sdc=$(3) $(4)

# $(call link_only,OUT,TOP,SOURCES): elaborate and link against the kit, no more
link_only = $(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_ARGS) out=$(1) top=$(2) stop=link $(3)

# Place and route
PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_VERSION = $(shell laypnr --version)

# Four-state simulation
SIM = poppy sim
SIM_ARGS = --threads $(THREADS) --timescale 1ns/1ps
SIM_VERSION = $(shell poppy --version)

# $(call four_state_run,TOP,SOURCES,PLUSARGS): compile and run in one step
four_state_run = $(SIM) $(SIM_ARGS) --top $(1) -v $(KIT_CELL_MODELS) $(2) $(3)

# Two-state simulation, built as sign-off builds the bench
VERILATOR = verilator
VERILATOR_ARGS = --binary --timing --timescale 1ns/1ps -j $(THREADS) \
                 -Wno-fatal -Wno-lint -Wno-style \
                 --x-initial unique --x-assign unique
TWO_STATE_VERSION = $(shell $(VERILATOR) --version)

# $(call two_state_build,TOP,SOURCES,FOLDER): the program is FOLDER/bench
two_state_build = $(VERILATOR) $(VERILATOR_ARGS) --top-module $(1) --Mdir $(3) -o bench \
                  -v $(KIT_CELL_MODELS) $(2)

# $(call two_state_run,PROGRAM,PLUSARGS)
two_state_run = $(1) +verilator+seed+1 $(2)

# $(call bench_verdict,LOG): no BENCH FAIL, and the bench's own last line is
# BENCH PASS. Verilator's closing lines begin with "- ".
bench_verdict = ! grep -q 'BENCH FAIL' $(1) && \
    test "$$(grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^[[:space:]]*$$' $(1) | tail -n 1)" = "BENCH PASS"


# Static timing
STA = sta -no_init -no_splash -threads $(THREADS) -exit

# Pictures and checks on layouts
OPENROAD = openroad -no_init -threads $(THREADS)

# GDS merge
GDS_MERGE = klayout -zz

PYTHON = python3
