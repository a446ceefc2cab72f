# Congestion at the level cache rows and the thin clk_core margin

This record reads the release run at ff0d2ee (`make release`, stage
`make pnr-seeds`, runs/09-release-1.0.md), with the routed netlists and
reports of seeds 3, 5 and 4 and the logs of seed 1, stopped at the hour and
run on without the limit. The heatmap run, `scripts/pnr.sh` at 4e9d305 on
seeds 1, 3, 5 and 4 with the release netlist and router2's heatmaps
(`--router2-heatmap`), supplies the congestion of every iteration. Its
router log equals the release run's iteration by iteration (seeds 3, 5 and 4
to the end, seed 1 through iteration 89 when this was written) and its clean
seeds give the same clock figures, so its heatmaps describe the release
routes. Seed 1 was placed once more at 4e9d305 with `--no-route` to read its
cell positions, and its placer log equals the release run's. No RTL,
floorplan or flow setting was changed for these figures. Overuse comes from
the heatmap run, and routes, paths and cell positions of seeds 3, 5 and 4
from the release run.

nextpnr's report gives one critical path per clock. Setup slack per endpoint
was therefore computed from nextpnr's own route delay of every arc, read
back from each routed netlist, and the speed 8 cell timing of the Trellis
database. This timing pass finds the same worst clk_core path as nextpnr on
each seed (11.386, 11.355 and 11.334 ns on seeds 3, 5 and 4).

## Where the overuse is

router2 writes, for every iteration, the use of overused wires summed per
tile, the overused wires of each wire type over the whole device, and each
net's share of the overuse. It does not split a tile by wire type. The cache
bands below are x 12 to 48 and x 77 to 113, y 66 to 86, around the fixed
level cache block RAMs in rows 70 and 82. They are 14 % of the routed tiles.
The shares below are of the per-tile sum.

| Seed | Iteration | Overused wires | Cache bands (left, right) | Arbiter boxes |
|---|---|---|---|---|
| 1 | 10 | 2,369 | 74 % (39, 36) | 8 % |
| 1 | 20 | 866 | 87 % (52, 35) | 2 % |
| 1 | 30 | 522 | 91 % (71, 21) | 1 % |
| 1 | 50 | 1,039 | 87 % (79, 8) | 0 % |
| 1 | 70 | 3,057 | 79 % (75, 4) | 0 % |
| 3 | 10 | 1,706 | 58 % (20, 38) | 25 % |
| 3 | 20 | 292 | 61 % (19, 41) | 29 % |
| 3 | 30 | 66 | 45 % (18, 27) | 38 % |
| 5 | 10 | 1,451 | 65 % (35, 30) | 14 % |
| 5 | 20 | 215 | 65 % (41, 24) | 16 % |
| 5 | 30 | 53 | 60 % (47, 13) | 13 % |
| 4 | 10 | 2,030 | 65 % (33, 31) | 13 % |
| 4 | 20 | 237 | 64 % (29, 35) | 17 % |
| 4 | 30 | 54 | 46 % (20, 26) | 17 % |

At iteration 20 the per-tile sum in the left cache band is 909 on seed 1
against 114, 176 and 136 on seeds 3, 5 and 4. Inside the band it lies in
columns 28 to 47 between the two block RAM rows, over words 0 to 8 of
partition 0. The same band of the clean seeds is routed at 72 to 79 % of the
64 general wires per tile, against 27 to 37 % in the rest of the partition
regions. Vertical wires are the most overused. On seed 1, V06 and V02 are
24 % and 19 % of the overused wires at iteration 30 and V06 is 28 % at
iteration 60. The local wires of a tile (type NONE in router2's files) are
14 to 21 % on every seed.

Seed 1 comes closest to a legal route at iteration 31 and then diverges
while the arcs that fail timing grow in number:

```
Info:     iter=31 wires=773367 overused=519 overuse=519 tmgfail=0 archfail=NA
Info:     iter=61 wires=794633 overused=1797 overuse=1809 tmgfail=570 archfail=NA
Info:     iter=108 wires=845200 overused=5216 overuse=5259 tmgfail=5456 archfail=NA
```

router2 weights the congestion cost of an arc by one minus the square of its
criticality, down to 0.05, and with `--tmg-ripup` it rips up every arc with
negative slack in every iteration. Critical arcs in the band keep their
wires at up to 20 times less cost, the other nets detour and fail timing in
turn, and the overuse grows. Without the ripup seed 1 did not route either
at be35841, whose clean seeds give the release figures (3,386 wires overused
after 78 iterations, runs/07-timing-driven-ripup.md).

## Nets in the saturated tiles

The table counts the routed wires of each group of nets in the tiles whose
general wires are at least 85 % used (597 tiles on seed 3, 433 of them in
the cache bands), and each group's share of seed 1's overuse at iteration 30
(700 nets).

| Nets | Nets in hot tiles, seed 3 | Wires in hot tiles, seed 3 | Share, seeds 3 / 5 / 4 | Share of seed 1's overuse |
|---|---|---|---|---|
| record as read (`level_record`) to the update, `miss_victim_record` and `book_record` | 1,056 | 6,743 | 20 / 22 / 19 % | 26 % |
| book update logic and `next_record` | 875 | 5,686 | 17 / 18 / 18 % | 20 % |
| bank write data, address and enables (`write_data`, `write_line`) | 978 | 4,956 | 15 / 17 / 15 % | 17 % |
| bank read data | 1,497 | 3,530 | 10 / 12 / 10 % | 17 % |
| arbiter | 1,271 | 4,923 | 14 / 8 / 8 % | 0.6 % |
| nets of more than 64 sinks (register enables, `staging_word`, `unit_offset`, resets) | 58 | 2,273 | 7 / 6 / 6 % | 5 % |
| `fill_record` to `write_data` | 576 | 1,459 | 4 / 3 / 6 % | 7 % |
| victim buffer staging and its 16-way word select | 284 | 1,029 | 3 / 2 / 2 % | 3 % |
| `book_record` and its register read select | 455 | 711 | 2 / 1 / 1 % | 3 % |
| `miss_victim_record` to staging | 220 | 296 | 1 / 1 / 1 % | 0.4 % |

The level cache's own record loop (bank outputs, record as read, book
update, write register, bank inputs) carries 61 to 68 % of the wire use in
the hot tiles of the clean seeds and 79 % of seed 1's overuse. The record
moves between the level cache, the spill engine and the victim buffer carry
6 to 9 % and 10 %. The two copies of the record as read
(`miss_victim_record` and `book_record`) account for 24 to 28 % of the half
perimeter of the 1,152 record nets.

## clk_core paths

The endpoints below are the ten worst of each clean seed, those of one
register taken together. Route delay is compared with the median delay of
all routed arcs over the same distance on seed 3 (1.16 ns for 7 tiles,
1.63 ns for 14, 2.56 ns for 44 and more).

| Seed | Endpoint (count) | Slack (ns) | Levels | Route | Longest route (median for its distance) | Units crossed |
|---|---|---|---|---|---|---|
| 3 | partition 1 arbiter `fwd_data` (1) | 0.043 | 3 | 92 % | 7.23 ns over 14 tiles (1.63), `confirm` select of 157 sinks | line_a, arbiter |
| 3 | partition 1 update `qty_eq`, `above` (3) | 0.107 to 0.207 | 4 to 6 | 87 to 90 % | 6.18 to 6.42 ns over 35 to 70 tiles (2.5 to 2.7) from `update_op` at X79/Y33 and X83/Y33 | level, update |
| 3 | partition 1 arbiter `view_pick_a` (1) | 0.368 | 9 | 81 % | 3.20 ns over 7 tiles (1.16) | arbiter |
| 3 | partition 0 decoder `op_data` enable (5) | 0.389 | 4 | 90 % | 4.13 ns over 15 tiles (1.66), `out_free` of 167 sinks | level, cache, decoder |
| 5 | partition 1 `vb_used` (1) | 0.074 | 7 | 85 % | 3.86 ns over 49 tiles (2.56), `rst_spill` of 280 sinks | valid map, cache, level, victim buffer, spill engine |
| 5 | partition 0 arbiter `view_pick_a` (1) | 0.191 | 7 | 82 % | 4.83 ns over 8 tiles (1.19) | arbiter |
| 5 | partition 1 `rdata_book` (1) | 0.285 | 6 | 87 % | 3.59 ns over 6 tiles (1.11), `unit_offset[42]` of 171 sinks | register request, partition |
| 5 | partition 0 `fill_record` enable (4) | 0.302 to 0.369 | 5 | 88 % | 3.80 to 3.87 ns over 23 to 28 tiles (2.1 to 2.3), 570 sinks | spill engine |
| 5 | partition 0 decoder `op_data` enable (3) | 0.551 | 4 | 90 % | 3.58 ns over 10 tiles (1.35) | level, cache, decoder |
| 4 | partition 1 `vb_used` (3) | 0.095 to 0.804 | 9 | 81 to 82 % | 2.71 to 3.14 ns over 9 to 12 tiles (1.3 to 1.5) | spill engine, cache, level, victim buffer |
| 4 | partition 1 update `at`, `qty_eq` (3) | 0.217 to 0.344 | 4 to 5 | 88 to 90 % | 4.95 to 6.91 ns over 23 to 33 tiles (2.1 to 2.6) from `update_op` inside the band | level, update |
| 4 | partition 0 `fill_pairs` reset (4) | 0.748 to 0.923 | 7 | 82 % | 2.96 ns over 40 tiles (2.60), 79 sinks | spill engine |

```
Info:    routing  7.23  11.09 Net partition1.arbiter.confirm_LUT4_Z_C[0] (77,37) -> (89,35)
Info: 0.94 ns logic, 10.45 ns routing
```

No two seeds share their worst path, and the ten worst endpoints of each
fall into six families: the book update's compare fed by `update_op` (seeds
3 and 4), the arbiter's send decision (3 and 5), the cache's ready into the
enable of the decoder's operation register (3 and 5), the spill engine's
refill assembly (5 and 4), the victim buffer occupancy behind the pending
lookup (5 and 4) and the book buffer's register read (5). Every one is
route-bound, with 81 to 92 % of its delay in routing on 3 to 9 logic levels
and 1.6 to 5.6 ns of route above the median for the distances it covers.
Detours in the cache bands and the arbiter boxes make most of that excess.
The paths bound by distance are the book update on seed 3, whose `update_op`
copy sits 32 to 40 rows above the update logic, and the enables of wide
registers, whose 79 to 570 sinks are spread over 23 to 40 tiles. The
`update_op` copy lies at a median row of 38 to 62 on every seed and
partition, against 76 to 79 for the update logic it feeds. No path from a
block RAM output comes within 2.5 ns of the limit.

router2 stops at the first iteration in which no wire is overused and no arc
has negative slack. The margin at the end is therefore where the ripup left
the last failing arc, which explains 0.4 to 0.8 % on all three clean seeds
of the release run. The same placements routed without the ripup give 74.13
to 80.44 MHz (runs/07-timing-driven-ripup.md). A margin of 5 % (10.884 ns)
is missed by 21 endpoints in 6 registers on seed 3, 7 in 4 on seed 5 and 4
in 3 on seed 4 with the present routes.

## Placement around the level cache

LUT occupancy is the share of the 8 LUTs of a logic tile that are placed,
against the heap placer's target density of 0.7. The figures are the ranges
over seeds 3, 5 and 4.

| Zone | LUT occupancy, mean | Tiles full | Routing use of the 64 general wires |
|---|---|---|---|
| cache bands | 0.52 to 0.56 | 7 to 12 % | 0.72 to 0.79 |
| arbiter boxes | 0.55 to 0.68 | 27 to 47 % | 0.41 to 0.59 |
| transmit boxes, outside the arbiter boxes | 0.38 to 0.63 | 14 to 32 % | 0.27 to 0.49 |
| receive line boxes | 0.37 to 0.47 | 15 to 25 % | 0.31 to 0.38 |
| rest of the partition regions | 0.27 to 0.37 | 12 to 16 % | 0.27 to 0.37 |

The cells in the cache bands are not denser than elsewhere. Seed 1's left
band is no exception (0.54, 93 full tiles of 703), and its estimated wire
demand in columns 28 to 47 is only 2 to 10 % above the clean seeds'. Each
band holds 5,400 to 5,800 cells, among them six 576-bit registers: the
record as read, `write_data`, `fill_record`, `miss_victim_record`, the
victim buffer's `staging` and `book_record`. The arbiter boxes are the dense
region. On seed 3 partition 1's box holds 5,841 cells, of which 2,697 are
the arbiter's and decoder's and the rest belong to the transmit port, the
spill engine and the cache.

| Register | Median distance to the nearer bank RAM of its word (tiles) | Median distance to the victim buffer RAM (tiles) |
|---|---|---|
| record as read | 3 | 25 to 30 |
| `write_data` | 6 | 29 to 36 |
| `fill_record` | 6 | 24 to 32 |
| `book_record` | 9 to 12 | 27 to 38 |
| `miss_victim_record` | 9 to 14 | 26 to 40 |
| `staging` | 11 to 15 | 25 to 42 |

The bank RAMs take 16 sites of each row at a pitch of two columns (x 13 to
46 and 78 to 111), word w of both banks in one column. The readers of the
record are placed close to them. The victim buffer RAM sits at the outer end
of a cache row (X10/Y82 and X114/Y70 on seed 3, X8/Y70 and X118/Y70 on seeds
5 and 4), so its staging register, which follows the record, is 25 to 42
tiles away. `miss_victim_record` and `staging` lie on the same tiles (median
arc of 0 to 1 tile). On seeds 5 and 4 partition 0's spill engine control
logic lies at a median row of 42 with 8 to 16 cells in the band. On seed 3
it lies at row 57 with 101, and on seed 1 at row 59 with 274 cells and 61 of
the victim series compare.

## Candidates

The 576-bit record moves between the level cache, the spill engine and the
victim buffer lie in the hot band, but they carry 6 to 9 % of its wires and
10 % of seed 1's overuse. The `fill_record` enable of 570 sinks is on seed
5's worst paths. They add to the congestion and are not its main part.

The 16-way word select into the victim buffer carries 2 to 4 %, and its
select lines (`staging_word`, 295 and 296 sinks) are among the five most
overused nets of seed 1 at iterations 1 and 11. It is on none of the worst
paths. It is the only 16-way select left at ff0d2ee, because `fill_record`
shifts in 72 bits at a time and the write-back reads the buffer RAM straight
into the write data FIFO. The staging shift that removed it (runs/08) left
two of four seeds unrouted, which agrees with the select not being what
limits the route.

The density that the regions impose does not explain the cache bands, whose
LUT occupancy stays under the target. It does explain the second hot spot.
The arbiter boxes exceed the target, carry 13 to 38 % of the overuse of the
clean seeds and hold seed 3's worst path.

The fixed block RAM sites set the geometry of the whole record loop. With
both banks of a word in one column and the rows 12 apart, each of the 576
record bits is read from both rows and written to both rows, so its wiring
spans the 11 logic rows between them, and the long vertical wires are the
most overused type on seed 1. The block RAM paths themselves have 2.5 ns of
slack or more. Spreading the sites alone routed all four seeds (below).

## Cause

The routing congestion is the wiring of the level cache's 576-bit record
loop at its fixed block RAM sites. Each bank's 16 RAMs sit in 34 columns of
one row, the two rows 12 apart, and the record loop and four further record
registers of the cache and the spill engine are placed in and between those
rows. The bands that contain them are 14 % of the routed tiles and hold 45
to 65 % of router2's overuse on the clean seeds and 74 to 91 % on seed 1.
Their general wires are 72 to 79 % used on the clean seeds while their cells
stay at 0.52 to 0.56 LUT occupancy. The level cache's own loop makes 61 to
68 % of the wire use in the saturated tiles and 79 % of seed 1's overuse.
Seed 1 places slightly more demand into partition 0's band, which is 5 to 8
times more overused at iteration 20 than on the clean seeds, and the
timing-driven ripup then drives it to diverge. The arbiter boxes, filled
above the placer's target density, are the second hot spot. The prototype
below, which changes only the RAM sites, routes all four seeds.

The thin clk_core margin has two causes. The critical paths are bound by
routing, mostly detours through those two hot spots, and in part by the
placement of `update_op` away from the book update and of wide register
enables along the bands. The router stops as soon as no arc has negative
slack. Where congestion keeps critical arcs failing until the last
iterations, as on the release placements, the margin therefore ends near
zero.

## Test of the cause

A floorplan prototype at commit 523402a, withdrawn in the next commit,
spreads each bank's RAMs over 16 of the 24 sites of its half row (x 6 to 55
and 69 to 118, about 1.5 times the present pitch) and changes nothing else.
`scripts/pnr.sh` ran it on the release netlist, seeds 3, 5, 1 and 4 side by
side with `--threads 1` and the heatmaps, and `scripts/report_pnr.py` read
the results.

| Seed | clk_core, release run (MHz) | clk_core, prototype (MHz) | Overused wires at iteration 20, release / prototype | router2 iterations, release / prototype | Prototype result |
|---|---|---|---|---|---|
| 3 | 87.83 | 94.47 | 292 / 106 | 82 / 48 | clean |
| 5 | 88.07 | 90.44 | 215 / 89 | 67 / 51 | clean |
| 1 | not routed | 93.11 | 866 / 81 | 96, stopped / 86 | clean |
| 4 | 88.23 | 94.12 | 237 / 57 | 90 / 61 | every clock met, placement check failed |

```
Info: Max frequency for clock                  '$glbnet$clk_core': 93.11 MHz (PASS at 87.50 MHz)
Info:     iter=86 wires=759991 overused=0 overuse=0 tmgfail=0 archfail=0
```

Summed over iterations 11 to 40, the overuse in rows 60 to 90 falls from
49,604 to 4,311 on seed 1, and from 9,035 to 11,862 to 2,481 to 4,189 on the
other seeds. Every clock is met on all four seeds, nextpnr lists no hold
violation, and every routed crossing of seeds 3, 5 and 1 lies inside its
bound. On seed 4 the placement check found two `bus_req` LUTs of the
register bus 9 tiles outside their partition regions, one more than the
check allows, so that seed counts as not finished. The hold slack between
tiles covers the assumed 0.45 ns skew on seed 3 only (0.408 ns on seeds 5
and 1, 0.327 ns on seed 4). The worst clk_core paths of the prototype are
those of the families above: `update_op` to the book update on seed 3
(7.31 ns of route from X73/Y33 to X94/Y80), the spill engine's refill
assembly on seed 5, the arbiter on seed 1 (13 levels) and `vb_used` on seed
4. With a 5 % margin (10.884 ns) only seed 5 falls short, by the 4
`fill_pairs` resets behind the `fill_record` enable of 570 sinks
(11.057 ns). The directory's two RAMs and the victim buffer and valid map
RAMs took free sites in rows 46, 70 and 82. One run per seed was made, and
no later netlist was tried on the spread sites.

## Not checked

Seed 1 has no routed netlist, so its nets are known only from router2's
per-net overuse and its cells from the placement rerun. router2's tile map
has no split by wire type. The timing pass checks setup only, with no clock
skew, as nextpnr does, and it was compared with nextpnr on the worst path of
each seed only. The ripup threshold and the criticality weight were read in
nextpnr's router2 source, not in the 0.11.1 build that ran. The wire demand
of seed 1's placement is an estimate from net bounding boxes. Hold and the
clock crossings of the release seeds were not looked at again. The prototype
was run once per seed and not simulated, since it moves no logic, and its
floorplan is not described in doc/floorplan.rst.

`10-congestion-cause.png` shows the use of overused wires summed over
router2 iterations 11 to 40 on one scale (dark red at 60 and above), from
left to right for seed 1 and seed 3 of the heatmap run and seed 1 of the
prototype. Grey lines are the partition halves and the host strip, blue
lines the unit boxes, and the dark blue marks on rows 70 and 82 the level
cache RAM sites of each run.
