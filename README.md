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

The picture shows M4 to M7 of the routed block of run 28, the release run of
release 1.2 (`make picture-routed`). The placed block, with the units in
colour, is in `runs/layout.png`.

## Release 1.2

Release 1.2 is run 28. Its sign-off gave SIGNOFF PASS on every check in
modes `func` and `shift` at 900 MHz with the three product rules held,
but for `rebuilt`, which it ran before the build's views were written and
which compares them with the committed ones, and the release check
below passed that too. Every own check passed on the
same final database (`scripts/run_checks.sh`). Over every leaf of the
`clk` tree, the 9,973 register clock pins and the 20 SRAM clock pins,
the skew check gives 71.5 ps at SS and 50.8 ps at FF against 80 ps. Every
figure in this README is from run 28 unless another run is named.

Run 28 was made with

    make signoff THREADS=4 ROUTE_THREADS=6

in the clone and build folder of runs 25 and 26, with the locked limits
beside the clone. make's content stamps found synthesis to repair
unchanged and reused them: synthesis to placement as built from an empty
build folder at commit efb9c2f (run 25), the clock tree at f75e323 and
global route to repair at 67e54cb (run 26). The command started at the
keep-out stage at commit 218f7a8; the clone was pulled to b3d646b and
6374a22 during that stage, whose inputs are the same at the three
commits, and the mend stage, ECO, finish, views and sign-off ran at
6374a22. It took 3 h 52 min to the end of the sign-off. Run 28 is
therefore not one build from a clean checkout: its stages were built at
five commits in one build folder, each from inputs whose content equals
that of 6374a22 (run record *SRAM clock pins as leaves of the tree*,
`runs/sram_clocks.rst`, section 11).

The views of run 28 are committed in `views/` at commit 00b9c5b, and
`runs/signoff.csv` is the record that run 28's sign-off wrote. The release
check, on commit 00b9c5b with the same build,

    signoff run signoff/bantry_vsu.toml --release --out build/signoff/release

gave `SIGNOFF PASS bantry_vsu: 30 passed` with `lock`, `rebuilt` and `record` applied.

Release 1.1 (run 24, views at commit a2be525, run record *Release 1.1*)
passed sign-off but missed "Skew within 80 ps": over every leaf of the
`clk` tree its clock arrived within 98.0 ps at SS, since its SRAM clock
pins were clocked after the latest register; its skew check counted the
registers alone. Release 1.0 is run 17 (run record *Release 1.0*).

RTL freeze: the RTL is frozen at commit e21532b. Later RTL changes need a
reason from a report, a review or a failing test.

## Clock tree

The SRAM clock pins are leaves of the `clk` tree like the register clock
pins. The clock tree stage (`flow/cts.tcl`) hangs the ten SRAM clock
buffers on one SRAM clock root at their centre, fed from beside a net of
the ungated register tree, and picks that net by timing so that the SRAM
clock pins arrive in the middle of the registers' window at SS. On run
28's final database, in mode `func` without derates on the views' SPEF
(`make clock-latency`), the SRAM clock pins arrive from 321.2 to 342.8 ps
inside the registers' 306.5 to 378.1 ps at SS, and the skew check
(`scripts/clock_skew.tcl`), which counts all twenty SRAM clock pins with
the registers, gives 71.5 ps at SS and 50.8 ps at FF. Its bad-input case
`sram_clock_late`, the SRAM clock root reached through four more buffers,
makes it fail on run 28's database at 98.9 ps (run record *SRAM clock
pins as leaves of the tree*, section 11).

Scripts of that work that the flow no longer needs stay in the tree,
outside the build and CI: `scripts/diagnosis/rename_sram_clock_nets.tcl`
renames the SRAM clock nets of a database built at commit 5eb7167 (run
27 used it at 09c59c9); the probes in `runs/probes/` (one clock leaf net
routed again, its slew and arrival, an extraction) ran at commit 218f7a8;
`runs/probes/mend_second_pass.patch`, a mend pass that the router
refused, applies with `git apply` at commit a19810b.

## Targets

Every figure below is from run 28: its sign-off run inside `make signoff`
(stages as above), the project's own checks on its final database in the
same command, and for the RTL rows the bench, coverage and mutant checks
of that sign-off run.

| Target | Specification | Measured in run 28 |
|---|---|---|
| Main clock, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 30 ps uncertainty | +12.4 ps in `func` at SS, +204.3 ps at TT, +287.5 ps at FF; `shift` +855.7 ps at SS |
| Hold | no negative slack at any corner | +22.1 ps at SS, +14.8 ps at TT, +10.6 ps at FF, both modes |
| Clock slew, port skew | 60 ps at TT; port registers within 5% of the period of the mean arrival | clock slew 55.4 ps at TT, port skew 36.8 ps at SS against 55.6 ps (`clocks` passed, 16 of 16 items) |
| Skew within 80 ps | spread of the clock's arrival over every leaf of the tree, registers and SRAM clock pins | **71.5 ps at SS** (306.5 to 378.1 ps) and 50.8 ps at FF over 9,993 leaves, 9,973 registers and 20 SRAM clock pins (skew check, sign-off's parasitics); 58.4 ps at TT from the clock latency figures (`make clock-latency`, views' SPEF) |
| Store rate | 100 stores per 100 cycles offered | 100 |
| Violation latency | at most 6 cycles | 6 |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95% (19 of 20) in control; survivors 7, 25 and 105 |
| Gate simulation | bench passes on both netlists | passed, 24 of 24 items |
| Cells | about 50,000 placed | 64,919 synthesised; 77,151 placed standard cells (ties counted; 3,756 taps and the fill not) |
| Outline | 1.5:1, long side north-south | 133.38 x 200.07 um die (26,685 um²), 129.06 x 193.59 um core (24,985 um²) |
| Utilisation | 46% at the floorplan | 54.0% of the core after routing (sign-off); 46.9% at the floorplan (own outline check) |
| SLVT share | at most 35% of cells | 2.4% (1,849 of 77,151 cells; own check) |
| Electrical | Liberty slew limit 320 ps, a buffer at each switching port | worst slew 298.9 ps at SS, 291.8 ps at TT, 302.5 ps at FF; 0 ports without a buffer (`electrical` passed, 13 of 13 items) |
| Power | full-load power of the workload window | 88.85 mW, of which SRAMs 69.77 mW, clock 4.07 mW, leakage 1.41 mW |
| Idle power | at most 15% of full load | 14.1% (2.329 of 16.499 mW of standard cells, extracted wires; own check) |
| IR drop | within 2.5% per rail | 2.47% on VSS (17.3 mV), 2.06% on VDD (14.4 mV) |
| Product rules | padding, trunks on M5 to M7, every fourth M6/M7 track free | 0 of 367 trunk nets leave M5 to M7 (patches counted), 0 of 23,966 cells without a free site, 0 of 64,723 M6 and 0 of 40,766 M7 shapes on a reserved track (rules report in `views/`) |
| Routing | clean | passed, 6 of 6 items, 0 violations, 0 of 77,687 nets open |
| DRC | clean on the deck's windows | passed, 3 of 3 items, 0 judged markers; the deck on 59 of 294 windows |
| LVS | traced | passed, 7 of 7 items |
| Hand-off views | abstract, timing model, GDS, rules report | written by `make views`; seven committed in `views/`, compared by `rebuilt` in the release check; top-level route test on run 28's abstract passed (1,169 pins, 16 nets on reserved tracks, 0 violations) |
| Sign-off | SIGNOFF PASS at 900 MHz | every check passed in both modes but `rebuilt` (run before the views were written); release check `SIGNOFF PASS`, 30 checks, with `lock`, `rebuilt` and `record` applied |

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
- release 1.2's sign-off (run 28): every check passed in both modes with
  the three product rules and "Skew within 80 ps" met over every leaf of
  the `clk` tree, and the release check with `lock`, `rebuilt` and
  `record` applied (`SIGNOFF PASS bantry_vsu: 30 passed`);
- the hand-off views: seven committed in `views/` and compared with every
  full build, the abstract routed to at a top level (`make top-route`),
  the worst paths on record (`make paths`), the integration notes written
  from run 28 (`doc/integration.rst`);
- the project's own checks (`scripts/run_checks.sh`), each seen to fail on
  a bad input (`tests/cases/`, `runs/checks.rst`); on run 28's final
  database `make bad-inputs` gave "every one of 17 bad inputs failed its
  check"; the skew check over all
  leaves of the tree with its case `sram_clock_late`, seen failing on run
  28's final database with the SRAM clocks made late (98.9 ps) and passing
  it as built (71.5 ps; section *Clock tree*).

Open:

- run 28 is not one build from a clean checkout (section *Release 1.2*):
  its stages were built at five commits in one build folder, reused by
  make's content stamps. A full build from a clean checkout takes longer
  than a working session on this machine and has not been made with the
  mended clock tree.
- the mend stage leaves one pair of clock trunk nets within spacing plus
  margin on run 28 (`clknet_0_u_line_cam.clk_line[41]` and
  `u_line_cam.clk_line[41]`, 25.6 nm apart on M4 with no parallel run):
  the net routed again, `clk_line[41]`, got its old wire back, and
  mirroring the close patch did not take the pair away. Sign-off's
  `routing` and `drc` checks report nothing there.
- the ECO stage's hold step swaps back cells of hold paths short of zero;
  on run 27's first ECO it left a failing path's launch register and
  buffer in SLVT, and why was not read (run 28's ECO undid no swap).

- runs do not repeat bit for bit: `optimize_mirroring` in the placement
  session turns a few cells differently from run to run (17,431 to 17,433
  of about 17,430; run 24 17,431, run 20 17,432). Run in a session of its
  own on the written database it repeated five times out of five. The
  change moves every later stage, so it waits for the next full rebuild;
  until then a rebuild may fail `rebuilt` against the committed views.
- the setup margin is +12.4 ps at SS: the worst path, from `u_prefix_sum`
  to a `u_line_cam` line register (18 levels), loses 67.7 ps to clock
  skew after CRPR, and 97 of the 100 worst endpoints are in `u_line_cam`.
  Balancing the CAM's line trees needs a full rebuild.
- `make paths` in mode `shift` does not find the sign-off's worst `shift`
  paths (on run 28 it reports +870.6 ps setup at SS and +16.3 ps hold at
  FF against the sign-off's +855.7 ps and +10.6 ps); the `shift` figures
  of the records are the sign-off's.
- a full build takes about ten hours on the machine of run 24, longer
  than a working session.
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
| `make views`, `make check-views` | the hand-off views in `build/bantry_vsu/views/` (GDS, LEF abstract, func Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes, rules report), and their read-back check; release 1.2's abstract, Liberty models, SDC and rules report are committed in `views/` |
| `make signoff` | the flow to GDS, then the full `signoff` run in both modes (its output in `build/signoff/full.log`) beside the views and the project's own checks (`scripts/run_checks.sh`, four at a time) |
| `make paths`, `make top-route`, `make block-figures` | the worst paths of both modes at SS and FF (`reports/paths_*.txt`); one copy of the abstract (`views/bantry_vsu.lef`, or `TOP_LEF`) routed to from a small top die with top nets over the reserved M6 and M7 tracks; the outline, pin, supply and reserved-track figures of a database |
| `make clock-latency` | the clock insertion latency at the registers and SRAMs at SS, TT and FF, one session a corner, on the views' SPEF (`build/bantry_vsu/reports/clock_latency_*.txt`), for the integration notes |
| `make model` | the Murphi models and their pre-fix variants (outside CI, about 10 minutes) |
| `make picture`, `make picture-routed` | the layout pictures under `runs/` |

`THREADS` (8) sets the threads of every stage but the detailed routes, which run at `ROUTE_THREADS` (12); both are pinned, and runs still differ in the orientation of a few cells after placement (`runs/release_1_1.rst`, section 3). A stage reruns only when the content of its inputs changes. `build/` may be a
link to a cache folder. `BUILD=build/NAME` gives a run a folder of its own.
