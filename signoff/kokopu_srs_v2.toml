include = ["signoff/kokopu_srs.limits.toml", "signoff/kokopu_srs_common.toml"]
design = "$source/design.json"
patience = 4

# The sources' copy, which the port repairs' broken copy replaces by one without them
[vars]
source = "build/v2"

[files]
synth = "build/kokopu_srs_v2/1_synth.v"
odb = "build/kokopu_srs_v2/6_final.odb"
gds = "build/kokopu_srs_v2/6_final.gds"

# RELEASE 2.0
# A new layout of release 1.1's design in the base's outline, behind the same pins.
[frozen]
start = "build/kokopu_srs/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 places and routes the base anew and must stay a drop-in for releases 1.0 and 1.1, whose ports, pin shapes, pin order and outline are those of the 1.0 floorplan"

# GOALS
# Margin for later metal-only changes, which can neither resize nor swap a cell.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005
