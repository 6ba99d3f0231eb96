# outline, fixed at RTL freeze: 52 % starting utilization, and the height of a raw macro over a
# guide macro with one row between them
export DIE_AREA = 0 0 486.648 251.91
export CORE_AREA = 0 0 486.648 251.91

# routing layers
# Signals and clocks stop at M6, and M7 carries the grid only. The pad layer lies right on M7
# with no cut between them, and the detailed router's track assignment takes the default via of
# the layer above every RECTONLY layer but the top one, which is null there, so it crashes on the
# first M7 guide.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# hooks
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_post.tcl

# keep-out between macros and rows
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
