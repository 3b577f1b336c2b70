include = ["signoff/kokopu_srs.limits.toml", "signoff/kokopu_srs_common.toml"]
design = "build/v2/design.json"
patience = 4

[files]
synth = "build/kokopu_srs_v2/1_synth.v"
odb = "build/kokopu_srs_v2_trial/6_final.odb"
gds = "build/kokopu_srs_v2_trial/6_final.gds"

# METAL-ONLY TRIAL
# One spare buffer put in series with one load of one net of the 2.0 final database.
[frozen]
start = "build/kokopu_srs_v2/6_final.odb"
keep = ["base_layers", "logic", "ports", "pins", "outline"]
reason = "a metal-only change connects spare cells by new wiring on M1 to M7 and leaves every cell, fill and tap of the base layers where it was"

# GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
