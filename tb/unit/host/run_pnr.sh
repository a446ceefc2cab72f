#!/bin/sh
# full-device place and route of host_unit on the bridge and management pins of the pin plan
set -eu
cd "$(dirname "$0")/../../.."

out=${1:-build/usb/pnr_host}
mkdir -p "$out"

grep -E '"(usb_|mdc|mdio|led|btn_rst_n|feed_rxc\[[01]\])' constraints/kob.lpf > "$out/pins.lpf"

files="tb/unit/host/pin_top.v rtl/host/host_unit.v rtl/host/host_pads.v rtl/host/mdio_master.v
       rtl/lib/sync_bit.v rtl/lib/reset_sync.v rtl/lib/gray_sync.v"
yosys -q -l "$out/synth.log" -p "read_verilog -DSYNTHESIS -Irtl/lib $(echo $files);
    synth_ecp5 -nowidelut -top pin_top -json $out/pin_top.json"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 \
    --json "$out/pin_top.json" --lpf "$out/pins.lpf" \
    --textcfg "$out/pin_top.config" --report "$out/report.json" --detailed-timing-report --log "$out/pnr.log" --quiet

python3 - "$out" <<'PY'
import json, re, sys
out = sys.argv[1]
log = open(f"{out}/pnr.log").read()
config = open(f"{out}/pin_top.config").read()
report = json.load(open(f"{out}/report.json"))
faults = []

# every bridge pin has its I/O register, and the inputs their zero-hold delay
packed = set(re.findall(r"IOLOGIC component (\S+) connected to PIO", log))
for name in [f"pads.g_input[{i}].delay" for i in range(10)]:
    if not any(p.endswith(name) for p in packed):
        faults.append(f"{name} not placed in the IOLOGIC")
cells = json.load(open(f"{out}/pin_top.json"))["modules"]["pin_top"]["cells"]
io_registers = [n for n, c in cells.items() if c["type"] == "TRELLIS_FF" and "syn_useioff" in c["attributes"]]
print(f"I/O registers in the netlist: {len(io_registers)}")
if len(io_registers) != 21:
    faults.append(f"{len(io_registers)} I/O registers instead of 10 inputs, 8 data outputs and 3 strobes")
if "Failed to pack" in log:
    faults.append("an I/O register was left in the fabric")
sets = len(re.findall(r"OUTREG.REGSET SET", config))
print(f"output registers that leave configuration high: {sets}")
if sets != 3:
    faults.append(f"{sets} strobe registers preset instead of 3")
zero_hold = len(re.findall(r"DELAY.DEL_VALUE 0111011", config))
print(f"input delays at 59 taps: {zero_hold}")
if zero_hold != 10:
    faults.append(f"{zero_hold} zero-hold input delays instead of 10")

# the bus enable stays in the fabric behind the LUT that nextpnr puts in front of T
enable = [e["delay"][1] for net in report["detailed_net_timings"] for e in net["endpoints"]
          if re.fullmatch(r"usb_d\[\d\]\$tr_io", e["cell"]) and e["port"] == "T"]
if len(enable) != 8:
    faults.append("usb_d enable nets not found in the timing report")
else:
    print(f"usb_d enable, inverter to T: {min(enable):.2f} to {max(enable):.2f} ns")

for name, clock in report["fmax"].items():
    print(f"{name}: {clock['achieved']:.1f} MHz against {clock['constraint']:.1f} MHz")
    if clock["achieved"] < clock["constraint"]:
        faults.append(f"{name} fails")
# after routing
delays = re.findall(r"Max delay .*", log)
for line in delays[len(delays) // 2:]:
    print(" ".join(line.split()))

for fault in faults:
    print("FAULT:", fault)
sys.exit(1 if faults else 0)
PY
