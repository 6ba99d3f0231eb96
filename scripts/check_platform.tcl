#!/usr/bin/env tclsh
# usage: tclsh scripts/check_platform.tcl PLATFORM_DIR

if {[llength $argv] != 1} {
    puts stderr "usage: check_platform.tcl PLATFORM_DIR"
    exit 2
}
set root [file normalize [lindex $argv 0]]
if {![file isdirectory $root]} {
    puts "FAIL: $root is not a directory"
    exit 1
}
if {![info exists ::env(FLOW_HOME)] || ![file isdirectory [file join $::env(FLOW_HOME) platforms asap7]]} {
    puts "FAIL: no ASAP7 kit under \$FLOW_HOME/platforms/asap7"
    exit 1
}
set kit [file normalize [file join $::env(FLOW_HOME) platforms asap7]]

set removed {M8 M9 V7 V8 V9}
set pattern "\\m([join $removed |])\\M"
set gds_layers {75 80 85 90 95}
set faults 0

proc fault {message} {
    puts "FAIL: $message"
    incr ::faults
}

proc slurp {path} {
    set channel [open $path r]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    return $text
}

proc files_under {dir} {
    set found {}
    foreach path [glob -nocomplain -directory $dir *] {
        if {[file isdirectory $path]} {
            lappend found {*}[files_under $path]
        } else {
            lappend found $path
        }
    }
    return $found
}

proc routing_layers {lef} {
    set routing {}
    set layer ""
    foreach line [split [slurp $lef] \n] {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} continue
        if {$layer ne "" && [regexp {^\s+TYPE\s+ROUTING} $line] && $layer ni $routing} { lappend routing $layer }
        if {[regexp {^END\s} $line]} { set layer "" }
    }
    return $routing
}

# names in text views; Liberty and GDS hold no layer names
set checked 0
foreach path [lsort [files_under $root]] {
    if {[regexp {\.(gds|gz|lib)$} $path]} continue
    set channel [open $path r]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp $pattern $line word]} {
            fault "$path:$number names $word: [string trim $line]"
        }
    }
    close $channel
    incr checked
}
if {$checked == 0} { fault "no text file under $root" }

# GDS numbers in the layer map
foreach path [glob -nocomplain -directory $root -types f */*.lyt *.lyt] {
    set text [slurp $path]
    foreach number $gds_layers {
        if {[regexp " : $number/\[0-9\]+'" $text]} { fault "$path maps GDS layer $number" }
    }
}

# the kit's routing layers without M8 and M9
set kit_lef [file join $kit lef asap7_tech_1x_201209.lef]
set kit_routing [routing_layers $kit_lef]
set tech [glob -nocomplain -directory $root lef/*tech*.lef]
set routing {}
if {[llength $tech] != 1} {
    fault "expected one technology LEF under $root/lef, found [llength $tech]"
} else {
    set routing [routing_layers $tech]
    set expected [lmap layer $kit_routing { if {$layer in $removed} continue; set layer }]
    if {$routing ne $expected} { fault "routing layers are '$routing', not '$expected'" }
}

# Every file is compared with the kit's file of the same path, in units: a LEF block, a block of
# layer properties, a section of the extraction rules or else a line. A unit may only be left out
# when it names M8, M9, V7, V8 or V9, and a unit may only lose words that name them.
set kept_layers {}
set layer ""
foreach line [split [slurp $kit_lef] \n] {
    regexp {^LAYER\s+(\S+)} $line -> layer
    if {[regexp {^\s+TYPE\s+(ROUTING|CUT)} $line] && $layer ni $removed && $layer ni $kept_layers} {
        lappend kept_layers $layer
    }
}
set kept_pattern "(?i)\\m([join $kept_layers |])\\M"
set removed_pattern "(?i)$pattern"

# units as {line text}; levels of the rules are written as the layer names of their technology LEF
proc units {path text levels} {
    set lines [split $text \n]
    set units {}
    set index 0
    set count [llength $lines]
    while {$index < $count} {
        set line [lindex $lines $index]
        set end $index
        if {[string match *.lef $path] && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
            while {$end + 1 < $count && [string trim [lindex $lines $end]] ne "END $name"} { incr end }
        } elseif {[string match *.lyp $path] && [string trim $line] eq "<properties>"} {
            while {$end + 1 < $count && [string trim [lindex $lines $end]] ne "</properties>"} { incr end }
        } elseif {[string match *.rules $path] && [string match "Metal *" $line]} {
            while {$end + 1 < $count && ![regexp {^(Metal |END DensityModel)} [lindex $lines $end+1]]} { incr end }
        }
        set unit [join [lrange $lines $index $end] \n]
        if {[string match *.rules $path] && [regexp {^(Metal|LayerCount) } $line]} {
            set words {}
            foreach word [split $line " "] {
                if {[string is digit -strict $word] && $word > 0 && $word <= [llength $levels]} {
                    set word [lindex $levels $word-1]
                }
                lappend words $word
            }
            set unit "[join $words " "][string range $unit [string length $line] end]"
        }
        lappend units [list [expr {$index + 1}] $unit]
        set index [expr {$end + 1}]
    }
    return $units
}

proc tokens {text} {
    return [regexp -all -inline {\w+|\s+|[^\w\s]} $text]
}

proc first_line {text} {
    set line [string trim [lindex [split $text \n] 0]]
    if {[string length $line] > 100} { set line "[string range $line 0 96]..." }
    return $line
}

# removals within a hunk of changed units: the new tokens must be the old ones, in order, less runs
# that name a removed layer; a unit left out whole may name others, a unit cut short may not
proc compare_hunk {relative old new} {
    global removed_pattern kept_pattern
    set owner {}
    set old_tokens {}
    set unit_words {}
    foreach unit $old {
        if {[llength $old_tokens]} {
            lappend old_tokens \n
            lappend owner -1
        }
        set words 0
        foreach token [tokens [lindex $unit 1]] {
            lappend old_tokens $token
            lappend owner [llength $unit_words]
            if {[regexp {\w} $token]} { incr words }
        }
        lappend unit_words $words
    }
    set new_tokens [tokens [join [lmap unit $new { lindex $unit 1 }] \n]]

    set deleted {}
    set position 0
    set count [llength $old_tokens]
    foreach token $new_tokens {
        while {$position < $count && [lindex $old_tokens $position] ne $token} {
            lappend deleted $position
            incr position
        }
        if {$position == $count} {
            fault "$relative line [lindex $old 0 0]: changes [first_line [lindex $old 0 1]] into [first_line [lindex $new 0 1]]"
            return
        }
        incr position
    }
    for {} {$position < $count} {incr position} { lappend deleted $position }

    set cut [lrepeat [llength $unit_words] 0]
    foreach position $deleted {
        set unit [lindex $owner $position]
        if {$unit >= 0 && [regexp {\w} [lindex $old_tokens $position]]} { lset cut $unit [expr {[lindex $cut $unit] + 1}] }
    }
    set runs {}
    set previous -2
    foreach position $deleted {
        if {$position != $previous + 1} { lappend runs {} }
        lset runs end [concat [lindex $runs end] $position]
        set previous $position
    }
    foreach run $runs {
        set text [join [lmap position $run { lindex $old_tokens $position }] ""]
        set unit_line [lindex $old [lindex $owner [lindex $run 0]] 0]
        if {$unit_line eq ""} { set unit_line [lindex $old 0 0] }
        if {![regexp $removed_pattern $text]} {
            fault "$relative line $unit_line: removes [first_line [string trim $text]], naming none of M8, M9, V7, V8, V9"
            continue
        }
        set pieces [dict create]
        foreach position $run {
            set unit [lindex $owner $position]
            if {$unit >= 0} { dict append pieces $unit [lindex $old_tokens $position] }
        }
        dict for {unit piece} $pieces {
            set line [lindex $old $unit 0]
            set whole [expr {[lindex $cut $unit] == [lindex $unit_words $unit]}]
            if {$whole} {
                if {![regexp $removed_pattern [lindex $old $unit 1]]} {
                    fault "$relative line $line: removes [first_line [lindex $old $unit 1]], naming none of M8, M9, V7, V8, V9"
                }
            } elseif {[regexp {\w} $piece] && (![regexp $removed_pattern $piece] || [regexp $kept_pattern $piece])} {
                fault "$relative line $line: removes [first_line $piece] from [first_line [lindex $old $unit 1]]"
            }
        }
    }
}

proc compare_file {relative kit_path path kit_levels levels} {
    set old [units $relative [slurp $kit_path] $kit_levels]
    set new [units $relative [slurp $path] $levels]
    set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_platform.[pid]]
    file mkdir $folder
    foreach name {old new} {
        set channel [open [file join $folder $name] w]
        fconfigure $channel -translation binary
        foreach unit [set $name] {
            puts $channel [string map [list \\ \\\\ \n \\n \r \\r] [lindex $unit 1]]
        }
        close $channel
    }
    set status [catch {exec diff --minimal [file join $folder old] [file join $folder new]} output options]
    file delete -force $folder
    set code [dict get $options -errorcode]
    if {$status && ([lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 1)} {
        fault "$relative: diff failed: $output"
        return
    }
    foreach line [split $output \n] {
        if {![regexp {^(\d+)(?:,(\d+))?([acd])(\d+)(?:,(\d+))?$} $line -> from to kind new_from new_to]} continue
        if {$to eq ""} { set to $from }
        if {$new_to eq ""} { set new_to $new_from }
        set old_units [lrange $old $from-1 $to-1]
        set new_units [lrange $new $new_from-1 $new_to-1]
        switch $kind {
            a {
                fault "$relative: adds [first_line [lindex $new_units 0 1]] after line [lindex $old $from-1 0] of the kit's file"
            }
            d {
                foreach unit $old_units {
                    if {![regexp $::removed_pattern [lindex $unit 1]]} {
                        fault "$relative line [lindex $unit 0]: removes [first_line [lindex $unit 1]], naming none of M8, M9, V7, V8, V9"
                    }
                }
            }
            c {
                compare_hunk $relative $old_units $new_units
            }
        }
    }
}

set kit_files [lmap path [files_under $kit] { string range $path [string length $kit]+1 end }]
set files [lmap path [files_under $root] { string range $path [string length $root]+1 end }]
set compared 0
foreach relative [lsort $kit_files] {
    if {$relative ni $files} {
        fault "$root has no $relative"
        continue
    }
    set path [file join $root $relative]
    set kit_path [file join $kit $relative]
    if {[file size $path] == [file size $kit_path] && [slurp $path] eq [slurp $kit_path]} {
        incr compared
        continue
    }
    if {[regexp {\.(gds|gz)$} $relative]} {
        fault "$relative differs from the kit's"
        continue
    }
    compare_file $relative $kit_path $path $kit_routing $routing
    incr compared
}
foreach relative [lsort $files] {
    if {$relative ni $kit_files} { fault "$relative is not in the kit" }
}

if {$faults} {
    puts "check_platform: $faults faults in $root"
    exit 1
}
puts "check_platform: $compared files against the kit, routing layers $routing,\
    nothing names M8, M9, V7, V8 or V9, and nothing else removed or changed"
