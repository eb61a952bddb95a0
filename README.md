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

@STATUS@

## Targets

Every figure names its run. Figures that rest on the tile's abstract or on
the banks' typical-only Liberty view are estimates and say so; flat timing
is the figure that does not rest on the abstract.

@TARGETS@

## Open

@OPEN@

## Releases

| Release | Commit | What it is | Verdict | Rebuild from a clean clone |
|---|---|---|---|---|
| 1.0 | `b5613ab` | the first signed-off block, 4.07:1 | SIGNOFF PASS at both levels under `--release` (`runs/release-1.0.rst`) | `git checkout b5613ab && make signoff` |
| 1.1 | `bdbebdc` | 1.0 with the `ERR_LOG` clear as a functional ECO on its routed top | not signed off: SIGNOFF FAIL on `equiv` alone, 86 check-bit registers left undecided by the command, proved equal by the project's own BDD proof (`runs/release-1.1.rst`) | `git checkout 67c2cac && make signoff` (builds 1.0, then the ECO) |
| 2.0 | @COMMIT20@ | the clear in the RTL, the 1.0 tile, a new top at 3:1 | @VERDICT20@ | `make signoff` |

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
