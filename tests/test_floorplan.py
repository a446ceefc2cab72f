import collections
import importlib.util
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "floorplan.py"

spec = importlib.util.spec_from_file_location("floorplan", SCRIPT)
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)

# the instance names of kob_top around a little logic and one block RAM per unit
DESIGN = """
module fp_unit #(parameter MEMORY = 1) (input wire clk, input wire [35:0] d, output reg [35:0] q);
    reg [35:0] mix;
    reg [35:0] memory [0:511];
    reg [8:0]  address;
    reg [35:0] word;
    always @(posedge clk) begin
        mix <= d ^ {d[0], d[35:1]} ^ (mix & {mix[34:0], mix[35]});
        address <= address + 9'd1;
        if (MEMORY)
            memory[address] <= mix;
        word <= MEMORY ? memory[address ^ 9'h0A5] : mix ^ {27'd0, address};
        q <= word ^ mix;
    end
endmodule

module fp_valid_map (input wire clk, input wire [35:0] d, output reg [35:0] q);
    reg [383:0] map [0:511];
    reg [8:0] address;
    reg [383:0] word;
    integer i;
    reg [35:0] fold;
    always @* begin
        fold = 36'd0;
        for (i = 0; i < 384; i = i + 1)
            fold[i % 36] = fold[i % 36] ^ word[i];
    end
    always @(posedge clk) begin
        address <= address + 9'd1;
        map[address] <= {11{d}} ^ {word[382:0], word[383]};
        word <= map[address ^ 9'h15A];
        q <= fold;
    end
endmodule

module fp_engine (input wire clk, input wire [35:0] d, output wire [35:0] q);
    wire [35:0] flags;
    fp_valid_map valid_map (.clk(clk), .d(d), .q(flags));
    fp_unit #(.MEMORY(0)) logic (.clk(clk), .d(d ^ flags), .q(q));
endmodule

module fp_spill (input wire clk, input wire [35:0] d, output wire [35:0] q);
    wire [35:0] middle;
    fp_engine engine (.clk(clk), .d(d), .q(middle));
    fp_unit sram (.clk(clk), .d(middle), .q(q));
endmodule

module fp_bank (input wire clk, input wire [8:0] address, input wire [575:0] d, input wire write,
                output reg [575:0] q);
    reg [575:0] memory [0:511];
    always @(posedge clk) begin
        if (write)
            memory[address] <= d;
        q <= memory[address];
    end
endmodule

module fp_level (input wire clk, input wire [35:0] d, output reg [35:0] q);
    reg [8:0] address;
    reg [575:0] word;
    wire [575:0] read [0:1];
    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : bank
            fp_bank ram (.clk(clk), .address(address), .d({16{d}} ^ word), .write(address[0] == b), .q(read[b]));
        end
    endgenerate
    integer i;
    reg [35:0] fold;
    always @* begin
        fold = 36'd0;
        for (i = 0; i < 16; i = i + 1)
            fold = fold ^ word[36 * i +: 36];
    end
    always @(posedge clk) begin
        address <= address + 9'd1;
        word <= read[address[1]];
        q <= fold;
    end
endmodule

module fp_cache (input wire clk, input wire [35:0] d, output wire [35:0] q);
    fp_level level (.clk(clk), .d(d), .q(q));
endmodule

module fp_queue_block (input wire clk, input wire [8:0] address, input wire d, output wire q);
    DP16KD ram (.CLKA(clk), .CLKB(clk), .CEA(1'b1), .CEB(1'b1), .WEA(1'b1), .WEB(1'b0), .OCEA(1'b1),
                .OCEB(1'b1), .ADA5(address[0]), .ADA6(address[1]), .ADB5(address[2]), .ADB6(address[3]),
                .DIA0(d), .DOB0(q));
endmodule

module fp_queue (input wire clk, input wire [5:0] d, output wire [5:0] q);
    reg [8:0] address;
    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : blocks
            fp_queue_block ram (.clk(clk), .address(address), .d(d[k]), .q(q[k]));
        end
    endgenerate
    always @(posedge clk)
        address <= address + 9'd1;
endmodule

module fp_tx (input wire clk, input wire [35:0] d, output wire [35:0] q);
    wire [5:0] read;
    fp_queue queue (.clk(clk), .d(d[5:0]), .q(read));
    fp_unit #(.MEMORY(0)) mac (.clk(clk), .d(d ^ {30'd0, read}), .q(q));
endmodule

module fp_partition (input wire clk, input wire [35:0] d, output wire [35:0] q);
    wire [35:0] a, b, forward, op, middle, sent;
    wire [35:0] copies [0:7];
    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : port
            reg [35:0] copy;
            always @(posedge clk)
                copy <= d + n;
            assign copies[n] = copy;
        end
    endgenerate
    fp_unit line_a (.clk(clk), .d(d), .q(a));
    fp_unit line_b (.clk(clk), .d(d ^ 36'h1), .q(b));
    fp_unit #(.MEMORY(0)) arbiter (.clk(clk), .d(a ^ b), .q(forward));
    fp_unit #(.MEMORY(0)) decoder (.clk(clk), .d(forward), .q(op));
    fp_cache cache (.clk(clk), .d(op), .q(middle));
    fp_spill spill (.clk(clk), .d(middle), .q(sent));
    fp_tx tx (.clk(clk), .d(sent ^ (copies[0] | copies[1]) ^ (copies[2] | copies[3]) ^ (copies[4] | copies[5]) ^
                               (copies[6] | copies[7])), .q(q));
endmodule

module fp_top (input wire clk, input wire [35:0] d, output wire [35:0] q);
    wire [35:0] left, right, stamp;
    fp_unit timer (.clk(clk), .d(d), .q(stamp));
    fp_partition partition0 (.clk(clk), .d(stamp), .q(left));
    fp_partition PARTITION1 (.clk(clk), .d(stamp ^ 36'h5A5A5A5A5), .q(right));
    fp_unit host (.clk(clk), .d(left ^ right), .q(q));
endmodule
"""


def synthesize(tmp_path, second="partition1"):
    source = tmp_path / "fp_top.v"
    source.write_text(DESIGN.replace("PARTITION1", second))
    netlist = tmp_path / "fp_top.json"
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {source}; synth_ecp5 -top fp_top -json {netlist}"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return netlist


def place(tmp_path, netlist):
    placed = tmp_path / "placed.json"
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--out-of-context",
               "--placer", "static", "--threads", "1", "--seed", "1", "--json", str(netlist),
               "--pre-place", str(SCRIPT), "--no-route", "--write", str(placed), "--log", str(tmp_path / "pnr.log")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, placed


# the mechanism is tested on a plan of two halves and a strip that overlaps both
BASE_REGIONS = {"left": (2, 2, 63, 93), "right": (64, 2, 124, 93), "top": (48, 2, 79, 22)}
BASE_PLACEMENT = [("partition0", "left"), ("partition1", "right"), ("host", "top"), ("timer", "top")]


def assign(cells, links=(), placement=None, regions=None):
    return floorplan.assign(cells, links, placement or BASE_PLACEMENT, regions or BASE_REGIONS)


def cell_names(names, cell_type="TRELLIS_COMB"):
    return [(name, cell_type) for name in names]


# region logic

def test_every_path_lands_in_its_region():
    cells = cell_names(["partition0.cache.a", "partition0.line_a.b", "partition1.spill.c",
                        "host.d", "timer.e", "stage1_req", "$PACKER_GND"])
    members, counts = assign(cells)
    assert [name for name, _ in members["left"]] == ["partition0.cache.a", "partition0.line_a.b"]
    assert [name for name, _ in members["right"]] == ["partition1.spill.c"]
    assert [name for name, _ in members["top"]] == ["host.d", "timer.e"]
    assert counts["matched"]["partition0"] == 2 and not counts["skipped"]


def test_request_decode_stays_free():
    cells = cell_names(["partition0.a", "partition1.bus_req_LUT4_D_2", "partition1.bus_request_copy",
                        "partition1.b", "host.c", "timer.d"])
    members, counts = assign(cells)
    assert [name for name, _ in members["right"]] == ["partition1.bus_request_copy", "partition1.b"]
    assert counts["shared"] == 1 and counts["matched"]["partition1"] == 3


def test_check_ignores_request_decode():
    netlist = placed_netlist({"partition0.a": "X10/Y50/SLICEA", "partition1.bus_req_LUT4_D": "X30/Y50/SLICEA",
                              "partition1.b": "X70/Y50/SLICEA", "host.d": "X60/Y5/SLICEA",
                              "timer.e": "X61/Y10/SLICEB"})
    placed, displaced, faults = floorplan.check_placement(netlist, BASE_PLACEMENT, BASE_REGIONS)
    assert faults == [] and displaced == [] and placed["right"] == 1


def test_renamed_instance_fails():
    cells = cell_names(["partition0.cache.a", "part1.cache.b", "host.c", "timer.d"])
    with pytest.raises(floorplan.FloorplanError, match="instance path partition1 matched no cell"):
        assign(cells)


def test_slash_delimiter_fails():
    cells = cell_names(["partition0/cache/a", "partition1/cache/b", "host/c", "timer/d"])
    with pytest.raises(floorplan.FloorplanError, match="instance path partition0 matched no cell"):
        assign(cells)


def test_path_needs_the_delimiter():
    cells = cell_names(["partition0.a", "partition10.b", "partition1.c", "host.d", "timer.e"])
    members, _ = assign(cells)
    assert [name for name, _ in members["right"]] == ["partition1.c"]


def test_longest_path_wins():
    placement = BASE_PLACEMENT + [("partition0.spill", "sram")]
    regions = dict(BASE_REGIONS, left=(2, 2, 55, 79), sram=(2, 80, 55, 93))
    cells = cell_names(["partition0.cache.a", "partition0.spill.b", "partition1.c", "host.d", "timer.e"])
    members, _ = floorplan.assign(cells, (), placement, regions)
    assert [name for name, _ in members["sram"]] == ["partition0.spill.b"]
    assert [name for name, _ in members["left"]] == ["partition0.cache.a"]


def test_empty_region_fails():
    regions = dict(BASE_REGIONS, spare=(56, 80, 71, 93))
    cells = cell_names(["partition0.a", "partition1.b", "host.c", "timer.d"])
    with pytest.raises(floorplan.FloorplanError, match="region spare has no cell"):
        assign(cells, (), BASE_PLACEMENT, regions)


def test_region_must_be_one_rectangle():
    cells = cell_names(["partition0.a", "partition1.b", "host.c", "timer.d"])
    shaped = dict(BASE_REGIONS, left=[(2, 2, 47, 93), (48, 23, 63, 93)])
    with pytest.raises(floorplan.FloorplanError, match="region left is not one rectangle"):
        assign(cells, (), BASE_PLACEMENT, shaped)
    swapped = dict(BASE_REGIONS, top=(79, 2, 48, 22))
    with pytest.raises(floorplan.FloorplanError, match="region top has its corners swapped"):
        assign(cells, (), BASE_PLACEMENT, swapped)



def test_pin_cells_are_left_alone():
    cells = [("partition0.a", "TRELLIS_COMB"), ("partition0.line_a.ddr", "IOLOGIC"),
             ("partition1.b", "DP16KD"), ("host.c", "TRELLIS_FF"), ("timer.d", "TRELLIS_FF")]
    members, counts = assign(cells)
    assert counts["skipped"]["IOLOGIC"] == 1
    assert all(cell_type != "IOLOGIC" for cells in members.values() for _, cell_type in cells)


def test_boundary_cell_stays_free():
    # a pop of line A decided in the arbiter, and a counter enable of the cache decided in the level cache
    cells = cell_names(["partition0.line_a.x", "partition0.arbiter.take_a_LUT4_Z", "partition0.arbiter.y",
                        "partition0.cache.level.event_LUT4_Z", "partition0.cache.count_TRELLIS_FF_Q",
                        "partition0.cache.level.z", "partition1.a", "host.b", "timer.c"])
    placement = BASE_PLACEMENT + [("partition0.line_a", "top"), ("partition0.arbiter", "left"),
                                  ("partition0.cache.level", "right")]
    loads = {"partition0.arbiter.take_a_LUT4_Z": ["partition0.line_a.x"],
             "partition0.cache.level.event_LUT4_Z": ["partition0.cache.count_TRELLIS_FF_Q"],
             "partition0.arbiter.y": ["partition0.line_a.x", "partition0.arbiter.y"],
             "partition1.a": ["stage1_req"]}
    members, counts = floorplan.assign(cells, (), placement, BASE_REGIONS, (), loads)
    constrained = {name for group in members.values() for name, _ in group}
    assert "partition0.arbiter.take_a_LUT4_Z" not in constrained
    assert "partition0.cache.level.event_LUT4_Z" not in constrained
    assert {"partition0.arbiter.y", "partition1.a", "partition0.cache.count_TRELLIS_FF_Q"} <= constrained
    assert counts["boundary"] == 2


def test_check_ignores_boundary_cell():
    netlist = placed_netlist({"partition0.a": "X10/Y50/SLICEA", "partition1.b": "X30/Y50/SLICEA",
                              "partition1.c": "X70/Y50/SLICEA", "host.d": "X60/Y5/SLICEA",
                              "timer.e": "X61/Y10/SLICEB"})
    cells = netlist["modules"]["fp_top"]["cells"]
    cells["partition1.b"]["connections"]["Z"] = [20]
    cells["partition0.a"]["connections"]["A"] += [20, 30]
    cells["partition0.f"] = dict(cells["partition0.a"], connections={"A": [31], "Z": [30]},
                                 attributes={"NEXTPNR_BEL": "X12/Y50/SLICEA"})
    cells["host.d"]["connections"]["A"] += [20]
    placed, displaced, faults = floorplan.check_placement(netlist, BASE_PLACEMENT, BASE_REGIONS)
    assert faults == [] and displaced == [] and placed["right"] == 1 and placed["left"] == 2
    cells["partition1.c"]["connections"]["A"] += [20]
    placed, displaced, faults = floorplan.check_placement(netlist, BASE_PLACEMENT, BASE_REGIONS)
    assert faults == ["partition1.b at X30/Y50 is 34 tiles outside region right"]


def test_shared_slice_across_partitions_stays_free():
    # yosys merged one decode lut of both partitions, and it feeds the flip-flop of partition 0 through DI
    cells = [("partition1.valid_LUT4_Z", "TRELLIS_COMB"), ("partition0.valid_TRELLIS_FF_Q", "TRELLIS_FF"),
             ("partition1.valid_TRELLIS_FF_Q", "TRELLIS_FF"), ("partition0.a", "TRELLIS_COMB"),
             ("partition1.b", "TRELLIS_COMB"), ("host.c", "TRELLIS_FF"), ("timer.d", "TRELLIS_FF")]
    links = [("partition0.valid_TRELLIS_FF_Q", "partition1.valid_LUT4_Z")]
    members, counts = assign(cells, links)
    constrained = {name for group in members.values() for name, _ in group}
    assert "partition1.valid_LUT4_Z" not in constrained and "partition0.valid_TRELLIS_FF_Q" not in constrained
    assert "partition1.valid_TRELLIS_FF_Q" in constrained
    assert counts["freed"] == 2


def test_slice_partner_joins_its_region():
    cells = [("usb_rxf_n_LUT4_Z", "TRELLIS_COMB"), ("host.state_TRELLIS_FF_Q", "TRELLIS_FF"),
             ("count_CCU2C_S0$CCU2_COMB1", "TRELLIS_COMB"), ("partition0.count_CCU2C_S0$CCU2_COMB0", "TRELLIS_COMB"),
             ("partition1.a", "TRELLIS_COMB"), ("timer.b", "TRELLIS_FF"), ("stage1_req", "TRELLIS_FF")]
    links = [("host.state_TRELLIS_FF_Q", "usb_rxf_n_LUT4_Z"),
             ("count_CCU2C_S0$CCU2_COMB1", "partition0.count_CCU2C_S0$CCU2_COMB0")]
    members, counts = assign(cells, links)
    assert ("usb_rxf_n_LUT4_Z", "TRELLIS_COMB") in members["top"]
    assert ("count_CCU2C_S0$CCU2_COMB1", "TRELLIS_COMB") in members["left"]
    assert all(name != "stage1_req" for group in members.values() for name, _ in group)
    assert counts["adopted"] == 2 and counts["freed"] == 0


def test_production_regions_cover_the_grid():
    regions = floorplan.REGIONS
    assert not floorplan.malformed(regions)
    for x in range(2, 125):
        for y in range(2, 94):
            assert any(floorplan.inside(x, y, rectangle) for rectangle in regions.values()), (x, y)
            assert not (floorplan.inside(x, y, regions["left"]) and floorplan.inside(x, y, regions["right"]))
    # the host strip is shared with nothing
    assert [pair for pair in floorplan.overlapping(regions) if "top" in pair] == []
    # every unit box lies in its partition's half of the die
    for name, (x0, y0, x1, y1) in regions.items():
        if name.startswith("left"):
            assert x1 <= 63, name
        if name.startswith("right"):
            assert x0 >= 64, name
    for path, region in floorplan.PLACEMENT:
        if path.startswith("partition0"):
            assert region.startswith("left"), path
        if path.startswith("partition1"):
            assert region.startswith("right"), path


def test_fill_limit():
    regions = {"left": BASE_REGIONS["left"]}
    capacity = {"left": collections.Counter(DP16KD=101)}
    assert floorplan.overfull({"left": collections.Counter(DP16KD=80)}, capacity, regions) == []
    assert floorplan.overfull({"left": collections.Counter(DP16KD=81)}, capacity, regions) == [
        "region left needs 81 DP16KD of 101 sites, more than 80 %"]


def test_strip_counts_against_both_halves():
    capacity = {"left": collections.Counter(TRELLIS_COMB=100), "right": collections.Counter(TRELLIS_COMB=100),
                "top": collections.Counter(TRELLIS_COMB=50)}
    needed = {"left": collections.Counter(TRELLIS_COMB=70), "right": collections.Counter(TRELLIS_COMB=70),
              "top": collections.Counter(TRELLIS_COMB=20)}
    assert floorplan.overfull(needed, capacity, BASE_REGIONS) == [
        "region left needs 90 TRELLIS_COMB of 100 sites, more than 80 %",
        "region right needs 90 TRELLIS_COMB of 100 sites, more than 80 %"]


# nextpnr hook against a recording context

class Location:
    def __init__(self, x, y):
        self.x, self.y = x, y


class Cell:
    def __init__(self, cell_type, name=None):
        self.type = cell_type
        self.name = name
        self.ports = [("Z", Port(self))]


class Net:
    def __init__(self, driver, users):
        self.driver = type("PortRef", (), {"cell": driver})()
        self.users = [None] * users


class Port:
    def __init__(self, driver, users=1):
        self.net = Net(driver, users)


class RecordingContext:
    def __init__(self, names, sites=4):
        self.cells = [(name, Cell("TRELLIS_COMB", name)) for name in names]
        self.bels = [(x, y) for x in (10, 60, 70, 100) for y in (5, 50) for _ in range(sites)]
        self.calls = []

    def getBels(self):
        return list(range(len(self.bels)))

    def getBelLocation(self, bel):
        return Location(*self.bels[bel])

    def getBelType(self, bel):
        return "TRELLIS_COMB"

    def createRectangularRegion(self, *arguments):
        self.calls.append(("region",) + arguments)

    def constrainCellToRegion(self, name, region):
        self.calls.append(("cell", name, region))


def test_hook_builds_regions_and_constrains():
    context = RecordingContext(["partition0.a", "partition1.b", "host.c", "timer.d", "stage1_req"])
    floorplan.apply(context, BASE_PLACEMENT, BASE_REGIONS, pin_cache=False)
    regions = [call[1:] for call in context.calls if call[0] == "region"]
    assert regions == [("left", 2, 2, 63, 93), ("right", 64, 2, 124, 93), ("top", 48, 2, 79, 22)]
    constrained = sorted(call[1:] for call in context.calls if call[0] == "cell")
    assert constrained == [("host.c", "top"), ("partition0.a", "left"), ("partition1.b", "right"), ("timer.d", "top")]


def test_hook_follows_slice_pins():
    context = RecordingContext(["partition0.a", "partition1.b", "host.c", "timer.d", "usb_rxf_n_LUT4_Z"])
    cells = dict(context.cells)
    cells["host.c"].ports += [("DI", Port(cells["usb_rxf_n_LUT4_Z"])), ("M", Port(cells["partition0.a"]))]
    floorplan.apply(context, BASE_PLACEMENT, BASE_REGIONS, pin_cache=False)
    assert ("cell", "usb_rxf_n_LUT4_Z", "top") in context.calls
    assert ("cell", "partition0.a", "left") in context.calls


def test_hook_leaves_unconnected_cells_free():
    # nextpnr seeds a cell without connections at a random site whatever its region, and the annealer then
    # searches forever for a site of its region near that one
    context = RecordingContext(["partition0.a", "partition0.mem$RAMW_BLOCK0", "partition1.b", "host.c", "timer.d"])
    dict(context.cells)["partition0.mem$RAMW_BLOCK0"].ports = [("A", Port(None, users=0))]
    floorplan.apply(context, BASE_PLACEMENT, BASE_REGIONS, pin_cache=False)
    constrained = [call[1] for call in context.calls if call[0] == "cell"]
    assert "partition0.a" in constrained and "partition0.mem$RAMW_BLOCK0" not in constrained


def test_hook_leaves_boundary_cells_free():
    context = RecordingContext(["partition0.a", "partition0.pop_LUT4_Z", "partition1.b", "host.c", "timer.d"])
    cells = dict(context.cells)
    user = type("PortRef", (), {"cell": cells["host.c"]})()
    cells["partition0.pop_LUT4_Z"].ports[0][1].net.users = [user]
    floorplan.apply(context, BASE_PLACEMENT, BASE_REGIONS, pin_cache=False)
    constrained = [call[1] for call in context.calls if call[0] == "cell"]
    assert "partition0.a" in constrained and "partition0.pop_LUT4_Z" not in constrained
    cells["partition0.pop_LUT4_Z"].ports[0][1].net.users.append(type("PortRef", (), {"cell": cells["partition0.a"]})())
    context.calls = []
    floorplan.apply(context, BASE_PLACEMENT, BASE_REGIONS, pin_cache=False)
    assert ("cell", "partition0.pop_LUT4_Z", "left") in context.calls


def test_hook_leaves_design_untouched_on_fault():
    context = RecordingContext(["partition0.a", "host.c", "timer.d"])
    with pytest.raises(floorplan.FloorplanError):
        floorplan.apply(context, BASE_PLACEMENT, BASE_REGIONS, pin_cache=False)
    assert context.calls == []


def test_hook_refuses_overfull_region():
    names = [f"partition0.cell{index}" for index in range(11)] + ["partition1.a", "host.b", "timer.c"]
    context = RecordingContext(names)
    with pytest.raises(floorplan.FloorplanError, match="region left needs 13 TRELLIS_COMB of 16 sites"):
        floorplan.apply(context, BASE_PLACEMENT, BASE_REGIONS, pin_cache=False)
    assert context.calls == []


# level cache block RAMs

def ebr_sites(rows=(22, 46, 70, 82)):
    columns = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55,
               58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109,
               111, 114, 116, 118, 120]
    return {(x, y): f"X{x}/Y{y}/EBR0" for y in rows for x in columns}


def cache_names():
    return [f"partition{p}.cache.level.bank[{b}].ram.memory.0.{w}" for p in (0, 1) for b in (0, 1) for w in range(16)]


def test_cache_blocks_pair_up_by_word():
    pinned = floorplan.cache_sites(cache_names() + ["partition0.tx.queue.memory.0.0"], ebr_sites())
    assert len(pinned) == 64
    for p in (0, 1):
        for w in range(16):
            upper = pinned[f"partition{p}.cache.level.bank[0].ram.memory.0.{w}"]
            lower = pinned[f"partition{p}.cache.level.bank[1].ram.memory.0.{w}"]
            assert upper.split("/")[0] == lower.split("/")[0]
            assert upper.split("/")[1] == "Y70" and lower.split("/")[1] == "Y82"
    assert pinned["partition0.cache.level.bank[0].ram.memory.0.0"] == "X55/Y70/EBR0"
    assert pinned["partition1.cache.level.bank[1].ram.memory.0.15"] == "X118/Y82/EBR0"


def test_cache_blocks_must_all_be_found():
    with pytest.raises(floorplan.FloorplanError, match="63 level cache block RAMs found, expected 64"):
        floorplan.cache_sites(cache_names()[1:], ebr_sites())
    with pytest.raises(floorplan.FloorplanError, match="no block RAM at X55/Y70"):
        floorplan.cache_sites(cache_names(), ebr_sites(rows=(22, 46, 82)))
    with pytest.raises(floorplan.FloorplanError, match="has no site for word 16"):
        floorplan.cache_sites(cache_names() + ["partition1.cache.level.bank[0].ram.memory.0.16"], ebr_sites())


# placement check

def placed_netlist(cells):
    names = list(cells)
    netlist_cells = {}
    for index, name in enumerate(names):
        netlist_cells[name] = {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": cells[name]},
                               "port_directions": {"A": "input", "Z": "output"},
                               "connections": {"A": [index + 2], "Z": [index + 2]}}
    return {"modules": {"fp_top": {"attributes": {"top": "00000000000000000000000000000001"},
                                   "cells": netlist_cells}}}


def test_check_finds_a_stray_cell():
    netlist = placed_netlist({"partition0.a": "X10/Y50/SLICEA", "partition1.b": "X30/Y50/SLICEA",
                              "partition1.c": "X57/Y50/SLICEA", "host.d": "X60/Y5/SLICEA",
                              "timer.e": "X61/Y31/SLICEB"})
    placed, displaced, faults = floorplan.check_placement(netlist, BASE_PLACEMENT, BASE_REGIONS)
    assert faults == ["partition1.b at X30/Y50 is 34 tiles outside region right",
                      "timer.e at X61/Y31 is 9 tiles outside region top"]
    assert displaced == ["partition1.c at X57/Y50 is 7 tiles outside region right"]
    assert placed["left"] == 1 and placed["top"] == 1


# nextpnr on a small netlist

def test_nextpnr_places_cells_in_their_regions(tmp_path):
    code, text, placed = place(tmp_path, synthesize(tmp_path))
    assert code == 0, text
    assert "floorplan: partition0 -> left" in text and "floorplan: timer -> top" in text
    assert "floorplan: 98 level cache, delta queue and valid map block RAMs on fixed sites" in text
    netlist = json.loads(placed.read_text())
    cells = next(module for module in netlist["modules"].values())["cells"]
    blocks = {name: cell["attributes"]["NEXTPNR_BEL"].rsplit("/", 1)[0] for name, cell in cells.items()
              if floorplan.CACHE_BLOCK.match(name)}
    assert len(blocks) == 64
    assert blocks["partition0.cache.level.bank[1].ram.memory.0.0"] == "X55/Y82"
    assert blocks["partition1.cache.level.bank[0].ram.memory.0.15"] == "X118/Y70"
    queue = {name: cell["attributes"]["NEXTPNR_BEL"].rsplit("/", 1)[0] for name, cell in cells.items()
             if floorplan.QUEUE_BLOCK.match(name)}
    assert len(queue) == 12
    assert queue["partition0.tx.queue.blocks[0].ram.ram"] == "X22/Y46"
    assert queue["partition1.tx.queue.blocks[5].ram.ram"] == "X102/Y46"
    valid = {name: cell["attributes"]["NEXTPNR_BEL"].rsplit("/", 1)[0] for name, cell in cells.items()
             if floorplan.VALID_BLOCK.match(name)}
    assert len(valid) == 22
    assert valid["partition0.spill.engine.valid_map.map.0.0"] == "X4/Y46"
    assert valid["partition1.spill.engine.valid_map.map.0.10"] == "X107/Y70"
    placed_cells, displaced, faults = floorplan.check_placement(netlist)
    assert not faults, faults[:10]
    assert placed_cells["left"] and placed_cells["right"] and placed_cells["top"]
    assert len(displaced) < sum(placed_cells.values()) / 100, displaced[:10]
    check = subprocess.run([sys.executable, str(SCRIPT), "check", str(placed)], capture_output=True, text=True)
    assert check.returncode == 0, check.stdout + check.stderr


def test_nextpnr_stops_on_renamed_instance(tmp_path):
    code, text, placed = place(tmp_path, synthesize(tmp_path, second="partition_1"))
    assert code != 0
    assert "instance path partition1 matched no cell" in text
    assert not placed.exists()


def test_queue_blocks_must_all_be_found():
    names = [f"partition{p}.tx.queue.blocks[{k}].ram.ram" for p in (0, 1) for k in range(6)]
    pinned = floorplan.queue_sites(names + ["partition0.tx.other.ram"], ebr_sites())
    assert pinned["partition0.tx.queue.blocks[0].ram.ram"] == "X22/Y46/EBR0"
    assert pinned["partition1.tx.queue.blocks[5].ram.ram"] == "X102/Y46/EBR0"
    with pytest.raises(floorplan.FloorplanError, match="11 delta queue block RAMs found, expected 12"):
        floorplan.queue_sites(names[1:], ebr_sites())
    with pytest.raises(floorplan.FloorplanError, match="has no site for block 6"):
        floorplan.queue_sites(names + ["partition1.tx.queue.blocks[6].ram.ram"], ebr_sites())


def test_valid_map_blocks_must_all_be_found():
    names = [f"partition{p}.spill.engine.valid_map.map.0.{k}" for p in (0, 1) for k in range(11)]
    pinned = floorplan.valid_sites(names + ["partition0.spill.engine.buffer.ram.0.0"], ebr_sites())
    assert len(pinned) == 22
    assert pinned["partition0.spill.engine.valid_map.map.0.0"] == "X4/Y46/EBR0"
    assert pinned["partition0.spill.engine.valid_map.map.0.8"] == "X4/Y70/EBR0"
    assert pinned["partition1.spill.engine.valid_map.map.0.7"] == "X105/Y46/EBR0"
    assert pinned["partition1.spill.engine.valid_map.map.0.10"] == "X107/Y70/EBR0"
    with pytest.raises(floorplan.FloorplanError, match="21 valid map block RAMs found, expected 22"):
        floorplan.valid_sites(names[1:], ebr_sites())
    with pytest.raises(floorplan.FloorplanError, match="has no site for block 11"):
        floorplan.valid_sites(names + ["partition1.spill.engine.valid_map.map.0.11"], ebr_sites())
    with pytest.raises(floorplan.FloorplanError, match="no block RAM at X4/Y70"):
        floorplan.valid_sites(names, ebr_sites(rows=(22, 46, 82)))


def test_fixed_sites_are_distinct():
    listed = [(x, y) for partition in ("partition0", "partition1") for x, y in floorplan.VALID_SITES[partition]]
    listed += [(x, row) for partition in ("partition0", "partition1") for x in floorplan.CACHE_COLUMNS[partition]
               for row in floorplan.CACHE_ROWS]
    listed += [(x, floorplan.QUEUE_ROW) for partition in ("partition0", "partition1")
               for x in floorplan.QUEUE_COLUMNS[partition]]
    assert len(listed) == 98 and len(set(listed)) == 98
    assert set(listed) <= set(ebr_sites())
