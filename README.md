# zfft: zoom-spectrum block

`zfft` is the zoom-spectrum block of a signal analyzer's acquisition ASIC. It
takes complex samples from the zoom down-converter, cuts a trigger-aligned
record of 512 samples out of a 1,024-sample capture ring for each accepted
trigger, resamples it to the trigger's fractional position with a cubic Farrow
resampler, windows it, transforms it with a radix-2² single-delay-feedback
FFT and adds the spectra of an acquisition coherently. The averaged spectrum
is read out bin by bin to the trace detector, in ascending frequency order
from release 1.3 on. It is one flat level on
sky130hd with eight kit SRAMs, clocked at 83.3 MHz, and is signed off at a
long-life aging grade.

Version: 1.4 (`doc/release.rst`): three functional faults of release 1.3
mended in the RTL and the constraints, with release 1.3's readout order
taken into the RTL, and the block laid out anew. Release run 1.4, one
`make signoff NUM_CORES=8` in a clean clone of commit 4cfd86e, gives
SIGNOFF PASS at `zfft` in `func` and `shift` with the long-life grade
applied, and every own check passes with its bad case, the clock report's
trunk layer rule included (section Status of release 1.4).

![Routed layout](runs/layout.png)

The picture is release 1.4's routed block from release run 1.4
(`runs/release_1_4.rst`) at commit 4cfd86e, as the flow's finishing step
draws it. The placement picture is in `runs/placement.png`.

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

Release 1.4 changes the RTL for failing directed tests and for the crossing
of `rst_core_n` into the ring side (commit c5ae4e5, section Release 1.4),
after taking release 1.3's readout order in (commit ffa7014). At release 1.4's RTL
the flow maps 84,819 cells, and the core is 2,787.60 x 1,857.76 um and the
die 2,798.64 x 1,868.64 um (release run 1.4).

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

## Release 1.4

Release 1.4 mends three faults of release 1.3 against the interface
specification (`runs/release_1_4.rst`, `doc/integration.rst`, section
Changes at the ports):

| Fault | Mend (commit c5ae4e5) | Directed run: before the mend (ffa7014), after |
|---|---|---|
| A window write taken by the core was lost when a ring reset dropped its request and the next update overwrote it | The core copies a request only while no earlier write waits; the write is performed, then the next update | `ring_reset_write`, `ring_reset_two_writes`: fail, pass |
| After an abort, a first record at a larger depth waited behind the aborted records until its samples were overwritten | An acquisition's first record is accepted only with no record queued or being read (rule 4) | `abort_queue`: fails, passes |
| `rst_core_n` reached three `clk_ring` endpoints of the update decision asynchronously, through separate paths | A two-flop synchronizer without a clear (`u_ring_core_sync`); the reset exceptions cover only clear pins, and the port's path into the synchronizer has its own bound | `core_reset_update`, `core_reset` (the changed refusal edges): fail, pass; the fault itself needs real delays, and sign-off's crossing check shows the synchronizer |

`make mend-bad` undoes each mend alone and requires its runs to fail first
on the fault's error. All 17 bench runs pass on the mended RTL.

The run `core_reset_boundary` resets the core on each of 32 successive
clocks from the earliest start of the second of two queued records, so that
the record's first sample is somewhere between the ring and the FFT when
`rst_core_n` falls, and reads one record out whole after each reset. A
window multiplier whose product valid flags keep their value through a core
reset passed every other run. In this one, after the reset 12 clocks into
the record, the next readout ends 512 clocks earlier than the RTL's with
other values in all 512 bins, and the next acquisition's readout starts
with the same values before its records are through (one run of the
planted fault with the bench's limit of eight errors raised); the bench
sees both at `spec_bin`. `make reset-bad` plants that fault
(`tests/cases/window_product_valid_unreset.patch`) and requires the run to
fail first on that spectrum.

Release 1.3's ECO scripts and patches (`eco/`, `flow/eco_patch.py`,
`flow/functional_eco.tcl`, `scripts/eco_sources.sh`, `mk/eco.mk`,
`mk/eco_bench.mk`, `signoff/zfft_eco.toml`, `tests/run_netlist_bench.sh`)
are no longer needed: the readout order is in the RTL and the block is laid
out anew. They stay in the tree outside the build and CI, and run at commit
84d3115.

The layout of release 1.4 needed these changes to the flow:

- Detailed routing leaves a notch of one net's metal at a kit SRAM's met4
  pin, where the route turns onto the track just above the pin (F64's
  `din0[28]`), and cannot clear it. The ECO and the trunk route stage fill
  such same-net notches and check each filled place (`flow/notch_fill.tcl`,
  `flow/route_check.tcl`, commit 2df1297; plan, section Floorplan).
- The trunk route keeps the trunks' met4 0.45 um from other metal, so that
  no double-width trunk end lies under the spacing from a supply stripe,
  repairs the trunks' antennas with diodes beside the buffers' inputs after
  its route, and refuses any trunk under the spacing from a supply wire
  over the whole block (commits 6122f92 and 389f1cf).
- The mending session holds the trunk wires detached from their nets while
  the routers run, instead of hiding them as special nets, whose wires the
  detailed router deleted, and refuses any changed trunk shape (commit
  f43a601).
- A slew repair stage after the trunk route upsizes the driver of each net
  with a pin over its slew or capacitance limit at ss and routes its nets
  again around the held trunks (`flow/trunk_repair.tcl`, commit 12f82b4):
  the clearing session's detours had lengthened two nets near a repaired
  trunk antenna to 0.649 ns at ss.

## Targets and results

Each figure names the run and commit it comes from. Runs are recorded in
`runs/runs.rst`. Slack is at `ss_100C_1v60` in `func` with the long-life
grade, 5% OCV and the setup uncertainty. Every path through an SRAM rests
on its typical-only Liberty, scaled to the corner by the kit cells' delay
ratio (2.202 late at ss), and the SRAMs' power rests on the same view and
the specification's 6 mW each, so those figures are estimates.

The release run is release run 1.4 (`runs/release_1_4.rst`): one
`make signoff NUM_CORES=8` in a clean clone of commit 4cfd86e with an
empty `build/`, every flow stage from synthesis to GDS with the ECO, the
trunk route stage and the slew repair stage in the chain, the hand-off
views, the project's own checks and the whole `signoff run --record`. The
clone was not moved, so make decided every stage on the inputs of 4cfd86e
and each ran once. Its sign-off record is the `zfft` rows of `runs/signoff.csv`; the `zfft-eco` rows are release 1.3's. The
placement figures were read from the same run's placed databases with
`flow/check_stage.tcl`, after the run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock after placement | 12.0 ns (83.3 MHz) at ss, grade applied, no worse than -0.6 ns | -0.388 ns worst setup after global placement, +0.569 ns after resizing and detailed placement; clocks ideal | release run 1.4, 4cfd86e |
| Hold after placement | at `ff_n40C_1v95` | +0.090 ns after global placement, +0.089 ns after detailed placement; clocks ideal | release run 1.4 |
| Spectrum interval | `clocks_per_spectrum / fft_points` at most 1.0 | 512 / 512 = 1.000, every sign-off bench run at 512 | sign-off `goals`, release run 1.4 |
| Bench | every run passes | 16 of 16 sign-off bench items (its 12 runs); 17 of 17 runs in `tests/run_bench.sh` (CI) | sign-off `bench`, release run 1.4 |
| Coverage | 90% of lines and branches | lines 99.6%, branches 99.1% | sign-off `coverage`, release run 1.4 |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30 (93.3%), 20 of 20 in control (1 set aside by the rule and redrawn) | sign-off `mutants`, release run 1.4 |
| Size | planned 40,000 cells; ceiling 1.5 x 80,000 | 84,811 cells in sign-off's count (the flow's synthesis report counts 84,819 with the eight SRAMs); 673,641 um² of cells | release run 1.4 |
| Outline | 3:2, 46% starting utilization, die at most 5,280,000 um² | core 2,787.60 x 1,857.76 um, 46.01%; die 2,798.64 x 1,868.64 um, 5,229,651 um² | release run 1.4 |
| SRAM pin reach (floorplan) | every SRAM input driven from within 50 um, no `dout1` over 27.56 fF, no logic in the outer channels | routed: 0 of 448 inputs over 50 um, 0 of 256 `dout1` pins over, 0 logic cells in the outer channels | `make sram-reach`, release run 1.4 |
| Constraints | sign-off `sdc`, `constrained`, `exceptions` in both modes | pass | sign-off, release run 1.4 |
| Global route | no overflow, timing nearly met | 0 overflow; setup -0.073 ns, hold +0.056 ns (global-route parasitics) | release run 1.4 |
| Timing after routing | setup and hold met in both modes at every corner | met: setup +0.308 ns, hold +0.083 ns (worst of both modes and every corner) | sign-off `slack`, release run 1.4 |
| Routing | no router marker | 0 markers | sign-off `routing`, release run 1.4 |
| Filled notches | each filled place clean in the router's checker | 2 filled rectangles at F64's `din0[28]`, 0 markers on the final database; the bad case's notch at `din0[27]` fails with 1 marker and passes once filled | `make route-check`, `make route-check-bad`, release run 1.4 |
| Trunks and supply wires | no trunk met3 or met4 under the layer's spacing from a supply wire | 107 trunk nets, no place under the spacing on the final database; the bad case's trunk end 0.28 um from a VPWR stripe fails | `make trunk-supply-check`, `make trunk-supply-check-bad`, release run 1.4 |
| DRC | clean | 0 markers of the kit deck (density not checked, SRAMs as black boxes) | sign-off `drc`, release run 1.4 |
| LVS | clean | clean (SRAMs as black boxes) | sign-off `lvs`, release run 1.4 |
| Function of the netlist | rtl, equiv, gatesim, crossings | pass | sign-off, release run 1.4 |
| Crossings | `rst_core_n` into `clk_ring` through a synchronizer | in `func` the path ends at `u_ring_core_sync.first` only and is taken as a synchronizer (`runs/crossings.rst`) | sign-off `crossings`, release run 1.4 |
| Power, IR drop | IR drop 2% per rail | 132.66 mW on the workload at tt; 0.06% (1.06 mV) drop; estimates | sign-off `power`, `ir`, release run 1.4 |
| Transition and load | 0.6 ns on data; Liberty's capacitance | no pin over at any corner; the slew repair stage's own kit-rule count 0 slew and 0 capacitance pins (7 pins up to 0.649 ns before it) | sign-off `electrical`, release run 1.4 |
| Clock-pin transition | 150 ps at tt | met (sign-off's `clock_slew_ps` 130.13) | sign-off `clocks`, release run 1.4 |
| Port registers' clock | within 0.5 ns of the mean arrival (1.2 ns in `shift`) | met (sign-off's `port_skew_ns` 0.216) | sign-off `clocks`, release run 1.4 |
| Antennas | none | none | sign-off `antenna`, release run 1.4 |
| Clock tree (plan) | insertion at most 3.5 ns, skew at most 0.6 ns at ss, trunks on met3/met4 at double width | `clk_core` 2.762 ns, skew 0.511 ns; `clk_ring` 1.762 ns, 0.151 ns (extracted, no derates, SRAM clock pins included); every sink at the plan's 6 and 4 cells; 0 of 1,628 trunk segments off met3 and met4 at double width | `make clock-report`, release run 1.4 (`runs/clock_report.rst`) |
| Liberty model | within 20 ps of the block at each corner | below 0.05 ps at every corner with driven ports; with ideal inputs up to 92 ps at ss (`trig_count[42]` setup, listed and not judged) | `make check-views-liberty`, release run 1.4 |

## Status of release 1.4

Closed at release 1.4 (release commit 4cfd86e, release run 1.4):

- The layout and its sign-off: SIGNOFF PASS at `zfft`, 28 checks passed in `func` and `shift` with the grade applied (setup +0.308 ns, hold +0.083 ns). `make signoff` ended with
  `signoff: every check passed`: every own check with its bad case on the
  final database (`route-check-bad` and `trunk-supply-check-bad` among
  them), and the slew repair stage's count of 0 slew and 0 capacitance
  pins at ss.
- The three mends, each with its directed runs failing on the RTL before
  the mend (ffa7014) and passing after (section Release 1.4),
  `make mend-bad`, and the crossing of `rst_core_n` into `clk_ring`,
  which sign-off takes in `func` as a synchronizer through
  `u_ring_core_sync` (`runs/crossings.rst`).
- The trunk layer rule: 0 of 1,628 trunk segments off met3 and met4 at
  double width, with no trunk under the spacing from a supply wire
  (`runs/clock_report.rst`).
- The views of version 1.4 (`make views`) and their four checks with
  their bad cases.
- `clocks_per_spectrum` 512 for 512 points, sign-off `goals`.
- The interface specification, the plan, the integration notes and the
  reference model state the mended rules.

Open at release 1.4:

- Sign-off's bench takes at most 12 runs, so `acq_short`, `holdoff`,
  `readout_reset`, `ring_reset_two_writes` and `core_reset_boundary` run
  only in `make bench` and CI.
- Sign-off's mutant check counts the two survivors, because its runs use a
  netlist without the wrappers and without assertions.
- In `shift`, sign-off's crossing table matches the path from `rst_core_n`
  into `u_ring_core_sync` to the list entry for the raw resets under
  `scan_mode`, whose reason speaks of clear pins, not to the synchronizer
  entry; the check passes with either (`runs/crossings.rst`).

Known limits of the flow:

- The trunk route and slew repair stages were judged at 8 threads only.
  Runs repeat exactly at a fixed count; at another count the routers may
  route otherwise, and the stages then stop on what they refuse.
- The slew and capacitance count after the trunk stages loads both corners
  in one session, and its hold figure (+0.053 ns) is not sign-off's; hold
  is judged by sign-off alone.

Release 1.3 (commit cf2bba2, ECO run 1.3, `runs/release_1_3.rst`), release
1.2 (commit 3d0bbad, `runs/release_1_2.rst`), release 1.1 (commit 348757f,
`runs/release_1_1.rst`) and release 1.0 (commit 72367ae) are in
`doc/release.rst`, each with what was open at it.

## Use

Required tools: the installed `signoff` command (the project's sign-off;
only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, `bc` and `patch`, with the sky130A kit in `$PDK_ROOT`. `.ci/run`
installs `bc`, `patch` and NumPy where they are missing.

Test command (run by CI):

    make ci

It runs the grade script's checks, the model checks and every bench run
(`tests/run_bench.sh`), the bad cases of the SRAM collision assertion, of
the delay-line checks, of `trig_armed` at the readout's end, of the three
mends of release 1.4 and of a flag left out of the core reset, the reduced-counter unit test of the trigger aligner,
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
| `make eco` | the ECO on the routed block (`flow/eco.tcl`), in the chain to the GDS: extraction with the kit's rules, SRAM output buffers, port-register clocks, splits of long and detoured nets, repair, SRAM input reach, a new route of only the nets it changed, the same-net notches that routing leaves filled, and a recheck pass on the first pass's extraction; its slew and capacitance count at ss goes to `5_4_eco_electrical.rpt` (`ECO_STEP=count` counts any later result the same way) |
| `make route-check`, `make route-check-bad` | every same-net notch that the ECO and the trunk route stage filled after detailed routing (`flow/notch_fill.tcl`), checked on the final database with the router's checker in a session of its own (`flow/route_check.tcl`); the bad case makes a notch of the same shape at F64's `din0[27]`, which must fail the check and pass once filled |
| `make trunk-supply-check`, `make trunk-supply-check-bad` | every clock-trunk met3 and met4 shape of the final database held to the layer's spacing from the supply wires, found by query over the whole block (`flow/trunk_supply_check.tcl`); the bad case adds a trunk met4 end 0.28 um from a VPWR stripe, which must fail |
| `make sram-reach-place`, `make sram-reach` | SRAM input reach, `dout1` load and the outer channels' cells at placement and after routing, with a `-bad` case |
| `make sram-collision-bad` | the SRAM wrappers' same-address assertion failing the bench on a planted collision |
| `make delay-line-bad` | the delay-line checks failing the bench on three planted port faults |
| `make window-rounding`, `make window-rounding-bad` | the window product unchanged with the surviving mutant's bit forced, over every input, and changed with another bit |
| `make clock-report` | every clock-trunk segment's layer and width, insertion delay and skew at every corner, and every sink's stage count against the plan |
| `make clock-budget` | the plan's clock stage budget (`doc/clock_budget.rst`) from the kit's Liberty |
| `make trunk-route` | the trunk route stage, in the chain to the GDS by default (`ZFFT_TRUNK_ROUTE=1`; 0 makes the GDS from the ECO's result): the other nets moved off the clock trunks' pins, out of met3 corridors along the trunk cells' rows and off met4 over them, with their antennas repaired, the trunks routed again from met3 up, their met4 0.45 um from other metal, with their antennas repaired by diodes after that route, into `5_5_trunk.odb` (stopping on a trunk antenna violation, trunk wire off the rule or trunk under the spacing from a supply wire), the other nets of its markers and antenna violations routed again around the trunks, whose wires are held aside, into `5_6_trunk_mend.odb` (stopping on any marker, antenna violation, trunk wire off the rule, trunk under the spacing from a supply wire or changed trunk shape), then the kit-rule extraction and the slew and capacitance count at ss in `5_6_trunk_mend_electrical.rpt`; then the slew repair stage (`flow/trunk_repair.tcl`), which upsizes the driver of each net with a pin over its slew or capacitance limit at ss, legalizes those cells alone and routes their nets again around the held trunks, with the notch fill and antenna repair, into `5_6_trunk_repaired.odb` (stopping on any marker, antenna violation, unrouted net, changed trunk shape or net still over a limit), with its route check, kit-rule extraction and count in `5_6_trunk_repaired_electrical.rpt`, the result that the GDS and `make signoff` take |
| `make scan-flush`, `make reset-xcheck` | the scan shift simulation through every chain and the four-state reset simulation, each with a `-bad` case that must fail |
| `make ir-sources` | the IR drop feed points held to the routed block, with a `-bad` case |
| `make views` | the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlists, SDC for each mode) |
| `make check-views-lef`, `-gds`, `-sdc`, `-liberty` | each view held to the routed block, each with a `-bad` case |
| `make mend-bad` | each of release 1.4's three mends undone alone in a copy of the RTL; its directed runs must fail first on the fault's error |
| `make reset-bad` | the window multiplier's product valid flags left out of the core reset in a copy of the RTL; `core_reset_boundary` must fail first on a spectrum bin |
| `make readout-armed-bad` | three planted `trig_armed` faults at the readout's end, each of which must fail every bench run |
| `make signoff` | every stage to GDS, the views, the project's own checks and, beside them, the whole `signoff run --record` on `signoff/zfft.toml` (output in `build/signoff-run.log`); it prints the slew and capacitance count of the last routed stage and fails while it is not zero |

Each flow target can run in another folder with `FLOW_DIR=...`, and
`signoff run signoff/zfft.toml -D results=...` judges that folder's results.

Documents: `doc/plan.rst` (the specification with its floorplan and
clocking), `doc/interface.rst` (ports, ring fields and cycle behaviour),
`doc/design_review.rst`, `doc/integration.rst`, and the run records in
`runs/`.
