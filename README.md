# Rubab-EMT

Rubab-EMT is the cuckoo exact-match lookup of one switch packet pipeline,
built in ASAP7 for 1.1 GHz. A 104-bit key enters on the west edge every
cycle, passes eight stage tiles and leaves on the east edge 50 cycles later
with a hit flag, an action index, the occupancy of its 64 candidate slots and
an ECC error flag. The table's ways are 32 SRAM banks (`fakeram7_256x256`),
four a stage, each word holding two SEC-DED protected slots. A move engine
inserts and deletes entries over AXI4-Lite, relocating up to eight displaced
entries in idle pipeline slots, and a March C- controller tests every bank.
The stage tile `emt_tile` is hardened once and placed eight times by the top
level `emt_top`.

![Placed stage tile: hash (green) at the west, read registers (red) along the north and south bank edges, ECC (orange) beside them](runs/emt_tile_place.png)

## Status

This is the first full pass: both levels have been taken from the RTL
through scan, clock trees, routing and GDS, and the sign-off command has run
in full on each. Nothing is signed off: the tile's run ends in SIGNOFF FAIL
on setup (-34.1 ps) and the scan enable's slew, with 24 checks passing, and
the top's in SIGNOFF FAIL on setup (-53.7 ps), hold (-25.2 ps), clock slew,
port skew, equivalence around the scan chains, two AXI bits that the
interface fixes (listed under `[[allow]]` since, and structure alone then
passes) and the tile's verdict, with 22 checks passing, DRC, LVS and IR
among them.
The RTL is frozen at commit `64b3ad9` (see below), and every figure here was
made on it: the testbench, coverage and mutant figures, the tile's layout
(`runs/tile-004-first-sign-off.rst`) and the top's
(`runs/top-002-first-route.rst`), built with the flow of commit `f56068d`
less the changes that its records say take effect in the next run. Sign-off
figures are in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 key a cycle | 1.000 | bench `workload` |
| Eight-move insert, one idle slot in 16 | 1,000 cycles | 570 | bench `insert8` |
| March C- on all 32 banks | 5,000 cycles | 2,592 on the RTL, and passing on both final netlists | bench `bist`, gatesim at both levels |
| Stage key-to-hit latency | 7 cycles | 6 | specification, bench latency 50 |
| Testbench, coverage, mutants | all runs, 90% lines and branches, 26 of 30 and 14 of 20 | 11 of 11 runs, 100% and 100% at the top; mutants 30 of 30 and 20 of 20 at the top, 26 of 30 and 20 of 20 at the tile | `signoff run --only lock,design,bench,coverage,mutants` |
| Tile cells | 42,000 | 22,815 at synthesis, 28,926 routed | tile sign-off |
| Tile setup at SS, routed | 0 ps | -34.1 ps (30 chain outputs), -18.9 ps inside | tile sign-off |
| Tile hold at SS and FF, routed | 0 ps | +10.6 ps, +4.4 ps | tile sign-off |
| Tile utilization | 62% | 61.8% | tile sign-off |
| Tile static IR drop, bench workload | 0.3% at 1.0 x peak | 0.25% (1.76 mV) | tile sign-off |
| Tile DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS passes | tile sign-off |
| Top's own cells | 24,000 | 10,888 at synthesis | top synthesis |
| Top setup at SS, routed | 0 ps | -53.7 ps (BIST fail map into the AXI read data), 43 endpoints | top sign-off |
| Top hold at FF, routed | 0 ps | -25.2 ps (AXI start into the engine), 112 endpoints | top sign-off |
| Top static IR drop, sign-off workload | 2.1% at 1.0 x peak | 1.70% per rail | top sign-off |
| Top DRC, LVS, gate-level runs | no class beyond a stock block's; pass | DRC 0 judged markers on 578 windows, LVS passes, gatesim 22 of 22 | top sign-off |
| Static IR drop at 1.25 x peak, planned power, both levels | 3% per rail | VDD 2.19%, VSS 2.23% | `make ir-map`, `runs/emt_top_ir_vdd.png` |
| Channels between tiles | 10 um | 9.960 to 10.008 um (four 8 nm over) | layout check |
| Aspect ratio of the top | about 3:1 | 4.08:1 | layout check |
| SLVT share | 25% a level | tile 3.2%, top 0% | layout check |
| Flat timing, both levels routed | 0 ps; R15 window 10 to 200 ps | setup -53.7 ps at SS, hold -31.5 ps at FF; window 5.3 to 122.0 ps at SS, -20.9 to 87.2 ps at FF (11 of 32 banks outside) | `runs/flat-002-routed.rst` |
| Scan shift through every chain | every chain whole | tile 8 chains of 551 and 552, top 8 chains of 4,814 to 4,824 and one of 247 | `make scan-shift` |
| No control output unknown after reset | none | none in 989 and 541 checked cycles | `make grid-report` | tables of both levels' power grids as built, from the final databases, in `build/grid/` |
| `make reset-sim` |

## Open

Each item is also a row of `signoff/pending`, where the sign-off command or
one of the project's scripts measures it.

- Tile setup at SS: 30 chain outputs miss by up to 34.1 ps, each an INVx1
  driving the port buffer, and 6 paths into `lk_out_occupancy` by up to
  18.9 ps. The routed repair swaps threshold voltages only, so these need
  sizing in the next pass through placement, or an ECO.
- Tile scan enable: 44 to 59 `SE` pins see 0.34 to 0.37 ns of slew after
  extraction, against 0.32 ns. Repair needs a slew margin. Tile `scan_in[2]`
  reaches its first flop without a port buffer.
- Top timing: setup at SS misses by 53.7 ps on the BIST fail map into the
  AXI read data, and hold at FF by 25.2 ps on the AXI start into the engine,
  both across `aclk` and `clk`. Some gated clock leaves and the far bank of
  tile 7 see 0.46 ns of clock slew, and the reset line's registers are
  clocked 231 ps before the mean of the port registers. The clock tree stage
  now delays the reset line's clock like the egress register's, which takes
  effect in the next run.
- Top equivalence: the reset line's registers join scan chain 0 between the
  tiles, so 14 tile `scan_in` pins differ from the synthesized netlist, and
  160 engine registers stay undecided against the RTL.
- Flat timing: at FF eleven banks are clocked after some of their tile's read
  registers, by up to 20.9 ps, against the 10 ps lead that R15 asks for, and
  hold inside a tile reads -2.4 ps. The bank clock buffers hang on their
  tile's clock pin net, which is long at tile 7. This needs a separate feed
  for each bank row from the trunk.
- Four tile channels are 10.008 um wide, 8 nm over 10 um, because
  place_macro moved the tiles onto its own grid. The next run uses 9.936 um.
- The top is 4.08 times as wide as tall, against about three times, because
  eight 120 um tiles stand in a row between two 84 um bank rows (design
  review R14).
- The victim pointer advances by one for every probe, so the victim slot in
  bank `n` is always slot `n mod 2`. This halves the slots that a walk can
  displace. It is a weakness of the victim rule, not a miss against a target.
- Every tile builds and merges the hit and free fields of the response chain,
  but the top uses only the returned word, its kind, location and
  uncorrectable flags. The fields cost area, and two tile mutants in them
  cannot be caught from the top's ports.
- The specification does not say which copy a probe returns when a key is
  held twice (the bench takes the first in candidate order), nor what the
  BIST fail map reads after a core reset.
- `make signoff` builds both levels from a clean checkout and runs every
  check, but it has not run end to end in one go: the figures above come from
  the stages and checks run one by one, as each run record says.

## RTL freeze

The RTL is frozen again at commit `6c7b75c`, after four changes to the
first freeze (`64b3ad9`), each named with its reason in its commit: the
response chain without its unused hit and free fields, the occupancy count
as a tree, the victim rule that designates every slot of every bank, and the
fail map and error log sampled in the `aclk` domain. A later change to
`rtl/` needs a reason from a report, a review or a failing test, named in
its commit.

## Using it

You need the installed OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 kit
in it, yosys with `read_slang`, Verilator, OpenROAD and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off. `make model` also needs `rumur` and gcc, and `make reset-sim`
Icarus Verilog.

| Command | What it does |
|---|---|
| `make ci` | the test command: runs everything that continuous integration runs |
| `make bench` | the testbench on the RTL, at both levels, through `signoff` |
| `make fill-run` | the bench's fill run: fresh keys into the empty table until the first full insert, with the occupancy then |
| `make tile-place`, `make top-place` | each level through global placement |
| `make early` | `signoff run --early` on the placed tile and the synthesized top |
| `make tile-check` | holds the placed tile to its floorplan and scan targets |
| `make tile-final`, `make top-final`, `make tile-views` | each level to GDS, and the tile's views one corner a session |
| `make views` | the hand-off views of both final databases (GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of both modes) and their manifest, in `build/views/` |
| `make reset-sim` | the four-state reset simulation of the top RTL in Icarus |
| `make scan-shift` | shifts a pattern through every scan chain of both levels' netlists |
| `make flat-timing` | times the top and its eight tile copies flat, in both modes at SS and FF |
| `make layout-check` | utilization, SLVT, layers, channels, outline and clock arrival of both final databases |
| `make ir-map` | the IR drop of both levels at 1.25 times peak, with map pictures |
| `make signoff` | builds both levels to GDS, then runs `signoff` on each and every check above |
| `make model`, `make model-test` | the Murphi protocol models, the reference model's tests |

The documents are in `doc/`: the specification, the interface (ports,
registers and ordering rules), the floorplan with its power grid and
clocking, the integration notes, the verification plan and the design
review.
