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
block. Release 1.0 is run 17, a build from a clean checkout (run record
*Release 1.0*): the three product rules hold on its database as the
rules report of that release counted them (counted with the router's
patches, one trunk net of 365 reaches 17 nm past its access window; run
record *Release 1.0*, section 10), and its sign-off fails on one class of corner spacing between clock trunk and
signal shapes (section 10), so it is **not signed off**. The last build
signed off flat on ASAP7 at 900 MHz, with SIGNOFF PASS in modes ``func``
and ``shift``, is run 12, which breaks the trunk rule (run record
*Sign-off build from a clean checkout*). Run 17 has run 12's floorplan,
pins and power grid (the same scripts; its outline and floorplan checks
give the same figures), so the geometry below that names run 12 holds for
run 17. Run numbers are those of the run table, and each figure below
names its run.

The main figures of one copy, and of 96 copies where they add, are listed
below.

=========================  ==================================  =========  ===
Figure                     One copy                            96 copies  Run
=========================  ==================================  =========  ===
Die                        133.380 x 200.070 um, 26,685 um²    2.562 mm²  12
Standard cells             77,391 and 3,756 taps, 1.2% SLVT               17
SRAM macros                10 ``fakeregfile_64x64``            960        12
Utilisation after routing  54.2% of the core                              12
Full-load power            88.8 mW, of which SRAMs 69.8 mW     8.52 W     12
Idle standard-cell power   2.245 mW at SS, 13.7% of 16.395 mW             12
=========================  ==================================  =========  ===

The full-load power is that of the sign-off power check, at the typical
corner on the workload window of the testbench, and the 96-copy figure
assumes all units at full load. Both rest on the SRAM power of section 9.

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle of 133.380 um by 200.070 um, 1.5:1 with the long
side north-south (run 12). The core, 129.060 um by 193.590 um, lies 2.160 um
inside the east and west edges and 3.240 um inside the north and south edges.
The margins hold the pin escapes and no cells. The ten SRAMs stand in two
columns of five at the east side, 0.024 um above the south edge of the core
on the M4 grid, the
west column mirrored (``MY``) from x = 90.450 um and the east column
unmirrored from x = 122.850 um, both from y = 3.264 um to y = 143.392 um, with
a channel of 24.04 um between them (run 12). The floorplan and its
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
listed below by edge, with positions along the edge (run 12).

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
shape on M3 to M7. The straps are listed below (run 12).

=====  ====  ==========  ==========  ==========  ===================  ======  ===================
Layer  Net   Direction   Width (um)  Pitch (um)  Centres (um)         Straps  Extent (um)
=====  ====  ==========  ==========  ==========  ===================  ======  ===================
M9     VDD   vertical    1.600       7.680       x 3.856 to 126.736   17      y 3.231 to 196.839
M9     VSS   vertical    1.600       7.680       x 7.696 to 130.576   17      y 3.231 to 196.839
M8     VDD   horizontal  0.200       10.800      y 4.050 to 187.650   18      x 3.056 to 127.536
M8     VSS   horizontal  0.200       10.800      y 9.720 to 193.320   18      x 6.896 to 131.376
=====  ====  ==========  ==========  ==========  ===================  ======  ===================

The M9 straps are centred on every 60th M7 track (tracks 60 to 2,040), none
of them a reserved track (``make block-figures`` on run 23's placed database).
The grid design is given in the Bantry-VSU Specification, section 8.4. The
core must feed all 34 M9 straps, since the block's figure of section 3.2
assumes each strap held at the supply along its whole length.

3.2 IR drop
-----------

The specification allows a static drop of 2.5% per rail, assuming 2 mW per
SRAM. In a hierarchy the limit is shared out between the levels, because
their drops add. The sign-off IR check of run 12 reported 2.47% (17.3 mV) on
the worse rail. It feeds each supply net over its M9 pins along their whole
length, so the figure is the drop inside the block alone.

The IR analysis did not use 2 mW per SRAM. The sign-off configuration sets
2 mW for the macro, but the command adds that figure to the power that the SRAM
model gives each instance on the workload, and the IR check runs at the
power that the power check found. In run 12 each SRAM entered the IR
analysis at about 6.98 mW (4.98 mW from the model and 2 mW added), which
is the 69.8 mW of SRAM power in the power figure of section 1. That is 3.5
times the 20 mW that the specification assumes for ten SRAMs. No run has
measured the drop at 2 mW per SRAM.

The check computes the drop at the typical corner and states it as a share
of that corner's supply, 0.7 V, which is how 17.3 mV makes 2.47%. Against
the 0.63 V of the SS corner the same 17.3 mV is 2.75%.

On the figures of run 12 the block uses 2.47% of the 2.5% limit. This leaves
0.03% of the supply, about 0.2 mV at 0.7 V, for the core's grid from its
supply down to the block's M9 straps.

4. Reserved tracks and keep-outs
================================

Every fourth M6 and M7 track is left to the core's routing over the block,
as the third product rule requires (Bantry-VSU Specification, section 8.6).
Counting the kit's tracks from 0, the first at 0.016 um, the reserved ones
are tracks 2, 6, 10 and so on. They are listed below (run 12).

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
rules report of run 12 found no block shape on a reserved track (0 of
56,292 M6 and 0 of 38,399 M7 shapes, supply stacks included).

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
on the routed database of run 17 and the SPEF of its views, one timing
session a corner (``make clock-latency``, ``scripts/clock_latency.tcl``).
The figures are listed below, with the earliest and latest arrival.

============  =========  ==========================  ==========================  ==========================
Clock         Sinks      SS                          TT                          FF
============  =========  ==========================  ==========================  ==========================
``clk``       9,973      329.5 ps (303.6 to 373.2)   242.8 ps (222.9 to 279.4)   194.9 ps (177.8 to 226.9)
              registers
``clk``       10 SRAMs   390.7 ps (373.6 to 401.9)   293.1 ps (278.5 to 302.8)   238.3 ps (224.8 to 247.4)
``ring_clk``  135        106.4 ps (102.2 to 116.3)   78.8 ps (75.6 to 85.9)      63.2 ps (60.4 to 68.8)
              registers
============  =========  ==========================  ==========================  ==========================

The register skew of ``clk`` was 69.6 ps at SS and 49.1 ps at FF, and the
port registers lay within 68.4 ps of each other at SS (run 17, project
skew check). The ``ring_clk`` skew was 14.1 ps at SS (run 17). The sign-off
clock check of run 12 gave a skew of 78.2 ps, a clock slew of 56.5 ps at
TT and a port skew of 47.2 ps against 5% of the period (55.6 ps).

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
timed against its 500 ps budget (Bantry-VSU Specification, section 9.3). The
sign-off setup and hold slacks of run 17 are listed below.

======  ======  =========  ========
Mode    Corner  Setup      Hold
======  ======  =========  ========
func    SS      +11.7 ps   +21.6 ps
func    TT      +241.5 ps  +14.3 ps
func    FF      +310.7 ps  +9.9 ps
shift   SS      +855.0 ps  +21.6 ps
======  ======  =========  ========

5.4 Drivers and loads
---------------------

All inputs, the clocks included, were timed as driven by a
``BUFx4_ASAP7_75t_L``, and all outputs as loaded by 4 fF. Each switching
port has a buffer inside the block, and the worst slew was
299.8 ps at SS and 311.1 ps at FF against the Liberty limit of 320 ps
(run 17). A weaker driver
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
``scan_out[i]``. Run 12 stitched 10,107 flops into chains of 1,263 to 1,264
flops. The 134 ``ring_clk`` flops form the head of chain 7 and are followed by
the lockup latch ``scan_lockup`` (``DLLx1_ASAP7_75t_L``) on ``ring_clk`` and
then by ``clk`` flops. The scan flop ``SDFHx1_ASAP7_75t_L`` has only an
inverting output, so the pattern is inverted once per flop along a chain.
The SRAMs are not scanned.

Mode ``shift`` holds ``scan_en`` at 1, which makes the flops capture their scan
inputs and opens the clock gates. Both clocks run at 10 ns (100 MHz) from one
tester edge, and the lockup latch keeps the skew between the two trees from
causing a hold failure at the crossing into the ``clk`` flops. Mode ``func``
holds ``scan_en`` at 0. No mode times a change of ``scan_en``, so it should
change only while both clocks are stopped. The chain flush of run 12 passed
through all eight chains, but it is a zero-delay simulation. Shift timing
comes from the ``shift`` mode of the sign-off (section 5.3).

8. Hand-off views
=================

.. |release run| replace:: run 17

``make views`` writes the hand-off views into ``build/bantry_vsu/views/``,
and ``make check-views`` reads them back. The released views are
those written by |release run|, the release run, whose view check passed
(11 views read back). They are listed below.

=============================  ========================================================
File                           Content
=============================  ========================================================
``bantry_vsu.gds``             Layout of the routed and filled block
``bantry_vsu.lef``             Abstract, with the reserved M6 and M7 tracks left open
``bantry_vsu_func_ss.lib``     Timing model of mode ``func`` at SS
``bantry_vsu_func_tt.lib``     Timing model of mode ``func`` at TT
``bantry_vsu_func_ff.lib``     Timing model of mode ``func`` at FF
``bantry_vsu.v``               Routed netlist without supply pins
``bantry_vsu_pg.v``            Routed netlist with supply pins
``bantry_vsu.spef``            Extracted parasitics of the routed block
``bantry_vsu_func.sdc``        Constraints of mode ``func``
``bantry_vsu_shift.sdc``       Constraints of mode ``shift``
``rules_report.txt``           Report of the three product rules on the routed block
=============================  ========================================================

Each Liberty model is written in one session per corner. There is no
Liberty model of mode ``shift``. The kit has one set of extraction rules, so
one SPEF serves all corners. Where a figure of these notes differs from the
views of the release run, the views apply.

9. Estimates and what was not checked
=====================================

9.1 Estimates
-------------

The figures that rest on estimates are listed below.

====================  ==================================================  ===============================================
Estimate              Basis                                               Figures that rest on it
====================  ==================================================  ===============================================
SRAM timing           ``fakeregfile_64x64`` has typical views only,       Setup and hold of the paths through the SRAMs,
                      derated by 10% against 5% for the standard cells    the read data time of about 218 ps, the 50 ps
                      to cover SS and FF                                  SRAM hold, and the Liberty models of the views
SRAM power            The model's power on the workload plus 2 mW per     Full-load power, the SRAM share of 69.8 mW and
                      instance (section 3.2)                              the IR drop of 2.47% (runs 12, 17)
DRC                   The kit's deck ran on 59 of the die's 294 windows   DRC result of runs 12 and 17
Activity              Zero-delay simulation of the workload, so no        Power, idle ratio and IR drop
                      glitch power
====================  ==================================================  ===============================================

9.2 Not checked
---------------

The following were not checked by any run:

- the inside of the SRAMs, which have no layout, so their shapes in the GDS
  are their LEF pins,
- 23,178 DRC markers in 19 rules that stock blocks break too, which the
  sign-off does not judge (run 12),
- LVS against a kit deck, which the kit lacks (run 12 traced the wiring),
- antennas, since ASAP7 has no antenna rules,
- current density, dynamic IR drop, and the drop at 2 mW per SRAM or at SS,
- timing of the block inside the core, and any check of the 96 copies
  together, since the block was signed off alone against its budgets,
- whether a router at the top can reach the block's pins in the abstract,
  since the merged obstructions on M4 and M5 also cover the wires that meet
  each pin (``make check-views`` reads every view back and confirms that no
  obstruction on M6 or M7 covers a reserved track, but it routes nothing),
- the timing models against flat timing of a top, since no top exists.

10. Open sign-off item
======================

The first product rule routes clock nets from the root down to the last
buffer above the leaf level on M5 to M7 (Bantry-VSU Specification, section
8.6). In run 12, the last build with SIGNOFF PASS, 295 of the 365 trunk
nets had shapes below M5 farther than one row height (0.27 um) from a pin
of their own net, up to 10.781 um. The route stage now routes the trunk
nets first, with M2 to M4 open only in windows around their own pins, and
the repair stage routes again with the trunk wires FIXED (run record
*Clock trunks on M5 to M7*). On run 17's final database the rules report
of that release passes all three rules (0 of 365 trunk nets off M5 to
M7); counted with the router's patches, which that report did not read,
``delaynet_15_clk`` reaches 0.287 um from its pin (1 of 365), and the
sign-off passes every check but ``routing`` and ``drc``: 33 corner
spacing violations between trunk and signal shapes, five of them also
DRC markers (M3.S.6). Release 1.0 is therefore not signed off; the item is
listed in the README and the pending list with its figures.

The sign-off command does not judge this rule, and the project's rules
report does. The rules report among the views gives its state in the
released block.
