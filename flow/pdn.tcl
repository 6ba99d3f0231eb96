# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The die feeds the M7 straps only at the north and south edges, so the current runs along M7
# and M5 in parallel; M6 spreads it sideways, which the centre column below the TSV field, fed
# from the south only, needs most. M5 and M7 are the widest in their width tables. M6 is the
# widest that stays under its 20 % track share (0.544 um would take about 22 %).
set strap_pitch 5.76
set m7_width 0.544
set m6_width 0.416
set m6_pitch 6.4
set m5_width 0.984

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$strap_pitch / 2 - $m5_width}] \
    -pitch $strap_pitch -offset 1.44
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
    -pitch $m6_pitch -offset 2.7
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$strap_pitch / 2 - $m7_width}] \
    -pitch $strap_pitch -offset 1.44 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# Rail-to-M5 stacks at most eight cuts wide: full-width stacks (27 cuts) took the M3 tracks under
# every M5 strap at each rail, and the router left 238 M3 shorts and spacing markers against
# their pads in the dense centre column (first routed database).
add_pdn_connect -grid core -layers {M2 M5} -max_columns 8
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays stand 34 nm apart, under the 45 nm that the deck asks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macros: their supply pins are M4 stripes, which the M5 straps cross
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo {0.5 0.5 0.5 0.5} -default
add_pdn_connect -grid macros -layers {M4 M5}
