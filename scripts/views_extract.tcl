source [file join [file dirname [info script]] views_common.tcl]
read_corner_libraries SS
read_db $::env(DATABASE)

# The technology LEF gives the cuts no resistance: each takes the platform's figure for its via
# (setRC.tcl, in kilohms), as the sign-off extraction does. The metal layers keep the rules'.
set tech [ord::get_db_tech]
set channel [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
set cuts 0
foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)$} [string trim $line] -> cut kilohms]} {
        [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $channel
if {$cuts != 6} { error "views_extract: $cuts via resistances in setRC.tcl, 6 expected" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
