# Command lines of the team's synthesis, layout, simulation and equivalence tools. The Makefile calls these
# variables and names no tool itself.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
EQUIV_JOB_TEMPLATE := $(TOOLS_DIR)/eqcheck_job.yaml.in

# synthesis: tools/synth.tcl reads its settings from the environment
RUN_SYNTHESIS = $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl
# a small block mapped onto the cells of one Liberty file, for the metal-only ECO ({verilog}, {lib}, {out})
CELL_MAP_COMMAND = $(SYNTH_TOOL) --top eco_logic --threads 1 --lib {lib} -o {out} {verilog}

# layout: one session per stage script, ending with the script
RUN_LAYOUT = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit

# equivalence: flat reference of the RTL without the scan outputs, then the job in its real folder
RUN_REFERENCE = $(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(LIB_FILES) $(MACRO_LIB_FILES)) \
    --remove-port scan_out --findings $(EQ_DIR)/ref/findings.txt -o $(EQ_DIR)/ref/ref.v $(EQ_RTL_FILES)
RUN_EQUIVALENCE = cd $(EQ_REAL_DIR) && $(EQUIV_TOOL) --config job.yaml
# the job file from the template (to standard output), and the verdict lines of a finished run in folder $(1)
WRITE_EQUIV_JOB = sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' \
    -e "s|@LIBS@|$$(printf "'%s', " $(LIB_FILES) $(MACRO_LIB_FILES) | sed 's/, $$//')|" $(EQUIV_JOB_TEMPLATE)
EQUIV_PASSED = grep -H 'Verdict: EQUIVALENT (exit 0)' $(1)/eqcheck.log
EQUIV_DIFFERS = grep -H 'Verdict: NOT-EQUIVALENT (exit 1)' $(1)/eqcheck.log
# a run that did not pass: a difference found, or no answer
EQUIV_REJECTED = grep -H -E 'Verdict: (NOT-EQUIVALENT \(exit 1\)|INCONCLUSIVE \(exit 2\))' $(1)/eqcheck.log

# simulation: four-state netlist runs with the kit's cell models and timing checks off; the file list and top follow
SIM_TOOL := poppy
RUN_NETLIST_SIM = $(SIM_TOOL) sim -nospecify --threads $(THREADS) --seed 1
# RTL runs at the bench's time scale, followed by the file list, top and plusargs
RUN_RTL_SIM = $(SIM_TOOL) sim --timescale 1ns/1ps --threads $(THREADS) --seed 1
# simulation from a given start state of the design's registers and memories, for $(1) = ones or randomN (seed N);
# the bench stays four-state and the results are checked against it
RTL_SIM_START = $(if $(filter ones,$(1)),--two-state=1,--two-state=random:$(patsubst random%,%,$(1))) \
    --two-state-module $(TOP)
