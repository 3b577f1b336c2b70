include = ["signoff/kokopu_srs.limits.toml", "signoff/kokopu_srs_north.limits.toml", "signoff/kokopu_srs_common.toml"]
design = "build/v2/design.json"
patience = 4

[files]
synth = "build/kokopu_srs_north_v2/1_synth.v"
odb = "build/kokopu_srs_north_v2/6_final.odb"
gds = "build/kokopu_srs_north_v2/6_final.gds"

# RELEASE 2.0
# A new layout of release 1.1's design in the refit's outline, behind the same pins.
[frozen]
start = "build/kokopu_srs_north/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 places and routes the refit anew and must stay a drop-in for releases 1.0 and 1.1, whose ports, pin shapes, pin order and outline are those of the 1.0 floorplan"

# GOALS
# Margin for later metal-only changes, which can neither resize nor swap a cell.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005
