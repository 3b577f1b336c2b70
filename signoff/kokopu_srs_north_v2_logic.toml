include = ["signoff/kokopu_srs.limits.toml", "signoff/kokopu_srs_north.limits.toml", "signoff/kokopu_srs_common.toml"]
design = "build/v2/design.json"
patience = 4

[vars]
odb = "build/kokopu_srs_north_v2/6_final.odb"

[files]
synth = "build/kokopu_srs_north_v2/1_synth.v"
odb = "$odb"
gds = "build/kokopu_srs_north_v2/6_final.gds"

# RELEASE 2.0, REFIT AGAINST BASE
# Run with --only frozen. The refit keeps the base's ports, logic and pin order, spare cells
# included.
[frozen]
start = "build/kokopu_srs_v2/6_final.odb"
keep = ["ports", "logic", "pin_order"]
reason = "both revisions of release 2.0 are one netlist with one spare list, and only placement, routing and clock trees differ"
