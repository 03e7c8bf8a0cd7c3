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

The picture shows M4 to M7 of the routed block of run 15, the release run, whose sign-off fails (`make picture-routed`). The
placed block, with the units in colour, is in `runs/layout.png`.

## Status

The sign-off command gives `SIGNOFF PASS` in both modes on run 12, one
`make signoff` from a clean checkout of commit 9910e9a (27 checks passed,
`runs/clean_build.rst`), but the block is **not done**. On that database
the first product rule, clock nets from the root down to the last buffer
above the leaves on M5 to M7, fails on 295 of 365 trunk nets.

The route stage now routes the trunk nets first and holds them while the
signal nets route (`runs/clock_trunks.rst`). In run 14, that route on run
12's global-route database, the rules report passes all three rules on the
routed database: 0 of 365 trunk nets leave M5 to M7, and the register skew
at SS is 69.6 ps. The router left 8 violations, which the new repair stage
(`make repair`) routed away. Taken on through the ECO and finish stages,
that database **fails** sign-off on checks that passed in run 12: slew
over the 320 ps limit on three long nets (worst 331.7 ps at SS, 340.7 ps at
FF), 23 DRC spacing markers on M3 to M5, and in the release run 252 router
rule violations, every one of them between a trunk net and a signal net.
The trunks were held as special nets while the signal nets routed, and
the flow's router reported none of these after the repair stage. Setup and hold pass at
every corner.

Release 1.0 (run 15) is `make` from a clean checkout with `build/` linked
to an empty folder, started on commit 840a07d and carried on at commits
44d7783 and 77694b2, whose changes touched no stage already built
(`runs/release.rst`). It repeated run 14 figure for figure, wrote the GDS
and the hand-off views, and its rules report passes all three rules. Its
sign-off **fails** on `electrical`, `drc` and `routing` as above, so
release 1.0 is **not signed off**. Its sign-off and own checks had not all
ended when these records were written, and `runs/signoff.csv` is still
run 12's. The figures of the rows below that name run 12 are run 12's.

RTL freeze: the RTL is frozen at commit e21532b. Later RTL changes need a
reason from a report, a review or a failing test.

Targets of the specification against measured results. Each figure names its
run (the run table is `runs/index.rst`) and the commit of its inputs.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 30 ps uncertainty | +14.9 ps in `func` at SS, +245 ps at TT, +318 ps at FF; `shift` +855 ps at SS | 12, 9910e9a (run 10 the same) |
| Hold | no negative slack at any corner | +9.6 ps at SS, +8.3 ps at TT, +7.4 ps at FF, both modes | 12, 9910e9a |
| Clock slew, port skew | 60 ps at TT; port registers near the mean arrival | 56.5 ps at TT; port skew 47.2 ps (`clocks` check passed) | 12, 9910e9a |
| Store rate | 100 stores per 100 cycles offered | 100 | 12 (bench), e21532b RTL |
| Violation latency | at most 6 cycles | 6 | 12 (bench), e21532b RTL |
| Coverage | 90% of lines and branches | 100% of 405 lines, 100% of 171 branches | bench, e21532b |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 19 of 20 (95%) | 12, e21532b RTL |
| Gate simulation | bench passes on both netlists | passed, 24 of 24 items | 12, 9910e9a |
| Cells | about 50,000 placed | 64,919 synthesised; 77,388 and 3,756 taps routed | 12, 9910e9a |
| Outline | 1.5:1, long side north-south | 133.38 x 200.07 um die, 24,985 um² core | 12, 9910e9a |
| Utilisation | 46% at the floorplan | 46.9% at the floorplan, 49.1% placed, 54.2% routed | 12, 9910e9a |
| SLVT share | at most 35% of cells | 1.2% | 12, 9910e9a |
| Electrical | Liberty slew limit 320 ps, a buffer at each switching port | worst slew 318.3 ps at SS; every port buffered | 12, 9910e9a |
| Power | full-load power of the workload window | 88.8 mW, of which the SRAMs 69.8 mW and the clock 4.1 mW | 12, 9910e9a |
| Idle power | at most 15% of full load | 13.7% (2.245 of 16.395 mW of standard cells at SS, extracted wires) | 12, 9910e9a, `runs/checks.rst` |
| IR drop | within 2.5% per rail | 2.47% (17.3 mV) | 12, 9910e9a |
| Register skew | within 80 ps | 76.2 ps at SS over 9,973 registers (read on extracted parasitics; run 8's 82.3 ps was read without wires) | 12, 9910e9a, `runs/checks.rst` |
| Product rules | padding, trunks on M5 to M7, every fourth M6/M7 track free | padding and reserved tracks held; 295 of 365 trunk nets have shapes below M5 beyond one row height of a pin, up to 10.8 um | 12, 9910e9a, `runs/checks.rst` |
| Product rules, trunks routed first | as above | trunk database after the trunk steps: 1 of 365 trunk nets, 0.292 um; with the last change, 0 of 365 (all three rules pass on the trunks) | 13, ab60ae4 and 66e803b; 0d7b788, `runs/clock_trunks.rst` |
| Product rules, routed with the trunks held | as above | all three rules pass on the routed database: 0 of 365 trunk nets off M5 to M7, padding held, no shape on a reserved track; register skew 69.6 ps at SS, 49.1 ps at FF | 14, 0d7b788 trunk steps and 840a07d signal route, `runs/clock_trunks.rst` |
| Sign-off with the trunks routed first | SIGNOFF PASS | FAIL: `electrical` (slew up to 331.7 ps at SS, 340.7 ps at FF, on three nets), `drc` (23 spacing markers on M3 to M5 at trunk shapes) and, in run 15, `routing` (252 rule violations between trunk and signal nets); `slack` passed (setup +11.6 ps at SS, hold +10.0 ps at FF, `func`), `ir` 2.47%, `lvs` and the rest passed | 14 with the repair stage of 2b0718e (`runs/clock_trunks.rst`, section 6.1); 15, 77694b2, the same figures (`runs/release.rst`) |
| Routing, DRC, LVS | clean | every item passed: 0 router violations, the deck on 59 of 294 windows (19 rules that stock blocks break too are not judged), traced LVS | 12, 9910e9a |
| Sign-off | SIGNOFF PASS at 900 MHz | SIGNOFF PASS, 27 checks passed, both modes | 12, 9910e9a |

The run numbers are those of the run table. Run 12 is `make signoff` from a
clean checkout; its `signoff run --record` wrote `runs/signoff.csv`, whose
content equals that of run 10.

## What is closed and what is open

Closed:

- the specification, interface and review documents (`doc/`), with both
  design reviews in the review table;
- the Murphi models of the protocol and the pipeline (`make model`);
- the whole RTL at full size with 24 checker entries, frozen as above;
- the self-checking testbench with its reference model (twelve runs), with
  coverage and mutants in CI;
- the constraints of both modes and the flow through synthesis, scan,
  floorplan, power grid, placement, clock tree, routing, an ECO stage, fill
  and GDS, one OpenROAD or Yosys script a stage;
- one `make signoff` from a clean checkout to GDS and `SIGNOFF PASS` in
  both modes (run 12, commit 9910e9a), on a database that breaks the trunk
  rule;
- the hand-off views (`make views`) and their read-back check, run on run
  12's database, and the integration notes (`doc/integration.rst`);
- the project's own checks (`scripts/run_checks.sh`), each seen to fail on a
  bad input (`tests/cases/`, `runs/checks.rst`).

Open:

- the clock trunk rule on a signed-off database. Run 12 fails it on 295
  of 365 trunk nets. Run 14 passes it on a routed database that fails
  sign-off on slew (18 pins at SS, three nets), on 23 DRC spacing
  markers and on 252 router rule violations, all at trunk shapes
  (`signoff/pending`, `runs/clock_trunks.rst`, section 6.1,
  `runs/release.rst`). The next step is a detailed route of the repaired
  database with nothing held, so that the router checks the trunks as
  ordinary nets, and a slew fix for the three nets whose drivers are SLVT
  already.
- release 1.0 (run 15) is built but not signed off: its sign-off fails
  on the three checks above, and its `clocks` and `sdc` checks, the own
  `power` check and `signoff run --release` had not ended
  when these records were written (`runs/release.rst`).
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
| `make place`, `make cts`, `make groute`, `make route`, `make repair`, `make eco`, `make finish` | the flow into `build/bantry_vsu/`, one OpenROAD script a stage, each saving its database; `route` routes the clock trunk nets first and then the signal nets, each detailed route in a session of its own; `repair` first splits each net whose wire takes a load past 304 ps (a buffer drives the far half of its loads), then routes again the split nets and the signal nets left in violation, in up to three rounds, with the trunk wires marked FIXED so that the router checks every rule against them; `eco` swaps cells to SLVT for slew and setup on extracted parasitics |
| `make views`, `make check-views` | the hand-off views in `build/bantry_vsu/views/` (GDS, LEF abstract, func Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes, rules report), and their read-back check |
| `make signoff` | the flow to GDS, then the full `signoff` run in both modes (its output in `build/signoff/full.log`) beside the views and the project's own checks (`scripts/run_checks.sh`, four at a time) |
| `make clock-latency` | the clock insertion latency at the registers and SRAMs at SS, TT and FF, one session a corner, on the views' SPEF (`build/bantry_vsu/reports/clock_latency_*.txt`), for the integration notes |
| `make model` | the Murphi models and their pre-fix variants (outside CI, about 10 minutes) |
| `make picture`, `make picture-routed` | the layout pictures under `runs/` |

`THREADS` (8) sets the threads of every stage but the detailed routes, which run at `ROUTE_THREADS` (12); both are pinned so that a run repeats. A stage reruns only when the content of its inputs changes. `build/` may be a
link to a cache folder. `BUILD=build/NAME` gives a run a folder of its own.
