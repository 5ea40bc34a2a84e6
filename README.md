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

Version: 1.1 (`doc/release.rst`).

![Routed layout](runs/layout.png)

The picture is the routed block of the release run: `make signoff` in a
clean clone of commit 72367ae (`runs/release_1_0.rst`), as the flow's
finishing step draws it. The placement picture is in `runs/placement.png`.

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
ratio (2.202 late at ss), and the SRAMs' power rests on the same view and
the specification's 6 mW each, so those figures are estimates.

The release run is one `make signoff` in a clean clone of commit 72367ae
with an empty `build/` (`runs/release_1_0.rst`): every stage from synthesis
to GDS with the ECO in the chain, the hand-off views, the project's own
checks and the whole `signoff run --record`. Its sign-off record is
`runs/signoff.csv`. Placement figures come from route run 7, whose
placement inputs are the release's (commit 0178ee4; the release commit
changed only the tree step's port-register delay and later stages).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock after placement | 12.0 ns (83.3 MHz) at ss, grade applied, no worse than -0.6 ns | -0.755 ns worst setup in `func`, clocks ideal, one fan-out in `u_rotator128`; not met (route run 6: +0.579 ns) | route run 7, 0178ee4 |
| Hold after placement | at `ff_n40C_1v95` | +0.106 ns, clocks ideal | route run 7 |
| Spectrum interval | `clocks_per_spectrum / fft_points` at most 1.0 | 512 / 512 = 1.000 | sign-off `goals`, release run |
| Bench | every run passes | 10 of 10 runs, with the SRAM port assertion | sign-off `bench`, release run |
| Coverage | 90% of lines and branches | 99.6% lines, 99.1% branches | sign-off `coverage`, release run |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30 (93.3%), 20 of 20 in control | sign-off `mutants`, release run |
| Size | planned 40,000 cells; ceiling 1.5 x 80,000 | 84,390 mapped; 0.481 mm² of cells | release run (synthesis); eighth placement |
| Outline | 3:2, 46% starting utilization, die at most 5,280,000 um² | core 2,786.68 x 1,857.76 um, 46.00%; die 5,227,932 um² | release run |
| SRAM pin reach (floorplan) | every SRAM input driven from within 50 um, no `dout1` over 27.56 fF, no logic in the outer channels | routed: 1 input at 55.6 um (a wire buffer of the global route's repair), 0 `dout1` pins over, 0 logic cells in the outer channels; placement: 0, 0 and 0 | `make sram-reach`, release run; `make sram-reach-place`, route run 7 |
| Constraints | sign-off `sdc`, `constrained`, `exceptions` in both modes | pass | sign-off, release run |
| Global route | no overflow, timing nearly met | 0 overflow; setup -0.088 ns, hold +0.036 ns (global-route parasitics) | release run |
| Timing after routing | setup and hold met in both modes at every corner | met: setup +0.160 ns in `func` at ss (worst of both modes and every corner), hold +0.088 ns at ff (route run 7: setup -0.014 ns) | sign-off `slack`, release run |
| Routing | no router marker | 0 markers | sign-off `routing`, release run |
| DRC | clean | 0 markers of the kit deck (density not checked) | sign-off `drc`, release run |
| LVS | clean | clean (SRAMs as black boxes) | sign-off `lvs`, release run |
| Function of the netlist | rtl, equiv, gatesim, crossings | pass | sign-off, release run |
| Power, IR drop | IR drop 2% per rail | 132.5 mW on the workload at tt, of which the SRAMs 79.4 mW; 0.059% (1.06 mV) drop on `VPWR`; estimates | sign-off `power`, `ir`, release run |
| Transition and load | 0.6 ns on data; Liberty's capacitance | 88 pins over at ss, 1 at tt (`trig_done`: 0.945 and 0.644 ns); no SRAM `dout1` over its load; not met (route run 7: 176 pins; route run 5: 350) | sign-off `electrical`, release run |
| Clock-pin transition | 150 ps at tt | met | sign-off `clocks`, release run |
| Port registers' clock | within 0.5 ns of the mean arrival (1.2 ns in `shift`) | met | sign-off `clocks`, release run |
| Antennas | none | none | sign-off `antenna`, release run |
| Clock tree (plan) | insertion at most 3.5 ns, skew at most 0.6 ns at ss, trunks on met3/met4 at double width | 4.682 ns insertion, 1.173 ns skew at ss (`clk_core`, extracted, latest at `u_aq_ram` `clk0`); 634 um of trunk on met1/met2 in 356 pin stubs, none over 20 um; not met (route run 5: 4.952, 1.457 ns, 0.74 mm) | `make clock-report`, release run (`runs/clock_report.rst`) |
| Liberty model | within 20 ps of the block at each corner | met with the corrected driver delay: below 0.05 ps at every corner; the release's own views: tt 12.4 ps, ff 9.0 ps, ss 22.3 ps on `trig_frac[1]` hold, not met | `make check-views-liberty`, views run on the release database (run record "Liberty model: the driver's delay at the input pins"); release run |

## Status of release 1.0

Release 1.0 is not signed off: the release run's verdict is SIGNOFF OPEN:
27 checks passed, electrical is open under its pending row, and lock,
frozen, rebuilt, levels, faults and record had nothing to judge (record
wrote `runs/signoff.csv`). The release run's `make signoff` ended with
three of the project's own checks failing: `check-views-liberty` (at ss),
`clock-report` and `sram-reach`; every bad case failed as it must.

Closed at this release (each in `doc/design_review.rst`):

- The floorplan: the SRAM rows are turned so that the write ports face the
  spine, the read data registers and a buffer or tie cell for every SRAM
  input stand at their pins, and no logic is placed in the outer channels.
- Slack: setup and hold pass at every corner in both modes at sign-off. The
  plan derives the trigger inputs' wire budget, and the ECO gives their
  capture registers a later clock where the input has less than 0.3 ns.
- Clocks at sign-off: no clock pin over 150 ps at tt and every port register
  within its window, after the tree step's port-register delay was made to
  work (it read latencies under a key that was never set) and the ECO
  upsizes small clock buffers that leave a pin slow.
- The ECO is in the chain to the GDS and routes again only the nets it
  changes (642 of about 98,000 in the release run, 0 router markers).
- Antennas, routing, LVS, DRC, IR drop, power and every function check pass.
- The SRAMs are timed at every corner by the kit cells' delay ratio, and
  every SRAM wrapper flags a same-address read and write in every bench run.
- The hand-off views, the grade script and the clock-trunk report are
  delivered with their checks (`doc/integration.rst`).

Open at release 1.0 (then in `signoff/pending` where sign-off judged it):

- Electrical: 88 slew pins at ss and one at tt. The `trig_done` output net
  runs 1.7 mm from one driver; long nets inside the block that the resizer
  does not split without a wire-length bound carry most of the antenna
  diode pins over the limit; and the `clk_core` trunk nets into the branch
  and outer buffers reach 0.657 ns. A trial ECO that extracts with the
  kit's rules, as sign-off does, saw exactly sign-off's figures but left
  more pins (123), since its larger repair needed two antenna rounds.
- The plan's clock targets (own clock report): insertion 4.682 ns and skew
  1.173 ns at ss against 3.5 and 0.6 ns; 634 um of trunk pin stubs on met1
  and met2. Three tree changes were tried (repeater spacing, cluster size,
  outer taps fed straight up their channels); the trunk nets carry 0.22 to
  0.32 pF and take 0.5 to 0.8 ns a stage, so the target needs a new trunk
  of fewer, lighter stages.
- SRAM reach after routing: one input at 55.6 um, behind a wire buffer of
  the global route's repair.
- Placement setup came out at -0.755 ns with ideal clocks, over the
  specification's -0.6 ns for that stage, on one fan-out that the tree
  step's repair then met.
- Survivors among the mutants: a chip select of F128's write port stuck
  active, which rewrites a word while the FFT stalls and changes no output,
  and one bit of the window multiplier's low partial product, which cannot
  reach the product's 16 bits. The project's bench catches the first with
  its delay-line checks, which sign-off's bench may not contain, and
  `make window-rounding` checks the second over every sample and
  coefficient (design review, section Surviving mutants).

## After release 1.0

The work toward release 1.1 is on main but not released: no clean
`make signoff` of one commit has yet passed. Its figures come from route
run 8 (`runs/route_run8.rst`): one `make signoff` in a clean clone of
8ee6624, moved to 6c4138b before its tree step (whose changes touch no
earlier stage's input), and release 1.0's ECO; and the ECO of c58ad10 run
on a copy of that run's filled route, with sign-off's timing, electrical,
antenna and routing checks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock after placement | no worse than -0.6 ns, clocks ideal | -0.501 ns (`u_rotator128` fan-out) | route run 8, 8ee6624 |
| Timing after routing | setup and hold met in both modes at every corner | setup +0.144 ns, hold +0.084 ns; +0.279 and +0.083 ns with the new ECO | sign-off `slack`, route run 8; c58ad10 ECO |
| Transition and load | 0.6 ns on data; Liberty's capacitance | no pin over, with either ECO | sign-off `electrical`, route run 8 |
| Clock-pin transition | 150 ps at tt | 11 of 6,263 pins over, at most 150.29 ps; not met | sign-off `clocks`, route run 8 |
| Clock tree (plan) | insertion at most 3.5 ns, skew at most 0.6 ns at ss, trunks on met3/met4 at double width | `clk_core` 2.841 ns, skew 0.547 ns; `clk_ring` 1.952 ns, 0.240 ns; every sink at the plan's depth (6 and 4 cells); 596 of 4,552 trunk segments on met1/met2 (pin stubs); stubs not met | `make clock-report`, route run 8 |
| DRC, LVS, IR, power | clean; 2% drop | clean, clean, 0.059%, 131.3 mW (estimate) | sign-off, route run 8 |

Closed since release 1.0 (each in `doc/design_review.rst`, sections
"Release 1.0 review" and "Clock plan review"):

- The clock tree is built top down to the plan's stage budget: a four-way
  H-tree trunk to 64 grid-cell taps and a leaf gate copy or `clkbuf_4`
  for every group of sinks, six cells to every `clk_core` sink, no delay
  cell. Insertion delay and skew meet their targets for both clocks.
- Electrical: no pin over a limit. The `trig_done` register stands at its
  pin, every repair bounds wire length at 900 um, and the ECO extracts with
  the kit's rules and repairs again after its antenna diodes. `signoff/pending` is empty.
- The Liberty view check passes at every corner, its bad case clears both
  setup constraints, the SRAM view copies follow the flow's folder, and the
  SRAM reach holds after the ECO's repairs.
- Placement setup is within -0.6 ns.
- The bench checks every FFT delay-line macro's ports against the plan's
  rule in every run (`make delay-line-bad`), and the window rounding
  survivor is shown to change no product (`make window-rounding`).

Open:

- Clock pins at tt: 11 pins at up to 150.29 ps in route run 8. The leaf and
  tap load limits were lowered to 0.036 and 0.14 pF in 1abf2f1, tried on
  route run 8's placement only.
- Trunk pin stubs on met1 and met2. The router cannot stack a met1-to-met2
  via on a met2-to-met3 via on sky130hd's tracks, so every trunk pin gets a
  stub. `make trunk-route` routes the trunks again from met3 up on the
  ECO's result: on route run 8 it left no trunk segment off met3 and met4
  (596 before) but 25 router markers and 16 new antenna nets
  (`runs/trunk_route_run8.rst`), so it is not yet in the chain to the GDS.
- Sign-off's mutant check still counts the two survivors, because its runs
  use a netlist without the wrappers and without assertions.

## Use

Required tools: the installed `signoff` command (the project's sign-off;
only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy, with the sky130A kit in `$PDK_ROOT`.

Test command (run by CI):

    make ci

It runs the grade script's checks, the model checks and every bench run
(`tests/run_bench.sh`), the bad cases of the SRAM collision assertion and of the delay-line checks, the reduced-counter unit test of the trigger aligner,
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
| `make picture`, `make layout-picture` | the placement picture (`runs/placement.png`), and a KLayout drawing of the routed block in the report folder; `runs/layout.png` is the flow's own routing picture (`final_routing.webp.png`, written by `make gds`) |
| `make cts`, `make route`, `make gds` | the later flow stages with the own clock trunks |
| `make eco` | the ECO on the routed block (`flow/eco.tcl`), in the chain to the GDS: extraction with the kit's rules, SRAM output buffers, port-register clocks, splits of long and detoured nets, repair, SRAM input reach, a new route of only the nets it changed, and a recheck pass on the first pass's extraction; its slew and capacitance count at ss goes to `5_4_eco_electrical.rpt` (`ECO_STEP=count` counts any later result the same way) |
| `make sram-reach-place`, `make sram-reach` | SRAM input reach, `dout1` load and the outer channels' cells at placement and after routing, with a `-bad` case |
| `make sram-collision-bad` | the SRAM wrappers' same-address assertion failing the bench on a planted collision |
| `make delay-line-bad` | the delay-line checks failing the bench on three planted port faults |
| `make window-rounding`, `make window-rounding-bad` | the window product unchanged with the surviving mutant's bit forced, over every input, and changed with another bit |
| `make clock-report` | every clock-trunk segment's layer and width, insertion delay and skew at every corner, and every sink's stage count against the plan |
| `make clock-budget` | the plan's clock stage budget (`doc/clock_budget.rst`) from the kit's Liberty |
| `make trunk-route` | a trial outside the chain to the GDS: the other nets moved off the clock trunks' pins with their antennas repaired, the trunks routed again from met3 up into `5_5_trunk.odb`, stopping on any router marker, antenna violation or trunk wire off the rule, then the kit-rule extraction and the slew and capacitance count at ss in `5_5_trunk_electrical.rpt` |
| `make scan-flush`, `make reset-xcheck` | the scan shift simulation through every chain and the four-state reset simulation, each with a `-bad` case that must fail |
| `make ir-sources` | the IR drop feed points held to the routed block, with a `-bad` case |
| `make views` | the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlists, SDC for each mode) |
| `make check-views-lef`, `-gds`, `-sdc`, `-liberty` | each view held to the routed block, each with a `-bad` case |
| `make signoff` | every stage to GDS, the views, the project's own checks and, beside them, the whole `signoff run --record` (its output in `build/signoff-run.log`); it prints the ECO's slew and capacitance count and fails while that count is not zero |

Each flow target can run in another folder with `FLOW_DIR=...`, and
`signoff run signoff/zfft.toml -D results=...` judges that folder's results.

Documents: `doc/plan.rst` (the specification with its floorplan and
clocking), `doc/interface.rst` (ports, ring fields and cycle behaviour),
`doc/design_review.rst`, `doc/integration.rst`, and the run records in
`runs/`.
