# Sign-off of a metal-only change in eco/NAME/ (make change-signoff CHANGE=NAME): the block's
# limits and shared configuration, the patched RTL, bench and synthesis under build/eco/NAME/, the
# change's flow variant, and the base's final database as the start of [frozen], of which the
# base layers (every cell's master, place and orientation, fill included), the pins and the
# outline must be kept.
include = ["signoff/remosaic.limits.toml", "signoff/remosaic_sources.toml", "signoff/remosaic_common.toml"]
name = "remosaic-$change"
design = "build/eco/$change/design.json"

[vars]
change = "none"

[files]
synth = "build/eco/$change/synth/results/asap7/remosaic/base/1_2_yosys.v"
odb = "build/flow/results/asap7/remosaic/$change/6_final.odb"
gds = "build/flow/results/asap7/remosaic/$change/6_final.gds"

[frozen]
start = "build/flow/results/asap7/remosaic/base/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change: only metal and via layers may differ from the base"
