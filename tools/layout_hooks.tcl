# TREE BUILDER
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it, and holds back whole trees to
# spare hold cells (CTS-0957). Without these two options the core clock read 0.70 ns of skew and 0.30 ns of
# SRAM clock lead.
set tree_options [list -max_skew $clock_max_skew -no_tree_balance]

# ROUTED REPAIR
# laypnr's repair_design also buffers nets that switching neighbours could flip, which no limit asks for. With the
# cure on, the repair of B0's routed database took 259 nets and 407 buffers for 5 slew and 21 load misses.
set routed_repair_setup {set_signoff_parts -noise_cures 0}
