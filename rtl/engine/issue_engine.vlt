`verilator_config

// Scan ports are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/issue_engine.v" -match "*'scan_in'*"

// Context bits [63:52] are kept for software and read back only through the register port
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/issue_engine.v" -match "*'context_data'[63:52]*"

// QCTL bits [3:1] are not defined and read zero
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/engine_queue_state.v" -match "*'qctl_wdata'[3:1]*"

// The kit's cell models are read only to give the clock gate a body
lint_off -file "*asap7sc7p5t_*"
