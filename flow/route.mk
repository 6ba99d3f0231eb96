export SKIP_INCREMENTAL_REPAIR = 0

# With full-width supply via stacks the router stalled near 150 violations (shorts against the
# stacks' M3 pads) by its eleventh iteration. The stacks are narrower now; the router stops after
# twenty iterations at most, and what is left goes to the ECO stage.
export DETAILED_ROUTE_END_ITERATION = 20

# margins of the repair after global route, set in the step's hook so that the clock tree step
# keeps its own
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
