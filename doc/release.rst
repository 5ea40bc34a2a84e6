Release 1.0
===========

Release 1.0 hands ``zfft`` to chip integration as a hard block: the RTL, the
constraints, the flow that builds it, its views, the grade script, the
clock-trunk report and the integration notes, all from one checkout. The
block is not signed off at this release: the sign-off command's verdict and
every item that is open are listed below with their reasons.

What 1.0 contains
-----------------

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
---------------

Release 1.0 comes from one ``make signoff`` in a clean clone of commit
72367ae with an empty ``build/`` folder and an empty home folder, on 8
threads (run record "Release run 1.0"): every flow stage from synthesis to
GDS with the ECO in the chain, the views, the project's own checks with
their bad cases, and the whole ``signoff run --record``. The README's target
table and status, ``runs/layout.png``, ``runs/clock_report.rst`` and
``runs/signoff.csv`` come from that run. The commits after 72367ae change
only documents, run records and the pending list.

Sign-off's verdict on the release run: SIGNOFF OPEN, with 27 checks
passed and electrical open under its pending row. Three of the project's
own checks fail (the Liberty model at ss, the clock report and the SRAM
reach after routing); every bad case fails as it must. The block is not
signed off at 1.0.

What is closed
--------------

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
-----------------------------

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
--------------------------

The README's target table holds every figure with its check. In short:
84,390 cells mapped; die 2,797.72 x 1,868.64 um; 0 global-route overflow;
0 router markers; setup +0.160 ns, hold +0.088 ns; 88 slew pins at ss;
132.5 mW; clock
insertion 4.682 ns and skew 1.173 ns at ss without derates. The SRAM timing
and power rest on their typical-only views, so those figures are estimates.

