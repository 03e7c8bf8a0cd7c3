.. ===========================================================================
.. interface.rst : Bantry-VSU ports, registers and request ordering
.. ===========================================================================

######################
Bantry-VSU Interface
######################

1. Ports
========

Bantry-VSU connects to the vector register file on the west, the load pipe
and the commit logic on the north, the L1 data cache on the east and the
configuration ring on the south. Every port name starts with the prefix of
its interface, and every port is registered at the boundary except
``dr_ready`` (Bantry-VSU Specification, section 9.3). The budget of a port is
the external delay given to it in mode ``func``, as stated in the
requirements:

   "Input/output delay: store issue (west) 400 ps; load addresses and
   violation (north) 555 ps; commit (north) 500 ps; drain and its ready
   (east) 500 ps; ring (south) 4 ns."

   -- Bantry-VSU requirements, targets

Cycle numbers in this document count ``clk`` cycles, except for the ring
port and the ring reset, which count ``ring_clk`` cycles. A handshake is
``valid`` and ``ready`` high in the same cycle, and the receiving register
captures at the edge that ends it.

1.1 Store issue
---------------

The store port carries one vector store per handshake. Its signals are
listed below.

==============  ===  =====  =====  ======  ====  ===============================================
Name            Dir  Width  Clock  Budget  Side  Description
==============  ===  =====  =====  ======  ====  ===============================================
``st_valid``    in   1      clk    400 ps  west  A store is offered
``st_ready``    out  1      clk    400 ps  west  The unit accepts a store in this cycle
``st_data``     in   256    clk    400 ps  west  Element data, byte *k* is ``st_data[8k+7:8k]``
``st_mask``     in   32     clk    400 ps  west  Bit *i* enables element *i*
``st_width``    in   2      clk    400 ps  west  Element width, 1, 2, 4 or 8 bytes for 0 to 3
``st_addr``     in   40     clk    400 ps  west  Byte address of the first packed byte
``st_age``      in   7      clk    400 ps  west  Program-order age of the store
==============  ===  =====  =====  ======  ====  ===============================================

Packing and line splitting are defined in the Bantry-VSU Specification,
section 1.1.

1.2 Load addresses
------------------

The load port carries one message per line read by a load. A load that
crosses a line sends two messages with the same age. A load sends at most
two messages, one for each line that it reads. Its signals are listed
below.

==============  ===  =====  =====  ======  =====  ==============================================
Name            Dir  Width  Clock  Budget  Side   Description
==============  ===  =====  =====  ======  =====  ==============================================
``ld_valid``    in   1      clk    555 ps  north  A load message is presented
``ld_ready``    out  1      clk    555 ps  north  High except during reset
``ld_line``     in   34     clk    555 ps  north  Line address
``ld_be``       in   64     clk    555 ps  north  Bytes of the line that the load read
``ld_age``      in   7      clk    555 ps  north  Program-order age of the load
==============  ===  =====  =====  ======  =====  ==============================================

1.3 Violation
-------------

The violation port reports loads that the core must replay. Its signals are
listed below.

==============  ===  =====  =====  ======  =====  ==============================================
Name            Dir  Width  Clock  Budget  Side   Description
==============  ===  =====  =====  ======  =====  ==============================================
``viol_valid``  out  1      clk    555 ps  north  A report is valid in this cycle
``viol_age``    out  7      clk    555 ps  north  Age of the reported load
==============  ===  =====  =====  ======  =====  ==============================================

1.4 Commit
----------

The commit port moves the retire pointer and flushes loads. It has no ready,
and every update is taken. Its signals are listed below.

================  ===  =====  =====  ======  =====  ============================================
Name              Dir  Width  Clock  Budget  Side   Description
================  ===  =====  =====  ======  =====  ============================================
``cm_valid``      in   1      clk    500 ps  north  Retire pointer update
``cm_age``        in   7      clk    500 ps  north  Age of the youngest retired memory operation
``cm_flush``      in   1      clk    500 ps  north  Flush of loads
``cm_flush_age``  in   7      clk    500 ps  north  Oldest age flushed
================  ===  =====  =====  ======  =====  ============================================

1.5 Drain
---------

The drain port delivers one whole line per handshake to the L1 data cache.
Its signals are listed below.

==============  ===  =====  =====  ======  ====  ==============================================
Name            Dir  Width  Clock  Budget  Side  Description
==============  ===  =====  =====  ======  ====  ==============================================
``dr_valid``    out  1      clk    500 ps  east  A line is offered
``dr_ready``    in   1      clk    500 ps  east  The L1 accepts the line in this cycle
``dr_line``     out  34     clk    500 ps  east  Line address
``dr_data``     out  512    clk    500 ps  east  Line data, byte *k* is ``dr_data[8k+7:8k]``
``dr_be``       out  64     clk    500 ps  east  Bytes to write, data of other bytes undefined
==============  ===  =====  =====  ======  ====  ==============================================

1.6 Ring
--------

The ring port is the unit's node on the core's daisy-chained configuration
ring. It has no backpressure. Its signals are listed below.

==================  ===  =====  ========  ======  =====  ==================================
Name                Dir  Width  Clock     Budget  Side   Description
==================  ===  =====  ========  ======  =====  ==================================
``ring_in_valid``   in   1      ring_clk  4 ns    south  A packet arrives
``ring_in_data``    in   32     ring_clk  4 ns    south  Packet (section 4.1)
``ring_out_valid``  out  1      ring_clk  4 ns    south  A packet is forwarded
``ring_out_data``   out  32     ring_clk  4 ns    south  Forwarded packet
==================  ===  =====  ========  ======  =====  ==================================

1.7 Clocks, resets and test
---------------------------

The clock, reset and scan ports are constrained by their own SDC entries.
They are listed below.

================  ===  =====  ==========  ========  ============  ==================================
Name              Dir  Width  Clock       Budget    Side          Description
================  ===  =====  ==========  ========  ============  ==================================
``clk``           in   1      own         own SDC   north centre  Main clock, 900 MHz
``rst_n``         in   1      clk         own SDC   north centre  Reset of the clk domain, low active
``ring_clk``      in   1      own         own SDC   south         Ring clock, 100 MHz, asynchronous
``ring_rst_n``    in   1      ring_clk    own SDC   south         Reset of the ring domain, low active
``scan_en``       in   1      both        own SDC   south         Scan shift enable, 0 in ``func``
``scan_in``       in   8      both        own SDC   south         Scan chain inputs, chain *i* on bit *i*
``scan_out``      out  8      both        own SDC   south         Scan chain outputs
================  ===  =====  ==========  ========  ============  ==================================

``ring_clk`` may stop while no ring packet is presented and neither reset is
asserted, and the ``clk`` domain then keeps using its configuration copies.

2. Rules of the core
====================

The unit relies on these rules of the core. They are interface requirements,
and the testbench must keep them.

1. A store is sent only when no older instruction can still flush it. A
   store that has entered is never cancelled, and ``cm_flush`` removes loads
   only. Every load presented after a store's handshake is therefore younger
   than that store.
2. The retire pointer passes a store's age only after the store's handshake.
   At the port, a ``cm_valid`` whose ``cm_age`` passes a store's age may be
   presented in the store's handshake cycle at the earliest.
3. A load is presented on the load port in the same cycle as its L1 data
   read.
4. A line accepted on the drain port in cycle *h* is seen by every L1 read
   from cycle *h* + 1 onward.
5. Stores are presented in program order, with ages increasing modulo 128.
6. Fewer than 128 memory operations are in flight.
7. A violation report asks for the reported load and every younger load to
   be replayed. Only the oldest load of a cycle is reported, so a younger
   load that would also be reported in that cycle is covered by the replay.
8. A ``cm_valid`` that passes a load's age comes no earlier than cycle
   *t* + 3 of the load's own handshake in cycle *t*, and no earlier than
   cycle 7 after the handshake of every older store. The core has then seen
   every report that can name the load. A load retired earlier leaves the
   checker before the store's compare in cycle 4 and is never reported.
9. Rule 1 means that a store is sent only when every older load can no
   longer be replayed. An older load replayed after a younger store entered
   would hit that store's line on every replay, and the line cannot drain
   before the load retires.
10. The core presents no load in the cycle in which it sends ``cm_flush``
    (section 6.11 gives the outcome if it does).
11. After every reset of ``rst_n``, the core restarts its ages: the oldest
    memory operation after the reset has age 0, which the retire pointer's
    reset value of 127 ranks oldest. A load may still be presented before
    that store. A core that kept its ages
    across the reset would leave the pointer out of step, so that older
    stores rank younger than loads and a retire update passes no age.

Ages are compared relative to the retire pointer, as defined in the
Bantry-VSU Specification, section 1.2.

3. Handshake timing
===================

3.1 Store port
--------------

``st_ready`` is a register output and does not depend on ``st_valid`` in the
same cycle. The unit places no rule on ``st_valid`` while ``st_ready`` is
low. A store whose handshake is in cycle 0 is reported, if it finds a
store-side violation, with ``viol_valid`` in cycle 6. The example below shows
two stores back to back and a cycle in which ``st_ready`` is low.

==============  ===  ===  ===  ===  ===  ===  ===
Cycle           0    1    2    3    4    5    6
==============  ===  ===  ===  ===  ===  ===  ===
``st_valid``    1    1    1    1    0    1    0
``st_ready``    1    1    0    1    1    1    1
Store accepted  A    B         C         D
==============  ===  ===  ===  ===  ===  ===  ===

``st_ready`` follows the space reservation of the Bantry-VSU Specification,
section 3.6. The unit sustains one store per cycle, including stores that
cross a line, as long as draining keeps ten lines free.

3.2 Load port
-------------

``ld_ready`` is high in every cycle outside reset (section 5), so every load
is accepted. The load's own check and its checker entry follow the timing
below, with *t* as the handshake cycle.

===============  ===  =======  =======
Cycle            t    t + 1    t + 2
===============  ===  =======  =======
``ld_valid``     1
``ld_ready``     1    1        1
Line compare          yes
Checker entry         written  visible
``viol_valid``                 1 on a load-side hit or forced replay
===============  ===  =======  =======

3.3 Commit port
---------------

An update presented in cycle *c* is registered and acts in cycle *c* + 1. A
``cm_valid`` update moves the retire pointer to ``cm_age`` and retires the
ages that the move passes (Bantry-VSU Specification, section 1.2). A
``cm_flush`` update with age *F* discards every checker load of age *F* or
younger than *F*: ``cm_flush_age`` is the oldest discarded age, and the load
of age *F* itself is discarded. A load older than *F* keeps its entry and is
still reported. A flush has no effect on stores. The retire pointer is 127
after reset, and the first age after a reset is 0 (rule 11).

3.4 Violation port
------------------

``viol_valid`` is high for one cycle per report, and ``viol_age`` is valid
with it. Reports can come in consecutive cycles. The cycle of a report is
fixed by its source, as listed below, with cycle 0 as the store's handshake
and *t* as the load's.

==================  ===================================  ==============
Source              Found                                ``viol_valid``
==================  ===================================  ==============
Store side          S3 compare in cycle 4                cycle 6
Load side           CAM compare in *t* + 1               *t* + 2
Forced replay       checker full at *t* + 1              *t* + 2
==================  ===================================  ==============

No report comes in any other cycle. A hit that is not the oldest candidate
of its cycle is not reported, because the older report covers it (rule 7).
Section 6.12 lists what is reported.

3.5 Drain port
--------------

Once ``dr_valid`` is high it stays high, with ``dr_line``, ``dr_data`` and
``dr_be`` stable, until the cycle of the handshake. A new line can be offered
in the cycle after a handshake, so with ``dr_ready`` held high the port moves
one line per cycle. ``dr_ready`` may change in any cycle and has no effect
while ``dr_valid`` is low. The example below shows lines L0 to L2 under
backpressure.

==============  ===  ===  ===  ===  ===  ===
Cycle           0    1    2    3    4    5
==============  ===  ===  ===  ===  ===  ===
``dr_valid``    1    1    1    1    1    0
``dr_ready``    0    1    1    0    1    1
``dr_line``     L0   L0   L1   L2   L2
Handshake            L0   L1        L2
==============  ===  ===  ===  ===  ===  ===

Lines leave in the order in which they were allocated. A line with a
handshake in cycle *h* is still checked against loads in cycle *h* + 1 and
is freed at the end of that cycle. In ``dr_be``, a half-line that no store
wrote is all zero.

3.6 Ring port
-------------

A packet sampled at the end of ``ring_clk`` cycle *k* is forwarded, when it
is not for this unit, on ``ring_out`` in cycle *k* + 2 exactly. It passes the
input register at the edge that ends *k* and the output register at the
edge that ends *k* + 1. The port carries one packet per ``ring_clk`` cycle
in both directions, and no packet is dropped outside a ring reset.

===================  ===  ======  ============
Cycle (ring_clk)     k    k + 1   k + 2
===================  ===  ======  ============
``ring_in_valid``    1
``ring_in_data``     P
``ring_out_valid``                1
``ring_out_data``                 P, hop − 1
===================  ===  ======  ============

4. Configuration
================

4.1 Ring packets
----------------

Every ring packet is 32 bits wide, with the fields listed below.

=======  ===========  ================================================
Bits     Field        Meaning
=======  ===========  ================================================
[31:25]  hop count    0 addresses this unit, others are forwarded
[24]     write        1 writes the register, 0 makes the packet a no-op
[23:20]  index        Register index (section 4.2)
[19:16]  reserved     Sent as 0
[15:0]   data         Register value, low bits used
=======  ===========  ================================================

A packet with hop count 0 is consumed and never forwarded. Any other packet
is forwarded with its hop count decremented and all other bits unchanged.

4.2 Registers
-------------

The unit has three configuration registers, written only over the ring.
They cannot be read. They are listed below.

=====  ===============  =====  ===========  =====  ========================================
Index  Register         Bits   Data field   Reset  Meaning
=====  ===============  =====  ===========  =====  ========================================
0      high watermark   7      [6:0]        48     Occupancy at or above which draining
                                                   starts
1      low watermark    7      [6:0]        32     Occupancy at or below which it stops
2      idle count       16     [15:0]       256    Cycles without a store before draining,
                                                   0 drains at all times
3-15   none                                        A write is ignored
=====  ===============  =====  ===========  =====  ========================================

Occupancy counts held lines, 0 to 64. A high watermark at or below the low
watermark drains every committed line. A watermark value above 64 is kept as
written, and a high watermark above 64 is never reached. The drain policy
that uses these registers is given in the Bantry-VSU Specification, section
5.1.

4.3 Write latency
-----------------

A write reaches the ``clk`` domain through the request and acknowledge
handshake of the Bantry-VSU Specification, section 6. Its latency is
counted from the ``ring_clk`` edge that samples its packet, as listed below.
Each synchroniser takes at most three edges of its receiving clock, and the
``clk`` side finishes each step within four ``clk`` cycles, which is inside
one ``ring_clk`` cycle.

=====================================  ====================================  =========
Case                                   Steps                                 Latency
=====================================  ====================================  =========
No transfer in progress                register written and pending set at   at most
                                       edge 1, request at edge 2, copy       2 ring +
                                       within 4 ``clk`` cycles               4 clk
Transfer starting as the write lands   acknowledge seen at edge 3, request   at most
                                       dropped at edge 4, acknowledge low    7 ring +
                                       seen at edge 6, new request at edge   4 clk
                                       7, copy within 4 ``clk`` cycles
=====================================  ====================================  =========

Every write is therefore in use in the ``clk`` domain within 7 ``ring_clk``
cycles plus 4 ``clk`` cycles, about 75 ns. Each reset ends with a transfer
of the ring-side values (section 5), so after a reset of either domain alone
the clk-domain copies equal the ring-side registers again within 10
``ring_clk`` cycles plus 4 ``clk`` cycles of the end of that reset. Several writes that
arrive during one transfer are sent together by the next one, which carries
the latest value of every register.

4.4 Drain start and stop
------------------------

The drain policy of the Bantry-VSU Specification, section 5.1, is seen at the
drain port as listed below. Each figure assumes that the line at the head of
allocation order is committed, that ``dr_valid`` is low when draining
becomes wanted, that ``dr_ready`` is high and that no other trigger of that
section is active.

=========================  ==========================================================
Trigger                    Result at the drain port
=========================  ==========================================================
High watermark             ``dr_valid`` rises in cycle 7 after the handshake of the
                           store whose allocation brings occupancy to a value at or
                           above the high watermark
Low watermark              Draining stops in the first cycle whose occupancy is at or
                           below the low watermark. The four lines chosen before it
                           still leave, so with no store arriving occupancy settles
                           between the low watermark and four lines below it
Idle count *I* ≥ 4         ``dr_valid`` rises in cycle *h* + *I* + 4, where *h* is
                           the cycle of the last store handshake
Head-line age              ``dr_valid`` rises in cycle *g* + 1,028, where *g* is the
                           first cycle in which the line is the head: cycle 4 after
                           the handshake of the store that allocated it into an empty
                           buffer, or the cycle after the line ahead of it is freed.
                           Store handshakes do not delay it. Every line held in cycle
                           *g* + 1,024 is closed to merges and drains in order as it
                           commits
=========================  ==========================================================

A store that still writes the head line in S3 or S4 holds the read until
its write (Bantry-VSU Specification, section 3.4), which can delay
``dr_valid`` by up to two cycles against this table.

An idle count above about 1,020 is pre-empted by the head-line age whenever
a line is held, so the idle trigger is seen at the port only below that. The
idle counter still counts to 65,535 and saturates while the buffer is empty.

The four lines of the low watermark case are the candidate, the line on the
SRAM outputs, the line in the output register and the line accepted in the
cycle before, which is freed one cycle after its handshake. The idle counter
reads *I* in cycle *h* + *I* + 1, the line is chosen at the end of that cycle,
read in the next and loaded into the output register one cycle later. An idle
count below 4 can find the last store still writing the head line, and the
read then waits for it (Bantry-VSU Specification, section 3.4).

5. Resets
=========

5.1 Reset timing
----------------

Each reset is registered twice on entry. In this section *a* is the first
cycle at whose ending edge the reset input is sampled low, and *r* the first
cycle at whose ending edge it is sampled high again, both counted in the
domain's own clock. The
internal reset is then asserted in cycles *a* + 2 to *r* + 1, and every
control register takes its reset value at the end of each of these cycles.

No port accepts a transfer while the internal reset is asserted. The ready
outputs ``st_ready`` and ``ld_ready`` are gated by the internal reset, so
they are low from cycle *a* + 2 itself. A port can therefore still take a
transfer in cycles *a* and *a* + 1, the two cycles after the reset input
falls, and the reset then discards it. Inputs that have no ready are
ignored in those cycles. The registered valid outputs (``viol_valid``,
``dr_valid`` and ``ring_out_valid``) are cleared at the end of cycle *a* + 2,
so a report, line or packet offered in *a* + 2 is still valid, and a drain
handshake in that cycle completes.

5.2 Reset of the clk domain
---------------------------

A reset of ``rst_n`` alone clears the store pipeline, the store buffer, the
checker and the drain output, returns the retire pointer to 127 and returns
the clk-domain copies of the configuration registers to their reset values.
Every store accepted before cycle *a* + 2 and every line not yet accepted by
the L1 is lost. The ports behave as listed below.

==================  ===============================  ================================================
Port                During the reset                 After the reset
==================  ===============================  ================================================
``st_ready``        Low from *a* + 2                 High from *r* + 3, and a store offered in
                                                     *r* + 3 is accepted
``ld_ready``        Low from *a* + 2                 High from *r* + 3
``viol_valid``      Low from *a* + 3                 Low until a load or store accepted from *r* + 3
                                                     is reported
``cm_`` inputs      Ignored in *a* + 2 to *r* + 1    Sampled from *r* + 2, pointer at 127
``dr_valid``        Low from *a* + 3                 Low until a store accepted from *r* + 3 drains
Ring port           Unchanged                        Unchanged
==================  ===============================  ================================================

The ring node keeps working and keeps its registers. A ring write that
arrives during the reset is transferred after it, and a transfer in progress
when the reset ends completes. Until then the clk domain uses the reset
values. The reset ends with a transfer of all three ring-side values, so
registers written before the reset return to their written values within 10
``ring_clk`` cycles plus 4 ``clk`` cycles of cycle *r*, whether or not any
write follows. The bound counts from the end of cycle *r*. The core restarts
its ages with 0 (section 2, rule 11).

5.3 Reset of the ring domain
----------------------------

A reset of ``ring_rst_n`` alone clears the ring node's input and output
registers, returns the ring-side configuration registers to their reset
values, clears the request flag and sets the pending flag. The ports behave
as listed below, with cycles counted in ``ring_clk``.

==================  ===============================  ================================================
Port                During the reset                 After the reset
==================  ===============================  ================================================
``ring_in_*``       Packets presented in *a* + 1     Sampled from *r* + 2 and forwarded in *r* + 4
                    to *r* + 1 are dropped
``ring_out_valid``  Low from *a* + 3                 Low until a packet sampled from *r* + 2 is
                                                     forwarded
clk-domain ports    Unchanged                        Unchanged
==================  ===============================  ================================================

A packet presented in cycle *a* is still forwarded in *a* + 2, and a write
that it carries is undone by the reset. The clk domain goes on working with
its configuration copies until the reset ends. The reset ends with a transfer
of the ring-side reset values, so within 10 ``ring_clk`` cycles plus 4
``clk`` cycles of cycle *r* the clk domain uses the reset values of all three
registers, whatever was written before the reset and however many writes
there were. The bound counts from the end of cycle *r*. A write presented in
cycle *a* − 1 can still be copied into the clk domain before the reset
takes effect, and the transfer that ends the reset then replaces it.

6. Requests that meet
=====================

This section gives the outcome of every case in which two requests meet on
one line, one entry or one resource, and names the cases whose order is
free. Store cycles count from the store's handshake in cycle 0.

6.1 Store and load on one line
------------------------------

A load that reads a byte written by a store is stale when the load is
younger than the store and read the L1 before the store's line drained. The
table below gives, for each cycle *t* of the load's handshake, which compare
catches it and the cycle in which ``viol_valid`` rises.

======  ====================================================  ===============
*t*     Compare that catches the load                         ``viol_valid``
======  ====================================================  ===============
−3      Store side, entry visible from −1, compare in 4       6
−2      Store side, entry visible from 0                      6
−1      Store side, entry visible from 1                      6
0       Store side, entry visible from 2                      6
1       Store side, entry visible from 3                      6
2       Store side, entry visible from 4, compare in 4        6
3       Load side, compare in 4 sees the line written at      5
        the end of 3
4       Load side                                             6
5       Load side                                             7
6       Load side                                             8
7       Load side                                             9
8       Load side, also when the line's drain handshake is    10
        in cycle 8
======  ====================================================  ===============

The store side reports a load that shares a byte with the store, is younger
than the store or the store has retired, and is still held in cycle 4. A
load retired, flushed or evicted by the end of cycle 4 is not reported by the
store side. The load side reports a load that touches an 8-byte bank written
in a held line, whatever the age, and keeps doing so until the cycle after
the line's drain handshake. A load at *t* ≤ 2 can also be reported by the
load side when an older store had already written the bank, which gives a
second report.

6.2 Two stores to one line
--------------------------

A store merges into the open line of its address when its S2 cycle (cycle 3)
comes after the S2 cycle of the store that opened the line, so stores to one
line in consecutive cycles merge without a bubble. The line's age becomes
the age of the younger store. The later store's bytes overwrite the earlier
one's where they overlap, because the banks are written in pipeline order.

6.3 Merge in the cycle a line is closed
---------------------------------------

A line is chosen for drain at the end of cycle *c* − 1 and closed in cycle
*c*. The outcomes for a store to that line are listed below.

=====================  ==================================================================
Store's S2 cycle       Outcome
=====================  ==================================================================
*c* or later           Allocates a new entry for the same line address, which drains
                       after the closed one
*c* − 1                Merges. The read waits until the store has written its banks at
                       the end of *c* + 1 and, when it has not retired, until it retires.
                       The L1 receives its bytes with the line.
*c* − 2 or earlier     Merged and written before the read
=====================  ==================================================================

6.4 Two entries of one line
---------------------------

After a close, one line address can have two entries, a closed older one and
an open newer one. Merges go to the open one only. A load is compared with
both, and a hit on either marks it urgent. The older entry always reaches
the L1 first, so the L1 ends with the newer bytes.

6.5 Checker full
----------------

The checker is full when every entry is valid at the start of cycle *t* + 1
of an arriving load. The youngest of the held loads and the arriving load is
then evicted and reported as a forced replay in cycle *t* + 2. If the
arriving load is the youngest, it is not written. Otherwise it takes the
evicted load's entry. The oldest load in flight therefore always holds an
entry. An entry freed in the same cycle does not prevent the replay.

6.6 Retire and flush in one cycle
---------------------------------

When ``cm_valid`` and ``cm_flush`` act in one cycle, both apply. The retire
frees the loads that it passes and marks the stores and lines that it passes
as retired. The flush frees the loads of age *F* or younger. Both rules use
the pointer before the update. A load allocated in that cycle is freed at
the same edge when either update covers it.

6.7 Store retired early
-----------------------

A ``cm_valid`` presented in cycle 0 or 1 that passes a store's age acts in
cycle 1 or 2, while the store is in S0 or S1, and sets its retired flag. The
store's line is then allocated committed, or a committed line that it merges
into stays committed. Its checker compare in cycle 4 treats every held load
as younger. An update that passes the store's age before cycle 0 breaks rule
2, and the store's line then never commits.

6.8 Drain backpressure
----------------------

While ``dr_ready`` is low the offered line is held (section 3.5), and the
next line waits on the SRAM outputs. Lines stay in the buffer, so they stay
visible to load compares, and stores go on merging and allocating until
``st_ready`` drops for lack of space. When ``dr_ready`` returns high, lines
leave at one per cycle.

6.9 Ring write during draining
------------------------------

A new watermark or idle count takes effect at the first drain decision after
it reaches the clk domain. A line already chosen still leaves, and lines
always leave in allocation order, so a write never reorders lines. Lines
chosen before occupancy reaches the low watermark still leave (section 4.4).

6.10 Store buffer full
----------------------

With a full pipeline ``st_ready`` needs ten free lines, two for each store
that can still allocate and two for the next (Bantry-VSU Specification,
section 9.8). A store is never refused after its handshake, and draining runs
whenever ``st_ready`` is low for lack of space, whatever the watermarks. A
high watermark of 64 therefore cannot leave the store port stalled.

6.11 Load in the flush cycle
----------------------------

A load presented in the cycle in which ``cm_flush`` is presented has its
compare and allocation in the cycle in which the flush acts. When its age is
*F* or younger, its entry is freed at the edge that writes it, and no store
compare sees it. Its load-side compare still runs and can report it, which
the core ignores. A load presented one cycle earlier is written and then
freed by the flush one cycle later, and a store-side hit found on it at that
edge is dropped. Loads presented after the flush cycle are kept.

6.12 Violation reports
----------------------

In each cycle the violation register takes the oldest of the store-side hit
from S4, the load-side hit of the load in cycle *t* + 1 and the forced
replay. Other loads found in that cycle are not reported (rule 7). These
reports are allowed and expected:

- repeated reports of one load, by several stores or by both sides,
- load-side reports at 8-byte bank granularity, for bytes not written,
- forced replays of loads that read no stale byte,
- reports for loads that the core has already flushed.

The core ignores a report for a load that it has flushed and not yet
presented again. A load flushed by an update presented in cycle *c* can
still be reported up to cycle *c* + 2, also after its age has been given to
a store or retired, and the core ignores that report. Apart from that case,
the unit never reports the age of a store, a retired age or an age that was
never presented on the load port, and such a report is an error of the
unit.

6.13 Cases whose order is free
------------------------------

The following choices are left to the implementation, and the testbench must
accept any of them:

- which free checker entry a load takes,
- which of the two messages of a line-crossing load is reported or evicted,
  since they have one age,
- which of several hits is picked when their loads have one age.
