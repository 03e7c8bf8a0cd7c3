.. ===========================================================================
.. checks.rst : the project's own checks, good and bad inputs
.. ===========================================================================

######################################
Project checks on the finished block
######################################

1. Checks
=========

Beside the sign-off command, the targets that the command does not measure
are checked by the project's own scripts. ``scripts/run_checks.sh`` runs all
of them on one database and writes one line for each to
``$BUILD/reports/checks.txt``, followed by every item of the check. A check
passes only when its report holds every expected item exactly once, every
item passes and the script exits with status 0. A missing tool or report, an
unparsed line, a crash or a time-out fails it.

The checks and their limits are listed below.

============  ===============================  ==================================================  ====================
Check         Script                           Measures                                            Limit
============  ===============================  ==================================================  ====================
outline       ``outline.tcl``                  die aspect, utilisation at the floorplan, every     1.5:1 north-south,
                                               instance placed and inside the core, signal         46% within 1 point,
                                               shapes above M7, supply shapes on M3 to M7          M1 to M7, M8 and M9
vt_share      ``vt_share.tcl``                 SLVT cells among the standard cells                 35%
clock_skew    ``clock_skew.tcl``               spread of clock arrival over all leaves (register   80 ps
                                               and SRAM clock pins) and at the port registers,
                                               SS and FF each in a session
rules         ``rules_report.tcl``             clock trunk shapes off M5 to M7, a free site        none
                                               beside every cell with five or more signal pins,
                                               block shapes on the reserved M6 and M7 tracks
scan_shift    ``scan_shift.sh``                flush of all eight chains in the gate netlist,      none wrong,
                                               chain balance, ``ring_clk`` head of chain 7         2% balance
reset_x       ``reset_x.sh``                   unknown control outputs and SRAM enables in the     none
                                               48 cycles after both resets (Icarus, four-state)
power         ``power_activity.sh``,           idle against full-load standard-cell power at SS    15%
              ``power_ratio.tcl``              from netlist dumps of the workload windows
views         ``check_views.tcl``              every hand-off view read back in a fresh session,   none missing,
                                               pins of LEF, Liberty and netlist against the        no obstruction on
                                               database, SS slower than TT slower than FF on       a reserved track
                                               every clock-to-output arc, no LEF obstruction on
                                               a reserved M6 or M7 track
============  ===============================  ==================================================  ====================

The power windows are taken from the ``FIGURE`` lines of the testbench's
workload run on the RTL: full load from ``full_start_ns`` 1685 to
``full_end_ns`` 11693, idle from ``idle_start_ns`` 12342 to ``idle_end_ns``
14010. The netlist then runs the same workload once for each window, and the
cycles of each dump that lie in the testbench's own idle window are counted
as a cross-check. The full-load dump is cut to its first 2,222 ns (2,000
cycles) unless ``POWER_FULL_NS`` is set, and both reports say so, because the
whole window makes a dump of about 1.5 GB. The two windows are read in
separate sessions, since a second dump read into one session only overwrites
the pins that it names.

2. Databases
============

Each database was copied with its scan chain report into a folder of its
own and checked there. The databases are listed below by the runs of the run
table that made them.

==================  ========================================================  ===============
Database            Run                                                       Standard cells
==================  ========================================================  ===============
``4_place.odb``     a placement of the RTL at commit a32462a, before run 4    62,204
``5_cts.odb``       run 6, clock tree (commit 6718770)                        71,206
``6_final.odb``     run 8, routed and filled (commit 92a3819), the database   71,254
                    of the first full sign-off run
==================  ========================================================  ===============

3. Results
==========

The results of ``run_checks.sh`` on ``6_final.odb`` are listed below, with
the clock tree and placed databases where they add a figure. Run times are on
four threads of a shared machine.

============  ============  ===========================================================  ======  =========
Check         Database      Figure                                                       Result  Time (s)
============  ============  ===========================================================  ======  =========
outline       6_final       die 133.380 x 200.070 um (1.500:1), 46.7% at the floorplan,  pass    111
                            all instances in the core, no signal above M7, no supply
                            piece on M3 to M7 longer than 0.118 um
vt_share      6_final       0.8% SLVT (536 of 71,254 cells)                              pass    12
clock_skew    6_final       ``clk`` 82.3 ps at SS and 50.3 ps at FF, port registers      fail    241
                            68.3 and 43.6 ps, ``ring_clk`` 12.1 and 6.4 ps
clock_skew    5_cts         ``clk`` 86.5 ps at SS and 81.7 ps at FF (placement           fail    106
                            estimates)
rules         6_final       291 of 352 trunk nets leave M5 to M7, up to 12.0 um from a   fail    119
                            pin, padding held on 23,510 cells, 0 of 50,149 M6 and 0 of
                            36,125 M7 shapes on a reserved track
scan_shift    6_final       8 chains of 1,263 to 1,264 flops, 0.08% apart, none wrong,   pass    1,157
                            134 ``ring_clk`` flops ahead of the latch
scan_shift    4_place       8 chains of 1,252 to 1,253 flops, 132 ``ring_clk`` flops     pass    722
reset_x       6_final       no unknown control output or SRAM enable in 48 cycles        pass    42
power         6_final       not measured: the workload fails on the netlist (section 5)  fail    1,901
============  ============  ===========================================================  ======  =========

The skew of the routed tree exceeds 80 ps only at SS, from a line CAM entry
register (``u_line_cam.entry_open[16]``) to the load port register of the
checker (``u_order_check.ld_q_age[0]``). Most trunk nets that leave M5 to M7
do so for pin access just beyond the 0.27 um window (128 nets within 0.5 um
of a pin, 122 more within 1 um), but 35 nets run 1 to 3 um below M5 and six
run 3 to 12 um, the worst ``clknet_1_0__leaf_clk_cam`` (12.0 um),
``clknet_4_7__leaf_clk_pipe`` (11.5 um) and ``clknet_0__057115_`` (11.4 um).

On the clock tree database the ``ring_clk`` head of chain 7 was first
reported with six matching segment lengths. The flush bench filled the chain
with random bits, so neighbouring segment lengths predicted the same output
wherever those bits alternated. It now fills chain 7 from an alternating
input first, which leaves every flop at one value, and the same database then
gave one segment of 134 flops.

4. Bad inputs
=============

Each script in ``tests/cases/`` reads a good database, changes one thing in a
Tcl step, writes the bad database into ``$BUILD/cases/NAME`` and runs the
check on it. The case passes when the named item fails, and it shows the
same item on the good database where that report exists.
``tests/cases/run_bad_inputs.sh`` runs them all and exits with a failure
unless every bad input fails its check.

The cases were run on ``6_final.odb``, with the results listed below.
``run_bad_inputs.sh`` took 2,339 s and reported two cases not caught:
``power_toggle``, and ``padding_removed``, whose first version searched every
row of the filled database for each padded cell and was stopped after 497 s.
The new version sorts each row once and ran alone in 172 s.

===================  ==========================================  ==============  ================================  ===================================  ========
Case                 Bad input                                   Item            Good                              Bad                                  Time (s)
===================  ==========================================  ==============  ================================  ===================================  ========
``off_outline``      one cell moved 2 um east of the die         inside          pass, 0 of 473,983 outside        fail, 1 of 473,983 outside           118
``slvt_swap``        two cells in five swapped to SLVT           slvt_share      pass, 0.8%                        fail, 40.5%                          25
``clock_pin_skew``   one flop clocked through 12 BUFx2           skew_clk_ss     fail, 82.3 ps                     fail, 237.8 ps                       242
``padding_removed``  one padded cell pushed against the next     padding         pass, 0 of 23,510                 fail, 1 of 23,510                    172
                     cell on its left
``reserved_shape``   2 um of VDD on a reserved M6 track          tracks_M6       pass, 0 of 50,149 shapes          fail, 1 of 50,150 shapes             130
``clock_m3``         the ``clk`` trunk net redrawn on M3         clock_layers    fail, 291 nets, up to 12.0 um     fail, 292 nets, up to 51.2 um        121
``chain_cut``        scan input of the middle flop of chain 3    chain_3         pass, 1,264 flops                 fail, no length, 1,296 bits unknown  1,162
                     left open
``reset_lost``       data input of a register behind             st_ready        pass, 0 of 48 cycles              fail, 48 of 48 cycles unknown        48
                     ``st_ready`` tied to its own output
``power_toggle``     every net of the idle dump toggling each    idle_ratio      not measured (section 5)          not made                             0
                     cycle for 40 cycles
===================  ==========================================  ==============  ================================  ===================================  ========

The views check and its bad input ``views_bloated`` were added later and
run on the views of run 12's database (``make views`` in a build folder of
its own). The good views passed all 14 items. The abstract written with
``write_abstract_lef -bloat_occupied_layers`` failed ``lef_tracks``, with
one M6 obstruction over all 781 reserved M6 tracks and one M7 obstruction
over all 521 reserved M7 tracks. The check also failed, as it must, in one
run with a view file missing and the FF model replaced by the SS one, and in
another with ``sta`` missing from the path.

The register of ``reset_lost`` is found from the ``st_ready`` port through
the first input of each cell, which on this database reaches the reset
synchroniser (``u_rst_pipe.q``). The ``clock_pin_skew`` and ``clock_m3``
cases fail an item that already fails on the good database, so they show the
figure moving (82.3 to 237.8 ps, 12.0 to 51.2 um) rather than a pass turning
into a failure.

The case ``trunk_patch`` was added with the rules report's reading of the
router's patches (commit 38dd786). It appends a patch on M4 to the first
trunk net at the centre of one of its M5 wires at least 1 um from its pins,
leaving the net's paths as they are. Run alone on run 22's final database
(``bash tests/cases/trunk_patch.sh``), whose report passes
``clock_layers`` with 0 of 365 trunk nets off M5 to M7, the bad input
fails it with 1 of 365, the net ``clk``, reaching 10.246 um from a pin:
``PASS trunk_patch the bad input fails clock_layers``. On run 19's final
database the same case failed with 2 of 365, since that database already
fails the item on ``delaynet_15_clk`` once patches are counted. The whole
set of cases was not run again.

Two cases were added for release 1.1 and run alone on run 24's final
database and views. ``views_unbannered`` leaves out the first line of the
fast model: ``PASS banners 7 kept views start with 'written by make views
(release 1.1, run 24)'`` on the good views, ``FAIL banners`` on the bad
one. ``pin_covered`` copies the two port shapes of ``dr_valid`` into the
abstract's obstructions: ``make top-route`` passes on the good abstract and
fails on the bad one with ``1 shapes of 1 nets on or within minimum spacing
of a block obstruction (dr_valid)`` (run record *Release 1.1*, section 7).

5. The workload on the netlist
==============================

The workload passes on the RTL but fails on every gate netlist at the same
point:

.. code-block:: text

    BENCH FAIL: 1 scoreboard errors, first: viol_age 0 at cycle 1690 names
    no load in flight (program position 1024) (test workload, cycle 1690)

The RTL gives the same failure when its registers start at ones or at random
values (Verilator ``--x-assign unique --x-initial unique`` with
``+verilator+rand+reset+1`` or ``+2``), at commit a32462a and at commit
10a9750 alike. Clearing the age matrix ``entry_older`` of ``vsu_order_check``
at time 0 makes it pass again, and clearing ``hit_q`` does not. The diagonal
bits ``entry_older[i][i]`` are never written, since the update skips
``i == j``, and never reset, but ``youngest[i]`` is the NOR of the whole row
``entry_older[i]``. With a diagonal bit at 1 no entry can be the youngest, so
a full checker evicts nothing, reports age 0 as a forced replay and loses the
arriving load. The netlist shows what the silicon would, and the RTL passed
only because Verilator starts its registers at zero.

The diagonal is now left out of ``youngest`` (commit e21532b), but no flow
run has yet taken the fix to a database, so the power check still fails on
``6_final.odb`` and ``power_toggle`` has no good dump to start from. The case
was run by hand on the 190 cycles of full load dumped from the first
placement before the failure, and the toggling idle window gave 80.3 mW
against 8.5 mW, a ratio of 942.2%.

As a trial of the whole power path, the RTL at commit fba9bde was
synthesized into a folder of its own and its netlist was run through both
windows. The workload passed, and the cross-check found 1,499 of the 1,500
idle-window cycles inside the testbench's idle window, because the
``FIGURE`` lines round the window ends to whole ns. The script now allows
one cycle at the ends. The power of that netlist, with no clock tree and no
wires, is listed below. It is an estimate only, since the clock tree, which
runs in the idle window, is missing.

=================  ==============  ==================================
Window             Power (mW)      Dump
=================  ==============  ==================================
Full load          8.023           1685 to 3907 ns (1,998 cycles)
Idle               1.165           12342 to 14010 ns (1,500 cycles)
Ratio              14.5%           limit 15%
=================  ==============  ==================================

The two netlist runs took 48 minutes with the Verilator build, and the two
power sessions 141 s.

6. Run 10
=========

``scripts/run_checks.sh`` ran on run 10's first final database (commit
83d64a8, four threads), whose wires had lost the router's patches (see
the record of the second pass, section 3.3). The patches change no cell,
net or timing arc that these checks read, except the rules check, which was
run again on the rebuilt database of commit a82325f. The power sessions,
which came last, read the rebuilt database too, since it had replaced the
first one by then.

Before this run, the skew and power scripts called ``extract_parasitics``
without reading the result back, and the timer kept no wire parasitics, so
run 8's routed skew (82.3 ps) was read without wires. Both scripts now write
the SPEF and read it back (commit 83d64a8).

============  ===========================================================  ======  =========
Check         Figure                                                       Result  Time (s)
============  ===========================================================  ======  =========
outline       die 133.380 x 200.070 um, 1.500:1, long side north-south     pass    57
vt_share      1.2% SLVT (950 of 77,775 cells)                              pass    5
clock_skew    ``clk`` 76.2 ps at SS over 9,973 registers (296.1 to 372.3   pass    255
              ps), extracted parasitics read back
rules         295 of 365 trunk nets leave M5 to M7 beyond 0.27 um of a     fail    105
              pin, up to 10.8 um (159 within 0.6 um, 281 within 1.5 um);
              padding held on 23,966 cells; 0 of 56,292 M6 and 0 of
              38,399 M7 shapes on a reserved track (rebuilt database)
scan_shift    8 chains of 1,263 to 1,264 flops, 0.08% apart, none wrong    pass    910
reset_x       no unknown control output or SRAM enable in 48 cycles        pass    24
power         idle 2.245 mW against full load 16.395 mW of standard        pass    2,564
              at SS, 13.7% (limit 15%), extracted wires, the full-load
              dump cut to 1,998 cycles; the power sessions read the
              rebuilt database (same cells and nets)
============  ===========================================================  ======  =========

The placement check's scan trace followed one buffer branch only, and CI's
placement of commit ae4382c, where repair had split a scan net into a
functional and a scan branch, stopped chain 0 after 694 flops. It now
searches every buffer and inverter branch. Its bad input
``floorplan_chain_cut`` (scan input of the middle flop of chain 3 left open,
on run 9's placed database) failed the ``scan_chains`` item (chain 3 stopped
after 632 flops), where the good database passed it with 10,107 of 10,107
flops, in 59 s. The other bad-input cases were not run again on run 10's
database.

7. Run 12
=========

``scripts/run_checks.sh`` ran on the final database of run 12, the ``make
signoff`` build from a clean checkout of commit 9910e9a. ``make signoff``
runs it after the sign-off command, in the run's own build folder; the same
script was also started by hand on the same database with a build folder of
its own (``BUILD`` set, four threads) as soon as the GDS was written, beside
the sign-off run, so that its figures were ready earlier. The figures below
are from that second invocation (started 20:28 UTC, ended 21:34, exit
status 1 for the rules check alone). The invocation by ``make signoff``
gave the same verdicts and figures for its first six checks (outline to
reset_x) and was stopped during its power check at 21:37, to end the
session between runs.

============  ===========================================================  ======  =========
Check         Figure                                                       Result  Time (s)
============  ===========================================================  ======  =========
outline       die 133.380 x 200.070 um, 1.500:1, long side north-south;    pass    80
              46.9% at the floorplan, 54.2% after routing
vt_share      1.2% SLVT (950 of 77,775 cells)                              pass    7
clock_skew    ``clk`` 76.2 ps at SS over 9,973 registers (296.1 to 372.3   pass    363
              ps), 52.4 ps at FF; port registers 65.6 ps at SS;
              ``ring_clk`` 14.8 ps
rules         295 of 365 trunk nets leave M5 to M7 beyond 0.27 um of a     fail    98
              pin, up to 10.781 um (159 within 0.6 um, 281 within
              1.5 um); padding held on 23,966 cells; 0 of 56,292 M6 and
              0 of 38,399 M7 shapes on a reserved track
scan_shift    8 chains of 1,263 to 1,264 flops, 0.08% apart, none wrong,   pass    830
              134 ``ring_clk`` flops ahead of the lockup latch
reset_x       no unknown control output or SRAM enable in 48 cycles        pass    29
power         idle 2.245 mW against full load 16.395 mW of standard        pass    2,564
              cells at SS, 13.7% (limit 15%), extracted wires, the
              full-load dump cut to 1,998 cycles
============  ===========================================================  ======  =========

The bad-input case ``clock_pin_skew`` (one register clocked through twelve
extra BUFx2) ran again on this database, since on run 8's database the good
input had failed the same item. The good database passes ``skew_clk_ss``
(76.2 ps, above); the bad one failed it with 224.1 ps over 9,973 registers,
the moved register the latest at 520.2 ps (380 s). The other bad-input cases
were not run again on run 12's database; their runs on earlier databases are
in sections 4 and 6.

8. What the checks do not cover
===============================

- The outline check reads the utilisation that the floorplan stored, and
  reports the placed figure without a limit.
- The rules check judges padding within a row only, allows clock trunk shapes
  below M5 within 0.27 um of a pin of their own net, and does not read the
  hand-off abstract, which must leave the reserved tracks open.
- The skew check takes the latest rising arrival at each leaf without
  derates, and leaves out the clock gates, which sit inside the tree.
- The SLVT share counts cells, not area or leakage.
- The scan flush is a zero-delay simulation with 20 ps clock to output, so it
  shows connection and order, not shift timing.
- The reset check runs with idle inputs only, so it did not catch the age
  matrix of section 5.
- The power check has no glitch power, since the netlist simulation has no
  delays, and leaves the SRAMs out. It builds the netlist simulation with the
  testbench and RTL of the checkout, which must be the ones the database was
  built from. The Verilator build of the netlist takes about 20 minutes.

9. Skew over all leaves
=======================

The skew check counts the twenty SRAM clock pins with the register clock
pins (commit 5eb7167). The bad-input case ``sram_clock_late`` reaches the
SRAM clock root through four extra BUFx12f placed at the root without
wires. Results (run record *SRAM clock pins as leaves of the tree*):

=================================  ==================  ==================  ===============
Database                           Good                Bad                 Case
=================================  ==================  ==================  ===============
Run 25's joined tree before        —                   fail, 144.1 ps      PASS
repair (placement estimate)
Run 25's routed database, SRAM     pass, 70.5 ps       fail, 98.3 ps       PASS
clock nets renamed
Run 25's routed database as        fail, 88.5 ps       pass, 70.5 ps       FAIL, not
built (SRAM root's wires lost)     (SRAM clocks                            caught
                                   early)
Run 28's final database            pass, 71.5 ps       fail, 98.9 ps       PASS
(release 1.2)
=================================  ==================  ==================  ===============

On the third database the good input already fails, with the SRAM clocks
read early, and the four buffers bring them back inside the window; the
case assumes SRAM clocks inside the window and is listed as not caught
there. The whole bad-input suite was not run on run 25's databases; its
run on run 28's final database is in the run record *SRAM clock pins as
leaves of the tree*, section 11.
