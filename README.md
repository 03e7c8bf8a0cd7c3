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

The picture shows M4 to M7 of the routed block of run 22 (`make picture-routed`). The
placed block, with the units in colour, is in `runs/layout.png`.

## Release 1.1

Release 1.1 is not built yet. Its release run, run 24, is `make signoff
THREADS=8 ROUTE_THREADS=12` in a fresh clone of commit f1a317e (the flow of
run 20; only the views' scripts, checks and documents changed) with
`build/` linked to an empty folder and the locked limits beside the clone.
On this machine a full build takes longer than one working session, so
run 24 was stopped at 06:30 UTC, 6 h 16 min after its start, at the
start of its keep-out stage with every stage up to repair done, and is
carried on with the same command in
the same clone and build folder, from the stage that was stopped. Every
stage that it finished gave the figures of runs 17 and 23 (run record
*Release 1.1*, `runs/release_1_1.rst`). Until a release run passes, no
commit of the project is known to sign off from its own checkout.

The last database with `SIGNOFF PASS` is run 20's: one `make signoff` from
an empty build folder (a fresh clone of commit a10f47e through the repair
stage, carried on at commit 5946928 from the keep-out stage after that
stage was killed for memory). Its sign-off gives `SIGNOFF PASS bantry_vsu:
27 passed` in both modes at 900 MHz, every own check passes on the same
database, and `signoff run --release` on its build gives `SIGNOFF PASS
bantry_vsu: 28 passed` with `lock` not applicable. Run 20's build folder
no longer exists, and its views were not committed.

Release 1.0 is run 17, which does not meet the release bars
(`runs/release.rst`).

RTL freeze: the RTL is frozen at commit e21532b. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets

The targets of the specification are listed below against the figures of
run 20 (commit 5946928), the last build with `SIGNOFF PASS`, from its
sign-off run and the project's own checks on its final database, unless
another run is named. Run 22 gave the same sign-off figures on run 17's
build carried on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 30 ps uncertainty | +7.6 ps in `func` at SS, +239.0 ps at TT, +313.5 ps at FF; `shift` +855.6 ps at SS | 20 |
| Hold | no negative slack at any corner | +21.8 ps at SS, +14.6 ps at TT, +9.4 ps at FF, both modes | 20 |
| Clock slew, port skew | 60 ps at TT; port registers near the mean arrival | `clocks` passed, 16 of 16 items (run 22); figures read in run 17: clock slew 59.9 ps at TT, skew 70.3 ps, port skew 36.9 ps, `clk` latency 319.6 ps at SS | 19, ace6b7e; 17, 80cfdf5 |
| Store rate | 100 stores per 100 cycles offered | 100 | 19 (bench), e21532b RTL |
| Violation latency | at most 6 cycles | 6 | 19 (bench), e21532b RTL |
| Coverage | 90% of lines and branches | 100% of 405 lines, 100% of 171 branches | 17 (bench), e21532b RTL; `coverage` passed again in 19 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 19 of 20 (95%); survivors 7, 25 and 105 | 22, e21532b RTL |
| Gate simulation | bench passes on both netlists | passed, 24 of 24 items | 20 |
| Cells | about 50,000 placed | 64,919 synthesised; 77,392 standard cells after the ECO stage, 77,779 with fill counted by the Vt check | 20 |
| Outline | 1.5:1, long side north-south | 133.38 x 200.07 um die (26,685 um²), 24,985 um² core | 20 |
| Utilisation | 46% at the floorplan | 46.9% at the floorplan, 54.2% after placement (own outline check) | 20 |
| SLVT share | at most 35% of cells | 1.2% (915 of 77,779) | 20 |
| Electrical | Liberty slew limit 320 ps, a buffer at each switching port | worst slew 301.5 ps at SS, 273.7 ps at TT, 289.1 ps at FF (`electrical` passed, 13 of 13 items) | 20 |
| Power | full-load power of the workload window | 88.8 mW (run 22; run 17's split: SRAMs 69.8 mW, clock 4.1 mW, leakage 1.4 mW) | 20 |
| Idle power | at most 15% of full load | 13.6% (2.229 of 16.380 mW of standard cells, extracted wires; own check) | 20 |
| IR drop | within 2.5% per rail | 2.47% on VSS (17.3 mV), 2.06% on VDD | 20 |
| Register skew | within 80 ps | 70.9 ps at SS over 9,973 registers, 51.3 ps at FF (own check, extracted wires) | 20 |
| Product rules | padding, trunks on M5 to M7, every fourth M6/M7 track free | all three pass on the final database, the router's patches counted: 0 of 365 trunk nets leave M5 to M7, 0 of 23,966 cells without a free site, no shape on a reserved track (runs 17 and 19, counted so: 1 of 365 trunk nets, 0.287 um from its pin) | 20 |
| Routing | clean | passed, 6 of 6 items, no violation (run 17: 33; run 18: 4; run 19: 1, between two trunk nets; run 21: 12) | 20 |
| DRC | clean on the deck's windows | passed, 3 of 3 items (run 17: 5 markers of M3.S.6); the deck on 59 of 294 windows | 20 |
| LVS | traced | passed, 7 of 7 items (run 21: one short between two trunk nets) | 20 |
| Sign-off | SIGNOFF PASS at 900 MHz | **SIGNOFF PASS**, 27 checks, both modes, from an empty build folder (run 20); also on run 17's build carried on (run 22) | 20, 5946928; 22, 5946928 (pending list) |
| Sign-off, earlier pass | SIGNOFF PASS at 900 MHz | SIGNOFF PASS, 27 checks, both modes, on a database that breaks the trunk rule on 295 of 365 nets | 12, 9910e9a |


## What is closed and what is open

Closed:

- the specification, interface and review documents (`doc/`), with the
  design reviews and the hand-off review in the review table;
- the Murphi models of the protocol and the pipeline (`make model`);
- the whole RTL at full size with 24 checker entries, frozen as above;
- the self-checking testbench with its reference model, with coverage and
  mutants in CI;
- the constraints of both modes and the flow through synthesis, scan,
  floorplan, power grid, placement, clock tree, routing (clock trunks
  first), repair, keep-out and mend stages, ECO, fill and GDS, one
  OpenROAD or Yosys script a stage;
- `SIGNOFF PASS` in both modes with the three product rules and every own
  check passing on one database from an empty build folder (run 20);
- the project's own checks (`scripts/run_checks.sh`), each seen to fail on
  a bad input (`tests/cases/`, `runs/checks.rst`);

Open:

- release 1.1: run 24 to carry on from its stopped stage to GDS and
  `SIGNOFF PASS`, its views committed in `views/` with `[[rebuilt]]`
  entries (every view that `make views` writes now starts with a comment
  naming `make views` and run 24, and `make check-views` checks it), then
  `signoff run --release` with `lock` and `rebuilt` applied, and the
  integration notes and release record written from that run.
  `doc/integration.rst` still describes release 1.0, with two corrections.
- runs do not repeat bit for bit: `optimize_mirroring` in the placement
  session flips a few cells differently from run to run (17,431 to
  17,433 of about 17,430). Run in a session of its own on the written
  database it repeated in four of four sessions. The change moves every
  later stage, so it waits for the next full rebuild.
- the abstract's pin access: the abstract as `make views` wrote it until
  now, taken from run 23's routed database, stops the top-level route test
  (`make top-route`) with `DRT-0073` (no access point for
  `dr_data[161]`). `flow/views.tcl` now cuts the M4 and M5 obstructions back by 0.072 um
  around each pin and gives the pin's wire inside the cut-out as port
  shapes. On that abstract from the same database the test passed (1,169
  pins and 16 nets over the reserved tracks, 0 violations), and the cases
  `pin_covered` and `views_uncovered` failed their checks as they should.
  It has not run on a final database or a released abstract.
- the worst-path report (`make paths`) ran on run 23's routed database
  before repair (worst `func` setup path at SS +11.5 ps, from
  `u_prefix_sum` to `u_line_cam`, 18 logic levels, 19.7% wire delay; 99
  of the 100 worst setup endpoints in `u_line_cam`), not yet on a final
  database.
- the mend stage gave three of eight trunk nets their old wires back
  (`u_line_cam.clk_line[41]`, `delaynet_3_clk`,
  `clknet_1_0__leaf_clk_check`); those three pairs stay within spacing
  plus margin, and sign-off reports none of them.
- the route and keep-out stages' shape lists and held copies of the
  trunks leave out the router's patches; changing them rebuilds the
  route stage, so it waits for the next full rebuild.
- the keep-out and mend stages' check rounds route with the trunks FIXED
  and no keep-out, so the router's check sees neither corner spacing
  against the trunks nor trunk against trunk.
- the route and repair stages read the SPEF once for both corners.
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
| `make place`, `make cts`, `make groute`, `make route`, `make repair`, `make keepout`, `make mend`, `make eco`, `make finish` | the flow into `build/bantry_vsu/`, one OpenROAD script a stage, each saving its database; `route` routes the clock trunk nets first and then the signal nets, each detailed route in a session of its own; `repair` first splits each net whose wire takes a load past 304 ps (a buffer drives the far half of its loads), then routes again the split nets and the signal nets left in violation, in up to three rounds, with the trunk wires marked FIXED so that the router checks every rule against them; `keepout` splits each net over 304 ps at SS or FF, routes again every signal net within reach of a trunk's via stack on M2 to M4 with the trunks held and their shapes there grown by a keep-out margin (9 nm on M2 and M3, 24 nm on M4), and ends with a check round that routes with the trunks FIXED; `mend` routes again one trunk net of each pair whose shapes below M5 stand within spacing plus margin of each other, and each trunk with a patch outside its access window, with every other net held, keeps a new wire only if it is clean, then routes again the signal nets next to the new shapes and ends with a check round; `eco` swaps cells to SLVT for slew and setup on extracted parasitics |
| `make views`, `make check-views` | the hand-off views in `build/bantry_vsu/views/` (GDS, LEF abstract, func Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes, rules report), and their read-back check |
| `make signoff` | the flow to GDS, then the full `signoff` run in both modes (its output in `build/signoff/full.log`) beside the views and the project's own checks (`scripts/run_checks.sh`, four at a time) |
| `make paths`, `make top-route`, `make block-figures` | the worst paths of both modes at SS and FF (`reports/paths_*.txt`); one copy of the abstract (`views/bantry_vsu.lef`, or `TOP_LEF`) routed to from a small top die with top nets over the reserved M6 and M7 tracks; the outline, pin, supply and reserved-track figures of a database |
| `make clock-latency` | the clock insertion latency at the registers and SRAMs at SS, TT and FF, one session a corner, on the views' SPEF (`build/bantry_vsu/reports/clock_latency_*.txt`), for the integration notes |
| `make model` | the Murphi models and their pre-fix variants (outside CI, about 10 minutes) |
| `make picture`, `make picture-routed` | the layout pictures under `runs/` |

`THREADS` (8) sets the threads of every stage but the detailed routes, which run at `ROUTE_THREADS` (12); both are pinned, and runs still differ in the orientation of a few cells after placement (`runs/release_1_1.rst`, section 3). A stage reruns only when the content of its inputs changes. `build/` may be a
link to a cache folder. `BUILD=build/NAME` gives a run a folder of its own.
