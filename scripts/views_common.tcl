# standard cells in every threshold flavour at one process corner, and the macros, whose
# Liberty is typical only
proc read_corner_libraries {process {corner ""}} {
    set libraries [file join $::env(PLATFORM_DIR) lib NLDM]
    set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach flavour {RVT LVT SLVT} {
        foreach {part issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty {*}$option [file join $libraries asap7sc7p5t_${part}_${flavour}_${process}_nldm_$issue]
        }
    }
    read_liberty {*}$option [file join $libraries fakeram7_2048x39.lib]
    read_liberty {*}$option [file join $libraries fakeram_256x128.lib]
}

# port groups whose worst slacks the model must reproduce, each with the side of the path it starts or ends
set port_groups {
    pix_in {-from {pix_in_*}}
    pix_out {-to {pix_out_*}}
    reg_in {-from {reg_req reg_write reg_addr[*] reg_wdata[*]}}
    reg_out {-to {reg_ack reg_rdata[*]}}
    scan_in {-from {scan_in[*]}}
    scan_out {-to {scan_out[*]}}
}

# worst slack of the paths that the options select, or "none"
proc worst_slack_of {side args} {
    set paths [find_timing_paths {*}$args -path_delay $side -sort_by_slack]
    if {![llength $paths]} { return none }
    return [format %.2f [get_property [lindex $paths 0] slack]]
}
