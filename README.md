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

![Routed top: eight tiles in a row between the north and south bank rows, the move engine and AXI slave in the west column](runs/emt_top_route.png)

## Status

The stage tile is signed off, also under the release bars. `make signoff`
from an empty `build/` (commit `59090e1`, with the top's rows of
`signoff/pending` taken off in `3b77cb3` before either sign-off step read
them) rebuilt the tile as tile run 006, whose every stage and every recorded
figure equal tile run 005's, and its sign-off gave SIGNOFF PASS with 27
checks passing. The same run built the top as top run 007, which equals run
006 through detailed routing and then passes through the routed ECO, now the
flow's stage before the final database: by its extraction, hold at FF went
from -4.8 ps to +4.6 ps on the key inputs, and the two clock pins over 60 ps got repeaters
(`runs/signoff-001-make-signoff.rst`). `signoff run --release` on tile run
005 passed 28 checks from commit `86ddc9e` (`runs/release-tile.rst`).

The top's sign-off in that run ended in SIGNOFF PASS with 29 checks passing
(`SIGNOFF PASS emt_top: 29 passed; not applicable: frozen, antenna, rebuilt,
faults, record`), among them slack (36 items, every corner and both modes),
clocks (16 items), electrical, DRC, LVS, equivalence, the gate-level runs,
IR, power, the bench, coverage and mutants. Of the project's own steps in the
run, the reset simulation, the scan shift of both levels, the tile's layout
check, the IR maps, the views and the grid report passed; the top's layout
check failed on the aspect ratio, a listed miss, and flat timing on two hold
paths into tile 0 (below).

Every figure below names its run. Tile figures come from tile run 006 in
`make signoff` (equal to tile run 005's); top figures from top run 007 in
`make signoff` where its sign-off or checks have given them, otherwise from
top run 005 (flow of commit `8cf5743`), all on the RTL of `6c7b75c`. The
sign-off figures of both levels are in `runs/signoff.csv`, recorded by that
run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 key a cycle | 1.000 | bench `workload` |
| Eight-move insert, one idle slot in 16 | 1,000 cycles | 570 | bench `insert8` |
| March C- on all 32 banks | 5,000 cycles | 2,592, 32 of 32 banks passing, on the RTL and on both final netlists | bench `bist`, gatesim in tile run 006 and top run 007 |
| Stage key-to-hit latency | 7 cycles | 6 | specification, bench latency 50 |
| Testbench, coverage, mutants | all runs, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs, 100% and 100%; mutants 30 of 30 and 20 of 20 at the top; both tile mutant items pass | sign-off at both levels |
| Table occupancy at the first full insert | none set | 99.55% of 16,384 slots (99.40% under the old victim rule) | `make fill-run` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; 28 under `--release` | tile run 006 in `make signoff`; tile release run on run 005 |
| Tile cells | 42,000 | 22,458 at synthesis, 28,748 routed | tile run 006 |
| Tile setup at SS, hold, routed | 0 ps | +4.1 ps, +8.8 ps | tile run 006 |
| Tile utilization | 62% | 61.3% | layout check, tile run 006 |
| Tile static IR drop, bench workload | 0.3% at 1.0 x peak | 0.28% (1.97 mV) | tile run 005; passed again in tile run 006 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top run 007 in `make signoff` |
| Top's own cells | 24,000 | 10,945 at synthesis | top run 005 |
| Top setup at SS, routed | 0 ps | slack passes at every corner; +14.8 ps at SS in the final stage's report | top run 007 |
| Top hold at FF and TT, routed | 0 ps | slack passes at every corner; +4.6 ps at FF in the final stage's report | top run 007 |
| Top port registers against the `clk` mean, every corner | 45.5 ps | passes at every corner; port registers 650.4 to 684.9 ps against a mean of 664.8 ps at SS | top run 007, sign-off and layout check |
| Top clock pin slew at TT | 60 ps | passes (clocks, 16 of 16 items); no register clock pin over 60 ps at SS after the ECO | top run 007 |
| Top static IR drop, 8 mW a bank | 2.1% at 1.0 x peak | VDD 1.65%, VSS 1.69% in run 005; passes in top run 007 | top run 005, top run 007 |
| Static IR drop at 1.25 x peak, planned power, both levels | 3% per rail | VDD 2.19% (12.30 + 3.04 mV), VSS 2.28% (13.10 + 2.84 mV) | IR map in `make signoff`, top run 007 and tile run 006; `runs/emt_top_ir_vdd.png` |
| DRC, LVS, gate-level runs at both levels | no class beyond a stock block's; pass | DRC: no judged marker, LVS passes, gatesim 24 of 24 at each level | tile run 005, top run 005 |
| Channels between tiles | 10 um | 9.912 to 9.960 um | layout check, top run 007 |
| Aspect ratio of the top | about 3:1 | 4.07:1, derived in the floorplan document | layout check |
| SLVT share | 25% a level | tile 3.5%, top 0% | layout check |
| Flat timing, both levels routed | 0 ps; R15 window 10 to 200 ps | setup +6.4 ps at SS; hold -3.9 ps at FF over 2 endpoints (`u_engine.req_data[39]` and `[73]` into tile 0); window 24.0 to 142.6 ps, all 32 banks inside | flat timing in `make signoff`, top run 007 |
| Hold inside a tile, flat | 0 ps | +6.8 ps at FF, +20.8 ps at SS | flat timing in `make signoff`, top run 007 |
| Scan shift through every chain | every chain whole | tile 8 chains of 544 and 545; top 8 chains of 4,759 to 4,768 through the eight tiles, and one of 310 | scan shift in `make signoff`, tile run 006 and top run 007 |
| No control output unknown after reset | none | none | reset simulation in `make signoff` |

## Open

Each item is also a row of `signoff/pending` where the sign-off command or
one of the project's scripts measures it.

- Flat timing of top run 007 misses hold at FF by 3.9 ps at 2 endpoints in
  both modes, `u_engine.req_data[39]` and `[73]` into tile 0's
  `mreq_out_data`: the routed ECO's repeater on tile 0's `clk` pin clocks
  the tile later, which sign-off, timing the tile by its Liberty view, does
  not show. Setup (+6.4 ps at SS), hold inside the tiles and the R15 window
  pass.
- The top is 4.07 times as wide as tall, against about three times. The
  floorplan document derives why: the tile outline, eight tiles in a row with
  channels below 10 um and a bank row on each side allow no other ratio
  within the outline frozen with the RTL (at most 280,000 um2), and 3:1
  would take 376,500 um2.
- The routed ECO's clock repeaters add their own delay to the repeated
  clock: in run 007 setup at SS fell from +37.3 ps to +14.8 ps at the
  engine's clock gate enable `u_engine.g_level[2].u_gate.u_icg/ENA`; the
  repeater on `u_engine.req_valid` is the likely cause, but the path was not
  traced. Its search takes every register
  clock pin, so tile 0's `clk` pin (71.4 ps at SS) got a repeater too,
  placed at the tile's origin rather than at its pin. Its hold repair stops
  short of its margin on the key inputs (RSZ-0064). A comment in the ECO
  script misreads run 006: the 9 ps it names between its extraction and
  sign-off's was the final stage's report; the ECO's extraction agrees with
  sign-off's within 0.2 ps on the key inputs.
- Two tile mutants survive that no test at the ports can see: the read
  registers' clock gate enable stuck at 1, and one BIST fail bit reset to 1
  (every BIST clears the bits first).
- `make signoff` passed 11 of its 13 steps: the top's layout check (aspect
  ratio) and flat timing (two hold paths into tile 0) failed, as above.
- Release 1.0 has not been cut: the top passes sign-off, but its
  `--release` run has not been made. The tile passes `signoff run --release`.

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
| `make top-route`, `make top-eco` | the top's detailed route and fill, then its routed ECO: slew, clock pin slew, setup and hold repair on the extracted wires, only the changed nets routed again; `make top-final` reads the ECO's database |
| `make views` | the hand-off views of both final databases (GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of both modes) and their manifest, in `build/views/` |
| `make reset-sim` | the four-state reset simulation of the top RTL in Icarus |
| `make scan-shift` | shifts a pattern through every scan chain of both levels' netlists |
| `make flat-timing` | times the top and its eight tile copies flat, in both modes at SS and FF |
| `make layout-check` | utilization, SLVT, layers, channels, outline and clock arrival of both final databases |
| `make ir-map` | the IR drop of both levels at 1.25 times peak, with map pictures |
| `make signoff` | builds both levels to GDS, then runs `signoff` on each (recording its figures in `runs/signoff.csv`) and every check above, in three phases with independent steps side by side, at pinned thread counts (tile 8, top 12) |
| `make model`, `make model-test` | the Murphi protocol models, the reference model's tests |

The documents are in `doc/`: the specification, the interface (ports,
registers and ordering rules), the floorplan with its power grid and
clocking, the integration notes, the verification plan and the design
review.
