==============
Release 1.0
==============

1. Run
======

Run 15 is the release run: ``make`` in a fresh clone of the repository with
``build/`` linked to an empty folder, 8 threads for every stage and 12 for
the detailed routes. It reached GDS at 09:17:51 UTC; its sign-off results are
in section 3.

The checkout was moved forward while the run went on, each time by commits
that changed no input of a stage already built, so that every stage read
the same files as at the last commit:

=====================  ========  ==================================================
Step                   Commit    What ran
=====================  ========  ==================================================
04:15:40 UTC           840a07d   ``make groute THREADS=8``: synthesis to global
                                 route
06:20:16               44d7783   ``make signoff THREADS=8``: the route stage
about 06:30            8da001a   checkout moved forward (``scripts/run_checks.sh``
                                 only)
06:41                  8da001a   make was stopped, and the route stage's last
                                 session, the signal route, went on alone
08:40:21               77694b2   ``make signoff THREADS=8`` again: it took the
                                 routed database as built and ran the repair,
                                 ECO and finish stages, then the sign-off beside
                                 the views and the own checks
=====================  ========  ==================================================

make was stopped because the repair stage of commit 44d7783 treated a
router failure as the end of the stage. Its replacement (commits 9403a8d
and 2b0718e) could only be taken up by a new invocation, since make reads
its recipes when it starts.

2. Stages
=========

The times are the logs' modification times, and in brackets the run time
that the stage report gives.

============  ===============================  ==========================================
Stage         Ended (UTC), wall time           Database
============  ===============================  ==========================================
synthesis     04:17:52, 2.2 min                ``1_synth.v``
floorplan     04:18:08, 0.3 min                ``2_floorplan.odb``
power grid    04:19:41, 1.5 min                ``3_pdn.odb``
placement     04:37:18, 18 min (1,010 s)       ``4_place.odb``
clock tree    05:17:38, 40 min (2,281 s)       ``5_cts.odb``
global route  06:20:14, 63 min                 ``6_global_route.odb``
trunk steps   06:34:29, 14 min                 ``6_route_trunks.odb``
signal route  08:36:44, 2 h (7,397 s with        ``6_route.odb``
              extraction), 31 iterations, 8
              violations left
repair        09:09:42, 29 min (1,685 s)       ``6_repair.odb``
ECO           09:14:30, 4.2 min (243 s)        ``6_eco.odb``
finish        09:17:59, 3.1 min (185 s)        ``6_final.odb``, ``6_final.gds``
============  ===============================  ==========================================

The synthesised netlist is byte for byte run 12's, and the clock tree and
global route reports give run 12's figures to the last digit (setup
+20.0 ps, hold +31.2 ps at SS and +16.2 ps at FF after repair at global
route). The trunk steps gave run 13's counts: 108 trunk nets routed again
in batches of 71, 33 and 4, then 6 in the second round, here with the
windows of commit 0d7b788. The signal route's first iteration left 31,150
violations, as in run 14, which started from the trunk database of the
same commit.

From the signal route on, run 15 repeated run 14 (section 6 of the run
record *Clock trunks on M5 to M7*): the same violations after every
iteration of the signal route (31,150 down to 8), the same repair round
(192, 42, 38, 36, 36, 11, 11 and 0 violations, 7 nets routed again), and
the same ECO report (3 slew swaps, 18 pins over the slew limit left, setup
+11.6 ps at SS, hold +5.8 ps at FF). The run times differ, since other runs
shared the machine.

The rules report among the views, on the final database::

   PASS clock_layers   0 of 365 trunk nets leave M5-M7, reaching up to
        0.000 um from a pin of their own (20205 pin access shapes within
        0.27 um of a pin)
   PASS padding        0 of 23966 cells with five or more signal pins lack
        a free site on a side
   PASS tracks_M6      0 of 58362 M6 shapes on a reserved track (781
        tracks, one in 4)
   PASS tracks_M7      0 of 38780 M7 shapes on a reserved track (521
        tracks, one in 4)

3. Sign-off
===========

``signoff run signoff/bantry_vsu.toml --record --out build/signoff/full``
started at 09:18 UTC beside the views and the own checks. Its verdicts, in
the order they ended (seconds from its start), as far as it had come when
this record was written:

=============  ===================  ======  ======================================================
Check          Items                Time    Figure or failure
=============  ===================  ======  ======================================================
size           2 of 2               65
structure      7 of 7               87
placement      4 of 4               101
design         14 of 14             124
coverage       3 of 3               150
bench          16 of 16             151
grid           7 of 7               170
crossings      4 of 4               181
equiv          6 of 6               280
macros         7 of 7               564
gatesim        24 of 24             565
mutants        2 of 2               638
lvs            7 of 7               800
power          4 of 4               921
electrical     **7 of 13, FAIL**    957     slew over 320 ps: 18 pins at SS (worst 331.7 ps), 15 at
                                            TT, 35 at FF (worst 340.7 ps), both modes
parasitics     3 of 3               964
corners        11 of 11             968
slack          36 of 36             968     ``func`` setup +11.6 ps at SS, +241.6 at TT, +311.4
                                            at FF; hold +20.9, +14.3 and +10.0 ps
drc            **3 of 6, FAIL**     1,166   M3.S.6 (5), M4.S.2 (14), M5.S.2 (4), each at a trunk
                                            net's shape
ir             2 of 2               1,243   2.47% on VSS, 2.06% on VDD
rtl            6 of 6               1,309
routing        **5 of 16, FAIL**    1,754   252 rule violations, each between a clock net and a
                                            signal net: 104 corner spacing (M2 to M5), 114
                                            end-of-line keep-out, 31 end-of-line spacing, 3 metal
                                            spacing
=============  ===================  ======  ======================================================

``lock`` is not applicable in the clone, which has no locked limits beside
it. The electrical and DRC results equal run 14's item for item. The
routing check, which run 14's sign-off had not reached, finds the rule
violations that the router missed while the trunks were held: the flow's
own report after the repair stage listed none.

The project's own checks (``scripts/run_checks.sh``, four at a time) had
given these verdicts:

- outline (133.380 x 200.070 um, 1.5:1), SLVT share 1.2%, register skew
  69.5 ps at SS over 9,973 registers, the four-state reset simulation, and
  the views (11 files, read back): pass;
- rules: pass, all three rules (0 of 365 trunk nets off M5 to M7);
- scan shift through all eight chains (1,263 to 1,264 flops each): pass.

At 10:00 UTC the sign-off was still in its ``clocks`` and ``sdc`` checks
and had not printed its last line; the own ``power`` check had not ended.
With three checks failed, the last line can only be ``SIGNOFF FAIL``, or
``SIGNOFF OPEN`` against the pending rows of a later commit.

4. What was not run
===================

When this record was written, the sign-off's ``clocks`` and ``sdc``
checks, the own ``power`` check and ``signoff run --release`` had not
ended; the session's end stops them. ``--record``
writes ``runs/signoff.csv`` only at the end of the run, so that file is
still run 12's. Release 1.0 is therefore not signed off: three sign-off
checks fail on this database, and they are listed in ``signoff/pending``.
