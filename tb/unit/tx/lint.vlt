`verilator_config
lint_off -file "*tb/models/ecp5_sim.v"
lint_off -rule TIMESCALEMOD
// the core reset also clears the transmit side of the queue through a reset synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/tx/tx_port.v" -match "*core_rst*"
