#!/usr/bin/env tclsh
# usage: tclsh scripts/derive_platform.tcl OUTPUT_DIR

if {[llength $argv] != 1} {
    puts stderr "usage: derive_platform.tcl OUTPUT_DIR"
    exit 2
}
set kit [file join $::env(FLOW_HOME) platforms asap7]
set target [file normalize [lindex $argv 0]]

set removed {M8 M9 V7 V8 V9}
set pattern "\\m([join $removed |])\\M"

proc slurp {path} {
    set channel [open $path r]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    return $text
}

proc spit {path text} {
    set channel [open $path w]
    fconfigure $channel -translation binary
    puts -nonewline $channel $text
    close $channel
}

proc drop_lines {text pattern} {
    set kept {}
    foreach line [split $text \n] {
        if {![regexp $pattern $line]} { lappend kept $line }
    }
    return [join $kept \n]
}

# fresh copy of the kit
set staging $target.partial
file delete -force $staging
file mkdir [file dirname $target]
file copy $kit $staging

# technology LEF: layer, via and via-rule blocks
set lef [file join $staging lef asap7_tech_1x_201209.lef]
set kept {}
set block {}
set block_end ""
foreach line [split [slurp $lef] \n] {
    if {$block_end eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
        set block_end "END $name"
        set block [list $line]
        continue
    }
    if {$block_end eq ""} {
        lappend kept $line
        continue
    }
    lappend block $line
    if {[string trim $line] ne $block_end} continue
    set drop 0
    if {$kind eq "LAYER" && $name in $removed} { set drop 1 }
    foreach inner $block {
        if {[regexp {^\s+LAYER\s+(\S+)\s*;} $inner -> layer] && $layer in $removed} { set drop 1 }
    }
    if {!$drop} { lappend kept {*}$block }
    set block_end ""
}
if {$block_end ne ""} { error "unterminated block in $lef, waiting for '$block_end'" }
spit $lef [join $kept \n]

# tracks and RC
set tracks [file join $staging openRoad make_tracks.tcl]
spit $tracks [drop_lines [slurp $tracks] "^make_tracks\\s+$pattern"]
set rc [file join $staging setRC.tcl]
spit $rc [drop_lines [slurp $rc] "^set_layer_rc\\s+-(layer|via)\\s+$pattern"]

# extraction rules: the levels of M8 and M9 and every table that names one of them
# Levels count the routing layers from M1 up, so the pad layer's level 10 becomes 8. OpenRCX
# crashes in extraction on rules whose levels have a gap.
set routing {}
foreach line [split [slurp [file join $kit lef asap7_tech_1x_201209.lef]] \n] {
    regexp {^LAYER\s+(\S+)} $line -> layer
    if {[regexp {^\s+TYPE\s+ROUTING} $line] && $layer ni $routing} { lappend routing $layer }
}
set renumber {0 0}
set level 0
foreach layer $routing {
    if {$layer in $removed} {
        lappend renumber [dict size $renumber] ""
    } else {
        lappend renumber [dict size $renumber] [incr level]
    }
}
set rules [file join $staging rcx_patterns.rules]
set text [slurp $rules]
set first [string first "\nMetal " $text]
set last [string last "END DensityModel 0" $text]
if {$first < 0 || $last < $first} { error "$rules: no Metal sections between the header and END DensityModel" }
set head [string range $text 0 $first]
if {![regexp {LayerCount\s+(\d+)} $head -> layers] || $layers != [llength $routing]} {
    error "$rules: LayerCount is not the kit's [llength $routing] routing layers"
}
regsub {LayerCount\s+\d+} $head "LayerCount $level" out
set body [string range $text $first+1 $last-1]
set sections [regexp -all -inline -indices {(?n)^Metal [^\n]*$} $body]
set count [llength $sections]
for {set i 0} {$i < $count} {incr i} {
    set start [lindex $sections $i 0]
    set stop [expr {$i + 1 < $count ? [lindex $sections $i+1 0] - 1 : [string length $body] - 1}]
    set section [string range $body $start $stop]
    set newline [string first \n $section]
    set header {}
    foreach word [split [string range $section 0 $newline-1] " "] {
        if {[string is digit -strict $word]} { set word [dict get $renumber $word] }
        lappend header $word
    }
    if {"" in $header} continue
    append out [join $header " "] [string range $section $newline end]
}
spit $rules "$out[string range $text $last end]"

# KLayout technology: layer map, connections and symbols
set lyt [file join $staging KLayout asap7.lyt]
set text [slurp $lyt]
set gds_numbers {}
foreach {entry name number} [regexp -all -inline "'$pattern\[.A-Z\]* : (\\d+)/" $text] {
    lappend gds_numbers $number
}
regsub -all "'$pattern\[.A-Z\]* : \[0-9/\]+';?" $text {} text
regsub -all {;'\)} $text {')} text
spit $lyt [drop_lines $text "<(connection|symbols)>.*$pattern"]

# KLayout layer properties: one <properties> block per GDS layer and purpose
set lyp [file join $staging KLayout asap7.lyp]
set kept {}
set block {}
set inside 0
foreach line [split [slurp $lyp] \n] {
    if {[string trim $line] eq "<properties>"} {
        set inside 1
        set block [list $line]
        continue
    }
    if {!$inside} {
        lappend kept $line
        continue
    }
    lappend block $line
    if {[string trim $line] ne "</properties>"} continue
    set inside 0
    set source [lsearch -inline -regexp $block {<source>}]
    regexp {<source>(\d+)/} $source -> number
    if {$number ni $gds_numbers} { lappend kept {*}$block }
}
spit $lyp [join $kept \n]

# KLayout DRC deck: inputs, rules and the drawing list
set deck [file join $staging drc asap7.lydrc]
set text [slurp $deck]
set lower [string tolower [join $removed |]]
regsub -all ":($lower), " $text {} text
set text [drop_lines $text "^\\s*\\(*($lower)\[ .=\]"]
spit $deck [drop_lines $text "^#.*$pattern"]

# OpenLane RC lists: the last entry closes the quoted string
set openlane [file join $staging openlane config.tcl]
set kept {}
foreach line [split [slurp $openlane] \n] {
    if {[regexp "^\\s+$pattern\\s" $line]} {
        if {[string index [string trimright $line] end] eq "\""} {
            set last [lindex $kept end]
            regsub {,\\\s*$} $last "\"" last
            lset kept end $last
        }
        continue
    }
    lappend kept $line
}
spit $openlane [join $kept \n]

# publish
file delete -force $target
file rename $staging $target
puts "derive_platform: seven-metal platform in $target"
