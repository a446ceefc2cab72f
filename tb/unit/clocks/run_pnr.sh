#!/bin/sh
# full (not out-of-context) place and route of the pin plan with the clock tree
# usage: tb/unit/clocks/run_pnr.sh [OUTDIR]
set -eu
out=${1:-build/pins/pnr}
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "read_verilog -DSYNTHESIS -Irtl/lib tb/unit/clocks/pnr_top.v rtl/top/kob_clocks.v rtl/top/reset_ctrl.v rtl/lib/reset_sync.v rtl/lib/sync_bit.v; synth_ecp5 -top pin_top -json $out/pin_top.json"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 \
    --json "$out/pin_top.json" --lpf constraints/kob.lpf \
    --post-route tb/unit/clocks/pll_route.py \
    --textcfg "$out/pin_top.config" --report "$out/report.json" --log "$out/pnr.log" --quiet \
    > "$out/pll_route.txt"

ecppack "$out/pin_top.config" "$out/pin_top.bit"

python3 - "$out" <<'PY'
import json, re, sys
out = sys.argv[1]
log = open(f"{out}/pnr.log").read()
report = json.load(open(f"{out}/report.json"))
faults = []

derived = {net: float(mhz) for mhz, net in re.findall(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)", log)}
for net, mhz in (("clk_tx", 125.0), ("clk_sram", 150.0), ("clk_sram_rd", 150.0), ("clk_core", 87.5)):
    got = derived.get(net)
    if got is None or abs(got - mhz) > 0.1:
        faults.append(f"no derived {mhz} MHz constraint on {net} (got {got})")

# clk_sram_rd drives only the forwarded sram clocks, so it has no register paths to time
if "promoting clock net clk_sram_rd to global network" not in log:
    faults.append("clk_sram_rd is not on a global network")
expected = {"clk_tx": 125.0, "clk_sram": 150.0, "clk_core": 87.5,
            "usb_clk": 60.0, "feed_rxc[0]": 125.0, "feed_rxc[1]": 125.0, "feed_rxc[2]": 125.0, "feed_rxc[3]": 125.0}
for name, mhz in expected.items():
    match = [v for k, v in report["fmax"].items() if k.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "") == name]
    if not match:
        faults.append(f"clock {name} not timed")
        continue
    clock = match[0]
    if abs(clock["constraint"] - mhz) > 0.1:
        faults.append(f"clock {name} constrained to {clock['constraint']:.2f} MHz, not {mhz}")
    if clock["achieved"] < clock["constraint"]:
        faults.append(f"clock {name} fails: {clock['achieved']:.1f} MHz")
    print(f"{name}: {clock['achieved']:.1f} MHz against {clock['constraint']:.2f} MHz")

routes = open(f"{out}/pll_route.txt").read()
plls = {m.group(1): m.groups() for m in re.finditer(r"PLLCHECK (\S+) (\S+) (\S+) (\S+) (\S+) (.*)", routes)}
pll_a = plls.get("clocks.pll_a")
pll_b = plls.get("clocks.pll_b")
if not pll_a or not pll_a[1].endswith("EHXPLL_UR") or pll_a[2] != "osc_25m$TRELLIS_IO_IN" or "PADDI" not in pll_a[5]:
    faults.append(f"pll a is not on the dedicated oscillator input: {pll_a}")
if not pll_b or pll_b[2] != "$glbnet$clk_tx" or "G_HPBX" not in pll_b[5]:
    faults.append(f"pll b does not take clk_tx from the global network: {pll_b}")
for pll in (pll_a, pll_b):
    if pll:
        print(f"{pll[0]} at {pll[1]}, CLKI from {pll[2]}: {pll[5]}")

for fault in faults:
    print("FAULT:", fault)
sys.exit(1 if faults else 0)
PY
