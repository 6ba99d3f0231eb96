# Sign-off of the compact derivative (make VARIANT=compact signoff): the block's RTL, bench,
# constraints and shared configuration, the derivative's own limits (its area goal) and feed
# points, and the flow variant compact.
include = ["signoff/remosaic_compact.limits.toml", "signoff/remosaic_compact_sources.toml", "signoff/remosaic_common.toml"]
design = "design.json"

# the database that is judged; an earlier stage serves the logic checks while the layout runs
[vars]
database = "build/flow/results/asap7/remosaic/compact/6_final.odb"
gds = "build/flow/results/asap7/remosaic/compact/6_final.gds"

[files]
synth = "build/flow/results/asap7/remosaic/compact/1_2_yosys.v"
odb = "$database"
gds = "$gds"
