# Slot bank clock tree settings

# Tree
set clock_layers M4-M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 60

# Insertion shared by both partition kinds
set clock_insertion_target 0
set clock_insertion_tolerance 5
set clock_root_delay BUFx4_ASAP7_75t_L
set clock_root_step 15

# Repair margins
set setup_margin 10
set hold_margin 5
