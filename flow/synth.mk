# delay-mapped ABC without Yosys's own pass, adders left to ABC
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =

export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = .
export ABC_CLOCK_PERIOD_IN_PS = 833

# the RTL's immediate assertions carry action blocks, which only the slang reader parses
export SYNTH_HDL_FRONTEND = slang
