include = ["signoff/remosaic.limits.toml", "signoff/remosaic_sources.toml", "signoff/remosaic_common.toml"]
design = "design.json"

# the database that is judged; an earlier stage serves the logic checks while the layout runs
[vars]
database = "build/flow/results/asap7/remosaic/base/6_final.odb"
gds = "build/flow/results/asap7/remosaic/base/6_final.gds"

[files]
synth = "build/flow/results/asap7/remosaic/base/1_2_yosys.v"
odb = "$database"
gds = "$gds"

