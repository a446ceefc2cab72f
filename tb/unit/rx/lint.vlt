`verilator_config
// the core reset is the line's synchronous reset and, through reset_sync, the
// clear of the line FIFO's core side
lint_off -rule SYNCASYNCNET -file "*rtl/rx/rx_line.v" -match "*core_rst*"
