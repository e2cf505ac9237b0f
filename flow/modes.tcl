# Both modes at both corners, with port budgets that follow the tree, so that every repair also sees the
# shift paths, whose three clocks come from one tester source.
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift [dict get $mode_sdc shift]
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func
