# tiu_tile scan: scan flops in place of the plain flops, a first placement, chains by location

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/tile/settings.tcl

load_views
read_db $::env(STAGE_IN)
read_constraints $::env(TILE_SDC)
source $::env(PLATFORM)/setRC.tcl
set_dont_use $::env(DONT_USE)

scan_swap $scan_flop_pattern $scan_flop_replacement $scan_plain_pattern $scan_enable_port
global_connect

# This placement only orders the chains; the next stage places again with timing
global_placement -density $place_density -random_seed $place_seed
scan_stitch $scan_chains $scan_in_port $scan_out_port

# Rails are checked after legalization
check_supply {VDD VSS} 0
write_stage $::env(STAGE_OUT)
