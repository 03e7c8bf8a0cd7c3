.. ===========================================================================
.. design_review.rst : review findings on the plan and their coverage
.. ===========================================================================

########################
Bantry-VSU Design Review
########################

1. Findings
===========

Before design work began, the plan was reviewed by reviewers who had no part
in it and were given only the requirements and the plan. They worked concrete
cases from both through the design step by step, recomputed its budgets and
reported only the faults they could show with a failing case. Every finding
below has been fixed in the plan, which is now the Bantry-VSU Specification,
and the table names the runs that cover it. Model runs are those of ``make
model``, recorded in the run record *Model check of the ordering and drain
rules*, and bench runs are the ``+test`` runs of the top-level testbench.
Every bench run passes on the RTL at commit dff49ea, in a ``signoff`` run of
the design, bench, coverage and mutant checks. The layout rows name the
runs of the run table that cover them.

.. csv-table::
   :header: "Id", "Severity", "Failing case", "Fix, or reason for none", "Covered by", "Status"
   :widths: 4, 7, 30, 26, 24, 9

   "R1", "high", "Store age 10 retires one cycle after its handshake. In S3 the relative-age rule, applied to an age already retired, ranks the store youngest, so load 12, which read the bytes earlier, looks older and is not reported. The line allocated with youngest age 10 never sees the pointer pass 10, never commits and blocks the drain until the unit deadlocks. A store merging into a committed line left it committed.", "Interface rule 2. A retired flag travels with each store from S0. Allocation sets the committed bit from it and a merge clears it unless the store has retired. A retired store is older than every checker load. The load-side compare has no age test.", "Message model runs ``messages``, ``messages.r1_age``, ``messages.r1_commit`` and ``messages.r1_merge``", "done"
   "", "", "", "", "Pipeline model runs ``pipeline``, ``pipeline.r1_age``, ``pipeline.r1_commit`` and ``pipeline.r1_merge``", "done"
   "", "", "", "", "Bench ``+test=retire_early`` (retire in the cycle after the handshake, reports for stores retired before S3, merges into committed lines, retire and flush in one cycle)", "passes"
   "R2", "high", "Eight lines free, every store crossing into two new lines, ``dr_ready`` low. The reservation counted S0 to S2 only, so the store in its handshake cycle was left out and a fifth store reached S2 with no free entry.", "``st_ready`` counts the stores in S0, S1 and S2 and the store in its handshake cycle at two lines each, plus two, which is ten lines with a full pipeline.", "Pipeline model runs ``pipeline.space`` and ``pipeline.r2``", "done"
   "", "", "", "", "Bench ``+test=full_buffer`` (crossing stores into two new lines with ``dr_ready`` low, then released)", "passes"
   "R3", "high", "Checker full with 32 younger loads, ages 11 to 42, and the retire pointer at 9. Load 10 cannot enter, so it cannot retire, and nothing frees an entry. A registered ``ld_ready`` also let two loads in flight pass without an entry.", "``ld_ready`` is low only in reset. A full checker evicts the youngest of the held loads and the arriving one and reports it as a forced replay, so the oldest load always holds an entry.", "Message model runs ``messages`` and ``messages.r3``, for deadlock", "done"
   "", "", "", "", "Bench ``+test=full_checker`` (a full checker of 24 younger loads, then the oldest, at the chosen depth of 24 entries)", "passes"
   "R4", "medium", "The drain closes line *e* in cycle *t* while a store in S2 in the same cycle still sees it open and merges bytes 40 to 47. The read starts in *t* + 1, before that store writes its banks, and the bytes never reach the L1.", "The close is seen by S2 in the same cycle, and the SRAM read waits until S2, S3 and S4 hold no store for the line.", "Pipeline model runs ``pipeline``, ``pipeline.r4`` and ``pipeline.r4_wait``, and message model run ``messages.r4_wait``", "done"
   "", "", "", "", "Bench ``+test=drain_race`` (stores to a line accepted before its previous entry drained)", "passes"
   "R5", "high", "With ``dr_ready`` registered, the unit learns of a transfer one cycle late, so it either offers a line twice or drops ``dr_valid`` every other cycle. A stream of 32-byte stores at 64\ *i* + 48 opens one line per store and settles at about 50 stores per 100 cycles.", "``dr_ready`` drives the enable of the drain output register directly, which loads when ``dr_valid`` is low or ``dr_ready`` is high. The path has about 525 ps and is the one input that fans out before a flop.", "Bench ``+test=workload`` (``store_rate_pct`` of 100 with one new line per store) and ``+test=backpressure``", "passes"
   "", "", "", "", "Placed and signed-off timing of the ``dr_ready`` path (``slack`` check of the sign-off run 12, every path in both modes at every corner)", "passes"
   "R6", "medium", "A retired 8-byte store to bytes 0 to 7 of line L is held below the watermark. A later load of bytes 8 to 15 matches the line and is reported, replayed and reported again until the line drains.", "Each CAM entry keeps a written bit per 8-byte bank, and the load-side compare works at 8-byte granularity.", "Bench ``+test=race`` (adjacent bank gives no report, same bank does)", "passes"
   "R7", "medium", "High watermark 64 with three lines free. A crossing store leaves one, ``st_ready`` stays low, occupancy never reaches 64 and only the idle count drains, about two stores per 1,024 cycles. A high watermark at or below the low one was undefined.", "Draining also runs whenever ``st_ready`` is low for lack of space. The watermarks hold 0 to 64, and a high watermark at or below the low one drains every committed line.", "Bench ``+test=watermarks`` (high 64 with a full buffer, high 0, high below and equal to low, written over the ring)", "passes"
   "R8", "high", "The store pipeline root gate took its enable from flops set one cycle ahead, but ``st_valid`` arrives 400 ps into the handshake cycle, so about 2,070 pipeline flops kept clocking at idle. Idle power was estimated at 27% to 32% of full load at SS, and 35% SLVT would add about 1.1 mW of leakage.", "The S0 port register has a leaf gate enabled by ``st_valid`` and ``st_ready`` in the same cycle, and the S1 to S4 root gate is enabled by the S0 to S3 valid flops. SLVT is held near 15% of cells. Idle is defined as no store, an empty buffer, no load and a quiet ring.", "Bench ``+test=workload`` (idle and full-load windows)", "passes"
   "", "", "", "", "The project's power script (ratio at most 15% at SS: 13.7% on runs 10 and 11) and SLVT count (1.2% on run 12)", "passes"
   "R9", "medium", "A load presented in cycle 2 was written into the checker two cycles after its handshake, so the store's S3 compare in cycle 4 missed it, and its own CAM compare in cycle 3 missed the store's entry written at the end of cycle 3.", "The checker entry is allocated during the CAM compare and written at the end of cycle *t* + 1. The specification lists the load path cycle by cycle.", "Pipeline model runs ``pipeline`` (every store and load offset) and ``pipeline.r9``, and message model run ``messages.r9``", "done"
   "", "", "", "", "Bench ``+test=race`` (loads at every offset from −3 to +8 of the store handshake)", "passes"
   "R10", "medium", "With no power straps on M3 to M7, every stack from M8 and M9 passes through M6 and M7. Default stacks under wide straps cover about six reserved M7 tracks each, so either the rules report fails or vias are dropped and rails are left open.", "The reserved tracks are laid before the grid, every stack through M6 and M7 is a minimum-width single-cut column on a free track, and the track phase is chosen against the strap offsets. The rules script reads supply shapes too.", "Floorplan check on the placed database (no supply shape within spacing of a reserved track)", "passes"
   "", "", "", "", "Rules report on the routed database (no block shape on a reserved M6 or M7 track, supply shapes included), and the ``grid``, ``drc`` and ``ir`` checks of the sign-off run 12", "passes"

Two further points were raised that are not faults. The logic budget per
stage at SS is about 900 ps rather than 950 ps, and hold repair on about
1,300 SRAM inputs and on scan paths brings the placed estimate to 51,000 to
52,500 cells. Both are carried in the Bantry-VSU Specification, section 9.

Writing the pipeline model showed one more rule, the priority of a merge over
a retire update on the committed bit (Bantry-VSU Specification, section
3.3). It is checked by the pipeline model run ``pipeline.retire_wins``, and
the bench run ``+test=retire_early`` forces the case (a crossing store, a
second store merging into its first line, and a retire that acts in the second
store's S2 cycle).

2. Second review of the plan
============================

A second reading of the plan and the requirements gave six more cases,
found on paper only. The table below gives the outcome of each on the
design as it stood, with the check that now shows it. Bench runs pass at
commit cadd361.

.. csv-table::
   :header: "Id", "Severity", "Failing case", "Fix, or reason for none", "Covered by", "Status"
   :widths: 4, 7, 30, 26, 24, 9

   "S1", "high", "Load 21 read a byte early. Store 20 writes it, and the core moves the retire pointer past 21 one cycle after the store's handshake. The entry is freed before the store's compare in cycle 4, so the stale load retires unreported.", "Already handled by interface rule 8: the pointer passes a load no earlier than cycle *t* + 3 and cycle 7 after every older store's handshake. No RTL change.", "Bench assertion of rule 8 on every ``cm_valid`` in all runs, and ``+test=retire_early`` (retire at exactly the earliest cycle the rule allows, loads at −3 to 5 with and without a hit)", "passes"
   "S2", "high", "High watermark 48, idle count 100. Line Y holds a flag, and the core stores to line X every 20 cycles. Occupancy stays low, every store restarts the idle count and no load hits Y, so Y never drains and two cores wait on each other. Merges into X at the head could also keep X uncommitted.", "Head-line age (Bantry-VSU Specification, section 5.5): 1,024 cycles after a line becomes the head, every held line is closed to merges and drains in order as it commits. Store handshakes do not restart the count.", "Bench ``+test=watermarks`` (both cases, Y drains in cycle *g* + 1,028), and the reference model's bound on the head line in every run", "passes"
   "S3", "high", "Store 10 enters before store 9, which waits for its data. Store 9 then merges later and overwrites the newer byte, and if younger stores fill the buffer first the pointer can never pass 9.", "Already handled by interface rule 5: stores are presented in program order. No RTL change.", "Bench assertion of rule 5 at every store handshake, in all runs", "passes"
   "S4", "high", "Loads 20 and 23 in the checker and ``cm_flush_age`` 20. A checker that keeps load 20 misses nothing, but one that reads the age as the last surviving one leaves load 20 without an entry, and store 18 then writes a byte it read without a report.", "Already handled: ``cm_flush_age`` is the oldest discarded age (interface, sections 3.3 and 6.11), now said in those words.", "Bench ``+test=race`` (flush from 20 gives no report, flush from 21 reports load 20 in cycle 6)", "passes"
   "S5", "high", "With a pointer reset to 0 and a first age of 0, store 0 ranks younger than load 1 and the violation is missed, and retiring age 0 commits nothing.", "Already handled: the pointer resets to 127, so age 0 is oldest. Interface rule 11 now also requires the core to restart its ages with 0 after every ``rst_n``.", "Bench ``+test=reset_clk`` (assertion of the age restart after each of seven resets, store 0 and load 1 in cycle *r* + 3 with the report in *r* + 9, and the line's drain after the first retire)", "passes"
   "S6", "medium", "After two ring writes, a reset of ``rst_n`` alone returns the clk-side watermarks to their reset values and nothing copies the written ones again. The plan's toggle made the outcome depend on whether the number of earlier writes was odd or even, and a lone ring reset had the same fault.", "Each lone reset now ends with a transfer of the ring-side values: the ring-side pending flag resets to 1, and a clk-side refresh flag set during ``rst_n`` is synchronised to the ring side (specification, section 6).", "Bench ``+test=reset_clk`` and ``+test=reset_ring`` (1, 2 and 3 earlier writes, then a lone reset of each domain, checked against the ring-side values by the drain behaviour)", "passes"

3. Review of the signed-off block
=================================

A reading of the block as handed off at commit fdc0a67 gave five more
points, and the release run a sixth (H6). The table below gives each with
its outcome. In run 17, the release run, all three rules pass on the final
database as its rules report counted them, and its sign-off fails on
corner spacing between trunk and signal shapes (H6); after the keep-out
stage (run 19) one corner between two trunk nets is left. That corner was
a patch, a rectangle that the router adds to a via landing, which the
flow's shape lists left out; counted with patches, the rules report also
finds one trunk net of 365 off its access window on runs 17 and 19. After
the mend stage (run 20 from an empty build folder, and run 22 on run
17's build) the routing check finds no violation, sign-off passes and the
rules pass with patches counted.

.. csv-table::
   :header: "Id", "Severity", "Failing case", "Fix, or reason for none", "Covered by", "Status"
   :widths: 4, 7, 30, 26, 24, 9

   "H1", "high", "281 of the 295 trunk nets that break the M5 to M7 rule were put down to the router's pin access, but a reach of up to 1.5 um is several rows, so these are wires on M2 to M4, and 14 nets reach 3 to 11 um.", "Diagnosed by class (jogs between M5 tracks, wires inside a pin's routing cell, local nets). The trunk nets now route before the signal nets with M2 to M4 open only around trunk pins, offenders again in batches with only their own windows; the signal nets then route with the trunks held, and the repair stage routes again with the trunk wires FIXED.", "Rules report on the final database of the release run, run 17: 0 of 365 trunk nets off M5 to M7, all three rules pass (run records *Clock trunks on M5 to M7*, section 8.5, and *Release 1.0*). That database fails sign-off on 33 corner spacing violations and 5 DRC markers at trunk shapes (row H6). The report then left out the router's patches; counted with them (bad-input case ``trunk_patch``), runs 17 and 19 have 1 of 365 (``delaynet_15_clk``, 0.287 um from its pin), and run 22, after the mend stage, 0 of 365 (section 8.7).", "fixed"
   "H2", "medium", "The flow gave the trunk rule to the global router only and never compared the nets that it routes on M5 to M7 with the rule's net set. Nets into clock gates might be routed as leaf nets.", "Compared: the flow's trace and the report's trace give the same 365 nets, and the 34 nets into clock gates carry M5 and M6 guides. The trunk routing now uses that trace directly.", "Run record *Clock trunks on M5 to M7*, section 2.1", "fixed"
   "H3", "medium", "Setup +14.9 ps, hold +7.4 ps, skew 78.2 of 80 ps, IR drop 2.47 of 2.5% and slew 318.3 of 320 ps leave little room, and moving the trunks changes latency, skew and the routing of everything else.", "Every figure is read again on the database with the new trunk routing. Runs 14 and 15 moved slew past its limit (331.7 ps at SS on three long nets); the repair stage's slew split (a buffer drives the far half of the loads of each net over 304 ps) mended it. On run 17's final database: setup +11.7 ps at SS, hold +9.9 ps at FF, register skew 69.6 ps at SS (own check), IR drop 2.47%, worst slew 299.8 ps at SS.", "Sign-off and own checks on run 17 (run record *Release 1.0*)", "fixed"
   "H4", "medium", "The README called the block signed off while a product rule fails on that database.", "The status line now gives the command's verdict and says that the block is not done while the rule is open.", "README", "fixed"
   "H5", "low", "The IR figure is stated against 2 mW per SRAM, but the power check reports 69.8 mW for the ten SRAMs.", "The IR check takes each SRAM at about 6.98 mW, the model's 4.98 mW plus the configured 2 mW, so its figure is 3.5 times the SRAM current the requirements assume. The records and the integration notes say so. No run at 2 mW per SRAM was made.", "Bantry-VSU Integration Notes, section 3.2; the sign-off configuration's comment now says that the figure is added to the model's power", "documented"
   "H6", "high", "Run 17, with the trunks FIXED while the repair stage routed, left 33 corner spacing violations between trunk and signal shapes in the sign-off's routing check, 5 of them also DRC markers (M3.S.6); the flow's router reported none.", "The hypothesis that the FIXED mark hid them was tested and not borne out: the router reports none with the trunks FIXED or ROUTED. A keep-out stage now routes again every signal net within reach of a trunk's via stack on M2 to M4, with the trunks held and their shapes there grown by 9 nm (M2, M3) and 24 nm (M4), splits nets over 304 ps at SS or FF first, and ends with a check round with the trunks FIXED. Run 19: drc and electrical pass, routing has 1 violation left, a corner on M4 between two trunk nets of one clock gate's subtree, from a patch that the trunk steps did not see. A mend stage after the keep-out routes again one trunk of each pair within spacing plus margin and each trunk with a patch outside its access window, with every other net held; run 22 (run 17's build carried on): routing, lvs and drc pass.", "Sign-off of runs 18 to 22, ``routing``, ``lvs`` and ``drc`` (run record *Clock trunks on M5 to M7*, sections 8.6 and 8.7); run 20, ``make signoff`` from an empty build folder: SIGNOFF PASS", "fixed"

4. Hand-off review of release 1.1
=================================

The block as landed at commit 9d58443 was read as a chip team taking it
over would read it. The findings and their outcome are listed below.
Release 1.1 is run 24, whose views are committed at commit a2be525 (run
record *Release 1.1*).

.. csv-table::
   :header: "Id", "Severity", "Failing case", "Fix, or reason for none", "Covered by", "Status"
   :widths: 4, 7, 30, 26, 24, 9

   "A", "low", "The README opened with four runs, a status that joined two commits and a targets table whose rows came from four runs, so a reader could not tell what was released, from which commit and with which verdict.", "The README opens with the design and the release run's layout, then release 1.1 with its verdict, commit, run and build command, and one targets table whose figures all come from run 24.", "README", "done"
   "B", "medium", "No hand-off view was in the repository, and nothing checked that the flow still writes the views as they were released.", "The release run's LEF abstract, ``func`` Liberty at SS, TT and FF, SDC of both modes and rules report are committed in ``views/``, each with a first comment naming ``make views`` and run 24, and sign-off compares each with every full build (``rebuilt``). The netlists, GDS and SPEF stay build products, with their sizes and sums in the release record.", "``signoff run --release`` on commit a2be525 with run 24's build, ``rebuilt`` passed, 7 of 7 items, in a run that gave SIGNOFF PASS; ``make check-views`` item ``banners`` passed on run 24's views and failed on the bad input ``views_unbannered`` (run record *Release 1.1*, sections 5 and 6)", "done"
   "C", "high", "The merged obstructions of the abstract on M4 and M5 also covered the wire that meets each pin, and no router had tried to reach a pin.", "The abstract as written before, from run 23's routed database, stopped the top-level route test with DRT-0073 (no access point for ``dr_data[161]``). ``flow/views.tcl`` cuts the M4 and M5 obstructions back by 0.072 um around each pin and adds the pin's own wire inside the cut-out as port shapes (run 24: 951 M4 and 218 M5 pins, 1,301 wire shapes), and ``make check-views`` checks that every block shape stays covered.", "``make top-route`` on the committed abstract of run 24: 1,169 pins and 16 nets over the reserved tracks routed, 0 violations; the bad input ``pin_covered`` failed it; ``lef_cover`` passed on run 24's abstract (run record *Release 1.1*, section 7)", "done"
   "D", "medium", "The records gave slacks but no path, so neither the top nor the next change to the block could judge what limits the margin.", "``make paths`` reports the worst ``func`` setup path at SS, hold path at FF and ``shift`` paths with start, end, unit, logic depth, clock arrivals, skew and wire share, and the units of the 100 worst setup endpoints at SS.", "``make paths`` on run 24's final database: ``func`` setup +7.6 ps and hold +9.4 ps, equal to the sign-off's; all 100 worst endpoints in ``u_line_cam`` (run record *Release 1.1*, section 8). Its ``shift`` sessions miss the sign-off's worst ``shift`` paths (+873.2 against +855.6 ps setup, +16.9 against +9.4 ps hold), cause not found", "done for ``func``; ``shift`` part open"
   "E", "medium", "Run 20's detailed placement mirrored one cell more than run 17's with the same inputs and threads, while the README said that pinned threads make a run repeat.", "Every database up to detailed placement repeats byte for byte, and ``optimize_mirroring`` run in the same session does not. Run from the written database in a session of its own, it repeated five times out of five. The split changes every later stage, so it is left to the next full rebuild, and the README does not say that runs repeat. Run 24 and run 20 first differ at the mirroring (17,431 and 17,432 cells) and agree in every later figure that both records hold.", "Two placement runs beside run 23, five mirroring sessions, and run 24 against run 20 (run record *Release 1.1*, section 9)", "diagnosed, fix waits for the next full rebuild"
