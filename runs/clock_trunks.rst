===========================
Clock trunks on M5 to M7
===========================

1. The miss
===========

The first product rule reads "Clock nets from the root down to the last
buffer above the leaf level route on M5 to M7." The rules report
(``scripts/rules_report.tcl``) traces both clock ports through buffers,
inverters and clock gates and finds 365 trunk nets. Below M5, a trunk net
may only climb to its own pins, so every shape under M5 must lie within
0.27 um (one row height) of a pin of the net. On the routed database of
run 12 the report read::

   FAIL clock_layers   295 of 365 trunk nets leave M5-M7, reaching up to
        10.781 um from a pin of their own (16861 pin access shapes within
        0.27 um of a pin) clk clknet_0_clk delaynet_45_clk

The flow gave the rule to the global router only, with
``set_routing_layers -clock M5-M7``.

2. Diagnosis
============

2.1 Net sets
------------

The flow's own trace (``clock_trunk_nets`` in ``flow/rules.tcl``) and the
report's trace give the same 365 nets, compared by name on run 12's
global-route database. Their loads are 1,043 buffer and inverter inputs,
98 clock-gate ``CLK`` pins and 11 other inputs. The 34 nets that feed clock
gates carry guides on M5 and above like the rest, so the nets into clock gates
are not routed as leaf nets, and that suspicion is ruled out.

2.2 Guides and wires
--------------------

Every trunk net whose pins lie in more than one global-route cell (0.57 um
square) has its guides on M5 to M7, with M1 to M4 only in the cells that
hold its pins. The five nets whose pins share one cell get guides on M1 and
M2 only. The detailed router reads guides as a cost, not a limit, and the
misses fall into three classes. ``scripts/trunk_classes.tcl`` sorts each
offending net into its worst class. Its result on run 12's routed database
is given below.

==========  ====  ============  ===================================================
Class       Nets  Worst reach   Cause
==========  ====  ============  ===================================================
jog         134   10.781 um     M5 to M4 to M5 jogs between two M5 tracks, in cells
                                without a pin of the net and off its guides
pin cell    160   1.548 um      M2 to M4 wires inside a cell that holds a pin of the
                                net, joining the pin to an M5 track or to a nearby pin
local       1     0.375 um      no guide on M5 to M7 at all
clean       70    —             every shape under M5 within 0.27 um of a pin
==========  ====  ============  ===================================================

Trunk wire under M5 was 563 um, against 7,050 um on M5 to M7. A typical
jog, on ``clknet_0__057728_`` (whose guide there is M5 alone, x 72.96 to
73.53 um)::

   low M4 wire 73.104 182.4 73.32 182.424
   low M4 via  73.093 182.4 73.139 182.424
   low M4 via  73.285 182.4 73.331 182.424

3. Attempts, judged on the trunk nets alone
============================================

Each idea was tried on run 12's global-route database with every signal
net held out as a special net, so that only the 365 trunk nets were routed
(8 threads, 5 to 13 minutes a try). The first row routes the trunks alone
without any change, and shows that the misses do not come from competition
with signal nets.

================================================  =========  ===========  ======================  ===========
Try                                               Offending  Worst reach  jog, pin cell, local    Under M5
================================================  =========  ===========  ======================  ===========
Trunks alone, no change                           296        11.001 um    132, 163, 1             555 um
M6 guides over every M5 guide, M5 and M6 guides   293        10.781 um    124, 169, 0             553 um
for the five local nets
M2 to M4 blocked outside 0.24 um around every     147        7.702 um     44, 102, 1              360 um
trunk pin
The same with 0.14 um windows                     108        7.606 um     34, 73, 1               280 um
The same with 0.10 um windows                     —          —            —                       —
================================================  =========  ===========  ======================  ===========

Extra guides change nothing, because the router leaves its guides at a
small cost. Obstructions on M2 to M4 outside windows around the trunk pins
bind it, but the windows of all trunk pins are open to every trunk net.
The remaining jogs and pin-cell wires run through the window of another
trunk's pin, where a trunk passes over a clock buffer or a row of clock
gates. With 0.10 um windows the router still had 285 violations after two
iterations, and the try was stopped.

Windows of one net alone need the trunks in batches whose windows do not
touch (five batches of 111, 162, 82, 7 and 3 nets). A second
``detailed_route`` in the same session failed twice on the batch approach:
once with ``DRT-0218 Guide is not connected to design`` on clock-gate
outputs, and once with ``DRT-0053 updateGCWorker cannot find frNet``. The
same batch routed alone in a fresh session passed its guide checks, so
each detailed route now runs in a session of its own.

Holding the routed trunks while the signal nets route was tried on a 35 um
square with 4,236 signal nets. Each trunk becomes a special net with its
wire copied into special wiring, and its own wire is detached, because the
router rewrites the wire of every net it reads. The signal nets routed with
0 violations, and the trunks had 29,646 shapes before and after.

4. The flow
===========

The route stage (``flow/route_trunks.tcl``, ``flow/route_batch.tcl``,
``flow/route_recheck.tcl`` and ``flow/route.tcl``, with the procedures in
``flow/trunk_route.tcl``) now runs in four steps, followed by the repair
stage (``flow/route_repair.tcl``), each detailed route in a session of its
own:

1. The trunk nets route alone, with M2 to M4 open only within 0.14 um of
   a trunk pin.
2. Every trunk with a shape under M5 beyond 0.27 um of its own pins is
   routed again, in batches whose 0.2 um windows do not touch, with only
   the batch's own windows open. The other trunks are held.
3. A trunk that still misses goes round once more, with the largest window
   up to 0.14 um that keeps the windows of its own pins apart. Pins closer
   than 0.18 um may share a window, since a wire between them reaches at
   most the gap and a pin's width beyond either pin.
4. The signal nets route around the held trunks, which are released
   afterwards. This route ends at its 30th iteration (section 7).
5. The repair stage routes again any signal net still in violation, with
   the trunks held (section 7).

Both windows lie inside the rule's 0.27 um, with room for the spacing to
the obstruction. The global route and its repair are a stage of their own
(``flow/global_route.tcl``), unchanged.

5. Run 13
=========

Run 13 is the route stage of the new flow on run 12's global-route
database, whose scripts are unchanged (``flow/global_route.tcl`` holds
the first half of run 12's route script), followed by the ECO and finish
stages. The steps were run by their scripts, 8 threads each, in a clone
of the repository. The trunk steps ran as listed below.

===================  ==============  ========  =======================================
Step                 Commit          Time      Result
===================  ==============  ========  =======================================
Trunks, first pass   ab60ae4         10.9 min  108 of 365 trunks leave their windows
Round 1, 3 batches   ab60ae4         4.6 min   71, 33 and 4 nets, 0 violations each,
                                               6 trunks still miss, up to 0.429 um
Round 2              66e803b         0.8 min   6 nets at 0.14 um, 0 violations,
                                               1 trunk still misses, 0.292 um
===================  ==============  ========  =======================================

Round 2 first ran at 0.1 um (commit ab60ae4) and kept six M4 spacing
violations to the obstructions through every iteration, so it was stopped
after 3 minutes. Its batch file was then set to 0.14 um, which is what
commit 66e803b writes, and the round ran again. The first pass and round 1
gave the same counts in an earlier try at commit 4789a71, so those steps
repeat exactly.

The one trunk left is ``clknet_3_7__leaf_clk_cam_regs``. It joins its
driver to a dummy load 0.236 um away by an M2 wire that reaches 0.292 um
beyond the driver's pin::

   FAIL clock_layers   1 of 365 trunk nets leave M5-M7, reaching up to
        0.292 um from a pin of their own (20194 pin access shapes within
        0.27 um of a pin) clknet_3_7__leaf_clk_cam_regs

At 0.14 um the two pins' windows touch. Commit 0d7b788 gives each net of
round 2 the largest window up to 0.14 um that keeps its pins' windows
apart, 0.108 um for this net. Run again on the trunk database of run 13
after round 1, round 2 then routed the six nets with 0 violations and the
rules report passed all three rules on the trunks::

   PASS clock_layers   0 of 365 trunk nets leave M5-M7, reaching up to
        0.000 um from a pin of their own (20205 pin access shapes within
        0.27 um of a pin)
   PASS padding        0 of 23966 cells with five or more signal pins lack
        a free site on a side
   PASS tracks_M6      0 of 38168 M6 shapes on a reserved track (781
        tracks, one in 4)
   PASS tracks_M7      0 of 34600 M7 shapes on a reserved track (521
        tracks, one in 4)

That database was not routed further. Run 13 went on from the state with
one trunk left.

The signal routing of run 13 started at 00:11:59 with the trunks held and
was still in its detailed route, at one violation after 50 iterations, when
this record was written. The ECO, finish, views and sign-off steps follow
it in the same script. No figure of them is recorded here, and the timing,
skew, IR drop and slew of a database with the new trunk routing are not
yet known.

6. Run 14: the signal route on the passing trunk database
=========================================================

Run 14 is the signal route (``flow/route.tcl`` of commit 840a07d, with the
router stopped at its 30th iteration and a violation report written each
iteration) on the trunk database that passed all three rules in section 5,
that is run 12's global-route database after the trunk steps of commit
0d7b788. It ran on 6 threads beside other runs, from 04:17 to 07:22 UTC
(10,892 s with extraction and reports).

The violations after each iteration, from the router's log, were::

   31150 7462 6334 960 617 556 455 399 375 301 174 143 95 90 83 74 70 70
   28 25 19 15 13 13 13 13 9 9 8 8 8

Eight violations remained, all within 1.5 by 2.5 um at x 14.4 to 15.4 um,
y 81.3 to 83.7 um, near the west edge: one metal spacing, three shorts
and four end-of-line entries on M2 and one short on M4, between signal
nets (``s2_data[204]``, ``s2_data[235]`` and five others) and, for the M4
short, VSS. No trunk net is among them. The flow's figures on extracted
parasitics, before the ECO stage, were::

   func   clock slew ss        67.0 ps
   func   setup WNS ss         11.5 ps
   func   hold WNS ss          17.4 ps
   func   hold WNS ff           4.7 ps

The project's rules report and clock skew check, run by hand on the routed
database (``6_route.odb``, the trunks released) in a folder of their own,
gave::

   PASS clock_layers   0 of 365 trunk nets leave M5-M7, reaching up to
        0.000 um from a pin of their own (20205 pin access shapes within
        0.27 um of a pin)
   PASS padding        0 of 23966 cells with five or more signal pins lack
        a free site on a side
   PASS tracks_M6      0 of 58403 M6 shapes on a reserved track (781
        tracks, one in 4)
   PASS tracks_M7      0 of 38807 M7 shapes on a reserved track (521
        tracks, one in 4)
   PASS skew_clk_ss            69.6 ps over 9973 registers, arrivals 303.6
        to 373.2 ps, limit 80 ps
   PASS port_skew_clk_ss       68.4 ps over 1250 registers

So the trunk rule holds once the signal nets are routed around the held
trunks, and the register skew at SS fell from run 12's 76.2 ps to 69.6 ps.
This database is not signed off: it keeps eight router violations and
had no ECO, fill or sign-off run.

==================================  ============  ============  ========
Figure                              Run 12        Run 14        Limit
==================================  ============  ============  ========
Trunk nets off M5 to M7             295 of 365    0 of 365      0
Worst reach below M5                10.781 um     0.000 um      0.27 um
Register skew, SS (own check)       76.2 ps       69.6 ps       80 ps
Setup WNS at SS, flow, extracted    +4.0 ps       +11.5 ps      0
Hold WNS at FF, flow, extracted     +6.1 ps       +4.7 ps       0
Router violations at the end        0             8             0
Detailed route                      45 it.,       30 it.,       —
                                    2 h 10 min    about 3 h
                                    (8 threads)   (6 threads)
==================================  ============  ============  ========

The setup and hold figures are the flow's, both corners in one session,
before the ECO stage; they are not sign-off figures. The detailed-route
time of run 14 was measured with other runs on the machine.

6.1 Run 14 carried on to sign-off
---------------------------------

Run 14's database was then taken through the repair stage of commit
2b0718e and the ECO and finish stages, by their scripts on 4 threads, and
``signoff run signoff/bantry_vsu.toml`` (without ``--record``) read the
result in a folder of its own:

- Repair: one round routed the 7 signal nets of the 8 violations again
  (VSS left alone), and the router ended with 0 violations after 8
  iterations (3,319 s). Rounds 2 and 3 found nothing to do.
- ECO: 43 pins over the slew limit on extracted parasitics; 3 drivers were
  swapped to SLVT and 18 pins stayed over, since the drivers of the three
  nets left (``net8577``, ``net7973`` and ``net8209``, fanouts 33, 16 and
  83) are SLVT buffers already. Setup +11.6 ps at SS, hold +5.8 ps at FF
  (flow figures).
- Sign-off: **FAIL**, on two checks:

  - ``electrical``: slew over 320 ps on 18 pins at SS (worst 331.7 ps),
    15 at TT and 35 at FF (worst 340.7 ps), in both modes, all on the three
    nets above;
  - ``drc``: 23 markers in three rules that stock blocks do not break,
    M3.S.6 (5), M4.S.2 (14) and M5.S.2 (4). Each marker touches a shape of a
    trunk net (for example ``clknet_0_clk_cam`` and
    ``clknet_1_1__leaf_clk_cam`` at x 60.7 to 61.5 um, y 85.1 to 85.2 um).
    The router reported no violation there. The trunks were special nets
    while the signal nets routed, and the likely cause, not yet confirmed,
    is that the router does not check these spacings between a special
    net's shapes and a signal net as it does between two signal nets.

  ``slack`` (36 of 36), ``ir`` (2.47% on VSS, 2.06% on VDD), ``lvs``,
  ``grid``, ``macros``, ``power``, ``parasitics``, ``corners``, ``bench``,
  ``coverage`` and ``mutants`` passed.

The release run (run 15, record *Release 1.0*) repeated this database and
its sign-off reached the ``routing`` check, which run 14's had not reached
when this record was written. It fails with 252 rule violations (corner
spacing, end-of-line keep-out and spacing, metal spacing on M2 to M5), each
between a clock net and a signal net. The flow's router had listed none of
them after the repair stage.

These misses come from the new routing, and none was seen before sign-off.
The slew limit is met in run 12 with 1.7 ps to spare (318.3 ps), so these
three nets had little room. The spacing markers and the rule violations
need the trunks to be checked as ordinary nets once the signal nets are
routed. A try of that, a detailed route of the repaired database with
nothing held (which may also move trunk wires, so the rules report must be
read again after it), was started on run 14's database but had not ended
when this record was written.

7. The repair stage
===================

Run 13 held one violation from the 21st to the 50th iteration, and run 14
held eight from the 28th to the 30th, so further iterations of the full
route buy little. The signal route now ends at its 30th iteration, and a
repair stage (``flow/route_repair.tcl``, ``make repair``) takes the signal
nets that the router's report names, destroys their wires and routes them
again on the routed database in a session of its own, with the trunks held
and every other wire in place. It runs up to three rounds, each reading the
report of the round before. With no violation it only copies the database.

On a test with three signal nets of run 12's routed database, the router
stopped in its first round with ``[ERROR DRT-1231] Pin
u_line_cam.g_line\[61\].line\[31\]$_DFF_P_/SI does not have access point``, on a
net that had not been touched. A failed ``detailed_route`` gives Tcl only the
message id, so ``flow/route_repair_access.sh`` reads such pins from the
round's log and hands their nets to the next round; any other failure stops
the stage. The next round of that test first failed because the pin's name
had lost its backslashes, which commit 2b0718e fixed. That test was then
stopped to give its cores to the release run. Run 12's database was routed
without held trunks, so holding them there raised 102 new end-of-line
violations in the first round's first iteration; on a database routed
around held trunks that does not arise.

8. Trunks checked as routed nets, and the slew split
====================================================

8.1 The cause of the spacing misses
-----------------------------------

Run 15's sign-off found 252 rule violations and 23 DRC markers, each
between a trunk net and a signal net, where the router had reported none.
The trunks were special nets while the signal nets routed, and the router
keeps clear of a special net's shapes without checking end-of-line, corner
and parallel-run spacing against them. The router also has a mark for
routed wires that it is not to rip up: a wire whose paths are FIXED. It
then reads the net as an ordinary routed net and checks every rule against
it; with any FIXED net present it also treats its whole run as
incremental.

``flow/wire_type.tcl`` writes a routed net's wire again with every path
FIXED, or ROUTED, and compares the new wire's raw stream with the old one
entry by entry, so that nothing but the type bits of the paths changes.
It passed on all 365 trunk nets both ways. The bad-input case
``wire_type_altered`` reads the stream back altered by one unit after a
writing, and the comparison refuses it (seen failing:
``FAIL wire_type net clk: the wire written as FIXED differs from the one it
replaces``).

A test on run 15's repaired database (``6_repair.odb``) wrote the 365
trunk wires as FIXED, cleared the special marks, read the global route's
guides for the signal nets and ran one incremental detailed route, 8
threads. The router found 150 violations in its first iteration and left
148, 148 and then 0 after its fourth (19.5 min). So the misses were the
special-net hold, and a route with the trunks FIXED mends them. That test
did not compare the trunk wires before and after; from run 17 on, each
repair round counts the trunk nets whose wires the router changed
(FLW-75), since a FIXED mark does not bind the router.

8.2 The slew misses
-------------------

The three nets over the slew limit in runs 14 and 15 are long nets with
many loads, and the wire sets their slew, not the driver. On run 15's
extracted parasitics at SS, after the ECO stage's swaps (drivers SLVT):

==============  ======  ==========  =================  =================
Net             Loads   Driver      Slew at driver     Worst load slew
==============  ======  ==========  =================  =================
``net8577``     32      BUFx6f      52 ps              331.7 ps
``net7973``     15      BUFx5       70 ps              331.0 ps
``net8209``     82      BUFx10      45 ps              321.3 ps
==============  ======  ==========  =================  =================

(The driver slews are those of ``report_checks`` through each driver; the
load slews those of the ECO stage's slew report, with the margin's limit
of 304 ps.) A stronger driver
cannot mend that. ``flow/route_split.tcl``, the first step of the repair
stage, reads the signal route's extracted parasitics, takes every net with
a pin over 304 ps (the ECO stage's 5% margin below 320 ps) at either
corner, and cuts its loads into two halves across the axis of their larger
spread; a buffer of the driver's own cell drives the half farther from the
driver, from that half's centre. Only the new buffers are legalised, with
every other cell locked, and the script stops if any other cell moved. On
run 15's routed database it split exactly these three nets (7 of 15, 16
of 32 and 41 of 82 loads moved to the new buffers, each buffer within
0.7 um of its target).

8.3 The repair stage now
------------------------

The repair stage (``make repair``) runs the slew split, then its rounds.
In every round the trunk wires are FIXED rather than special. Round 1
always routes, since the spacing to the trunks shows only in a route with
them FIXED: the signal nets of the signal route's violation report and
both nets of each split lose their wires and are routed again, and the
router checks the whole block. The nets of a split, which global route
never saw, get guides in the global router's form: a via stack in each
pin's 0.57 um cell and one-cell strips from the driver to each load.

The first try of this stage on run 15's build (commit 2cf886b) gave the
split nets one box guide around all their pins and cleared the trunks'
guides. The router stopped in its first guides-tiles iteration, the
fourth, with ``vector<bool>::_M_fill_insert`` (std::length_error), at 45
violations. That iteration makes each guide that meets a violation the area
of a worker, and the boxes were up to 60 um wide. Commits 2a4cad8 (the
trunks keep their global-route guides) and 428e316 (guides in the global
router's form) followed, and run 16 used them.

8.4 Run 16: the repair stage on run 15's routed database
---------------------------------------------------------

Run 16 was ``make signoff THREADS=8 ROUTE_THREADS=12`` at commit 428e316 in
a copy of run 15's build folder, so that the stages up to the signal route
were taken as built (their inputs' hashes were unchanged) and the run began
at the repair stage. The slew split gave the same three nets as on run 15
above. Round 1 routed the violation nets and the split nets with the
trunks FIXED: the router's first iteration found 1,123 violations and its
second 231, and it then stopped with DRT-1231 on the pin
``u_compact_xbar.s3_packed\[189\]$_DFF_P_/SE`` (net ``net12679``), a
net the round had not touched. ``flow/route_repair_access.sh`` handed that
pin's net and the split nets to round 2, which routed 14 nets again:
1,150, 229, 231, 46, 46, 16 and 13 violations after its first seven
iterations. The fifth iteration was the guides-tiles one in which the first
try had stopped; it passed. The machine was shut down during round 2's
eighth iteration, so run 16 has no repaired database, no ECO, finish or
sign-off result, and no figure of it stands in the tables.

8.5 Run 17: the repair stage through to sign-off
------------------------------------------------

Run 17, the release run (record *Release 1.0*), rebuilt every stage from
a clean checkout and repeated run 15 up to the signal route and run 16
through round 1 and the first seven iterations of round 2. Round 2 then
went on to 0 violations in its 48th iteration, and its router changed
none of the 365 FIXED trunk wires (FLW-0075: 0 of 365). Round 3 had
nothing to route. The ECO stage read no slew violation, and sign-off's
``electrical`` check passed (worst slew 299.8 ps at SS, 311.1 ps at FF).

==========================  ============  ============  ================
Figure                      Run 12        Run 15        Run 17
==========================  ============  ============  ================
Trunk nets off M5 to M7     295 of 365    0 of 365      0 of 365
Register skew at SS (own)   76.2 ps       69.5 ps       69.6 ps
Setup, func, SS             +14.9 ps      +11.6 ps      +11.7 ps
Hold, FF                    +7.4 ps       +10.0 ps      +9.9 ps
IR drop                     2.47%         2.47%         2.47%
Worst slew, SS              318.3 ps      331.7 ps      299.8 ps
Routing check               0             252           33
DRC markers (judged rules)  0             23            5
Route and repair time       11,545 s      7,397 s and   4,684 s and
                                          1,685 s       4,027 s
==========================  ============  ============  ================

(The setup, hold, IR and slew figures are the sign-off command's, the skew
the own check's. Run 15's times were taken with other runs on the
machine.)

The special-net hold's classes are gone: no end-of-line keep-out,
end-of-line spacing or plain spacing violation is left. What is left is
one kind, corner spacing, 33 violations with a trunk net on one side (27
on M3, 3 on M2, 3 on M4), and the five DRC markers (M3.S.6,
corner-to-corner spacing of 20 nm) lie at five of them, between the M3
landing of a trunk net's VIA34 and a signal net's M3 wire end or VIA23.
The repair rounds' router, which saw the trunks FIXED, reported none of
them. The likely cause is that it does not check corner spacing where one
shape is FIXED; this is a hypothesis, to be tested by a detailed route
of the repaired database in which the trunks are not FIXED.
Two OpenROAD issue threads point the same way: in #3967 a maintainer
writes that the detailed router checks the shapes it creates and not
pre-existing ones, and #11326 traces a spacing check of the router's
FlexGC that returns without a marker where neither shape is a route.
Neither names corner spacing against FIXED wires.

8.6 Run 18: the keep-out stage
------------------------------

**Diagnosis on run 17's repaired database.** ``scripts/diagnosis/router_check.tcl``
ran the router over the whole of run 17's ``6_repair.odb`` with every wire
in place, one iteration at 6 threads, once with the trunk wires FIXED and
once ROUTED (5 minutes each, side by side). Both ended with 0 violations;
with the trunks ROUTED the router changed the wires of 29 of the 365 trunk
nets, with them FIXED none. The router's iteration routes again inside each
of its workers, so this shows what the router makes of the block, not a
check of the old geometry, but either way it reports no corner spacing
violation where sign-off found 33. The hypothesis of section 8.5 (FIXED
hides them) is not borne out: the router does not find this class with
the trunks FIXED or not, and is not relied on for it.

A try with a non-default rule of double spacing on M2 to M4 for the FIXED
trunks and the 30 signal nets of the pairs routed again was stopped by
hand after three iterations (467, 28 and 5 violations): its first
iteration showed no rise in spacing violations against the trunks' many
neighbours at the plain spacing, so the router did not hold other nets to
the trunks' rule (an inference from the counts, not traced in the code).

The shapes at three of the pairs, read from run 17's final database:

- ``net8790`` and ``clknet_0_u_line_cam.clk_line[52]``: the trunk's M3
  landing of its VIA34 and the signal's M3 landing of a VIA23 on the next
  track, 18 nm apart across and 2 nm along, 18.1 nm corner to corner
  against the 20 nm of M3's corner spacing rule; ``net8852`` on the same
  trunk, 18 and 8 nm (19.7 nm);
- ``net10288`` and ``clknet_0__005580_``: 18 nm across and 20 nm along;
- ``_019388_`` and ``u_line_cam.clk_line[54]`` on M4: 74 nm along and
  24 nm across from the trunk's M4 landing (M4's corner spacing rule is
  40 nm, with a corner-only reach of 48 nm).

``scripts/diagnosis/trunk_neighbours.py`` counted on run 17's final
database 1,741 signal nets with an M2 to M4 shape within 20 nm (M2, M3)
or 40 nm (M4) of a trunk shape of the same layer, as boxes, and 1,768
within 27 and 48 nm; 30 of the 32 signal nets of the 33 pairs are among
the second, all but the two M4 nets above.

**Fix: a keep-out stage** (``flow/route_keepout.tcl``, ``make keepout``,
between the repair and ECO stages). Each trunk is held as a special net
with its own shapes and, on M2 to M4, each shape grown by a margin: 9 nm
on M2 and M3 (so that a signal wire end on the next track, held at the
18 nm spacing from the grown shape, stands at least 24.6 nm beyond the
trunk's corner, over the 20 nm rule, and 27 nm end to end, over the
25 nm end-of-line keep-out) and 24 nm on M4 (48 nm beyond the end on the
next track, over 40 nm, and 48 nm end to end). The signal nets with a
shape within spacing plus margin of a trunk shape (27 nm on M2 and M3,
48 nm on M4) are routed again; every other net keeps its wire. The
trunks then get their own wires back, and the stage stops if any differs
from before.

**Run 18** carried run 17's build on at commit 8bb349e (no input of an
earlier stage changed; ``make signoff`` rebuilt only the keep-out stage
and those after it):

- Rounds 1 and 2 selected 1,768 signal nets (12,745 grown shapes on 365
  trunks). Each stopped in the router's third iteration with DRT-1231, on
  ``u_line_cam.g_line\[49\].line\[8\]$_DFF_P_/SI`` and then on
  ``u_line_align.s4_image\[149\]$_DFF_P_/SI``, pins of nets that were
  not selected and lie more than 0.3 um from any trunk shape;
  ``flow/route_keepout_access.sh`` handed each pin's net to the next
  round, which repeated the stopped one with it.
- Round 3 routed the 1,770 nets: 21,678 violations after the first
  iteration, 4,813 after the second, 373 after the fourth, 4 from the
  seventeenth to the 52nd (2,131 s). The 4 are one pair on M2,
  ``_057700_`` against the held shapes of ``delaynet_1_clk``, where the
  two nets' pins sit side by side: the real shapes stand 44 nm apart end
  to end on one track, and the router counted the spacing to the grown
  shape.
- Round 4 routed ``_057700_`` again, with the same 4 violations after 44
  iterations (505 s).
- On the stage's database, the same count as above gives 0 signal nets
  within 20 and 40 nm, and 0 within 27 and 48 nm, of a trunk shape.
- The ECO stage then read setup +6.9 ps at SS (flow, extracted, both
  corners in one session; run 17: +11.7), hold +4.5 ps at FF, 0 slew
  violations, and swapped 2 cells for slew.

**Run 18's sign-off** (``signoff run ... --record``, inside ``make
signoff`` on the same build, started 20:53 UTC): ``SIGNOFF FAIL``, 25
checks passed, ``routing`` and ``electrical`` failed.

- ``drc`` passed (3 of 3 items; run 17: 5 markers of M3.S.6).
- ``routing``: 4 violations, against 33 in run 17. Corner spacing on M4, 1,
  between two trunk nets, ``clknet_0_u_line_cam.clk_line[22]`` and
  ``u_line_cam.clk_line[22]``, whose M4 via landings stand 50 nm apart
  along and 24 nm across (both nets were held while the trunk steps routed
  each; it was among run 17's 33, and no signal net is involved). End-of-line
  keep-out on M5, 3 markers, ``_051138_`` against ``clknet_0_clk_check_regs``:
  the signal net, routed again in the keep-out stage, ends on M5 66 nm
  below the M5 landing of the trunk's VIA56 on the same track. The keep-out
  grows the trunks' shapes on M2 to M4 only, and the router does not check
  end-of-line rules against the held shapes.
- ``electrical``: 27 pins over the 320 ps slew limit at FF, all far loads
  of ``net6809`` (110 loads; worst 326.4 ps at ``_082478_/B``); run 17 read
  311.1 ps at FF. The ECO stage had seen 306.7 ps and swapped the driver
  ``place6809`` to SLVT: its session read the SPEF once, without a corner,
  and the parasitics did not reach the fast corner. A session of OpenSTA
  with the FF libraries and sign-off's SPEF read 326.4 ps with the SLVT
  driver and 328.9 ps with the LVT one, so the wire, not the driver, sets
  this slew.
- Setup ``func`` +7.2 ps at SS, +238.2 at TT, +313.2 at FF; ``shift``
  +855.6 ps; hold +21.3, +14.9 and +9.5 ps. IR drop, power, clocks, lvs
  and the rest passed as in run 17.

**Run 19** carried the same build on at commit ace6b7e (with 7141699
for the pending list before its sign-off): the keep-out stage, whose
inputs had changed, and the stages after it were built again.

- The extraction session wrote the repaired database's SPEF (2 min).
  Round 1's split, with each corner reading it, found one net over 304 ps:
  ``net6809`` (311.1 ps at FF), whose 55 far loads of 110 went to a
  BUFx10 at 79.056, 114.480 um (``slew_split_11_22111``).
- Rounds 1 and 2 stopped with DRT-1231 on the same two SI pins as in run
  18. Round 3 routed 1,772 nets (the 1,768 selected, the split's new net
  and the two pins' nets) from 21,690 violations after the first
  iteration to 4 after the last, the same held-shape pair on M2 as in run
  18 (2,603 s); round 4 routed ``_057700_`` again and left the 4 (497 s).
  Trunk wires given back unchanged in every round.
- The check round, with the 365 trunk wires FIXED and no wire destroyed,
  found 3 end-of-line keep-out violations on M5 (the pair of run 18's
  sign-off) and mended them in its fourth iteration; 0 of 365 trunk wires
  changed (332 s). Keep-out stage, 21:23 to 22:43 UTC.
- ECO, reading the SPEF for each corner: setup +7.8 ps at SS, hold +8.9 ps
  at FF, 0 slew violations, no swap.

Run 19's sign-off (``make signoff``, started 22:47 UTC, ``--record``):
``SIGNOFF OPEN bantry_vsu (not signed off): 26 passed; open: routing``.

- ``routing``: 1 violation, the trunk-to-trunk corner on M4 of runs 17 and
  18 (``clknet_0_u_line_cam.clk_line[22]`` and ``u_line_cam.clk_line[22]``),
  open under its pending row. The end-of-line pair on M5 is gone.
- ``electrical`` passed: worst slew 301.4 ps at SS, 273.7 at TT, 289.1 at FF.
- ``drc`` passed (3 of 3 items, the deck on 59 of 294 windows).
- Setup ``func`` +7.8 ps at SS, +240.5 at TT, +313.2 at FF; ``shift``
  +855.6 ps; hold +21.2, +14.6 and +9.6 ps. IR drop 2.47% on VSS (17.3 mV),
  2.06% on VDD. Power 88.79 mW.

==========================  ============  ============  ============
Figure                      Run 17        Run 18        Run 19
==========================  ============  ============  ============
Routing check               33            4             1
DRC markers (judged rules)  5             0             0
Worst slew, FF              311.1 ps      326.4 ps      289.1 ps
Setup, func, SS             +11.7 ps      +7.2 ps       +7.8 ps
Hold, FF                    +9.9 ps       +9.5 ps       +9.6 ps
IR drop                     2.47%         2.47%         2.47%
Signal nets near a trunk    1,741         0             1
==========================  ============  ============  ============

(The last row counts, with ``scripts/diagnosis/trunk_neighbours.py`` on
each final database, the signal nets with an M2 to M4 shape whose box,
grown by 20 nm on M2 and M3 and 40 nm on M4, overlaps a trunk shape of the
same layer. Run 19's one is ``_051138_``, which the check round routed
again with the trunks FIXED and no keep-out; sign-off's routing check
reports nothing at it. The check round is not held to the keep-out, a
weakness of this stage.)

Run 19's own checks (``scripts/run_checks.sh`` inside ``make signoff``, on
the same ``6_final.odb``) all passed: the rules report with 0 of 365 trunk
nets off M5 to M7, register skew 71.0 ps at SS and 51.3 ps at FF, idle
power 13.6%, SLVT share 1.2% (915 of 77,779 cells), scan shift on all
eight chains, the views read back, reset without X and the outline.

What is left is one violation that no stage addresses: the two trunk nets
of one clock gate's subtree, each routed by the trunk steps while the
other was held as a special net, put M4 via landings 50 nm apart along
and 24 nm across, and sign-off's router reads that as corner spacing.
Every later stage keeps trunk wires as they are. Mending it means routing
one of the two trunks again under the trunk steps' windows with the
other FIXED; not tried in this session.

8.7 Patches, and the mend stage
-------------------------------

**Diagnosis on run 19's final database.** Sign-off's box of the one
routing violation is a line, x = 85.765 um from y = 63.960 to 63.984 um on
M4: one shape of each net ends at that x. The DEF of the net
``u_line_cam.clk_line[22]`` carries two patches at its M4 landing at
(85.692, 63.996) um, ``RECT ( 0 -12 61 12 )`` and ``RECT ( 61 -12 73 12
)``: rectangles that the router adds where a landing is short of the
minimum area (0.002 um² on M4). They take the landing to x = 85.765 um,
where the M4 landing of ``clknet_0_u_line_cam.clk_line[22]``'s VIA45 starts
on the next track, 24 nm below: corner to corner at 0 nm along and 24 nm
across. A dump with the database's path iterator (``dbWirePathItr``), as
``signal_shapes`` and ``hold_routed_net`` read a wire, showed the landing
only to x = 85.715 um: the iterator does not return patches. So the trunk
steps held each trunk as a special net without its patches, the keep-out
stage selected and grew trunk shapes without them, and the rules report
did not count them. The patches are in the wire's operations (a path of
their own: the layer, one point and four offsets), which
``wire_operations`` of ``flow/wire_type.tcl`` already decodes;
``scripts/wire_patches.tcl`` turns them into shapes.

**The rules report with patches.** ``scripts/rules_report.tcl`` now counts
each trunk net's patches as its shapes, and each signal net's on the
reserved tracks. Run on run 19's final database, it fails the trunk rule
on one net, where run 19's own check passed::

   clock net delaynet_15_clk: 1 shapes off M5-M7, up to 0.287 um from a pin,
   first M4 (51.276, 173.856) to (51.337, 173.880)
   FAIL clock_layers   1 of 365 trunk nets leave M5-M7, reaching up to
   0.287 um from a pin of their own (22572 pin access shapes within 0.27 um
   of a pin) delaynet_15_clk

Run 17's final database (release 1.0) gives the same line. The earlier
statements that the trunk rule held on runs 17 and 19 rest on a report
that did not read patches; counted with them, both break it on one net by
17 nm. The new bad-input case ``trunk_patch`` appends a patch on M4 to a
trunk's M5 wire 1 um from its pins, which only a report that reads patches
sees; on run 19's database the report fails it (``PASS trunk_patch``, the
``clk`` patch reported at 10.246 um).

**The mend stage** (``flow/route_mend.tcl``, ``make mend``, between
keep-out and ECO) routes again, under the trunk steps' conditions, one net
of each pair of trunks whose M2 to M4 shapes, patches counted, stand
within spacing plus the keep-out margin of each other without a parallel
run, the one with fewer pins, and every trunk with a shape below M5
outside its access window. Every other net is held as a special net with
its wire and patches, the other trunks grown by the keep-out margins; M2
to M4 are blocked outside 0.2 um pin windows. A new wire stands only if it
stays in its access window, the router names it in no violation and it is
in no such pair; else the old wire is given back. A signal session then
routes again the signal nets within spacing plus margin of the new
shapes, with the trunks held and grown (eight iterations), and a check
session lets the router check the block with the trunks FIXED.

Sessions tried on a copy of run 19's keep-out database, 6 threads, each
judged at its router report before the next was written:

=========================================  ===================================
Session                                    Result
=========================================  ===================================
Trunks; only signal nets near them held    1,944 violations after the first
(0.14 um windows)                          iteration, 1,940 after the second,
                                           end-of-line classes between held
                                           and unheld signal nets; stopped
Trunks; every other net held, 0.14 um      5 violations left (shorts and
windows                                    spacing at the obstructions' edges
                                           and grown shapes);
                                           ``u_line_cam.clk_line[41]`` off its
                                           window
Same, 0.2 um windows                       2 violations, both
                                           ``u_line_cam.clk_line[41]``; new
                                           wires on 5 of 7 nets, the old ones
                                           back on ``clk_line[41]`` and
                                           ``delaynet_3_clk`` (256 s)
Signals, every trunk's patches grown       13 nets: 1,485, 326, 309, 308
                                           violations; stopped
Signals, only the new trunks' patches      13 nets: 1,197, 38, then 20 to the
grown                                      ninth iteration, 26, 84 and 328 by
                                           the 26th; stopped, and the session
                                           ends at the eighth iteration since
Trunks with the signal nets near them      18 violations left, new wires on 1
grown too                                  of 7 (1,610 s); not used
=========================================  ===================================

**Run 21** carried run 19's build on at commit 38dd786 (``make signoff
THREADS=6 ROUTE_THREADS=6``; no input of the stages up to keep-out
changed, so the mend stage and those after it were built):

- Trunk session: 8 trunk nets routed again (7 of pairs, and
  ``delaynet_15_clk`` for its patch); 2 violations left, both at
  ``u_line_cam.clk_line[41]``; new wires kept on 6, among them
  ``u_line_cam.clk_line[22]`` and ``delaynet_15_clk``; old wires given
  back to ``u_line_cam.clk_line[41]`` and ``delaynet_3_clk`` (265 s of
  routing).
- Signal session: 14 signal nets within spacing plus margin of the new
  shapes, 1,287 violations after the first iteration, 22 after the last
  (against grown shapes and held trunks). Check session: 0 violations
  left, 0 of 365 trunk wires changed (380 s).
- ECO: setup +7.7 ps at SS, hold +8.6 ps at FF (flow), no swap.
- Own checks: the rules report, now counting patches, passes (0 of 365
  trunk nets off M5 to M7); register skew 70.9 ps at SS.

Run 21's sign-off: ``SIGNOFF FAIL bantry_vsu (not signed off): 25
passed; failed: lvs; open: routing``.

- ``routing``: the corner on M4 between ``clknet_0_u_line_cam.clk_line[22]``
  and ``u_line_cam.clk_line[22]`` is gone. 12 new violations: a short and
  6 end-of-line markers on M5 between ``clknet_1_0__leaf_clk_check``
  (new wire) and ``delaynet_3_clk`` (old wire given back), and 4 corner
  spacing violations on M5 between untouched trunks and the signal nets
  ``_015142_``, ``net6615``, ``net10613`` and ``s2_data[228]``.
- ``lvs``: the same short, ``clknet_1_0__leaf_clk_check`` to
  ``delaynet_3_clk`` on M5 at 73.404, 172.592 um.
- Setup ``func`` +7.7 ps at SS, +240.5 at TT, +313.3 at FF; hold +21.4,
  +14.6 and +9.2 ps; ``electrical``, ``drc``, ``ir``, ``clocks`` passed.

Causes, from the database: the two trunk nets were routed in one session,
each while the other's old wire was detached, and the stage gave
``delaynet_3_clk`` its old wire back without looking at the new wires
around it; the router saw neither net against the other afterwards
(both held, then both FIXED). A comparison of the wires before and after
the stage found 30 nets changed: the 6 trunks and 24 signal nets, where
the signal session had selected 14; the four nets in corner spacing on
M5 are among the 24. The signal session held only the trunks, so the
router was free to move any signal net, and its check with the trunks
FIXED does not see corner spacing against them.

Fixes (commits 8dcaaae and 8b6eaaf): a new trunk wire within its layer's
spacing of an old wire given back is given back too, until none is; and
the signal session holds every signal net that it did not select, so
that the router routes only the selected ones.

**Run 22** carried the same build on at commit 8b6eaaf (``make signoff
THREADS=6 ROUTE_THREADS=6``; the pending list of commit 7141699 still in
place for its sign-off):

- Trunk session: as in run 21, 8 nets routed again and 2 violations left;
  the old wires given back to ``u_line_cam.clk_line[41]`` and
  ``delaynet_3_clk``, and then to ``clknet_1_0__leaf_clk_check``, whose
  new wire stood within spacing of ``delaynet_3_clk``'s old one. New
  wires kept on 5: ``u_line_cam.clk_line[22]``, ``[37]`` and ``[50]``,
  ``clknet_0_u_line_cam.clk_line[0]`` and ``delaynet_15_clk``.
- Signal session, with 77,874 other signal nets held: 12 nets selected,
  948 violations after the first iteration, then 13, 1 and 0 (243 s).
  Check session: 0 violations, 0 of 365 trunk wires changed (370 s). Three
  trunk pairs stay within spacing plus margin, those of the three nets
  that kept their old wires (sign-off reports none of them).
- Compared with the keep-out database, 26 nets have another wire: the 5
  trunks, the 12 selected signal nets and 9 nets that the check session's
  router changed (8 signal nets and the clock leaf net
  ``clknet_2_0__leaf_u_line_cam.clk_line[57]``, which is not a trunk net).
- ECO: setup +7.7 ps at SS, hold +8.6 ps at FF (flow), no swap.

Run 22's sign-off inside ``make signoff``: ``SIGNOFF FAIL bantry_vsu (not
signed off): 26 passed; failed: routing``, where ``routing`` found no
violation and failed only on its stale pending row (``nothing fails under
the pending row bantry_vsu:routing: remove the row``). ``lvs``, ``drc``,
``electrical``, ``clocks`` and the timing checks passed. Setup ``func``
+7.6 ps at SS, +239.0 at TT, +313.5 at FF; ``shift`` +855.6 ps; hold
+21.8, +14.6 and +9.4 ps; worst slew 301.5 ps at SS, 273.7 at TT, 289.1
at FF; IR drop 2.47% on VSS, 2.06% on VDD; power 88.79 mW. Own checks:
rules 0 of 365 trunk nets off M5 to M7 with patches counted, register
skew 70.9 ps at SS, SLVT 1.2%, scan shift on all eight chains, views,
reset and outline pass.

==========================  ============  ============  ============
Figure                      Run 19        Run 21        Run 22
==========================  ============  ============  ============
Routing check               1             12            0
LVS                         pass          1 short       pass
Trunk nets off M5 to M7,    1 of 365      0 of 365      0 of 365
patches counted
Setup, func, SS             +7.8 ps       +7.7 ps       +7.6 ps
Hold, FF                    +9.6 ps       +9.2 ps       +9.4 ps
Register skew, SS (own)     71.0 ps       70.9 ps       70.9 ps
Worst slew, FF              289.1 ps      289.1 ps      289.1 ps
IR drop, VSS                2.47%         2.47%         2.47%
==========================  ============  ============  ============

(Run 19's trunk count is the rules report with patches, run afterwards on
its final database; its own check at the time read 0 of 365.)

Run 22's second sign-off run, on the same build with the pending list of
commit 5946928 (empty), ``signoff run --record``: ``SIGNOFF PASS
bantry_vsu: 27 passed``; ``routing`` passed, 6 of 6 items.

**Run 20** is ``make keepout`` from an empty build folder on a fresh
clone of commit a10f47e, to be carried on at the mend stage's commit.
Its logs matched run 17's to the end of the route stage but for the
detailed placement, which mirrored 17,432 cells against run 17's 17,431
(HPWL 487,119.6 against 487,119.8 um), and the tree's starting HPWL, 0.2
um apart; the route stage's log was the same but for times. Its keep-out stage was killed
in round 3 at 03:58 UTC by the kernel's out-of-memory killer (the router
at 17.6 GB), while run 22's sign-off and own checks ran beside it; it was
started again from the repaired database with ``make signoff`` at commit
5946928 (``make signoff THREADS=8 ROUTE_THREADS=12``, 04:15 UTC). Its
keep-out rounds gave the same counts as run 19's at every iteration
(round 3: 4 violations left, 2,957 s). The mend stage, at 12 threads,
did what it did in run 22 at 6: new wires on the same 5 trunk nets, the
old ones given back to the same 3, 12 signal nets routed again to 0
violations, the check session 0 violations and 0 trunk wires changed.
ECO: setup +7.6 ps at SS, hold +8.6 ps at FF, no swap.

Run 20's sign-off (inside ``make signoff``, ``--record``): ``SIGNOFF PASS
bantry_vsu: 27 passed``, both modes; ``routing`` 6 of 6 items. Setup
``func`` +7.6 ps at SS, +239.0 at TT, +313.5 at FF; ``shift`` +855.6 ps;
hold +21.8, +14.6 and +9.4 ps; worst slew 301.5 ps at SS, 289.1 at FF; IR
drop 2.47% on VSS, 2.06% on VDD; power 88.79 mW, the same figures as run
22. Own checks on the same database: rules pass (0 of 365 trunk nets off
M5 to M7, patches counted), register skew 70.9 ps at SS and 51.3 ps at FF,
idle power 13.6% (2.229 of 16.380 mW), SLVT 1.2%, scan shift on all
eight chains, views, reset and outline pass; ``make signoff`` exited 0.

What is left: three trunk pairs within spacing plus margin whose nets
kept their old wires (``u_line_cam.clk_line[41]``, ``delaynet_3_clk``
and ``clknet_1_0__leaf_clk_check``), which sign-off does not report; and
a release from run 20's build (the release check, the views record and
the integration notes), not made yet.

9. What was not done
====================

A picture of the trunk nets alone was not made, because the remaining
shapes under M5 are a few tenths of a micron long and do not show at the
scale of the block. The guide coverage file that the router writes
(``-output_guide_coverage``) was written in the M6-guide try but not used,
since the wire dumps showed the jogs off the guides directly.
