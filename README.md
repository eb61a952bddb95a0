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

The stage tile is signed off. Tile run 005 on the RTL frozen at `6c7b75c`
ended in SIGNOFF PASS with 27 checks passing (`runs/tile-005-closure.rst`,
figures in `runs/signoff.csv`). The top level is not signed off: its run 003
on that tile has been through placement, the clock trees and global routing
with timing nearly met (`runs/top-003-closure.rst`), and its routed database
and sign-off are recorded there as they finish. Until then the top's
sign-off figures below are those of run 002, on the first freeze.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 key a cycle | 1.000 | bench `workload` |
| Eight-move insert, one idle slot in 16 | 1,000 cycles | 570 | bench `insert8` |
| March C- on all 32 banks | 5,000 cycles | 2,592, 32 of 32 banks passing, on the RTL and on the tile's final netlist | bench `bist`, tile gatesim in run 005 |
| Stage key-to-hit latency | 7 cycles | 6 | specification, bench latency 50 |
| Testbench, coverage, mutants | all runs, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs, 100% and 100% at the top; mutants 30 of 30 and 20 of 20 at the top; both tile mutant items pass | `signoff run --only lock,design,bench,coverage,mutants`, tile sign-off |
| Table occupancy at the first full insert | none set | 99.55% of 16,384 slots (99.40% under the old victim rule) | `make fill-run` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile run 005 |
| Tile cells | 42,000 | 22,458 at synthesis, 28,748 routed | tile run 005 |
| Tile setup at SS, hold, routed | 0 ps | +4.1 ps, +8.8 ps | tile run 005 |
| Tile utilization | 62% | 61.3% | layout check, tile run 005 |
| Tile static IR drop, bench workload | 0.3% at 1.0 x peak | 0.28% (1.97 mV) | tile run 005 |
| Tile DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS passes | tile run 005 |
| Top's own cells | 24,000 | 10,945 at synthesis | top run 003 |
| Top setup at SS, hold at FF, after global route | 0 ps | +5.1 ps, -3.1 ps (one key input) | top run 003 |
| Top setup at SS, hold at FF, routed | 0 ps | -53.7 ps, -25.2 ps (run 002) | top run 002 |
| Top static IR drop | 2.1% at 1.0 x peak | 1.70% per rail with the Liberty's bank power (run 002); not yet run with 8 mW a bank | top run 002 |
| Static IR drop at 1.25 x peak, planned power, both levels | 3% per rail | VDD 2.19%, VSS 2.23% (run 002) | `make ir-map` |
| Channels between tiles | 10 um | 9.912 to 9.960 um | layout check, top run 003 |
| Aspect ratio of the top | about 3:1 | 4.07:1, derived in the floorplan document | layout check |
| SLVT share | 25% a level | tile 3.5%, top 0% | layout check |
| Scan shift through every chain | every chain whole | tile 8 chains of 551 and 552 (run 004 netlist) | `make scan-shift` |
| No control output unknown after reset | none | none | `make reset-sim` |

## Open

Each item is also a row of `signoff/pending`, where the sign-off command or
one of the project's scripts measures it.

- The top's routed database, its sign-off, flat timing across both levels,
  the IR maps at 8 mW a bank and the hand-off views on the final databases
  come from top run 003, which was still in detailed routing when these
  figures were written.
- The top is 4.07 times as wide as tall, against about three times. The
  floorplan document derives why: the tile outline, eight tiles in a row with
  channels below 10 um and a bank row on each side leave no other ratio
  within the outline frozen with the RTL (at most 280,000 um2), and 3:1
  would take 376,500 um2.
- A routed buffering ECO for the top was tried on run 002's database in a
  fresh session, and its detailed route rerouted every net (302,380
  violations at 10% of its first pass, 17.7 GB), so it was stopped. The
  tile's routed repair by threshold voltage stands, and the top has no
  routed ECO stage yet.
- Two tile mutants survive that no test at the ports can see: the read
  registers' clock gate enable stuck at 1, and one BIST fail bit reset to 1
  (every BIST clears the bits first).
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
