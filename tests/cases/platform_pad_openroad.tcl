# usage: tclsh tests/cases/platform_pad_openroad.tcl PLATFORM_DIR OUTPUT_DIR
# Copies the seven-layer set-up and takes the pad layer out of the files that OpenROAD reads, with
# the extraction rules ending on M7, as release 1.6 derived it.
lassign $argv platform target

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

proc drop {path pattern} {
    set lines [split [slurp $path] \n]
    spit $path [join [lsearch -all -inline -not -regexp $lines $pattern] \n]
}

file delete -force $target
file copy $platform $target

# pad layer and its tracks
set lef [file join $target lef asap7_tech_1x_201209.lef]
set text [slurp $lef]
if {![regsub {LAYER Pad\n.*?\nEND Pad\n} $text {} text]} { error "$lef: no layer Pad" }
spit $lef $text
drop [file join $target openRoad make_tracks.tcl] {^make_tracks\s+Pad\M}

# extraction rules: M7 on top, with empty tables for the levels above it
set rules [file join $target rcx_patterns.rules]
set text [slurp $rules]
set first [string first "\nMetal " $text]
set last [string last "END DensityModel 0" $text]
set head [string range $text 0 $first]
regsub {LayerCount\s+\d+} $head "LayerCount 7" out
set body [string range $text $first+1 $last-1]
set sections [regexp -all -inline -indices {(?n)^Metal [^\n]*$} $body]
set count [llength $sections]
for {set i 0} {$i < $count} {incr i} {
    set start [lindex $sections $i 0]
    set stop [expr {$i + 1 < $count ? [lindex $sections $i+1 0] - 1 : [string length $body] - 1}]
    set section [string range $body $start $stop]
    regexp {^Metal (\d+) ([A-Z]+)(?: (\d+))?(?: UNDER (\d+))?} $section -> level kind lower upper
    if {$level > 7 || ($upper ne "" && $upper > 7) || ($kind in {UNDER DIAGUNDER} && $lower ne "" && $lower > 7)} continue
    if {$level == 7 && $kind eq "OVERUNDER"} continue
    if {$level == 7 && $lower eq "" && $kind in {UNDER DIAGUNDER}} {
        set section "Metal 7 $kind\nWIDTH Table 0 entries: \n\n"
    }
    append out $section
}
spit $rules "[string trimright $out \n]\n[string range $text $last end]"

