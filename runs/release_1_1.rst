==============
Release 1.1
==============

1. Run
======

Run 24 is the release run of release 1.1: ``make signoff THREADS=8
ROUTE_THREADS=12`` in a fresh clone of commit f1a317e, with ``build/``
linked to an empty folder under ``/var/cache`` and a copy of the locked
limits beside the clone, so that the sign-off's ``lock`` check applies. The
threads are those of run 20. It started at 00:13:46 UTC on 2026-12-23, with
nothing else running on the machine but short single-thread jobs (a
Liberty read of a few seconds, shell checks).

Commit f1a317e differs from commit 9d58443, the flow of run 20, only in
what no stage up to ``finish`` reads: the views' scripts
(``flow/views.tcl``, ``flow/views_sdc.tcl``, ``flow/views_model.tcl``,
``flow/release.tcl``), the checks and report scripts under ``scripts/``,
the bad-input cases, new make targets after ``finish``, and the documents.
The inputs of every stage from synthesis to ``finish`` are the same files
with the same content (``git diff 9d58443 f1a317e --stat``).

On this machine every stage ran slower than in run 17: placement 21.0
minutes against 14, the clock tree 44.7 against 25, global route 55.3
against 41 and the signal route 131.2 against 79, with the machine to
itself. At that pace the whole build takes about nine to ten hours, more
than one working session, and a session's end stops every process. The
run was therefore stopped at 06:30 UTC, at the start of the keep-out
stage, and
is to be carried on with the same command in the same clone at the same
commit and build folder. make then starts again at the stopped stage from
the saved database of the stage before it, since each stage's stamp is a
hash of its inputs' content. A stage that writes its database in each of its rounds must
have that database deleted before make starts again (section 2.1).

2. Stages
=========

2.1 Run 24
----------

Wall time and peak memory were sampled every 5 s as the resident memory of
all processes of the make's process group, and each sample was given to
the stage whose log was written last. Wall time is from the first to the
last sample of a stage. The results are those of the stage's log and
report, against runs 17 and 23 (section 2.2).

=================  ==========  ===========  ===============================================
Stage              Wall time   Peak memory  Result, against runs 17 and 23
=================  ==========  ===========  ===============================================
synthesis          2.8 min     0.3 GB
floorplan          0.2 min     0.6 GB
power grid         1.9 min     1.3 GB
placement          21.0 min    1.6 GB       66,645 cells, 34 SLVT, 10,107 flops in 8
                                            scan chains, 17,431 mirrored (run 17: 17,431,
                                            run 20: 17,432, run 23: 17,433)
clock tree         44.7 min    1.8 GB
global route       55.3 min    2.8 GB       after repair: setup +20.0 ps, hold +31.2 ps at
                                            SS and +16.2 ps at FF, as in runs 17 and 23
trunk steps        9.9 min     8.7 GB       365 trunk nets with 19,920 obstructions, then
                                            batches of 71, 33 and 4 and of 6, as in run 17
signal route       131.2 min   15.3 GB      31,150 violations after the first iteration
                                            down to 8 after the 31st, as in runs 14, 17
                                            and 23; extracted: setup +11.5 ps at SS, hold
                                            +4.7 ps at FF, clock slew 67.0 ps at SS,
                                            77,388 cells, 915 SLVT
slew split         2.5 min     2.1 GB       net7973, net8577 and net8209 split, 6 nets to
                                            route again, as in run 17
repair round 1     9.7 min     14.5 GB      13 nets, 1,123 then 231 violations, then
                                            DRT-1231 (no access point), as in run 17
repair round 2     92.5 min    14.6 GB      14 nets, 1,150 violations after the first
                                            iteration, 0 after the 48th, as in run 17;
                                            0 of 365 FIXED trunk nets changed
repair round 3     0.1 min     0.3 GB       no violation left, nothing routed
keep-out           3.5 min     1.9 GB       extraction for the slew split done; stopped
                   (stopped)                in round 1
=================  ==========  ===========  ===============================================

The run was stopped at 06:30 UTC, 6 h 16 min after its start, with a
SIGTERM to the make's process group, 3.5 minutes into the keep-out stage.
The keep-out stage had not yet written its database (``6_keepout.odb``
does not exist), and its recipe deletes the SPEF that it had written, so
``make signoff`` started again in the same clone begins at the keep-out
stage from ``6_repair.odb``. Still to run: keep-out (about 80 minutes in
run 20 on a faster machine), mend, ECO, finish, views, sign-off and the
own checks.

2.2 Run 23
----------

Run 23 was the first release run: the same command in a fresh clone of
commit 9d58443, started at 15:20:34 UTC on 2026-12-22 and stopped at 21:00
in the repair stage's second round, because the stages still ahead of it
could not end in the time left. For the first hour two runs of the
placement stage at 8 threads (section 3) ran beside it, and later single
sessions of at most three threads. Its stages, sampled as in section 2.1:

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
placement on, by a few cells' orientation. Run 24 mirrored 17,431 cells,
as run 17 did; whether its placement equals run 17's was not checked,
since run 17's databases no longer exist, and every figure that its logs
print to the end of the signal route equals run 17's.

4. What was not run
===================

Neither run 23 nor, so far, run 24 reached a final database, so their
sign-off, own checks, views, ``signoff run --release``, ``make
clock-latency``, ``make paths`` and ``make top-route`` on a released
abstract were not run, and no view is committed. The new check item
``banners`` of ``scripts/check_views.tcl`` and its bad-input case
``views_unbannered`` have not run, since they need a views folder.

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
