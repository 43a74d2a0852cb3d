# Slot bank outline from its cell and macro area

initialize_partition [size_partition $utilization]
