# Clock wires are estimated with the mean of M6 and M7. The tree's long nets are routed there,
# and with the M5 model the arrivals estimated after the tree ran 18 to 55 ps later than the
# routed ones at FF, the raw buffer's tree most (second routed database). With M6 and M7 every
# tree's leaves came within 4 to 12 ps of the routed figures.
set_wire_rc -clock -layers {M6 M7}

# the clk_pix trunk, its taps and the nets of the local trees
source [file join $::env(FLOW_DIR) compact trunk.tcl]
