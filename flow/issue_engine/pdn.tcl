# Issue engine power grid

partition_grid [list $context_master]
