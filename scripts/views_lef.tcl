read_db $::env(DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# The abstract covers each layer that holds shapes as one obstruction. The TSV field is a
# keep-out on every layer, cuts included, so its placement blockage is added to the
# obstructions on every routing and cut layer.
set block [ord::get_db_block]
# The field is the placement blockage on the north edge. The compact derivative also has a
# placement keep-out under it, which blocks no routing and is left out of the abstract.
set die_top [[$block getDieArea] yMax]
set blockages {}
foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] yMax] == $die_top} { lappend blockages $blockage }
}
if {[llength $blockages] != 1} { error "views_lef: [llength $blockages] placement blockages on the north edge, expected the TSV field alone" }
set box [[lindex $blockages 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set field [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value / double($dbu)}] }]
set obstructions {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    append obstructions "    LAYER [$layer getName] ;\n     RECT  [join $field] ;\n"
}

set channel [open $::env(LEF)]
set text [read $channel]
close $channel

# The supply pins on M1 to M6 are rails and straps that end at the die's edge. The die feeds
# the block on its M7 straps alone, so only those stay pins.
foreach net {VDD VSS} {
    if {![regexp -indices "\n  PIN $net\n.*?\n  END $net\n" $text range]} { error "views_lef: no pin $net in $::env(LEF)" }
    set pin [string range $text {*}$range]
    regsub -all {      LAYER M[1-6] ;\n(?:        RECT [^\n]*\n)*} $pin "" pin
    set text [string replace $text {*}$range $pin]
}

set name [$block getName]
if {![regsub "\n  END\nEND $name\n" $text "\n$obstructions  END\nEND $name\n" text]} {
    error "views_lef: no end of the obstructions in $::env(LEF)"
}
set channel [open $::env(LEF) w]
puts -nonewline $channel $text
close $channel
puts "views_lef: $::env(LEF) with the TSV field ([join $field {, }] um) on every routing and cut layer"
