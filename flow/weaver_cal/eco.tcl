# Top level repair after the clock tree

# Fold the cloned test mux back, then hang the SRAMs, the partitions and the
# forwarded clocks on the register tree before timing them
# Two stages of the tree make up about the partition's internal insertion
# of 103 to 128 ps at SS.
merge_clock_clones
attach_sram_clocks
attach_partition_clocks 2
attach_forwarded_clocks
source $::env(WEAVER_ROOT)/flow/lib/eco_repair.tcl
