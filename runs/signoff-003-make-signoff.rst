Sign-off run 003: make signoff from a clean checkout, release 1.0 and the ECO
=============================================================================

``make signoff`` in a fresh clone of ``927ecc0`` with an empty ``build/``
and the locked limits beside it, on 15 cores, 21:07 to 02:00 (4 h 53 min,
with the release 1.1 run and CI beside it for part of the time). Tile 8
threads, top 12, ECO 8. The clone's ``runs/signoff.csv`` did not change: every
recorded figure of both levels and of the ECO came out to the last digit.
The databases are equal to the ones of ECO run 003: the top's and the ECO's
``6_final.v`` and ``6_final.def`` and the tile's ``6_final.v`` have the same
checksums; the ECO's synthesis differs only in the source paths of its
attributes.

Steps (19 passed, 2 failed)::

    tile-build, top-build, eco-build                passed
    tile-signoff   SIGNOFF PASS emt_tile: 27 passed
    top-signoff    SIGNOFF PASS emt_top: 29 passed   (setup +18.2 ps, hold +0.7 ps)
    eco-signoff    SIGNOFF OPEN emt_top_eco (not signed off): 29 passed; open: equiv
    flat-timing    PASS setup 8.9 ps, hold 0.7 ps    eco-flat-timing  PASS setup 8.8 ps, hold 6.4 ps
    ir-map         measured VDD 2.247%, VSS 2.394%   eco-ir-map       PASS, the same figures
    reset-sim, eco-reset-sim, tile-scan, top-scan, eco-scan, tile-layout  passed
    views-1.0, views, grid-report                    passed
    top-layout, eco-layout  FAIL: 7 of 8 checks passed; failed: aspect ratio (listed)

The script of ``927ecc0`` counted the ECO's OPEN sign-off as passed; the
script now names it OPEN. It had no step for the own BDD proof or the mutant
proofs yet, so after the run the clone was brought to ``43f829c`` (scripts
and documents only; make rebuilt nothing) and both ran on its build::

    eco equiv: PASS: 106 of 106 points proved equal by BDD, 0 differ (6 s)
    eco-equiv-own: PASS: the wrong pairing failed on its 2 differing D pins
    mutant proofs: PASS: 3 of 3 listed mutants proved equivalent, 2 of 2 caught mutants found to differ, error log properties 3 of 3 as they should
