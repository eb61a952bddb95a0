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

![Routed top of release 2.0: eight tiles in a row between the north and south bank rows, the move engine and AXI slave in the west column](runs/emt_top_route.png)

## Status

Release 2.0 is the design in this checkout: the `ERR_LOG` clear in the
RTL, release 1.0's tile unchanged, and a new top floorplan 3.00 times as wide
as tall within 376,477 um2. It is not signed off yet.

- The tile is signed off. `make signoff` from a clean checkout of `5fa4981`
  (sign-off run 005) rebuilt it equal to tile run 006, with every recorded
  figure the same and SIGNOFF PASS on 26 checks, and `signoff run --release`
  from `49adf69` on that build gave SIGNOFF PASS with 28 checks
  (`runs/release-2.0.rst`).
- The top's first full build, top run 010 at `5fe691f` (sign-off run 004),
  passed every build step and every own check that ran, and its sign-off
  failed one item, the key registers' port skew at FF (47.93 ps against
  45.45 ps). Its machine was replaced before its records landed, so its
  figures come from the notes taken during it
  (`runs/top-010-011-release-2.0.rst`).
- The routed ECO now delays the key registers' clock by two buffers
  (`5fa4981`). Top run 011 builds that flow in sign-off run 005. It equals
  run 010 to global route and through detailed routing, and its routed ECO
  passed with +17.1 ps of setup at SS and +9.9 ps of hold at FF in the
  flow's timing. Its final stage, its sign-off, the IR map and the top's
  release run were still to come when this README was written.

## Targets

Every figure names its run. Figures that rest on the tile's abstract or on
the banks' typical-only Liberty view are estimates and say so; flat timing
is the figure that does not rest on the abstract.

Tile figures come from tile run 006 as rebuilt in sign-off run 005. Top
figures come from top run 010 (sign-off run 004, from the notes taken during
it) or from run 011 up to global route. Release 1.0's recorded figures of
both levels are in `runs/signoff.csv`; the 2.0 top has none recorded yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 key a cycle | 1.000 | bench `workload` |
| Eight-move insert, one idle slot in 16 | 1,000 cycles | 570 | bench `insert8` |
| March C- on all 32 banks | 5,000 cycles | 2,592, 32 of 32 banks passing, on the RTL, on tile run 006's netlist and on release 1.0's top netlist; the 2.0 top's netlist not yet run | bench `bist`, gatesim in sign-off run 005 and top run 008 |
| Stage key-to-hit latency | 7 cycles | 6 | specification, bench latency 50 |
| Testbench, coverage, mutants | all runs, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs, 100% and 100%, mutants 30 of 30 and 20 of 20 at the top in release 1.0; the tile passes all three items again (tile run 006); the tile's two mutant items pass with two survivors (open below) | sign-off at both levels |
| Table occupancy at the first full insert | none set | 99.55% of 16,384 slots | `make fill-run` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks; 28 under `--release` | tile run 006 in sign-off run 005 |
| Tile cells | 42,000 | 22,458 at synthesis, 28,748 routed | tile run 006 |
| Tile setup at SS, hold, routed | 0 ps | +4.1 ps, +8.8 ps (estimate: the banks' typical-only view) | tile run 006 |
| Tile utilization | 62% | 61.3% | layout check, tile run 006 |
| Tile static IR drop, bench workload | 0.3% at 1.0 x peak | passes (ir, 2 of 2 items) | tile run 006 |
| Top sign-off | SIGNOFF PASS | not yet: run 010 FAIL on port skew (clocks), fixed in the routed ECO, run 011 in progress | top run 010 |
| Top's own cells | 24,000 | 11,258 in `synth_stat` at synthesis | top run 010 |
| Top setup, routed, every corner and mode | 0 ps | run 010: slack passed (36 of 36 items); +26.7 ps at SS in the final stage's report (estimate: tile abstract) | top run 010 |
| Top hold, routed, every corner and mode | 0 ps | run 010: slack passed; +10.2 ps at FF in the final stage's report (estimate: tile abstract) | top run 010 |
| Top port registers against the `clk` mean, every corner | 45.5 ps | run 010: 47.93 ps at FF on the key registers, a miss; the fix gave 21.2 ps by the project's own measure on a copy of run 010 | top run 010 |
| Register clock pin slew at TT | 60 ps | run 010: passes at the registers; the tiles' `clk` pins at SS 20.1 ps (tile 0) to 58.9 ps, limit 60 ps | top run 010, `make tile-clock-pins` |
| Die area, aspect ratio | 380,000 um2, about 3:1 | 376,477 um2, 3.00:1 | layout check, top run 010 |
| Channels between tiles | 10 um | 9.912 to 9.960 um | layout check, top run 010 |
| SLVT share | 25% a level | tile 3.49%, top 0% (synthesis maps to RVT and LVT only) | layout check |
| Top static IR drop, 8 mW a bank | 2.1% at 1.0 x peak | run 010: passes (ir, sign-off); figures not recorded | top run 010 |
| Static IR drop at 1.25 x measured peak, both levels | 3% a rail | not yet measured on the 2.0 top; release 1.0: VDD 2.25%, VSS 2.39% | IR map, top run 010 and tile run 006; `runs/emt_top_ir_vdd.png` |
| DRC, LVS, gate-level runs at both levels | no class beyond a stock block's; pass | tile: pass; top: not yet measured (run 010's DRC and LVS did not finish) | sign-off run 004 |
| Flat timing, both levels routed | 0 ps; R15 window 10 to 200 ps | run 010: setup +9.7 ps, hold +6.7 ps, window 31.4 to 124.7 ps, all 32 banks inside | flat timing, top run 010 |
| Scan shift through every chain | every chain whole | tile 8 chains of 544 and 545; top run 010: 8 chains of 4,759 to 4,768 through the tiles and one of 311 | scan shift, tile run 006 and top run 010 |
| No control output unknown after reset | none | none (989 and 541 cycles checked) | reset simulation, sign-off run 005 |

## Open

Each item that a check measures goes to `signoff/pending` once a sign-off
run of that build has shown it. The list holds no row now.

- The top of release 2.0 is not signed off. Run 011's final stage and
  sign-off, the project's checks on it (scan shift,
  layout, tile clock pins, flat timing, IR map, views, grid report) and the
  top's `--release` run remain to be made, from the build of sign-off run
  005.
- Run 010's figures rest on notes. Its logs, its `runs/signoff.csv` rows
  and its databases were lost with its machine, so no top figure of release
  2.0 is recorded in `runs/signoff.csv` yet.
- The key clock delay leaves the flow's hold at SS on `lk_key[845]`'s scan
  input at +3.6 ps (routed ECO of run 011), short of the flow's
  10 ps margin. Sign-off's own hold figure there has not been read.
- Two tile mutants survive that no test at the ports can see: the read
  registers' clock gate enable stuck at 1, and one BIST fail bit reset to 1
  (every BIST clears the bits first). `make tile-mutant-probe` shows both
  at the tile's ports.
- The mutant probe's evidence that the two survivors cannot be seen rests
  on directed runs and five random runs of 30,000 cycles, not on a proof.
  The error log proof covers the engine's log block alone.

## Releases

| Release | Commit | What it is | Verdict | Rebuild from a clean clone |
|---|---|---|---|---|
| 1.0 | `b5613ab` | the first signed-off block, 4.07:1 | SIGNOFF PASS at both levels under `--release` (`runs/release-1.0.rst`) | `git checkout b5613ab && make signoff` |
| 1.1 | `bdbebdc` | 1.0 with the `ERR_LOG` clear as a functional ECO on its routed top | not signed off: SIGNOFF FAIL on `equiv` alone, 86 check-bit registers left undecided by the command, proved equal by the project's own BDD proof (`runs/release-1.1.rst`) | `git checkout 67c2cac && make signoff` (builds 1.0, then the ECO) |
| 2.0 | `5fa4981` (flow) | the clear in the RTL, the 1.0 tile, a new top at 3:1 | tile SIGNOFF PASS under `--release`; top not signed off yet (`runs/release-2.0.rst`) | `make signoff` |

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

The RTL is frozen at commit `f9dbbdf`, which applied the `ERR_LOG` clear to
release 1.0's RTL (`6c7b75c`). A later change to `rtl/` needs a reason from
a report, a review or a failing test, named in its commit.
