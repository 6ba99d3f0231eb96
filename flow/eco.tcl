# ECO stage on the routed database: the last setup, slew and hold misses are repaired with
# parasitics extracted from the detailed routes, at the slow and the fast corner, first by
# threshold voltage swaps. The three flavours of a cell have the same outline and pins, so no
# cell moves and no wire changes. The hold misses that the swaps leave get delay buffers in
# flow/eco_hold.tcl, which routes only their nets again; the GDS is streamed from the result.
#
# usage: INPUT=5_3_fillcell.odb OUTPUT=5_4_eco.odb REPORT=eco.txt ROUTE_DRC=5_route_drc.rpt \
#        SWAPS=eco_swaps.txt SPEF=eco.spef openroad -exit flow/eco.tcl
#        then DATABASE=5_4_eco.odb SWAPS=eco_swaps.txt openroad -exit flow/eco_apply.tcl
#        (the clock leaves that the port round moves, one "copy" line each, then the swaps)
#        then flow/eco_hold.tcl on the same database
# (the Makefile's eco stage sets PLATFORM_DIR, RCX_RULES, REMOSAIC_SDC and DONT_USE_CELLS)

proc note {text} {
    puts "eco: $text"
    set channel [open $::env(REPORT) a]
    puts $channel $text
    close $channel
}
close [open $::env(REPORT) w]

# margins beyond the flow's own view of the extracted design
set setup_margin 5
set hold_margin 5
set slew_margin 0.03

# Liberty at both corners
source [file join [file dirname [info script]] eco_corners.tcl]
read_db $::env(INPUT)
set block [ord::get_db_block]
source [file join $::env(PLATFORM_DIR) setRC.tcl]

# router markers against supply via stacks
source [file join [file dirname [info script]] eco_markers.tcl]

# The database is written here, before extraction: extract_parasitics drops the router's patches
# from the wires in memory (the first database written after it lacked three M2 patches that the
# GDS check then missed). The swaps found below are applied to this file by flow/eco_apply.tcl.
write_db $::env(OUTPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# The constraints as the flow reads them once the tree is built, with scan_en free, so that
# functional and shift paths are repaired together. They are read on the extracted parasitics,
# as sign-off reads them, because the port budgets count from the register nearest the mean
# arrival. Read before extraction, the reference was chosen on unloaded wires, and the pixel
# inputs read 30 ps better here than in the next session (release 1.2's ECO stage). The
# parasitics are read again after the SDC's port loads.
set ::clock_tree_built 1
read_sdc $::env(REMOSAIC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# a cell's flavours, slowest first; the don't-use list stays out
set flavours {R L SL}
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    foreach cell [get_lib_cells -quiet $pattern] { lappend dont_use [get_name $cell] }
}
proc variant {master step} {
    global flavours dont_use
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} { return "" }
    set index [expr {[lsearch -exact $flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $flavours]} { return "" }
    set name "$stem[lindex $flavours $index]"
    if {$name in $dont_use || ![llength [get_lib_cells -quiet */$name]]} { return "" }
    return $name
}

# the cells of a path's data part, from its endpoint back to its launching register
proc data_cells {path_end} {
    set cells {}
    foreach pin [lrange [[$path_end path] pins] 1 end] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} break
        if {[string match fakeram* [get_property $cell ref_name]]} break
        if {[get_property $pin lib_pin_name] eq "CLK"} break
        set name [get_full_name $cell]
        if {$name ni $cells} { lappend cells $name }
    }
    return $cells
}

# a cell by its full name, whose brackets are not patterns
proc cell_named {name} {
    return [get_cells [string map {[ \\[ ] \\]} $name]]
}

proc swap {name step} {
    # the spare cells keep their masters: a metal-only change counts on them as placed
    if {[string match spare_* $name]} { return 0 }
    if {[regexp {^clk_(pix_root$|trunk_|tap_)} $name]} { return 0 }
    set cell [cell_named $name]
    set target [variant [get_property $cell ref_name] $step]
    if {$target eq ""} { return 0 }
    replace_cell $cell [lindex [get_lib_cells */$target] 0]
    lappend ::swapped [list $name $target]
    return 1
}
set ::swapped {}

# The figures come from a full timing update. After a replace_cell in the hold round, the
# incremental worst_slack of this OpenSTA read -1,083.3 ps while every pin's slack_max and
# report_checks read +50.5 ps; invalidating the arrivals first makes it agree (runs/09-release-1.1.rst).
proc figures {tag} {
    sta::arrivals_invalid
    set slews 0
    with_output_to_variable text { report_check_types -max_slew -violators }
    foreach line [split $text \n] { if {[string match *VIOLATED* $line]} { incr slews } }
    note [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew misses" \
        $tag [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $slews]
    note [format "%s: pixel pins, setup %+.1f ps in, %+.1f ps out, hold %+.1f ps in, %+.1f ps out" $tag \
        [pin_slack -from pix_in_* max] [pin_slack -to pix_out_* max] [pin_slack -from pix_in_* min] [pin_slack -to pix_out_* min]]
}

proc pin_slack {side ports delay} {
    set ends [find_timing_paths $side [get_ports $ports] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return nan }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

figures "before"

# Port registers of clk_pix. Sign-off holds each one within 5 % of the period (41.65 ps) of the
# mean arrival over all the clock's registers, at SS, TT and FF alike. Both corners loaded here
# are read, by the measure that the constraints' port budgets use (the sign-off command's SDC
# helper, sourced by flow/remosaic.sdc): at each corner, a register's clock arrival midway between
# early and late, and the mean over the registers, macros and clock gates left out. TT lies
# between the two corners (release run 66: 38.8, 46.4 and 52.0 ps for one register).
# The derates of the constraints on every cell and net of a clock path, for the arrivals that the
# timer gives at a single pin: late at the slow corner, early at the fast one.
set late_derate 1.05
set early_derate 0.95

# the registers of the input ports (capture) and of the output ports (launch), the scan ports'
# among them as in sign-off's functional mode
proc port_registers {direction} {
    set names {}
    if {$direction eq "input"} {
        foreach port [all_inputs] {
            if {[get_full_name $port] in {clk_pix clk_reg scan_en}} continue
            foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
                set cell [get_cells -quiet -of_objects [$end pin]]
                if {$cell ne ""} { lappend names [get_full_name $cell] }
            }
        }
    }
    if {$direction eq "output"} {
        foreach port [all_outputs] {
            foreach end [find_timing_paths -to $port -path_delay max -group_path_count 10 -endpoint_path_count 1] {
                foreach pin [[$end path] pins] {
                    set cell [get_cells -quiet -of_objects $pin]
                    if {$cell ne "" && [regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
                        lappend names [get_full_name $cell]
                        break
                    }
                }
            }
        }
    }
    set pins {}
    foreach name [lsort -unique $names] {
        set pin [get_pins -quiet -of_objects [cell_named $name] -filter "name==CLK"]
        if {$pin ne "" && [get_full_name [get_property $pin clocks]] eq "clk_pix"} { lappend pins $pin }
    }
    return $pins
}

# the first flops behind the reset pin, by the netlist: its net and the buffers and inverters
# after it, to the registers whose D pin they reach
proc reset_registers {} {
    set pins {}
    set nets [list [[[ord::get_db_block] findBTerm rst_pix_n] getNet]]
    for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDF|DFF)} $master] && [[$term getMTerm] getName] eq "D"} {
                    set pin [get_pins -of_objects [cell_named [$inst getName]] -filter "name==CLK"]
                    if {[get_full_name [get_property $pin clocks]] eq "clk_pix"} { lappend pins $pin }
                } elseif {[regexp {^(BUF|INV)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    if {![llength $pins]} { error "eco: no clk_pix register behind rst_pix_n" }
    return $pins
}

# The mean arrival at the slow and the fast corner, in ps; each register's arrivals are kept in
# ::arrivals by name.
proc clock_means {} {
    sta::arrivals_invalid
    lassign [::clock_arrival::measure clk_pix] name pins means
    set ::arrivals [dict create]
    dict for {pin corners} $pins {
        dict set ::arrivals [get_full_name $pin] [list [expr {[dict get $corners slow] * 1e12}] \
            [expr {[dict get $corners fast] * 1e12}]]
    }
    return [list [expr {[dict get $means slow] * 1e12}] [expr {[dict get $means fast] * 1e12}]]
}

# a register's offsets from the mean at the slow and the fast corner, in ps
proc offsets {pin means} {
    lassign $means slow fast
    lassign [dict get $::arrivals [get_full_name $pin]] pin_slow pin_fast
    return [list [expr {$pin_slow - $slow}] [expr {$pin_fast - $fast}]]
}

# the offset of largest size over the registers and both corners, and the registers over the limit
# at either corner
proc port_spread {pins means limit} {
    set worst 0.0
    set late {}
    foreach pin $pins {
        set over 0
        foreach offset [offsets $pin $means] corner {slow fast} {
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set ::worst_at "[get_full_name $pin] $corner"
            }
            if {$offset > $limit} { set over 1 }
        }
        if {$over} { lappend late $pin }
    }
    return [list $worst $late]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc pin_of {term} {
    return [get_pins -of_objects [cell_named [[$term getInst] getName]] -filter "name==[[$term getMTerm] getName]"]
}

proc distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Launch registers' leaf. The pixel launch registers stand at the east edge beside their pins and
# share leaves of their own, whose buffer can hang on a long wire from its parent: in release run
# 66 the 15 of them were on one leaf of tap se's ungated tree, 144 um of wire from its parent
# buffer, and were 38.8 ps late at SS, 46.4 at TT and 52.0 at FF after the flavour round below.
# The wire's delay is about the same at every corner while the mean falls from slow to fast, so
# faster cells gained at SS and left FF over the limit. A leaf of launch registers still more than
# 36 ps late at either corner after that round has its buffer's input moved up its tree, as far
# as the tap's ungated branch net, to the net at which its registers' predicted offsets at both
# corners are nearest zero: the arrival at the new driver's output, and the present wire's delay
# scaled by the length from the new driver. The leaf hangs on a copy of that net's driver, placed
# beside it on the same input net, so that the long wire loads neither that driver nor the branch
# below it: hung on tap se's tree root itself (a trial on run 66's routed database), the leaf came
# out 5 ps later at FF than predicted, and the leaf of three scan port registers under the same
# root 8 ps later than before, over the limit. The leaf buffer and its registers stay in place;
# flow/eco_hold.tcl legalizes the copy and routes its nets and the leaf's old net again, and until
# then this session reads the new connections without their wires.
set ::connected {}
source [file join [file dirname [info script]] eco_leaf_copy.tcl]
proc move_leaves {pins means limit} {
    set leaves [dict create]
    foreach pin $pins {
        dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
    set block [ord::get_db_block]
    dict for {leaf_name group} $leaves {
        # the group's extreme offsets at each corner
        set lows {1e9 1e9}
        set highs {-1e9 -1e9}
        foreach pin $group {
            foreach corner {0 1} offset [offsets $pin $means] {
                lset lows $corner [expr {min([lindex $lows $corner], $offset)}]
                lset highs $corner [expr {max([lindex $highs $corner], $offset)}]
            }
        }
        set worst [expr {max(-[lindex $lows 0], -[lindex $lows 1], [lindex $highs 0], [lindex $highs 1])}]
        if {max([lindex $highs 0], [lindex $highs 1]) <= $limit} continue
        set leaf_driver [driver_of [$block findNet $leaf_name]]
        if {$leaf_driver eq "" || ![string match clkbuf_* [[$leaf_driver getInst] getName]]} {
            note "launch leaf $leaf_name: its driver is no tree buffer, left as built"
            continue
        }
        set input [[$leaf_driver getInst] findITerm A]
        set parent [driver_of [$input getNet]]
        if {$parent eq ""} continue
        set input_pin [pin_of $input]
        set parent_pin [pin_of $parent]
        # the present wire, late at the slow corner and early at the fast one
        set wire_slow [expr {[get_property $input_pin arrival_max_rise] - [get_property $parent_pin arrival_max_rise]}]
        set wire_fast [expr {[get_property $input_pin arrival_min_rise] - [get_property $parent_pin arrival_min_rise]}]
        set length [distance $parent $input]
        set best ""
        set best_worst $worst
        set candidate $parent
        while {1} {
            set above [[$candidate getInst] findITerm A]
            if {$above eq "NULL" || [$above getNet] eq "NULL"} break
            set candidate [driver_of [$above getNet]]
            if {$candidate eq "" || ![regexp {^(clkbuf_|clk_tap_[a-z0-9]+_free$)} [[$candidate getInst] getName]]} break
            set candidate_pin [pin_of $candidate]
            set scale [expr {[distance $candidate $input] / double($length)}]
            set shift_slow [expr {([get_property $input_pin arrival_max_rise] - [get_property $candidate_pin arrival_max_rise] - $wire_slow * $scale) / $::late_derate}]
            set shift_fast [expr {([get_property $input_pin arrival_min_rise] - [get_property $candidate_pin arrival_min_rise] - $wire_fast * $scale) / $::early_derate}]
            set predicted [expr {max(-([lindex $lows 0] - $shift_slow), -([lindex $lows 1] - $shift_fast), \
                [lindex $highs 0] - $shift_slow, [lindex $highs 1] - $shift_fast)}]
            note [format "launch leaf %s: %d registers, %+.1f to %+.1f ps slow, %+.1f to %+.1f ps fast; on %s predicted %.1f ps at worst" \
                $leaf_name [llength $group] [lindex $lows 0] [lindex $highs 0] [lindex $lows 1] [lindex $highs 1] \
                [[$candidate getNet] getName] $predicted]
            if {$predicted < $best_worst - 5} {
                set best $candidate
                set best_worst $predicted
            }
            if {[string match clk_tap_* [[$candidate getInst] getName]]} break
        }
        if {$best eq ""} continue
        set old [$input getNet]
        set driver [$best getInst]
        set name clkbuf_copy_eco_[llength $::connected]
        set master [[$driver getMaster] getName]
        leaf_copy [[$input getInst] getName] [$driver getName] $name $master
        lappend ::connected [list [[$input getInst] getName] [$driver getName] $name [$old getName] $master]
        note [format "launch leaf %s: %s moved from %s to %s, a copy of %s beside it, predicted %.1f ps at worst (%.1f before)" \
            $leaf_name [[$input getInst] getName] [$old getName] $name [$driver getName] $best_worst $worst]
    }
}

set capture_pins [port_registers input]
set launch_pins [port_registers output]
set reset_pins [reset_registers]

# First the clock buffers above a port register more than 30 ps late at either corner (its leaf
# buffer and two above it) are made one flavour faster, in up to two rounds. A capture register's
# earlier clock is setup lost on its input path, whose hold buffers were sized for the later
# clock, so capture registers are left up to 36 ps late. The new cells have the outlines and pins
# of the old ones, so no wire changes.
set swaps_clock 0
for {set round 1} {$round <= 2} {incr round} {
    set means [clock_means]
    lassign [port_spread $capture_pins $means 36] capture_worst capture_late
    set capture_at $::worst_at
    lassign [port_spread $launch_pins $means 30] launch_worst launch_late
    set late [concat $capture_late $launch_late]
    note [format "port registers round %d, mean arrival %.1f ps slow, %.1f ps fast: %d capture registers, worst %+.1f ps (%s), %d over 36 ps late; %d launch registers, worst %+.1f ps (%s), %d over 30 ps late" \
        $round {*}$means [llength $capture_pins] $capture_worst $capture_at [llength $capture_late] [llength $launch_pins] $launch_worst $::worst_at [llength $launch_late]]
    if {![llength $late]} break
    set buffers {}
    foreach pin $late {
        set net [[sta::sta_to_db_pin $pin] getNet]
        for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set driver [$term getInst] }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            # the round stops at the tap: the trunk and each tap's own buffers stay as built
            if {[regexp {^clk_(pix_root$|trunk_|tap_)} [$driver getName]]} break
            if {[$driver getName] ni $buffers} { lappend buffers [$driver getName] }
            set net [[$driver findITerm A] getNet]
        }
    }
    set changed 0
    foreach name $buffers { incr changed [swap $name 1] }
    if {!$changed} { note "port registers round $round: no clock buffer above the late registers can be made faster ([join $buffers {, }])" }
    incr swaps_clock $changed
    if {!$changed} break
}
move_leaves $launch_pins [clock_means] 36
set means [clock_means]
lassign [port_spread $capture_pins $means 36] capture_worst capture_late
set capture_at $::worst_at
lassign [port_spread $launch_pins $means 30] launch_worst launch_late
note [format "port registers after: capture worst %+.1f ps (%s), launch worst %+.1f ps (%s) from the mean, %d clock buffers one flavour faster" \
    $capture_worst $capture_at $launch_worst $::worst_at $swaps_clock]

# Reset synchronizer. Its first flop is a port register for sign-off too, and the south band
# west, where it stands beside rst_pix_n, has no tap: it hangs on a copy of tap m1's ungated tree
# buffer at the end of 115 um of wire. After the round above it was 42.8 ps late here (run 58)
# and 41.82 ps at sign-off (run 57). Its input path ignores clock latency and has no hold
# relation, so its own clock path is made faster, one buffer and one flavour at a time, nearest
# first, up to the tap's ungated branch buffer, until it is within 30 ps at both corners. The
# branch's delay buffers that this may take serve only the tap's ungated registers.
set reset_swaps 0
foreach pin $reset_pins {
    for {set step 0} {$step < 12} {incr step} {
        set offset [tcl::mathfunc::max {*}[offsets $pin [clock_means]]]
        if {$offset <= 30} break
        set candidate ""
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL" && $candidate eq ""} {
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set driver [$term getInst] }
            }
            if {$driver eq "" || ![regexp {^(clkbuf_|clk_tap_[a-z0-9]+_free_delay_)} [$driver getName]]} break
            set target [variant [[$driver getMaster] getName] 1]
            if {$target ne ""} {
                set candidate [$driver getName]
                replace_cell [cell_named $candidate] [lindex [get_lib_cells */$target] 0]
                lappend ::swapped [list $candidate $target]
                incr reset_swaps
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$candidate eq ""} {
            note [format "reset register %s: %+.1f ps from the mean, no buffer on its clock path left to make faster" [get_full_name $pin] $offset]
            break
        }
    }
    note [format "reset register %s: %+.1f ps slow, %+.1f ps fast from the mean" \
        [get_full_name $pin] {*}[offsets $pin [clock_means]]]
}
note "reset registers: $reset_swaps clock buffers one flavour faster"
figures "after the port round"
set swaps_faster 0
set swaps_slower 0

# setup: each cell of a failing path one flavour faster, until no path fails or none can change
for {set round 1} {$round <= 6} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
        -slack_max [expr {$setup_margin}]]
    if {![llength $ends]} break
    # the paths are read whole before any swap, which invalidates them
    set names {}
    foreach end $ends {
        foreach name [data_cells $end] {
            if {$name ni $names} { lappend names $name }
        }
    }
    set changed 0
    foreach name $names { incr changed [swap $name 1] }
    note "setup round $round: [llength $ends] endpoints under $setup_margin ps, $changed cells one flavour faster"
    incr swaps_faster $changed
    if {!$changed} break
}

figures "after the setup round"

# slew: the driver of each pin over its limit one flavour faster
for {set round 1} {$round <= 3} {incr round} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set drivers {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set name [get_full_name [get_cells -of_objects $driver]]
            if {$name ni $drivers} { lappend drivers $name }
        }
    }
    if {![llength $drivers]} break
    set changed 0
    foreach name $drivers { incr changed [swap $name 1] }
    note "slew round $round: $changed of [llength $drivers] drivers one flavour faster"
    incr swaps_faster $changed
    if {!$changed} break
}

# hold: on each failing path, the cells with setup slack to spare one flavour slower
for {set round 1} {$round <= 6} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
        -slack_max [expr {$hold_margin}]]
    if {![llength $ends]} break
    set names {}
    foreach end $ends {
        foreach name [data_cells $end] {
            if {$name ni $names} { lappend names $name }
        }
    }
    set candidates {}
    foreach name $names {
        set worst 1e9
        foreach pin [get_pins -quiet -of_objects [cell_named $name] -filter "direction==output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} { set worst $slack }
        }
        if {$worst >= 40} { lappend candidates $name }
    }
    set changed 0
    foreach name $candidates { incr changed [swap $name -1] }
    note "hold round $round: [llength $ends] endpoints under $hold_margin ps, $changed cells one flavour slower"
    incr swaps_slower $changed
    if {!$changed} break
}

figures "after"
note "swaps: $swaps_faster cells to a faster flavour, $swaps_slower to a slower one"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
set channel [open $::env(SWAPS) w]
# the copies first: a later swap may name a copy
foreach copy $::connected { puts $channel [concat copy $copy] }
foreach swap $::swapped { puts $channel $swap }
close $channel
