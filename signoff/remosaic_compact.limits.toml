kind = "block"
kit = "asap7"

# about 29,400 cells at synthesis with the widest window; the ceiling allows for synthesis settings
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Power and static drop are judged at the slow corner. Each SRAM counts its Liberty power (its
# clock pin's internal power on every edge that reaches it) plus the power that the specification
# counts for the drop analysis, 2.0 mW for a 2048x39 and 1.5 mW for a 256x128, so that a macro
# whose clock is stopped between accesses is still counted at least at the specified power.
[power]
corner = "SS"
macro_mw.fakeram7_2048x39 = 2.0
macro_mw.fakeram_256x128 = 1.5

# pixel clock, 1.2 GHz grade (the specified 1.1 GHz is 0.909 ns); setup uncertainty 3 % of the
# period (24.99 ps, taken as 25 ps), hold uncertainty 8 ps
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# register clock, 100 MHz
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# readout front end, adjacent (the external delays are wire and clock-to-output times, the same
# at either grade)
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 0.36]

# output packer, distant
[[timing.port]]
name = "pix_out_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# one output pixel per cycle through every full-resolution line
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

# eight row times of 8,800 cycles plus 64
[[goal]]
figure = "bench_lag_cycles"
max = 70464

# compact derivative: the outline follows the macros, at most 100,000 um² (the block of the
# specification: 486.648 x 251.91 um, 122,591 um²)
[[goal]]
figure = "die_area_um2"
max = 100000
