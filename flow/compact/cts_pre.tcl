# clock wires: the mean of M5 and M6, which carry the tree's long nets
set_wire_rc -clock -layers {M5 M6}

# the clk_pix trunk, its taps and the nets of the local trees
source [file join $::env(FLOW_DIR) compact trunk.tcl]
