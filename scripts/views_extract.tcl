source [file join [file dirname [info script]] views_common.tcl]
read_corner_libraries SS
read_db $::env(DATABASE)

# via resistances come from the platform's RC settings, since the technology LEF gives none
source [file join $::env(PLATFORM_DIR) setRC.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef $::env(SPEF)
