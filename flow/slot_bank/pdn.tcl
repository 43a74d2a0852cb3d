# Slot bank power grid

partition_grid [list $payload_master $address_master]
