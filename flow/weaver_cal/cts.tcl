# Top level clock tree

source $::env(WEAVER_ROOT)/flow/lib/clock.tcl

# Build the tree without the SRAMs, the partitions and the forwarded clocks
detach_sram_clocks
detach_partition_clocks
detach_forwarded_clocks
