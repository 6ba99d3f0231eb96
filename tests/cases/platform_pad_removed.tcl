# usage: tclsh tests/cases/platform_pad_removed.tcl PLATFORM_DIR OUTPUT_DIR
# Copies the seven-layer set-up and takes the pad layer out of the DRC deck as well, with no
# placement blockages written in the stream-out.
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

file delete -force $target
file copy $platform $target

# no placement blockages in the stream-out, and no pad layer in the DRC deck
set lyt [file join $target KLayout asap7.lyt]
set text [slurp $lyt]
if {![regsub {<produce-placement-blockages>true<} $text {<produce-placement-blockages>false<} text]} {
    error "$lyt: placement blockages are not written"
}
spit $lyt $text

set deck [file join $target drc asap7.lydrc]
set lines [split [slurp $deck] \n]
set kept [lsearch -all -inline -not -regexp $lines {^pad\s*=}]
if {[llength $kept] == [llength $lines]} { error "$deck: no pad input" }
spit $deck [join $kept \n]
