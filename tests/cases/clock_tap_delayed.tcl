read_db $::env(DATABASE)
set block [ord::get_db_block]

set tap ""
foreach inst [$block getInsts] {
    if {[regexp {^clk_tap_[a-z0-9]+$} [$inst getName]]} {
        set tap $inst
        break
    }
}
if {$tap eq ""} { error "clock_tap_delayed: no clk_tap_* cell in $::env(DATABASE)" }

# a BUFx2 in front of the tap, as the release 1.4 balance step placed them
set input ""
foreach term [$tap getITerms] {
    if {[$term isInputSignal]} { set input $term }
}
set trunk_net [$input getNet]
# the flow keeps the trunk out of every repair step, and odb refuses to rewire it until released
$trunk_net setDoNotTouch 0
$tap setDoNotTouch 0
set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] clock_balance_tap]
$delay setLocation {*}[$tap getLocation]
$delay setPlacementStatus PLACED
set delayed [odb::dbNet_create $block clock_balance_tap_net]
$delayed setSigType CLOCK
$input disconnect
$input connect $delayed
[$delay findITerm A] connect $trunk_net
[$delay findITerm Y] connect $delayed
puts "clock_tap_delayed: clock_balance_tap between [$trunk_net getName] and [$tap getName]"
write_db $::env(OUTPUT)
