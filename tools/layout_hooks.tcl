# TREE BUILDER
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it, and holds back whole trees to
# spare hold cells (CTS-0957). Without these two options the core clock read 0.70 ns of skew and 0.30 ns of
# SRAM clock lead.
set tree_options [list -max_skew $clock_max_skew -no_tree_balance]
