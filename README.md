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

Release 1.1, the `ERR_LOG` clear built as a functional ECO on release 1.0's
top, is built to GDS and not signed off. `signoff run --release` on
`signoff/emt_top_eco.toml` (commit `bdbebdc`, on the databases of ECO run
003, flow of `63d4ea6`; `runs/release-1.1.rst`) gives SIGNOFF FAIL with 30
checks passing and `equiv` failing: slack at every corner and mode (+21.5 ps
setup, +3.2 ps hold, against release 1.0's +18.2 and +0.7 ps), frozen,
goals, DRC, LVS, routing, the gate-level runs, the bench, coverage, mutants,
IR, power and record pass at the release bars. `equiv` leaves 86 check-bit
registers undecided, as a fault of the command (its SAT sweep cannot decide
parity trees of differing structure), listed in `signoff/pending` with the
reason; the project's own BDD proof (`make eco-equiv-own`) proves all 86
registers and their 10 clock gates' enables equal (106 of 106 points). Flat
timing, scan shift, the reset simulation and the IR map pass on the ECO
database, and the layout check fails on the listed aspect ratio alone.
Everything below is release 1.0, which stays signed off and still builds
with `make top-final`.

Both levels are signed off. `make signoff` from commit `6e736b4` gave
SIGNOFF PASS at `emt_tile` (27 checks) and at `emt_top` (29 checks: slack
over 36 items at every corner and both modes, clocks, electrical, DRC, LVS,
equivalence, the gate-level runs, IR, power, the bench, coverage and
mutants), and 12 of its 13 steps passed: the reset simulation, the scan shift
of both levels, both layout checks but the top's aspect ratio, flat timing,
the IR maps at 1.25 times peak, the views and the grid report
(`runs/signoff-002-make-signoff.rst`). The step that fails is the top's
layout check, on its aspect ratio alone, a listed miss in
`signoff/pending`. Release 1.0 is commit `b5613ab`: `signoff run --release` gave SIGNOFF PASS at both levels on it (below).

That run rebuilt the top from its routed ECO on (top run 008), on the build
that `make signoff` had made from an empty `build/` at commit `59090e1`
(`runs/signoff-001-make-signoff.rst`): the only flow input changed since is
the routed ECO, which now leaves a macro's clock pin to the macro's own
tree. Make found the tile (tile run 006, equal to tile run 005 in every
recorded figure) and every top stage before the ECO up to date, as a build
from empty at the same thread counts would make them (run 001 reproduced
tile run 005 and top run 006 exactly through detailed routing).

Every figure below names its run. Tile figures come from tile run 006;
top figures from top run 008 in `make signoff` where its sign-off or checks
give them, otherwise from top run 005 (flow of commit `8cf5743`), all on the
RTL of `6c7b75c`. The sign-off figures of both levels are in
`runs/signoff.csv`, recorded at commit `b5613ab` by sign-off run 002.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 key a cycle | 1.000 | bench `workload` |
| Eight-move insert, one idle slot in 16 | 1,000 cycles | 570 | bench `insert8` |
| March C- on all 32 banks | 5,000 cycles | 2,592, 32 of 32 banks passing, on the RTL and on both final netlists | bench `bist`, gatesim in tile run 006 and top run 008 |
| Stage key-to-hit latency | 7 cycles | 6 | specification, bench latency 50 |
| Testbench, coverage, mutants | all runs, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs, 100% and 100%; mutants 30 of 30 and 20 of 20 at the top; both tile mutant items pass | sign-off at both levels |
| Table occupancy at the first full insert | none set | 99.55% of 16,384 slots (99.40% under the old victim rule) | `make fill-run` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; 27 under `--release` for 1.0 | tile run 006 in `make signoff`; release 1.0 |
| Tile cells | 42,000 | 22,458 at synthesis, 28,748 routed | tile run 006 |
| Tile setup at SS, hold, routed | 0 ps | +4.1 ps, +8.8 ps | tile run 006 |
| Tile utilization | 62% | 61.3% | layout check, tile run 006 |
| Tile static IR drop, bench workload | 0.3% at 1.0 x peak | VDD 0.27% (1.87 mV), VSS 0.28% (1.97 mV) | tile run 006, sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 29 under `--release` for 1.0 | top run 008 in `make signoff`; release 1.0 |
| Top's own cells | 24,000 | 10,945 at synthesis | top run 008, sign-off |
| Top setup at SS, routed (estimate: tile abstract, typical-only bank view; see flat timing) | 0 ps | +18.2 ps, worst over every corner and mode (final stage: +24.7 ps at SS, `key_data[11]` into `lk_key[843]`) | top run 008, sign-off |
| Top hold at FF and TT, routed (estimate: tile abstract, typical-only bank view; see flat timing) | 0 ps | +0.7 ps, worst over every corner and mode (`u_engine.req_data[111]` into `u_engine.req_valid/SI` at FF) | top run 008, sign-off |
| Top port registers against the `clk` mean, every corner (estimate: tile abstract) | 45.5 ps | passes at every corner; port registers 650.4 to 685.5 ps against a mean of 675.2 ps at SS | top run 008, sign-off and layout check |
| Top clock pin slew at TT | 60 ps | passes (clocks, 16 of 16 items); no register clock pin over 60 ps at SS after the ECO; tile 0's `clk` pin, a block's pin that no check judges, 72.0 ps at SS | top run 008, `scripts/tile_clock_pins.tcl` |
| Top static IR drop, 8 mW a bank | 2.1% at 1.0 x peak | VDD 1.65% (11.5 mV), VSS 1.69% (11.9 mV) | top run 008, sign-off |
| Static IR drop at 1.25 x peak, planned power, both levels | 3% per rail | VDD 2.19% (12.30 + 3.04 mV), VSS 2.28% (13.10 + 2.84 mV) | IR map in `make signoff`, top run 008 and tile run 006; `runs/emt_top_ir_vdd.png` |
| Static IR drop at 1.25 x peak, measured peak power (sign-off's instance powers, banks at 8 mW), both levels | 3% per rail | VDD 2.25% (13.40 + 2.33 mV), VSS 2.39% (14.30 + 2.46 mV) | `make ir-map` on top run 008 and tile run 006, this session; the floorplan document, "IR drop as built" |
| DRC, LVS, gate-level runs at both levels | no class beyond a stock block's; pass | DRC: no judged marker, LVS passes, gatesim 24 of 24 at each level | tile run 006 and top run 008, sign-off and release 1.0 |
| Channels between tiles | 10 um | 9.912 to 9.960 um | layout check, top run 008 |
| Aspect ratio of the top | about 3:1 | 4.07:1, derived in the floorplan document | layout check |
| SLVT share | 25% a level | tile 3.5%, top 0% | layout check |
| Flat timing, both levels routed (no abstract; the banks' view is still typical-only, so an estimate at SS and FF) | 0 ps; R15 window 10 to 200 ps | setup +8.9 ps at SS; hold +0.7 ps at FF (the same `u_engine.req_valid` scan input); window 24.0 to 118.9 ps, all 32 banks inside | flat timing in `make signoff`, top run 008 |
| Hold inside a tile, flat | 0 ps | +6.4 ps at FF, +20.5 ps at SS | flat timing in `make signoff`, top run 008 |
| Scan shift through every chain | every chain whole | tile 8 chains of 544 and 545; top 8 chains of 4,759 to 4,768 through the eight tiles, and one of 310 | scan shift in `make signoff`, tile run 006 and top run 008 |
| No control output unknown after reset | none | none | reset simulation in `make signoff` |

## Open

Each item is also a row of `signoff/pending` where the sign-off command or
one of the project's scripts measures it.

- The top is 4.07 times as wide as tall, against about three times. The
  floorplan document derives why: the tile outline, eight tiles in a row with
  channels below 10 um and a bank row on each side allow no other ratio
  within the outline frozen with the RTL (at most 280,000 um2), and 3:1
  would take 376,500 um2. The top's layout check fails on it, and so
  `make signoff` ends with 12 of 13 steps passing.

Weaknesses, each measured and each passing its limit:

- Hold at FF has +0.7 ps on the scan input of `u_engine.req_valid`, from
  `u_engine.req_data[111]`, in sign-off and in flat timing. The routed ECO
  gives that register a clock repeater, and its hold repair then estimates
  the repeater's new net by wire load models (EST-0027), so it stops short of
  its 10 ps margin there once the net is routed. Its repair also stops short
  of its margin on the key inputs (RSZ-0064): its own extraction reads the
  worst key input at +4.1 ps at FF once the flow's 20 ps are taken off.
- Tile 0's `clk` pin reads 72.0 ps of slew at SS (the other tiles 53.8 to
  57.8 ps). Sign-off holds register clock pins to 60 ps and judges no
  block's clock pin; the tile was signed off with a `BUFx8` driving `clk`.
  Flat timing times tile 0's tree from the pin as routed, and passes.
- Two tile mutants survive that no test at the ports can see: the read
  registers' clock gate enable stuck at 1, and one BIST fail bit reset to 1
  (every BIST clears the bits first). The tile's mutant items pass with
  them.

## Release 1.0

Release 1.0 is commit `b5613ab`: the RTL frozen at `6c7b75c`, the flow of
`6e736b4` (the routed ECO that leaves macro clock pins alone), and the
sign-off figures of tile run 006 and top run 008 in `runs/signoff.csv`.
`signoff run --release` on that commit, on the databases that `make
signoff` built from it, gave:

- `emt_tile`: `SIGNOFF PASS emt_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults`
- `emt_top`: `SIGNOFF PASS emt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults`

Both ran in a clean clone of the commit, where `lock` had no locked copy
of the limits to compare; in the project's checkout, with the same
`signoff/` files, `signoff run CONFIG --only lock` passed at each level
(`runs/release-1.0.rst`). The record check passed 19 of 19 items at each
level, so the release's figures are those of the table. The release holds no
built file: `make signoff` rebuilds both levels and every check from the
committed files, and `make views` writes the hand-off views (GDS, LEF,
Liberty at SS, TT and FF, the final netlists, SPEF and the SDC of both
modes, with a manifest of checksums) into `build/views/`. What stays open
in it is listed above: the top's aspect ratio, and three weaknesses that
pass their limits. Later commits change documents and records only.

## Release 1.1 (built, not signed off)

Release 1.1 adds a clear of `ERR_LOG` by software: a write with
`axi_wstrb[0]` and bit 0 set clears the log and answers OKAY
(the interface document, "Registers" and "Meeting requests"; the
specification, "Error log"). It is built as a functional ECO on release
1.0's final top, with the RTL of `6c7b75c` and the 1.0 flow untouched:

- `eco/err_log_clear_rtl.patch` and `eco/err_log_clear_bench.patch` are
  applied to copies by `make eco-src`; `designs/emt_top_eco.json` and
  `signoff/emt_top_eco.toml` name the copies, the ECO's synthesis as
  `files.synth` and its own final database.
- `make eco` synthesizes the copy, finds the cones whose function changed
  (`flow/eco/cones.py`: 34 register inputs, 209 gates and two added scan
  registers), brings them into 1.0's `6_final.odb`, sweeps the dead gates,
  places and routes only what changed, repairs on the routed wires and
  fills (`flow/eco/functional_eco.tcl`, `flow/eco/eco_repair.tcl`); `make
  eco-final` writes its final database and GDS.
- `make views` now writes release 1.1's hand-off (the ECO top with the 1.0
  tile) and `make views-1.0` writes release 1.0's; `make signoff` builds 1.0,
  then the ECO, and runs all three sign-offs, the own BDD proof that stands
  in for `equiv` and the own checks on both tops.

The ECO (ECO run 003) adds 217 cells, removes 91 dead gates, swaps 11
start cells to their low-Vt twins in place, moves none and reroutes 570 nets.
The added registers join the clock leaves and scan chains of their
neighbours, and `u_engine.req_valid`'s scan input now has +21.9 ps of hold at
FF in the flow's timing.

| Figure | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|
| Setup WNS, sign-off | +18.2 ps | +21.5 ps | top run 008, ECO run 003 |
| Hold WNS, sign-off | +0.7 ps | +3.2 ps | top run 008, ECO run 003 |
| Flat timing, setup and hold | +8.9, +0.7 ps | +8.8, +6.4 ps | top run 008, ECO run 003 |
| IR map at 1.25 times measured peak, VDD and VSS | 2.25%, 2.39% | 2.25%, 2.39% | top run 008, ECO run 003 |
| Power at the bench workload | 406.61 mW | 406.61 mW | sign-off |
| ECO mutant run | | 69 of 72 caught, 3 proved equivalent | `scripts/eco_mutants.py`; `make eco-mutant-proofs` (SymbiYosys, PDR) |
| Sign-off under `--release` | SIGNOFF PASS (both levels) | SIGNOFF FAIL, 30 passed, `equiv` open (tile: SIGNOFF PASS, 28) | release 1.0; `runs/release-1.1.rst` |
| `equiv`'s undecided registers, own BDD proof | | 106 of 106 points proved (86 registers, 10 clock gates) | `make eco-equiv-own` on ECO run 003 |

The sign-off figures of 1.1 rest on the tile's abstract and the banks'
typical-only view, as 1.0's do; flat timing is the figure that does not rest
on the abstract.

Open, in the order they block the release:

- `equiv` on the ECO configuration: 86 registers, check bits of the
  engine's slot words and request data, are undecided between the ECO's
  netlist, which keeps release 1.0's XOR trees, and the fresh synthesis of
  the patched RTL, whose trees have another structure. The check's SAT
  sweep (ABC at a conflict limit of 50,000, which `patience` does not raise)
  cannot decide parity trees of differing structure, so the item stands in
  `signoff/pending` as a fault of the command. The smallest own check stands
  in: `make eco-equiv-own` (`scripts/eco_equiv_bdd.py`) reads the check's
  `points.txt` and proves each listed register's D pin and its clock gate's
  enables equal by BDD, 106 of 106 points in 7 s; it fails on a wrong
  pairing of registers, and CI runs it on a small parity case that must pass
  and one with a gate inverted that must fail (the verification plan,
  "Equivalence of the ECO"). The release bars admit no open item, so
  `signoff run --release` on 1.1 fails on this item alone. Only the sign-off
  command's SIGNOFF PASS signs off, and 1.1 does not have it. A third try
  at `7694dc6` (signoff 1.6d) left the same 86 registers. Taking those
  cones from the fresh synthesis into the ECO would add 1,157 gates for no
  change of function (`scripts/eco_cone_count.py`), and is not done.
- `make signoff` from a clean checkout (`927ecc0`, 4 h 53 min) rebuilt 1.0
  and the ECO to the same databases and every figure of `runs/signoff.csv`:
  tile and top SIGNOFF PASS, the ECO SIGNOFF OPEN on `equiv`, 19 of 21 steps
  passing, the two layout checks failing on the listed aspect ratio
  (`runs/signoff-003-make-signoff.rst`); the own BDD proof and the mutant
  proofs then passed on its build.
- The tile's release run on this build passed (`SIGNOFF PASS emt_tile: 28
  passed`, lock 2 of 2, record 19 of 19, in a clean clone of `1f16eba`,
  whose tile files equal release 1.0's).
- The count's saturation at 65,535 is not reached by a bench run (it needs
  32,768 responses with both slots flagged). `make eco-mutant-proofs` proves
  the specification's error log, saturation included, on the engine's log
  block with its inputs free (SymbiYosys); which responses the engine logs
  rests on the bench.

To build release 1.0 alone, run `make top-final` and `make views-1.0`; `make
eco eco-final` then builds 1.1 on it.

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
| `make views`, `make views-1.0` | the hand-off views of release 1.1 (the ECO top) or of release 1.0, with the tile (GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of both modes) and their manifest, in `build/views/` or `build/views-1.0/` |
| `make eco-src`, `make eco`, `make eco-final` | release 1.1: the patched copies, the functional ECO on release 1.0's top, and its final database and GDS |
| `make eco-mutant-proofs` | proves the three mutants of the log clear that no test sees equivalent, two caught ones different, and the error log's specified behaviour, saturation included, on the engine's log block (SymbiYosys) |
| `make eco-equiv-own`, `make eco-equiv-cases` | the BDD proof of the registers that the ECO sign-off's `equiv` leaves undecided, and the same script on its small pass and fail cases |
| `make reset-sim` | the four-state reset simulation of the top RTL in Icarus |
| `make scan-shift` | shifts a pattern through every scan chain of both levels' netlists |
| `make flat-timing` | times the top and its eight tile copies flat, in both modes at SS and FF |
| `make layout-check` | utilization, SLVT, layers, channels, outline and clock arrival of both final databases |
| `make ir-map` | the IR drop of both levels at 1.25 times peak, under the planned load and under sign-off's measured instance powers, with map pictures |
| `make signoff` | builds both levels to GDS and the ECO top, then runs `signoff` on each (recording its figures in `runs/signoff.csv`) and every check above on both tops, in four phases with independent steps side by side, at pinned thread counts (tile 8, top 12, ECO 8) |
| `make model`, `make model-test` | the Murphi protocol models, the reference model's tests |

The documents are in `doc/`: the specification, the interface (ports,
registers and ordering rules), the floorplan with its power grid and
clocking, the integration notes, the verification plan and the design
review.
