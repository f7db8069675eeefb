# Tool commands of the netlist checks, included by checks.mk

# Netlist simulation
# $(call netlist_sim_run,TOP,SOURCES,INCLUDE_FOLDERS,PLUSARGS): four-state
# run of a netlist from unknown, with paths and timing checks off
netlist_sim_run = $(SIM) $(SIM_ARGS) -nospecify --top $(1) $(addprefix +incdir+,$(3)) \
                  -v $(KIT_CELL_MODELS) $(2) $(4)

# Equivalence
# A job file takes its thread count as a key, not as an option.
EQUIV_JOB_RUN = eqcheck --config
EQUIV_VERSION = $(shell eqcheck --version)

# $(call equiv_reference,OUTPUT,TOP,LIBERTY,REMOVED_PORTS,SOURCES): the RTL
# as the checker's reference, with OUTPUT.boxes listing the macros
equiv_reference = $(SYNTH) ref --top $(2) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(4)) \
                  --findings $(1).findings -o $(1) $(5)

# $(call equiv_job,TOP,LIBERTY,CLOCKS,HELD_LOW,RESETS_LOW,BUDGET_S,HINTS):
# the job file on stdout. The reference and the netlist are in/ref.v and
# in/net.v below the folder that the checker runs in, because it refuses
# inputs in its own folder. Registers are matched by behaviour from the
# reset on, because a one-to-one match leaves some hundreds of them without
# a partner. The x of the reference's case defaults may take any value.
# Several clocks need control_rule off, which leaves glitches and crossings
# to the crossing check.
equiv_job = { \
    echo "input_paths:"; \
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(1)'"; \
    echo "verilog_design2_top: '$(1)'"; \
    echo "liberty_files:"; \
    printf "  - '%s'\n" $(2); \
    echo "mode: reset"; \
    echo "reset: {$$(printf '%s: 0\n' $(5) | paste -sd, - | sed 's/,/, /g')}"; \
    echo "reset_cycles: 4"; \
    echo "golden_x: dont_care"; \
    echo "coarse_cells: true"; \
    echo "clock: [$$(echo $(3) | sed 's/ /, /g')]"; \
    echo "constants: {$$(printf '%s: 0\n' $(4) | paste -sd, - | sed 's/,/, /g')}"; \
    echo "control_rule: off"; \
    $(if $(7),echo "hints: ['$(7)']";) \
    echo "budget_wall_s: $(6)"; \
    echo "threads: $(THREADS)"; \
    echo "report_json: 'report.json'"; \
    echo "log_file: 'equiv.log'"; \
    }

# $(call equiv_run,FOLDER): exit 0 equal, 1 different, 2 no answer, 3 to 5
# refused or not run. The folder is entered by its real path, because the
# checker refuses a path through a symbolic link.
equiv_run = cd "$$(readlink -f $(1))" && $(EQUIV_JOB_RUN) job.yaml

# $(call equiv_verdict,FOLDER): the checker's closing lines
equiv_verdict = grep -h -e 'Verdict:' -e 'Found difference' -e 'diagnosis: suspect' $(1)/run.log | head -n 8 \
                || tail -n 5 $(1)/run.log

# $(call equiv_differs_at,FOLDER,PORT): the checker reported PORT as different
equiv_differs_at = grep -q 'Found difference for PO: $(2) ' $(1)/run.log
