# Roanoke-GME

Roanoke-GME is the global motion estimator of a broadcast standards converter. It takes the 2,040 block vectors
of each video field from the local search, finds the dominant pan in a 1,024-bin histogram, scores 128 candidate
pan, zoom and rotation models against every vector, refines the best one by least squares and sends the model and
one seed vector per block back to the local search. It is a hard block in IHP SG13G2, timed at 118 MHz on its core
clock, with 13 single-port SRAM macros, an AHB-Lite slave for thresholds and model readback, full scan in 16
chains, memory BIST on every macro and an IEEE 1149.1 TAP.

![Placed layout](runs/layout.png)

The picture shows the routed design of the last run (runs/incremental_eco.rst, commit 43675b9): the field 0 banks along the north edge, the field 1 banks along the south edge,
the histogram and candidate stack west of the centre and the hypothesis memory under the field 0 banks.

**Status: not signed off.** The RTL was frozen at commit 00f7a25 and changed once after it, at commit e78de61,
for a slack report (see the specification's "RTL freeze"); the outline is a die of 2,060.64 x 1,474.20 um
(3.038 mm2). The last `make signoff`, from a clean checkout of commit 43675b9 (runs/incremental_eco.rst), ended
`SIGNOFF FAIL`: setup and hold are met in every mode and corner (+0.066 ns setup at the slow corner, +0.039 ns hold
in `shift` at the fast corner) and DRC is clean, so the pending rows for slack and DRC found nothing left to fail
and were removed; two pins stay over capacitance (360.5 and 379.1 fF against 300), open in `signoff/pending`, and
the record failed until `runs/signoff.csv` was written again by `signoff run --record` on the same build, which then read `SIGNOFF OPEN` with only the capacitance row open.
Function, equivalence, crossings, gate simulation of every bench run, coverage, mutants, placement, macros, grid,
routing, antennas, clocks, power, static drop and LVS pass, and so do all of the project's own checks (run with
`make own-checks` on that build, since that `make signoff` stopped after the failing `signoff run`; the target now
runs them whatever the verdict).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock | 118 MHz (8.47 ns), setup and hold met in every mode at slow and fast corners | met: setup +0.066 ns at the slow corner, hold +0.039 ns (`shift`, fast corner) at sign-off; the flow's own extraction reads -0.220 ns and +0.031 ns | runs/incremental_eco.rst |
| cells | about 31,000 planned, at most 62,000 | 45,237 after synthesis at H = 3 (42,973 before the wrappers were kept apart) | `make synth`, runs/synthesis_size.rst |
| model latency | at most 32,000 core cycles after a field's last vector | 29,204 | bench `workload` |
| utilization | 56% at RTL freeze | 55.9% after scan stitching at the freeze, 56% placed and 58.0% routed in the last run | runs/outline_freeze.rst, runs/incremental_eco.rst |
| aspect | 1.4:1 | 1.402 (core 2,056.80 x 1,466.64 um, die 2,060.64 x 1,474.20 um, 3.038 mm2) | frozen outline |
| port budgets | west 3.4 ns, north 5.5 ns, south 45% | held by the SDC of every mode; sign-off `sdc` and `constrained` pass | runs/incremental_eco.rst |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | signals on Metal2 to Metal5 and no supply shape on TopMetal2 (floorplan check); sign-off `routing` passes | runs/incremental_eco.rst |
| clock insertion delay | at most 3.0 ns | core_clk 2.435 ns, hclk 1.033 ns, tck 0.588 ns, `test_clk` in shift 2.941 ns | runs/incremental_eco.rst, `make insertion-delay` |
| hold buffers | at most 10% of cell area | 1.71% (1.54% on macro inputs, 0.07% shift, 0.10% capture) | runs/incremental_eco.rst, `make hold-buffers` |
| static IR drop | at most 1.6% at the heavier run's power | 0.43% (5.1 mV) on VDD at the power of the parallel BIST run (95.1 mW, against 52.5 mW for the workload) | runs/incremental_eco.rst, sign-off `ir` and `make power-runs` |
| scan | 16 chains within one flop, lockup latch at each clock change | 2 x 344 and 14 x 343, one lockup latch; shift and four-state simulations pass | runs/incremental_eco.rst, `make scan-chains scan-shift reset-x` |
| MBIST | passes on the final netlist | sign-off `gatesim` passes all 12 runs on both netlists, `mbist` included | runs/incremental_eco.rst |
| bench | self-checking, mutants and coverage | 12 runs pass; 26 of 30 and 18 of 20 mutants; 99.4% lines, 99.4% branches | `make bench`, sign-off |

## Using the repository

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges every result), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. The flow writes everything under `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: reference model self-test, the bench and mutants through `signoff`, the flow through scan stitching, the floorplan check and its failure test, and `signoff --early` on the placed design |
| `make ci-flow` | synthesis, floorplan, scan replacement, power grid, placement, scan stitching and timing by mode |
| `make signoff` | rebuilds from a clean checkout to GDS, runs `signoff run signoff/gme.toml` and the project's own checks, and fails if either fails |
| `make views` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases` from the reference model |

A stage is redone when the content of its inputs changes, so a new checkout reuses a build folder whose inputs
are unchanged.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top `gme` |
| `tb/` | the self-checking top-level testbench, written from the specification |
| `model/` | the bit-exact reference model and the generator of the test cases |
| `tests/cases/` | generated stimulus and expected seed-port output |
| `constraints/` | SDC of the `func`, `shift` and `mbist` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks: floorplan, scan shift, four-state simulation, clock insertion, hold buffers, power |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, verification plan and design review |
| `runs/` | the table of runs, a record of each run that decided something, and the layout picture |
