# Slot bank power grid: M1 and M2 rails, M5 straps as supply pins, SRAM rings reached from M5

partition_grid [list $payload_master $address_master]
