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

The picture is the routed block of route run 7: the turned floorplan,
routed stage by stage at commit 0178ee4 (`runs/route_run7.rst`). The
placement of the same run is in `runs/placement.png`.

## RTL

The RTL was frozen at commit 056b9d6. One change followed, in commit
51eb2dc, for a report: sign-off's rtl check found the bits of two FFT delay
lines and the trigger aligner's start queue named by the wide memory words
that synthesis had made of them, so these unpacked arrays became packed
ones; the bench passes all ten runs and the rtl check passes. At this RTL
and the committed flow settings, 46% starting utilization gives a core of
2,786.68 x 1,857.76 um and a die of 2,797.72 x 1,868.64 um. An RTL change
needs a reason from a report, a review or a failing test, written in its
commit.

The two SRAM wrappers then gained an assertion (`ports_apart`) that stops a
simulation when a macro is read and written at one address at one edge,
because the kit's macros return undefined data for that read. Synthesis
drops it, so the netlist does not change. Its first bench run failed every
run at the first FFT push, where the three delay lines read and wrote
address 0. The cause was in the bench. `rst_core_n` was low from time zero,
so the two-state simulator never ran the asynchronous reset of the delay
lines' address registers, which sit behind an idle clock gate until the
first push. The testbench now starts with `scan_mode` and `rst_core_n` high
and takes `rst_core_n` low before the first clock edge, so the reset falls
through the scan-mode path. All ten runs pass with the same cycle counts,
also on the netlists. `make sram-collision-bad` shows the assertion stopping
the bench on a delay line whose read address resets onto its write address.

## Targets and results

Each figure names the run and commit it comes from. Runs are recorded in
`runs/runs.rst`. Slack is at `ss_100C_1v60` in `func` with the long-life
grade, 5% OCV and the setup uncertainty. Every path through an SRAM rests
on its typical-only Liberty, scaled to the corner by the kit cells' delay
ratio (2.202 late at ss since commit 4737f6a; route run 5 used 1.166), and
the SRAMs' power rests on the same view and the specification's 6 mW each,
so those figures are estimates.

Route run 7 is the turned floorplan (`runs/route_run7.rst`): placement,
tree, routing and GDS stage by stage in the working build folder at commit
0178ee4, then the whole `signoff run` and the project's own checks on it.
It is not a `make signoff` from a clean clone.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock after placement | 12.0 ns (83.3 MHz) at ss, grade applied, no worse than -0.6 ns | -0.755 ns worst setup in `func`, clocks ideal, one fan-out in `u_rotator128`; not met (route run 6: +0.579 ns) | route run 7, 0178ee4 |
| Hold after placement | at `ff_n40C_1v95` | +0.106 ns, clocks ideal | route run 7 |
| Spectrum interval | `clocks_per_spectrum / fft_points` at most 1.0 | 512 / 512 = 1.000 | sign-off `goals`, route run 5 |
| Bench | every run passes | 10 of 10 runs, with the SRAM port assertion | sign-off `bench`, route run 7 |
| Coverage | 90% of lines and branches | 99.6% lines, 99.1% branches | sign-off `coverage`, route run 7 |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | sign-off `mutants`, route run 7 |
| Size | planned 40,000 cells; ceiling 1.5 x 80,000 | 84,390 mapped; 0.481 mm² of cells | eighth placement |
| Outline | 3:2, 46% starting utilization, die at most 5,280,000 um² | core 2,786.68 x 1,857.76 um, 46.00%; die 5,227,932 um² | eighth placement; route run 7 |
| SRAM pin reach (floorplan) | every SRAM input driven from within 50 um, no `dout1` over 27.56 fF, no logic in the outer channels | 0, 0 and 0 at placement (route run 5 routed: 323, 40 and 1,399) | `make sram-reach-place`, route run 7 |
| Constraints | sign-off `sdc`, `constrained`, `exceptions` in both modes | pass | sign-off, route run 7 |
| Global route | no overflow, timing nearly met | 0 overflow; setup -0.088 ns, hold +0.021 ns (global-route parasitics) | route run 7 |
| Timing after routing | setup and hold met in both modes at every corner | not met: setup -0.014 ns at ss on one endpoint (`trig_valid` to `u_aligner.trigger_valid`); hold met (route run 5: -0.098 ns on 8 endpoints, hold -0.012 ns) | sign-off, route run 7 |
| Routing | no router marker | 0 markers | sign-off, route run 7 |
| DRC | clean | 0 markers of the kit deck (density not checked) | sign-off, route run 7 |
| LVS | clean | clean (SRAMs as black boxes) | sign-off, route run 7 |
| Function of the netlist | rtl, equiv, gatesim, crossings | pass | sign-off, route run 7 |
| Power, IR drop | IR drop 2% per rail | 132.4 mW on the workload at tt, 0.06% (1.06 mV) drop on `VPWR`; estimates | sign-off, route run 7 |
| Transition and load | 0.6 ns on data; Liberty's capacitance | 176 pins over at ss (route run 5: 350), 122 of them antenna diodes, worst the `trig_done` output 0.926 ns, and that one pin at tt (0.631 ns); no SRAM `dout1` over its load (route run 5: 39); not met | sign-off, route run 7 |
| Clock-pin transition | 150 ps at tt | met (route run 5: 6 pins over) | sign-off `clocks`, route run 7 |
| Port registers' clock | within 0.5 ns of the mean arrival (1.2 ns in `shift`) | met (route run 5: 7 registers over, up to 1.220 ns) | sign-off `clocks`, route run 7 |
| Antennas | none | none (route run 5: 2 nets) | sign-off `antenna`, route run 7 |
| Clock tree (plan) | insertion at most 3.5 ns, skew at most 0.6 ns at ss, trunks on met3/met4 at double width | 4.696 ns insertion, 1.218 ns skew at ss (`clk_core`, extracted, latest at `u_ai_ram` `clk0`); 673 um of trunk on met1/met2, 2 segments over 20 um; not met (route run 5: 4.952, 1.457 ns, 0.74 mm) | clock report, route run 7 |

## Status

The block is not signed off. Route run 7 (`runs/route_run7.rst`) took the
turned floorplan through GDS, the whole `signoff run` and the project's own
checks: SIGNOFF FAIL, 25 checks passed, slack and electrical open, and antenna, clocks and record failed. Antenna and clocks failed only because their pending rows no longer had anything to cover (sign-off asks that they be removed, which `signoff/pending` now does), and record because `runs/signoff.csv` still held route run 5's figures (power 135.65 against 132.4 mW). Closed since route run 5:

- The floorplan: the SRAM rows are turned so that the write ports face the
  spine, the read data registers and a buffer or tie cell for every SRAM
  input stand at their pins, and no logic is placed in the outer channels
  (`make sram-reach-place`: 0, 0 and 0 against route run 5's 323 far inputs,
  40 heavy `dout1` pins and 1,399 logic cells). The floorplan review's
  findings are in `doc/design_review.rst`.
- Antennas, clock-pin transition and port-register clocks pass at sign-off,
  so those pending rows are gone; setup is down to one endpoint at
  -0.014 ns and slew misses to 176 pins.
- The SRAMs are timed at every corner by the kit cells' delay ratio (the
  plan's section on SRAM derating), and the grade script refuses a looser
  entry.
- Every SRAM wrapper flags a read and write of one address at one edge in
  every bench run; the delay lines' first-push collision came from the
  testbench's reset and is gone.
- The hand-off views (`make views`) are written from the routed block, each
  with a check and a bad case; the integration notes are a user guide
  (`doc/integration.rst`).

Open (in `signoff/pending` where sign-off judges it):

- Slack: setup -0.014 ns at ss on the `trig_valid` input, whose register
  stands in the spine 500 um below the trigger pins. The input's wire budget
  inside the port's 4.2 ns is not yet derived in the plan.
- Electrical: 176 slew pins at ss, most of them antenna diodes on a few long
  nets that the global-route repair left near 0.69 ns before the diodes were
  added, and the `trig_done` output, driven from the spine 500 um from its
  pin.
- The ECO stage that is to repair these on the routed database, routing only
  the nets it changes, is not finished: `flow/eco.tcl` at this commit still
  routes every net again and stands beside the chain.
- The plan's clock targets (own clock report): insertion 4.696 ns and skew
  1.218 ns at ss, the latest sinks being SRAM clock pins behind the macro
  taps; the trunk nets carry 0.22 to 0.32 pF and take 0.5 to 0.8 ns a stage
  (`runs/route_run6.rst`); 673 um of trunk wire on met1 and met2, most of it
  pin access. Three tree settings were tried (repeater spacing, cluster
  size, outer taps); a trunk built to 0.1 pF a net is the next attempt.
- The Liberty view check misses its 20 ps tolerance on two trigger inputs'
  hold at ss (22.9 ps): the model sees the input's long port net as one
  capacitance.
- Placement setup came out at -0.755 ns with ideal clocks, over the
  specification's -0.6 ns for that stage, on one fan-out that the tree
  step's repair then met.
- `runs/signoff.csv` still holds route run 5's record; route run 7 was not
  judged again with `--record`.
- Survivors among the mutants: a chip select of F128's write port stuck
  active, which rewrites the same word while the FFT stalls and changes no
  output, and one rounding bit of the window multiplier that is already 1
  whenever it matters.

The project's own checks on route run 7: the views and the LEF, GDS and
SDC checks pass with their bad cases, as do the scan flush, the reset X
check and the IR feed points; the clock report, the Liberty view check (two
trigger inputs' hold at 22.9 ps against 20 ps) and the SRAM reach after
routing (one input at 55.6 um, behind a buffer of the global-route repair)
fail, and every bad case fails as it must (`runs/route_run7.rst`).

## Use

Required tools: the installed `signoff` command (the project's sign-off;
only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy, with the sky130A kit in `$PDK_ROOT`.

Test command (run by CI):

    make ci

It runs the grade script's checks, the model checks and every bench run
(`tests/run_bench.sh`), the SRAM collision assertion's bad case, the reduced-counter unit test of the trigger aligner,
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
| `make picture`, `make layout-picture` | the placement picture and the routed layout picture (`runs/placement.png`, `runs/layout.png`) |
| `make cts`, `make route`, `make gds` | the later flow stages with the own clock trunks |
| `make eco` | the ECO on the routed block (`flow/eco.tcl`), in the chain to the GDS: extraction, SRAM output buffers, port-register clocks, repair, and a new route of only the nets it changed |
| `make sram-reach-place`, `make sram-reach` | SRAM input reach, `dout1` load and the outer channels' cells at placement and after routing, with a `-bad` case |
| `make sram-collision-bad` | the SRAM wrappers' same-address assertion failing the bench on a planted collision |
| `make clock-report` | every clock-trunk segment's layer and width, insertion delay and skew at every corner |
| `make scan-flush`, `make reset-xcheck` | the scan shift simulation through every chain and the four-state reset simulation, each with a `-bad` case that must fail |
| `make ir-sources` | the IR drop feed points held to the routed block, with a `-bad` case |
| `make views` | the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlists, SDC for each mode) |
| `make check-views-lef`, `-gds`, `-sdc`, `-liberty` | each view held to the routed block, each with a `-bad` case |
| `make signoff` | every stage to GDS, the views, the project's own checks and, beside them, the whole `signoff run --record` (its output in `build/signoff-run.log`) |

Each flow target can run in another folder with `FLOW_DIR=...`, and
`signoff run signoff/zfft.toml -D results=...` judges that folder's results.

Documents: `doc/plan.rst` (the specification with its floorplan and
clocking), `doc/interface.rst` (ports, ring fields and cycle behaviour),
`doc/design_review.rst`, `doc/integration.rst`, and the run records in
`runs/`.
