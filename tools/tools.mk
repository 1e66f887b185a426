# synthesis: gatesyn, by its own script
SYNTHESIS = gatesyn tools/synth.tcl

# layout: laypnr runs the flow's Tcl stages, on eight threads so that runs repeat
LAYOUT = laypnr -exit -no_splash -threads 8 -log

# equivalence: gatesyn writes the reference from the RTL without the scan outputs; eqcheck proves
# the synthesized netlist against it and the placed netlist against the synthesized one
REFERENCE = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out
EQUIVALENCE = eqcheck --config
EQUIVALENCE_JOBS = tools/eqcheck_synthesis.yaml tools/eqcheck_layout.yaml
