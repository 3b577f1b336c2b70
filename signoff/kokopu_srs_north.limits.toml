kind = "block"
kit = "asap7"

[[goal]]
figure = "die_area_um2"
max = 40910
