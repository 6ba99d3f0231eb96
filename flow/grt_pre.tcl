# Repair after global route with margins for what the detailed routes add. On the first routed
# database the extracted slow-corner setup was 51.8 ps worse than the global route's view
# (-50.2 ps against +1.6 ps), twelve slews that the view had passed came out up to 5.6 % over the
# limit, and one hold check at the fast corner missed by 1 ps where the view held the 20 ps margin.
# Hold keeps the 20 ps margin: at 30 ps the repair worked through 5,496 endpoints at about one a
# second, and the ECO stage mends the few picoseconds that routing takes. The clock tree step
# keeps its own margins (cts.mk); these apply from global route on.
set ::env(SETUP_SLACK_MARGIN) 50
set ::env(HOLD_SLACK_MARGIN) 20
set ::env(SLEW_MARGIN) 15
set ::env(CAP_MARGIN) 10
puts "grt_pre: repair margins setup 50 ps, hold 20 ps, slew 15 %, capacitance 10 %"
