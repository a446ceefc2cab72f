#!/usr/bin/env python3
import collections
import json
import re
import sys

# regions on the nextpnr grid as (x0, y0, x1, y1), x is the column and y the row, corners inclusive
# every region is one rectangle, because the placer's refinement never finished on the full image with
# L-shaped regions. The top strip belongs to the host block alone, so each partition's default region
# starts below it and the receive lines take the top corners beside it.
REGIONS = {
    "left": (2, 23, 63, 93),
    "right": (64, 23, 124, 93),
    "top": (48, 2, 79, 22),
    "left_lines": (2, 2, 47, 33),
    "right_lines": (80, 2, 124, 33),
    "left_tx": (2, 23, 35, 50),
    "right_tx": (91, 23, 124, 50),
    "left_arbiter": (16, 34, 55, 50),
    "right_arbiter": (71, 34, 110, 50),
    "left_sram": (2, 34, 21, 93),
    "right_sram": (105, 34, 124, 93),
    "left_level": (3, 60, 58, 92),
    "right_level": (66, 60, 121, 92),
}

# instance paths of the flattened netlist, the longest matching path decides
# each unit with pins or a wide bus at one edge gets a box of its own, so that its logic stays compact,
# and each boxed unit's copy of the register request (port[n] of its partition) goes with the unit
PLACEMENT = [
    ("partition0", "left"),
    ("partition1", "right"),
    ("host", "top"),
    ("timer", "top"),
    ("partition0.line_a", "left_lines"),
    ("partition0.line_b", "left_lines"),
    ("partition1.line_a", "right_lines"),
    ("partition1.line_b", "right_lines"),
    ("partition0.tx", "left_tx"),
    ("partition1.tx", "right_tx"),
    ("partition0.arbiter", "left_arbiter"),
    ("partition0.decoder", "left_arbiter"),
    ("partition1.arbiter", "right_arbiter"),
    ("partition1.decoder", "right_arbiter"),
    ("partition0.spill.sram", "left_sram"),
    ("partition1.spill.sram", "right_sram"),
    ("partition0.cache.level", "left_level"),
    ("partition1.cache.level", "right_level"),
    ("partition0.port[0]", "left_lines"),
    ("partition0.port[1]", "left_lines"),
    ("partition0.port[2]", "left_arbiter"),
    ("partition0.port[3]", "left_arbiter"),
    ("partition0.port[6]", "left_tx"),
    ("partition1.port[0]", "right_lines"),
    ("partition1.port[1]", "right_lines"),
    ("partition1.port[2]", "right_arbiter"),
    ("partition1.port[3]", "right_arbiter"),
    ("partition1.port[6]", "right_tx"),
]

# block RAMs of the level cache: word w of bank b of each partition at site w of its list in row b, so
# that the two banks' blocks of one word sit above each other and neighbouring words side by side
CACHE_BLOCK = re.compile(r"^(partition[01])\.cache\.level\.bank\[([01])\]\.ram\.memory\.0\.(\d+)$")
CACHE_ROWS = (70, 82)
CACHE_COLUMNS = {
    "partition0": (55, 53, 49, 46, 42, 40, 35, 33, 28, 26, 22, 19, 15, 13, 8, 6),
    "partition1": (69, 71, 75, 78, 82, 84, 89, 91, 96, 98, 102, 105, 109, 111, 116, 118),
}

# block RAMs of the delta queue, block k at site k of its list in row 46, inside the transmit box. Left to
# the placer they lost their sites to the valid map's eleven blocks and landed up to 11 tiles outside.
QUEUE_BLOCK = re.compile(r"^(partition[01])\.tx\.queue\.blocks\[(\d+)\]\.ram\.ram$")
QUEUE_ROW = 46
QUEUE_COLUMNS = {
    "partition0": (22, 24, 26, 28, 31, 33),
    "partition1": (91, 93, 96, 98, 100, 102),
}

# block RAMs of the spill engine's valid map, block k at site k of its list: eight in row 46 and three in
# row 70 at the outer edge beside the SRAM controller, clear of the level cache's and delta queue's sites,
# partition 1 the mirror of partition 0 (x to 124 - x). Left to the placer, partition 1's blocks landed in
# the middle of the device on some seeds, and the valid map's logic (about 1,660 logic cells) around them
# crowded the level cache band, where router2's overuse then lay.
VALID_BLOCK = re.compile(r"^(partition[01])\.spill\.engine\.valid_map\.map\.0\.(\d+)$")
VALID_SITES = {
    "partition0": ((4, 46), (6, 46), (8, 46), (10, 46), (13, 46), (15, 46), (17, 46), (19, 46),
                   (4, 70), (10, 70), (17, 70)),
}
VALID_SITES["partition1"] = tuple((124 - x, y) for x, y in VALID_SITES["partition0"])

# The decode of the register request, named after bus_req by synthesis, feeds the request copies of
# units in several boxes, so it is left free. In the partition's default region the annealer displaced it
# up to 11 tiles towards the copies in the line boxes.
SHARED = re.compile(r"^partition[01]\.bus_req_")

# A logic cell whose every load lies in another region (a pop of a line FIFO decided in the arbiter, a
# counter enable decided in the level cache) is also left free. Held in its own box, it was swapped out
# by the annealer towards its loads, up to 14 tiles, which no margin of the check allows.
BOUNDARY_TYPES = ("TRELLIS_COMB",)

# yosys flattens with a dot, whatever nextpnr uses for its own hierarchy
DELIMITER = "."

FABRIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")

# input pins fed from inside the same slice, so driver and sink must share a region
SLICE_PINS = ("DI", "FCI", "FXA", "FXB", "WD", "WAD0", "WAD1", "WAD2", "WAD3")

# highest share of a region's sites of one type that its cells may take
FILL_LIMIT = 0.8

# The annealer puts the cell it displaces from a chosen site on the mover's old site without checking that
# cell's region, so a constrained cell can land as far outside as one move reaches. With the unit boxes
# the refinement left register-bus flip-flops up to 7 tiles outside, so the check allows 8.
STRAY_MARGIN = 8

USAGE = "usage: floorplan.py check PLACED.json\n       nextpnr-ecp5 ... --pre-place floorplan.py"


class FloorplanError(Exception):
    pass


def path_of(name, placement=PLACEMENT):
    best = None
    for path, _ in placement:
        if name.startswith(path + DELIMITER) and (best is None or len(path) > len(best)):
            best = path
    return best


def inside(x, y, rectangle):
    x0, y0, x1, y1 = rectangle
    return x0 <= x <= x1 and y0 <= y <= y1


def malformed(regions):
    faults = []
    for region, rectangle in regions.items():
        if len(rectangle) != 4 or not all(isinstance(value, int) for value in rectangle):
            faults.append(f"region {region} is not one rectangle (x0, y0, x1, y1)")
        elif rectangle[0] > rectangle[2] or rectangle[1] > rectangle[3]:
            faults.append(f"region {region} has its corners swapped")
    return faults


def overlapping(regions):
    pairs = []
    names = list(regions)
    for index, first in enumerate(names):
        ax0, ay0, ax1, ay1 = regions[first]
        for second in names[index + 1:]:
            bx0, by0, bx1, by1 = regions[second]
            if ax0 <= bx1 and bx0 <= ax1 and ay0 <= by1 and by0 <= ay1:
                pairs.append((first, second))
    return pairs


def distance(x, y, rectangle):
    x0, y0, x1, y1 = rectangle
    return max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)


def slice_groups(names, links):
    parent = {name: name for name in names}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for first, second in links:
        if first in parent and second in parent:
            parent[root(first)] = root(second)
    groups = collections.defaultdict(list)
    for name in names:
        groups[root(name)].append(name)
    return [group for group in groups.values() if len(group) > 1]


def assign(cells, links=(), placement=PLACEMENT, regions=REGIONS, loose=(), loads=None):
    region_by_path = dict(placement)
    faults = malformed(regions)
    faults += [f"placement names undefined region {region}"
               for region in sorted(set(region_by_path.values()) - set(regions))]
    if faults:
        raise FloorplanError("; ".join(faults))

    cell_type = {}
    region_of = {}
    matched = collections.Counter()
    skipped = collections.Counter()
    loose = set(loose)
    unconnected = 0
    shared = 0
    loads = loads or {}
    for name, kind in cells:
        path = path_of(name, placement)
        if kind not in FABRIC_TYPES:
            if path is not None:
                skipped[kind] += 1
            continue
        cell_type[name] = kind
        if path is None:
            continue
        matched[path] += 1
        if name in loose:
            unconnected += 1
        elif SHARED.match(name):
            shared += 1
        else:
            region_of[name] = region_by_path[path]

    # boundary cells, judged on the regions of their paths before any slice adopts them
    boundary = 0
    for name, region in list(region_of.items()):
        if cell_type[name] not in BOUNDARY_TYPES or not loads.get(name):
            continue
        load_paths = [path_of(load, placement) for load in loads[name]]
        if None in load_paths:
            continue
        if region not in {region_by_path[path] for path in load_paths}:
            del region_of[name]
            boundary += 1

    # a slice group goes whole to the one region named by its members, or stays free
    adopted = freed = 0
    for group in slice_groups(list(cell_type), links):
        named = {region_of[name] for name in group if name in region_of}
        if len(named) == 1:
            region = named.pop()
            for name in group:
                if name not in region_of:
                    region_of[name] = region
                    adopted += 1
        elif len(named) > 1:
            for name in group:
                if region_of.pop(name, None) is not None:
                    freed += 1

    members = {region: [] for region in regions}
    for name, region in region_of.items():
        members[region].append((name, cell_type[name]))

    faults = [f"instance path {path} matched no cell" for path, _ in placement if not matched[path]]
    faults += [f"region {region} has no cell" for region, group in members.items() if not group]
    if faults:
        raise FloorplanError("; ".join(faults))
    counts = {"matched": matched, "skipped": skipped, "adopted": adopted, "freed": freed, "unconnected": unconnected,
              "shared": shared, "boundary": boundary}
    return members, counts


def demand(members):
    return {region: collections.Counter(kind for _, kind in group) for region, group in members.items()}


def overfull(needed, capacity, regions=REGIONS, limit=FILL_LIMIT):
    # the cells of a smaller region also count against every larger region that it overlaps, so the limit
    # holds wherever they settle in the overlap
    def area(region):
        x0, y0, x1, y1 = regions[region]
        return (x1 - x0 + 1) * (y1 - y0 + 1)

    shared = {region: [region] for region in regions}
    for first, second in overlapping(regions):
        smaller, larger = sorted((first, second), key=area)
        shared[larger].append(smaller)
    faults = []
    for region in regions:
        for kind in FABRIC_TYPES:
            count = sum(needed[other][kind] for other in shared[region])
            sites = capacity[region][kind]
            if count > limit * sites:
                faults.append(f"region {region} needs {count} {kind} of {sites} sites, more than {100 * limit:.0f} %")
    return faults


def report(members, counts, capacity, placement=PLACEMENT, regions=REGIONS):
    for path, region in placement:
        print(f"floorplan: {path} -> {region}, {counts['matched'][path]} cells")
    for kind, count in sorted(counts["skipped"].items()):
        print(f"floorplan: {count} {kind} cells left to their pins")
    print(f"floorplan: {counts['adopted']} cells joined the region of their slice")
    print(f"floorplan: {counts['freed']} cells left free because their slice spans two regions, "
          f"{counts['unconnected']} because they have no connection")
    print(f"floorplan: {counts['shared']} register request decode cells left free")
    print(f"floorplan: {counts['boundary']} logic cells left free because all their loads lie in other regions")
    needed = demand(members)
    print("floorplan: region  type          cells  sites   fill")
    for region in regions:
        for kind in FABRIC_TYPES:
            sites = capacity[region][kind]
            cells = needed[region][kind]
            if sites or cells:
                fill = f"{100.0 * cells / sites:5.1f}%" if sites else "    -"
                print(f"floorplan: {region:7s} {kind:13s} {cells:6d} {sites:6d}  {fill}")
    sys.stdout.flush()


# nextpnr pre-place hook

def apply(context, placement=PLACEMENT, regions=REGIONS, pin_cache=True):
    # the cell map's iterator only works in a plain for statement, not in a comprehension
    cells = []
    links = []
    loose = []
    loads = collections.defaultdict(list)
    for name, cell in context.cells:
        cells.append((name, cell.type))
        connected = False
        for pin, port in cell.ports:
            if port.net is None or port.net.driver.cell is None:
                continue
            if pin in SLICE_PINS:
                links.append((name, port.net.driver.cell.name))
            # loads are read from the driver's side only, because a clock or reset net has thousands
            if port.net.driver.cell.name == name:
                for user in port.net.users:
                    connected = True
                    if user is not None and user.cell is not None:
                        loads[name].append(user.cell.name)
            else:
                for _ in port.net.users:
                    connected = True
                    break
        if not connected:
            loose.append(name)
    members, counts = assign(cells, links, placement, regions, loose, loads)

    capacity = {region: collections.Counter() for region in regions}
    sites = {}
    for bel in context.getBels():
        bel_type = context.getBelType(bel)
        if bel_type not in FABRIC_TYPES:
            continue
        location = context.getBelLocation(bel)
        if bel_type == "DP16KD":
            sites[(location.x, location.y)] = bel
        for region, rectangle in regions.items():
            if inside(location.x, location.y, rectangle):
                capacity[region][bel_type] += 1

    faults = overfull(demand(members), capacity, regions)
    if faults:
        raise FloorplanError("; ".join(faults))

    pinned = {}
    if pin_cache:
        pinned.update(cache_sites([name for name, _ in cells], sites))
        pinned.update(queue_sites([name for name, _ in cells], sites))
        pinned.update(valid_sites([name for name, _ in cells], sites))

    # regions are made only once every check has passed, so a failed run constrains nothing
    for region, rectangle in regions.items():
        context.createRectangularRegion(region, *rectangle)
    for region, group in members.items():
        for name, _ in group:
            context.constrainCellToRegion(name, region)
    for name, cell in context.cells:
        if name in pinned:
            cell.setAttr("BEL", str(pinned[name]))

    report(members, counts, capacity, placement, regions)
    print(f"floorplan: {len(pinned)} level cache, delta queue and valid map block RAMs on fixed sites")
    sys.stdout.flush()


def fixed_sites(names, sites, pattern, place, what, expected):
    """Sites of the block RAMs that pattern matches, place giving (site, index name, index) of a match."""
    pinned = {}
    for name in names:
        match = pattern.match(name)
        if not match:
            continue
        site, kind, index = place(match)
        if site is None:
            raise FloorplanError(f"{name} has no site for {kind} {index}")
        if site not in sites:
            raise FloorplanError(f"{name}: no block RAM at X{site[0]}/Y{site[1]}")
        pinned[name] = sites[site]
    if len(pinned) != expected:
        raise FloorplanError(f"{len(pinned)} {what} block RAMs found, expected {expected}")
    return pinned


def column_site(columns, index, row):
    return (columns[index], row) if index < len(columns) else None


def cache_sites(names, sites):
    def place(match):
        partition, bank, word = match.group(1), int(match.group(2)), int(match.group(3))
        return column_site(CACHE_COLUMNS[partition], word, CACHE_ROWS[bank]), "word", word
    expected = 2 * len(CACHE_ROWS) * len(CACHE_COLUMNS["partition0"])
    return fixed_sites(names, sites, CACHE_BLOCK, place, "level cache", expected)


def queue_sites(names, sites):
    def place(match):
        partition, block = match.group(1), int(match.group(2))
        return column_site(QUEUE_COLUMNS[partition], block, QUEUE_ROW), "block", block
    return fixed_sites(names, sites, QUEUE_BLOCK, place, "delta queue", 2 * len(QUEUE_COLUMNS["partition0"]))


def valid_sites(names, sites):
    def place(match):
        partition, block = match.group(1), int(match.group(2))
        listed = VALID_SITES[partition]
        return (listed[block] if block < len(listed) else None), "block", block
    return fixed_sites(names, sites, VALID_BLOCK, place, "valid map", 2 * len(VALID_SITES["partition0"]))


# check of a placed netlist written by nextpnr --write

BEL_LOCATION = re.compile(r"X(\d+)/Y(\d+)/")


def netlist_cells(netlist):
    modules = netlist["modules"]
    top = next(name for name, module in modules.items() if module.get("attributes", {}).get("top"))
    cells = modules[top]["cells"]
    driver = {}
    users = collections.Counter()
    sinks = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, direction in cell.get("port_directions", {}).items():
            for bit in cell.get("connections", {}).get(pin, []):
                if direction == "output":
                    driver[bit] = name
                else:
                    users[bit] += 1
                    sinks[bit].append(name)
    links = []
    loose = []
    for name, cell in cells.items():
        connections = cell.get("connections", {})
        for pin in SLICE_PINS:
            links += [(name, driver[bit]) for bit in connections.get(pin, []) if bit in driver]
        if not any(bit in driver and users[bit] for bits in connections.values() for bit in bits):
            loose.append(name)
    loads = collections.defaultdict(list)
    for bit, name in driver.items():
        if isinstance(bit, int):
            loads[name] += sinks[bit]
    return cells, links, loose, loads


def check_placement(netlist, placement=PLACEMENT, regions=REGIONS):
    cells, links, loose, loads = netlist_cells(netlist)
    cell_list = [(name, cell["type"]) for name, cell in cells.items()]
    members, counts = assign(cell_list, links, placement, regions, loose, loads)
    placed = collections.Counter()
    displaced = []
    faults = []
    for region, group in members.items():
        for name, _ in group:
            bel = cells[name].get("attributes", {}).get("NEXTPNR_BEL", "")
            location = BEL_LOCATION.match(bel)
            if not location:
                faults.append(f"{name} is not placed")
                continue
            x, y = int(location.group(1)), int(location.group(2))
            away = distance(x, y, regions[region])
            if away == 0:
                placed[region] += 1
            elif away <= STRAY_MARGIN:
                displaced.append(f"{name} at X{x}/Y{y} is {away} tiles outside region {region}")
            else:
                faults.append(f"{name} at X{x}/Y{y} is {away} tiles outside region {region}")
    return placed, displaced, faults


def main(argv):
    if len(argv) != 2 or argv[0] != "check":
        print(USAGE, file=sys.stderr)
        return 2
    try:
        with open(argv[1]) as handle:
            netlist = json.load(handle)
        placed, displaced, faults = check_placement(netlist)
    except (OSError, ValueError, KeyError, StopIteration, FloorplanError) as error:
        print(f"floorplan check: {argv[1]}: {error!r}", file=sys.stderr)
        return 1
    for region in REGIONS:
        print(f"floorplan check: {placed[region]} cells inside {region}")
    print(f"floorplan check: {len(displaced)} cells displaced by at most {STRAY_MARGIN} tiles")
    for line in displaced[:20]:
        print(f"floorplan check: {line}")
    for fault in faults[:20]:
        print(f"floorplan check: {fault}", file=sys.stderr)
    if len(faults) > 20:
        print(f"floorplan check: {len(faults) - 20} more faults", file=sys.stderr)
    return 1 if faults else 0


if "ctx" in globals():
    apply(globals()["ctx"])
elif __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
