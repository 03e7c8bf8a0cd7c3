==============
Release 1.1
==============

1. Run
======

Run 23 is the release run of release 1.1: ``make signoff THREADS=8
ROUTE_THREADS=12`` in a fresh clone of commit 9d58443, with ``build/``
linked to an empty folder under ``/var/cache`` and a copy of the locked
limits beside the clone, so that the sign-off's ``lock`` check applies.
The threads are those of run 20. It started at 15:20:34 UTC. It was
stopped at 21:00 UTC in the repair stage's second round, because the
stages still ahead of it (the rest of the repair stage, the keep-out and
mend stages, ECO, finish, views and sign-off, about three hours in runs
17 and 20) could not end before the time left for it. Release 1.1 is
therefore not built. Its sign-off, views, release check, worst paths and
top-level route test are still to be run (section 4).

The run was slower than run 17 from placement on: placement took 21.6
minutes against 14, the clock tree 34 against 25, global route 57 against
41 and the signal route 127 against 79. For the first hour two runs of
the placement stage at 8 threads (section 3) ran beside it, and for the
rest of the run single sessions of at most three threads (the views,
path and figure scripts on copies of its databases). The release build
must have the machine to itself.

2. Stages
=========

Wall time and peak memory were sampled every 5 s as the resident memory
of all processes of the make's process group, and each sample was given
to the stage whose log was written last. Wall time is from the first to
the last sample of a stage, and the figures of runs 17 and 20 are those
of their records.

=================  ==========  ===========  ===============================================
Stage              Wall time   Peak memory  Result, against runs 17 and 20
=================  ==========  ===========  ===============================================
synthesis          2.1 min     0.35 GB
floorplan          0.2 min     0.60 GB
power grid         1.4 min     1.33 GB
placement          21.6 min    1.55 GB      setup -1.2 ps, 66,645 cells, 17,433 mirrored
                                            (run 17: 17,431, run 20: 17,432)
clock tree         34.3 min    1.76 GB
global route       57.1 min    2.77 GB      after repair: setup +20.0 ps, hold +31.2 ps at
                                            SS and +16.2 ps at FF, as in run 17
trunk steps        10.7 min    9.04 GB      batches and recheck as in run 17
signal route       126.7 min   15.87 GB     31,150 violations after the first iteration
                                            down to 8 after the 31st, the sequence of runs
                                            14 and 17; setup +11.5 ps at SS, hold +4.7
                                            ps at FF, extracted, as in run 17
slew split         2.8 min     2.07 GB      3 nets split, 6 to route again, as in run 17
repair round 1     11.1 min    14.40 GB     13 nets, 1,123 then 231 violations, then
                                            DRT-1231, as in run 17
repair round 2     70.0 min    14.90 GB     14 nets, 1,150 violations after the first
                   (stopped)                iteration, 4 after the 44th when stopped (run
                                            17: 0 after the 48th)
=================  ==========  ===========  ===============================================

Every stage that ended gave run 17's figures, and run 20's record states
that its logs matched run 17's to the end of the route stage but for the
placement's mirroring. The placement mirrored two cells more than run 17
and one more than run 20, and the later figures were the same to the
digits that the logs print.

3. Repeatability
================

Run 20's detailed placement mirrored 17,432 cells against run 17's 17,431,
and run 23's mirrored 17,433, from the same inputs at the same thread
count. Two runs of the placement stage (8 threads) on a copy of run 23's
power grid database, with a database written after each step, located it:

==========================  ===================  ===================
Database after              Run A against run B  Run A against run 23
==========================  ===================  ===================
global placement            identical            not written
scan stitching              identical            not written
setup repair                identical            not written
detailed placement          identical            not written
mirroring                   differs              2 cells differ in
                            (17,431 and 17,433)  orientation, none
                                                 in place or cell
==========================  ===================  ===================

Every database up to detailed placement is the same byte for byte, and
``optimize_mirroring`` in the same session flips a few cells differently
from run to run. Run from the written detailed-placement database in a
new session, ``optimize_mirroring`` gave the same database five times out
of five, each mirroring 17,430 cells: three sessions on run A's database,
one on run B's, and one on run A's with the placement report and the
mode's SDC read as the placement stage reads them. The difference therefore comes from state that
the session holds after timing repair and detailed placement and that is
not in the database. It is not a thread-count effect, since all runs used
8 threads.

The stage can be pinned by writing the database after detailed placement
and mirroring it in a session of its own. That changes the placement
stage's output (17,430 cells mirrored in place of about 17,432), and so
every later stage, so it is left to the next full rebuild, as the flow's
other listed defects are. Run 23 and run 20 therefore differ from the
placement on, by a few cells' orientation.

4. What was not run
===================

Run 23 reached no final database, so its sign-off, own checks, views,
``signoff run --release``, ``make clock-latency``, ``make paths`` and
``make top-route`` on its abstract were not run, and no view of it is
committed.

Two of the new scripts were tried on copies of run 23's routed database
(``6_route.odb``, before repair), which is not the released one.

``make paths`` (``scripts/path_report.tcl``), with the route stage's SPEF
and the sign-off's 5% derates, gave the worst ``func`` setup path at SS
below. Its slack equals the route stage's own figure (+11.5 ps)::

   Start point     u_prefix_sum.s2_line_a[22]$_DFF_P_/QN
   End point       u_line_cam.g_line[51].line[21]$_DFF_P_/D
   Logic levels    18
   Data arrival      1351.2 ps
   Launch clock       372.6 ps
   Capture clock     1400.4 ps (edge at 1111.0)
   Skew with CRPR     -70.5 ps
   Wire delay         192.8 ps (19.7% of 978.6 ps)
   Slack               11.5 ps

Of the 100 worst setup endpoints at SS, 99 are in ``u_line_cam`` (the
line-address CAM's registers) and one in ``u_order_check``. The capture register is clocked 70.5 ps earlier than
the launch register, so the skew costs this path most of its margin. The
next thing to try is to balance the tree for the ``u_line_cam`` line
registers against the ``u_prefix_sum`` registers that feed them. On the
same database the worst ``func`` hold path at FF had +10.0 ps, the worst
``shift`` setup path at SS +872.9 ps and the worst ``shift`` hold path at
FF +17.3 ps. The script stopped with status 1 on each bad input tried: a
missing SPEF, a missing database, and a SPEF of another database (three
drivers partly annotated).

``make top-route`` (``scripts/top_route.tcl``) on the abstract that
``flow/views.tcl`` wrote until now, taken from the same database, stopped
in pin access::

   [ERROR DRT-0073] No access point for u_vsu/dr_data[161] (bantry_vsu).
   FAIL top_route      detailed routing stopped with DRT-0073

The merged obstructions on M4 cover the pin and the wire behind it. The
abstract writer now cuts the M4 and M5 obstructions back by 0.072 um (the
layer's spacing to wide metal) around each pin and gives the pin's own
wire inside the cut-out as port shapes (``FLW-0076``: 951 pins on M4, 218
on M5; ``FLW-0077``: 1,301 shapes, 2 min 10 s, 1.2 GB). On the abstract so
written from the same database the test passed: 1,169 block pins and 16
top nets on reserved M6 and M7 tracks over the block routed, 0 violations
(3 min 34 s, 1.9 GB, 3 threads). The bad-input case ``pin_covered`` (one
pin under an obstruction on its own layer) failed the test as it should,
and ``views_uncovered`` failed the new coverage item ``lef_cover`` of
``scripts/check_views.tcl``, which passed on the new abstract (2,582,953
drawn shapes). None of this ran on a final database.
