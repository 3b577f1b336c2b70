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
except = [
  "_170475_",
  "_170476_",
  "_172469_",
  "_172471_",
  "_172472_",
  "_172525_",
  "_172526_",
  "_172527_",
  "_172690_",
  "_172691_",
  "_172692_",
  "_172810_",
  "_172811_",
  "_172812_",
  "_174681_",
  "_174682_",
  "_174683_",
  "_174685_",
  "_174686_",
  "_174687_",
  "_174689_",
  "_174690_",
  "_174691_",
  "_174694_",
  "_174695_",
  "_174697_",
  "_174700_",
  "_174701_",
  "_174702_",
  "_174707_",
  "_174708_",
  "_174709_",
  "_174711_",
  "_174712_",
  "_174713_",
  "_174715_",
  "_174716_",
  "_174717_",
  "_174719_",
  "_174720_",
  "_174721_",
  "_174723_",
  "_174724_",
  "_174725_",
  "_174727_",
  "_174728_",
  "_174729_",
  "_174731_",
  "_174732_",
  "_174733_",
  "_174735_",
  "_174736_",
  "_174737_",
  "_174739_",
  "_174740_",
  "_174741_",
  "_174743_",
  "_174744_",
  "_174745_",
  "_174747_",
  "_174748_",
  "_174749_",
  "_174751_",
  "_174752_",
  "_174797_",
  "_174798_",
  "_174799_",
  "_174800_",
  "_174827_",
  "_174832_",
  "_174833_",
]
reason = "the overrun ECO of release 1.1 adds cells and changes connections on the 1.0 final database, and moves no 1.0 cell; the cells listed under except are the old cones of the changed register inputs, swept once nothing used them"

# GOALS
# The change comes to 507 cells at synthesis, 41 registers and 466 gates (specification,
# section Release 1.1). An ECO of that change adds at most twice as many cells, the repair's
# buffers included, removes at most as many, and routes at most four times as many nets again,
# since each new cell joins about two nets and routing releases some of their neighbours.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1014

[[goal]]
figure = "cells_removed"
max = 507

[[goal]]
figure = "nets_rerouted"
max = 2028
