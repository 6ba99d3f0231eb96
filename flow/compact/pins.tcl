set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    return [lsort -dictionary -unique $names]
}

# Compact derivative. The south band lies below the raw macros, and the centre column between the
# raw halves holds the guide macros above the centre logic; the south pins stand either side of it.
set band_top [expr {[$die yMax] / double($dbu)}]
set column_west 0
set column_east $die_width
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
    set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
    if {[$box xMax] / double($dbu) < $die_width / 2} {
        set column_west [expr {max($column_west, [$box xMax] / double($dbu))}]
    } else {
        set column_east [expr {min($column_east, [$box xMin] / double($dbu))}]
    }
}
set guide_west $column_west
set guide_east $column_east
set margin 5
set side_range "$margin-[expr {$band_top - $margin}]"
set west_range "$margin-[expr {$guide_west - $margin}]"
set east_range "[expr {$guide_east + $margin}]-[expr {$die_width - $margin}]"

# pixel ports on M4, within the south band's height
set_io_pin_constraint -region left:$side_range -pin_names [port_names {pix_in_*}]
set_io_pin_constraint -region right:$side_range -pin_names [port_names {pix_out_*}]

# South pins sit on M5 in the gaps between the M5 straps, which reach the edge: the straps of
# each net repeat every 5.76 um from x = 1.44 (VSS) and 4.32 um (VDD), 0.984 um wide, so each
# 2.88 um gap holds four pins 0.384 um apart around its centre at 2.88 k + 2.88 um.
set ::strap_pitch 2.88
set ::pin_spacing 0.384
proc gap_slots {from to} {
    global strap_pitch pin_spacing
    set slots {}
    set first [expr {int(ceil(($from - 2.88) / $strap_pitch))}]
    for {set gap $first} {2.88 + $gap * $strap_pitch <= $to} {incr gap} {
        set centre [expr {2.88 + $gap * $strap_pitch}]
        foreach offset {-1.5 -0.5 0.5 1.5} {
            lappend slots [expr {$centre + $offset * $pin_spacing}]
        }
    }
    return $slots
}

proc place_south {names from to} {
    set slots [gap_slots $from $to]
    if {[llength $slots] < [llength $names]} { error "pins: [llength $names] pins, [llength $slots] slots from $from to $to um" }
    foreach name $names x [lrange $slots 0 [llength $names]-1] {
        place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.072 0.5} -force_to_die_boundary
    }
}

# clk_pix at the centre of the south edge, under the centre column
set centre_gap [expr {2.88 * round($die_width / 2 / 2.88)}]
place_pin -pin_name clk_pix -layer M5 -location [list $centre_gap 0] -pin_size {0.072 0.5} \
    -force_to_die_boundary

# pixel reset and the western scan chains west of the centre column, register port and the
# eastern chains east of it
set west_ports [port_names {rst_pix_n scan_en}]
set east_ports [port_names {clk_reg rst_reg_n reg_*}]
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 8} {
        lappend west_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend east_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
place_south $west_ports [expr {$guide_west - $margin - 100}] [expr {$guide_west - $margin}]
place_south $east_ports [expr {$guide_east + $margin}] [expr {$guide_east + $margin + 100}]

# Clock root. One buffer beside the clk_pix pin is the pin net's only load, fixed before
# placement, so that the chip's driver sees a few microns of wire and one input.
set clock_port [$block findBTerm clk_pix]
set port_net [$clock_port getNet]
set root_net [odb::dbNet_create $block clk_pix_root_net]
$root_net setSigType CLOCK
foreach term [$port_net getITerms] {
    $term disconnect
    $term connect $root_net
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] clk_pix_root]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
set root_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $centre_gap * $dbu || [$box xMax] < $centre_gap * $dbu} continue
    if {$root_row eq "" || [$box yMin] < [[$root_row getBBox] yMin]} { set root_row $row }
}
set site_width [[$root_row getSite] getWidth]
set row_x [[$root_row getBBox] xMin]
set root_width [[$root getMaster] getWidth]
set root_x [expr {$row_x + round(($centre_gap * $dbu - $root_width / 2.0 - $row_x) / $site_width) * $site_width}]
$root setOrient [$root_row getOrient]
$root setLocation $root_x [[$root_row getBBox] yMin]
$root setPlacementStatus FIRM
global_connect
$root setDoNotTouch 1
puts [format "pins: clock root %s at (%.3f, %.3f) um, %d loads moved to %s" [$root getName] \
    [expr {$root_x / double($dbu)}] [expr {[[$root_row getBBox] yMin] / double($dbu)}] \
    [llength [$root_net getITerms]] [$root_net getName]]
