=============
Run table
=============

Each decisive run of the flow is listed below with the stage it reached and
its figures. Setup is at the SS corner and hold at the FF corner, both in
``func``. A dash marks a figure that the stage does not give.

===  =======  ======  ========  ========  =========  ========  ===  ==========  ============================
Run  Commit   Stage   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Record
===  =======  ======  ========  ========  =========  ========  ===  ==========  ============================
1    f509daf  synth   —         —         —          —         —    12,465      First synthesis (32 entries)
2    78e01d3  synth   —         —         —          —         —    11,459      First synthesis (24 entries)
3    487b7d2  place   +9.1      0         −14.0      —         —    11,633      First placement
4    6ac0160  cts     −133.5    −109,317  −162.1     —         —    —           First clock tree and its RTL changes
5    6718770  place   +0.7      0         −14.1      —         —    11,950      First clock tree and its RTL changes
6    6718770  cts     +9.3      0         +12.2      —         —    12,899      First clock tree and its RTL changes
7    6718770  route   +6.7      0         +10.1      0         0    12,905      First routing of the full block
8    92a3819  final   −41.2     −10,020   +0.6       0         0    12,905      First full sign-off run of both modes
9    dcaeb85  route   +0.4      0         −3.9       0         0    13,259      Second pass on the frozen RTL
10   83d64a8  final   +14.9     0         +7.4       0         0    13,551      Second pass on the frozen RTL
11   a82325f  final   —         —         —          0         0    13,551      Second pass on the frozen RTL
12   9910e9a  final   +14.9     0         +7.4       0         0    13,551      Sign-off build from a clean checkout
13   66e803b  trunk   —         —         —          —         —    —           Clock trunks on M5 to M7
14   840a07d  final   +11.6     0         +10.0      0         0    —           Clock trunks on M5 to M7
15   77694b2  final   +11.6     0         +10.0      0         0    —           Release 1.0
16   428e316  repair  —         —         —          —         —    —           Clock trunks on M5 to M7
17   80cfdf5  final   +11.7     0         +9.9       0         33   —           Release 1.0
18   8bb349e  final   +7.2      0         +9.5       0         4    —           Clock trunks on M5 to M7
19   ace6b7e  final   +7.8      0         +9.6       0         1    —           Clock trunks on M5 to M7
20   5946928  final   +7.6      0         +9.4       0         0    —           Clock trunks on M5 to M7
21   38dd786  final   +7.7      0         +9.2       0         12   —           Clock trunks on M5 to M7
22   8b6eaaf  final   +7.6      0         +9.4       0         0    —           Clock trunks on M5 to M7
23   9d58443  route   +11.5     0         +4.7       0         8    —           Release 1.1
24   f1a317e  final   +7.6      0         +9.4       0         0    —           Release 1.1
25   5eb7167  route   −39.5     −2,097    +9.4       0         35   —           SRAM clock pins as leaves
26   67e54cb  route   −39.5     −2,097    +7.7       0         35   —           SRAM clock pins as leaves
27   09c59c9  final   +16.5     0         +10.5      0         5    —           SRAM clock pins as leaves
28   6374a22  final   +12.4     0         +10.6      0         0    —           SRAM clock pins as leaves
===  =======  ======  ========  ========  =========  ========  ===  ==========  ============================

Area is the cell area with the macros (2,341 um2) and, after placement, the
taps. From run 8 on, WNS, TNS and hold are the sign-off command's figures
(run 9: its ``slack`` check alone); before, they are the flow's. Run 13
reached the trunk steps of the route stage on run 12's global-route
database and was still routing the signal nets when its record was
written. Run 14 is the signal route on the trunk database of commit
0d7b788, carried through the repair, ECO and finish stages to a sign-off
run that fails on slew and on DRC spacing at trunk shapes; its DRC column
counts router violations after the repair stage. Run 15, the release run,
repeated run 14 from a clean checkout, with the same sign-off slacks; its
sign-off is in the record *Release 1.0*. Run 16 took run 15's routed
database through the reworked repair stage (trunks FIXED, the slew split)
and was cut off by a machine shutdown in its second round; it reached no
database of its own. Run 17, the release run of release 1.0, is ``make
signoff`` from a clean checkout with the reworked repair stage; its DRC
column counts the sign-off routing check's violations (33 corner spacing
violations at trunk shapes; the flow's router reported 0 after the repair
stage). Run 18 carried run 17's build on through the new keep-out stage
(signal shapes held clear of the trunks' via stacks), ECO, finish and
sign-off; its DRC column counts the sign-off routing check's violations
(4, against 33). Run 19 carried the same build on through the keep-out
stage with its slew split and check round (1 violation, between two trunk
nets; sign-off OPEN on it). Runs 21 and 22 carried the same build on from
the keep-out stage through the new mend stage (trunk nets routed again
where they come close to another trunk or leave their access window with
a patch): run 21 left 12 routing violations and an LVS short, both from
the stage's first version; run 22, with its fixes, none. Run 20 is a
``make signoff`` from an empty build folder started at commit a10f47e; its
keep-out stage was killed for memory in its third round (the kernel's
out-of-memory killer took the router at 17.6 GB while run 22's sign-off
and own checks ran beside it) and started again from
the repaired database with ``make signoff`` at commit 5946928:
``SIGNOFF PASS``, 27 checks, both modes, with every own check passing.
Run 23, the release run of release 1.1, is ``make signoff`` from a fresh
clone of 9d58443 with the locked limits beside it; it repeated run 17's
figures to the end of the signal route (its row gives the route stage's
flow figures, and its DRC column the router's 8 violations left) and was
stopped in the repair stage. Run 24, the release run of release 1.1, is the same
command from a fresh clone of f1a317e (the same stage inputs as 9d58443
and as run 20), built in two sittings: stopped at the start of the
keep-out stage and carried on with the same command in the same clone and
build folder. ``SIGNOFF PASS``, 28 checks, both modes, with every own
check passing; its views are committed at a2be525. The records are in this
folder under the titles named.
Run 25 is ``make signoff`` in a fresh clone through placement at efb9c2f,
carried on at 5eb7167 with the mended clock tree stage; it was routed and
stopped in the repair stage. Its row gives the timing of its routed
database read with the two SRAM clock nets renamed (see its record), and
its DRC column the router's violations left. Run 26 is the same command
in the same clone, its clock tree stage at f75e323 and global route on
at 67e54cb (router at 8 threads); its row gives the route stage's flow
figures, equal to run 25's, and its repair stage, killed for memory
once, ended clean; it was stopped in the keep-out stage. Run 27 takes run 25's routed database, with the two
SRAM clock nets renamed, through repair, keep-out, mend, ECO (09c59c9)
and finish to sign-off, in a folder of its own; it is not a clean
checkout. Its row gives the sign-off's slacks, and its DRC column the
sign-off routing check's violations (5, at one trunk pair); the sign-off
also fails clock slew at TT (65.0 ps). Run 28, the release run of release 1.2, is
``make signoff`` in run 26's clone and build folder, started at 218f7a8
and pulled to 6374a22 during its keep-out stage; make's content stamps
reused run 25's and 26's stages up to repair, so it is not a build from a
clean checkout. Its sign-off passed every check but ``rebuilt`` (views
not yet written), with every own check passing on the same database;
its views are committed at 00b9c5b, and the release check is in its
record.
