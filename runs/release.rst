==============
Release 1.0
==============

1. Run
======

Run 17 is the release run: ``make signoff THREADS=8 ROUTE_THREADS=12`` in a
fresh clone of the repository with ``build/`` linked to an empty folder, 8
threads for every stage and 12 for the detailed routes. It started at
13:20:25 UTC on commit 7a9a324 and reached GDS at 17:23:45. The machine ran
nothing else but short jobs beside it: one CI run of ``make test`` (8
threads, 13:42 to 14:08, during the clock tree and the start of global
route) and a two-minute trial of ``scripts/clock_latency.tcl`` on the
clock-tree database during the signal route.

The checkout was moved forward twice while the run went on, each time by
commits that changed no input of a stage already built:

============  ========  =======================================================
Time (UTC)    Commit    Change
============  ========  =======================================================
13:20:25      7a9a324   ``make signoff`` started (synthesis)
13:22         08d611c   the repair stage counts the trunk nets whose wires the
                        router changed (``flow/route_repair.tcl``,
                        ``flow/wire_type.tcl``); taken up by the repair stage
                        at 16:12, whose inputs' hash was made then
16:19         80cfdf5   records, ``make clock-latency``
                        (``scripts/clock_latency.tcl``); no stage input
============  ========  =======================================================

make reads its recipes when it starts, so the run used the recipes of
7a9a324; the later commits changed no recipe of a stage that the run
built. Every stage's scripts are those of commit 80cfdf5.

2. Stages
=========

The times are the logs' modification times, and in brackets the run time
that the stage report gives.

============  ===============================  ==========================================
Stage         Ended (UTC), wall time           Database
============  ===============================  ==========================================
synthesis     13:22:10, 1.8 min                ``1_synth.v``
floorplan     13:22:28, 0.3 min                ``2_floorplan.odb``
power grid    13:23:49, 1.4 min                ``3_pdn.odb``
placement     13:37:52, 14 min (813 s)         ``4_place.odb``
clock tree    14:03:01, 25 min (1,414 s)       ``5_cts.odb``
global route  14:44:02, 41 min                 ``6_global_route.odb``
trunk steps   14:51:22, 7 min                  ``6_route_trunks.odb``
signal route  16:10:50, 79 min (4,684 s with   ``6_route.odb``
              extraction), 31 iterations, 8
              violations left
repair        17:17:57, 67 min                 ``6_split.odb``, ``6_repair.odb``
ECO           17:21:05, 3.2 min (153 s)        ``6_eco.odb``
finish        17:23:45, 2.7 min (145 s)        ``6_final.odb``, ``6_final.gds``
============  ===============================  ==========================================

The stages up to the signal route repeated run 15 (section 9): the trunk
steps routed 365 trunk nets with 19,920 obstructions on M2 to M4, then 108
again in batches of 71, 33 and 4 and 6 in the second round; the global
route's figures after repair were setup +20.0 ps, hold +31.2 ps at SS and
+16.2 ps at FF; the signal route's first iteration left 31,150 violations
and its last 8. After the detailed route, on extracted wires (flow, both
corners in one session): setup +11.5 ps at SS, hold +4.7 ps at FF, clock
slew 67.0 ps at SS.

3. Repair stage
===============

The repair stage (run record *Clock trunks on M5 to M7*, section 8) ran
for the first time from start to end:

- The slew split found the three nets of runs 14 and 15 over 304 ps on the
  extracted wires and gave each a buffer of its driver's cell at the far
  half's centre (``net7973``: 7 of 15 loads, BUFx5; ``net8577``: 16 of 32,
  BUFx6f; ``net8209``: 41 of 82, BUFx10). Each buffer was legalised within
  0.7 um of its target with every other cell locked (93 s).
- Round 1 routed 13 signal nets again (the 8 nets of the signal route's
  violations and the 6 nets of the splits, one in both) with the 365 trunk
  wires FIXED. The router's first iteration found 1,123 violations and its
  second 231; it then stopped with DRT-1231 on the pin
  ``u_compact_xbar.s3_packed\[189\]$_DFF_P_/SE`` of an untouched net, as in
  run 16, and the stage handed that pin's net to round 2 (8 min).
- Round 2 routed 14 nets again, the pin's net ``net12679`` among them. The
  router's violations fell from 1,150 to 0 in 48 iterations, most of them
  between 1 and 13 (3,381 s). ``FLW-0075``: 0 of 365 FIXED trunk nets have
  a wire other than before the route.
- Round 3 found no violation and routed nothing.

The ECO stage then read no slew violation (it had read 18 pins over the
limit in runs 14 and 15) and swapped no cell. Its report, on extracted
wires of the repaired database: setup +11.7 ps at SS, hold +21.0 ps at SS
and +5.9 ps at FF, clock slew 67.0 ps at SS, 77,391 standard cells, 915
SLVT (1.2%).

4. Sign-off
===========

``make signoff`` ended with status 2 (make's ``Error 1`` in the ``signoff``
recipe), since its own sign-off run had been stopped as below; its own
checks all passed (``every check passed on build/bantry_vsu/6_final.odb``).

``make signoff`` started ``signoff run signoff/bantry_vsu.toml --record
--out build/signoff/full`` at 17:23:46 UTC beside the views and the own
checks. That run failed ``electrical`` at 601 s on the pending list alone
(``fail pending/*: nothing fails under the pending row
bantry_vsu:electrical: remove the row``; every slew item passed). It was
stopped at 17:37, the rows of ``electrical``, ``drc`` and ``routing`` were
taken out of ``signoff/pending`` (commit a3ae930), and the same command
ran again by hand with ``--out build/signoff/full2`` on the same build
from 17:37:30. Its verdicts, in the order they ended (seconds from its
start):

=============  ===================  ======  ======================================================================
Check          Items                Time    Figure or failure
=============  ===================  ======  ======================================================================
size           2 of 2               48
design         14 of 14             59
structure      7 of 7               71
placement      4 of 4               97
bench          16 of 16             122
coverage       3 of 3               124
crossings      4 of 4               136
grid           7 of 7               144
equiv          6 of 6               187
gatesim        24 of 24             387
macros         7 of 7               464
lvs            7 of 7               568
power          4 of 4               640     88.8 mW (SRAMs 69.8 mW, clock 4.1 mW, leakage 1.4 mW)
electrical     13 of 13             716     worst slew 299.8 ps at SS, 311.1 ps at FF
parasitics     3 of 3               725
corners        11 of 11             726
slack          36 of 36             729     ``func`` setup +11.7 ps at SS, +241.5 at TT, +310.7 at FF; hold +21.6,
                                            +14.3 and +9.9 ps
mutants        2 of 2               822     28 of 30, 19 of 20 in control; survivors 7, 25, 105
drc            **3 of 4, FAIL**     847     5 markers of M3.S.6 (corner-to-corner spacing on M3); 23,618 markers
                                            in 19 rules not judged
ir             2 of 2               960     2.47% on VSS (17.3 mV), 2.06% on VDD
rtl            6 of 6               989
routing        **5 of 8, FAIL**     1,326   33 corner spacing violations (M3 27, M2 3, M4 3), each with a trunk
                                            net on one side
exceptions     3 of 3               2,018
constrained    19 of 19             2,018
clocks         16 of 16             2,018   clock slew 59.9 ps at TT, skew 70.3 ps, port skew 36.9 ps
sdc            21 of 21             2,020
goals          3 of 3               0
=============  ===================  ======  ======================================================================

The last line::

   SIGNOFF FAIL bantry_vsu (not signed off): 25 passed; failed: routing,
   drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
   record

``--record`` wrote ``runs/signoff.csv`` (setup 11.687 ps, hold 9.923 ps,
power 88.79 mW, wire length 665,300 um; run 12's were 14.946 ps, 7.417 ps,
88.81 mW and 664,519 um).

``lock`` is not applicable in the clone, which has no locked limits beside
it.

The ``drc`` and ``routing`` failures are one class. Every one of the 33
routing violations is a corner spacing violation with a clock trunk net on
one side (27 on M3, 3 on M2, 3 on M4; in one, ``u_line_cam.clk_line[22]``
against its own tree's ``clknet_0_u_line_cam.clk_line[22]``, both sides are
trunk nets), and the five DRC markers (M3.S.6, corner-to-corner spacing of
20 nm on M3) lie at five of them. A query of the final database's M3
shapes within 50 nm of each marker gave the pairs: the M3 landing of a
trunk net's VIA34 at its via stack, and the end of a signal net's M3 wire
or its VIA23:

==================  ========================================  ===================
Marker (um)         Trunk net                                 Signal net
==================  ========================================  ===================
61.515, 85.195      ``clknet_1_1__leaf_clk_cam``              ``_018674_``
26.739, 161.707     ``clknet_2_1__leaf_clk_check_regs``       ``_042475_``
43.911, 56.189      ``clknet_0_u_line_cam.clk_line[52]``      ``net8790``
43.911, 56.099      ``clknet_0_u_line_cam.clk_line[52]``      ``net8852``
75.447, 160.397     ``clknet_0__057732_``                     ``net9490``
==================  ========================================  ===================

The repair stage's last routing round, with the trunk wires FIXED,
reported 0 violations, and its router left every trunk wire as it was
(FLW-0075). The router's checks in sign-off, which read the same wires
with no FIXED mark, find these 33. The likely cause is that the router
does not check corner spacing where one of the two shapes is FIXED; it
checked the other kinds, since the 114 end-of-line keep-out, 31
end-of-line spacing and 3 spacing violations of run 15 are gone. This
has not been tested on its own yet.
Two OpenROAD issue threads point the same way: in #3967 a maintainer
writes that the detailed router checks the shapes it creates and not
pre-existing ones, and #11326 traces a spacing check of the router's
FlexGC that returns without a marker where neither shape is a route.
Neither names corner spacing against FIXED wires.

5. Own checks
=============

``scripts/run_checks.sh`` on the final database, four at a time, beside
the sign-off:

==========  =======================================================================
Check       Verdict and figure
==========  =======================================================================
outline     pass: die 133.380 x 200.070 um, 1.500:1, 46.9% at the floorplan, 54.2%
            after placement, no signal shape above M7
vt_share    pass: 915 SLVT of 77,778 cells (1.2%)
clock_skew  pass: ``clk`` 69.6 ps at SS over 9,973 registers (arrivals 303.6 to
            373.2 ps), 49.1 ps at FF; ``ring_clk`` 14.1 ps at SS; port registers
            68.4 ps at SS
rules       pass, all three rules: 0 of 365 trunk nets leave M5 to M7 (20,205 pin
            access shapes within 0.27 um of a pin), 0 of 23,966 cells lack a free
            site, 0 of 58,509 M6 and 0 of 38,856 M7 shapes on a reserved track
views       pass: 11 views present and read back, the GDS equal to the final one,
            1,171 pins, no obstruction on a reserved track
reset_x     pass: no output unknown after reset (48 cycles)
scan_shift  pass: 8 chains of 1,263 to 1,264 flops, 1,296 bits shifted through
            each, none wrong or unknown
power       pass: idle 13.6% of full load (2.228 of 16.373 mW of standard cells,
            extracted wires), limit 15%
==========  =======================================================================

The rules report among the views, on the final database::

   PASS clock_layers   0 of 365 trunk nets leave M5-M7, reaching up to
        0.000 um from a pin of their own (20205 pin access shapes within
        0.27 um of a pin)
   PASS padding        0 of 23966 cells with five or more signal pins lack
        a free site on a side
   PASS tracks_M6      0 of 58509 M6 shapes on a reserved track (781
        tracks, one in 4)
   PASS tracks_M7      0 of 38856 M7 shapes on a reserved track (521
        tracks, one in 4)

``make clock-latency`` on the final database and the views' SPEF (func,
no derates, one session a corner), for the integration notes:

=========  ==========  =====  ========  ========  ========
Clock      Sinks       Count  SS mean   TT mean   FF mean
=========  ==========  =====  ========  ========  ========
clk        registers   9,973  329.5 ps  242.8 ps  194.9 ps
clk        SRAMs       10     390.7 ps  293.1 ps  238.3 ps
ring_clk   registers   135    106.4 ps  78.8 ps   63.2 ps
=========  ==========  =====  ========  ========  ========

6. Release check
================

``signoff run signoff/bantry_vsu.toml --release --out
build/signoff/release`` ran on the same build from 17:56:53 UTC, beside
the end of the second sign-off run, at commit a3ae930 (the clone's
``signoff/pending`` without the rows of ``drc`` and ``routing``). Its
checks gave the same verdicts and figures as the second run, and its
``record`` check passed (22 of 22 items), against the ``runs/signoff.csv``
that the second run had written at 18:11. Its last line::

   SIGNOFF FAIL bantry_vsu (not signed off): 26 passed; failed: routing,
   drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release 1.0 therefore does not meet the release bars.

7. What this release is
=======================

Release 1.0 is run 17's build: the GDS, the hand-off views and the rules
report of this run, from a clean checkout of the commits above. The
clock trunk rule holds on its database, and so does every other own
check; the sign-off command does not pass it, on ``drc`` (5 markers) and
``routing`` (33 corner spacing violations), one class between trunk and
signal shapes, listed in ``signoff/pending``. Release 1.0 is therefore
**not signed off**.

8. What was not run
===================

The corner spacing class was diagnosed from the sign-off's reports and a
query of the final database's shapes; no fix was tried in this run. The
first sign-off run was stopped at 11 minutes as described in section 4.

9. Run 15, the first release build
==================================

Run 15 built release 1.0's first candidate; its sign-off failed on
``electrical``, ``drc`` and ``routing``. Its record follows as it was
written.

9.1 Run
--------

Run 15 is the release run: ``make`` in a fresh clone of the repository with
``build/`` linked to an empty folder, 8 threads for every stage and 12 for
the detailed routes. It reached GDS at 09:17:51 UTC; its sign-off results are
in section 9.3.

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

9.2 Stages
------------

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

9.3 Sign-off
--------------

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

9.4 What was not run
----------------------

When this record was written, the sign-off's ``clocks`` and ``sdc``
checks, the own ``power`` check and ``signoff run --release`` had not
ended; the session's end stops them. ``--record``
writes ``runs/signoff.csv`` only at the end of the run, so that file is
still run 12's. Release 1.0 is therefore not signed off: three sign-off
checks fail on this database, and they are listed in ``signoff/pending``.

10. After the release
=====================

Runs 18 and 19 carried run 17's build on from the repair stage through a
new keep-out stage (run record *Clock trunks on M5 to M7*, section 8.6).
Run 19's sign-off gives ``SIGNOFF OPEN`` with one corner spacing
violation between two trunk nets left under ``routing``; ``drc`` and
``electrical`` pass. Neither run is a build from a clean checkout, so
release 1.0 stays run 17.

Correction to sections 5 and 7: the rules report of this release read a
wire's paths only, and the router's patches (rectangles that it adds to
a via landing short of the minimum area) were not among its shapes.
Counted with them (``scripts/rules_report.tcl`` since commit 38dd786),
run 17's final database breaks the trunk rule on one net::

   FAIL clock_layers   1 of 365 trunk nets leave M5-M7, reaching up to
   0.287 um from a pin of their own (22572 pin access shapes within 0.27 um
   of a pin) delaynet_15_clk

The patch extends ``delaynet_15_clk``'s M4 landing at (51.276, 173.856) um
17 nm past the access window. The statements above that the clock trunk
rule holds on release 1.0's database rest on the report without
patches. The mend stage (run record *Clock trunks on M5 to M7*, section
8.7) routes such a net again.

11. Run 20 and the release bars
===============================

Run 20 is one ``make signoff`` from an empty build folder: a fresh clone
of commit a10f47e built through the repair stage, carried on at commit
5946928 from the keep-out stage (run record *Clock trunks on M5 to M7*,
section 8.7). Its sign-off gives ``SIGNOFF PASS bantry_vsu: 27 passed``
and every own check passes on its database. ``signoff run --release``
on the same build, with its own ``--out``, started at 06:27 UTC, gave::

   SIGNOFF PASS bantry_vsu: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

``lock`` was not applicable because the build's clone has no copy of
the locked limits beside it; ``record`` passed, 22 of 22 items, against
that clone's ``runs/signoff.csv`` (the file committed from run 20). The
release record proper (views, their checks and the integration notes
for run 20's database) is not written yet; ``doc/integration.rst``
still describes release 1.0.

