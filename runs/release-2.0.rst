Release 2.0
===========

Release 2.0 carries the ``ERR_LOG`` clear in the RTL (frozen at
``f9dbbdf``), the tile of release 1.0 unchanged, and a new top floorplan
about three times as wide as tall. ``make signoff`` built both levels from a
clean checkout in sign-off runs 004 and 005 (``runs/top-010-011-release-2.0.rst``).
The tile is signed off under the release bars. The top is not signed off
yet: run 010's sign-off failed the key registers' port skew, and run 011,
with the fix, was still being built when this record was written.

Release runs
------------

``signoff run signoff/emt_tile.toml --release -j 4`` ran from 11:48 to
12:52 in a clean clone of commit ``49adf69`` placed beside the locked
limits, on the tile that ``make signoff`` (sign-off run 005) had built from
``5fa4981``, tile run 006 rebuilt. ``49adf69`` differs from ``5fa4981`` in
documents and pictures only. Every check ran with the release bars::

   SIGNOFF PASS emt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``lock`` passed 2 of 2 items, and the record check 19 of 19: the figures
equal those of release 1.0 in ``runs/signoff.csv`` (setup +4.1 ps, hold
+8.8 ps, 22,458 cells at synthesis, 18.3 mW, March C- in 2,592 cycles).

The top's release run has not been made: it waits for run 011's final
database and its own sign-off.

Release 2.0 against release 1.0
--------------------------------

Sign-off figures are worst over every corner and mode, and rest on the tile's
abstract and the banks' typical-only view, so they are estimates. Flat timing
does not rest on the abstract. Release 1.0's figures are those of top run 008
(sign-off runs 002 and 003). Release 2.0's come from top run 010 (sign-off run
004, from the notes taken during it, since its logs were lost) and from run
011 up to global route, and a figure that no run has given yet is marked
"not yet measured".

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 2.0
   * - Setup WNS, sign-off, every corner and mode
     - +18.2 ps
     - not yet measured (run 010: slack passed, 36 of 36 items; final stage's report +26.7 ps at SS)
   * - Setup TNS
     - 0
     - 0
   * - Hold WNS, sign-off, every corner and mode
     - +0.7 ps
     - not yet measured (run 010: slack passed; final stage's report +10.2 ps at FF)
   * - Flat timing, setup and hold
     - +8.9 ps, +0.7 ps
     - +9.7 ps, +6.7 ps (run 010)
   * - Global route overflow, DRC markers after detailed route
     - 0, 0
     - 0, 0
   * - Top's own cells at synthesis
     - 10,945
     - 11,258 in ``synth_stat`` (run 011), against 11,097 there in 1.0
   * - Die area, aspect ratio
     - 277,193 um2, 4.07:1
     - 376,477 um2 (+36%), 3.00:1
   * - Top utilization (standard cells over the free core)
     - 55%
     - not yet measured
   * - Wire length, sign-off
     - 1,204,720 um
     - not yet measured (run 010: 1,401,595 um in the detailed router's count)
   * - Power at the bench workload, each bank 8 mW
     - 406.6 mW
     - not yet measured
   * - IR drop, sign-off at 1.0 times, VDD and VSS
     - 1.65%, 1.69%
     - passed at 2.1% (run 010); figures not yet recorded
   * - IR map at 1.25 times the measured peak, both levels, VDD and VSS
     - 2.25%, 2.39%
     - not yet measured
