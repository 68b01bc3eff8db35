# Top level clock tree

source $::env(WEAVER_ROOT)/flow/lib/clock.tcl

# Buffer the tree's branches every 60 um
# Without it, level-5 branches at the east end drove leaves 120 um away and
# their flops came 80 to 100 ps after the mean (run F); with it the last
# flops came within 80 ps of the mean (run G).
set ::env(CTS_BUF_DISTANCE) 60

# Build the tree without the SRAMs, the partitions and the forwarded clocks
detach_sram_clocks
detach_partition_clocks
detach_forwarded_clocks
