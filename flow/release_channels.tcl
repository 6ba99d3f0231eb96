# The half-density channel blockages steer global placement only. The legalizer stalls on
# partial blockages, so they are removed once the cells have their global places.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr released
    }
}
puts "release_channels: $released channel blockages removed"

# port registers
source [file join $::env(FLOW_DIR) port_registers.tcl]

# spare cell groups, fixed before resizing and detailed placement and spliced into the chains
source [file join $::env(FLOW_DIR) spares.tcl]
