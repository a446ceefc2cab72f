`verilator_config
// the behavioural primitive models are not ours to lint
lint_off -file "*tb/models/ecp5_sim.v"
// the core reset is the engine's synchronous reset and, through cdc_fifo and
// reset_sync, the asynchronous clear of the crossings
lint_off -rule SYNCASYNCNET -file "*rtl/spill/spill_unit.v" -match "*core_rst*"
