======================================
SRAM clock pins as leaves of the tree
======================================

1. Case
=======

The requirements set "Skew within 80 ps", and the Bantry-VSU
Specification, section 8.5, balances the tree to within 80 ps at its
leaves. The twenty SRAM clock pins (``rclk`` and ``wclk`` of ten macros)
are leaves of the ``clk`` tree like the 9,973 register clock pins.

Release 1.1 (run 24) misses the requirement. Its clock latency figures
(``make clock-latency`` on the final database and the views' SPEF, mode
``func``, no derates; integration notes, section 5.2) give:

======  ===========================  ===========================  ==========  ==========
Corner  Registers                    SRAM read clock pins         Spread,     Spread,
                                                                  registers   all leaves
======  ===========================  ===========================  ==========  ==========
SS      305.1 to 376.0 ps            374.0 to 403.1 ps            70.9 ps     98.0 ps
TT      223.8 to 282.1 ps            278.8 to 303.6 ps            58.3 ps     79.8 ps
FF      178.2 to 229.5 ps            225.0 to 247.8 ps            51.3 ps     69.6 ps
======  ===========================  ===========================  ==========  ==========

The SRAM clock pins arrived 61.3 ps after the registers' mean at SS. The
project's skew check left out every macro and clock gate and passed the
registers alone at 70.9 ps; the sign-off ``clocks`` check's skew figure
(71.8 ps) also counts registers only. The latency script counted one clock
pin of each macro (``rclk``), since the timer lists only that pin among
the register clock pins; each ``wclk`` is on the net of its ``rclk``.

2. Cause
========

The clock tree stage gave each macro a BUFx12f beside its clock pins and
joined its input to the net above the register leaf buffer nearest to the
macro. The chains of run 25's placement with that join (section 3), timed
as the clock tree stage times them (placement estimate, clock wires on
M5, derates of the SDC), show where the time goes, for the macro at the
south-west corner:

::

   sram_clock_buffer_0 (101.1, 28.9) 373.4 ps
     <- clkbuf_3_2_0_clk_regs (83.6, 73.4) 316.5 ps
     <- clkbuf_1_0_0_clk_regs (79.2, 67.0) 286.0 ps
     <- clkbuf_0_clk_regs (77.2, 100.2) 258.6 ps

Six of the ten SRAM buffers hung on the one net ``clknet_3_2_0_clk_regs``
(fanout 9), up to 81 um (x plus y) from its driver. From the input of the
driver of the joined net to the SRAM buffer's input took 39 to 58 ps, and
from the SRAM buffer's input to the macro's clock pins, with 50 fF of
clock pins, 53 to 58 ps more. The registers' mean arrival (358.6 ps) lies
about 42 ps after the inputs of those drivers (316.2 to 316.5 ps), so the
macros arrived some 50 to 75 ps after it, past the latest register.

3. Joins compared on run 25's placement
=======================================

Each join was made on the tree that ``clock_tree_synthesis`` built on run
25's placement (``4_place.odb``, identical inputs to run 24's), before
timing repair, and timed with ``scripts/diagnosis/sram_clock_probe.tcl``
or the same commands inside the stage: the flow's two corners, the SDC's
derates and placement-estimated wires with clock wires on M5. The figures
are the latest arrival at SS.

=================================  ====================  ====================  ==========
Join                               Registers             SRAM clock pins       All leaves
=================================  ====================  ====================  ==========
Release 1.1: net above the         336.2 to 404.1 ps     408.3 to 432.1 ps     95.9 ps
nearest leaf buffer
Each macro's buffer on the tree    336.6 to 429.6 ps     248.9 to 429.2 ps     180.7 ps
net, within 80 um, whose
arrival predicts the register
window's middle (up to four
joins each)
One SRAM clock root beside the     336.6 to 403.6 ps     323.9 to 382.4 ps     79.7 ps
tap's driver, the ten buffers on
its net, tap chosen by timing
SRAM clock root at the buffers'    336.6 to 405.7 ps     352.5 to 380.1 ps     69.1 ps
centre, a feed buffer beside the
tap's driver, tap chosen by
timing
=================================  ====================  ====================  ==========

The second join hung long branches on nets high in the register tree,
which loaded them and moved the registers below them (the latest register
from 404.1 to 429.6 ps), and its prediction left out the branch's own wire,
so that several macros ended far from the target. The third kept the
register window but put the ten buffers on one long net from the tap's
position, and the SRAM clock pins spread over 58.6 ps. The fourth keeps
the tap's branch short, puts the long wire on a two-pin net of its own,
and drives the ten buffers from their centre, which brings the SRAM
clock pins within 27.6 ps of each other; it is the mend.

The project's skew check, whose placement estimate uses the kit's clock
wire resistance (about 51 ohm/um against 19 on M5) and no derates, gave
103.2 ps at SS on the first join (``FAIL``) and 80.6 ps at SS, 77.3 ps at
FF on the fourth; its placement figures are not the routed ones, since the
clock nets are routed on M5 to M7.

4. Mend
=======

Commit 5eb7167 changes the clock tree stage (``flow/cts.tcl``, section
*SRAM clock pins on the register tree*):

- the ten SRAM clock buffers stay beside their macros' clock pins and
  hang on one new buffer, ``sram_clock_root``, placed at their centre;
- a second new buffer, ``sram_clock_feed``, beside the driver of a net of
  the ungated register tree (the tap), drives the root, so that the tap
  takes one short branch;
- the tap is chosen by timing: the register window of ``clk`` is measured
  with the macros not yet joined, its middle is the target, and each join
  measures the delay from the tap's driver to the SRAM clock pins and picks
  the tap whose arrival plus that delay is nearest the target, up to six
  joins, keeping the nearest measured.

The same commit makes the skew check (``scripts/clock_skew.tcl``) count
every SRAM clock pin with the registers, lists the two windows apart in
its report, and adds the bad-input case ``sram_clock_late``. Commit
2a509c4 makes the latency script count both clock pins of each macro.

5. Run 25
=========

Run 25 is ``make signoff THREADS=8 ROUTE_THREADS=12`` in a fresh clone,
with ``build/`` linked to an empty folder: synthesis to placement at
efb9c2f (22:16 to 22:27 UTC on 2026-12-23), then the same command after
``git pull`` at 5eb7167, which started at the clock tree stage (the
placement's inputs have the same content at both commits). The figures
below are from the stage reports and logs.

==================  ==========  ===================================================
Stage               Wall time   Result
==================  ==========  ===================================================
placement           10 min      as run 24's inputs
clock tree          19 min      SRAM clock root on ``delaynet_37_clk`` after five
                                joins; setup +20.7 ps at SS, hold +15.0 ps at FF;
                                2,962 hold buffers; 73,828 standard cells (run 12
                                with the old join: 74,432); clock slew 63.8 ps at
                                SS (estimated)
global route        35 min      0 overflow (31.7% usage, M3 52.1%); setup −46.2 ps
                                before repair, +1.3 ps after it; hold +34.1 ps at
                                SS and +18.4 ps at FF
trunk steps         7 min       367 trunk nets (the feed and root nets added),
                                batches of 81, 22 and 5, then 7
signal route        170 min     31,219 violations after the first iteration, 35
                                left after the last; extracted: setup −39.5 ps at
                                SS, hold +7.7 ps at FF, 76,759 standard cells
                                (read with the fault of section 6)
repair              stopped     the slew split stopped on its first line
                                (section 6)
==================  ==========  ===================================================

6. Two faults found by run 25
=============================

**SRAM clock nets named as instances.** The stage named the feed and root
nets as their buffers (``sram_clock_feed``, ``sram_clock_root``). SPEF
writes a net's inner nodes as ``NET:N``, and the reader took
``sram_clock_root:71`` for pin 71 of the instance ``sram_clock_root``
(``STA-1652``, pin not found), so the spine's wires were lost from every
timing session that read the SPEF: the route stage's report and the skew
check alike. With them lost, the skew check gave the SRAM clock pins at
287.3 to 288.8 ps at SS, before the earliest register (305.3 ps), and
failed at 88.5 ps. Commit f75e323 names the nets ``sram_clock_feed_net``
and ``sram_clock_root_net``. On a copy of run 25's routed database with
only those two nets renamed, the skew check, extracting again, read no
``STA-1652`` and gave:

======  =====================  =====================  ==========  ======
Corner  Registers              SRAM clock pins        All leaves  Check
======  =====================  =====================  ==========  ======
SS      305.3 to 375.8 ps      319.9 to 340.9 ps      70.5 ps     PASS
FF      178.8 to 234.5 ps      189.0 to 210.5 ps      55.7 ps     PASS
======  =====================  =====================  ==========  ======

The SRAM clock pins' mean (335.1 ps) lies 3.6 ps after the registers'
mean (331.5 ps); release 1.1 had them 61.3 ps after it. This is the
routed result of the mend, on a database whose signal route left 35
violations and which has had no repair, ECO or sign-off.

The bad-input case ``sram_clock_late`` on that renamed copy: the good
database passes ``skew_clk_ss`` at 70.5 ps; with the root reached through
four extra BUFx12f the SRAM clock pins move to about 380 ps and the check
fails at 98.3 ps over all leaves (``PASS sram_clock_late``). Run on the
copy with the fault (SRAM clocks read early), the same case did not catch
the bad input: the four buffers brought the early SRAM clocks back inside
the register window (70.5 ps, ``FAIL sram_clock_late``); the case needs a
good database whose SRAM clocks are inside the window, as it says.

Timed on the renamed copy with the SPEF of the skew check for each corner,
setup at SS is −39.5 ps (TNS −2,096.7 ps) and hold at FF +9.4 ps. The
worst path is the one that limits run 24, from ``u_prefix_sum.s2_line_a``
to the line register of ``u_line_cam.g_line[51]`` (run 24's route stage
read +11.5 ps on that family); the 30 worst endpoints are all in
``g_line[51].line``. No SRAM path is among them. The path is read in section 8; the repair,
keep-out, mend and ECO stages did not run on this database.

**Slew split and bracketed names.** The repair stage's slew split looked
up the timer's instance names in the database without the database's
escaped brackets and stopped on ``u_store_in.s0_data[89]$_DFF_P_``.
Commit f75e323 looks the name up escaped as well. Run alone on run 25's
routed database, the split then stopped on the next fault: ``net13667``
is over the slew limit with one load, which a split cannot serve. Its
driver is the hold buffer ``hold13669`` (HB4xp67) at (5.0, 72.8), and its
load the flop ``u_store_in.s0_data[89]`` at (4.3, 91.7), about 19 um away,
with 397.6 ps of slew at SS; ``hold13626`` drives
``u_store_in.s0_data[45]`` the same way (380.3 ps). Run 24 met no such
net. The split now puts a buffer beside the driver of a net with one
load, so that the buffer drives the wire, and finds the timer's pins from
the net rather than by name. Run alone on run 25's routed database in a
folder of its own, the split stage then ended: 4 nets split (``net13667``
and ``net13624`` with one load each, by a BUFx6f at 10.3 and 9.0 um from
the west edge; ``net6809`` with 55 of 110 loads; ``net8579`` with 16 of 32),
74 s. Whether those nets then meet the slew limit was not measured: the
repair rounds, the keep-out stage and the ECO stage did not run on it.

7. Run 26
=========

Run 26 is the same command in the same clone: the clock tree stage at
f75e323 (03:21 to 03:40 UTC on 2026-12-24), stopped with the session, then
``make signoff THREADS=8 ROUTE_THREADS=8`` after ``git pull`` at 67e54cb,
which started at global route (the clock tree stage's inputs have the same
content at both commits). The figures are from the stage reports and logs.

==================  ==========  ===================================================
Stage               Wall time   Result
==================  ==========  ===================================================
clock tree          19 min      at f75e323 (SRAM clock nets named apart)
global route        34 min      setup −46.2 ps at SS before repair, +1.3 ps after
                                it; hold +34.1 ps at SS, +18.4 ps at FF
trunk steps         9 min       367 trunk nets, batches of 81, 22 and 5, then 7
signal route        195 min     at 8 threads: 31,219 violations after the first
                                iteration, 35 after the last; extracted: setup
                                −39.5 ps at SS (TNS −2,096.7 ps), hold +7.7 ps at
                                FF, 76,759 standard cells
repair              stopped     the slew split split the same 4 nets as section 6;
                                round 1 was killed by the kernel's out-of-memory
                                killer at 08:10, while run 27's two sign-off runs
                                and its views shared the machine; make was started
                                again at 08:33 from the split and the stage ended
                                at 09:07: round 1 routed to 0 violations, 0 of 367
                                FIXED trunks changed, rounds 2 and 3 had nothing
                                to do
keep-out            stopped     started at 09:08, stopped with the session
==================  ==========  ===================================================

Every figure of the route stage equals run 25's, at 8 router threads
against 12, and the two runs differ only in the two net names: the router
gave the same result at both thread counts here. Its repaired database
is saved in its build folder; its record continues in the next session.

8. Run 27: run 25's routed database, renamed, through to sign-off
=================================================================

Run 27 takes run 25's routed database through the later stages, so that
the repair, keep-out, mend and ECO stages and sign-off meet the mended
tree before run 26 reaches them. It is not a build from a clean
checkout. Its folder is a copy of run 25's build folder (placement at
efb9c2f, clock tree to signal route at 5eb7167) in which the routed
database is replaced by the copy whose two SRAM clock nets are renamed
(``scripts/diagnosis/rename_sram_clock_nets.tcl``), the route guides name
those two nets alike (their two net lines edited), and the SPEF is
extracted again from the renamed database. In a clone at 67e54cb, the
command was ``make -o build/bantry_vsu/6_route.odb signoff THREADS=4
ROUTE_THREADS=6``, from 04:10 UTC.

==================  ==========  ===================================================
Stage               Wall time   Result
==================  ==========  ===================================================
repair              40 min      slew split: 4 nets split (section 6); round 1
                                routed 104 violations to 0, 0 of 367 FIXED trunks
                                changed; rounds 2 and 3 had nothing to do
keep-out            160 min     round 1 stopped on a pin without access point
                                (``u_line_cam.g_line[61].line[31]``/SI); round 2,
                                1,795 nets: 22,414 violations after the first
                                iteration, 4 after the last (96 min); rounds 3
                                and 4 left the same 4, between ``_057700_`` and
                                the trunk ``delaynet_1_clk`` on M2; check round
                                with the trunks FIXED: 0 violations, 0 of 367
                                trunks changed
mend                17 min      9 trunk nets routed again, new wires kept on 8;
                                ``u_line_cam.clk_line[27]`` got its old wire back
                                (its new wire shorted ``net9765`` on M4), so its
                                pair with ``clknet_leaf_10_clk_cam`` stays 12.0 nm
                                apart end to end on M4 at (66.1, 58.3); 1 pair left
ECO                 4 min       first version: 1,213 swaps, 35 of them clock
                                buffers; setup +7.0 ps at SS, hold −6.5 ps at SS,
                                +0.9 ps at FF
finish              1 min       fill, GDS
==================  ==========  ===================================================

**First sign-off** (``signoff run``, inside ``make signoff``, 07:52):
``slack`` failed on hold in both modes, −6.5 ps at SS and −4.8 ps at TT,
from ``u_drain.close_all`` to ``u_line_cam.s4_entry_b[1]``/SI. The launch
clock ran through eleven delay buffers, the register tree's root buffers
and ``clkbuf_4_15__f_clk_regs``, all swapped to SLVT by the ECO stage: the
stage took every pin of a setup path, and a path's pins include its
launch clock's buffers, so the ECO stage changed the tree after the tree
was built. Its hold step, which swaps back the cells of hold paths short
of zero, undid 10 swaps and left this path's launch register and buffer
in SLVT; why it passed them over was not read. Commit 09c59c9 leaves the
clock network out of the setup swaps. ``drc`` failed on ``M4.S.2`` (2 markers at (66.17, 58.33)),
the pair that the mend left.

The ``make views`` inside ``make signoff`` is a second make, which does
not inherit ``-o``; it began to build global route again and was
stopped. The views and the own checks were then run directly
(``flow/views.tcl``, then ``scripts/run_checks.sh``).

**After 09c59c9**: the ECO stage, its apply step and the finish stage
were run again at 09c59c9 on the same mend database: 1,157 swaps, none on
the clock network, 0 undone for hold; setup +16.5 ps at SS, hold +21.8 ps
at SS and +10.5 ps at FF; 2,042 SLVT cells (2.7%).

The −39.5 ps of the signal route (section 6), read from the worst path on
run 25's renamed copy: its launch register ``u_prefix_sum.s2_line_a[11]``
is clocked at 374.5 ps at SS on the pipe tree (behind four delay buffers
and ``u_gate_pipe``), its capture register in ``g_line[51]`` at 291.6 ps
on the CAM line tree, 82.9 ps of skew against the path, and its data take
1,030.1 ps through 18 cells, among them buffers driving 27 loads over
98.5 um (``net6829``) and 66 loads (``net6823``, 140.6 ps). The ECO stage's
swaps on data cells alone bring it to the +16.5 ps above.

The skew check on that final database, the SPEF extracted from it for each
corner:

======  =====================  =====================  ==========  ======
Corner  Registers              SRAM clock pins        All leaves  Check
======  =====================  =====================  ==========  ======
SS      307.1 to 378.4 ps      321.4 to 342.9 ps      71.3 ps     PASS
FF      179.7 to 235.3 ps      189.8 to 211.7 ps      55.6 ps     PASS
======  =====================  =====================  ==========  ======

The SRAM clock pins' mean lies 3.5 ps after the registers' mean at SS
(336.4 against 332.9 ps) and 8.3 ps after it at FF.

**Second sign-off** (``signoff run signoff/bantry_vsu.toml --record --out
build/signoff/run27``, 08:16 to 08:45, on that final database): ``SIGNOFF
FAIL bantry_vsu (not signed off): 24 passed; failed: routing, drc, clocks,
rebuilt``. Excerpt:

.. code-block:: text

   FAIL  rebuilt      0 of 2 items passed
           fail views/bantry_vsu.lef: differs from build/bantry_vsu/views/bantry_vsu.lef
           error run: rebuilt.built: there is no file build/bantry_vsu/views/bantry_vsu_func_*.lib
   PASS  slack        36 of 36 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (66.17, 58.33) ...
   FAIL  routing      5 of 8 items passed
           fail rules/Lef58EolKeepOut/M4: 3 ...: clknet_leaf_10_clk_cam and u_line_cam.clk_line[27] at 66.175 58.320 um ...
           fail rules/Lef58SpacingEndOfLine/M4: 1 ...
           fail rules/Metal_Spacing/M4: 1 ...
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 65.037 ps (at most 60), u_line_align.s4_image[67]$_DFF_P_/CLK; 2 of 10108 pins over
           fail slew/shift/TT: 65.037 ps (at most 60), u_line_align.s4_image[67]$_DFF_P_/CLK; 2 of 10108 pins over
   figures: ... setup_slack_ns=0.016543 hold_slack_ns=0.010489 ... power_mw=88.854

Every other check passed, ``slack`` among them (setup +16.5 ps, hold
+10.5 ps). The three misses:

- ``routing`` and ``drc``: the trunk pair that the mend stage left
  (``clknet_leaf_10_clk_cam`` and ``u_line_cam.clk_line[27]``, 12 nm end
  to end on M4 at (66.18, 58.33)). The mend routes again only the net of
  a pair with fewer pins, and gives it back its old wire when the new one
  is not clean; the other net of the pair is never tried.
- ``clocks``: clock slew 65.0 ps at TT against 60 ps at two pins of the
  leaf net ``clknet_leaf_103_clk_pipe``, which carries 6 pins over a box
  of 24.3 by 35.1 um from ``clkbuf_leaf_103_clk_pipe`` at (87.2, 41.0) on
  120.4 um of wire; the far sink is ``u_line_align.s4_image[67]`` at
  (101.1, 38.3). The flow's own stage reports give clock slew at SS only
  (70.5 ps after the ECO stage); the TT limit is not judged by the flow.
- ``rebuilt``: the sign-off started while the views were still being
  written, and the views of a new tree differ from release 1.1's
  committed ones; this item awaits the committed views of the release run.

The project's own checks (``scripts/run_checks.sh`` on the same final
database and its views, after the views) all passed, the first line of
each:

.. code-block:: text

   PASS outline         47 s  outline: die 133.380 x 200.070 um, 1.500:1 (core 1.500:1), long side north-south
   PASS vt_share         6 s  slvt_share: 2.6% (2042 SLVT of 77151 cells), limit 35%, aim about 15%
   PASS clock_skew     206 s  skew_clk_ss: 71.3 ps over 9993 leaves (9973 registers, 20 SRAM clock pins), ...
   PASS rules           78 s  clock_layers: 0 of 367 trunk nets leave M5-M7, ...
   PASS views          121 s  files: 11 views present in build/bantry_vsu/views
   PASS scan_shift     609 s  balance: chains of 1263 to 1264 flops, 0.08% apart, limit 2%
   PASS reset_x         24 s  6_final:st_ready: 0 of 48 cycles after reset unknown
   PASS power         1501 s  idle_ratio: 14.2% idle against full load (2.346 of 16.522 mW), limit 15%

The bad-input cases (``make bad-inputs``) were not run on this database.
Run 27 is not a release candidate: it is not built from a clean checkout,
and it misses sign-off on the three items above.

9. Run 27's two layout misses read on its databases
===================================================

Probes on run 27's databases in scratch folders, no new run; the probe
scripts are in ``runs/probes/``.

**Trunk pair left by the mend stage.** The mend stage's trunk session
was given a second pass (``runs/probes/mend_second_pass.patch``): a pair
still within spacing plus margin whose routed net got its old wire back
has its other net routed again, with every other net held as in the
first pass. On a copy of run 27's keep-out database the first pass
repeated run 27's (9 trunk nets, ``u_line_cam.clk_line[27]`` given back)
and the second pass chose ``clknet_leaf_10_clk_cam``. The router refused
that net in all five tries: with its guides from the global route's
guide file, with the guides that the route stage's trunk step wrote for
it (``6_route_trunk_guides.tcl``; the net is one of the trunks that step
routed again in a batch of its own), with those guides given M1 boxes
over each pin, with M1 and M2 boxes grown by one global-route cell
round each pin, and with that and the other trunks held without their
grown shapes in the second pass (the patch holds the fourth try). Each time it found no guide over the clock pins of two
clock gates (``u_line_cam.g_line[18]`` and ``g_line[23]``, DRT-0215) and
stopped (DRT-0218, guide not connected). The change is not applied to
the flow; why the guides do not reach those two pins with every signal
net held was not found.

**Clock slew at TT on clknet_leaf_103_clk_pipe.** The net's wire on run
27's final database is 123 um long (M5 51.6, M3 35.4, M4 15.7, M6 10.6,
M2 9.6 um) for a driver and five loads within 24 by 35 um. Two of the
loads, ``u_line_align.s4_image[67]`` and ``s4_image[105]`` at x = 101.2
um, lie east of the SRAM column, 14 um from the driver at (87.5, 41.1)
across ``g_data_bank[1]`` (x 90.5 to 98.8 um, y 31.3 to 59.3 um). The
global route's guide for the net does not cross that macro: it runs west
and south to y = 8 um, crosses ``g_data_bank[0]`` on M6 there and climbs
30 um on M5 to the two loads; the detailed route follows it. The
SRAMs block M1 to M4 only.

Timed in one corner at a time on the flow's extraction
(``runs/probes/clock_leaf_slew.tcl``, mode ``func``, no derates), the
two far pins see 65.0 ps at TT, as sign-off measured, and their clock
arrives at 298.8 ps at TT and 392.8 ps at SS, the latest register clock
pin of the probe at TT. The dummy load on the net (``clkload86``,
``CKINVDCx11``, 7.1 fF, beside the driver) is not the cause: given the
smallest inverter in the timer only, the far pins still see 63.2 ps.

Routed again alone (``runs/probes/clock_leaf_reroute.tcl`` on run 27's
mended database: a via stack at each pin, rows on M4 and M6 from the
driver and columns on M5 and M7 to each load, every other net held), the
router ended with 0 violations and 69.6 um of wire (M5 27.8, M6 13.8, M4
13.4, M7 11.9, M3 1.9, M2 0.6 um), crossing the macro on M6. On that
database's extraction the net's four register clock pins see 19.5 to 20.7
ps at TT, and the two far pins' clock arrives at 280.0 ps at TT and 373.0
ps at SS, 18.8 and 19.8 ps earlier. With the keep-out stage's guides
instead (``GUIDES=stage``, commit 8a493bb: the repair stage's star guides
with each M4 box again on M6 and each M5 box on M7), the same probe ended
with 0 violations and 69.7 um (M5 18.2, M3 14.8, M4 12.7, M6 12.5, M7
9.3, M2 2.2 um); the four register clock pins see 19.9 to 21.7 ps at TT,
and the two far pins are clocked at 280.3 ps at TT and 373.3 ps at SS.
The skew check (``scripts/clock_skew.tcl``) on that second probe's
database, which has no ECO stage: 71.3 ps at SS over all 9,993 leaves
(307.1 to 378.4 ps) and 50.7 ps at FF, PASS. Sign-off was not run on
either probe's database.

The flow's stages reported clock slew at SS only. Commit cb38b29 adds a
clock slew scan at TT to the keep-out stage (``flow/clock_slew_scan.tcl``,
on the extraction of the repaired database, at 57 ps, the limit less the
stages' 5%), and its first round routes each leaf net over the scan
again with guides of the probe's form. On run 26's repaired database the
scan found 64.6 ps at the two far pins of ``clknet_leaf_103_clk_pipe``
and nothing else over 57 ps (next: 56.5 ps on
``clknet_3_6__leaf__057727_``), and the first round, run in a scratch
folder, selected that net with 1,794 signal nets and routed; it was
stopped with the session before its end, so the stage's result on that
net is not measured.

10. The trunk pair left by the mend stage, read again
=====================================================

The router's report of run 27's mend trunk session names one violation
for ``u_line_cam.clk_line[27]``'s new wire: a short on M4 with the signal
net ``net9765`` (66.181 to 66.269, 58.464 to 58.488 um), which is held in
that session. The pair itself lies at the clock gate
``u_line_cam.g_line[27].u_gate_line.u_icg`` (``ICGx2``), whose ``CLK``
pin takes ``clknet_leaf_10_clk_cam`` and whose ``GCLK`` pin drives
``clk_line[27]``. On run 27's keep-out database both nets climb from the
gate's M1 pins to M5 through via landings on the same M4 track (y =
58.320 um): ``clknet_leaf_10_clk_cam``'s landing under its M5 column at x
= 66.096 um is 46 nm long and carries a patch to the minimum area that
the router put on its east side (66.108 to 66.169 um), towards
``clk_line[27]``'s landing at 66.181 um, 12 nm away. The M5 tracks over
the ``GCLK`` pin (x = 66.240 to 66.480 um) carry held signal wires, so
the net routed again has no way up inside its pins' window but the one
it had; with the window widened from 200 nm to 250 nm
(``clk_line[27]`` alone, in a scratch folder), the router ended on an M4
spacing violation with the window's edge instead.

The east side of the patch was not the only choice: the M4 track west of
the landing is free (no shape from 65.500 to 66.085 um). Commit
b3d646b makes the mend stage's trunk session mirror such a patch: for a pair still within spacing plus margin after the nets
routed again are judged, a close shape that is a patch is mirrored about
the point of its via landing, along the layer's direction, and kept only
if the pair goes, no new pair comes and the net stays inside its pins'
access window; the net then joins the list that the signal and check
sessions read. On a copy of run 27's keep-out database
(scratch folder, 4 threads, the three sessions of the stage):

==================  ===================================================
Session             Result
==================  ===================================================
trunks              as run 27 (9 nets routed again, 8 kept,
                    ``clk_line[27]`` given back, 356 s); the patch of
                    ``clknet_leaf_10_clk_cam`` mirrored to 66.047 to
                    66.108 um (50 nm end to end from ``clk_line[27]``,
                    where M4's end-to-end rule asks 40 nm); 0 trunk pairs
                    left
signals             19 signal nets routed again, 4 violations left (run
                    27: 4), 341 s
check               trunks FIXED, 0 of 367 changed by the router, 0 trunk
                    pairs, 0 violations (566 s)
==================  ===================================================

Sign-off was not run on that database.

11. Run 28
==========

Run 28 is ``make signoff THREADS=4 ROUTE_THREADS=6`` in the clone and
build folder of runs 25 and 26, with the locked limits beside the clone,
started at 16:28 UTC on 2026-12-24 at commit 218f7a8. make's content
stamps found the stages up to repair unchanged (synthesis to placement as
built from an empty folder at efb9c2f in run 25, the clock tree at
f75e323 and global route to repair at 67e54cb in run 26), so the command
started at the keep-out stage from run 26's repaired database. The clone
was pulled to b3d646b (the patch mirror of section 10) and to 6374a22
(the views' banner) while the keep-out stage ran; the keep-out stage's
inputs are the same at all three commits, and the mend stage onwards
ran at 6374a22. The figures below are from the stage reports and logs.

==================  ==========  ===================================================
Stage               Wall time   Result
==================  ==========  ===================================================
keep-out            184 min     extraction and clock slew scan at TT: 2 clock pins
                                over 57 ps, 64.6 ps on ``clknet_leaf_103_clk_pipe``
                                (next 56.5 ps); slew split of 1 net; round 1
                                stopped after 20 min on a pin without access point
                                (``u_line_cam.g_line[61].line[31]``, pin SI);
                                round 2 routed 1,792 nets near trunks, 2 of the
                                split and the clock leaf net, to 4 violations
                                (7,123 s); rounds 3 and 4 left those 4 (973 and
                                936 s); check round with the trunks FIXED: 0 of 367
                                trunks changed, 0 violations (609 s)
mend                18 min      trunks: the 9 nets of run 27, 7 new wires kept,
                                ``u_line_cam.clk_line[27]`` and ``clk_line[41]``
                                given back; the patch of ``clknet_leaf_10_clk_cam``
                                mirrored as in section 10; 1 pair left,
                                ``clknet_0_u_line_cam.clk_line[41]`` and
                                ``clk_line[41]``, 25.6 nm apart on M4 with no
                                parallel run (mirroring its patch left the pair)
                                (434 s); signals: 10 nets, 4 violations left
                                (206 s); check: 0 of 367 trunks changed, 0
                                violations (374 s)
ECO                 4 min       964 cells swapped to SLVT for setup, none for
                                slew, no swap undone for hold; setup +12.4 ps at
                                SS, hold +22.1 ps at SS and +10.6 ps at FF on the
                                stage's extraction; 76,764 standard cells, 1,849
                                SLVT (2.4%); clock slew 62.6 ps at SS
finish              2 min       fill, GDS
==================  ==========  ===================================================

The views (697 s), the sign-off and the own checks ran side by side from
19:56. The sign-off (``build/signoff/full``) gave ``SIGNOFF FAIL`` on
``rebuilt`` alone, which it read at its start, before the views were
written, and which compares them with the committed views of release
1.1; the other 28 checks passed, 5 not applicable:

==================  ===================================================
Check               Run 28
==================  ===================================================
slack               setup +12.4 ps at SS, +204.3 ps at TT, +287.5 ps at
                    FF in ``func``, +855.7 ps at SS in ``shift``; hold
                    +22.1 ps at SS, +14.8 ps at TT, +10.6 ps at FF, both
                    modes
clocks              16 of 16: clock slew 55.4 ps at TT (run 27: 65.0 ps),
                    worst on ``u_order_check.entry_age[1][51]``; port
                    skew 36.8 ps at SS against 55.6 ps
routing             6 of 6: 0 violations, 0 of 77,687 nets open (run 27:
                    5 violations at the trunk pair of section 10)
drc                 3 of 3: 0 judged markers, the deck on 59 of 294
                    windows
electrical          worst slew 298.9 ps at SS, 291.8 ps at TT, 302.5 ps
                    at FF against 320 ps
lvs, ir, power      passed: IR 2.47% on VSS, 2.06% on VDD; 88.85 mW
lock                2 of 2 (the locked limits beside the clone)
==================  ===================================================

The own checks on the same final database (``scripts/run_checks.sh``):

==========  ======  ===================================================
Check       Time    Result
==========  ======  ===================================================
outline     62 s    PASS: die 133.380 x 200.070 um, 1.500:1
vt_share    5 s     PASS: 2.4% SLVT (1,849 of 77,151 cells)
clock_skew  211 s   PASS: 71.5 ps at SS over 9,993 leaves
rules       100 s   PASS: 0 of 367 trunk nets leave M5 to M7
views       132 s   PASS: 11 views, banners of release 1.2, run 28
scan_shift  656 s   PASS: 8 chains of 1,263 to 1,264 flops, 1,296 bits
                    each, 0 wrong, 0 unknown
reset_x     24 s    PASS
power       1665 s  PASS: idle 14.1% of full load (2.329 of 16.499 mW)
==========  ======  ===================================================


The skew check's figures over every leaf of the ``clk`` tree, on the
sign-off's parasitics: 71.5 ps at SS (306.5 to 378.1 ps, 9,973 register
and 20 SRAM clock pins) and 50.8 ps at FF (179.4 to 230.3 ps); port
registers 68.3 ps at SS and 49.3 ps at FF. ``make clock-latency`` on the
views' SPEF gives the SRAM clock pins at 321.2 to 342.8 ps inside the
registers' 306.5 to 378.1 ps at SS, and 58.4 ps over every leaf at TT.
``make top-route`` on run 28's abstract passed (1,169 pins, 16 nets on
reserved tracks, 0 violations).

Release check: after the views and ``runs/signoff.csv`` of run 28 were
committed and ``signoff/pending`` emptied (00b9c5b), ``signoff run
signoff/bantry_vsu.toml --release --out build/signoff/release`` in the
clone at that commit, on the same build, from 20:26 to 20:52, gave
``SIGNOFF PASS bantry_vsu: 30 passed; not applicable: frozen, antenna,
levels, faults``, with ``lock`` (2 of 2), ``rebuilt`` (7 of 7) and
``record`` (22 of 22) passed and the same slacks and clock figures as
the sign-off run.

Bad-input cases on run 28's final database (``make bad-inputs``):
from 20:31 to 21:14 in the clone, beside the release check: "every one
of 17 bad inputs failed its check" (``off_outline``, ``slvt_swap``,
``clock_pin_skew``, ``sram_clock_late`` with the good input at 71.5 ps and
the bad at 98.9 ps at SS, ``padding_removed``, ``reserved_shape``,
``clock_m3``, ``trunk_patch``, ``wire_type_altered``, ``chain_cut``,
``reset_lost``, ``power_toggle``, ``views_bloated``, ``views_uncovered``,
``views_unbannered``, ``pin_covered`` and ``floorplan_chain_cut`` on the
placed database).

The mend stage's patch mirror (``mirror_patch`` in
``flow/route_mend.tcl``) writes a wire again with the same encoder loop
as ``set_wire_type`` in ``flow/wire_type.tcl`` (nine lines alike); they
were not joined, since ``flow/wire_type.tcl`` is an input of the route,
repair and keep-out stages, and a change there would build them again.
