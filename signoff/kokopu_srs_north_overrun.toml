include = ["signoff/kokopu_srs.limits.toml", "signoff/kokopu_srs_north.limits.toml", "signoff/kokopu_srs_common.toml"]
design = "build/overrun/design.json"
patience = 4

[files]
synth = "build/kokopu_srs_north_overrun/1_synth.v"
odb = "build/kokopu_srs_north_overrun/6_final.odb"
gds = "build/kokopu_srs_north_overrun/6_final.gds"

# RELEASE 1.1
# The overrun ECO on the refit's 1.0 final database: new cells and changed connections only.
[frozen]
start = "build/kokopu_srs_north/6_final.odb"
keep = ["ports", "pin_order", "outline", "placement"]
except = []
reason = "the overrun ECO of release 1.1 adds cells and changes connections on the 1.0 final database, and moves no 1.0 cell; the cells listed under except are the old cones of the changed register inputs, swept once nothing used them, and the fill and decap cells under new cells"

[[goal]]
figure = "cells_moved"
max = 0
