.. ===========================================================================
.. integration.rst : Bantry-VSU integration notes for chip assembly
.. ===========================================================================

###############################
Bantry-VSU Integration Notes
###############################

1. Block
========

Bantry-VSU (``bantry_vsu``) is the compressed vector store unit of the server
core. The chip holds one per core, 96 in all, and all copies are the same hard
block. These notes describe release 1.2, which is run 28 of the run table:
``make signoff THREADS=4 ROUTE_THREADS=6`` in a clone whose build folder
held earlier stages with the same inputs, so that make started at the
keep-out stage; every stage's inputs have the content of commit 6374a22
(run record *SRAM clock pins as leaves of the tree*, section 11). Its
sign-off passed every check in modes ``func`` and ``shift`` at 900 MHz with
the three product rules held, and the release check on the commit that
holds its views gave SIGNOFF PASS with the locked limits, the committed views and the sign-off record applied. Over every leaf of the ``clk`` tree, registers
and SRAM clock pins, the clock arrives within 71.5 ps at SS and 50.8 ps at
FF, inside the specification's 80 ps (section 5.2). Its views are
committed in ``views/`` at commit 00b9c5b. Every figure below is from run
28 unless another run is named.

The main figures of one copy, and of 96 copies where they add, are listed
below.

=========================  =====================================  =========
Figure                     One copy                               96 copies
=========================  =====================================  =========
Die                        133.380 x 200.070 um, 26,685 um²       2.562 mm²
Standard cells             77,151 and 3,756 taps, 2.4% SLVT
SRAM macros                10 ``fakeregfile_64x64``               960
Utilisation after routing  54.0% of the core
Full-load power            88.8 mW, of which SRAMs 69.8 mW        8.53 W
Idle standard-cell power   2.329 mW, 14.1% of 16.499 mW
=========================  =====================================  =========

The full-load power is that of the sign-off power check, at the typical
corner on the workload window of the testbench, and the 96-copy figure
assumes all units at full load. Both rest on the SRAM power of section 3.2.

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle of 133.380 um by 200.070 um, 1.5:1 with the long
side north-south. The core, 129.060 um by 193.590 um, lies 2.160 um
inside the east and west edges and 3.240 um inside the north and south edges.
The margins hold the pin escapes and no cells. The ten SRAMs stand in two
columns of five at the east side, 0.024 um above the south edge of the core
on the M4 grid, the
west column mirrored (``MY``) from x = 90.450 um and the east column
unmirrored from x = 122.850 um, both from y = 3.264 um to y = 143.392 um, with
a channel of 24.04 um between them. The floorplan and its
derivation are given in the Bantry-VSU Specification, sections 8 and 9.5.

Coordinates in these notes are in um from the south-west corner of the die,
with the block unrotated and unmirrored. The reserved tracks of section 4
lie on the kit's M6 and M7 track grid, whose first track is 0.016 um from the
origin at a pitch of 0.064 um. A copy keeps them on the core's tracks when
its origin lies on a multiple of 0.064 um in x and y and the core lays the
same grid from the chip origin. Neither die side is a multiple of 0.064 um,
so a mirrored copy moves its reserved tracks off that grid and also swaps
the pin sides. These notes cover the unmirrored block only.

2.2 Pins
--------

Every signal pin is on the edge of its interface, as the Bantry-VSU
Interface, section 1, assigns it. Pins on the west and east edges are on M4,
and pins on the north and south edges on M5. Each pin is a rectangle of
0.084 um by 0.024 um on M4, or 0.024 um by 0.084 um on M5, that touches the
die edge. The pins are packed at a pitch of 0.096 um, two tracks, in groups
inside the regions of the Bantry-VSU Specification, section 8.3. They are
listed below by edge, with positions along the edge.

=====  =====  ====  ==========================================  ===================
Edge   Layer  Pins  Ports                                       Span (um)
=====  =====  ====  ==========================================  ===================
West   M4     339   ``st_*``                                    y 79.164 to 111.612
North  M5     133   ``ld_*``, ``viol_*``                        x 37.692 to 48.636
                    ``cm_*``                                    x 63.228 to 64.668
                    ``rst_n``, ``clk``                          x 66.684, 67.644
East   M4     612   ``dr_data``, eight slices level with the    y 10.908 to 107.676
                    data banks
                    ``dr_be``, ``dr_line``, ``dr_valid``,       y 115.932 to 125.436
                    ``dr_ready``
South  M5     85    ``scan_in``                                 x 4.092 to 4.764
                    ``ring_*``, ``ring_clk``, ``ring_rst_n``,   x 63.036 to 70.332
                    ``scan_en``, ``scan_out``
=====  =====  ====  ==========================================  ===================

The supply pins ``VDD`` and ``VSS`` are given in section 3.

3. Power
========

3.1 Supply pins and grid
------------------------

The supply pins are the M9 straps of the block's grid. Standard-cell rows
carry followpin rails on M1 and M2, 0.018 um wide, and the rails and the
M4 supply pins of the SRAMs are joined to the straps by single-cut via
stacks that pass M5 to M7 on free tracks. The block draws no other supply
shape on M3 to M7. The straps are listed below.

=====  ====  ==========  ==========  ==========  ===================  ======  ===================
Layer  Net   Direction   Width (um)  Pitch (um)  Centres (um)         Straps  Extent (um)
=====  ====  ==========  ==========  ==========  ===================  ======  ===================
M9     VDD   vertical    1.600       7.680       x 3.856 to 126.736   17      y 3.231 to 196.839
M9     VSS   vertical    1.600       7.680       x 7.696 to 130.576   17      y 3.231 to 196.839
M8     VDD   horizontal  0.200       10.800      y 4.050 to 187.650   18      x 3.056 to 127.536
M8     VSS   horizontal  0.200       10.800      y 9.720 to 193.320   18      x 6.896 to 131.376
=====  ====  ==========  ==========  ==========  ===================  ======  ===================

The M9 straps are centred on every 60th M7 track (tracks 60 to 2,040), none
of them a reserved track (``make block-figures``).
The grid design is given in the Bantry-VSU Specification, section 8.4. The
core must feed all 34 M9 straps, since the block's figure of section 3.2
assumes each strap held at the supply along its whole length.

3.2 IR drop
-----------

The specification allows a static drop of 2.5% per rail, assuming 2 mW per
SRAM. In a hierarchy the limit is shared out between the levels, because
their drops add. The sign-off IR check reported 2.47% (17.3 mV) on VSS,
the worse rail, and 2.06% (14.4 mV) on VDD. It feeds each supply net over its M9 pins along their whole
length, so the figure is the drop inside the block alone.

The IR analysis did not use 2 mW per SRAM. The sign-off configuration sets
2 mW for the macro, but the command adds that figure to the power that the SRAM
model gives each instance on the workload, and the IR check runs at the
power that the power check found. Each SRAM entered the IR
analysis at about 6.98 mW (4.98 mW from the model and 2 mW added), which
is the 69.8 mW of SRAM power in the power figure of section 1 (69.77 mW
for the ten). That is 3.5
times the 20 mW that the specification assumes for ten SRAMs. No run has
measured the drop at 2 mW per SRAM.

The check computes the drop at the typical corner and states it as a share
of that corner's supply, 0.7 V, which is how 17.3 mV makes 2.47%. Against
the 0.63 V of the SS corner the same 17.3 mV is 2.75%.

The block uses 2.47% of the 2.5% limit. This leaves
0.03% of the supply, about 0.2 mV at 0.7 V, for the core's grid from its
supply down to the block's M9 straps.

4. Reserved tracks and keep-outs
================================

Every fourth M6 and M7 track is left to the core's routing over the block,
as the third product rule requires (Bantry-VSU Specification, section 8.6).
Counting the kit's tracks from 0, the first at 0.016 um, the reserved ones
are tracks 2, 6, 10 and so on. They are listed below.

=====  ==========  ================================  ======  ================
Layer  Direction   Centres (um)                      Tracks  Length
=====  ==========  ================================  ======  ================
M6     horizontal  y = 0.144 + 0.256 k, to 199.824   781     whole die width
M7     vertical    x = 0.144 + 0.256 k, to 133.264   521     whole die height
=====  ==========  ================================  ======  ================

In the block database each reserved track carries a routing obstruction of
minimum width (0.032 um) on its centre line, across the whole die. The
block's wires on the neighbouring tracks keep only the minimum spacing to
that width, so the core must route on these tracks at minimum width. The
rules report (``views/rules_report.txt``) found no block shape on a
reserved track (0 of 64,723 M6 and 0 of 40,766 M7 shapes, supply stacks
included).

Inside the outline the block uses M1 to M7 for its signals and clocks, apart
from the reserved tracks, and M8 and M9 for its grid. The SRAMs block M1 to
M4 over their area. The hand-off abstract leaves the reserved M6 and M7
tracks open. No run has set or checked a keep-out outside the die.

5. Clocks and port timing
=========================

5.1 Clock inputs
----------------

The block has two clock inputs, listed below with their periods in each
mode (Bantry-VSU Specification, section 7.1).

============  ===========  =====================  =========  ================================
Clock         Pin          ``func``               ``shift``  Tree
============  ===========  =====================  =========  ================================
``clk``       north, M5,   1.111 ns (900 MHz)     10 ns      root at the pin, four root gates
              x 67.644
``ring_clk``  south, M5,   10 ns, asynchronous    10 ns      local to the ring node at the
              x 63.036     to ``clk``                        south edge
============  ===========  =====================  =========  ================================

In ``func`` the two clocks need no phase relation, because every path
between them is an internal crossing bounded to 1.0 ns. In ``shift`` both
run at 10 ns from one tester edge and are timed together (section 7).

5.2 Insertion latency
---------------------

The insertion latency is the mean arrival of the clock at the block's
registers, measured from the clock pin, in mode ``func`` without derates,
on the final database and the SPEF of the views, one timing
session a corner (``make clock-latency``, ``scripts/clock_latency.tcl``).
The figures are listed below, with the earliest and latest arrival.

============  =========  ==========================  ==========================  ==========================
Clock         Sinks      SS                          TT                          FF
============  =========  ==========================  ==========================  ==========================
``clk``       9,973      332.3 ps (306.5 to 378.1)   245.0 ps (225.0 to 283.4)   196.7 ps (179.4 to 230.3)
              registers
``clk``       20 SRAM    336.3 ps (321.2 to 342.8)   252.0 ps (236.8 to 258.5)   205.2 ps (189.7 to 211.7)
              clock
              pins
``ring_clk``  135        106.5 ps (101.8 to 116.4)   78.9 ps (75.1 to 85.8)      63.2 ps (60.0 to 68.7)
              registers
============  =========  ==========================  ==========================  ==========================

The SRAM row counts the ten read and ten write clock pins. Over every leaf
of the ``clk`` tree, registers and SRAM clock pins, the clock arrives
within 71.6 ps at SS, 58.4 ps at TT and 50.9 ps at FF here; the SRAM clock
pins lie inside the registers' window at each corner, 4.0 ps after the
registers' mean at SS. The project's skew check, on the sign-off's
parasitics, gives 71.5 ps at SS and 50.8 ps at FF over the same 9,993
leaves, against the specification's 80 ps, and 14.5 ps at SS for
``ring_clk``. The sign-off clock check gave a clock slew of 55.4 ps at TT
against 60 ps and a port skew of 36.8 ps at SS against 5% of the period
(55.6 ps), over 1,184 port registers of ``clk``.

5.3 Port budgets
----------------

Each port's budget is the external delay given to it, as stated in the
Bantry-VSU Interface, section 1. Every port also has a minimum external delay
of 0 ps. The budgets are listed below.

===================================  ============  =====  =========  =========
Ports                                Clock         Side   Input      Output
===================================  ============  =====  =========  =========
``st_*``                             ``clk``       west   400 ps     400 ps
``ld_*``, ``viol_*``                 ``clk``       north  555 ps     555 ps
``cm_*``                             ``clk``       north  500 ps
``dr_*``                             ``clk``       east   500 ps     500 ps
``rst_n``                            ``clk``       north  500 ps
``ring_*``, ``ring_rst_n``           ``ring_clk``  south  4 ns       4 ns
``scan_in[6:0]``, ``scan_out``       ``clk``       south  555 ps     555 ps
``scan_in[7]``                       ``ring_clk``  south  555 ps
===================================  ============  =====  =========  =========

The scan budgets are those of ``func``. In ``shift`` the scan ports have
5,000 ps, on the same clocks. ``scan_en`` is held by case analysis in both
modes and has no budget.

The sign-off timing check counts a budget from the mean arrival of the
port's clock at the block's registers, at each corner, and not from the
clock pin. An input with a budget of 400 ps may reach its pin up to 400 ps
after the edge reaches those registers, and an output with a budget of
500 ps leaves 500 ps outside the block before the next edge. The core
therefore meets the budgets when its registers on these paths are clocked
with the block's mean register arrival, which means that ``clk`` reaches the
block's pin earlier by the latency of section 5.2. Any difference between
the two arrivals moves all budgets by that amount.

Every port is registered at the boundary except ``dr_ready``, which drives
the load enable of the 610 drain output flops through a buffer tree and is
timed against its 500 ps budget (Bantry-VSU Specification, section 9.3).
The worst hold path at FF is inside the block, from ``u_prefix_sum`` to a
scan input of ``u_line_cam``, with +10.6 ps (``make paths``). The sign-off
setup and hold slacks are listed below.

======  ======  =========  ========
Mode    Corner  Setup      Hold
======  ======  =========  ========
func    SS      +12.4 ps   +22.1 ps
func    TT      +204.3 ps  +14.8 ps
func    FF      +287.5 ps  +10.6 ps
shift   SS      +855.7 ps  +22.1 ps
shift   FF      +925.6 ps  +10.6 ps
======  ======  =========  ========

5.4 Drivers and loads
---------------------

All inputs, the clocks included, were timed as driven by a
``BUFx4_ASAP7_75t_L``, and all outputs as loaded by 4 fF. Each switching
port has a buffer inside the block, and the worst slew was
298.9 ps at SS, 291.8 ps at TT and 302.5 ps at FF against the Liberty
limit of 320 ps. A weaker driver
or a larger load is outside the conditions that the block was signed off in.

6. Resets
=========

Both resets are active low and synchronous to their own clock: ``rst_n`` to
``clk`` and ``ring_rst_n`` to ``ring_clk``. Each is registered twice on entry
and reaches control registers only, so the clocks must run while a reset is
asserted. The root clock gates are held open during reset. After every reset of ``rst_n`` the core restarts its ages at 0
(Bantry-VSU Interface, section 2, rule 11).

With *a* the first cycle at whose end the reset is sampled low and *r* the
first at whose end it is sampled high again, in the domain's own clock, the
ports behave as listed below. The Bantry-VSU Interface, section 5, gives the
full rules.

==========================  =============================================  =============================================
Reset alone                 During the reset                               After the reset
==========================  =============================================  =============================================
``rst_n``                   ``st_ready`` and ``ld_ready`` low from *a* +   ``st_ready`` and ``ld_ready`` high from
                            2, ``viol_valid`` and ``dr_valid`` low from    *r* + 3, ``cm_`` inputs sampled from
                            *a* + 3, ``cm_`` inputs ignored, ring port     *r* + 2 with the retire pointer at 127.
                            unchanged. Stores and undrained lines are      Configuration copies back to the written
                            lost                                           values within 10 ``ring_clk`` plus 4
                                                                           ``clk`` cycles of *r*
``ring_rst_n``              Packets presented in *a* + 1 to *r* + 1        Packets sampled from *r* + 2 and forwarded
                            dropped, ``ring_out_valid`` low from *a* + 3,  in *r* + 4. ``clk`` domain on the reset
                            ``clk``-domain ports unchanged                 values within 10 ``ring_clk`` plus 4
                                                                           ``clk`` cycles of *r*
==========================  =============================================  =============================================

7. Scan and shift mode
======================

The block has full scan with eight chains, from ``scan_in[i]`` to
``scan_out[i]``. The placement stitched 10,107 flops into chains of 1,263
to 1,264 flops. The 134 ``ring_clk`` flops form the head of chain 7 and are followed by
the lockup latch ``scan_lockup`` (``DLLx1_ASAP7_75t_L``) on ``ring_clk`` and
then by ``clk`` flops. The scan flop ``SDFHx1_ASAP7_75t_L`` has only an
inverting output, so the pattern is inverted once per flop along a chain.
The SRAMs are not scanned.

Mode ``shift`` holds ``scan_en`` at 1, which makes the flops capture their scan
inputs and opens the clock gates. Both clocks run at 10 ns (100 MHz) from one
tester edge, and the lockup latch keeps the skew between the two trees from
causing a hold failure at the crossing into the ``clk`` flops. Mode ``func``
holds ``scan_en`` at 0. No mode times a change of ``scan_en``, so it should
change only while both clocks are stopped. The project's scan shift check
shifted 1,296 bits through each of the eight chains of the final netlist
with none wrong or unknown, but it is a zero-delay simulation. Shift timing
comes from the ``shift`` mode of the sign-off (section 5.3).


8. Hand-off views
=================

8.1 Committed views
-------------------

``make views`` writes the views of a finished build into
``build/bantry_vsu/views/``, and ``make check-views`` reads them back. The
views of run 28 that a chip team reads are committed in ``views/``. Each
starts with a comment that names ``make views``, release 1.2 and run 28, and the
sign-off's ``rebuilt`` check compares each with the one that a full build
writes (``signoff/bantry_vsu.toml``, ``[[rebuilt]]``): files equal, Liberty
figures within 1%. They are listed below.

=============================  ================================================  ============
File in ``views/``             Content                                           Size (bytes)
=============================  ================================================  ============
``bantry_vsu.lef``             Abstract (``make views``)                           2,440,205
``bantry_vsu_func_ss.lib``     Timing model of mode ``func`` at SS                 1,015,628
``bantry_vsu_func_tt.lib``     Timing model of mode ``func`` at TT                 1,014,064
``bantry_vsu_func_ff.lib``     Timing model of mode ``func`` at FF                 1,012,456
``bantry_vsu_func.sdc``        Constraints of mode ``func``                          488,238
``bantry_vsu_shift.sdc``       Constraints of mode ``shift``                       1,782,942
``rules_report.txt``           Report of the three product rules                         685
=============================  ================================================  ============

Each Liberty model is written in an OpenROAD session with its own corner
alone, so the fast model carries the fast clock-to-output. There is no
Liberty model of mode ``shift``: in ``shift`` the scan enable holds every
clock gate open, and the timer passes no clock edge through a gate whose
enable is tied high, so a ``shift`` model would leave out every register
behind a gate. The scan ports are timed in the ``func`` models, and shift
timing is the sign-off's (section 5.3). Each model times the ports against
the block's own clock pins, so its clock-to-output and setup figures include
the insertion latency of section 5.2.

8.2 Build products
------------------

The GDS, the SPEF and the two routed netlists are not committed: the
product's requirements keep netlists and layouts out of the repository.
``make signoff`` (or ``make views`` on a finished build) writes them into
``build/bantry_vsu/views/``. The files of run 28 are listed below with
their SHA-256 sums, so that a rebuild can be compared with them.

======================  ============  ================================================================
File                    Size (bytes)  SHA-256
======================  ============  ================================================================
``bantry_vsu.gds``       145,729,570  62dee63ed5702ed5891c7ff953b91a5671887a6c50e154c5cade5428d120fc29
``bantry_vsu.spef``      172,339,603  74745fdd1b0e56fd3b54d541f849c11dff76c9b959061243c7b4fac1b4660ccf
``bantry_vsu.v``           9,211,332  c1f79cedccd70bbbb7af719a761ee1c119b059259dc6d0de7ef57fc2bc366746
``bantry_vsu_pg.v``       11,526,204  d2ffb2dbecd759de1914d2b90086a8619f59e6e64104ed7ef15a7e130c8be251
======================  ============  ================================================================

The SRAMs have no layout in the kit, and the sign-off takes them as their
LEF pins. The kit has one set of extraction rules, so one SPEF
serves every corner.

8.3 Abstract
------------

The abstract gives the block's outline, its signal pins (section 2.2), its
supply pins (section 3.1) and obstructions for every other shape that the
block draws on M1 to M7. The obstructions on M1 to M5 are merged shapes;
those on M6 and M7 are the drawn shapes themselves, so that the reserved
tracks of section 4 stay open. Around each signal pin the M4 and M5
obstructions are cut back by 0.072 um, the layer's spacing to wide metal,
and the block's own wire inside that cut-out is given as part of the pin,
so a top router reaches each pin on its own layer. ``make check-views``
checks that every shape that the block draws on M1 to M7 lies under a pin
or an obstruction (item ``lef_cover``) and that no obstruction covers a
reserved track.

9. Top-level route test
=======================

``make top-route`` (``scripts/top_route.tcl``) places one copy of the block
from ``views/bantry_vsu.lef``, unmirrored, with its origin on the 0.064 um
grid, in a small top die with a top pin opposite each block pin on the
matching side, joins every signal pin of the block to its top pin, and
routes the top with the kit's technology LEF and the abstract only. In a
second session it routes top nets over the block on reserved M6 and M7
tracks, with every other M6 and M7 shape of the abstract as an
obstruction, and checks each of their shapes against the block's
obstructions for spacing. It passes when every net is routed and the
detailed router reports no violation, and fails on an error, a missing
file or an unrouted net.

On run 28's abstract, the one committed, it gave:

::

   Input: views/bantry_vsu.lef
       block pins by side: west 339 east 612 north 133 south 85
       tracks: nets: 16, pins: 32, router violations: 0
       nets: 1169, pins: 2338, router violations: 0
   PASS top_route      1169 block pins routed to the die edge and connected,
        none within minimum spacing of a block obstruction, 0 routing violations;
        16 nets on reserved M6 and M7 tracks across the block, connected, none
        within minimum spacing of a block obstruction, 0 routing violations

The test was seen to fail on its bad input (``tests/cases/pin_covered.sh``,
one pin covered by an obstruction on its own layer)::

   FAIL top_route      1 shapes of 1 nets on or within minimum spacing of a
        block obstruction (dr_valid)

The test covers pin access and the reserved tracks from the abstract. It
does not cover timing, the block's supply connections, mirrored or rotated
copies, or the core's own routing density around the block; timing and
layout sign-off stay with the ``signoff`` command on the flat block.

10. Estimates, what was not checked and known weaknesses
========================================================

10.1 Estimates
--------------

The figures that rest on estimates are listed below.

====================  ==================================================  ===============================================
Estimate              Basis                                               Figures that rest on it
====================  ==================================================  ===============================================
SRAM timing           ``fakeregfile_64x64`` has typical views only,       Setup and hold of the paths through the SRAMs,
                      derated by 10% against 5% for the standard cells    the 50 ps SRAM hold, and the Liberty models of
                      to cover SS and FF                                  the views
SRAM power            The model's power on the workload plus 2 mW per     Full-load power, the SRAM share and the IR drop
                      instance (section 3.2)                              of section 3.2
DRC                   The kit's deck ran on 59 of the die's 294           DRC result of run 28
                      windows
Activity              Zero-delay simulation of the workload, so no        Power, idle ratio and IR drop
                      glitch power
====================  ==================================================  ===============================================

10.2 Not checked
----------------

The following were not checked by any run:

- the inside of the SRAMs, which have no layout, so their shapes in the GDS
  are their LEF pins;
- DRC markers of rules that the sign-off does not judge;
- LVS against a kit deck, which the kit lacks (the sign-off traces the
  wiring);
- antennas, since ASAP7 has no antenna rules;
- current density, dynamic IR drop, and the drop at 2 mW per SRAM or at SS;
- timing of the block inside the core, and any check of the 96 copies
  together: the block is signed off alone against its budgets, and the
  Liberty models were not compared with flat timing of a top, since no top
  exists;
- a mirrored or rotated copy (section 2.1).

10.3 Known weaknesses
---------------------

The following are known and not fixed in release 1.2:

- The setup margin is +12.4 ps at SS. The worst path runs from
  ``u_prefix_sum`` to a line register of ``u_line_cam`` through 18 logic
  levels and loses 67.7 ps to clock skew after CRPR, and 97 of the 100
  worst setup endpoints are in ``u_line_cam`` (``make paths``).
- ``dr_ready`` drives the drain output flops' load enable and an SRAM
  read enable inside the block with a minimum external delay of 0 ps
  (section 5.3). A ``dr_ready`` that changes sooner after the edge at the
  block's registers than that minimum delay allows is outside the
  conditions of the sign-off.
- A rebuild may turn a few cells differently after placement, so it need
  not give these views byte for byte; the sign-off's ``rebuilt`` check
  shows it.
- One pair of clock trunk nets stays within spacing plus margin of each
  other below M5 (``clknet_0_u_line_cam.clk_line[41]`` and
  ``u_line_cam.clk_line[41]``, 25.6 nm apart on M4 with no parallel run);
  the sign-off's routing and DRC checks report nothing there.
- The IR drop of section 3.2 leaves the core's grid about 0.2 mV.
