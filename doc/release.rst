Release notes
=============

Release 1.4
-----------

Release 1.4 mends three faults of release 1.3 against the interface
specification: a window write taken by the core survives a ring reset, an
acquisition's first record waits for an empty queue, and the ring side sees
the core's reset through a two-flop synchronizer without a clear. Release
1.3's readout order is taken into the RTL, and the block is laid out anew
with one run of the whole flow; its views carry version 1.4. The changes at
the ports are listed in the integration notes, section Changes at the
ports. Sign-off passes: SIGNOFF PASS at ``zfft`` in ``func`` and ``shift``
with the long-life grade applied, and every own check passes, the clock
report with its trunk layer rule included.

The release run
~~~~~~~~~~~~~~~

Release 1.4 comes from one ``make signoff NUM_CORES=8`` in a clean clone
of commit 4cfd86e, the release commit, with an empty ``build/`` folder
(run record "Release 1.4", section Release run 1.4). The clone was not
moved, so make decided every stage on the release commit's inputs and each
ran once. The README's target table and status, ``runs/layout.png``,
``runs/clock_report.rst``, ``runs/crossings.rst`` and ``runs/signoff.csv``
come from that run. The commits after 4cfd86e change documents and run
records only.

Sign-off's verdict: SIGNOFF PASS, 28 checks passed; lock, frozen, rebuilt, levels, faults and
record had nothing to judge (record wrote the ``zfft`` rows of
``runs/signoff.csv``). ``make signoff`` ended with
``signoff: every check passed``: every own check and every bad case
passed (``route-check-bad`` and ``trunk-supply-check-bad`` on the final
database among them), and the slew repair stage's slew and capacitance
count was zero.

What changed from 1.3
~~~~~~~~~~~~~~~~~~~~~

- RTL: the readout order (release 1.3's ECO patch) and the three mends
  (plan, section RTL freeze).
- Constraints of every mode: each raw reset's exception covers only its
  own clock's clear pins, and ``rst_core_n``'s path into
  ``u_ring_core_sync`` has its own bound, started by a zero input delay on
  ``clk_ring``. The crossing list names the synchronizer.
- Bench and model: four directed runs and the model of the mended rules;
  ``make mend-bad``; ``core_reset_boundary``, core resets on 32 successive
  clocks across the boundary of two queued records, with ``make
  reset-bad``; sign-off's bench takes 12 of the 17 runs.
- Flow: after each detailed route the ECO and the trunk sessions fill
  same-net notches, and a session of its own checks each filled place
  (plan, section Floorplan; ``make route-check``, ``make route-check-bad``);
  the trunk route keeps its met4 0.45 um from other metal, so that no
  trunk ends under the spacing from a supply stripe, repairs trunk
  antennas with diodes after its route, and refuses any trunk under the
  spacing from a supply wire (``make trunk-supply-check``,
  ``make trunk-supply-check-bad``); the mending session holds the trunk
  wires detached while the routers run; a slew repair stage after the
  trunk route upsizes the drivers of nets over their slew or capacitance
  limit at ss and routes them again around the held trunks.
- ``make signoff`` signs off the one layout; release 1.3's ECO targets stay
  in the tree outside the build and CI, and run at commit 84d3115.

What is closed
~~~~~~~~~~~~~~

- The three mends, each with directed runs that fail on the RTL before the
  mend and pass after (run record "Release 1.4", section Directed runs),
  and ``make mend-bad``.
- The layout: sign-off in both modes at every corner with the grade
  applied (setup +0.308 ns, hold +0.083 ns; no slew or capacitance pin
  over its limit; no clock pin over 150 ps at tt; 0 router markers, 0 DRC
  markers of the kit deck with density not checked, LVS clean with the
  SRAMs as black boxes, no antenna violation; 0.06% IR drop and
  132.66 mW, estimates).
- The plan's clock targets: ``clk_core`` 2.762 ns insertion and 0.511 ns
  skew at ss on extracted parasitics without derates, SRAM clock pins
  included; ``clk_ring`` 1.762 and 0.151 ns; every sink at the plan's
  stage count.
- The trunk layer rule: 0 of 1,628 trunk segments off met3 and met4 at
  twice the default width, and no trunk met3 or met4 under the spacing
  from a supply wire.
- The crossing of ``rst_core_n`` into ``clk_ring``: in ``func`` sign-off's
  crossing check takes it as a synchronizer through ``u_ring_core_sync``
  (``runs/crossings.rst``).
- The views of version 1.4 and every own check with every bad case.
- Function on the mended RTL: sign-off's bench (16 items), coverage
  (lines 99.6%, branches 99.1%), equivalence, gate simulation and
  ``goals`` (``clocks_per_spectrum`` 512 for 512 points); all 17 bench
  runs pass in ``make bench``.

What is open, with its reason
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - Sign-off's bench
     - Takes at most 12 runs; five of the 17 (``acq_short``, ``holdoff``,
       ``readout_reset``, ``ring_reset_two_writes`` and
       ``core_reset_boundary``) run in ``make bench`` and CI only.
   * - Mutants in sign-off's count
     - 28 of 30, the same two survivors as release 1.2, because sign-off's
       mutant runs use a netlist without the wrappers and their
       assertions.
   * - Trunk stages at other thread counts
     - Judged at 8 threads only, the release run's count. Runs repeat
       exactly at a fixed count; at another count the routers may route
       otherwise, and the stages then stop on what they refuse.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

The README's target table holds every figure with its check. In short:
84,811 cells in sign-off's count; die 2,798.64 x 1,868.64 um;
673,641 um\ :sup:`2` of cells; 0 global-route overflow; 0 router markers;
setup +0.308 ns, hold +0.083 ns; 0 slew pins; 132.66 mW; ``clk_core``
insertion 2.762 ns and skew 0.511 ns at ss without derates; 0 trunk
segments off met3 and met4. The SRAM timing and power rest on their
typical-only views, so those figures are estimates. The run record
(section Release run 1.4) compares them with release 1.3's.

Release 1.3
-----------

Release 1.3 reads the averaged spectrum out in ascending frequency order,
bins 256 to 511 and then 0 to 255, and raises ``trig_armed`` after bin 255
(interface specification, sections Acquisition and Readout). It is a
functional ECO on release 1.2 (plan, section Release 1.3 ECO): make rebuilds
release 1.2's routed database from its unchanged RTL and scripts,
synthesizes a copy of the RTL patched by ``eco/readout_order_rtl.patch``
with the same settings, and patches the trunk route stage's result. Its
views carry version 1.3 (``make eco-views``). Release 1.2 stays buildable and
signed off from the same checkout. The make targets of the ECO named in this
section run at commit 84d3115; from release 1.4 on they are outside the
build.

How it was run
~~~~~~~~~~~~~~

The ECO's figures come from ECO run 1.3 (run record "Release 1.3"): at
commit cf2bba2, in a clone whose ``build/`` folder held release run 1.2's
base build, copied, with every base stage stamp unchanged, so that only the
ECO's stages ran (``make eco-gds NUM_CORES=8``), followed by
``signoff run signoff/zfft_eco.toml --record`` on 8 threads beside
``make eco-checks`` on 4. The base's figures are release run 1.2's, whose
stage inputs are unchanged.

The release run that the release asks for, one ``make signoff`` in a clean
clone with an empty ``build/`` folder that rebuilds base and ECO, was
started three times and stopped each time before its end (run record
"Release 1.3", section Clean-clone release run). It is open.

What changed from 1.2
~~~~~~~~~~~~~~~~~~~~~

- The readout order (RTL patch): the read counter starts at bin 256 and
  stops after bin 255, and ``readout_done`` follows bin 255. Three registers
  reset to 1.
- The bench and model (bench patch): every readout is checked against the
  model's order through ``spec_index``, ``trig_armed`` exactly one edge
  after the transfer of bin 255, and two directed runs,
  ``readout_order`` and ``readout_reset`` (plan, section Verification).
- The ECO stages, ``make eco-synth``, ``make functional-eco`` and
  ``make eco-gds``; the ECO's views and own checks, ``make eco-views`` and
  ``make eco-checks``; ``signoff/zfft_eco.toml``; and ``make signoff`` runs
  the base and then the ECO.

What is closed
~~~~~~~~~~~~~~

- The ECO's sign-off: SIGNOFF PASS, 29 passed at ``zfft-eco`` in ``func`` and ``shift``
  with the grade applied; setup +0.305 ns, hold +0.083 ns; equivalence of
  the patched database with the patched netlist; ``[frozen]`` ports, pins,
  pin order, outline, placement and clock tree kept but for the three
  swapped flip-flops; its targets met: ``cells_added`` 5, ``cells_removed`` 3, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 53 (at most 8, 3, 0, 0 and 64).
- The trunk: 1,537, 0 off the rule, the same segment list as 1.2's.
- Every own check on the ECO's result with its bad case (``make eco-checks``).
- The review of the change (design review, section Release 1.3 review):
  no functional fault, ER-1 to ER-9.

What is open, with its reason
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - Clean-clone release run
     - Not run to its end. Base and ECO together take about three hours;
       two starts were stopped to fix the ECO's copy of the sources and the
       bound on ``nets_rerouted``, and the third could not end before the
       landing. Release 1.4 replaces the ECO with a new layout, so this run
       was not made.
   * - Mutants in sign-off's count
     - 28 of 30, the same two survivors as release 1.2 (section Release 1.2).

Release 1.2
-----------

Release 1.2 is release 1.1's block with the clock trunk routed again from
met3 up after the ECO, so that every trunk segment lies on met3 or met4 at
twice the default width. It hands the same items to chip integration as
1.0 and 1.1 (below), with version 1.2 in the views' headers. Sign-off
passes: SIGNOFF PASS at ``zfft`` in ``func`` and ``shift`` with the
long-life grade applied, and every own check passes, the clock report
with its trunk layer rule included.

The release run
~~~~~~~~~~~~~~~

Release 1.2 comes from one ``make signoff NUM_CORES=8`` in a clean clone
of commit 3d0bbad, the release commit, with an empty ``build/`` folder
(run record "Release run 1.2"). The clone was not moved, so every stage ran
once on the release commit's inputs. The README's target table and status,
``runs/layout.png``, ``runs/clock_report.rst`` and ``runs/signoff.csv`` come
from that run. The commits after 3d0bbad change documents and run records
only.

Sign-off's verdict: SIGNOFF PASS, 28 checks passed; lock, frozen, rebuilt,
levels, faults and record had nothing to judge (record wrote
``runs/signoff.csv``). ``make signoff`` ended with ``signoff: every check
passed``: every own check and every bad case passed, and the trunk route
stage's slew and capacitance count was zero.

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

- The tree step places every trunk and tap ``clkbuf_16`` where its signal
  pins stand 1 um clear of the met4 supply stripes, and fixes it there
  (``ZFFT_TRUNK_STRIPE_CLEARANCE``); the buffers that share a branch point
  stand 12 um along each axis towards their loads
  (``ZFFT_TRUNK_SPREAD``). The trunk's topology, cells and stage counts
  are 1.1's.
- The trunk route stage is in the chain to the GDS
  (``ZFFT_TRUNK_ROUTE=1``): after the ECO it moves the other nets off the
  trunk pins and out of met3 corridors along the trunk cells' rows and
  met4 over them, routes the trunks again alone from met3 up at twice the
  default width, routes again any other net left in a marker or over an
  antenna ratio around the hidden trunks, and stops on any marker,
  antenna violation or trunk wire off the rule. Its result is extracted
  with the kit's rules and counted for slew and capacitance, and
  ``make signoff`` judges that count.

The RTL, the testbench and the locked limits did not change.

What is closed
~~~~~~~~~~~~~~

- Everything closed at 1.1 stays closed: sign-off in both modes at every
  corner with the grade applied (setup +0.304 ns, hold +0.083 ns; no slew
  or capacitance pin over its limit; no clock pin over 150 ps at tt;
  0 router markers, 0 DRC markers of the kit deck with density not
  checked, LVS clean with the SRAMs as black boxes, no antenna violation;
  0.06% IR drop and 132.19 mW, estimates).
- The plan's clock targets: ``clk_core`` 2.826 ns insertion and 0.541 ns
  skew at ss on extracted parasitics without derates, SRAM clock pins
  included; ``clk_ring`` 1.862 and 0.250 ns; every sink at the plan's
  stage count.
- The trunk layer rule (design review, LR-2): 0 of 1,537 trunk segments off
  met3 and met4 at twice the default width (645 of 4,802 at 1.1).
- Every own check with every bad case.

What is open, with its reason
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - Mutants in sign-off's count
     - 28 of 30: the two survivors change no output. The project's bench
       catches the first with its delay-line checks, and
       ``make window-rounding`` shows the second to change no product;
       sign-off's mutant runs use a netlist without the wrappers and their
       assertions. Design review, section Surviving mutants.
   * - Trunk route at other thread counts
     - Judged at 8 threads only, the release run's count. Runs repeat
       exactly at a fixed count; at another count the router may route
       otherwise and leave markers, and the stage then stops.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

The README's target table holds every figure with its check. In short:
84,390 cells mapped; die 2,797.72 x 1,868.64 um; 671,404 um\ :sup:`2` of
cells; 0 global-route overflow; 0 router markers; setup +0.304 ns, hold
+0.083 ns; 0 slew pins; 132.19 mW; ``clk_core`` insertion 2.826 ns and skew
0.541 ns at ss without derates; 0 trunk segments off met3 and met4. The
SRAM timing and power rest on their typical-only views, so those figures
are estimates.

Release 1.1
-----------

Release 1.1 is release 1.0's block with a new clock tree, designed top
down, and the electrical misses of 1.0 fixed at their causes. It hands the
same items to chip integration as 1.0 (below), with version 1.1 in the
views' headers. Sign-off passes: SIGNOFF PASS at ``zfft`` in ``func`` and
``shift`` with the long-life grade applied. The block is not yet accepted,
since the requirements also ask the trunk report to show every trunk
segment on met3 or met4 at double width, and 645 segments are pin stubs on
met1 and met2.

The release run
~~~~~~~~~~~~~~~

Release 1.1 comes from one ``make signoff`` in a clean clone with an empty
``build/`` folder on 8 threads (run record "Release run 1.1"). The clone
was moved forward twice between stages, with no earlier stage's inputs
changed, so every stage ran once on the inputs of commit 348757f, the
release commit. The README's target table and status,
``runs/layout.png``, ``runs/clock_report.rst`` and ``runs/signoff.csv`` come
from that run. The commits after 348757f change documents, run records,
the scripts of the trunk route stage (``make trunk-route``), which the
chain to the GDS does not use by default (``ZFFT_TRUNK_ROUTE=0``), and the
tree step, which gains the settings ``ZFFT_TRUNK_STRIPE_CLEARANCE`` and
``ZFFT_TRUNK_SPREAD``. Both are on by default since commit 8778830, so
``make`` at a later commit builds another placement of the trunk buffers
than release 1.1's; release 1.1 is rebuilt from its own commit. The
release 1.2 attempt (run record "Release 1.2 attempt") ran the chain with
them; it did not close the trunk layers. Release 1.2 (above) did.

Sign-off's verdict: SIGNOFF PASS, 28 checks passed; lock, frozen, rebuilt,
levels, faults and record had nothing to judge (record wrote
``runs/signoff.csv``). ``make signoff`` ended with one own check failing,
the clock report, on trunk segments only; every other own check and every
bad case passed, and the ECO's slew and capacitance count was zero.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

- The clock tree (the plan's section "Clock structure", with its stage
  budget from the kit's Liberty): a four-way H-tree trunk from each clock
  pin to 64 grid-cell taps, then a leaf gate copy or ``clkbuf_4`` for each
  group of at most 12 sinks; six cells to every ``clk_core`` sink and four
  to every ``clk_ring`` sink, no delay cell. The flow's tree builder is not
  used. The clock report counts each sink's stages against the plan.
- The output register of ``trig_done`` stands beside its pin.
- Every ``repair_design`` bounds wire length at 900 um (the plan's section
  "Wire length").
- The ECO extracts with the kit's maximum and minimum rules, as sign-off
  does, repairs, repairs the antennas, and repairs again on a fresh
  extraction with the diodes in place; it keeps the SRAM input reach, and
  ends with its slew and capacitance count, which ``make signoff`` judges.
- The Liberty views model each input's port net; the flow's SRAM view
  copies follow its work folder.
- The bench checks every FFT delay-line macro's ports against the plan's
  write and read rule in every run, and ``make window-rounding`` shows the
  window multiplier's surviving mutant to change no product.
- ``make trunk-route`` is a trial stage outside the chain (below).

The RTL, the testbench's stimulus and the locked limits did not change.

What is closed
~~~~~~~~~~~~~~

- Sign-off: every check passes, in both modes at every corner, with the
  grade applied: setup +0.284 ns and hold +0.081 ns; no slew or
  capacitance pin over its limit (release 1.0: 88); no clock pin over
  150 ps at tt and every port register within its window; 0 router
  markers, 0 DRC markers of the kit deck (density not checked), LVS clean
  with the SRAMs as black boxes, no antenna violation; 0.06% IR drop and
  132.16 mW (estimates).
- The plan's clock targets: ``clk_core`` 2.829 ns insertion and 0.563 ns
  skew at ss on extracted parasitics without derates, SRAM clock pins
  included (release 1.0: 4.682 and 1.173 ns); ``clk_ring`` 1.842 and
  0.247 ns; every sink at the plan's stage count.
- Every own check but the clock report's trunk layers, with every bad case:
  the views (the Liberty model within 0.0001 ns of the block at every
  corner), SRAM reach after routing (0 inputs over 50 um), scan flush,
  reset X-check, IR feed points.
- Placement setup within the specification's -0.6 ns at that stage.

What is open, with its reason
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - Trunk segments on met1 and met2 (own clock report)
     - 645 of 4,802 segments, 1,240.7 um, two over 20 um (the longest
       29.44 um). On sky130hd's tracks the router puts a met1-to-met2 via
       on a met1 track and a met2-to-met3 via on a met3 track, and the two
       never meet, so every trunk pin gets a stub. ``make trunk-route``
       routes the trunks again from met3 up after the ECO and leaves no
       segment off the rule, but its trials still end with router markers
       (15 in the last, at one tap whose input lies under a met4 supply
       stripe and at the ``clk_ring`` centre), so it is not in the chain.
       Keeping the trunk cells' pins clear of the met4 stripes and
       spreading the buffers of each branch point were added after the
       release (``ZFFT_TRUNK_STRIPE_CLEARANCE``, ``ZFFT_TRUNK_SPREAD``), and
       the stage gained a session that routes the other nets of its
       markers again around the hidden trunks. On the release 1.2 attempt
       one marker still stayed, between a trunk and a supply via beside a
       branch buffer's output pin (run records "Trunk stripe trial" and
       "Release 1.2 attempt").
       Design review, LR-2.
   * - Mutants in sign-off's count
     - 28 of 30: the two survivors change no output. The project's bench
       catches the first with its delay-line checks, and
       ``make window-rounding`` shows the second to change no product;
       sign-off's mutant runs use a netlist without the wrappers and their
       assertions. Design review, section Surviving mutants.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

The README's target table holds every figure with its check. In short:
84,390 cells mapped; die 2,797.72 x 1,868.64 um; 670,668 um\ :sup:`2` of
cells; 0 global-route overflow; 0 router markers; setup +0.284 ns, hold
+0.081 ns; 0 slew pins; 132.16 mW; ``clk_core`` insertion 2.829 ns and skew
0.563 ns at ss without derates. The SRAM timing and power rest on their
typical-only views, so those figures are estimates.

Release 1.0
-----------

Release 1.0 hands ``zfft`` to chip integration as a hard block: the RTL, the
constraints, the flow that builds it, its views, the grade script, the
clock-trunk report and the integration notes, all from one checkout. The
block is not signed off at this release: the sign-off command's verdict and
every item that is open are listed below with their reasons.

What 1.0 contains
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, frozen, with its file list
     - ``rtl/``, ``design.json``
   * - Testbench, reference model and cases, unit test of the trigger
       aligner
     - ``tb/``, ``model/``, ``tests/``
   * - Constraints for the flow and for sign-off's two modes
     - ``constraints/``
   * - The flow, every stage redone when its inputs' content changes
     - ``Makefile``, ``mk/``, ``flow/``
   * - Long-life grade script and its factor table
     - ``scripts/grade.tcl``, ``scripts/grade_table.tsv``; the integration
       notes, section Long-life grade and the SRAM timing basis
   * - Hand-off views (``make views``): GDS, LEF abstract, Liberty timing
       model per corner (late and early), netlists with and without supply
       pins, SPEF per corner, SDC per mode; version 1.0 in the headers of the
       LEF, Liberty, netlist and SDC files
     - ``build/views/`` after ``make signoff``; the integration notes,
       section Views
   * - Clock-trunk report (``make clock-report``)
     - ``scripts/clock_report.tcl``; the release run's excerpt in
       ``runs/clock_report.rst``
   * - The project's own checks, each with a case that must fail
     - ``make signoff`` runs them all (README, section Use)
   * - Sign-off configuration, locked limits and pending list
     - ``signoff/``
   * - Documents
     - the plan, the interface specification, the design review, the
       integration notes and this release note, in ``doc/``; the run records
       in ``runs/``

The release run
~~~~~~~~~~~~~~~

Release 1.0 comes from one ``make signoff`` in a clean clone of commit
72367ae with an empty ``build/`` folder and an empty home folder, on 8
threads (run record "Release run 1.0"): every flow stage from synthesis to
GDS with the ECO in the chain, the views, the project's own checks with
their bad cases, and the whole ``signoff run --record``. At release 1.0 the
README's target table and status, ``runs/layout.png``,
``runs/clock_report.rst`` and ``runs/signoff.csv`` came from that run; since
release 1.1 they come from release run 1.1, and the 1.0 run's clock report
is kept in the run record "Clock report of the release run", section
Release 1.0. The commits after 72367ae up to the 1.0 records changed only
documents, run records and the pending list.

Sign-off's verdict on the release run: SIGNOFF OPEN, with 27 checks
passed and electrical open under its pending row. Three of the project's
own checks fail (the Liberty model at ss, the clock report and the SRAM
reach after routing); every bad case fails as it must. The block is not
signed off at 1.0.

What is closed
~~~~~~~~~~~~~~

- Timing: setup and hold pass at every corner in both modes (sign-off
  ``slack``, setup +0.160 ns at ss, hold +0.088 ns at ff).
- Clocks at sign-off: no clock pin over 150 ps at tt, and every port
  register within its window of the mean arrival.
- Layout: routing with no router marker, 0 DRC markers of the kit deck (density not checked), LVS clean with the
  SRAMs as black boxes, no antenna violation.
- Function: the bench, coverage, mutants, the netlist's equivalence,
  gate-level simulation, crossings and the RTL checks pass at sign-off; the
  scan flush and the four-state reset check pass.
- Power and IR drop: 132.5 mW at tt on the workload and 0.059% (1.06 mV) of drop on ``VPWR`` (estimates, since the SRAMs' power rests on
  their typical-only view).
- Views: the LEF, GDS and SDC checks pass, each with its bad case; the
  Liberty check passes at tt and ff.
- The floorplan's targets at placement (SRAM inputs within 50 um, no
  ``dout1`` over its load, no logic in the outer channels), and the ECO as
  an incremental stage in the chain to the GDS.

What is open, with its reason
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - Slew (sign-off ``electrical``, pending)
     - 88 pins at ss, 1 at tt. ``trig_done`` (0.945 ns at ss, 0.644 ns at
       tt) is driven over 1.7 mm by one buffer; long nets that the resizer
       does not split without a wire-length bound, and the antenna diodes on
       them (up to 0.779 ns); the ``clk_core`` trunk nets into the branch
       and outer buffers (up to 0.657 ns). Design review, CR-11 and CR-12.
   * - Clock insertion delay, skew and trunk layers (own clock report)
     - 4.682 ns and 1.173 ns at ss against 3.5 and 0.6 ns; 634 um of trunk
       pin stubs on met1 and met2, none over 20 um. Three tree changes were
       tried; the target needs a trunk of fewer, lighter stages. Design
       review, CR-3 and CR-4.
   * - Liberty model at ss (own view check)
     - 22.3 ps on the ``trig_frac[1]`` hold arc against a 20 ps tolerance;
       the model presents the port net as one pin capacitance.
   * - SRAM input reach after routing (own check)
     - One input at 55.6 um, behind a wire buffer of the global route's
       repair.
   * - Placement setup
     - -0.755 ns with ideal clocks (route run 7, same placement inputs)
       against the specification's -0.6 ns at that stage; the tree step's
       repair meets it.
   * - Mutants
     - Two survivors, both without effect at any output (README, section
       Status).

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

The README's target table holds every figure with its check. In short:
84,390 cells mapped; die 2,797.72 x 1,868.64 um; 0 global-route overflow;
0 router markers; setup +0.160 ns, hold +0.088 ns; 88 slew pins at ss;
132.5 mW; clock
insertion 4.682 ns and skew 1.173 ns at ss without derates. The SRAM timing
and power rest on their typical-only views, so those figures are estimates.

