# zfft: zoom-spectrum block

`zfft` is the zoom-spectrum block of a signal analyzer's acquisition ASIC. It
takes complex samples from the zoom down-converter, cuts a trigger-aligned
record of 512 samples out of a 1,024-sample capture ring for each accepted
trigger, resamples it to the trigger's fractional position with a cubic Farrow
resampler, windows it, transforms it with a radix-2² single-delay-feedback
FFT and adds the spectra of an acquisition coherently. The averaged spectrum
is read out bin by bin to the trace detector. It is one flat level on
sky130hd with eight kit SRAMs, clocked at 83.3 MHz, and is signed off at a
long-life aging grade.

![Routed layout](runs/layout.png)

The picture is the routed block of the first full pass (route run 2 on the
fifth placement, RTL of commit 8df9783, routing settings of commit 251b355,
detailed routing stopped after three passes). The seventh placement, whose
settings are now committed, is in `runs/placement.png`.

## RTL freeze

The RTL is frozen at commit 056b9d6: nothing in `rtl/` has changed since. At
this RTL and the committed flow settings, 46% starting utilization gives a
core of 2,787.60 x 1,857.76 um and a die of 2,798.64 x 1,868.64 um (seventh
placement). From here on an RTL change needs a reason from a report, a review
or a failing test, written in its commit.

## Targets and results

Each figure names the run and commit it comes from. Runs are recorded in
`runs/runs.rst`. Slack is at `ss_100C_1v60` in `func` with the long-life
grade, 5% OCV and the setup uncertainty; every path through an SRAM rests on
its typical-only Liberty with the grade's 10% derate, so those figures are
estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock after placement | 12.0 ns (83.3 MHz) at ss, grade applied, no worse than -0.6 ns | +0.238 ns worst setup in `func`, clocks ideal; met | seventh placement, 251b355 |
| Hold after placement | at `ff_n40C_1v95` | +0.054 ns, clocks ideal | seventh placement, 251b355 |
| Spectrum interval | `clocks_per_spectrum / fft_points` at most 1.0 | 512 / 512 = 1.000 | bench `workload`, c4698a2 |
| Bench | every run passes | 10 of 10 runs | sign-off `function`, c4698a2 |
| Coverage | 90% of lines and branches | 99.6% lines, 98.8% branches | sign-off `function`, c4698a2 |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | sign-off `function`, c4698a2 |
| Size | planned 40,000 cells; ceiling 1.5 x 80,000 | 84,263 mapped; 0.482 mm² of cells | seventh placement, 251b355 |
| Outline | 3:2, 46% starting utilization | core 2,787.60 x 1,857.76 um, 46.02% | seventh placement, 251b355 |
| Constraints | sign-off `sdc`, `constrained`, `exceptions` in both modes | pass (`signoff run --early`) | CI, early run on the placed database |
| Clock tree | insertion at most 3.5 ns, skew at most 0.6 ns at ss, trunks on met3/met4 at double width | 3.533 ns insertion, 0.849 ns skew (`clk_core`, extracted); 16.3 mm of trunk on met3/met4 at 0.6 um, 1.1 mm on met1/met2 at 0.14 um; not met | clock report, route run 2 |
| Global route | no overflow, timing nearly met | 0 overflow; setup -0.508 ns, hold +0.008 ns (global-route parasitics) | route run 2, 251b355 settings |
| Timing after routing | setup and hold met in both modes at every corner | setup -0.531 ns in `func` at ss on 33 endpoints; hold met | sign-off on route run 2 |
| Transition | 0.6 ns data, 0.35 ns clock | 1,701 data pins over at ss (worst 1.766 ns); clock pins up to 0.774 ns at tt | sign-off on route run 2 |
| Routing | no router marker | 24,749 markers after three passes of detailed routing | sign-off on route run 2 |
| Antennas | none | 64 nets over the ratio | sign-off on route run 2 |
| LVS | clean | 4,064 shorts between nets, from the unfinished route | sign-off on route run 2 |
| DRC | clean | 7,829 markers, 6,756 of them m1.2 spacing, from the unfinished route | sign-off on route run 2 |
| Power, IR drop | IR drop 2% per rail | not judged (the workload run clocked the ring at 20 ns; fixed in bac77a2, not run again) | sign-off on route run 2 |

## Status

The block is not signed off. Closed:

- The full-size RTL with the second review's changes (resampler halving, abort
  on `enable` clear, ring update status), the reference model, and the bench
  with coverage and mutants, all run in CI.
- Placed timing: the seventh placement meets the 0.6 ns allowed at this stage
  with +0.238 ns.
- The constraints with the long-life grade and the flow through detailed
  placement on the designed floorplan, with their checks in CI.

Open:

- The first full pass reached a GDS and a whole `signoff run` in both modes,
  on the fifth placement (the frozen RTL, with the enable flops still in use
  and wire-length placement). Detailed routing did not converge in the time
  (49,617, 32,752 and 30,002 violations in its first three passes, about
  13 minutes each on 7 threads), so it was stopped after three passes to
  reach the GDS. Every check that failed stands in `signoff/pending` with its
  figure, and `runs/routing_fifth.rst` lists them by class. The function,
  logic, placement, macro, grid, parasitics, corner and constraint checks
  passed; slack, transition, clocks, antennas, routing, power and IR did not.
- The clock trees miss the plan's targets (`runs/clock_report.rst`), and
  part of the trunk was routed on met1 and met2.
- `make signoff` from a clean checkout has not been run end to end; the pass
  above was run stage by stage in a folder of its own.
- Flat timing across a hierarchy does not apply: the block is one flat level,
  so no script for it is written.
- Survivors among the mutants: a chip select of F128's write port stuck
  active, which rewrites the same word while the FFT stalls and changes no
  output, and one rounding bit of the window multiplier that is already 1
  whenever it matters. No test can tell either apart from the design.
- The kit SRAM model warns once per run that F256, F128 and F64 read and write
  address 0 at one edge, at the first push after reset; the outputs stay
  bit-exact. The cause is not yet found.
- The trigger logic gathers in the north outer channel above C0 and W, where
  global routing overflowed unless met1 and met2 keep 0.7 and 0.75 of their
  capacity; detailed routing then starts with about 50,000 violations, most
  of them met1 shorts between signal nets.
- From the readout change of the third placement until commit 352d455, the
  reset check's bad case passed on a patch that no longer applied. It now
  fails unless the planted fault itself is reported.

## Use

Required tools: the installed `signoff` command (the project's sign-off;
only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy, with the sky130A kit in `$PDK_ROOT`.

Test command (run by CI):

    make ci

It runs the grade script's checks, the model checks and every bench run
(`tests/run_bench.sh`), the reduced-counter unit test of the trigger aligner,
`signoff run signoff/zfft.toml --only lock,design,bench,coverage,mutants`,
the four-state reset check with its bad case, the flow through global
placement with its checks (unconstrained endpoints, unmatched constraints,
macro legality, supply connections), the floorplan and scan check with its
bad case, the scan flush through every chain, and `signoff run --early` on
the placed database.

| Target | Does |
|---|---|
| `make bench` | model checks, case freshness and every bench run |
| `make test-aligner` | the trigger aligner with a 12-bit counter (DR-5) |
| `make function` | sign-off's function checks: design, bench, coverage, mutants |
| `make grade`, `make check-grade` | the long-life grade files, and the script's refusal of looser inputs |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone only when its inputs' content changes |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | the layout picture |
| `make cts`, `make route`, `make gds` | the later flow stages with the own clock trunks |
| `make clock-report` | every clock-trunk segment's layer and width, insertion delay and skew at every corner |
| `make scan-flush`, `make reset-xcheck` | the scan shift simulation through every chain and the four-state reset simulation, each with a `-bad` case that must fail |
| `make ir-sources` | the IR drop feed points held to the routed block, with a `-bad` case |
| `make views` | the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC) |
| `make signoff` | every stage to GDS, the views, the project's own checks and the whole `signoff run` |

Each flow target can run in another folder with `FLOW_DIR=...`, and
`signoff run signoff/zfft.toml -D results=...` judges that folder's results.

Documents: `doc/plan.rst` (the specification with its floorplan and
clocking), `doc/interface.rst` (ports, ring fields and cycle behaviour),
`doc/design_review.rst`, `doc/integration.rst`, and the run records in
`runs/`.
