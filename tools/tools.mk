# synthesis: gatesyn, by its own script
SYNTHESIS = gatesyn tools/synth.tcl

# layout: laypnr runs the flow's Tcl stages, on eight threads so that runs repeat, and sets its own
# options from the hooks
LAYOUT = laypnr -exit -no_splash -threads 8 -log
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# own checks of the layout and read-back of the views: laypnr reads the DEF that each stage writes
# beside its database, the final netlist with its extraction, and the views
LAYOUT_CHECK = laypnr -exit -no_splash -threads 8

# synthesis summary: the note with the cell count, the area and the estimated clock
synthesis_summary = grep -h "FLOW-040" $(1)

# equivalence: gatesyn writes the reference from the RTL without the scan outputs; eqcheck proves
# the synthesized netlist against it and the placed netlist against the synthesized one
REFERENCE = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out
EQUIVALENCE = eqcheck --config
EQUIVALENCE_JOBS = tools/eqcheck_synthesis.yaml tools/eqcheck_layout.yaml

# a layout with spare flops, which have no partner in the synthesized netlist, is proved against the
# RTL directly, with the registers free as in the proof of synthesis
EQUIVALENCE_PLACED_JOBS = tools/eqcheck_synthesis.yaml tools/eqcheck_placed.yaml

# netlist simulation: Poppy in four states from X, with the cells' specify blocks off. The name
# of the bench's top module follows the command.
SIMULATE_NETLIST = poppy sim -nospecify --timescale 1ns/1ps --top

# RTL simulation: Poppy in four states, with the specify blocks of the kit's clock gate cell off.
# The name of the bench's top module follows the command.
SIMULATE_RTL = poppy sim -nospecify --timescale 1ns/1ps --top

# ECO: eqcheck compares the released layout with the new synthesis, and its report gives the
# points that differ
ECO_POINTS = python3 tools/eco_points.py
ECO_POINTS_JOB = tools/eqcheck_eco_points.yaml
ECO_LAYOUT_JOB = tools/eqcheck_eco_layout.yaml

# one unit synthesized alone by gatesyn, for its size: output folder, module, parameters, sources
SYNTHESIS_UNIT = gatesyn tools/synth_unit.tcl

# the verdict line of eqcheck when it finds a difference, for the failing cases of the proofs
EQUIVALENCE_DIFFERENCE = Verdict: NOT-EQUIVALENT

# the flow's timer with the inputs of a gate that one net drives timed one at a time, as the
# sign-off's timer takes them, for the extraction comparison
TIMER_INPUTS_ALONE = tools/inputs_alone.tcl
