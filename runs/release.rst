==============
Release 1.0
==============

1. Run
======

Run 15 is the release run: ``make`` in a fresh clone of the repository with
``build/`` linked to an empty folder, 8 threads for every stage and 12 for
the detailed routes. It had not reached GDS when this record was written,
so release 1.0 has no sign-off figures yet.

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
                                 session, the signal route, went on alone; make
                                 is to take up its database at the newest commit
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
signal route  still running                    ``6_route.odb``
============  ===============================  ==========================================

The synthesised netlist is byte for byte run 12's, and the clock tree and
global route reports give run 12's figures to the last digit (setup
+20.0 ps, hold +31.2 ps at SS and +16.2 ps at FF after repair at global
route). The trunk steps gave run 13's counts: 108 trunk nets routed again
in batches of 71, 33 and 4, then 6 in the second round, here with the
windows of commit 0d7b788. The signal route's first iteration left 31,150
violations, as in run 14, which started from the trunk database of the
same commit.

3. What was not run
===================

The signal route, the repair stage, ECO, finish, views, the sign-off run
of both modes, the project's own checks and ``signoff run --release`` had
not run or not ended when this record was written. No figure of the
release is given here, and ``runs/signoff.csv`` is still run 12's.
