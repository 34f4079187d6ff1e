# Roanoke-GME

Roanoke-GME is the global motion estimator of a broadcast standards converter. It takes the 2,040 block vectors
of each video field from the local search, finds the dominant pan in a 1,024-bin histogram, scores 128 candidate
pan, zoom and rotation models against every vector, refines the best one by least squares and sends the model and
one seed vector per block back to the local search. It is a hard block in IHP SG13G2, timed at 118 MHz on its core
clock, with 13 single-port SRAM macros, an AHB-Lite slave for thresholds and model readback, full scan in 16
chains, memory BIST on every macro and a TAP with the IEEE 1149.1 state machine.

![Floorplan of release 2.1](runs/compact_2_1_overview.png)

The picture shows the final layout of release 2.1 without its wiring, drawn from the final DEF of its release run
(runs/compact_2_1_release.rst): the field 0 banks along the north edge, the field 1 banks along the south edge, the
histogram and candidate stack on the west side, the hypothesis memory under the field 0 banks with the rows behind
it left empty, the placed cells in blue, and the pin groups and TopMetal1 supply taps on the edges. The die is
1,842.24 x 1,319.22 um. The layouts of releases 1.1 and 2.0 are in runs/overview.png and runs/compact_overview.png.

## Status

**Release 2.1 is commit d022858, and it is signed off.** `make signoff` from a clean checkout of that commit into
an empty build folder ended with status 0 in 11,851 s (runs/compact_2_1_release.rst). Its sign-off gave `SIGNOFF
PASS gme_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record`, with setup met by
0.052 ns and hold by 0.052 ns at the sign-off corners, and the views and every own check passed. `signoff run
signoff/gme_compact.toml --release` on that run's build gave `SIGNOFF PASS gme_compact: 29 passed`, with `record`
passing 22 of 22 figures. The run wrote the same databases as the build of commit cd5b865 that was first made in
stages (runs/compact_2_1.rst), so the figures of both are the same.

Release 2.1 is the compact derivative of release 2.0 built again from RTL with one repair in the TAP. The
instruction register, BIST_CONTROL and TEST_MODE now take their value on the falling edge of `tck` in Update-IR
and Update-DR, and clear on the falling edge in Test-Logic-Reset, as IEEE 1149.1 places them, and `trst_n` still
clears them at once. Releases 1.1, 1.2 and 2.0 keep the fault: they update these registers on the rising edge that
leaves the state, half a `tck` cycle late. In them a BIST run does not start while `tck` is stopped after
Update-DR, `vec_ready` falls 7 core cycles after the falling edge instead of within 5, and Test-Logic-Reset
reached through `tms` with `tck` then stopped does not end a run. The bench test `tap_update` fails on the
earlier TAP with 11 errors and passes on the repaired one (doc/verification.rst, section "Release 2.1").

`rtl/` and `model/` hold release 2.1's sources, with release 1.2's RTL and model patches folded in. The bench is
the locked `tb/gme_tb.sv` with `eco/bench.patch` applied to a copy (`make source`, in `build/source`). The die,
floorplan and flow are release 2.0's, with three changes to the flow:

* Global placement leaves `trst_n` untouched, because the resizer inside timing-driven placement stopped with
  RSZ-2008 on a fanout buffer that it gave the net. repair_design buffers the net after placement.
* A stage after the clock select buffers (`flow/compact/long_nets.tcl`) buffers, at its driver, each net on a
  failing setup path that runs much longer than its pins' span. In this run three read-data nets of field 0
  bank 3 ran round the hypothesis memory and left setup at -0.250 ns after the last incremental pass. Buffered, the
  stage ends at +0.065 ns.
* A stage before the final one (`flow/compact/tap_falling.tcl`) gives the seven falling-edge TAP registers away
  from the pin a strength-4 inverter of their own on `tck` and a reset buffer of their own from `trst_n`.

The scripts and patches that release 2.1 no longer needs stay in the tree outside the build and CI, and run at
commit 1f82155: release 1.2's ECO (`eco/rtl.patch`, `eco/model.patch`, `flow/eco/eco.mk` and the stage scripts in
`flow/eco/`) and the sign-off configurations `signoff/gme.toml` and `signoff/gme_eco.toml`. The Makefile of that
commit also holds release 1.1's full-size rules, its `make signoff` of releases 1.1 and 1.2, and release 2.0's
`make signoff-compact` on release 1.2's patched copy.

Earlier releases, each signed off in its release run:

| release | commit | what it is | record |
|---|---|---|---|
| 2.0 | 4f3af19 | release 1.2's RTL on the compact die of 2.430 mm2; setup +0.015 ns, hold +0.021 ns | runs/compact_release.rst |
| 1.2 | 521fc43 | release 1.1 with a functional ECO on its routed database: the AHB ERROR response and revision-2 identifiers | runs/eco_release_1_2.rst |
| 1.1 | 2450c2a | the full-size die of 3.038 mm2; setup +0.046 ns, hold +0.036 ns | runs/closure.rst |

Release 2.1 reads the same identifiers as releases 1.2 and 2.0 (ID register 0x474D4502, IDCODE 0x20C4E001).

## Targets

Measured in the clean `make signoff` of release 2.1 (runs/compact_2_1_release.rst) unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| TAP update edge | IEEE 1149.1: update registers act on the falling edge of `tck` in Update-DR and Update-IR and reset in Test-Logic-Reset; run start within 4 and `vec_ready` low within 5 core cycles of that edge | `vec_ready` falls 4 core cycles after the falling edge, with `tck` running or stopped; Test-Logic-Reset with `tck` stopped ends a run | bench `reset_tap` run with `tap_update` |
| core clock | 118 MHz, setup and hold met in every mode at slow and fast corners | met: setup +0.052 ns (slow, `func` and `mbist`), hold +0.052 ns (fast, `func` and `mbist`), +0.053 ns (fast, `shift`); recovery of `trst_n` at the falling edge +0.218 ns (slow) | sign-off `slack` |
| timing basis | the sign-off command's cell Liberty | revision 0.1.3 (13 June 2025) at every corner; not timed with the kit's 0.1.4 | see open points |
| outline | 70% utilization at placement on a 1.4:1 rectangle, die at most 2,440,000 um2, aspect 1.38 to 1.42 | 70.1% placed; die 1,842.24 x 1,319.22 um, 2,430,320 um2, aspect 1.3965 | compact floorplan check, sign-off `goals` |
| clock insertion delay | at most 3.0 ns | `core_clk` 2.233 ns, `hclk` 1.190 ns, `tck` 0.570 ns, `test_clk` 2.765 ns (`shift`) | `make compact-own-checks` |
| clock slew | at most 150 ps at the typical corner | 73 ps worst (`u_tap.instruction_q[3]`) | sign-off `clocks` |
| hold buffers | at most 10% of cell area | 1.86% | `make compact-own-checks` |
| static IR drop | at most 2% per rail at 1.25 times the heavier run's power | 0.375% on VDD and 0.365% on VSS at the parallel BIST run (93.98 mW); 0.469% and 0.456% at 1.25 times that power | sign-off `ir`, `make compact-own-checks` |
| scan | 16 chains within one flop, lockup latch at each clock change | 2 x 344 and 14 x 343, one lockup latch; shift, four-state and chain replay simulations pass | `make compact-own-checks` |
| MBIST | passes on the final netlist | all 13 macros pass on both ports in 5,127 core cycles, and the planted fault is found at its address | `make compact-own-checks`, sign-off `gatesim` |
| bench | self-checking, mutants and coverage | 12 runs pass; 99.59% of lines and 99.58% of branches; 26 of 30 and 18 of 20 mutants (survivors 1, 5, 6, 18, 90, 98) | `make bench`, sign-off |
| hand-off views | LEF with antenna figures, SPEF and Liberty at three corners, each checked | all pass; every Liberty arc within 1.5 ps of flat timing in every mode at the slow, typical and fast corners | `make compact-views` |
| sign-off | SIGNOFF PASS in one `make signoff` from a clean checkout | `SIGNOFF PASS gme_compact: 28 passed`, DRC and LVS clean, from a clean checkout of commit d022858 | `make signoff` |

## Open points

Release 2.1:

* The setup and hold figures of every release rest on revision 0.1.3 of the standard-cell Liberty (13 June 2025),
  which the sign-off command reads and to which the flow was aligned. The kit ships revision 0.1.4 (4 November
  2025) at every corner. On the final database of the clean run of commit 43675b9, release 1.1's design with the
  incremental ECO, the worst setup path read -0.220 ns with 0.1.4 against +0.066 ns with 0.1.3, 0.29 ns slower
  (runs/timing_correlation.rst). No release was timed or signed off with 0.1.4, and release 2.1's setup margin of
  0.052 ns is smaller than that difference.
* Setup and hold are met by 0.052 ns. The recovery of `trst_n` at the falling edge of `tck` is met by 0.218 ns
  at the slow corner, within the 2.5 ns that the 22.5 ns input budget leaves before the falling edge.
* The three read-data nets of field 0 bank 3 are buffered but still run round the hypothesis memory, 955 to
  1,093 um for pins about 180 um apart.
* Release 2.1 reads the same identifiers as releases 1.2 and 2.0, so software cannot tell the repaired TAP from
  the earlier one by the ID register or IDCODE.
* The bench's own TAP reset, which `reset_tap`, `resets` and `registers` use, releases `trst_n` at a falling edge
  of `tck`, outside the window that the integration notes give. The test `tap_update` does not see the
  instruction register's edge, checks the 4-cycle run start only through the 5-cycle `vec_ready` bound, and runs
  one phase of `tck` against `core_clk` (doc/verification.rst).
* The seeded mutant draws were not run on release 2.1. `make compact-own-checks-fails` ran on its build, and
  every own check, the floorplan check and the chain replay failed their bad inputs (runs/compact_2_1.rst).
* The views' Liberty arcs carry no OCV derate.

Earlier releases, as their records give them: the views of release 1.1 carry no antenna figures and no typical
corner; the chain replay checks shifting only, without cell delays; and mutant draws with seeds 2 to 6 on release
1.2 catch 24, 23, 25, 26 and 25 of 30 mutants, under the bar of 26 with four of the five seeds
(doc/verification.rst).

## Using the repository

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges every result and is the
only sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and
the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow scripts' platform in `$FLOW_HOME`. The flow writes
everything under `build/`.

The Makefile pins the thread count at 8 (`THREADS`) for every target, `make signoff`, CI and the release run
included, because the placer, resizer and router repeat their results exactly only at one thread count.

| command | what it does |
|---|---|
| `make ci` | the test command: the model's self-test, the bench with coverage and mutants through `signoff`, the derivative's flow through scan stitching with timing by mode, its floorplan check and that check's failure test, `signoff --early` on the placed design and the lock of the configuration; 659 s from a fresh clone of commit 6253cbc with an empty HOME (`.ci/run`) |
| `make signoff` | the same as `make signoff-compact`: rebuilds release 2.1 from a clean build folder to GDS, then writes and checks its views, runs `signoff run signoff/gme_compact.toml --record` and the own checks, and fails if any of them fails (logs in `build/signoff/compact_*.log`); 11,851 s for commit d022858 |
| `make compact-layout`, `make compact-signoff-checks` | the two halves of `make signoff`, without the clean start |
| `make compact-trial` | synthesis of the source copy, the floorplan, placement through global route, timing by mode, corridor densities, congestion map and floorplan check |
| `make compact-final`, `make compact-views` | release 2.1 routed, repaired, its clock muxes' select pins and long nets buffered, and streamed to GDS, and its hand-off views in `build/compact/views`, each checked and compared with flat timing at the slow, typical and fast corners |
| `make compact-own-checks` | the own checks on the final database: scan chains, scan shift, four-state reset, clock insertion delay, hold buffers, power runs, floorplan, netlist memory BIST, chain replay and power and drop by mode; `make compact-own-checks-fails` shows each failing on a broken copy |
| `make bench`, `make model-test` | the bench through `signoff` with coverage and mutants, and the model's self-test |
| `make source` | the source copy in `build/source`: `rtl/`, `model/`, `tests/` and the bench with `eco/bench.patch` applied |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases` from the reference model |

A stage is redone when the content of its inputs changes, so a new checkout reuses a build folder whose inputs
are unchanged.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL of release 2.1, one module per file, top `gme` |
| `tb/` | the self-checking top-level testbench as release 1.1 wrote it, locked, written from the specification |
| `model/` | the bit-exact reference model and the generator of the test cases |
| `eco/` | `bench.patch`, the later releases' tests and identifiers, which `make source` applies to a copy of the bench, and release 1.2's RTL and model patches, which apply at commit 1f82155 |
| `tests/cases/` | generated stimulus and expected seed-port output |
| `constraints/` | SDC of the `func`, `shift` and `mbist` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, in `flow/compact/` the derivative's floorplan, clock select, long-net and final stages, make file, congestion map and corridor density, and in `flow/eco/` the view scripts and release 1.2's ECO stages |
| `scripts/` | the project's own checks and hand-off scripts (the derivative's floorplan check in `scripts/compact/`) |
| `signoff/` | the sign-off configuration of the derivative (`gme_compact.toml`), those of releases 1.1 and 1.2 (`gme.toml`, `gme_eco.toml`, run at commit 1f82155), the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, verification plan and design review |
| `runs/` | the table of runs, a record of each run that decided something, the hand-off records and the layout pictures |
