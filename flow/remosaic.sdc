# The flow reads this file with no mode set and leaves scan_en free, so that shift paths
# are timed and repaired along with the functional ones. Times are in ps.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "remosaic.sdc: unknown mode '$mode'"
}

# clocks
# 1.2 GHz grade; setup uncertainty 3 % of the period (24.99 ps, taken as 25 ps)
set pix_period 833
set pix_uncertainty 25
set reg_period 10000
if {$mode eq "shift"} {
    set pix_period 10000
    set pix_uncertainty 300
}

create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
set_clock_uncertainty -setup $pix_uncertainty [get_clocks clk_pix]
set_clock_uncertainty -hold 8 [get_clocks clk_pix]

create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# scan enable
if {$mode eq "func"} {
    # functional mode: scan_en is held low by the tester
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # shift mode: scan_en is held high while the chains shift
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so their delays get twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# pixel input, from the adjacent front end
set outside [at_mean_arrival clk_pix]
set pixel_inputs [get_ports {pix_in_valid pix_in_data[*] pix_in_line_start pix_in_line_end pix_in_frame_start pix_in_frame_end}]
set_input_delay {*}$outside -max 360 $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs

# pixel output, to the distant packer
set pixel_outputs [get_ports {pix_out_valid pix_out_data[*] pix_out_line_start pix_out_line_end pix_out_frame_start pix_out_frame_end}]
set_output_delay {*}$outside -max 450 $pixel_outputs
set_output_delay {*}$outside -min 0 $pixel_outputs

# register port
set outside [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 4500 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -max 4500 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# scan ports: chains 0 to 14 shift on clk_pix, chain 15 on clk_reg
set scan_budget [expr {0.3 * $pix_period}]
set outside [at_mean_arrival clk_pix]
for {set chain 0} {$chain < 15} {incr chain} {
    set_input_delay {*}$outside -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
set scan_budget [expr {0.3 * $reg_period}]
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# asynchronous inputs, launched at the clock edge so that their bounds below apply
set_input_delay -clock clk_pix 0 [get_ports rst_pix_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]

# rst_pix_n is asynchronous and enters a synchronizer: bound its wire to one pixel period
set_max_delay -ignore_clock_latency $pix_period -from [get_ports rst_pix_n]
# rst_pix_n has no hold relation to clk_pix
set_false_path -hold -from [get_ports rst_pix_n]
# rst_reg_n is asynchronous and enters a synchronizer: bound its wire to one register period
set_max_delay -ignore_clock_latency $reg_period -from [get_ports rst_reg_n]
# rst_reg_n has no hold relation to clk_reg
set_false_path -hold -from [get_ports rst_reg_n]

if {$mode eq "flow"} {
    set_input_delay -clock clk_pix 0 [get_ports scan_en]
    # scan_en changes only between shift and capture, at the shift clock's pace: bound it by a shift period
    set_max_delay -ignore_clock_latency $reg_period -from [get_ports scan_en]
    # scan_en is held still around every capture edge, so it has no hold check
    set_false_path -hold -from [get_ports scan_en]
}

# clock domain crossings
# clk_reg to clk_pix is asynchronous: each crossing enters a sync_cell or is a snapshot held still
# by the synchronized handshake, so one pixel period bounds it
set_max_delay -ignore_clock_latency $pix_period -from [get_clocks clk_reg] -to [get_clocks clk_pix]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_pix]
# clk_pix to clk_reg is asynchronous: status and acknowledge enter a sync_cell or are held still
# by the handshake, so one register period bounds it
set_max_delay -ignore_clock_latency $reg_period -from [get_clocks clk_pix] -to [get_clocks clk_reg]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_reg]
