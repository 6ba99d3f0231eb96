# usage: DATABASE=db.odb POWER=instances.tsv NET=VDD|VSS OUTPUT=voltage.csv [CURRENTS=current.csv] \
#        [MACRO_MW="fakeram7_2048x39 2.0 fakeram_256x128 1.5"] [PDN=flow/pdn.tcl] \
#        openroad -exit scripts/ir_whatif.tcl        (or: make ir-whatif after make signoff)
#
# A grid what-if tool, not a check: the sign-off command judges the static drop. It loads each
# instance's power from a power report (the sign-off run's power/instances.tsv: instance, cell,
# internal, switching, leakage, total in watts), optionally counts each macro at a given power in
# place of its report figure, and feeds the net where its M7 straps meet the north and south
# edges, as the die does. With PDN set it first rebuilds the grid from that file, so that a grid
# change can be judged in minutes before the flow is run again. Layer resistances are those of
# the sign-off drop analysis (ohm per square, and per cut for the vias).
#
# On the release 1.0 database it read 2.47 % on VDD and 2.70 % on VSS where the sign-off analysis
# reads 2.4686 % and 2.6916 % (runs/09-release-1.1.rst).

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

if {[info exists ::env(PDN)]} {
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        foreach bterm [$net getBTerms] { foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin } }
    }
    source $::env(PDN)
    pdngen
}

foreach {layer ohms} {M1 1.2675 V1 17.2 M2 0.83216 V2 17.2 M3 0.65385 V3 17.2 M4 0.4874 V4 11.8
                      M5 0.46321 V5 11.8 M6 0.37958 V6 8.2 M7 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0

set macro_mw [dict create]
if {[info exists ::env(MACRO_MW)]} { set macro_mw $::env(MACRO_MW) }

# instance powers; a name with power that the database does not hold is counted and reported
set channel [open $::env(POWER)]
gets $channel header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    error "ir_whatif: $::env(POWER) is not a power report with instance ... total_w columns"
}
set loaded 0
set missing 0
set watts 0.0
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 0]
    set cell [lindex $fields 1]
    set power [lindex $fields end]
    if {[dict exists $macro_mw $cell]} { set power [expr {[dict get $macro_mw $cell] / 1000.0}] }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} {
        if {$power > 0} { incr missing }
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set watts [expr {$watts + $power}]
    incr loaded
}
close $channel
puts [format "ir_whatif: %d instances, %.2f mW loaded; %d names with power not found" $loaded [expr {$watts * 1000}] $missing]
if {$missing > 0.01 * ($loaded + $missing)} { error "ir_whatif: over 1 % of the report's instances are not in the database" }

# feed points: the ends of the net's M7 straps on the north and south edges, a square as wide
# as the strap
set net [$block findNet $::env(NET)]
set boxes {}
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        set width [expr {[$box xMax] - [$box xMin]}]
        if {[$box yMin] <= [$die yMin]} {
            lappend boxes [list [$box xMin] [$die yMin] [$box xMax] [expr {[$die yMin] + $width}]]
        }
        if {[$box yMax] >= [$die yMax]} {
            lappend boxes [list [$box xMin] [expr {[$die yMax] - $width}] [$box xMax] [$die yMax]]
        }
    }
}
if {![llength $boxes]} { error "ir_whatif: no M7 strap of $::env(NET) reaches an edge" }
puts "ir_whatif: [llength $boxes] feed points on $::env(NET)"

# the solver feeds a net over its pins: the pins become plain wires and the feed points pins
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} { set bterm [odb::dbBTerm_create $net feed] }
set pin [odb::dbBPin_create $bterm]
foreach box $boxes { odb::dbBox_create $pin [$tech findLayer M7] {*}$box }
$pin setPlacementStatus FIRM

# with CURRENTS set, the current in each resistor of the grid too (the integration notes take
# the current through each edge from it)
if {[info exists ::env(CURRENTS)]} {
    analyze_power_grid -net $::env(NET) -voltage_file $::env(OUTPUT) -enable_em -em_outfile $::env(CURRENTS)
} else {
    analyze_power_grid -net $::env(NET) -voltage_file $::env(OUTPUT)
}
