source [file join [file dirname [info script]] setup.tcl]
open_stage $build_dir/2_floorplan.odb
read_sdc $root_dir/constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# The flow leaves scan_en and scan_mode free, so that their nets are buffered and the shift
# paths are repaired with the functional ones.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# GLOBAL PLACEMENT
global_placement -timing_driven -timing_driven_net_reweight_overflow 30 \
  -density 0.65 -pad_left 1 -pad_right 1

# SCAN CHAINS
source $flow_dir/stitch.tcl

# SPARE CELLS
source $flow_dir/spares.tcl

# DESIGN REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose

write_db $build_dir/3_place.odb
