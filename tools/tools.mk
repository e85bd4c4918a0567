#==============================================================================
# tools.mk : commands of synthesis, layout, simulation and equivalence
#==============================================================================

SYNTH = gatesyn
PNR   = laypnr
SIM   = poppy
EQUIV = equiv

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

# With a run record the exit code also fails a run in which an SDC command failed
SYNTH_RUN = $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# Messages of the run, without the progress lines
SYNTH_EXCERPT = grep -E '^(ERROR|Warning|Note): \['

#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------

PNR_RUN = $(PNR) -exit

# Options of the router's own that a layout script takes by a procedure
ROUTE_HOOKS = tools/route_hooks.tcl

# Options of the repair's own that a level's settings take by a procedure
REPAIR_HOOKS = tools/repair_hooks.tcl

#------------------------------------------------------------------------------
# Equivalence
#------------------------------------------------------------------------------

EQUIV_RUN = tclsh tools/equivalence.tcl
