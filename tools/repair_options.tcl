# Options of laypnr's repair commands that OpenROAD lacks, sourced by the
# layout stages through REPAIR_OPTIONS_HOOK

# Setup repair changes only cells on failing paths
set repair_setup_options {-few_cells}

# Design repair also buffers nets of ports under set_case_analysis
set repair_design_port_options {-case_ports}
