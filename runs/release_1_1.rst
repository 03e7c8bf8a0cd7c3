==============
Release 1.1
==============

1. Run
======

Release 1.1 is run 24: ``make signoff THREADS=8 ROUTE_THREADS=12`` in a
fresh clone of commit f1a317e, with ``build/`` linked to an empty folder
under ``/var/cache`` and a copy of the locked limits beside the clone, so
that the sign-off's ``lock`` check applies. The threads are those of run
20. Its sign-off gave ``SIGNOFF PASS bantry_vsu: 28 passed`` in both modes
at 900 MHz, every own check passed on the same database, and ``signoff run
--release`` on commit a2be525, which holds its views, gave ``SIGNOFF PASS bantry_vsu: 30 passed``, with ``lock``, ``rebuilt`` and
``record`` applied.

Commit f1a317e differs from commit 9d58443, and from commit 5946928 at
which run 20 finished, only in what no stage up to ``finish`` reads: the
views' scripts (``flow/views.tcl``, ``flow/views_sdc.tcl``,
``flow/views_model.tcl``, ``flow/release.tcl``), the checks and report
scripts under ``scripts/``, the bad-input cases, new make targets after
``finish``, and the documents (``git diff 5946928 f1a317e --stat``). The
inputs of every stage from synthesis to ``finish`` are the same files with
the same content as run 20's.

On this machine every stage runs slower than in runs 17 and 20, and the
whole build took longer than one working session, which ends every
process. Run 24 was therefore built in two sittings, at the same commit in
the same clone and build folder:

===========  ====================================  ==============================================
Sitting      Time (UTC, 2026-12-23)                Stages
===========  ====================================  ==============================================
1            00:13:46 to 06:30:00 (6 h 16 min)     synthesis to repair; stopped by a SIGTERM to
                                                   make's process group 3.5 minutes into the
                                                   keep-out stage, before it wrote its database
2            07:09:30 to 11:45:28 (4 h 36 min)     keep-out to finish, views, sign-off and own
                                                   checks, started with the same command
===========  ====================================  ==============================================

In the second sitting make compared the content of every stage's inputs
with its stamp and started at the keep-out stage from ``6_repair.odb``,
because ``6_keepout.odb`` did not exist; no earlier stage ran again. The
keep-out stage's recipe deletes the parasitics that its first session
writes, so it started from its beginning. Both sittings had the machine
to themselves, apart from a few single-thread jobs of a few seconds.

2. Stages
=========

2.1 Run 24
----------

Wall time and peak memory were sampled every 5 s as the resident memory of
all processes of make's process group, and each sample was given to the
stage whose log was written last. Wall time is from the first to the last
sample of a stage. The results are those of the stage's log and report.
Runs 19 and 20 gave the same figures from the keep-out stage on (run
record *Clock trunks on M5 to M7*, sections 8.6 and 8.7).

=================  ==========  ===========  ===============================================
Stage              Wall time   Peak memory  Result
=================  ==========  ===========  ===============================================
synthesis          2.8 min     0.3 GB       64,919 cells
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
                                            +4.7 ps at FF, 77,388 cells, 915 SLVT
slew split         2.5 min     2.1 GB       net7973, net8577 and net8209 split, 6 nets to
                                            route again, as in run 17
repair round 1     9.7 min     14.5 GB      13 nets, 1,123 then 231 violations, then
                                            DRT-1231 (no access point), as in run 17
repair round 2     92.5 min    14.6 GB      14 nets, 1,150 violations after the first
                                            iteration, 0 after the 48th, as in run 17;
                                            0 of 365 FIXED trunk nets changed
repair round 3     0.1 min     0.3 GB       no violation left, nothing routed
keep-out           (3.5 min)   (1.9 GB)     stopped in round 1, end of sitting 1
keep-out, SPEF     1.4 min     0.8 GB       SPEF of the repaired database; sitting 2
                                            starts here
keep-out round 1   22.0 min    18.0 GB      one net over 304 ps split (one buffer); 1,769
                                            nets routed again, 21,686 then 4,906
                                            violations, then DRT-1231 on
                                            ``u_line_cam.g_line[49].line[8]``/SI
keep-out round 2   18.7 min    17.4 GB      1,770 nets, 21,692 then 4,897, then DRT-1231
                                            on ``u_line_align.s4_image[149]``/SI
keep-out round 3   90.5 min    17.4 GB      1,771 nets, 21,690 violations after the first
                                            iteration, 4 after the 55th (run 19: 21,690
                                            and 4)
keep-out round 4   17.0 min    14.1 GB      1 net routed again, the 4 left (the held
                                            shape of ``delaynet_1_clk`` on M2)
keep-out check     12.0 min    15.2 GB      trunks FIXED: 3 violations, 0 after the
                                            fourth iteration; 0 of 365 trunk nets changed
mend, trunks       6.2 min     8.1 GB       8 trunk nets routed again; old wires given
                                            back to ``u_line_cam.clk_line[41]``,
                                            ``delaynet_3_clk`` and
                                            ``clknet_1_0__leaf_clk_check``, new wires kept
                                            on 5, as in runs 20 and 22
mend, signals      5.3 min     8.9 GB       12 nets, 948, 13, 1 and 0 violations, as in
                                            runs 20 and 22
mend, check        6.5 min     14.9 GB      0 violations
ECO                5.2 min     3.4 GB       setup +7.6 ps at SS, hold +8.6 ps at FF, 0
                                            slew violations, no swap (run 20: the same)
finish             2.9 min     3.0 GB       fill, GDS
views, sign-off,   87 min      29.5 GB      views in 20.2 min (``FLW-0071``), sign-off in
own checks                                  36 min, own checks beside them (section 4)
=================  ==========  ===========  ===============================================

The peak of 29.5 GB is that of the views' sessions, the sign-off and the
own checks together. The router's peak was 18.0 GB, in keep-out round 1.
The stages from synthesis to finish took 6 h 16 min in the first sitting
and 3 h 9 min in the second. ``make signoff`` in the second sitting ended
at 11:45:28 with status 0. The build took 10 h 52 min of wall time in
all, at a peak of 29.5 GB for make's process group.

2.2 Run 23
----------

Run 23 was the first release run: the same command in a fresh clone of
commit 9d58443, started at 15:20:34 UTC on 2026-12-22 and stopped at 21:00
in the repair stage's second round, because the stages still ahead of it
could not end in the time left. For the first hour two runs of the
placement stage at 8 threads (section 9) ran beside it, and later single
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

3. Sign-off
===========

The sign-off inside ``make signoff`` (``signoff run
signoff/bantry_vsu.toml --record --out build/signoff/full``, the
configuration of commit f1a317e) ran beside the views and the own checks
and took 36 minutes. Its last lines:

::

   PASS  routing      6 of 6 items passed, 1482 s
   PASS  exceptions   3 of 3 items passed, 2150 s
   PASS  constrained  19 of 19 items passed, 2150 s
   PASS  clocks       16 of 16 items passed, 2150 s
   PASS  sdc          21 of 21 items passed, 2151 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bantry_vsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rebuilt`` was not applicable because commit f1a317e lists no view;
the release check of section 5 applies it. ``runs/signoff.csv`` is this
run's record: its 20 figures equal those that runs 20 and 22 wrote, so the
committed file did not change. The figures of the report are listed
below against run 20's.

==========================  ======================  ======================
Figure                      Run 24                  Run 20
==========================  ======================  ======================
Setup, ``func``, SS         +7.6 ps                 +7.6 ps
Setup, ``func``, TT / FF    +239.0 / +313.5 ps      +239.0 / +313.5 ps
Setup, ``shift``, SS        +855.6 ps               +855.6 ps
Hold, SS / TT / FF          +21.8 / +14.6 / +9.4    +21.8 / +14.6 / +9.4
                            ps                      ps
Worst slew, SS / TT / FF    301.5 / 273.7 / 289.1   301.5 / 273.7 / 289.1
                            ps                      ps
Clock slew at TT            58.9 ps                 not recorded
Clock skew                  71.8 ps                 not recorded
Port skew, ``clk``, SS      36.6 ps                 not recorded
Power                       88.79 mW                88.79 mW
SRAM power                  69.77 mW                not recorded
IR drop, VSS / VDD          2.47% / 2.06%           2.47% / 2.06%
Placed cells                77,779                  77,779
Wire length                 666,137 um              not recorded
Routing, DRC, LVS           pass, 0 markers judged  pass
==========================  ======================  ======================

4. Own checks
=============

The project's own checks (``scripts/run_checks.sh``, four at a time) ran
inside ``make signoff`` on the final database and all passed. The power
check's netlist simulation was the longest, at 3,814 s.

============  =====================================================================  ======  ========
Check         Result                                                                 Status  Time (s)
============  =====================================================================  ======  ========
outline       die 133.380 x 200.070 um, 1.500:1 north-south, 46.9% at the            pass    90
              floorplan, 54.2% after placement, 0 of 459,035 instances outside
              the core, 0 nets above M7
vt_share      1.2% SLVT (915 of 77,779 cells), limit 35%                             pass    7
clock_skew    ``clk`` 70.9 ps at SS over 9,973 registers, 51.3 ps at FF;             pass    290
              ``ring_clk`` 14.1 ps at SS; limit 80 ps
rules         0 of 365 trunk nets leave M5 to M7 (patches counted), 0 of 23,966      pass    145
              cells without a free site, 0 of 61,813 M6 and 0 of 39,276 M7 shapes
              on a reserved track
views         16 items: 11 views present, 7 with the release banner, LEF pins,       pass    193
              reserved tracks open, all 2,587,939 drawn shapes covered, three
              Liberty models, netlists, SPEF and both SDC read back
scan_shift    8 chains of 1,263 to 1,264 flops, 1,296 bits through each, none        pass    1,062
              wrong or unknown; 134 ``ring_clk`` flops ahead of the lockup latch
reset_x       no unknown control output or SRAM enable after reset                   pass    33
power         idle 13.6% of full load (2.229 of 16.380 mW of standard cells),        pass    3,814
              limit 15%
============  =====================================================================  ======  ========

5. Release check
================

``signoff run signoff/bantry_vsu.toml --release --out
build/signoff/release`` ran on commit a2be525, in a fresh clone with
``build/`` linked to run 24's build folder and the locked limits beside
it, from 11:09 to 11:45 UTC beside make's own checks, the top-level route
test and the path and latency reports. It was first started with
``--record`` as well, which the command refused (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your
own``); ``runs/signoff.csv`` is therefore the record that run 24's own
sign-off wrote (section 3). Its first and last lines:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   ...
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bantry_vsu: 30 passed; not applicable: frozen, antenna, levels, faults

Every check of the full run passed again with the same figures, and
``lock``, ``rebuilt`` (the seven committed views against the built ones)
and ``record`` (22 figures against ``runs/signoff.csv``) were applied. The
run took 36.5 minutes at a peak of 13.7 GB.

6. Views
========

6.1 Committed views
-------------------

``make views`` wrote the views in 20.2 minutes. Each of the seven kept
views starts with a comment that names ``make views`` and run 24; the new
check item ``banners`` of ``make check-views`` passed on them, and the
bad-input case ``views_unbannered`` (the first line of the fast model left
out) failed it as it should. They were copied unchanged into ``views/``
at commit a2be525:

=============================  ============  ================================================================
File in ``views/``             Size (bytes)  SHA-256
=============================  ============  ================================================================
``bantry_vsu.lef``                2,305,152  eb88d47ecc67518faf615ca76705761d112324343eef76fb167f0509320d37e9
``bantry_vsu_func.sdc``             500,034  18fe5d39f143048f998fa768a71010e45bc2bf02ad709acf8911a34dadba08fc
``bantry_vsu_func_ff.lib``        1,012,328  b6df72e8593728ed90148970c4a315fa97334b5b0bfc3df039e031e6e50afe1f
``bantry_vsu_func_ss.lib``        1,015,489  56a6459d2d5d9a1cae7cae0076ad70db752f5957d8c4f83e48db6acaf2ba497e
``bantry_vsu_func_tt.lib``        1,013,915  356c9d731e2cdb6c56baa9310f6237a35ba0f120b129f0133b4db417bb1f4ef4
``bantry_vsu_shift.sdc``          1,791,726  bb5cc0ad43481e6fe32168c47c8f58d0ca18e6d127a28b5c3a66c58b830f4d48
``rules_report.txt``                    685  28294310775ee8cade36fe631253a2b6afe7e57e09f969313d14d1329ebb32d7
=============================  ============  ================================================================

6.2 Build products
------------------

The GDS, the SPEF and the two routed netlists stay build products, since
the product keeps netlists, layouts and parasitics out of the repository.
Their sizes and sums in run 24 are listed below.

======================  ============  ================================================================
File                    Size (bytes)  SHA-256
======================  ============  ================================================================
``bantry_vsu.gds``       145,430,826  cdf1e79e8b8e2a055ca5e66a2a1d715ad6c1d4aaf02d14603581b20b7b6480a4
``bantry_vsu.spef``      172,091,594  f442a257382756bd071d590757c8b1388eabd4a5ad8bfc1f8fd3f862ad758c94
``bantry_vsu.v``           9,260,849  91c456073230afdb41e63bde422f688941e454a096e3a98ac632ed043debfa19
``bantry_vsu_pg.v``       11,594,561  6ffd809f3a4ace3d23fce9397e7ba6752858d2196cd19e6a7d14fd4987896cf3
======================  ============  ================================================================

7. Top-level route test
=======================

``make top-route`` on the committed abstract (``views/bantry_vsu.lef``,
3 threads) in a clone of commit a2be525 with run 24's build:

::

   Input: views/bantry_vsu.lef
       block pins by side: west 339 east 612 north 133 south 85
       tracks: nets: 16, pins: 32, router violations: 0
       tracks: run time: 55 s
       nets: 1169, pins: 2338, router violations: 0
       run time: 185 s
   PASS top_route      1169 block pins routed to the die edge and connected,
        none within minimum spacing of a block obstruction, 0 routing violations;
        16 nets on reserved M6 and M7 tracks across the block, connected, none
        within minimum spacing of a block obstruction, 0 routing violations

The bad-input case ``pin_covered`` (the two port shapes of ``dr_valid``
copied into the obstructions of the same abstract) failed the test as it should: ``FAIL top_route 1 shapes of 1 nets on or
within minimum spacing of a block obstruction (dr_valid)``. The
abstract that ``flow/views.tcl`` wrote before the pin cut-outs, taken
from run 23's routed database, had stopped the test with ``DRT-0073`` (no
access point for ``dr_data[161]``); its writer now cuts the M4 and M5
obstructions back by 0.072 um around each pin and gives the pin's own
wire inside the cut-out as port shapes (run 24: ``FLW-0076`` 951 pins on
M4 and 218 on M5, ``FLW-0077`` 1,301 shapes).

8. Worst paths
==============

``make paths`` (``scripts/path_report.tcl``) ran on run 24's final
database with the sign-off's own extraction of each corner
(``build/signoff/full/parasitics/SS.spef`` and ``FF.spef``) and the
sign-off's derates (5% on cells and wires, 10% on the SRAM), one session a
mode and corner. Its worst ``func`` setup path at SS and worst ``func``
hold path at FF have the sign-off's slacks to 0.1 ps and the sign-off's
start and end points (section 3).

Worst ``func`` setup path at SS::

   Start point              u_prefix_sum.s2_line_a[22]$_DFF_P_/QN
   End point                u_line_cam.g_line[51].line[21]$_DFF_P_/D
   Units                    u_prefix_sum to u_line_cam
   Logic levels             18
   Data arrival               1355.8 ps
   Launch clock arrival        373.7 ps (edge at 0.0)
   Capture clock arrival      1401.0 ps (edge at 1111.0)
   Clock skew                  -83.7 ps
   CRPR                         12.8 ps
   Skew with CRPR              -70.9 ps
   Data path delay             982.1 ps
   Wire delay                  194.5 ps (19.8%)
   Slack                         7.6 ps

Worst ``func`` hold path at FF::

   Start point              dr_ready
   End point                u_bank_write.g_data_bank[0].u_sram.u_macro/ren_in
   Units                    port to u_bank_write
   Logic levels             7
   Data arrival                326.7 ps
   Launch clock arrival        176.3 ps (edge at 0.0)
   Capture clock arrival       259.3 ps (edge at 0.0)
   Clock skew                   83.0 ps
   Skew with CRPR               83.0 ps
   Data path delay             150.3 ps
   Wire delay                   30.2 ps (20.1%)
   Slack                         9.4 ps

Worst ``shift`` setup path at SS, as the report found it::

   Start point              u_config_sync.clk_ack$_SDFF_PN0_/QN
   End point                u_config_sync.u_sync_ack.first$_DFF_P_/D
   Units                    u_config_sync to u_config_sync
   Check                    setup, path group path delay
   Logic levels             1
   Data arrival                 99.8 ps
   Clock arrivals           clock latency ignored, bound 1000.0 ps
   Data path delay              99.8 ps
   Wire delay                    0.6 ps (0.6%)
   Slack                       873.2 ps

The report's ``shift`` sessions do not agree with the sign-off. The
sign-off's worst ``shift`` setup path at SS is
``u_config_sync.held_high_mark[4]`` to ``u_config_sync.cfg_high_mark[4]``
(``ring_clk`` to ``clk``) with +855.6 ps, and its worst ``shift`` hold
path at FF is the ``func`` one above (+9.4 ps), while the report gives
+873.2 ps and +16.9 ps (``u_bank_write.s4_half_write[0]`` to the scan
input of ``u_drain.head_age[5]``, no logic, 7.1 ps skew with CRPR). The
report's ``shift`` sessions therefore leave out paths that the sign-off
times in ``shift``. The cause was not looked for; the ``shift`` figures of
these records are the sign-off's, and the report's ``shift`` part is a
listed weakness. Both ``shift`` margins are large against the 10 ns
period.

All of the 100 worst setup endpoints at SS are in ``u_line_cam``, the
line-address CAM's registers (worst +7.6 ps). On the worst path the
capture register is clocked 70.9 ps earlier than the launch register
after CRPR, so the clock skew costs the path more than its whole margin,
while wire delay is a fifth of the data path. The CAM's line registers
are clocked through gated clocks of their own (``u_line_cam.clk_line[*]``,
among the trunk nets of the records), and the path's 18 levels run from
a ``u_prefix_sum`` register to the data input of a CAM line register.
The next thing to try is to balance the ``u_line_cam`` line trees against the
``u_prefix_sum`` registers that feed them (a later insertion delay on
the CAM's leaf buffers, or useful skew on those 64 trees), which changes
the clock tree stage and everything after it, and so needs a full
rebuild. A register stage in the 18-level path would change the RTL,
which is frozen.

9. Comparison with run 20, and repeatability
=============================================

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

Run 24 and run 20 built the same stage inputs with the same threads.
The first difference between them in their logs is the placement's
mirroring (17,431 cells against 17,432). From there on every figure that
both records hold is the same: the keep-out rounds' violation counts at
every iteration (run 20's equal run 19's, 21,690 after the first
iteration of round 3 and 4 after its last), the mend stage's nets and old
wires given back, the ECO's +7.6 ps and +8.6 ps, and every sign-off figure
of section 3. Run 20's build folder no longer exists, so its databases
could not be compared with run 24's; the two placement runs above, from
one power-grid database, are the database comparison behind this finding.
In the figures above the few cells turned the other way made no
difference at the precision that the records print.

The stage can be pinned by writing the database after detailed placement
and mirroring it in a session of its own. That changes the placement
stage's output (17,430 cells mirrored in place of about 17,432), and so
every later stage, and the release had to come from the flow that run 20
passed with, so the change is left to the next full rebuild, as the
flow's other listed defects are. Until then a rebuild may differ from run
24 in a few cells' orientation, and the sign-off's ``rebuilt`` check,
which compares the committed views with the built ones, will show it.
Runs 17 and 24 mirrored the same number of cells; whether their
placements are equal was not checked, since run 17's databases no longer
exist.

10. What was not run
====================

- A third full build to show that run 24 repeats: the placement's
  mirroring is known to vary (section 9), and no run has repeated run 24.
- ``make bad-inputs`` as a whole on run 24's database: of its cases, only
  ``views_unbannered`` and ``pin_covered`` ran, the two that test what
  changed for release 1.1; the others last ran on earlier databases
  (``runs/checks.rst``).
- The timing models against flat timing of a top, since no top exists;
  the top-level route test covers pin access and the reserved tracks only.
- The cause of the ``shift`` difference between ``make paths`` and the
  sign-off (section 8).
