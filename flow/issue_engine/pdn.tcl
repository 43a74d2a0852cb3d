# Issue engine power grid: M1 and M2 rails, M5 straps as supply pins, the SRAM reached from M5

partition_grid [list $context_master]
