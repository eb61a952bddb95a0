# Rubab-EMT

Rubab-EMT is the cuckoo exact-match lookup of one switch packet pipeline,
built in ASAP7 for 1.1 GHz. A 104-bit key enters on the west edge every
cycle, passes eight stage tiles and leaves on the east edge 50 cycles later
with a hit flag, an action index, the occupancy of its 64 candidate slots and
an ECC error flag. The table's ways are 32 SRAM banks (`fakeram7_256x256`),
four a stage, each word holding two SEC-DED protected slots. A move engine
inserts and deletes entries over AXI4-Lite, relocating up to eight displaced
entries in idle pipeline slots, logs uncorrectable slots in `ERR_LOG`, which
software can clear, and a March C- controller tests every bank. The stage
tile `emt_tile` is hardened once and placed eight times by the top level
`emt_top`, a die of 1,062.77 x 354.24 um.

![Routed top of release 2.2: eight tiles in a row between the north and south bank rows, the move engine and AXI slave in the west column](runs/emt_top_route.png)

## Status

Release 2.2 is the design in this checkout: release 2.1 with `aresetn` out
of the AXI4-Lite slave's ready gates, so that no AXI4-Lite input reaches an
AXI4-Lite output through logic alone, and with the interface's 910 ps for
`aresetn`. The tile is release 2.1's. The tile figures come from tile run
007 (`cdc855e`), the top figures from top run 015 (`07cf0ce`) unless a row
names another run (`runs/release-2.2.rst`, records from `b1deda2` on).

- The tile is signed off. Tile run 007 gives SIGNOFF PASS with 28 checks
  under `signoff run signoff/emt_tile.toml -j 8 --release` on the RTL and
  bench of release 2.2, since the top's bench tests the tile where it stands
  (setup +5.3 ps, hold +9.5 ps).
- The top is signed off. Top run 015 gives SIGNOFF PASS with 30 checks
  under `signoff run signoff/emt_top.toml -j 8 --release`, DRC, `sdc`
  (`aresetn` at 910 ps), `levels`, `rtl`, `equiv`, LVS, gatesim, IR and
  mutants among them. Setup +30.21 ps and hold +12.33 ps over 58,554
  endpoints, with the tile timed by its Liberty views.
- The project's checks on run 015 pass: flat timing (setup +3.4 ps at SS,
  hold +9.5 ps at FF, R15 window 21.3 to 118.1 ps), scan shift (9 chains),
  layout (13 of 13), tile clock pins (worst 57.7 ps), IR map at 1.25 times
  peak (2.30% worst), views (22 files), grid report and `make axi-paths`,
  which fails on release 2.1's slave.
- Mode shift is timed with the clock gates running at both levels.

## Targets

Every figure names its run. Figures that rest on the tile's abstract or on
the banks' typical-only Liberty view are estimates and say so; flat timing
is the figure that does not rest on the abstract. Tile figures come from
tile run 007, top figures from top run 015, both in `runs/signoff.csv` where
sign-off records them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 key a cycle | 1.000 | bench `workload` |
| Eight-move insert, one idle slot in 16 | 1,000 cycles | 570 | bench `insert8` |
| March C- on all 32 banks | 5,000 cycles | 2,592, 32 of 32 banks passing, on the RTL and on both levels' netlists (gatesim) | bench `bist`, sign-off of tile run 007 and top run 015 |
| Stage key-to-hit latency | 7 cycles | 6 | specification, bench latency 50 |
| Testbench, coverage, mutants | all runs, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs, 100% and 100%; top mutants 30 of 30 and 20 of 20; tile 28 of 30 and 20 of 20 | sign-off at both levels |
| Table occupancy at the first full insert | none set | 99.55% of 16,384 slots | `make fill-run` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks under `--release` | tile run 007 |
| Tile cells | 42,000 | 22,735 at synthesis | tile run 007 |
| Tile setup at SS, hold, routed | 0 ps | +5.3 ps, +9.5 ps (estimate: the banks' typical-only view) | tile run 007 |
| Tile utilization | 62% | 61.8% | layout check, tile run 007 |
| Tile static IR drop, bench workload | 0.3% at 1.0 x peak | passes (ir, 2 of 2 items) | tile run 007 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks under `--release`, DRC included | top run 015 |
| Top's own cells | 24,000 | 11,121 in `synth_stat` at synthesis | top run 015 |
| Top setup, routed, every corner and mode | 0 ps | +30.21 ps in sign-off (estimate: tile abstract); flat +3.4 ps at SS | top run 015, flat timing |
| Top hold, routed, every corner and mode | 0 ps | +12.33 ps in sign-off (estimate: tile abstract); flat +9.5 ps at FF | top run 015, flat timing |
| Top port registers against the `clk` mean, every corner | 45.5 ps | passes (`clocks` 16 of 16) | top run 015 |
| Register clock pin slew at TT | 60 ps | passes at the registers; the tiles' `clk` pins at SS at most 57.7 ps | top run 015, `make tile-clock-pins` |
| Die area, aspect ratio | 380,000 um2, about 3:1 | 376,477 um2, 3.00:1 | layout check, top run 015 |
| Channels between tiles | 10 um | 9.912 to 9.960 um | layout check, top run 015 |
| SLVT share | 25% a level | tile 3.74%, top 0% (synthesis maps to RVT and LVT only) | layout check |
| Top static IR drop, 8 mW a bank | 2.1% at 1.0 x peak | passes (ir, 2 of 2 items) | top run 015 |
| Static IR drop at 1.25 x measured peak, both levels | 3% a rail | VDD 2.29%, VSS 2.30% (top and tile together, measured load; planned load 2.15% and 2.28%) | IR map, top run 015 and tile run 007 |
| DRC, LVS, gate-level runs at both levels | no class beyond a stock block's; pass | tile: pass; top: DRC, LVS and gatesim pass | top run 015 |
| Flat timing, both levels routed | 0 ps; R15 window 10 to 200 ps | setup +3.4 ps at SS; hold +9.5 ps at FF; window 21.3 to 118.1 ps | flat timing, top run 015 and tile run 007 (one flat SPEF) |
| Scan shift through every chain | every chain whole | tile 8 chains of 544 and 545; top 8 chains of 4,759 to 4,768 through the tiles and one of 310 | scan shift, tile run 007 and top run 015 |
| No logic-only path from an AXI4-Lite input to an output | none (AXI4, A3.1.1) | none, 10 inputs to 8 outputs | `make axi-paths`, RTL of `07cf0ce` |
| No control output unknown after reset | none | none (989 and 541 cycles checked) | reset simulation, RTL of `07cf0ce` |

## Open

Each item that a sign-off check fails stands in `signoff/pending` once a
sign-off run has shown it; the project's own items stand there under keys
without a colon.

- `signoff/pending` is empty: no sign-off check is open at either level.
- A master that breaks AXI4's reset rule (A3.1.2) and holds a valid high at
  an `aclk` edge that samples `aresetn` low can have its transfer taken
  there. The register file and the responses are reset at that edge, so
  the write changes nothing and no response follows, and the bench fails on
  such a master of its own.
- Flat runs before flat run 004 read each level's parasitics on its own,
  which left out one level's wire on every net across a tile's edge; their
  figures across the edges (run records flat 001 to 003 and release 2.1) are
  off by that much.
- The multicycle path from `rst_n` to the readies rests on the integration
  rule that `rst_n` changes only within 180 ps after a rising edge of `aclk`
  (integration guide, Resets). No bench assertion checks that rule, because
  the bench also drives single-edge resets between `aclk` edges to test the
  block's own handling of them.
- Two tile mutants survive that no test at the ports can see: the read
  registers' clock gate enable stuck at 1, and one BIST fail bit reset to 1
  (every BIST clears the bits first). `make tile-mutant-probe` shows both
  at the tile's ports. Its evidence rests on directed runs and five random
  runs of 30,000 cycles, not on a proof. The error log proof covers the
  engine's log block alone.

## Releases

| Release | Commit | What it is | Verdict | Rebuild from a clean clone |
|---|---|---|---|---|
| 1.0 | `b5613ab` | the first signed-off block, 4.07:1 | SIGNOFF PASS at both levels under `--release` (`runs/release-1.0.rst`) | `git checkout b5613ab && make signoff` |
| 1.1 | `bdbebdc` | 1.0 with the `ERR_LOG` clear as a functional ECO on its routed top | not signed off: SIGNOFF FAIL on `equiv` alone, 86 check-bit registers left undecided by the command, proved equal by the project's own BDD proof (`runs/release-1.1.rst`) | `git checkout 67c2cac && make signoff` (builds 1.0, then the ECO) |
| 2.0 | `5fa4981` (flow) | the clear in the RTL, the 1.0 tile, a new top at 3:1 | tile SIGNOFF PASS under `--release`; top not signed off: port skew of the key registers in run 010, run 011's sign-off not made (`runs/release-2.0.rst`) | `git checkout 5fa4981 && make signoff` |
| 2.1 | `ac794d6` (flow) | 2.0 with the reset repairs, mode shift timed with the gates running, new reset budgets | tile SIGNOFF PASS under `--release`; top: SIGNOFF OPEN in run 014, every check passing but `sdc`, open on `aresetn` (`runs/release-2.1.rst`) | `git checkout 7cb1adb && make signoff` |
| 2.2 | `07cf0ce` | 2.1 with `aresetn` out of the slave's ready gates and 910 ps for it | SIGNOFF PASS under `--release` at both levels, tile run 007 and top run 015 (`runs/release-2.2.rst`) | `make signoff` |

## Using it

You need the installed OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 kit
in it, yosys with `read_slang`, Verilator, Icarus Verilog, SymbiYosys,
OpenROAD and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off. `make model` also
needs `rumur` and gcc.

| Command | What it does |
|---|---|
| `make ci` | the test command: runs everything that continuous integration runs |
| `make bench`, `make mutants` | the testbench on the RTL at both levels; coverage and mutants of the top |
| `make fill-run` | fresh keys into the empty table until the first full insert, with the occupancy then |
| `make tile-mutant-probe` | the tile's two surviving mutants, planted in copies and compared with the design at the tile's ports |
| `make axi-paths` | looks for a path through logic alone from an AXI4-Lite input to an AXI4-Lite output of the slave |
| `make error-log-proof` | proves the error log's properties on the engine's log block (SymbiYosys), and that they fail without its saturation |
| `make tile-place`, `make top-place`, `make early` | each level through global placement, and `signoff run --early` on both placed levels |
| `make tile-final`, `make tile-views`, `make top-final` | each level to GDS, the tile's views one corner a session |
| `make top-route`, `make top-eco` | the top's detailed route, then its routed ECO on the extracted wires; `make top-final` reads the ECO's database |
| `make reset-sim`, `make scan-shift`, `make flat-timing`, `make layout-check`, `make ir-map` | the four-state reset simulation, scan shift through every chain, flat timing of the top with its eight tile copies, the layout check (outline, bands, pins, channels, utilization, SLVT, layers, clock arrival) and the IR maps at 1.25 times peak |
| `make views`, `make grid-report` | the hand-off views of both levels in `build/views/` with their manifest, and the power grid report |
| `make signoff` | builds both levels to GDS, runs `signoff` on each (recording its figures in `runs/signoff.csv`) and every check above, at pinned thread counts (tile 8, top 12) |
| `make model`, `make model-test` | the Murphi protocol models, the reference model's tests |

The documents are in `doc/`: the specification, the interface (ports,
registers and ordering rules), the floorplan with its power grid and
clocking, the integration notes, the verification plan and the design
review. `runs/` holds the run table, a record of each run that decided
something, and the history of releases 1.0 and 1.1.

The RTL is frozen at commit `07cf0ce`, which took `aresetn` out of the
slave's ready gates on the RTL of release 2.1 (`1e253e9`). A later change to `rtl/` needs a reason from
a report, a review or a failing test, named in its commit.
