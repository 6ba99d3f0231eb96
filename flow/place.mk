export PLACE_DENSITY = 0.60

# hooks
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/release_channels.tcl

# The logic fills a sixteenth of the free area, so congestion is local to the channel mouths,
# which the half-density channel blockages steer. The timing-driven passes took ten minutes each
# and multiplied the wire length by seven in the second one. Timing is repaired after placement
# and after the clock tree instead.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0

# spare flops keep their master through the placement's resizing
export POST_RESIZE_TCL = $(FLOW_DIR)/resize_post.tcl
