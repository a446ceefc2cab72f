`verilator_config
// the behavioural primitive models are not ours to lint
lint_off -file "*tb/models/ecp5_sim.v"
lint_off -rule ZERODLY -file "*tb/models/ecp5_sim.v"
lint_off -rule TIMESCALEMOD
lint_off -rule MULTIDRIVEN -file "*rtl/top/kob_clocks.v" -match "*lock_*"
