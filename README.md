# Bantry-VSU

Bantry-VSU is the compressed vector store unit of a server core. It takes one
vector store per cycle (256 data bits, a 32-bit element mask, element widths of
1 to 8 bytes), packs the active elements through a 32x32 byte crossbar, aligns
them to their address across at most two 64-byte lines, and merges them into a
64-line store buffer held in ten two-port SRAMs. An ordering checker of 24
entries reports every younger load that read a byte an older store writes, and
committed lines drain to the L1 data cache a full line at a time. Drain
watermarks and the idle count are set over the core's configuration ring. The
block is implemented flat on ASAP7 at 900 MHz as `bantry_vsu`.

![Routed block](runs/layout_routed.png)

The picture shows M4 to M7 of the routed block of run 24, the release run of
release 1.1 (`make picture-routed`). The placed block, with the units in
colour, is in `runs/layout.png`.

## Release 1.1

Release 1.1 is run 24. Its sign-off gave `SIGNOFF PASS bantry_vsu: 28
passed` in modes `func` and `shift` at 900 MHz with the three product rules
held, and the release check on the commit that holds its views gave
`SIGNOFF PASS bantry_vsu: 30 passed` with `lock`, `rebuilt` and `record`
applied. **Release 1.1 misses one requirement, "Skew within 80 ps"**: over
every leaf of the `clk` tree, the registers and the SRAM clock pins, its
clock arrives within 98.0 ps at SS. The block is therefore not signed off
against the requirements. The project's skew check of that run left out
the SRAM clock pins and passed it at 70.9 ps over the registers alone; it
now counts every leaf. The clock tree stage is mended (section *Clock
tree*); no build with the mend has passed sign-off. Every figure in this
README is from run 24 unless another run is named.

The release was built with

    make signoff THREADS=8 ROUTE_THREADS=12

in a fresh clone of commit f1a317e, with `build/` linked to an empty folder
and the locked limits beside the clone for the sign-off's `lock` check.
It took 10 h 52 min of wall time at a peak of 29.5 GB (the views,
the sign-off and the own checks side by side; the router's peak was
18.0 GB). A full build on this machine takes longer than one working session,
so run 24 was built in two sittings in the same clone and build folder: it
was stopped at the start of its keep-out stage and carried on with the same
command at the same commit, and make started again at that stage from the
saved repair database (run record *Release 1.1*, `runs/release_1_1.rst`,
sections 1 and 2).

The views of run 24 are committed in `views/` at commit a2be525. The
release check, on that commit with the same build,

    signoff run signoff/bantry_vsu.toml --release --out build/signoff/release

gave `SIGNOFF PASS bantry_vsu: 30 passed` (run record *Release 1.1*,
section 5). `runs/signoff.csv` is the record that run 24's sign-off wrote.

Release 1.0 is run 17, which does not meet the release bars (run record
*Release 1.0*, `runs/release.rst`).

RTL freeze: the RTL is frozen at commit e21532b. Later RTL changes need a
reason from a report, a review or a failing test.

## Clock tree

The SRAM clock pins are leaves of the `clk` tree like the register clock
pins. In release 1.1 each SRAM's clock buffer hung on the net above the
register leaf buffer nearest to it, and the SRAMs were clocked 61.3 ps
after the registers' mean at SS, past the latest register. The clock tree
stage (`flow/cts.tcl`, commit 5eb7167) now hangs the ten SRAM clock
buffers on one SRAM clock root at their centre, fed from beside a net of
the ungated register tree, and picks that net by timing so that the SRAM
clock pins arrive at the middle of the registers' window at SS. On run
25's placement, timed as the stage times it (estimated wires), the SRAM
clock pins arrive from 352.4 to 380.1 ps inside the registers' 336.2 to
405.7 ps (69.4 ps over all leaves), where the release 1.1 join gave 408.3
to 432.1 ps (95.9 ps). The skew check (`scripts/clock_skew.tcl`) counts
all twenty SRAM clock pins with the registers, and the bad-input case
`sram_clock_late` shows it failing with the SRAM clocks about 60 ps late
(run record *SRAM clock pins as leaves of the tree*, `runs/sram_clocks.rst`).

The mend's routed result, run 27, is run 25's routed database (placement
at efb9c2f, clock tree to signal route at 5eb7167) with the two new SRAM
clock nets renamed as commit f75e323 names them, taken through the repair,
keep-out, mend, ECO and finish stages at 09c59c9; it is not a build from
a clean checkout. On its final database the skew check passes over all
9,993 leaves: 71.3 ps at SS, the SRAM clock pins at 321.4 to 342.9 ps
inside the registers' 307.1 to 378.4 ps, and 55.6 ps at FF. Its sign-off
gave `SIGNOFF FAIL` with setup +16.5 ps and hold +10.5 ps passing and
three misses: one pair of clock trunk nets 12 nm apart on M4
(`clknet_leaf_10_clk_cam` and `u_line_cam.clk_line[27]`; `routing` and
`drc`), which the mend stage left because it routes again only the net of
a pair with fewer pins; clock slew 65.0 ps at TT against 60 ps on the leaf
net `clknet_leaf_103_clk_pipe` (`clocks`); and `rebuilt`, since the views
of a new tree differ from release 1.1's. Every own check passed on that
database. Commit 09c59c9 keeps the ECO stage's setup swaps off the clock
network: its first version swapped 35 clock buffers of the mended tree to
SLVT and so missed hold at SS by 6.5 ps. Run 26, a make of the same stages
from run 25's placement in its clone, repeated run 25's routed figures
exactly, passed its repair stage and was stopped in its keep-out stage
(run record *SRAM clock pins as leaves
of the tree*, `runs/sram_clocks.rst`, sections 7 and 8).

## Targets

Every figure below is from run 24: its sign-off run inside `make signoff`
(build commit f1a317e), the project's own checks on its final database in
the same command, and for the RTL rows the bench, coverage and mutant
checks of that sign-off run.

| Target | Specification | Measured in run 24 |
|---|---|---|
| Main clock, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 30 ps uncertainty | +7.6 ps in `func` at SS, +239.0 ps at TT, +313.5 ps at FF; `shift` +855.6 ps at SS |
| Hold | no negative slack at any corner | +21.8 ps at SS, +14.6 ps at TT, +9.4 ps at FF, both modes |
| Clock slew, port skew | 60 ps at TT; port registers within 5% of the period of the mean arrival | clock slew 58.9 ps at TT, port skew 36.6 ps at SS against 55.6 ps, clock skew 71.8 ps (`clocks` passed, 16 of 16 items) |
| Store rate | 100 stores per 100 cycles offered | 100 |
| Violation latency | at most 6 cycles | 6 |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95% (19 of 20) in control; survivors 7, 25 and 105 |
| Gate simulation | bench passes on both netlists | passed, 24 of 24 items |
| Cells | about 50,000 placed | 64,919 synthesised; 77,779 placed standard cells (taps and ties counted, fill not) |
| Outline | 1.5:1, long side north-south | 133.38 x 200.07 um die (26,685 um²), 129.06 x 193.59 um core (24,985 um²) |
| Utilisation | 46% at the floorplan | 54.2% of the core after routing (sign-off); 46.9% at the floorplan (own outline check) |
| SLVT share | at most 35% of cells | 1.2% (915 of 77,779 cells; own check) |
| Electrical | Liberty slew limit 320 ps, a buffer at each switching port | worst slew 301.5 ps at SS, 273.7 ps at TT, 289.1 ps at FF; 0 ports without a buffer (`electrical` passed, 13 of 13 items) |
| Power | full-load power of the workload window | 88.79 mW, of which SRAMs 69.77 mW, clock 4.05 mW, leakage 1.40 mW |
| Idle power | at most 15% of full load | 13.6% (2.229 of 16.380 mW of standard cells, extracted wires; own check) |
| IR drop | within 2.5% per rail | 2.47% on VSS (17.3 mV), 2.06% on VDD (14.4 mV) |
| Skew within 80 ps | spread of the clock's arrival over every leaf of the tree, registers and SRAM clock pins | **missed: 98.0 ps at SS** (registers 305.1 to 376.0 ps, SRAM clock pins 374.0 to 403.1 ps), 79.8 ps at TT, 69.6 ps at FF; from run 24's clock latency figures (`make clock-latency`, no derates, views' SPEF; integration notes, section 5.2), whose SRAM rows count the ten read clock pins, on the same nets as the write clock pins |
| Product rules | padding, trunks on M5 to M7, every fourth M6/M7 track free | 0 of 365 trunk nets leave M5 to M7 (patches counted), 0 of 23,966 cells without a free site, 0 of 61,813 M6 and 0 of 39,276 M7 shapes on a reserved track (rules report in `views/`) |
| Routing | clean | passed, 6 of 6 items, 0 violations, 0 of 78,315 nets open |
| DRC | clean on the deck's windows | passed, 3 of 3 items, 0 judged markers; the deck on 59 of 294 windows |
| LVS | traced | passed, 7 of 7 items |
| Hand-off views | abstract, timing model, GDS, rules report | written by `make views`; seven committed in `views/`, compared by `rebuilt` (7 of 7 items in the release check); top-level route test on the committed abstract passed (1,169 pins, 16 nets on reserved tracks, 0 violations) |
| Sign-off | SIGNOFF PASS at 900 MHz | **SIGNOFF PASS**, 28 checks, both modes; release check `SIGNOFF PASS`, 30 checks, with `lock`, `rebuilt` and `record` applied |

## What is closed and what is open

Closed:

- the specification, interface and review documents (`doc/`), with the
  design reviews and the hand-off review of release 1.1 in the review
  table;
- the Murphi models of the protocol and the pipeline (`make model`);
- the whole RTL at full size with 24 checker entries, frozen as above;
- the self-checking testbench with its reference model, with coverage and
  mutants in CI;
- the constraints of both modes and the flow through synthesis, scan,
  floorplan, power grid, placement, clock tree, routing (clock trunks
  first), repair, keep-out and mend stages, ECO, fill and GDS, one
  OpenROAD or Yosys script a stage;
- release 1.1's sign-off: `SIGNOFF PASS` in both modes with the three
  product rules on the database of one `make signoff` from an empty build
  folder (run 24), and the release check with `lock` and `rebuilt`
  applied;
- the hand-off views: seven committed in `views/` and compared with every
  full build, the abstract routed to at a top level (`make top-route`),
  the worst paths on record (`make paths`), the integration notes written
  from run 24 (`doc/integration.rst`);
- the project's own checks (`scripts/run_checks.sh`), each seen to fail on
  a bad input (`tests/cases/`, `runs/checks.rst`); the skew check over all
  leaves of the tree with its case `sram_clock_late`, seen failing on a
  routed database of run 25 with the SRAM clocks made late (98.3 ps) and
  passing it as built (70.5 ps; section *Clock tree*).

Open:

- **"Skew within 80 ps" is missed by release 1.1** (98.0 ps at SS over all
  leaves), listed in `signoff/pending` under the skew check's key
  `clock_skew`. The mended tree meets it on run 27's final database (71.3 ps at
  SS, 55.6 ps at FF), but no database with the mend has passed sign-off:
  run 27 misses `routing` and `drc` at one clock trunk pair that the mend
  stage leaves, `clocks` on clock slew at TT (65.0 ps on one leaf net),
  and `rebuilt`. Until a build from a clean checkout passes sign-off and
  every own check on one database, with its views committed, the block is
  not signed off against the requirements, and the integration notes
  still describe release 1.1. The bad-input cases were not run on run 27.
- the mend stage routes again only the net of a close trunk pair with
  fewer pins, and keeps the old wire when the new one is not clean, so a
  pair can stay in violation (run 27). A second pass that routes the
  other net of such a pair was tried on run 27's keep-out database; the
  router refused that net's guides (DRT-0218) and the change is not in
  the flow (`runs/probes/mend_second_pass.patch`).
- clock slew at TT: run 27's miss (65.0 ps against 60 ps) comes from the
  global route, whose guide takes one leaf net round an SRAM instead of
  over it (123 um of wire). Routed again alone over the macro on M5 to M7
  in a probe, the net's clock pins see 19.5 to 20.7 ps at TT. The
  keep-out stage now scans clock slew at TT and routes such nets again
  over the macros (cb38b29); no build has run that stage to its end yet
  (run record *SRAM clock pins as leaves of the tree*, section 9).
- the ECO stage's hold step swaps back cells of hold paths short of zero;
  on run 27's first ECO it left a failing path's launch register and
  buffer in SLVT, and why was not read.

- runs do not repeat bit for bit: `optimize_mirroring` in the placement
  session turns a few cells differently from run to run (17,431 to 17,433
  of about 17,430; run 24 17,431, run 20 17,432). Run in a session of its
  own on the written database it repeated five times out of five. The
  change moves every later stage, so it waits for the next full rebuild;
  until then a rebuild may fail `rebuilt` against the committed views.
- the setup margin is +7.6 ps at SS: the worst path, from `u_prefix_sum`
  to a `u_line_cam` line register (18 levels), loses 70.9 ps to clock
  skew, and all of the 100 worst endpoints are in `u_line_cam`. Balancing
  the CAM's line trees needs a full rebuild.
- `make paths` in mode `shift` does not find the sign-off's worst `shift`
  paths (it reports +873.2 ps setup and +16.9 ps hold against the
  sign-off's +855.6 ps and +9.4 ps); the `shift` figures of the records
  are the sign-off's.
- a full build takes about ten hours on the machine of run 24, longer
  than a working session; run 24 was built in two sittings at the same
  commit in the same clone.
- the mend stage gives three trunk nets their old wires back
  (`u_line_cam.clk_line[41]`, `delaynet_3_clk`,
  `clknet_1_0__leaf_clk_check`); those three pairs stay within spacing
  plus margin, and sign-off reports none of them.
- the route and keep-out stages' shape lists and held copies of the
  trunks leave out the router's patches; the keep-out and mend stages'
  check rounds route with the trunks FIXED and no keep-out; the route and
  repair stages read the SPEF once for both corners. Each change rebuilds
  the route stage, so they wait for the next full rebuild.
- the IR figure rests on about 6.98 mW per SRAM (the model's power plus
  the configured 2 mW), not on the 2 mW per SRAM of the specification; no
  run measured the drop at 2 mW.
- surviving mutants 7, 25 and 105 are explained in `runs/bench.rst`, not
  caught.

## Use

The tools the project needs are the machine's `signoff` command (sign-off
checks; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and `rumur` for the models.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: reference model cases, then `signoff` on the lock, design, bench, coverage and mutants, the flow through placement, the early sign-off run and the floorplan check |
| `make place`, `make cts`, `make groute`, `make route`, `make repair`, `make keepout`, `make mend`, `make eco`, `make finish` | the flow into `build/bantry_vsu/`, one OpenROAD script a stage, each saving its database; `route` routes the clock trunk nets first and then the signal nets, each detailed route in a session of its own; `repair` first splits each net whose wire takes a load past 304 ps (a buffer drives the far half of its loads), then routes again the split nets and the signal nets left in violation, in up to three rounds, with the trunk wires marked FIXED so that the router checks every rule against them; `keepout` splits each net over 304 ps at SS or FF, scans the clock pins for slew at TT (`flow/clock_slew_scan.tcl`, 57 ps), routes again every signal net within reach of a trunk's via stack on M2 to M4 and each clock leaf net over the scan with guides that cross the SRAMs on M6 and M7 with the trunks held and their shapes there grown by a keep-out margin (9 nm on M2 and M3, 24 nm on M4), and ends with a check round that routes with the trunks FIXED; `mend` routes again one trunk net of each pair whose shapes below M5 stand within spacing plus margin of each other, and each trunk with a patch outside its access window, with every other net held, keeps a new wire only if it is clean, mirrors a patch about its via landing where that takes a pair left away, then routes again the signal nets next to the new shapes and ends with a check round; `eco` swaps cells to SLVT for slew and setup on extracted parasitics |
| `make views`, `make check-views` | the hand-off views in `build/bantry_vsu/views/` (GDS, LEF abstract, func Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes, rules report), and their read-back check; release 1.1's abstract, Liberty models, SDC and rules report are committed in `views/` |
| `make signoff` | the flow to GDS, then the full `signoff` run in both modes (its output in `build/signoff/full.log`) beside the views and the project's own checks (`scripts/run_checks.sh`, four at a time) |
| `make paths`, `make top-route`, `make block-figures` | the worst paths of both modes at SS and FF (`reports/paths_*.txt`); one copy of the abstract (`views/bantry_vsu.lef`, or `TOP_LEF`) routed to from a small top die with top nets over the reserved M6 and M7 tracks; the outline, pin, supply and reserved-track figures of a database |
| `make clock-latency` | the clock insertion latency at the registers and SRAMs at SS, TT and FF, one session a corner, on the views' SPEF (`build/bantry_vsu/reports/clock_latency_*.txt`), for the integration notes |
| `make model` | the Murphi models and their pre-fix variants (outside CI, about 10 minutes) |
| `make picture`, `make picture-routed` | the layout pictures under `runs/` |

`THREADS` (8) sets the threads of every stage but the detailed routes, which run at `ROUTE_THREADS` (12); both are pinned, and runs still differ in the orientation of a few cells after placement (`runs/release_1_1.rst`, section 3). A stage reruns only when the content of its inputs changes. `build/` may be a
link to a cache folder. `BUILD=build/NAME` gives a run a folder of its own.
