# usage: LEVEL=remosaic|remosaic_compact DATABASE=placed.odb openroad -exit scripts/check_floorplan.tcl
# Holds a placed database and the flow's settings to the floorplan and scan targets.

set faults 0
proc fail {message} {
    global faults
    puts "FAIL: $message"
    incr faults
}

proc pass {message} {
    puts "ok: $message"
}

# the block (remosaic, also when LEVEL is unset) or the compact derivative (remosaic_compact)
set level remosaic
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne ""} { set level $::env(LEVEL) }
if {$level ni {remosaic remosaic_compact}} {
    puts "FAIL: LEVEL is remosaic or remosaic_compact, not $level"
    exit 1
}
set compact [expr {$level eq "remosaic_compact"}]

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    puts "FAIL: no database; set DATABASE to a placed .odb"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc flow_setting {name} {
    foreach path $::settings_files {
        set channel [open $path]
        set text [read $channel]
        close $channel
        if {[regexp -line "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} { return $value }
    }
    return ""
}
set project_root [file dirname [file dirname [file normalize [info script]]]]

# the derivative's own settings come first, and the block reads none of them
set compact_settings [file join $project_root flow compact.mk]
set settings_files [lsearch -all -inline -exact -not [glob [file join $project_root flow *.mk]] $compact_settings]
if {$compact} { set settings_files [linsert $settings_files 0 $compact_settings] }

# starting utilization: logic cells at global placement and the macros, over the core
set cell_area 0
set macro_area 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set summary [format "%.1f %% (%d cells of %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cells \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
if {!$compact} {
    if {$utilization < 49 || $utilization > 55} {
        fail "utilization $summary, not within 3 points of 52 %"
    } else {
        pass "utilization $summary"
    }
    set aspect [expr {double([$die dx]) / [$die dy]}]
    if {abs($aspect - 2.0) > 0.1} {
        fail "outline [um [$die dx]] x [um [$die dy]] um is not twice as wide as tall"
    } else {
        pass "outline [um [$die dx]] x [um [$die dy]] um"
    }
} else {
    # The compact derivative has an area goal instead of the outline of the specification. Its
    # ratio and utilization follow from the macros, so they are printed and not judged.
    set aspect [expr {double([$die dx]) / [$die dy]}]
    set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
    set shape [format "%.2f times as wide as tall, starting utilization %s" $aspect $summary]
    if {$die_area > 100000} {
        fail "outline [um [$die dx]] x [um [$die dy]] um, [format %.0f $die_area] um2 over the goal of 100000 um2, $shape"
    } else {
        pass "outline [um [$die dx]] x [um [$die dy]] um, [format %.0f $die_area] um2 within 100000 um2, $shape"
    }
    puts [format "note: at %.2f to 1 and %.1f %% the compact derivative does not hold the outline of the\
        specification, twice as wide as tall at 52 %% starting utilization" $aspect $utilization]
}

# macros: raw banks flush along the north edge in R180 and MX pairs, guide banks on the south edge
set raw {}
set guide {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_2048x39 { lappend raw $inst }
        fakeram_256x128 { lappend guide $inst }
    }
}
if {[llength $raw] != 16 || [llength $guide] != 4} {
    fail "[llength $raw] raw and [llength $guide] guide macros, expected 16 and 4"
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set tolerance [expr {$dbu / 10}]

# the TSV field: the hard placement blockage across the middle of the north edge
set field ""
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    if {[$box yMax] >= [$die yMax] - $tolerance && [$box xMin] < $centre && [$box xMax] > $centre} { set field $box }
}

set west_edge [$die xMax]
set east_edge [$die xMin]
set raw_bottom [$die yMax]
set raw_west_inner [$die xMin]
set raw_east_inner [$die xMax]
foreach inst $raw {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![regexp {u_group(\d+)\W+u_bank(\d+)\W} $name -> group bank]} {
        fail "raw macro $name has no group and bank in its name"
        continue
    }
    if {![$inst isPlaced]} { fail "raw macro $name is not placed" }
    set wanted [expr {$bank % 2 ? "MX" : "R180"}]
    if {[$inst getOrient] ne $wanted} { fail "raw macro $name is [$inst getOrient], not $wanted" }
    if {[$die yMax] - [$box yMax] > $tolerance} { fail "raw macro $name is not on the north edge" }
    if {$group < 2 && [$box xMax] > $centre} { fail "raw macro $name of group $group is east of the centre" }
    if {$group >= 2 && [$box xMin] < $centre} { fail "raw macro $name of group $group is west of the centre" }
    set west_edge [expr {min($west_edge, [$box xMin])}]
    set east_edge [expr {max($east_edge, [$box xMax])}]
    set raw_bottom [expr {min($raw_bottom, [$box yMin])}]
    if {$group < 2} { set raw_west_inner [expr {max($raw_west_inner, [$box xMax])}] }
    if {$group >= 2} { set raw_east_inner [expr {min($raw_east_inner, [$box xMin])}] }
}
if {$west_edge - [$die xMin] > $tolerance || [$die xMax] - $east_edge > $tolerance} {
    fail "raw macros are not flush with the west and east edges ([um $west_edge], [um $east_edge])"
}

# pairs face each other across a channel of about 9 um
foreach inst $raw {
    if {[$inst getOrient] ne "R180"} continue
    set box [$inst getBBox]
    set partner ""
    foreach other $raw {
        if {[$other getOrient] eq "MX" && [[$other getBBox] xMin] > [$box xMax]} {
            if {$partner eq "" || [[$other getBBox] xMin] < [[$partner getBBox] xMin]} { set partner $other }
        }
    }
    if {$partner eq ""} {
        fail "raw macro [$inst getName] has no MX partner to its east"
        continue
    }
    set channel [expr {([[$partner getBBox] xMin] - [$box xMax]) / double($dbu)}]
    if {$channel < 8 || $channel > 10} { fail "channel east of [$inst getName] is $channel um, not about 9" }
}

if {!$compact} {
    set guide_west [$die xMax]
    set guide_east [$die xMin]
    foreach inst $guide {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![regexp {u_bank(\d+)\W} $name -> bank]} {
            fail "guide macro $name has no bank in its name"
            continue
        }
        set wanted [expr {$bank % 2 ? "R0" : "MY"}]
        if {[$inst getOrient] ne $wanted} { fail "guide macro $name is [$inst getOrient], not $wanted" }
        if {[$box yMin] - [$die yMin] > $tolerance} { fail "guide macro $name is not on the south edge" }
        if {[$box yMax] > $raw_bottom} { fail "guide macro $name reaches up past the raw macros' lower edge" }
        set guide_west [expr {min($guide_west, [$box xMin])}]
        set guide_east [expr {max($guide_east, [$box xMax])}]
    }
    # the guide pairs stand symmetric about the centre, with the clk_pix gap between them
    set guide_offset [expr {abs(($guide_west + $guide_east) / 2 - $centre)}]
    if {$guide_offset > $tolerance} { fail "guide macros are [um $guide_offset] um off the centre" }
    pass "macros: [llength $raw] raw on the north edge, [llength $guide] guide on the south edge, centre column\
        [um [expr {$raw_east_inner - $raw_west_inner}]] um"
} else {
    # compact derivative, guide pairs under the TSV field
    set before $faults
    set pitch [[$tech findLayer M4] getPitch]
    set guide_west [$die xMax]
    set guide_east [$die xMin]
    foreach inst $guide {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![regexp {u_bank(\d+)\W} $name -> bank]} {
            fail "guide macro $name has no bank in its name"
            continue
        }
        if {![$inst isPlaced]} { fail "guide macro $name is not placed" }
        set wanted [expr {$bank % 2 ? "MX" : "R180"}]
        if {[$inst getOrient] ne $wanted} { fail "guide macro $name is [$inst getOrient], not $wanted" }
        if {[$box xMin] < $raw_west_inner || [$box xMax] > $raw_east_inner} {
            fail "guide macro $name reaches out of the centre column ([um [$box xMin]] to [um [$box xMax]] um)"
        }
        if {$field ne ""} {
            # 1 um below the field, within one M4 pitch: with no gap, the router's access to
            # each macro's top pin stood within spacing of the field's obstruction
            set below [expr {[$field yMin] - [$box yMax]}]
            set gap [expr {1 * $dbu}]
            if {$below < $gap || $below > $gap + $pitch + $tolerance} {
                fail "guide macro $name ends [um $below] um below the TSV field, not 1 um within one M4 pitch"
            }
        }
        if {[$box yMin] <= $raw_bottom} { fail "guide macro $name reaches down into the south band" }
        set guide_west [expr {min($guide_west, [$box xMin])}]
        set guide_east [expr {max($guide_east, [$box xMax])}]
    }

    # pairs face each other across a channel of about 16 um
    set channels {}
    foreach inst $guide {
        if {[$inst getOrient] ne "R180"} continue
        set box [$inst getBBox]
        set partner ""
        foreach other $guide {
            if {[$other getOrient] eq "MX" && [[$other getBBox] xMin] > [$box xMax]} {
                if {$partner eq "" || [[$other getBBox] xMin] < [[$partner getBBox] xMin]} { set partner $other }
            }
        }
        if {$partner eq ""} {
            fail "guide macro [$inst getName] has no MX partner to its east"
            continue
        }
        set channel [expr {([[$partner getBBox] xMin] - [$box xMax]) / double($dbu)}]
        lappend channels $channel
        if {$channel < 15 || $channel > 17} { fail "channel east of [$inst getName] is $channel um, not about 16" }
    }

    # each guide macro has a mirror image across the centre
    foreach inst $guide {
        set box [$inst getBBox]
        set mirrored 0
        foreach other $guide {
            set image [$other getBBox]
            if {abs([$box xMin] + [$image xMax] - [$die xMin] - [$die xMax]) <= $tolerance
                && abs([$box yMin] - [$image yMin]) <= $tolerance} {
                set mirrored 1
            }
        }
        if {!$mirrored} { fail "guide macro [$inst getName] has no mirror image across the centre" }
    }
    if {$faults == $before && [llength $guide] == 4} {
        pass "macros: [llength $raw] raw on the north edge, [llength $guide] guide under the TSV field from\
            [um $guide_west] to [um $guide_east] um, channels [join $channels { and }] um, centre column\
            [um [expr {$raw_east_inner - $raw_west_inner}]] um"
    }
}

# macro legality: inside the die, on the manufacturing grid, no overlaps
set grid [expr {round([$tech getManufacturingGrid])}]
set macros [concat $raw $guide]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro [$inst getName] reaches outside the die"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { fail "macro [$inst getName] is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# TSV field: a hard placement blockage and an obstruction on every metal, a sixth of the width and a
# tenth of the height, centred on the north edge, with no cell or wire inside
if {$field eq ""} {
    fail "no hard placement blockage at the middle of the north edge"
} else {
    set offset [expr {abs(([$field xMin] + [$field xMax]) / 2 - $centre)}]
    if {!$compact} {
        set width [expr {double([$field getDX]) / [$die dx]}]
        set height [expr {double([$field getDY]) / [$die dy]}]
        if {abs($width - 1 / 6.0) > 0.01 || abs($height - 0.1) > 0.01 || $offset > $tolerance} {
            fail "TSV field [um [$field getDX]] x [um [$field getDY]] um, [um $offset] um off centre"
        }
    } else {
        # The field belongs to the die, so the derivative keeps the block's size in microns (13 % of
        # its height) rather than fractions of its outline.
        set width [expr {round(81.108 * $dbu)}]
        set height [expr {round(25.191 * $dbu)}]
        if {abs([$field getDX] - $width) > $tolerance || abs([$field getDY] - $height) > $tolerance || $offset > $tolerance} {
            fail "TSV field [um [$field getDX]] x [um [$field getDY]] um, [um $offset] um off centre,\
                not the block's [um $width] x [um $height] um"
        }
    }
    set x1 [$field xMin]
    set y1 [$field yMin]
    set x2 [$field xMax]
    set y2 [$field yMax]
    set covered {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
            lappend covered [[$box getTechLayer] getName]
        }
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
            fail "TSV field has no obstruction on [$layer getName]"
        }
    }
    set inside 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            incr inside
            if {$inside <= 5} { fail "[$inst getName] lies in the TSV field" }
        }
    }
    set wires 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} { incr wires }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach box [$wire getGeometry] {
                if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} { incr wires }
            }
        }
    }
    if {$wires} { fail "$wires wires or vias lie in the TSV field" }
    if {!$inside && !$wires} {
        pass "TSV field [um [$field getDX]] x [um [$field getDY]] um at the north edge, blocked on [llength $covered] metals, empty"
    }
}

# power grid's share of the M6 and M7 tracks: a track is taken where a minimum-width wire on it
# would come closer to a strap than the strap's spacing
foreach {name limit} {M6 20 M7 30} {
    set layer [$tech findLayer $name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set grid [$block findTrackGrid $layer]
    set tracks [lsort -integer [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
    set half_wire [expr {[$layer getWidth] / 2}]
    set intervals {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $name} continue
                if {$vertical} {
                    set low [$box xMin]
                    set high [$box xMax]
                } else {
                    set low [$box yMin]
                    set high [$box yMax]
                }
                set reach [expr {[$layer getSpacing [expr {$high - $low}]] + $half_wire}]
                lappend intervals [list [expr {$low - $reach}] [expr {$high + $reach}]]
            }
        }
    }
    set taken 0
    set intervals [lsort -integer -index 0 $intervals]
    set next 0
    set reach_end -1
    foreach track $tracks {
        while {$next < [llength $intervals] && [lindex $intervals $next 0] < $track} {
            set reach_end [expr {max($reach_end, [lindex $intervals $next 1])}]
            incr next
        }
        if {$track < $reach_end} { incr taken }
    }
    set share [expr {100.0 * $taken / max(1, [llength $tracks])}]
    set text [format "%s grid takes %d of %d tracks (%.1f %%, limit %d %%)" $name $taken [llength $tracks] $share $limit]
    if {![llength $intervals]} {
        fail "no $name straps"
    } elseif {$share > $limit} {
        fail $text
    } else {
        pass $text
    }
}

# pins: pixel input west and output east on M4 in the south band, the rest south on M5,
# clk_pix between the guide pairs
set placed_pins 0
set band_low [expr {5 * $dbu}]
set band_high [expr {$raw_bottom - 5 * $dbu}]
set clock_reach [expr {3 * $dbu}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$compact} {
        # compact derivative, clk_pix at the centre and the other south pins either side of the
        # centre column
        set south [expr {[$box yMin] <= [$die yMin] && $layer eq "M5"}]
        set in_band [expr {$y >= $band_low - $tolerance && $y <= $band_high + $tolerance}]
        set chain -1
        regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> chain
        if {[string match pix_in_* $name]} {
            set wanted "west M4 from [um $band_low] to [um $band_high] um up"
            set good [expr {[$box xMin] <= [$die xMin] && $layer eq "M4" && $in_band}]
        } elseif {[string match pix_out_* $name]} {
            set wanted "east M4 from [um $band_low] to [um $band_high] um up"
            set good [expr {[$box xMax] >= [$die xMax] && $layer eq "M4" && $in_band}]
        } elseif {$name eq "clk_pix"} {
            set wanted "south M5 within [um $clock_reach] um of the centre"
            set good [expr {$south && abs($x - $centre) <= $clock_reach}]
        } elseif {$name in {rst_pix_n scan_en} || ($chain >= 0 && $chain < 8)} {
            set wanted "south M5 west of the centre column"
            set good [expr {$south && [$box xMax] <= $raw_west_inner}]
        } elseif {$name in {clk_reg rst_reg_n} || [string match reg_* $name] || $chain >= 8} {
            set wanted "south M5 east of the centre column"
            set good [expr {$south && [$box xMin] >= $raw_east_inner}]
        } else {
            set wanted "south M5"
            set good $south
        }
    } else {
        if {[string match pix_in_* $name]} {
            set wanted "west M4"
            set good [expr {[$box xMin] <= [$die xMin] && $layer eq "M4" && $y < $raw_bottom}]
        } elseif {[string match pix_out_* $name]} {
            set wanted "east M4"
            set good [expr {[$box xMax] >= [$die xMax] && $layer eq "M4" && $y < $raw_bottom}]
        } elseif {$name eq "clk_pix"} {
            set wanted "south M5 between the guide pairs"
            set good [expr {[$box yMin] <= [$die yMin] && $layer eq "M5" && $x > $guide_west && $x < $guide_east}]
            foreach inst $guide {
                set macro [$inst getBBox]
                if {$x >= [$macro xMin] && $x <= [$macro xMax]} { set good 0 }
            }
        } else {
            set wanted "south M5"
            set good [expr {[$box yMin] <= [$die yMin] && $layer eq "M5"}]
        }
    }
    if {!$good} {
        fail "port $name at ([um $x], [um $y]) on $layer, wanted $wanted"
    } else {
        incr placed_pins
    }
}
pass "$placed_pins ports on their edges and layers"

# routing layers: signals on M2 to M6 (M7 holds the grid, see flow/floorplan.mk), metals end on
# M7, and the kit's pad layer is the only routing layer above them
set min_layer [flow_setting MIN_ROUTING_LAYER]
set max_layer [flow_setting MAX_ROUTING_LAYER]
if {$min_layer ne "M2" || $max_layer ne "M6"} {
    fail "the flow routes signals on $min_layer to $max_layer, not M2 to M6"
}
set metals {}
set others {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[regexp {^M[0-9]+$} [$layer getName]]} { lappend metals [$layer getName] } else { lappend others [$layer getName] }
}
set top [lindex $metals end]
if {$top ne "M7"} { fail "the technology's top metal is $top, not M7" }
if {$others ne "Pad"} { fail "the technology's routing layers besides the metals are {$others}, not the pad layer" }
if {$min_layer eq "M2" && $max_layer eq "M6" && $top eq "M7" && $others eq "Pad"} {
    pass "signals on M2 to M6, metals end on M7 under the pad layer"
}

# scan chains: scan_in[i] through SI and QN to scan_out[i], one clock domain each
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term getIoType] eq "OUTPUT"} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$driver findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set scan_flops 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    set chained($inst) 0
}
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        incr plain
    }
}
if {$plain} { fail "$plain registers are not scan flops" }

# what a net reaches through buffers and inverters: scan-data pins and ports
proc scan_sinks {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[[$term getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

# the nets that scan_en reaches through its buffer tree
set enable_nets [dict create]
set pending [list $scan_enable]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $enable_nets $net]} continue
    dict set enable_nets $net 1
    foreach term [$net getITerms] {
        if {[$term getIoType] ne "INPUT" || ![regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} continue
        foreach output [[$term getInst] getITerms] {
            if {[$output getIoType] eq "OUTPUT"} { lappend pending [$output getNet] }
        }
    }
}
set no_enable 0

set chain_count 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        fail "no port scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set domains {}
    set last ""
    set ends 0
    while {1} {
        set flops {}
        foreach sink [scan_sinks $net] {
            lassign $sink kind object
            if {$kind eq "flop"} { lappend flops $object }
            if {$kind eq "port" && $object eq "scan_out\[$chain\]" && $last ne ""} { set ends 1 }
        }
        if {[llength $flops] > 1} { fail "chain $chain forks after [expr {$last eq "" ? "its input" : [$last getName]}]" }
        if {![llength $flops]} break
        set next [lindex $flops 0]
        if {[info exists chained($next)] && $chained($next)} {
            fail "chain $chain meets [$next getName] twice"
            break
        }
        set chained($next) 1
        incr length
        set domain [clock_port [$next findITerm CLK]]
        if {$domain ni $domains} { lappend domains $domain }
        if {![dict exists $enable_nets [[$next findITerm SE] getNet]]} { incr no_enable }
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    set wanted [expr {$chain < 15 ? "clk_pix" : "clk_reg"}]
    if {!$length} {
        fail "chain $chain is empty"
    } elseif {!$ends} {
        fail "chain $chain does not end on scan_out\[$chain\]"
    } elseif {$domains ne [list $wanted]} {
        fail "chain $chain holds flops of [join $domains {, }], not $wanted alone"
    } elseif {[string match *sync_first* [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    } else {
        incr chain_count
    }
}
if {$no_enable} { fail "$no_enable scan flops have SE off the scan_en tree" }
set unchained 0
foreach inst [array names chained] {
    if {!$chained($inst)} { incr unchained }
}
if {$unchained} { fail "$unchained of $scan_flops scan flops are in no chain" }
if {$chain_count == 16 && !$unchained && !$plain && !$no_enable} {
    pass "16 chains over $scan_flops scan flops, each in one clock domain, scan_in to scan_out"
}

if {$faults} {
    puts "check_floorplan: $faults faults"
    exit 1
}
puts "check_floorplan: all targets held"
