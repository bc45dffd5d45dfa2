# Flow settings shared by both levels, then the level's own

set level $::env(LEVEL)
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# Synthesis
set core_period_ps 943
set abc_load_ff 3.9

# Floorplan
set core_margin_um 1.08
set pin_layer M6

# Routing layers
set signal_layers_min M2
set clock_layers_min M4

# Constraints
# The flow times scan_en and test_mode as inputs, through the SDC's own switch, so that repair
# buffers the scan enable and later hold repair sees the shift paths. Sign-off's modes hold
# both pins constant.
set ::free_test_pins 1

# Placement
set place_density 0.62
set place_routability 1
set max_fanout 20

# Views of hardened blocks, which the top adds
set extra_lefs {}
set hard_macros {}

source flow/$level/config.tcl
