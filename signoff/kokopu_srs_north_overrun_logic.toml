include = ["signoff/kokopu_srs.limits.toml", "signoff/kokopu_srs_north.limits.toml", "signoff/kokopu_srs_common.toml"]
design = "build/overrun/design.json"
patience = 4

[vars]
odb = "build/kokopu_srs_north_overrun/6_final.odb"

[files]
synth = "build/kokopu_srs_north_overrun/1_synth.v"
odb = "$odb"
gds = "build/kokopu_srs_north_overrun/6_final.gds"

# RELEASE 1.1, REFIT AGAINST BASE
# Run with --only frozen. The refit's ECO database keeps the base ECO's ports, logic and pin
# order, as the refit of release 1.0 kept the base's.
[frozen]
start = "build/kokopu_srs_overrun/6_final.odb"
keep = ["ports", "logic", "pin_order"]
reason = "both revisions' ECOs apply one netlist change and one list of scan insertion points to netlists that were one logic in release 1.0, and only placement, routing and clock trees differ"
