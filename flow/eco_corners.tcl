# Liberty at the slow and the fast corner, the files that the flow reads: the standard cells in
# every threshold flavour, and the macros, which have a typical view only. Sourced by the ECO
# stage's sessions and by the change flow; PLATFORM_DIR names the seven-metal platform.
set libraries [file join $::env(PLATFORM_DIR) lib NLDM]
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach flavour {RVT LVT SLVT} {
        foreach {part issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            set file [file join $libraries asap7sc7p5t_${part}_${flavour}_${tag}_nldm_$issue]
            if {![file exists $file]} { error "no Liberty file $file" }
            read_liberty -corner $corner $file
        }
    }
    read_liberty -corner $corner [file join $libraries fakeram7_2048x39.lib]
    read_liberty -corner $corner [file join $libraries fakeram_256x128.lib]
}
