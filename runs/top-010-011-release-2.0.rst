Top runs 010 and 011: the 2.0 top from RTL to GDS in make signoff
=================================================================

Both runs build the top of release 2.0 with the flow of top run 009's third
clock trial, through detailed routing, the routed ECO and the final stage,
on 12 threads, inside ``make signoff`` from a clean clone. Their tile is
tile run 006 rebuilt in the same clone, equal in every recorded figure.

Run 010 (sign-off run 004)
--------------------------

Run 010 was built from commit ``5fe691f`` on a machine that was replaced
before its records landed. Its logs and databases were lost with it, so its
figures here come from the notes taken while it ran. Synthesis to global
route equal run 009's (+43.0 ps setup at SS and +6.1 ps hold at FF at global
route, 1,459,937 um of wire, no overflow). The detailed router took
7,664 s and left 25,692, 1,600, 1,065, 33, 8, 8 and 0 violations after its
passes, with 1,401,595 um of wire. The routed ECO passed with +17.1 ps of
setup at SS and +9.9 ps of hold at FF in the flow's timing, and the final
stage's report gave +26.7 ps and +10.2 ps.

Every build step and every own check that ran passed: the scan shift of
nine chains (4,759 to 4,768 flops and 311), the layout check (13 of 13,
3.00:1, both outer bands without logic), the tiles' clock pins (tile 0 at
20.1 ps of slew at SS, the worst at 58.9 ps), flat timing (setup +9.7 ps,
hold +6.7 ps, every bank inside the R15 window at 31.4 to 124.7 ps), the
views and the grid report. The sign-off failed one item, with equiv,
slack, ir, routing, power and mutants passing and DRC and LVS still running
when the machine stopped::

   FAIL  clocks  port_skew/func/FF/clk 47.93 ps (at most 45.45 ps), lk_key at 0.439 ns against a mean of 0.4869 ns

The key registers' tree had been balanced to 25 ps before the ``clk`` mean
on the tree stage's estimate, and routed, the mean came 14 ps later against
them.

Fix
---

The routed ECO puts two ``BUFx4f`` behind the key registers' root buffer
(``EMT_ECO_KEY_DELAY``, commit ``5fa4981``), and only the key tree's nets are
routed again. On a copy of run 010's routed database the ECO passed with 43
cells added, and by the project's own measure of the same arrivals the keys
stood 21.2 ps before the mean at FF, 10.2 ps before at TT and 9.2 ps after
at SS. The key inputs kept +30.7 ps of hold at FF and +81.3 ps of setup at
SS. The flow's hold at SS fell to +3.6 ps on ``lk_key[845]``'s scan input,
which the later key clock reaches after its chain neighbour's launch, short
of the flow's 10 ps margin.

Run 011 (sign-off run 005)
--------------------------

Run 011 is the same flow at ``5fa4981``, built in a clean clone on the
machine that replaced run 010's. Its synthesis gave 11,258 cells
(``synth_stat``), and placement, the tree and global route equal runs 009
and 010 to the last digit: -27.9 ps and -437 ps TNS at placement, +34.9 ps
and -7.8 ps after the tree, +43.0 ps and +6.1 ps at global route, and
1,459,937 um of wire. The detailed router's first pass again left 25,692
violations, and its passes left 25,692, 1,600, 1,065, 33, 8, 8 and 0, with
1,401,599 um of wire. It ran far slower on this machine, 4 h 6 min against
run 010's 7,664 s. The routed ECO then passed in 711 s, as on the copy of
run 010::

   Routed ECO:   setup WNS SS     17.1 ps, FF    264.3 ps, 0 endpoints failing
   Routed ECO:   hold  WNS SS      3.6 ps, FF      9.9 ps, 0 endpoints failing
   Routed ECO: PASS, hold WNS -3.9 to 3.6 ps, setup WNS 15.6 to 17.1 ps, slew violations 3 to 0, clock pins over the limit 0 to 0, 0 clock repeaters, 43 cells added, 2 resized, 209 nets routed in 507 s, 0 violations, 711 s in all

The worst hold at SS is ``lk_key[845]``'s scan input (+3.6 ps), then
``lk_key[933]``'s (+5.5 ps). The final stage, the top's sign-off and the
project's checks on run 011 did not fit in the session that built it.
