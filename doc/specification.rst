.. ===========================================================================
.. specification.rst : Bantry-VSU block specification and floorplan
.. ===========================================================================

##########################
Bantry-VSU Specification
##########################

1. Function
===========

Bantry-VSU is the compressed vector store unit of the server core, one per
core. It accepts one vector store per cycle from the vector register file,
packs the active elements, aligns them to their byte address and merges them
into a store buffer of 64 lines of 64 bytes. Lines whose stores have all
retired drain to the L1 data cache a whole line at a time. An ordering
checker compares every store with the younger loads that have already read
the L1, and every arriving load with the older stores still held in the
buffer, and reports each load that read stale bytes so that the core can
replay it.

The block is one level, ``bantry_vsu``, signed off flat on ASAP7 with ten
``fakeregfile_64x64`` two-port masked SRAMs. The ports, the configuration
registers and every case in which requests meet are specified in the
Bantry-VSU Interface document. The requirements set these targets:

   "Targets, at SS, 0.63 V, 100 C with OCV, with hold also checked at FF:"

   "Main clock 900 MHz. Ring clock 100 MHz, asynchronous. Scan shift at 100
   MHz. Modes: functional and scan shift, full scan, eight chains."

   "Setup uncertainty 30 ps, hold uncertainty 8 ps. Skew within 80 ps."

   "LVT unrestricted; SLVT at most 35% of cells."

   "Idle standard-cell power (buffer empty, no stores) at most 15% of full
   load."

   "Rectangle 1.5:1, long side north-south, 46% starting utilization."

   "Signals on M1 to M7, power on M8 and M9. Static IR drop within 2.5% per
   rail, assuming 2 mW per SRAM."

   -- Bantry-VSU requirements, targets

1.1 Store format
----------------

A store carries 256 data bits, a 32-bit element mask, the element width, a
40-bit physical address and a 7-bit age. The element width is encoded as
follows.

=============  ==============  ==========
``st_width``   Element bytes   Elements
=============  ==============  ==========
0              1               32
1              2               16
2              4               8
3              8               4
=============  ==============  ==========

Element *i* occupies bytes *i·w* to *i·w + w − 1* of ``st_data``, and byte
*k* is ``st_data[8k+7:8k]``. Mask bit *i* enables element *i*, and mask
bits at or above the element count are ignored. Active elements are packed
in ascending element order, so the packed offset of element *i* is *w* times
the number of active elements below it. The byte count is *w* times the
number of active elements (0 to 32), and packed byte *k* is written to byte
address ``st_addr`` + *k*.

Line A is ``st_addr[39:6]`` and line B is line A + 1 (modulo 2\ :sup:`34`).
With the line offset *off* = ``st_addr[5:0]``, a store crosses when *off* +
count > 64. It then writes bytes *off* to 63 of line A and bytes 0 to *off* +
count − 65 of line B. A store with no active element is accepted and counts
as a store for the idle count, but it allocates no line, writes no bank and
hits no load.

1.2 Ages and the retire pointer
-------------------------------

Ages are program-order tags modulo 128, with fewer than 128 memory
operations in flight. The unit holds a retire pointer *p*, the age of
the youngest retired memory operation, which resets to 127 so that age 0 is
the oldest operation after reset. Two unretired ages are ordered relative to
it. Age *a* is older than age *b* when

   (*a* − *p* − 1) mod 128 < (*b* − *p* − 1) mod 128.

The left-hand term is the rank of *a*. A pointer move from *p* to *q*
retires every age *a* whose rank under *p* is below (*q* − *p*) mod 128.
The rule gives wrong answers for an age that has already retired, so it is
never applied to one. Every compare in a cycle uses the pointer of that
cycle, before the update at the end of the cycle. The functions
``age_rank``, ``age_older`` and ``age_retires`` of ``vsu_pkg`` implement
these three tests.

Every store carries a retired flag from S0 onward. Each stage applies the
retire test to its store in every cycle with a pointer update, so the flag
is set in the cycle in which the pointer passes the store. A retired store
is older than every load in the checker, since those loads have not retired.

The unit relies on the rules of the core given in the Bantry-VSU Interface,
section 2 (rules 1 to 10). They are not repeated in this document. Rules 8 to
10 and the concrete reading of rule 1 in rule 9 came out of the models of
section 10.

2. Pipeline
===========

2.1 Store path
--------------

The store path is five stages after the handshake, and it never stalls.
Cycle 0 is the handshake cycle on the store port. The registers that hold
the store in stage S\ *k* are named ``sk_*``, and each stage writes the
registers of the next at the end of its cycle. The stages are listed below.

=====  =====  ===========================================  ===========================================
Stage  Cycle  Store datapath                               Control and checking
=====  =====  ===========================================  ===========================================
S0     1      Port register, leaf-gated by                 Active mask, line A and line B, retire test
              ``st_valid`` and ``st_ready``
S1     2      Mask prefix-sum, packed destination of       Byte count, crossing flag, retire test
              every byte
S2     3      32x32 byte compaction crossbar               CAM lookup of lines A and B, merge or
                                                           allocate, CAM update at the end of the
                                                           cycle, line byte masks, first-write flags
S3     4      Line aligner, rotate by *off* into a         Checker compare giving a registered hit
              64-byte image                                vector, bank control registers for S4
S4     5      Bank write registers drive the SRAMs         Oldest hit by age matrix, merged with the
              through the byte-to-bit mask expansion,      load-side result and any forced replay into
              write at the end of the cycle                the violation register
Port   6                                                   ``viol_valid`` for a store-side hit
=====  =====  ===========================================  ===========================================

In S1, byte *j* of the store data belongs to element *e* = *j* / *w* and
goes to packed position *w*·prefix(*e*) + (*j* mod *w*), where prefix(*e*)
counts the active elements below *e*. The crossbar in S2 forms packed byte
*k* from the one active byte whose destination is *k*, and packed bytes at or
above the count are zero. The aligner in S3 forms image byte *p* from packed
byte (*p* − *off*) mod 64 when that index is below 32, and zero otherwise.

The byte masks of the two lines are formed in S2:

- line A, byte *p*: *p* ≥ *off* and *p* < *off* + count,
- line B, byte *p*: the store crosses and *p* < *off* + count − 64.

Because a crossing store has at most 32 bytes, it starts above byte 32 of
line A and ends below byte 32 of line B. Each image byte therefore belongs to
one line, and each of the eight data banks and each byte-enable half is
written at most once per store. In S3 every bank is given the entry of line
A when it holds bytes of A and the entry of line B otherwise, and each
byte-enable half is given the entry of the line that owns it.

Back-to-back stores to one line merge without a bubble, because the S2
decision of a store updates the CAM at the end of its cycle, before the next
store's S2 cycle.

2.2 Load path
-------------

A load has a two-cycle path of its own, listed below with *t* as its
handshake cycle.

=======  ===================================================================
Cycle    Load path
=======  ===================================================================
*t*      Handshake on the load port, port register loaded at the end of the
         cycle (leaf-gated by ``ld_valid`` and ``ld_ready``)
*t* + 1  Compare with the written banks of every valid CAM line, allocation
         of a checker entry or eviction, entry written and load-side result
         loaded into the violation register at the end of the cycle
*t* + 2  Entry visible to store compares, ``viol_valid`` for a load-side hit
=======  ===================================================================

A store's CAM entry is visible from cycle 4, and its checker compare is in
cycle 4. A load compared with the CAM in cycle 3 or earlier (*t* ≤ 2) is in
the checker by cycle 4, and one compared in cycle 4 or later (*t* ≥ 3) sees
the store's line. Every store and load pair is therefore compared by at
least one side. The pipeline model checks this for every offset.

3. Store buffer
===============

3.1 Line CAM entries
--------------------

The line CAM is built of flops and has 64 entries. An entry's index is its
word address in every SRAM. Entries are allocated at a tail pointer and
freed at a head pointer, both circular, so lines leave in allocation order.
The fields of an entry are listed below.

================  =====  =====================================================
Field             Bits   Meaning
================  =====  =====================================================
``valid``         1      Entry holds a line
``line``          34     Line address
``age``           7      Age of the youngest store merged into the line
``committed``     1      Every store in the line has retired
``open``          1      Line accepts merges
``urgent``        1      A load has hit the line
``half_written``  2      A store has written byte enables in this half
``bank_written``  8      A store has written this 8-byte bank
================  =====  =====================================================

Occupancy is the number of valid entries, 0 to 64.

3.2 Merge or allocate
---------------------

In S2 the store looks up line A when it writes any byte of A, and line B
when it crosses, against the open valid entries. At most one open entry
exists per line address. A line that matches is merged: its age becomes the
store's age, its written bits are ORed with the store's, and its committed
bit is recomputed as below. A line that misses is allocated at the tail,
line A first and then line B, with ``valid`` and ``open`` set, ``urgent``
clear and the written bits taken from the store's masks. The decision and
the CAM update complete in the one S2 cycle.

Two entries can hold one line address. This happens when a store arrives
after the older entry was closed for drain. Only the newer entry is open,
and the older one always reaches the L1 first.

3.3 Committed rule
------------------

A line may leave once every store in it has retired. The committed bit is
kept as follows:

- an allocation sets it to the store's retired flag, ORed with the retire
  test of the current cycle,
- a merge sets it to the same value, so a merge of an unretired store clears
  it and a merge of a retired store leaves it set,
- a pointer update that passes the line's age sets it.

A merge and a pointer update can meet on one entry in the S2 cycle, when the
update passes the age that the line held before the merge. The merge's value
then wins, so the bit is set only when the merging store is retired or the
same update passes the store's own age. If the update won, a line holding an
unretired store would be committed and could drain (section 10.3).

A committed line never needs its age again, so the wrap of ages modulo 128
cannot make a committed line look unretired.

3.4 Close and urgent
--------------------

A line chosen for drain is closed to merges, and S2 sees the close in the
same cycle, so a store in S2 in that cycle allocates a new entry for the
same address. The SRAM read of the line then waits until no store in S3 or
S4 writes the entry, so every merged byte is in the banks before the read,
and until the line is committed again if a merge cleared the bit after the
choice (section 5.2).

A load that matches a held line in a written bank sets the line's urgent
bit. Draining then runs until that line has left (section 5.1).

3.5 Banks and byte enables
--------------------------

The data of a line is held in eight ``vsu_sram_64x64`` macros, one per
8-byte bank. The byte enables are held in two more, one per half-line, in
the low 32 bits of each word. The kit has no smaller two-port masked macro,
so the upper 32 bits of the two byte-enable macros are never written or
read.

A merge sets enable bits with a masked write of the store's mask bits. The
first write to a half after allocation instead writes the whole 32-bit half,
so stale bits of the entry's previous line are cleared. A half whose written
bit is clear is read as zero at drain. Data bytes whose enable is clear are
undefined.

The SRAM wrapper uses active-high write and read enables and a bit mask in
which a 1 writes the bit. Write and read both take place at the rising edge
of ``clk``. The read data is valid about 218 ps after the edge (estimate from
the typical-only SRAM model) and holds until the next read. A read and a
write of one address at one edge never occur, because a line is read only
after its last write and an entry is reallocated only after its read.

3.6 Space reservation
---------------------

``st_ready`` is a register loaded at the end of every cycle. It is set when

   free lines ≥ 2 × (stores in S0, S1 and S2 + the store in its handshake
   cycle) + 2,

where free lines is 64 minus the occupancy register of that cycle, before
the cycle's S2 allocation and drain free. The store in S2 is therefore
counted as not yet allocated, and a line freed at the end of the cycle is not
counted as free. Every store that
can still allocate, and the next store, is thus counted at two lines. With a
full pipeline the reservation is ten lines (section 9.8). A store is never
refused after its handshake.

4. Ordering checker
===================

4.1 Entries
-----------

The checker holds ``LOAD_CHECK_DEPTH`` entries (section 9.12). The fields of
an entry are listed below.

===========  =====  ==============================================
Field        Bits   Meaning
===========  =====  ==============================================
``valid``    1      Entry holds a load
``line``     34     Line address of the load
``be``       64     Bytes read by the load
``age``      7      Age of the load
``older``    DEPTH  Row of the age matrix, set at allocation
===========  =====  ==============================================

4.2 Age matrix
--------------

When a load is written into entry *i*, bit *j* of its row is set when the
load is older than the load in valid entry *j*, and the column bits of the
other entries are updated to match. The relative order of two unretired
loads never changes as the pointer moves, so the matrix is written only at
allocation. The oldest of a set of entries is the one that no other member
of the set is older than. A load that crosses a line sends two messages with
one age, and the matrix then orders neither before the other. Either may be
picked, and the reported age is the same.

4.3 Store-side compare
----------------------

In S3 (cycle 4) the store is compared with every entry. Entry *i* hits when
it is valid, its line equals line A and its ``be`` shares a byte with the
line A mask, or its line equals line B of a crossing store and its ``be``
shares a byte with the line B mask, and the load is younger than the store
or the store has retired. The hit vector is registered. Hits of entries that
are freed or reallocated at that edge are dropped. In S4 the age matrix
picks the oldest hit, using the ages held in the checker entries at the
start of the S4 cycle.

4.4 Load-side compare
---------------------

In cycle *t* + 1 the load is compared with every valid CAM entry, open,
closed or draining, including an entry in the cycle after its drain
handshake. It hits an entry when the line matches and the load reads a byte
of an 8-byte bank whose written bit is set. Hit entries become urgent. No age
test is needed, because every line in the buffer holds only stores older
than the load (Bantry-VSU Interface, section 2, rule 1). Reports from this
side are conservative at 8-byte granularity.

4.5 Allocation and forced replay
--------------------------------

In cycle *t* + 1 the load takes a free entry. When every entry is valid at
the start of the cycle, the checker is full, even if a retire or flush frees
an entry at the end of that cycle. The youngest of the held loads and the
arriving load is evicted and reported as a forced replay. If the arriving load is the
youngest it is not written. The oldest load in flight therefore always holds
an entry, so a full checker cannot stop the retire pointer.

4.6 Retire and flush
--------------------

An entry is freed when a pointer update retires its age, or when a flush
with age *F* discards it. A flush discards every load whose rank is at least
the rank of *F*, that is *F* and every load younger than *F*. Commit
requests act in the cycle after their handshake. When a retire and a flush
act in one cycle, both apply, and both use the pointer before the update. An
entry written in a cycle is freed at the same edge when that cycle's update
retires or flushes it, so it is never seen by a store compare.

4.7 Violation register
----------------------

In every cycle the violation register takes the oldest of three candidates:
the oldest store-side hit from S4, the load-side hit of the load in cycle
*t* + 1, and the load evicted by a forced replay. The three are ordered by
relative age against the retire pointer of that cycle. ``viol_valid`` is its
registered valid and ``viol_age`` the age. A load may be reported more than
once.

5. Drain
========

5.1 When draining runs
----------------------

Draining is wanted in a cycle when any of these hold:

- The watermark state is set. It is set when occupancy is at or above the
  high watermark and cleared when occupancy falls to the low watermark or below.
- The high watermark is at or below the low watermark, and then every
  committed line drains.
- ``st_ready`` is low for lack of space while the unit is out of reset.
- Any line is urgent.
- The idle counter has reached the idle count. The counter is cleared at
  the end of every cycle with a store handshake, empty stores included, and
  counts up by one at the end of every other cycle, saturating at its
  maximum. An idle count of 0 always drains.
- The aged count is above zero (section 5.5).

Every term uses the values of the current cycle, and the watermark terms
use the occupancy register, in which a chosen line is counted until it is
freed. The watermarks and the idle count are the clk-domain copies of the
configuration registers. A line is chosen only when it is committed.

Space, urgency and idleness alone do not bound the time a committed line
waits. A core that stores to one line every 20 cycles with an idle count of
100 and occupancy below the high watermark keeps every term false, and a
line written before that loop never reaches the L1. Repeated merges into the
head line can also keep it uncommitted while it stays open. The head-line
age of section 5.5 bounds both: every committed line reaches the drain port
within ``DRAIN_AGE_LIMIT`` + 4 cycles of becoming the head of allocation order,
plus the cycles in which the lines ahead of it wait to commit and
``dr_ready`` is low.

5.2 Choice, close and read
--------------------------

The candidate register holds the line chosen for drain. When it is empty or
its line is read in the cycle, and draining is wanted, and the entry at the
head of allocation order (``pick_idx``) is valid and committed, that entry
becomes the candidate at the end of the cycle. The choice uses the valid and
committed bits at the start of the cycle. In the next cycle ``close_valid``
is seen by S2, which masks the entry's open bit in that cycle, and the CAM
clears the open bit at the end of it. A new candidate can be chosen in the
cycle in which the previous one issues its read.

The read is issued when the candidate is valid, its entry is still
committed (``close_committed`` from the line CAM), no store in S3 or S4
writes its entry (``close_blocked`` low), and the SRAM output holding slot
is free or is being taken by the output register in the same cycle. All ten
macros are read at the same address. The data arrives in the next cycle
and stays on the macro outputs until the next read.

A store that merges in S2 in the cycle its line is chosen is not stopped by
the close, which takes effect one cycle later. Its merge clears the committed
bit after the choice unless the store has retired, so the read waits for that
store to retire as well as for its bank writes. The same store can write a
byte-enable half of the line for the first time. The written halves that the
drain keeps with its candidate therefore include the merge of the choice
cycle, because a half whose written bit is clear is sent as zero enables.

5.3 Output register
-------------------

The drain output register loads when ``dr_valid`` is low or ``dr_ready`` is
high. ``dr_ready`` drives this enable directly through a buffer tree, as the
one input that fans out before a flop, because a registered copy would halve
the drain rate (section 9.3). With ``dr_ready`` high the drain delivers one
line per cycle: the candidate, the read and the output register each advance
by one line per cycle.

5.4 Freeing and visibility
--------------------------

The line accepted in a drain handshake is always the head of allocation
order. A line whose drain handshake is in cycle *h* is freed at the end of
cycle *h* + 1. It stays visible to load compares in *h* + 1, so that a load
that read the L1 in the handshake cycle, before the L1 sees the line
(Bantry-VSU Interface, section 2, rule 4), is still checked.

5.5 Head-line age
-----------------

The age counter counts the cycles in which the entry at the head of
allocation order holds a line, that is, in which the occupancy register is
above zero. It counts up by one at the end of every such cycle while the aged
count is zero. It is cleared at the end of every cycle in which a line is
freed, in which the buffer is empty or in which the aged count is above zero,
and at the end of the expiry cycle. Store handshakes do not clear it.
``DRAIN_AGE_LIMIT`` in ``vsu_pkg`` is 1,024 cycles, about 1.1 us at 900 MHz
and four times the reset idle count, so the counter has 10 bits.

The cycle in which the counter reads ``DRAIN_AGE_LIMIT`` − 1 and is not
cleared is the expiry cycle *x*. The expiry is registered, and in cycle
*x* + 1, the close cycle, every open bit is masked from the S2 match, as a
drain close masks one (section 5.2). The CAM clears every open bit at the end
of that cycle, except that of a line allocated in it. A store that merges in
cycle *x* is kept, since the close takes effect one cycle later, and a store
in S2 in the close cycle allocates a new line. At the end of the close cycle
the aged count is loaded with the occupancy register of the close cycle, less
one when a line is freed at its end. Draining is wanted while the aged count
is above zero, and the count falls by one at the end of every cycle in which
a line is freed.

Lines drain in allocation order, so the lines counted are exactly those that
were closed, and each leaves as soon as it commits. A closed line takes no
further merges, so its last store retires and the line commits in bounded
time (Bantry-VSU Interface, section 2, rule 2). A line allocated in the close
cycle or later is not counted. As after the low watermark, up to four such
lines can still be chosen before the count reaches zero when they are
committed, and they leave with the counted lines. Other uncounted lines drain
by the other terms of section 5.1 or by a later expiry.

6. Ring node and configuration
==============================

The ring node sits on the core's daisy-chained configuration ring and runs
on ``ring_clk``. It uses hop-count addressing. A packet with hop count 0 is
for this unit and is consumed, and any other packet is forwarded one
``ring_clk`` cycle later with its hop count decremented. The packet format
and the register map are given in the Bantry-VSU Interface document,
section 4.

The ring side holds the three written values. A write sets a pending flag.
When the crossing is idle, the ring side copies the values into a held
register, which has no reset, and raises a request. The crossing is a
four-phase handshake:

1. The ring side raises ``req`` with the held values stable.
2. The clk side sees the synchronised ``req`` high with ``ack`` low, copies
   the held values into its own registers and raises ``ack``.
3. The ring side sees the synchronised ``ack`` high and drops ``req``.
4. The clk side sees ``req`` low and drops ``ack``.

Both synchronisers are ``vsu_sync`` instances. The held values are sampled
only while ``req`` is high and stable, so the data bits need no synchroniser
(a qualified crossing). Several writes between two transfers send the latest
values of all three registers.

Each reset ends with one transfer, so that the clk-domain copies equal the
ring-side registers again whatever happened before it. The pending flag
resets to 1, so a reset of ``ring_rst_n`` ends with a transfer of the
ring-side reset values. The clk side holds a refresh flag, set in every
cycle of its internal reset and cleared by a copy. A third ``vsu_sync``
brings it to the ring side, which sets the pending flag in every cycle in
which it sees the flag set, so a reset of ``rst_n`` ends with a transfer of
the ring-side values. A reset of ``rst_n`` is normally followed by a second
transfer, because the ring side still sees the refresh flag for two or three
``ring_clk`` cycles after the copy that clears it. A transfer that repeats
values already copied changes nothing. When a request is already up at the
end of a short reset of ``rst_n``, the first copy can clear the refresh flag
before the ring side sees it. That copy carries the values of the last
transfer started, and any later write has set the pending flag.

The ring side raises ``req`` only with the synchronised ``ack`` low, and the
clk side copies only when it sees ``req`` high with ``ack`` low. ``req``
stays high and low for at least one ``ring_clk`` cycle each, longer than the
three ``clk`` edges of its synchroniser, so the clk side copies every request
even when a reset of ``rst_n`` has cleared ``ack`` out of turn.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

There are two clocks, with these names in the constraints, ``design.json``
and the sign-off configuration.

============  =====================  =========  ====================================
Clock         func                   shift      Domain
============  =====================  =========  ====================================
``clk``       1.111 ns               10 ns      everything except the ring node
``ring_clk``  10 ns, asynchronous    10 ns      ring node and ring-side configuration
============  =====================  =========  ====================================

Paths between the two clocks exist only in the configuration crossing and the
reset synchronisers. They are bounded by ``set_max_delay
-ignore_clock_latency`` of 1.0 ns, with ``set_false_path -hold``, so that
the skew between the held values and ``req`` stays well inside one ``clk``
period.

7.2 Resets
----------

Both resets are active low and synchronous to their own clock, because no
ASAP7 scan flop has an asynchronous reset. Each is registered twice on entry
by a ``vsu_sync`` and then reaches control registers only. Datapath
registers have no reset. The root clock gates are held open during reset so
that gated control flops see it.

A reset of ``rst_n`` alone empties the store pipeline, the buffer and the
checker. Buffer contents are lost. The retire pointer returns to 127, the
drain output register is emptied and the clk-domain configuration copies
return to their reset values. The core restarts its ages with 0 after the
reset (Bantry-VSU Interface, section 2, rule 11). The ring node keeps working
and keeps its registers, and the reset ends with a transfer of the
ring-side values (section 6), so the copies return to the written values.

A reset of ``ring_rst_n`` alone clears the ring node's input and output
registers, returns the ring-side configuration registers to their reset
values, clears the request flag and sets the pending flag. The clk domain
goes on working with its copies until the transfer that ends the reset
brings it the ring-side reset values. A write in transfer when the ring
reset is asserted is lost, as is every ring-side write before the reset.

The port behaviour during and after each reset is given in the Bantry-VSU
Interface document, section 5.

7.3 Modes
---------

Mode ``func`` holds ``scan_en`` at 0 by case analysis. Mode ``shift`` holds
it at 1 and runs both clocks at 10 ns, timed together, since chain 7 crosses
from ``ring_clk`` flops to ``clk`` flops.

7.4 Clock gating
----------------

Clock gates are instantiated only through ``vsu_clock_gate``, which wraps
``ICGx2_ASAP7_75t_L``. Every gate's test enable is ``scan_en``. The root
gates sit next to the clock root. Their enables must arrive before the root
edge, about 250 ps before the leaf edge, so each enable is an OR of a few
flop outputs set one cycle ahead. The root gates are listed below.

=============  ==================  =================================================
Gated clock    Enable              Registers
=============  ==================  =================================================
``clk_pipe``   S0 to S3 valid      Stage registers S1 to S4 of the store path
``clk_cam``    ``cam_clk_en``      Line CAM entries and buffer control
``clk_check``  ``check_clk_en``    Checker entries and age matrix
``clk_drain``  ``drain_clk_en``    Candidate, read and drain output registers
=============  ==================  =================================================

Each ``*_clk_en`` covers every cycle in which a register on that clock must
change. The pipeline valid flops, the S4 write enables, the violation
register, the idle counter and the other control flops that change in most
cycles stay on ``clk``.

The S0 port register cannot know one cycle ahead that a store is coming, so
it has its own leaf gate, enabled by ``st_valid`` and ``st_ready`` in the
same cycle. The load port register has a leaf gate enabled by ``ld_valid``
and ``ld_ready``. Each CAM entry's line register has a leaf gate of its
own, enabled whenever the entry is one of the two that a store in S2 can
allocate (``tail`` and ``tail`` + 1, both free). The enable comes from flops,
and the match decides only the data. A line written into an entry that stays
free is never compared or drained. The other CAM registers keep their
enables as muxes, because their enables depend on the S2 match, and a gate
enable is due about 85 ps before a flop's data once the tree is built.
Synthesis inserts the remaining gates, on checker entries and other
register groups of four or more flops with a common enable.

The unit is idle when no store is offered, the buffer is empty, no load is
presented and the ring is quiet, with both clocks running. The four root
gates and the two leaf gates are then closed, and the remaining power is the
clock tree up to the gates, the few ungated control flops and leakage.

7.5 Scan
--------

Full scan uses eight chains, from ``scan_in[i]`` to ``scan_out[i]``,
balanced to within 2% in length. The ring-domain flops form the head of
chain 7. A lockup latch (``DLLx1_ASAP7_75t_L``) follows them, clocked by
``ring_clk``, and the ``clk`` flops of chain 7 follow the latch, so the skew
between the two clocks in shift mode cannot cause a hold failure. No chain
ends on the first stage of a synchroniser. The ASAP7 scan flop
``SDFHx1_ASAP7_75t_L`` has only a QN output, so every flop in a chain
inverts, and the chain flush test expects the pattern inverted once per flop.
The SRAMs are not scanned.

8. Floorplan and clocking
=========================

8.1 Outline and regions
-----------------------

The core is planned at about 120 um wide by 180 um tall, 1.5:1 with the long
side north to south, at 46% utilisation (section 9.5). The area is fixed
from the first placed netlist. The regions follow the data flow:

- West part, middle: the store pipeline, flowing east from the ``st_`` pins
  on the west edge through the prefix-sum, crossbar and aligner.
- North band: the ordering checker next to the ``ld_`` and ``viol_`` pins,
  and the line CAM and commit logic east of it, above the store pipeline.
- East: the ten macros in two columns of five, facing each other across a
  channel that holds the bank write registers, the mask expansion, the drain
  read registers and the SRAM hold repair. The macros sit flush with the
  south edge and have halos for pin access.
- South edge: the ring node and configuration next to the ``ring_`` pins.

8.2 Macros
----------

A ``fakeregfile_64x64`` is 8.36 um wide and 28.0 um tall and has all its
signal pins on M4 along its west edge. It blocks M1 to M4. The east column
is placed in its own orientation and the west column is mirrored about the
vertical axis, so both pin edges face the channel. Each column is 140 um
tall, which leaves a 40 um band above the macros for the line CAM.

8.3 Pins
--------

Every port is placed on the side of its interface, and no pin sits on a
reserved M6 or M7 track. The pin counts by edge, taken from the port list,
are listed below.

=====  ========================================================  ======  ===========  ==========
Edge   Ports                                                     Pins    Span (um)    Pitch (um)
=====  ========================================================  ======  ===========  ==========
West   ``st_`` (339)                                             339     180          0.53
North  ``ld_`` (107), ``viol_`` (8), ``cm_`` (16), ``clk``,      133     120          0.90
       ``rst_n``
East   ``dr_`` (612)                                             612     140          0.23
South  ``ring_`` (66), ``ring_clk``, ``ring_rst_n``,             85      77           0.91
       ``scan_en``, ``scan_in`` (8), ``scan_out`` (8)
=====  ========================================================  ======  ===========  ==========

``clk`` and ``rst_n`` are placed at the centre of the north edge. The
``dr_`` pins span the height of the macro columns, level with the channel,
and their nets cross the east column on M5 to M7. The ``scan_`` pins share
the south edge west of the macros, about 77 um, with the ring pins.

8.4 Power grid
--------------

Standard-cell rows get followpin rails on M1 and M2. Straps run on M8
(horizontal) and M9 (vertical) and are joined to the rails by via stacks
under the straps. No power strap is drawn on M3 to M7. The macro supply pins
on M4 are joined upward by stacks. The block's supply pins are its M9
straps.

Every stack passes through M6 and M7, where every fourth track is reserved.
The reserved tracks are therefore laid down before the grid, every stack
through M6 and M7 is a minimum-width single-cut column on a free track, and
the phase of the reserved tracks is chosen against the strap offsets.

8.5 Clock tree
--------------

The ``clk`` root is at the north centre pin, with the four root gates next to
it. The tree is balanced to within 80 ps of skew at the leaves, and the port
registers are placed next to their pins. The ``ring_clk`` tree is local to
the ring node at the south edge.

8.6 Product rules
-----------------

The requirements state three manufacturability rules:

   "Clock nets from the root down to the last buffer above the leaf level
   route on M5 to M7."

   "Cells with five or more signal pins get one site of padding on each
   side."

   "Every fourth M6 and M7 track is blocked for the core's own routing over
   the unit."

   -- Bantry-VSU requirements, manufacturability rules

They are applied by flow scripts that find objects by query, and they only
tighten the kit. After clock tree synthesis, every clock net whose loads
include a buffer or gate of the tree, rather than only leaf flops, is given a
routing layer range of M5 to M7. Every standard-cell master with five or more
signal pins, which includes the scan flop and ``AO222x2_ASAP7_75t_L``, gets
one site of placement padding on each side. Every fourth M6 and M7 track is
blocked by a routing obstruction across the block, and the hand-off abstract
leaves those tracks open for the core. A rules script on the routed database
reads signal and supply shapes and reports all three rules.

9. Sizes and margins
====================

All figures in this section are estimates from the plan until the runs named
in the Bantry-VSU Design Review replace them.

9.1 Cycle budget
----------------

The stage budget at SS (0.63 V, 100 C) is derived below for a path from one
scan flop to the next.

=================================================  ==========
Item                                               ps
=================================================  ==========
Period (900 MHz)                                   1,111
Setup uncertainty                                  −30
``SDFHx1`` clock to output                         −87
``SDFHx1`` setup                                   −29
Remaining before derating                          965
5% OCV on the data path and the unshared clock     −65
Logic and wire per stage                           about 900
=================================================  ==========

The tightest stages are these:

- S2, the merge decision: two 34-bit compares against all 64 entries, with
  each lookup address bit loading 64 comparators and each entry bit loading
  three (lines A and B and the load lookup), then the merge-or-allocate pick
  and the CAM update. Line B is formed in S0 so that no adder sits in S2.
- S3, the checker compare: two 34-bit line compares and two 64-bit byte
  overlaps per entry, and the age test.
- The root gate enables (section 7.4) and the ``ld_`` inputs (section 9.2).

9.2 Port budgets
----------------

Every port is registered at the boundary. The time left inside the block is
derived below with an ideal clock at the port. Clock insertion delay, about
250 ps at the leaves (estimate), adds to the input margins and is taken from
the output margins.

===================  ==========  ===========  ===========================================
Port                 External    Inside (ps)  Path inside the block
===================  ==========  ===========  ===========================================
``st_`` inputs       400 ps      about 620    pin to S0 port register, and the S0 leaf
                                              gate enable (about 600 ps)
``ld_`` inputs       555 ps      about 470    pin to load port register and its leaf gate
``cm_`` inputs       500 ps      about 525    pin to commit port register
``dr_ready``         500 ps      about 525    pin through the enable tree to 610 flops
``st_ready``         400 ps      681          register clock to output, then pin
``ld_ready``         555 ps      526          register clock to output, then pin
``viol_`` outputs    555 ps      526          register clock to output, then pin
``dr_`` outputs      500 ps      581          register clock to output, then pin
``ring_`` ports      4 ns        about 5,900  on ``ring_clk``, 10 ns period
===================  ==========  ===========  ===========================================

For the ``viol_`` outputs, 526 ps less about 250 ps of insertion delay and 87
ps of clock to output leaves about 190 ps of wire, so the violation register
is placed at the north edge.

9.3 The ``dr_ready`` path
-------------------------

``dr_ready`` arrives 500 ps into the cycle. With 30 ps of uncertainty and
29 ps of setup, about 550 ps remain, and about 525 ps after 5% OCV. The net
enables 610 output flops (512 data, 64 byte enables and 34 line bits) and the
read-issue logic, so it is buffered by a tree of about five levels rooted at
the east edge in the middle of the channel's span. The path is timed with its
full cycle and has no exception.

9.4 Cell count
--------------

The estimate by unit is given below. The load-check depth is the sizing
parameter, at about 440 cells per entry.

=====================================  ========================================  ======  ===========
Unit                                   Modules                                   Flops   Other cells
=====================================  ========================================  ======  ===========
Port register and prefix-sum           ``vsu_store_in``, ``vsu_prefix_sum``      420     1,500
Compaction crossbar                    ``vsu_compact_xbar``                      300     7,000
Line aligner                           ``vsu_line_align``                        600     4,000
Bank write and drain read              ``vsu_bank_write``, ``vsu_drain``         1,300   1,500
Line CAM and buffer control            ``vsu_line_cam``                          3,600   10,000
Ordering checker, 32 entries           ``vsu_order_check``                       3,500   10,500
Ring node and configuration            ``vsu_ring_node``, ``vsu_config_sync``    200     400
=====================================  ========================================  ======  ===========

This gives about 45,000 cells from synthesis. Scan, the clock tree and hold
repair bring the placed count to 51,000 to 52,500.

The measured netlist is larger: 64,301 cells at 24 checker entries, with the
line CAM at about 2.4 times its estimate and each checker entry at about 820
cells (section 9.12).

9.5 Outline
-----------

At about 0.148 um² per placed cell, the standard cells take about 7,400
um². The ten macros take 10 × 8.36 × 28.0 = 2,341 um². At 46% utilisation
the core needs (7,400 + 2,341) / 0.46 = 21,180 um², which at 1.5:1 is
118.8 um by 178.2 um, rounded up to 120 um by 180 um.

The floorplan script sizes the core from the netlist's own cell area in the
same way. The 24-entry netlist gives a core of 129.06 um by 193.59 um and a
die of 133.38 um by 200.07 um (first placement).

The regions are sized from the same figures. The channel holds about 8,000
cells (bank write and drain read, and about 5,100 hold repair cells), or
about 2,600 um² at 46%, which over the 140 um column height makes it about
18 um wide. With two columns of 8.36 um and their halos, the east strip is
about 43 um wide. The line CAM and checker need about 8,900 um², which fills
the 43 um by 40 um strip above the macros and about 93 um of the 77 um wide
west part. The store pipeline needs about 4,400 um², about 58 um of the west
part, and the ring node a thin strip at the south edge.

9.6 Pin density
---------------

The east edge carries the most pins, 612 over the 140 um span of the
channel, a pitch of 0.23 um. M4 has a 48 nm pitch, so the pins use one
track in five. Their nets cross the east macro column on M6, which offers
140 um / 64 nm × 3/4 = 1,640 free tracks over the span, shared with clock
trunks. The west edge needs one M4 track in eleven, and the north and south
edges need far less.

9.7 SRAM hold repair
--------------------

Each macro has 140 signal inputs (write and read enables, two 6-bit
addresses, 64 data and 64 mask bits). The upper 32 data and mask bits of the
two byte-enable macros are tied, so about 8 × 140 + 2 × 76 = 1,272 inputs are
driven by flops. The macro model asks for 50 ps of hold, and the hold
uncertainty adds 8 ps, against about 35 ps of clock to output at FF, so each
input needs at least 23 ps of added delay, plus any skew that delays the
macro clock. This takes three to five delay cells per input, about 3,800 to
6,400 cells, which are placed in the channel. The 50 ps comes from the
typical-only SRAM model and is used at every corner, so this is an estimate.

9.8 Buffer reservation and watermarks
-------------------------------------

``st_ready`` is computed at the end of cycle *c* − 1 for cycle *c*. At that
point the stores that can still allocate before the one accepted in cycle
*c* are those in S2, S1 and S0 and the one in its handshake cycle, and each
may cross and take two lines. Two more are kept for the store of cycle *c*,
so a full pipeline needs 2 × 4 + 2 = 10 free lines. Occupancy can therefore
rise to 54 without slowing the store port. The high watermark's reset value
of 48 leaves six lines of headroom before that point, and the low
watermark's reset value of 32 sets a burst of 16 lines.

9.9 Violation latency
---------------------

The requirements state that "A violation must reach the load pipe at most six
cycles after its store enters." A store that enters in cycle 0 is compared in
S3 in cycle 4, and the oldest hit is picked in S4 and registered at the end
of cycle 5, so ``viol_valid`` rises in cycle 6. The first load that misses
the store-side compare (*t* = 3) is reported by its own compare in cycle 5.

9.10 Threshold voltage and idle power
-------------------------------------

At SS, SLVT cells leak about six times as much as LVT cells. With a share *s*
of SLVT cells, leakage scales as 1 + 5\ *s* against an all-LVT design, so 35%
SLVT leaks 2.75 times as much and 15% SLVT 1.75 times. With the root gates
closed at idle, leakage is a large part of idle power, next to the clock tree
up to the gates and the ungated control flops. SLVT is therefore held near
15% of cells, well inside the 35% limit, and used only where timing needs
it. The ratio of idle to full-load standard-cell power is to be measured by
the project's power script on the workload run.

9.11 IR drop
------------

The 2.5% budget per rail is about 16 mV at 0.63 V, and the whole budget
belongs to this block because it is signed off as one level. The ten SRAMs
draw 2 mW each, 20 mW in all or about 32 mA at 0.63 V, entering through M4
stacks in the east third of the block. The standard-cell current is taken
from the full-load power run. The strap pitch on M8 and M9 is to be set so
that the largest drop, along the M1 and M2 rails between two stack columns, stays
within the budget with the SRAM current added, and the sign-off IR check
confirms it.

9.12 Load-check depth
---------------------

The requirements state that "Load-check depth moves the size most: 32 entries
are planned, and the architects accept 24 to 48 once trial synthesis gives
the area." The depth is the parameter ``LOAD_CHECK_DEPTH`` of ``bantry_vsu``.
Each entry costs about 440 cells, or about 65 um² of cell area and about 140
um² of core area at 46%. The range therefore spans about −3,500 to +7,000
cells around the planned 32 entries. A deeper checker lowers the rate of
forced replays, and a shallower one shortens the S3 compare and the S4
oldest pick.

Chosen depth
~~~~~~~~~~~~

The depth is 24 entries. The first synthesis at the planned 32 entries gave
69,614 cells, and at 24 entries 63,072, so each entry costs about 820 cells,
not 440, and no depth in the accepted range comes near the planned 50,000
placed cells. The lowest depth comes nearest. The runs are listed below (run
record *First synthesis and the load-check depth*, and the run table).

=====  ===============  ===============  ===============  =====================
Depth  Synthesis cells  Placed cells     Utilisation      Run
=====  ===============  ===============  ===============  =====================
32     69,614           not placed       not placed       first synthesis
24     63,072           58,047 and       46.6%            first placement
                        3,756 taps
24     64,301           63,310 and       47.8%            first full pass
                        3,756 taps
=====  ===============  ===============  ===============  =====================

The last row is the netlist after the changes that the first clock tree
called for (section 7.4): a one-hot close select and mux enables on most
CAM registers.

10. Model-checking results
==========================

The ordering, merge and drain rules of sections 2 to 5 are model-checked in
Murphi before the line CAM, checker and drain RTL is written. ``make model``
runs ``formal/run_models.sh``, which builds every model with rumur, compiles
its C with ``-O2 -mcx16`` and runs it on four threads with a limit of 300 s.
Every figure in this section comes from that run, recorded in the run record
*Model check of the ordering and drain rules*.

10.1 Models and sizes
---------------------

The message model (``vsu_messages``) treats the core, the store pipeline,
the line CAM and its drain, the checker, the L1 and one ring write as atomic
steps taken in any order. A message that a state does not expect is an
error. The pipeline model (``vsu_pipeline``) steps S0 to S4, the load path,
the CAM, the checker and the drain one ``clk`` cycle at a time, with the
tables of section 2 and only the stalls and bypasses stated there. Both use
the smallest sizes at which requests still collide, as listed below.

======================  ====================  ====================================
Size                    Message model         Pipeline model
======================  ====================  ====================================
Line addresses          2                     2, or 4 in the space run
Bytes per line          2                     2
Buffer lines            3                     4
Checker entries         2                     2
Operations per program  4                     3 (3 stores and no load in the
                                              space run)
Ages                    modulo 4, wrapping    modulo 8, wrapping from 7 to 0
                        from 3 to 0
Stores                  1 byte, never cross   1 or 2 bytes, may cross
Loads                   whole line            whole line
Space reservation       one line per store    exact rule of section 3.6
                        ahead of S2 plus one
======================  ====================  ====================================

Every byte is its own 8-byte bank and byte-enable half. Four buffer lines
admit two stores ahead of S2 under the exact reservation rule. With two line
addresses every crossing store merges into an open line, so the case of
finding R2 cannot arise, and the space run checks the reservation again with
four line addresses and stores only.

10.2 Properties and results
---------------------------

Every run checks that the L1 ends with the last value of every byte, that no
older byte replaces a younger one, that lines of one address reach the L1
oldest first with every merged byte, that a closed line holds only retired
stores, that the committed bit matches retirement (pipeline model), that
every stale load is reported before it retires, that a store always finds a
free line in S2, that no line is read and written at one edge, that
violations name only load ages that were presented, and that no state is
without a successor (deadlock). The liveness check requires that every
reachable state can still finish its program with an empty buffer.

A load is stale when a byte that it read from the L1 in its handshake cycle
differs from the value of the youngest older store to that byte in program
order. Only older stores can make a load stale.

The results are listed below.

=====================  ==========  ========  ===========================================
Run                    States      Time, s   Verdict
=====================  ==========  ========  ===========================================
``messages``            2,191,120      99.9  pass: safety, deadlock and liveness
``pipeline``              901,114     125.8  pass: safety, deadlock and liveness, with
                                             every cover point reached
``pipeline.space``      4,350,213      97.7  pass: safety and deadlock
=====================  ==========  ========  ===========================================

The cover points of the pipeline run are a violation, a store-side hit, a
drain read held back by a merged store, ``st_ready`` low for lack of space
and a full checker. The liveness check is left out of the space run because
its pass over four million states exceeds the 300 s limit.

10.3 Pre-fix variants
---------------------

Each finding of the Bantry-VSU Design Review that a model can reach has a
switch that restores the rule before the fix. Every variant must fail with
its expected check, and every one does, each in under 4 s. They are listed
below, with the failing case that each counterexample shows. State counts
of a failing run vary with thread timing and are given in the run record.

======================  =======  ========================================  ===========================================
Run                     Finding  Failure                                   Failing case shown
======================  =======  ========================================  ===========================================
``messages.r1_age``     R1       stale load retired without a violation    A load presented after a store entered
                                                                           and before its S2 is ranked older than
                                                                           the retired store and is missed
``messages.r1_commit``  R1       deadlock                                  A line allocated by a retired store never
                                                                           commits and blocks the drain
``messages.r1_merge``   R1       line closed with an unretired store       A merge into a committed line leaves it
                                                                           committed
``messages.r3``         R3       deadlock                                  Loads held off at a full checker stop the
                                                                           retire pointer
``messages.r4_wait``    R4       drained line lost bytes                   The read does not wait for a merged store
                                                                           to write its banks
``messages.r9``         R9       stale load retired without a violation    A checker entry written at the end of
                                                                           *t* + 2 is missed by both compares
``pipeline.r1_age``     R1       stale load retired without a violation    Store retired in cycle 2, load younger
                                                                           and presented in cycle −4, no report in
                                                                           cycle 6
``pipeline.r1_commit``  R1       committed bit matches retirement          Store retired in cycle 2, allocated in
                                                                           cycle 3 with the bit clear
``pipeline.r1_merge``   R1       committed bit matches retirement          Unretired store merges in cycle 4 into a
                                                                           line committed in cycle 3
``pipeline.r2``         R2       store reached S2 with no free line        Handshake-cycle store left out of the
                                                                           reservation, third store needs two new
                                                                           lines with one free
``pipeline.r4``         R4       drained line lost bytes                   Store merges in S2 in the close cycle and
                                                                           the read starts before it reaches S3
``pipeline.r4_wait``    R4       drained line lost bytes                   Read issued in the cycle of the last S4
                                                                           write to the line
``pipeline.r9``         R9       stale load retired without a violation    Load presented in cycle 2 is seen by
                                                                           neither compare
======================  =======  ========================================  ===========================================

The ``pipeline.r4`` case is the review's own. A line is closed in cycle 6,
the S2 cycle of a younger store to it, and with the close not seen by S2 the
store merges and the read starts before the store reaches S3. Holding the
read for stores in S3 and S4 alone does not save the line, so both halves of
the fix are needed.

One more rule was found while the pipeline model was written, and it is
checked by a variant outside the run script. When the merge and the retire
update of section 3.3 meet on one entry and the update wins, the committed
bit check fails after eight cycles: store X crosses lines L and L + 1 in
cycle 0, store Y to L follows in cycle 1, and a retire of X presented in
cycle 3 acts in cycle 4, the S2 cycle of Y. The line must stay uncommitted
until Y retires. No testbench run is built to force this case.

The counterexamples of the variants in the table are covered at full size by
the testbench runs named in the Bantry-VSU Design Review, section 1.

10.4 Points settled by the models
---------------------------------

The models needed several points that the plan left open. Each is now stated
once, where it belongs, as listed below.

=====================================================  ====================================
Point                                                  Stated in
=====================================================  ====================================
A store is sent only when no older load can be         Interface, section 2, rules 1 and 9
replayed again
Earliest retire of a load, *t* + 3 and store           Interface, section 2, rule 8
handshake + 7
No load in the cycle of ``cm_flush``                   Interface, section 2, rule 10, and
                                                       section 6.11
A retire may pass a store from its handshake cycle     Interface, section 2, rule 2
Merge wins over retire on the committed bit            Section 3.3
Drain read waits for the committed bit                 Sections 3.4 and 5.2
Candidate chosen from start-of-cycle bits, close       Section 5.2
seen by S2 in the same cycle
Reservation counted from the occupancy register        Section 3.6
Checker full judged at the start of *t* + 1            Section 4.5
Hit vector masking and S4 ages, oldest of three        Sections 4.3 and 4.7
by the pointer of the cycle
The drained line is the head, freed at *h* + 1         Section 5.4
Reports the core ignores, and ages never reported      Interface, section 6.12
Definition of a stale load                             Section 10.2
=====================================================  ====================================

10.5 What the models leave out
------------------------------

The models do not cover the following, which is left to the testbench:

- resets, scan, clock gating and the ring crossing with its timing, the ring
  entirely in the pipeline model, and more than one ring write in the
  message model,
- the prefix-sum, crossbar and aligner datapath, since masks enter S0
  directly,
- the 8-byte bank granularity of load compares (finding R6), because every
  bank holds one byte,
- partial byte-enable halves, since the first write to a half always writes
  all of it, with stale enables of an earlier line modelled as undefined
  SRAM contents,
- crossing stores in the message model, and loads shorter than a line in
  both models,
- the rate and starvation effects of findings R5 and R7 and the drain rate,
- a core that sends a store while an older load has not yet retired, since
  both models send stores only after every older load has retired,
- progress under an unfair schedule, such as ``dr_ready`` held low for ever,
  which neither the deadlock nor the liveness check covers.
