set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# place_macro puts the pins on the M4 tracks, which can lift a macro past the die: step it back
# by whole track pitches
proc place_inside {inst x y orient} {
    set die [[ord::get_db_block] getDieArea]
    set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orient
    set over [expr {[[$inst getBBox] yMax] - [$die yMax]}]
    if {$over > 0} {
        lassign [$inst getLocation] origin_x origin_y
        $inst setPlacementStatus PLACED
        $inst setLocation $origin_x [expr {$origin_y - int(ceil(double($over) / $pitch)) * $pitch}]
    }
}

# macros by master, numbered as the RTL numbers them
set raw_banks {}
set guide_banks {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram7_2048x39 {
            if {![regexp {u_group(\d+)\W+u_bank(\d+)\W} $name -> group bank]} {
                error "macros: cannot number raw bank $name"
            }
            dict set raw_banks [expr {4 * $group + $bank}] $inst
        }
        fakeram_256x128 {
            if {![regexp {u_guide_buffer\W+u_bank(\d+)\W} $name -> bank]} {
                error "macros: cannot number guide bank $name"
            }
            dict set guide_banks $bank $inst
        }
    }
}
if {[dict size $raw_banks] != 16 || [dict size $guide_banks] != 4} {
    error "macros: found [dict size $raw_banks] raw and [dict size $guide_banks] guide banks, expected 16 and 4"
}

# raw banks: two halves of four facing pairs along the north edge, flush with the east and west
# edges. R180 on the west and MX on the east of each pair put clk, ce_in, we_in and addr_in at
# the south mouth of the shared channel, beside the registers that drive them.
set raw_master [[dict get $raw_banks 0] getMaster]
set raw_width [$raw_master getWidth]
set raw_height [$raw_master getHeight]
set raw_channel [expr {9 * $dbu}]
set pair_width [expr {2 * $raw_width + $raw_channel}]
set half_width [expr {4 * $pair_width}]
set raw_y [expr {[$die yMax] - $raw_height}]
set raw_channels {}

foreach half {west east} first_bank {0 8} {
    set half_x [expr {$half eq "west" ? [$die xMin] : [$die xMax] - $half_width}]
    for {set pair 0} {$pair < 4} {incr pair} {
        set x [expr {$half_x + $pair * $pair_width}]
        set left [dict get $raw_banks [expr {$first_bank + 2 * $pair}]]
        set right [dict get $raw_banks [expr {$first_bank + 2 * $pair + 1}]]
        place_inside $left $x $raw_y R180
        set x [expr {$x + $raw_width + $raw_channel}]
        place_inside $right $x $raw_y MX
        lappend raw_channels [list [expr {$x - $raw_channel}] $raw_y $x [$die yMax]]
    }
}

# Compact derivative. Guide banks: two facing pairs in the centre column, directly under the TSV
# field (1 um below it), with equal gaps between the raw halves and the pairs. R180 on the west and MX on the east
# of each pair face the pins into the channel, with clk and addr_in at its south mouth toward the
# centre logic in the pocket below.
set guide_master [[dict get $guide_banks 0] getMaster]
set guide_width [$guide_master getWidth]
set guide_height [$guide_master getHeight]
set guide_channel [expr {16 * $dbu}]
set guide_pair [expr {2 * $guide_width + $guide_channel}]
set column_x1 [expr {[$die xMin] + $half_width}]
set column_x2 [expr {[$die xMax] - $half_width}]
set gap [expr {(($column_x2 - $column_x1) - 2 * $guide_pair) / 3}]
if {$gap < 0} { error "macros: the centre column ([microns [expr {$column_x2 - $column_x1}]] um) holds no two guide pairs" }
# the TSV field's south edge, from the floorplan step's hard blockage on the north edge
set field_y ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] == [$die yMax] && [$blockage getMaxDensity] == 0} { set field_y [$box yMin] }
}
if {$field_y eq ""} { error "macros: no TSV field blockage on the north edge" }
# The pairs' top edges stand 1 um below the field. Flush with it, each macro's top read data pin
# (read_data*[0], 0.05 um from its top edge) was reached by the router within spacing of the
# field's obstruction on M4 and M5, five markers that no routing pass could clear (release run of
# a50e0d5, run 62).
set guide_gap [expr {1 * $dbu}]
set guide_top_y [expr {$field_y - $guide_gap}]
set guide_y [expr {$guide_top_y - $guide_height}]
set guide_channels {}

proc place_below {inst x y orient limit} {
    set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orient
    set over [expr {[[$inst getBBox] yMax] - $limit}]
    if {$over > 0} {
        lassign [$inst getLocation] origin_x origin_y
        $inst setPlacementStatus PLACED
        $inst setLocation $origin_x [expr {$origin_y - int(ceil(double($over) / $pitch)) * $pitch}]
    }
}

foreach side {west east} first_bank {0 2} {
    if {$side eq "west"} {
        set x [expr {$column_x1 + $gap}]
    } else {
        set x [expr {$column_x2 - $gap - $guide_pair}]
    }
    set left [dict get $guide_banks $first_bank]
    set right [dict get $guide_banks [expr {$first_bank + 1}]]
    place_below $left $x $guide_y R180 $guide_top_y
    set x [expr {$x + $guide_width + $guide_channel}]
    place_below $right $x $guide_y MX $guide_top_y
    set bottom [expr {min([[$left getBBox] yMin], [[$right getBBox] yMin])}]
    lappend guide_channels [list [expr {$x - $guide_channel}] $bottom $x $field_y]
}
puts [format "macros: centre column %.3f um, guide pairs %.3f um apart, guide macros from %.3f to %.3f um" \
    [microns [expr {$column_x2 - $column_x1}]] [microns $gap] [microns $guide_y] [microns $guide_top_y]]

foreach inst [concat [dict values $raw_banks] [dict values $guide_banks]] {
    $inst setPlacementStatus FIRM
}

# channels: half-density blockages leave room for the read registers and the buses
foreach box [concat $raw_channels $guide_channels] {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setMaxDensity 50
}
