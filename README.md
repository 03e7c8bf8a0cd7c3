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

The picture shows M4 to M7 of the routed block of run 17, the release run (`make picture-routed`). The
placed block, with the units in colour, is in `runs/layout.png`.

## Status

Release 1.0 is run 17: one `make signoff` from a clean checkout with
`build/` linked to an empty folder, started on commit 7a9a324 and carried
on at 08d611c and 80cfdf5, whose changes touched no stage already built;
the sign-off was run again by hand on the same build at commit a3ae930
after the pending list was brought up to date (`runs/release.rst`). The
block is **not signed off**: the sign-off command gives `SIGNOFF FAIL` on
run 17's build (25 checks passed; `routing` and `drc` failed), and so
does `signoff run --release` on the same build (26 passed with `record`).

On run 17's database the clock trunk rule holds, with the two other
product rules (0 of 365 trunk nets leave M5 to M7), and every own check
passes. The sign-off passes every check but two, which fail on one class,
corner spacing between a clock trunk net and a signal net: 33 router rule
violations (`routing`), at five of which the DRC deck also marks M3.S.6
(`drc`). The repair stage's router, which routed with the trunk
wires marked FIXED, reported none of them. Setup and hold pass at every
corner, slew passes (the repair stage's slew split took the three nets
of runs 14 and 15 under the limit), and IR drop passes. Both failures are
listed in `signoff/pending` with their figures.

Run 12 (commit 9910e9a) remains the last `SIGNOFF PASS` in both modes,
on a database that breaks the trunk rule on 295 of 365 nets
(`runs/clean_build.rst`).

RTL freeze: the RTL is frozen at commit e21532b. Later RTL changes need a
reason from a report, a review or a failing test.

Targets of the specification against measured results. Each figure names its
run (the run table is `runs/index.rst`) and the commit of its inputs.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 30 ps uncertainty | +11.7 ps in `func` at SS, +241.5 ps at TT, +310.7 ps at FF; `shift` +855.0 ps at SS | 17, 80cfdf5 |
| Hold | no negative slack at any corner | +21.6 ps at SS, +14.3 ps at TT, +9.9 ps at FF, both modes | 17, 80cfdf5 |
| Clock slew, port skew | 60 ps at TT; port registers near the mean arrival | clock slew 59.9 ps at TT, skew 70.3 ps, port skew 36.9 ps, `clk` latency 319.6 ps at SS (`clocks` passed, 16 of 16 items) | 17, 80cfdf5 |
| Store rate | 100 stores per 100 cycles offered | 100 | 17 (bench), e21532b RTL |
| Violation latency | at most 6 cycles | 6 | 17 (bench), e21532b RTL |
| Coverage | 90% of lines and branches | 100% of 405 lines, 100% of 171 branches | 17 (bench), e21532b RTL |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 19 of 20 (95%); survivors 7, 25 and 105 | 17, e21532b RTL |
| Gate simulation | bench passes on both netlists | passed, 24 of 24 items | 17, 80cfdf5 |
| Cells | about 50,000 placed | 64,919 synthesised; 77,391 standard cells after the ECO stage, 77,778 with fill counted by the Vt check | 17, 80cfdf5 |
| Outline | 1.5:1, long side north-south | 133.38 x 200.07 um die (26,685 um²), 24,985 um² core | 17, 80cfdf5 |
| Utilisation | 46% at the floorplan | 46.9% at the floorplan, 54.2% after placement (own outline check) | 17, 80cfdf5 |
| SLVT share | at most 35% of cells | 1.2% (915 of 77,778) | 17, 80cfdf5 |
| Electrical | Liberty slew limit 320 ps, a buffer at each switching port | worst slew 299.8 ps at SS, 311.1 ps at FF (`electrical` passed, 13 of 13 items) | 17, 80cfdf5 |
| Power | full-load power of the workload window | 88.8 mW, of which the SRAMs 69.8 mW, the clock 4.1 mW and leakage 1.4 mW | 17, 80cfdf5 |
| Idle power | at most 15% of full load | 13.6% (2.228 of 16.373 mW of standard cells, extracted wires; own check) | 17, 80cfdf5, `runs/release.rst` |
| IR drop | within 2.5% per rail | 2.47% on VSS (17.3 mV), 2.06% on VDD | 17, 80cfdf5 |
| Register skew | within 80 ps | 69.6 ps at SS over 9,973 registers, 49.1 ps at FF (own check, extracted wires) | 17, 80cfdf5 |
| Product rules | padding, trunks on M5 to M7, every fourth M6/M7 track free | all three pass on the final database: 0 of 365 trunk nets leave M5 to M7, 0 of 23,966 cells without a free site, no shape on a reserved track | 17, 80cfdf5 |
| Routing | clean | **FAIL**: 33 corner spacing violations, each with a clock trunk net on one side (27 on M3, 3 on M2, 3 on M4); the flow's router reported 0 | 17, 80cfdf5 |
| DRC | clean on the deck's windows | **FAIL**: 5 markers of M3.S.6 (corner-to-corner spacing), each at one of the routing check's violations; the deck on 59 of 294 windows | 17, 80cfdf5 |
| LVS | traced | passed, 7 of 7 items | 17, 80cfdf5 |
| Sign-off | SIGNOFF PASS at 900 MHz | **SIGNOFF FAIL**: 25 checks passed, `routing` and `drc` failed (both now in `signoff/pending`) | 17, a3ae930 (same build) |
| Sign-off, last pass | SIGNOFF PASS at 900 MHz | SIGNOFF PASS, 27 checks, both modes, on a database that breaks the trunk rule on 295 of 365 nets | 12, 9910e9a |

The run numbers are those of the run table. Run 17 is `make signoff` from
a clean checkout (`runs/release.rst`). Its sign-off run with `--record` wrote `runs/signoff.csv`.

## What is closed and what is open

Closed:

- the specification, interface and review documents (`doc/`), with both
  design reviews in the review table;
- the Murphi models of the protocol and the pipeline (`make model`);
- the whole RTL at full size with 24 checker entries, frozen as above;
- the self-checking testbench with its reference model (twelve runs), with
  coverage and mutants in CI;
- the constraints of both modes and the flow through synthesis, scan,
  floorplan, power grid, placement, clock tree, routing (clock trunks
  first), a repair stage (slew split, trunks FIXED), an ECO stage, fill
  and GDS, one OpenROAD or Yosys script a stage;
- the three product rules on a routed, filled database that passes setup,
  hold, slew, IR drop, skew, idle power, SLVT share, outline and scan
  shift (run 17);
- the hand-off views (`make views`) and their read-back check, built and
  passing on run 17's database, and the integration notes
  (`doc/integration.rst`);
- the project's own checks (`scripts/run_checks.sh`), each seen to fail on a
  bad input (`tests/cases/`, `runs/checks.rst`);
- `make test` from a clean clone of commit a89a0c1 with an empty `HOME`
  (`.ci/run`, exit 0, 26 minutes).

Open:

- sign-off of release 1.0 (run 17): `drc` (5 M3.S.6 markers) and `routing`
  (33 corner spacing violations) fail, one class between clock trunk
  shapes and signal shapes that the repair stage's router did not report
  while the trunk wires were FIXED (`signoff/pending`, `runs/release.rst`,
  section 4). The next step is a scripted final round on the repaired
  database that reroutes the signal nets of these pairs with the trunk
  wires not FIXED, after a test of the hypothesis that the router skips
  corner spacing against FIXED shapes; the trunk rule is then read again.
- release 1.0 is built (run 17) but does not meet the release bars:
  `signoff run --release` on its build gives `SIGNOFF FAIL` on `routing`
  and `drc` (26 checks passed, `record` among them); the GDS and views
  are those of run 17 (`runs/release.rst`).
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
