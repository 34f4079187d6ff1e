# Roanoke-GME

Roanoke-GME is the global motion estimator of a broadcast standards converter. It takes the 2,040 block vectors
of each video field from the local search, finds the dominant pan in a 1,024-bin histogram, scores 128 candidate
pan, zoom and rotation models against every vector, refines the best one by least squares and sends the model and
one seed vector per block back to the local search. It is a hard block in IHP SG13G2, timed at 118 MHz on its core
clock, with 13 single-port SRAM macros, an AHB-Lite slave for thresholds and model readback, full scan in 16
chains, memory BIST on every macro and a TAP with the IEEE 1149.1 state machine.

![Floorplan of the release run](runs/overview.png)

![Floorplan of the compact derivative](runs/compact_overview.png)

The first picture shows the final layout of release 1.1 (commit 2450c2a) without its wiring: the field 0 banks
along the north edge, the field 1 banks along the south edge, the histogram and candidate stack on the west side,
the hypothesis memory under the field 0 banks, the placed cells in blue, and the pin groups and TopMetal1 supply
taps on the edges. `make overview-picture` draws it from the final DEF. The second picture shows the compact
derivative of release 2.0 (commit 4f3af19) on its die of 1,842.24 x 1,319.22 um, drawn the same way from the
final DEF of its release run (runs/compact_release.rst), with the rows behind the hypothesis memory left empty.

## Status

**Release 2.0, the compact derivative, is commit 4f3af19, and it is signed off.** It is release 1.2's RTL,
synthesized with the frozen synthesis script, on a die of 1,842.24 x 1,319.22 um (2.430 mm2, 70% utilization at
placement) instead of 3.038 mm2, with its own floorplan script and settings in `flow/compact/`, its own build folder
(`build/compact`) and its own sign-off configuration, `signoff/gme_compact.toml`. Its floorplan passed the trial's
criterion at global route: no overflow, setup -1.31 ns on the global routes and -0.05 ns after the clock tree's
repair, 54.9% cell density in the verify corridor (runs/compact_trial.rst). The first two trials failed, on overflow
across the hypothesis memory and on a diverging placement, and the record gives their causes and fixes. The scripts
of releases 1.1 and 1.2 are unchanged: every stage of both stays up to date under the new make files on a build
whose final DEF and netlist carry the release run's hashes.

The first full pass of the derivative ran through routing, the ECO stages and GDS on the trial's build and gave
`SIGNOFF PASS gme_compact: 29 passed`, but its hand-off views missed one bound: at the slow corner 94 earliest
clock-to-output arcs per mode were 5.1 to 6.2 ps from flat timing against 5 ps, because the static select net of the
core clock mux was driven by a strength-1 buffer over 880 um. A stage of the derivative's flow now buffers both
clock muxes' select pins (`make compact-clock-select`). On the second pass, the first pass's database with that
stage, `signoff run signoff/gme_compact.toml --record` gave `SIGNOFF PASS gme_compact: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`, with setup met by 0.015 ns and hold by 0.021 ns, every view lies within
1.9 ps of flat timing, and every own check passed (runs/compact_first_pass.rst).

From a clean checkout of commit 4f3af19 into an empty build folder at 8 threads, one `make signoff-compact` ran to
its end in 4 hours 5 minutes: it rebuilt the derivative to GDS, and its views (now compared with flat timing at the
typical corner too), `signoff run signoff/gme_compact.toml --record` and the own checks all passed, with `SIGNOFF
PASS gme_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record` (`lock` has no source
beside a clean checkout), and the figures it wrote left runs/signoff.csv unchanged. On the same build, `signoff run
signoff/gme_compact.toml --release` gave `SIGNOFF PASS gme_compact: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults`, with `record` passing 22 of 22 figures against runs/signoff.csv. The run reproduced the
second pass exactly: every database, the final DEF and netlist and every Liberty view have the second pass's sha256
(runs/compact_release.rst).

Release 1.2 is release 1.1 with a functional ECO on its routed database. The AHB slave answers a transfer to an
unmapped word, and a write to a read-only register, with the two-cycle ERROR response, and the ID register and
IDCODE carry revision 2 (0x474D4502 and 0x20C4E001). The RTL, bench and model changes are patches in `eco/`, and
the ECO is a set of scripted stages (`flow/eco/`) on release 1.1's final database, with its own sign-off
configuration, `signoff/gme_eco.toml`. The hand-off views belong to release 1.2 (`make eco-views`, in
`build/eco/views`). runs/eco_release_1_2.rst records the ECO.

**Release 1.2 is commit 521fc43, and it is signed off.** From a clean checkout of that commit into an empty
build folder at 8 threads, one `make signoff` ran to its end in 5 hours 9 minutes: it rebuilt release 1.1 and
its views and then the ECO and its views, and gave `SIGNOFF PASS gme: 28 passed` for release 1.1 and
`SIGNOFF PASS gme-eco: 29 passed` for release 1.2 (`record` not applicable in a recording run), with every own
check passing on both databases. On the same build, `signoff run signoff/gme_eco.toml --release` gave
`SIGNOFF PASS gme-eco: 30 passed; not applicable: lock, rebuilt, levels, faults`. Setup and hold are those of
release 1.1 in every mode (+0.046 ns and +0.036 ns), and `hreadyout` and `hresp` meet the north budget with more
than 3.3 ns to spare (runs/eco_release_1_2.rst). Later commits change no RTL, constraint, flow script or sign-off
configuration: they add two tests to the bench of release 1.2, fix a fault script of the own checks' failure
tests, and add records and documents.

**Release 1.1 is commit 2450c2a, and it is signed off.** Its `make signoff`, from a clean checkout into an empty
build folder at the pinned 8 threads (runs/closure.rst), ended `SIGNOFF PASS` for `gme` in `func`, `shift` and
`mbist`, and every own check of the project passed. Setup is met by 0.046 ns at the slow corner and hold by
0.036 ns at the fast corner, DRC and LVS are clean, and no pin is over a slew, capacitance or fanout limit. The
scan clock reaches its latest register 2.824 ns after the `test_clk` pin, inside the 3.0 ns target. The release
bars of `signoff run --release` on the same build passed as well:
`SIGNOFF PASS gme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`. `make` still rebuilds
release 1.1 exactly, because the ECO changes none of its RTL, bench, model, cases or flow scripts.

Release 1.0 (commit 1c87843) missed the insertion target in `shift` (3.455 ns). Three changes to the flow closed it
and gave setup more margin:

* The tree stage hangs each leaf clock buffer on a cluster buffer on its own side of the macros (commit b6e0102).
* `add_repeaters` places every repeater that it plans. It used to lose all but the last of each string, so a
  strength-4 port buffer drove the scan clock's 324 fF to the core mux (commit f563cae).
* The last incremental ECO pass leaves out repair_design (commit 5577dc1), and runs again, up to three rounds,
  while its own reroute leaves a pin over a limit or setup or hold missed (commit 2450c2a).

The clean run of commit 7287ca8, with the first change and the first half of the third, also passed sign-off and
every own check, with `test_clk` at 2.984 ns and setup at +0.021 ns (runs/closure.rst).

The RTL was frozen at commit 00f7a25 and changed once after it, at commit e78de61, for a slack report (see the
specification's "RTL freeze"). The outline is the frozen die of 2,060.64 x 1,474.20 um (3.038 mm2).

## Targets

### Release 2.0

Measured in the release run of commit 4f3af19 (runs/compact_release.rst), whose databases equal those of the
second pass (runs/compact_first_pass.rst), unless a row says otherwise. Every row not named here stands as for
release 1.2.

| target | specification | measured | run |
|---|---|---|---|
| outline | 70% utilization at placement on a 1.4:1 rectangle, die at most 2,440,000 um2, aspect 1.38 to 1.42 | 70.0% placed; die 1,842.24 x 1,319.22 um, 2,430,320 um2, aspect 1.3965; core 1,838.40 x 1,311.66 um | compact floorplan check in `make compact-own-checks`, sign-off `goals` |
| floorplan trial | no overflow, setup at global route at least -2.38 ns, at most 60% density in the verify corridor and under the hypothesis memory | no overflow, -1.31 ns, 54.9% and 52.3% (trial 3; trials 1 and 2 failed) | `make compact-trial` in the trial, runs/compact_trial.rst |
| core clock | 118 MHz, setup and hold met in every mode at slow and fast corners | met: setup +0.015 ns (slow, `func` and `mbist`), +0.283 ns (`shift`); hold +0.021 ns (`shift`, fast), +0.041 ns (`func` and `mbist`, fast) | sign-off `slack`, `make compact-timing-final` |
| clock insertion delay | at most 3.0 ns | `core_clk` 2.155 ns, `hclk` 1.175 ns, `tck` 0.523 ns, `test_clk` 2.674 ns (`shift`) | `make compact-own-checks` |
| hold buffers | at most 10% of cell area | 1.70% | `make compact-own-checks` |
| static IR drop | at most 2% per rail at 1.25 times the heavier run's power | 0.380% on VDD and 0.377% on VSS at the parallel BIST run (93.91 mW), 0.475% and 0.471% at 1.25 times that power | sign-off `ir` |
| scan | 16 chains within one flop, lockup latch at each clock change | 2 x 344 and 14 x 343, one lockup latch; shift, four-state and chain replay simulations pass | `make compact-own-checks` |
| MBIST | passes on the final netlist | all 13 macros pass on both ports in 5,127 core cycles, and the planted fault is found at its address | `make compact-own-checks`, sign-off `gatesim` |
| hand-off views | checked as release 1.2's | LEF with antenna figures, SPEF and Liberty at three corners written and checked; every Liberty arc within 1.9 ps of flat timing in every mode at the slow, typical and fast corners | `make compact-views` |
| sign-off | SIGNOFF PASS | `SIGNOFF PASS gme_compact: 28 passed` (`record` not applicable in a recording run, `lock` without a source beside the checkout; 29 with `lock` on the second pass); DRC and LVS clean; release bars `SIGNOFF PASS gme_compact: 29 passed`, `record` 22 of 22 | `signoff run signoff/gme_compact.toml --record`, `--release` |

### Release 1.2

Measured in the ECO's trial on the rebuilt database of release 1.1, whose databases the release run reproduced
exactly (runs/eco_release_1_2.rst). Every target that the ECO does not touch stands as release 1.1 measured it
below.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 118 MHz, setup and hold met in every mode at slow and fast corners | met: setup +0.046 ns (slow, `func` and `mbist`), +0.246 ns (`shift`); hold +0.036 ns (fast) | `signoff/gme_eco.toml` `slack`, runs/eco_release_1_2.rst |
| north budget of `hreadyout`, `hresp` | 5.5 ns in `func` and `mbist` | met: setup +3.336 and +3.372 ns (slow), hold +0.211 ns or more (fast) | `make eco-ports` |
| ECO size | cells moved 0; cells added and nets rerouted at most the goals set from the trial | 179 cells added (goal 189), 25 removed, 0 moved, 343 nets rerouted (goal 370), no unchanged net detoured | sign-off `frozen` and `goals`, `make eco-rerouted` |
| scan | 16 chains within one flop, lockup latch at each clock change | 2 x 344 and 14 x 343, one lockup latch; shift and four-state simulations pass | `make eco-own-checks` |
| bench | self-checking, mutants and coverage | 12 runs pass; 26 of 30 and 18 of 20 mutants, the same survivors as release 1.1 | `make eco-bench` |
| hand-off views | checked as for release 1.1, with antenna figures, power pins, a typical corner and arcs within 5 ps of flat timing | all pass; worst arc 1.6 ps from flat timing | `make eco-views` |

### Release 1.1

Measured in the release run of commit 2450c2a unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 118 MHz (8.47 ns), setup and hold met in every mode at slow and fast corners | met: setup +0.046 ns (slow, `func` and `mbist`), +0.247 ns (`shift`); hold +0.036 ns (`func` and `shift`, fast); the flow's own last extraction reads +0.046 ns | runs/closure.rst, runs/handoff_timing.rst |
| cells | about 31,000 planned, at most 62,000 | 45,905 after synthesis, 13 macros included | `make synth`, runs/closure.rst |
| model latency | at most 32,000 core cycles after a field's last vector | 29,204 | bench `workload` |
| utilization | 56% at RTL freeze | 56% placed and 58.0% routed | runs/closure.rst |
| outline | 1.4:1, at most 3,037,800 um2 of die | die 2,060.64 x 1,474.20 um, 3,037,795 um2, core 2,056.80 x 1,466.64 um (1.402) | sign-off `goals` |
| port budgets | west 3.4 ns, north 5.5 ns, south 45% | held by the SDC of every mode; sign-off `sdc` and `constrained` pass | runs/handoff_timing.rst |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | signals on Metal2 to Metal5, no shape on TopMetal2; sign-off `routing` and `scripts/check_lef.py` pass | runs/closure.rst |
| clock insertion delay | at most 3.0 ns | met: `test_clk` 2.824 ns (`shift`), `core_clk` 2.542 ns, `hclk` 1.017 ns, `tck` 0.529 ns | `make insertion-delay`, runs/closure.rst |
| hold buffers | at most 10% of cell area | 1.53% (1.39% on macro inputs, 0.05% shift, 0.08% capture) | `make hold-buffers` |
| static IR drop | at most 2% per rail at 1.25 times the heavier run's power | 0.49% on VDD and 0.52% on VSS at 1.25 times the parallel BIST run (93.8 mW), the heaviest mode | runs/power_ir_modes.rst, sign-off `ir` |
| scan | 16 chains within one flop, lockup latch at each clock change | 16 x 343, one lockup latch; shift and four-state simulations pass, and the hand-off chain definition replays without a mismatch | `make scan-chains scan-shift reset-x chain-replay`, `make chain-definition` |
| MBIST | passes on the final netlist | all 13 macros pass on both ports in 5,127 core cycles, and the planted fault is found at its address | runs/mbist_netlist.rst, sign-off `gatesim` |
| bench | self-checking, mutants and coverage | 12 runs pass; 26 of 30 and 18 of 20 mutants; 99.4% lines, 99.4% branches | `make bench`, sign-off |

## Open points

Release 2.0:

* Hold in `shift` at the fast corner is met by 0.021 ns and setup in `func` by 0.015 ns, the thinnest margins of
  any release.
* The failure tests of the own checks (`make compact-own-checks-fails`) ran on the second pass's database, not on
  the release build, whose databases equal it.
* The views' Liberty arcs carry no OCV derate, as release 1.2's.

Releases 1.1 and 1.2. These were not done or stay weak. None of them fails a check of the release runs:

* Release 1.1's incremental ECO plans new guides for the dropped nets with a full global route. In the run of
  commit f563cae it detoured three nets at histogram 0's pins, and the release run needed all three rounds of the
  last pass. Release 1.1's passes stay as they are, so that `make` rebuilds it exactly; the ECO of release 1.2
  keeps every unchanged net's wires.
* Setup is met by 46 ps at the slow corner. The repair stops at a 20 ps margin, so the worst paths end close to
  zero by design.
* The views of release 1.1 carry no antenna figures and no typical corner, and their clock-to-output arcs are
  22 to 34 ps late, because the SDC's port load is counted into them. Release 1.2's views fix all three.
* The Liberty arcs carry no OCV derate, and the typical-corner views are not compared with flat timing.
* The chain replay checks shifting only, not capture, and runs without cell delays. On release 1.2's
  definition it passed on the trial's database, not in the release run.
* Mutant draws with other seeds (`signoff run signoff/gme_eco.toml --only design,mutants --seed 2` to 6) catch
  24, 23, 25, 26 and 25 of their 30 mutants over all modules, so with four of the five seeds the `mutants` check
  fails (bar 26; sign-off's default draw passes with 26). Every
  mutant in the AHB slave's source is caught, after two bench tests added since the release commit; the
  survivors lie in logic that release 1.2 does not change and have no better test yet (doc/verification.rst).

## Using the repository

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges every result and is the
only sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and
the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow scripts' platform in `$FLOW_HOME`. The flow writes
everything under `build/`.

The Makefile pins the thread count at 8 (`THREADS`) for every target, `make signoff`, CI and the release run
included, because the placer, resizer and router repeat their results exactly only at one thread count.

| command | what it does |
|---|---|
| `make ci` | the test command: both releases' model self-tests, both benches with coverage and mutants through `signoff`, the flow through scan stitching, the floorplan check and its failure test, and `signoff --early` on the placed design, for release 1.1 and for release 2.0, and the lock of release 2.0's configuration; 899 s from a fresh clone of commit fde8989 on an idle machine (`.ci/run`) |
| `make ci-flow` | synthesis, floorplan, scan replacement, power grid, placement, scan stitching and timing by mode |
| `make signoff` | rebuilds release 1.1 from a clean checkout to GDS and its views, then the ECO of release 1.2 and its views, runs `signoff run --record` on `signoff/gme.toml` and `signoff/gme_eco.toml` and the project's own checks on both databases, and fails if any fails (logs in `build/signoff/*.log`) |
| `make compact-trial` | the floorplan trial of release 2.0 in `build/compact`: synthesis of release 1.2's patched copy, the compact floorplan, placement through global route, timing by mode, corridor densities, congestion map and floorplan check |
| `make compact-final`, `make compact-views` | release 2.0 routed, repaired, its clock muxes' select pins buffered, and streamed to GDS, and its hand-off views in `build/compact/views`, checked as release 1.2's are and compared with flat timing at the typical corner too |
| `make compact-own-checks` | the own checks on release 2.0's final database, with its floorplan check, the chain replay and power and drop by mode; `make compact-own-checks-fails` shows each failing |
| `make signoff-compact` | rebuilds release 2.0 from a clean build folder to GDS and its views, runs `signoff run signoff/gme_compact.toml --record` and the own checks, and fails if any of them fails |
| `make eco-final` | the ECO of release 1.2 on release 1.1's final database: patched copy (`make eco-source`), synthesis, cones, patch, route, final database and GDS in `build/eco` |
| `make eco-views` | the hand-off views of release 1.2 in `build/eco/views`, each checked, with the Liberty arcs compared with flat timing |
| `make eco-own-checks` | the own checks on the ECO database, with release 1.2's identifiers; `make eco-own-checks-fails` shows each failing |
| `make eco-rerouted` | every unchanged net's route against release 1.1; `make eco-rerouted-fails` shows it failing |
| `make eco-bench`, `make eco-model-test` | the patched bench through `signoff` with coverage and mutants, and the patched model's self-test |
| `make eco-ports` | setup and hold slack of `hreadyout` and `hresp` on a sign-off run's extraction |
| `make views` | the hand-off views in `build/views`, each checked as the integration notes describe: GDS, abstract LEF, netlist, chain definition, SPEF per corner, Liberty per mode and corner, SDC per mode |
| `make own-checks` | the project's own checks on the final database: scan chains, scan shift, four-state reset, clock insertion delay, hold buffers, power runs, floorplan and the netlist memory BIST; `make own-checks-fails` shows each failing on a broken copy |
| `make chain-replay` | replays the hand-off chain definition on the final netlist (doc/verification.rst); `make chain-replay-fails` shows it failing on broken copies |
| `make handoff-timing` | setup, hold, port budgets and clock insertion by mode and corner on the sign-off extraction (runs/handoff_timing.rst) |
| `make power-modes` | power and static drop on both rails in every mode (runs/power_ir_modes.rst) |
| `make mbist-record` | the tables of runs/mbist_netlist.rst from the sign-off and netlist BIST logs |
| `make overview-picture` | the floorplan picture above |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases` from the reference model |

A stage is redone when the content of its inputs changes, so a new checkout reuses a build folder whose inputs
are unchanged.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL of release 1.1, one module per file, top `gme` |
| `tb/` | the self-checking top-level testbench of release 1.1, written from the specification |
| `model/` | the bit-exact reference model of release 1.1 and the generator of the test cases |
| `eco/` | the patches of release 1.2 to the RTL, bench and model, which `make eco-source` applies to a copy |
| `tests/cases/` | generated stimulus and expected seed-port output |
| `constraints/` | SDC of the `func`, `shift` and `mbist` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, in `flow/eco/` the ECO stages and views of release 1.2, and in `flow/compact/` the floorplan, make file, congestion map and corridor density of release 2.0 |
| `scripts/` | the project's own checks and hand-off scripts (release 2.0's floorplan check in `scripts/compact/`): floorplan, scan chains and their definition, scan shift, four-state simulation, clock insertion, hold buffers, power and drop by mode, hand-off timing, netlist memory BIST |
| `signoff/` | the sign-off configurations of release 1.1 (`gme.toml`), release 1.2 (`gme_eco.toml`) and release 2.0 (`gme_compact.toml`), the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, verification plan and design review |
| `runs/` | the table of runs, a record of each run that decided something, the hand-off records and the layout pictures |
