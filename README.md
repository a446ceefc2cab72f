# kasane-ob

kasane-ob is the production image of an options-chain book engine for one
LFE5U-85F in the CABGA756 package at speed grade 8. Two feed partitions each
arbitrate an A and a B line of 32-byte UDP quote messages at 1 Gb/s, keep the
top four bid and ask levels of 1,024 hot series in block RAM caches backed by
a 36 Mbit synchronous SRAM, and send a 32-byte delta for every book change on
the partition's consumer port. A host reads any book and every counter over a
register bus behind a USB FIFO bridge.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | formats, update rules, arbiter, directory and reset behaviour, counters |
| doc/derivations.rst | rates, latency, miss bound, stale bound, output capacity, queue depths |
| doc/interface.rst | top-level ports, register map, outcomes where requests meet |
| doc/microarchitecture.rst | units and their ports |
| doc/pin_plan.rst | every port with pin, bank, standard, drive and slew |
| doc/clock_reset.rst | PLLs, clocks, clock crossings, reset tree |
| doc/io_timing.rst | timing budgets of RGMII, SRAM and the USB bridge |
| doc/floorplan.rst | placement regions |
| doc/protocol_models.rst | Murphi models of the miss protocol and the update pipeline |
| doc/design_review.rst | review findings with their fixes and covering tests |
| doc/receive_path.rst, doc/cache_unit.rst, doc/spill_unit.rst, doc/transmit_host.rst | unit design notes |
| doc/test_cases.rst, doc/verification.rst | reference model, cases, checker and testbench |
| runs/ | records of the full-size runs |

## Build and test

The tools are Yosys, nextpnr-ecp5 and ecppack, Verilator, Icarus Verilog,
Python 3 with pytest, and rumur for the protocol models. `build/` must be a
link to a folder outside the checkout (for example under /var/cache).

The test command, run by `.ci/run` on a clean clone:

    make ci

It lints the whole design, runs the reference model's unit tests, the pin
check, every unit testbench and the top-level testbench on the CI cases
against the model, synthesizes the whole design, packs it for the device
and runs the planted faults. Full-size runs are separate targets:

| Target | Run |
|---|---|
| make pnr-seeds | place and route on seeds 1 to 4 side by side, report every clock and hold |
| make pnr SEED=n | one seed |
| make bit | bitstream of one routed seed |
| make model | Murphi models |
| make long | full-rate Verilator run |
| make coverage | line coverage of the top-level testbench |

Flow stages are redone when the content of their inputs changes.

## Status

Figures and their run are in runs/. What is met and what is open is listed
below, with the commit its figures come from.

## Known issues
