Design review
=============

The plan was reviewed before design work, against the requirements and the
plan alone, by working concrete cases through it. Each finding below comes
with its failing case. The plan was fixed for every finding except DR-11 and
DR-12, which are kept for the reasons given. The last column names the bench
run (``+test=NAME``), unit test or flow run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The averager holds one spectrum. With record count 1 and triggers every
       512 clocks, the next record writes bin 256 at clock 513 while the
       readout reaches it after clock 768: 240 bins lost, 32 read and written
       in one cycle.
     - high
     - ``trig_armed`` falls when the last record is accepted and rises only
       after the readout has delivered bin 511, counting ``spec_ready``
       stalls.
     - Bench run ``acq_short``: record counts 1 and 2 at the maximum trigger
       rate with ``spec_ready`` stalls, every bin against the model.
   * - DR-2
     - A record needs N + 3 samples. Reading two per clock only while priming
       took N + 1 clocks per record, so at pre-trigger depth 1,000 record 42
       read sample T+23 in place of T-1001.
     - high
     - The reader fetches the next record's first taps in the read slots the
       current record leaves idle, and takes exactly N clocks per record.
     - Bench runs ``long_depth`` (a long maximum-rate acquisition at the
       largest depth) and ``workload`` (``clocks_per_spectrum`` equal to N).
   * - DR-3
     - ``clocks_per_spectrum`` was the spacing of accepted triggers, which
       holdoff alone sets, so the goal read 1.000 with a data path that lost a
       clock per record.
     - high
     - The workload drives triggers at exactly the maximum rate, fails on any
       rejected trigger or wrong bin, and takes the figure from acquisitions
       of R and 2R records.
     - Bench run ``workload`` and the specification's goal
       ``spectrum_interval_ratio``.
   * - DR-4
     - The in-ring check was made at the decision, but an accepted record can
       wait in the queue; depth 0 followed by an update to 900 read 135
       overwritten samples.
     - high
     - A trigger is accepted only if its record will still be whole when its
       reading starts, counting the queued records (ring window
       -512 <= r <= 1,000). Depth, holdoff and record count are taken at the
       start of an acquisition.
     - Bench run ``late_triggers``: late back-to-back timestamps at the
       largest depth, and a trigger at r = 1,001 rejected.
   * - DR-5
     - The modular holdoff compare turns over after 2^47 samples (39 days)
       without an accepted trigger, and then rejects every trigger for 39
       days.
     - medium
     - A holdoff-active bit, set on accept and cleared once the counter is
       past the earliest acceptable timestamp; the compare counts only while
       it is set.
     - Unit test of ``trigger_aligner`` with a 12-bit counter, run past
       several wraps (``make test-aligner``, run by CI).
   * - DR-6
     - After ``rst_core_n`` alone the block's counter restarts at 0 while the
       down-converter's keeps counting, so every later record is cut from the
       wrong address.
     - high
     - ``rst_core_n`` is the reset of the whole ``clk_core`` domain; both
       counters restart at 0 with the first sample after release. The
       integration notes state it.
     - Bench run ``core_reset``: a core reset in mid-traffic, the stimulus
       counter restarted with it, and the next record against the model.
   * - DR-7
     - A toggle crossing from ring to core gives a result that depends on the
       parity of the update count when one side is reset alone.
     - high
     - Four-phase request and acknowledge; a ring reset clears only the shift
       register and the request; the core copies on the request's rising
       edge; a core reset returns the core's configuration to its defaults.
     - Bench run ``ring_reset``: each reset alone after an odd and an even
       number of updates and with an update in flight.
   * - DR-8
     - A window write through port 0 can land on the word that port 1 is
       reading, which the macro leaves undefined.
     - medium
     - A window write waits until no record is queued or being read, and
       applies to the records accepted after it.
     - Bench run ``window_write``: a write issued during a maximum-rate
       acquisition applies from the next acquisition.
   * - DR-9
     - From the south pin to the west end of the spine the planned tree has
       about eight stages and 3.8 ns of insertion with the late clock-cell
       derate, against 3.5 ns.
     - medium
     - Insertion delay and skew are judged at ``ss_100C_1v60`` on extracted
       parasitics without derates and reported at every corner; clock gates
       sit at the branch points; clock pins are on met4.
     - The clock-tree report of the first full pass, which misses both
       targets (3.533 ns insertion and 0.849 ns skew at ``ss_100C_1v60``).
   * - DR-10
     - Crossings were bounded by one ``clk_core`` period, which is 40 ns in
       ``shift``, against the specification's 12 ns.
     - medium
     - 12 ns in both modes.
     - ``signoff run --early`` (``sdc`` and ``constrained`` in ``shift``),
       run by CI.
   * - DR-11
     - The SRAM power adder is added to each SRAM's Liberty power, so each
       SRAM is charged about 9 to 11 mW, not 6 mW.
     - medium
     - Kept. The extra current only tightens the IR-drop check, and a figure
       that replaced the Liberty part would depend on the workload's SRAM
       activity. The power report gives the two parts separately.
     - The sign-off ``power`` and ``ir`` checks of the first full pass.
   * - DR-12
     - The specification's ``cells`` is 80,000 against the requirement's
       40,000, and the size check allows 1.5 times that.
     - medium
     - Kept. The figure is a ceiling, because synthesis settings alone move
       the count by half. The planned size is held by counting cells at the
       first synthesis.
     - The cell count per unit in the plan's section "Size".

Second review
-------------

A second reading of the plan against the requirements gave four more cases.
Each was run on the design as it stood, and the design was changed where the
case failed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - SR-1
     - Holdoff 256, a trigger at 10,000 accepted (E = 10,256). If the
       holdoff-active bit cleared when the count reached E, a trigger stamped
       10,250 and decided a few samples later would be accepted inside the
       holdoff.
     - high
     - Already handled. The bit clears only when the count reaches E + 1,024,
       so the late trigger fails rule 2. No design change.
     - Bench run ``holdoff``: a trigger stamped E - 6, decided after the count
       has passed E, is rejected and one stamped E is accepted.
   * - SR-2
     - Full-scale samples overflow 16 bits: the resampler overshoots to 1.25
       of full scale at f = 128, and a rotator turns 32,767(1+j) into 46,340.
       The design clipped both, so strong signals gave distorted spectra.
     - high
     - Fixed. The resampler halves its result, so no later stage can leave 16
       bits, and the clips in the resampler and the four rotators are gone.
       The reference model asserts the bounds on every value.
     - Bench run ``average``: a clipped tone with one period per record under
       a flat window, and the overshoot pattern at f = 128, bin for bin.
   * - SR-3
     - Clearing ``enable`` in mid-acquisition left the acquisition open, so
       new settings were ignored until it completed, and only a core reset
       could end it if triggers stopped.
     - medium
     - Fixed. Clearing ``enable`` aborts an open acquisition without readout;
       the next trigger starts a new one with the current settings. The
       holdoff of the last accepted trigger still applies.
     - Bench run ``window_write``: 100 records, three accepted, ``enable``
       cleared, new settings, the new acquisition against the model, and
       ``enable`` cleared with a readout pending.
   * - SR-4
     - Ring updates during a core reset or while a window write waits are
       ignored, and the ring user has no way to see it.
     - medium
     - Fixed. Updates are also ignored while the core is in reset, seen
       through a reset synchronizer on ``clk_ring``, and every update returns
       a status bit that is the first bit read out in the next pass.
     - Bench runs ``core_reset`` (an update during the reset returns 0 and
       changes nothing) and ``window_write`` (an update during a held window
       write returns 0); every other update must return 1.

Closure review
--------------

A reading of the run records, scripts and pictures of route run 5 gave eight
more findings (CR-1 to CR-8), and the work on them four more (CR-9 to
CR-12). The outcome column says what was done, and the last column names the
run or test that shows it. In this section "the release run" is release
run 1.0; the rows were closed or left open at that release, and the
"Release 1.0 review" below takes up what stayed open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - CR-1
     - The floorplan turned every SRAM's write port away from its logic: the
       north row stood in MX and the south row in R0, so ``din0``,
       ``wmask0``, ``addr0``, ``csb0``, ``web0``, ``clk0`` and most of
       ``addr1`` faced the outer channels while their drivers stood in the
       spine. 323 of 448 SRAM inputs were driven from more than 50 um away,
       the worst 1,049 um, and 40 ``dout1`` pins carried more than their
       27.56 fF. This lay behind most slew misses, both antenna nets and the
       congestion at the macro edges.
     - high
     - Fixed at the floorplan. The rows are flipped (north R0, south MX) so
       that every input pin but four per macro faces the spine, and each read
       data register with its gates is fixed beside its ``dout1`` pin in the
       outer channel before global placement. Registering every input at the
       pins was not tried, because the read address would then need a cycle
       more in every unit.
     - ``scripts/sram_reach.tcl`` at placement and after routing
       (``make sram-reach-place``, ``make sram-reach``, bad case
       ``sram-reach-bad``); route runs 6 and 7.
   * - CR-2
     - About 1,450 cells of the trigger aligner filled the north outer
       channel, 460 um from their clock tap. Every setup and hold miss and
       every late port register of route run 5 was there.
     - high
     - Fixed. Soft blockages over both outer channels keep global placement
       out of them, so the aligner is placed in the spine under the channel
       whose mouth holds the trigger pins.
     - ``scripts/sram_reach.tcl`` counts the logic cells in the outer
       channels (target 0); route runs 6 and 7.
   * - CR-3
     - The clock tree was built bottom-up: 14 stages to the deepest sink,
       every buffer a ``clkbuf_16`` and early roots held back by delay
       buffers, so insertion followed the slowest branch (4.952 ns at ss,
       skew 1.457 ns).
     - high
     - Still open at release 1.0. Three changes were tried, each from a
       reading of the tree's stages: the builder's repeaters 100 to 400 um
       apart, leaf clusters of 30, and outer taps fed straight up their
       channels. They brought the routed block from 4.952 to 4.696 ns and
       from 1.457 to 1.218 ns at ss (route run 7; 13 stages to the latest
       SRAM clock pin). The trunk nets carry 0.22 to 0.32 pF and take 0.5 to
       0.8 ns a stage, and the earliest sink already arrives at 3.48 ns, so
       the target needs a trunk of fewer, lighter stages (about 0.1 pF a
       net), which is a new tree design and was not made for this release.
       The release run reads 4.682 ns and 1.173 ns at ss.
     - ``make clock-report``; route runs 6 and 7 and the release run.
   * - CR-4
     - 0.74 mm of trunk wire lay on met1 and met2, six segments longer than
       20 um, the longest 82.3 um on met2.
     - medium
     - Still open at release 1.0. 0.67 mm of trunk wire on met1 and met2 in
       route run 7, two segments over 20 um (47.4 um the longest), the rest
       pin stubs; in the release run 634 um in 356 pin stubs, none over
       20 um (16.9 um the longest). The report states the rule and fails on
       every such segment. Closed at release 1.2 (LR-2): 0 of 1,537 trunk
       segments off met3 and met4.
     - ``make clock-report``, bad case ``clock-report-bad``; route run 7,
       the release run, release run 1.2.
   * - CR-5
     - The SRAMs were timed at ss with a typical view times 1.10, the kit's
       sibling SRAM's SS-to-TT ratio at 1.8 V and 25 C, which leaves out
       1.60 V and 100 C. The kit's cells are 1.8 to 2.0 times slower at
       ``ss_100C_1v60`` than at ``tt_025C_1v80``.
     - high
     - Fixed. The grade script derives the SRAMs' late factor at ss and
       early factor at ff from the kit's own cell Liberty, and never lets
       the SRAMs be faster at ss or slower at ff than the cells.
     - ``make check-grade`` with its refused cases.
   * - CR-6
     - The ECO stage rerouted every net and left 508 met3 minimum-area
       markers, so it stood beside the chain to the GDS.
     - medium
     - Fixed. The ECO extracts the routed block in a session of its own,
       repairs it there and routes again only the nets that it changed and
       the trunk nets, whose stored wires the router misreads without their
       rule; the finishing steps read its result, so it is in the chain to
       the GDS. On route run 7's routed block it routed 624 of about 98,000
       nets again in 14 minutes, with 0 router markers, 0 antenna nets and a
       clean DRC deck at sign-off.
     - ``flow/eco.tcl``; route run 7 with the ECO and the release run
       (sign-off ``routing``, ``drc``, ``antenna``).
   * - CR-7
     - F256, F128 and F64 read and wrote address 0 at one edge at the first
       push after reset. Such a read is undefined for these macros.
     - medium
     - Fixed. The cause was the testbench: ``rst_core_n`` was low from time
       zero, so a two-state simulator never ran the asynchronous reset of
       the delay lines' address registers behind their idle clock gate. The
       testbench now takes the reset low after time zero, and the interface
       specification, section Resets, says so. Both SRAM wrappers assert
       that no address is read and written at one edge.
     - Every bench run; bad case ``sram-collision-bad``.
   * - CR-8
     - Slew, load, antenna and slack misses of route run 5 were expected to
       follow CR-1 to CR-3.
     - high
     - Mostly followed. Route run 7 has no antenna net, no clock pin or port
       register out of limits and no ``dout1`` over its load; 176 slew pins
       at ss remain (350 before), and setup misses by 0.014 ns on the
       ``trig_valid`` input. The 20% margin at global route stays: the slew
       misses left are nets that the diodes loaded after the repair. The
       release run passes slack (setup and hold at every corner in both
       modes) and clocks at sign-off; 88 slew pins at ss and one at tt
       remain open (CR-11, CR-12 and the trunk nets of CR-3).
     - Sign-off, route run 7 and the release run.
   * - CR-9
     - The tree step's delay for early port registers looked each register's
       latency up under the clock's name, a key that sign-off's measure does
       not use, so it never found a register and never added a delay. Found
       when a script that read the same latencies stopped on that key; the
       step's log had named 463 port registers and no delay in every run.
     - medium
     - Fixed. The step reads each latency by pin (``flow/port_clock.tcl``)
       and now delays 31 registers on three leaf nets of route run 7's
       placement by about 0.2 ns, with the same slack after the tree step.
       The ECO runs it again on the routed block's extracted parasitics.
     - The tree step's and the ECO's logs; sign-off ``clocks``.
   * - CR-10
     - The trigger inputs' wire budget was not derived, and route run 7's
       ``trig_valid`` missed setup by 0.014 ns with its register only
       0.11 ns before the mean clock arrival. Sign-off counts an input's
       delay from the reference register's late clock and the capture
       register's early one, so the grade's factors on about 4 ns of clock
       path take 0.83 ns of the port's 4.2 ns.
     - medium
     - Fixed. The plan's Path budgets section derives the budget (1.95 ns
       from pin to register). The ECO gives the capture registers whose
       inputs have less than 0.3 ns of setup slack in the flow a
       ``clkbuf_2`` on their clock pin, within 0.25 ns after the mean and
       with 0.2 ns of hold slack kept. On route run 7 with the ECO, setup
       was +0.043 ns at a 0.2 ns margin.
     - Sign-off ``slack``, route run 7 with the ECO and the release run.
   * - CR-11
     - The ``trig_done`` output is driven from beside the averager, 1.7 mm
       from the trigger pins, through one ``clkbuf_16`` on a 0.29 pF net:
       0.928 ns of transition at ss and 0.632 ns at tt at sign-off, over the
       0.6 ns limit. The ECO's repair upsized the driver but did not split
       the net. The release run has the same class on a net inside the
       block: ``net24705`` runs 740 um from a placement repair's ``buf_12``
       at (413, 806) um to one ``o21ai_0`` at (409, 69) um, 0.259 pF,
       0.779 ns at ss, with no other load. The resizer sizes a
       driver and buffers its fan-out, but splits a long wire only under a
       wire-length bound, which neither the flow nor the ECO sets.
     - medium
     - Still open at release 1.0 (sign-off ``electrical``, pending; release
       run: ``trig_done`` 0.945 ns at ss and 0.644 ns at tt). A wire-length
       bound for the ECO's repair, a repeater on the port net, or the
       register placed near the trigger pins is the fix to try; none was
       run.
     - Sign-off ``electrical``, release run.
   * - CR-12
     - The ECO extracted the routed block with the flow platform's single
       rule set, while sign-off extracts the slow corner with the kit's
       maximum rules and the fast one with its minimum rules. On the release
       run the ECO read 36 slew violators before its repair and 4 after it,
       where sign-off then read 88 pins at ss; its setup slack read
       +0.256 ns, where sign-off read +0.160 ns.
     - medium
     - Still open at release 1.0. A trial ECO on the release run's routed
       block, extracting with the kit's maximum rules at the slow corner and
       the minimum rules at the fast one, read 147 slew violators and
       -0.007 ns of setup before its repair and 123 violators and
       +0.200 ns after it. Sign-off's ``electrical`` check on the trial's
       GDS read the same 123 pins, with ``trig_done`` at 0.931 ns in both,
       so with the kit's rules the ECO sees what sign-off sees. It left more
       pins than the release's ECO (88), because its larger repair needed
       two antenna rounds, whose diodes loaded more nets after the repair.
       The 123 are the long wires of CR-11, nets loaded by antenna diodes
       after the repair, and the ``clk_core`` trunk nets of CR-3 (up to
       0.657 ns at a trunk buffer's input). The trial took 40 minutes
       against 20. It changed no verdict and left more pins, so release 1.0
       keeps the platform's rules in the ECO; the kit's rules go in together
       with a wire-length bound and a repair after the antenna rounds.
     - The trial's ECO log and sign-off ``electrical`` on its GDS (not
       committed); sign-off ``electrical``, release run.

Floorplan review
----------------

The flipped floorplan was reviewed before its runs, against the requirements
and the plan alone, with figures worked by hand from the kit's LEF and
Liberty. The outcome column says what became of each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - FR-1
     - The outer taps sit at the end of the longest clock paths (about
       3,760 um from the pin to an AI or AQ read register), and with a
       repeater every 100 um the tree builder would need far more than the
       plan's five stages. A ``clkbuf_16`` held to 0.18 ns at ss drives about
       0.1 pF, some 600 um of double-width met3 or met4.
     - high
     - Partly fixed. The builder's repeaters are 400 um apart, which cut the
       latest sink from 4.60 to 4.48 ns at ss on placement parasitics. The
       trunk nets still carry 0.22 to 0.32 pF and take 0.5 to 0.8 ns a stage,
       so insertion stays above 3.5 ns; see the clock report of route run 7 (4.696 ns).
     - ``make clock-report``; route runs 6 and 7.
   * - FR-2
     - The channel between C0 and W carries the trigger nets, half of each
       macro's read data, C0's far read pins and its clock branch: about 114
       tracks against 107 at a 60 um channel (164 at the actual 92 um).
     - medium
     - Wrong at the actual width. The channels are 92 um wide, where the
       count is 70 to 89% of the tracks, and global route of route run 7
       overflowed nowhere.
     - Global route of route run 7.
   * - FR-3
     - The read address pins near the spine are launched on the spine's tree
       and captured on the outer tap's ``clk1``. At ff with the full 0.6 ns of
       skew allowed at ss, hold could fall to -0.16 ns.
     - medium
     - Handled by the tree step's hold repair; the measured skew between the
       outer taps and the spine at ss is within 0.32 ns on placement
       parasitics.
     - Sign-off hold at every corner, route run 7 (met).
   * - FR-4
     - The plan placed the whole write port on the bottom edge, but
       ``addr0[2..8]``, ``csb0``, ``clk0`` and ``web0`` are on the west side and
       ``addr1[2..6]`` on the east side near the bottom.
     - low
     - Fixed in the plan's Floorplan section, which now says "on or near the
       bottom edge".
     - The plan.
   * - FR-5
     - About 56 ``dout1`` pins lie within 1.44 um of a met4 supply strap and
       could lose their escape on met4.
     - low
     - Checked by routing: the router reaches every SRAM pin (no router
       marker) in route run 7.
     - Sign-off ``routing``, route run 7.
   * - FR-6
     - The plan did not say that the pre-placed read registers are fixed, and
       legalization may push spine cells into the outer channels.
     - low
     - Fixed. The edge cells are fixed before global placement and released
       only to the legalizer, and ``scripts/sram_reach.tcl`` counts the logic
       cells in the outer channels (0 at route run 7's placement and after
       its routing).
     - ``make sram-reach-place``, ``make sram-reach``.
   * - FR-7
     - The SRAM Liberty limits addr0, addr1 and wmask0 to 0.04 ns of
       transition, which no kit buffer meets at ss.
     - low
     - Already handled. The flow reads a copy without that limit, and the
       pins are listed under the sign-off macro pin limits.
     - Sign-off ``electrical``.

Release 1.0 review
------------------

A reading of release 1.0's run records, scripts, plan and pictures, without
running the flow, gave eight findings (LR-1 to LR-8). The outcome column
says what was done, and the last column names the run or test that shows
it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - LR-1
     - The clock tree was retuned, never redesigned: 13 stages to the latest
       SRAM clock pin against the plan's five, trunk nets of 0.22 to
       0.32 pF taking 0.5 to 0.8 ns each, a delay cell and a buffer ahead of
       a clock gate for balance, and a gate's tree root on 0.305 pF. The
       earliest sink already arrived at 3.509 ns at ss.
     - high
     - Fixed by a new tree designed top down with a stage budget from the
       kit's Liberty (the plan's section "Clock structure"): a four-way
       H-tree trunk to 64 grid-cell taps and leaf gate copies, six cells to
       every sink, no delay cell. Release run 1.1: ``clk_core`` 2.829 ns
       and 0.563 ns of skew at ss, ``clk_ring`` 1.842 and 0.247 ns, and no
       clock pin over 150 ps at tt with the leaf and tap limits at 0.036
       and 0.14 pF (route run 8, at 0.042 and 0.16 pF: 11 pins up to
       150.29 ps).
     - Clock tree trials, route run 8, release run 1.1 (``make
       clock-report``, sign-off ``clocks``).
   * - LR-2
     - The trunk leaves 634 um of met1 and met2 in 356 pin stubs.
     - medium
     - Fixed in release 1.2. On the track grid of sky130hd the router
       places its met1-to-met2 vias on met1 tracks and its met2-to-met3
       vias on met3 tracks, which never coincide, so no trunk pin gets a
       plain via stack (0 of 207 pins in release 1.0), and it prefers met2
       for short hops. Route run 8 has 596 flagged segments and release run
       1.1 645 of 4,802. The trunk route stage (``make trunk-route``)
       routes the trunks again from met3 up after the ECO, after moving the
       other nets off the trunk pins. Its trials left router markers: 25,
       then 15 at a tap under a met4 stripe and at the ``clk_ring`` centre;
       with the trunk buffers' pins 1 um clear of the stripes
       (``ZFFT_TRUNK_STRIPE_CLEARANCE``) 47 at the quarters' centres; with
       the buffers of each branch point spread 12 um towards their loads
       (``ZFFT_TRUNK_SPREAD``) 10, and one of them, where
       ``branch_2_2``'s output trunk crossed a stripe beside its own input
       pin, stayed after a mending session that routes the other nets of
       the markers again around the hidden trunks. The clearing session
       now also clears met3 in a corridor along each trunk cell's row and
       met4 over the cell, so that a trunk can turn beside its pin and
       cross the stripe between the supply vias' pads: on the same ECO
       result the trunk route then left 0 markers. The stage is in the
       chain to the GDS by default (``ZFFT_TRUNK_ROUTE=1``), and release
       run 1.2's clock report shows 0 of 1,537 trunk segments off met3 and
       met4, with ``clk_core`` at 2.826 ns and 0.541 ns of skew.
     - ``make clock-report``, trunk route trials 1 to 4 on route run 8,
       release run 1.1, the trunk stripe trial, the release 1.2 attempt
       and its corridor trial, release run 1.2.
   * - LR-3
     - ``trig_done`` was driven over 1.7 mm from a ``clkbuf_16`` beside the
       averager (0.945 ns at ss).
     - medium
     - Fixed. An output's last register that drives only its port stands
       beside its pin, placed before global placement
       (``flow/port_registers.tcl``); ``trig_done`` is the one such output.
     - Route run 8, sign-off ``electrical``.
   * - LR-4
     - No repair in the flow bounds wire length, so a placement repair's
       ``buf_12`` drove one gate over 740 um (0.779 ns).
     - medium
     - Fixed. Every ``repair_design`` takes the plan's bound of 900 um
       (the plan's section "Wire length"); the global-route repair of
       route run 8 split 300 wires over it.
     - Route run 8.
   * - LR-5
     - 55 of release 1.0's 88 slew pins were antenna diodes added after the
       last repair, and a larger repair needed two antenna rounds.
     - high
     - Fixed. The global-route antenna repair still inserts about as many
       diodes (2,353 in route run 8 against 2,524 in release 1.0), but no
       pin is over its limit at sign-off. The ECO now repairs, repairs the
       antennas and repairs again on a fresh extraction with the diodes in
       place. This OpenROAD inserts jumpers only before any net has a
       detailed route, so the ECO uses diodes.
     - Sign-off ``electrical``, route run 8.
   * - LR-6
     - The ECO extracted with the platform's rules while sign-off uses the
       kit's maximum and minimum rules.
     - high
     - Fixed. Every extraction after routing uses the kit's rules, the
       slow corner the maximum and the fast corner the minimum, with the
       kit's via resistances, and the ECO's margins come from that
       correlation (run record "ECO on the kit's extraction rules"). On
       release 1.0's block the ECO's own count and sign-off's both read
       11 pins; on route run 8's block, 0.
     - Sign-off ``electrical``, ``slack``, route run 8.
   * - LR-7
     - Smaller misses: the Liberty model's ``trig_frac[1]`` hold arc at ss
       (22.3 ps against 20 ps), one SRAM input 55.6 um from its driver
       after the global-route repair, ``config.mk`` taking the SRAM view
       copies from ``build/flow/kit`` whatever ``FLOW_DIR`` says, and
       placement setup at -0.755 ns with ideal clocks against -0.6 ns.
     - low
     - Fixed. The Liberty model now leaves out only the driver's delay into
       the pin capacitance (below 0.05 ps from the block at every corner on
       release 1.0's database). The ECO keeps every SRAM input within 50 um
       after each of its repairs (0 over in route run 8 with the new ECO).
       The SRAM view copies follow the flow's folder. Placement setup is
       -0.501 ns with ideal clocks on route run 8's placement, within
       -0.6 ns, still on the ``u_rotator128.negate_im_re`` fan-out.
     - ``make check-place``, ``make check-views-liberty``,
       ``make sram-reach``.
   * - LR-8
     - Two mutants survive: F128's write chip select stuck active, and one
       bit of the window multiplier's low partial product.
     - low
     - The bench checks every delay-line macro's ports against the plan's
       rule in every run, and catches the first; the second is shown to
       change no product (section "Surviving mutants" below). Sign-off's
       mutant check still lists both, because its runs use a netlist
       without the wrappers and without assertions.
     - ``make delay-line-bad``, ``make window-rounding``.

Clock plan review
-----------------

The top-down clock tree of release 1.1 was reviewed before its runs,
against the requirements and the plan's clock section alone, with figures
computed from the kit's Liberty tables. The outcome column says what became
of each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - KR-1
     - The plan gives no clock latency for the chip top, and the trigger
       outputs would miss their 7.8 ns output delay if the 2.9 ns of derated
       clock latency were charged to them.
     - high
     - Wrong in part. The port budgets count from the registers' mean clock
       arrival (the constraints' ``at_mean_arrival``), so the tree's latency
       is not charged to a port. The latency per corner for the chip's
       balancing is in the integration notes' clock table.
     - Sign-off ``timing`` (port budgets), integration notes.
   * - KR-2
     - The sizing step after the tree cannot delay early sinks: at a few
       femtofarads a smaller cell is faster, so it can make a light leaf
       earlier, and the two leaf cells differ by 57 ps at the same load.
     - high
     - Fixed in part. A size change is kept only where it makes the sinks
       later, and leaf groups are divided into equal shares at the last
       step. On release 1.0's placement the skew on placement parasitics
       fell from 0.575 to 0.543 ns. No delay cells are added.
     - Tree step report, ``make clock-report``.
   * - KR-3
     - The trunk's transition margin is thin: the centre stage reaches
       0.35 ns at 0.220 pF against 0.193 pF budgeted, and the flow's
       estimate reads 0.388 ns.
     - medium
     - Judged on extracted parasitics. The flow's repair leaves clock nets
       alone, so the estimate cannot add trunk buffers, and the fitted
       extraction gives 0.312 ns.
     - ``make clock-report``, sign-off ``electrical``.
   * - KR-4
     - The trunk was not defined below the quarters, the branch and outer
       nets were at the default width, and the outer spans differ (696 um
       from a quarter's centre to the channels east of W and F256, 125 um to
       those east of C0, C1, F128 and F64).
     - medium
     - Fixed. The trunk is every net from the pin down to the taps' inputs,
       all at double width. The unequal outer spans are stated in the plan
       (up to 0.16 ns) and left within the skew limit.
     - ``make clock-report``.
   * - KR-5
     - Scan shift from a ``clk_ring`` flop into a ``clk_core`` flop would
       fail hold by 0.9 ns at ss.
     - high
     - Wrong. No chain crosses a domain (chains 0 to 6 on ``clk_core``,
       chain 7 on ``clk_ring``). Hold between taps in shift is repaired by
       the flow, whose constraints leave ``scan_en`` free, and judged by
       sign-off in ``shift``.
     - Sign-off ``timing`` (``shift``), ``make scan-flush``.
   * - KR-6
     - About 1,100 gate copies load the 22 enable nets and ``scan_en``; the
       enable hold at ff is thin; equivalence must map each gate to its
       copies; a gate behind a gate would add a stage.
     - medium
     - Already handled or fixed. The tree step repairs the enable nets
       before its timing repair, and every copy's enable is timed by its
       latch arcs. Sign-off's equivalence proves clock gates as enables and
       accepts cloned gates. The tree script stops on a gate behind a gate.
     - Sign-off ``timing``, ``equiv``.
   * - KR-7
     - The SRAMs launch ``dout1`` on the falling edge of ``clk1``, the
       duty cycle is not stated, the SRAM tables stop at 0.04 ns of input
       transition and the SRAM clock leaves are early.
     - low
     - Already handled. Timing uses both edges of the 50% clock, the flow
       reads an SRAM view without the 0.04 ns limit, and every SRAM figure
       rests on the typical-only model and is marked an estimate.
     - Sign-off ``timing``.
   * - KR-8
     - "Every clock pin" at 150 ps at tt could include the trunk buffers'
       inputs, which reach 0.18 to 0.21 ns at tt.
     - low
     - Noted. Sign-off's clock check judges the sink pins; the 0.2 ns figure
       at ss is a conservative stand-in (the tt to ss ratio of transition is
       0.60 to 0.67).
     - Sign-off ``clocks``.
   * - KR-9
     - The budget's farthest sink (3,482 um) disagrees with the outer path's
       own wire (over 4,000 um).
     - low
     - Fixed. The figure is the Manhattan distance through the spine's
       centre, which bounds any tree; the budget script says so.
     - ``make clock-budget``.

Release 1.3 review
------------------

The readout order of release 1.3 was reviewed before any layout run, against
the requirements, the interface specification and the RTL patch alone (read
with the averager that it applies to). Each case was worked cycle by cycle,
by hand and in a simulation of the averager alone with stand-in memories and
clock gate, and the timing of the changed paths was estimated with the module
synthesized alone. No functional fault was found. The last column names the
bench run of release 1.3's bench (``+test=NAME``) or the run that covers each
case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Case
     - Severity
     - Outcome
     - Covered by
   * - ER-1
     - The last bin and ``trig_armed``: the read issued with bin 255 stops
       the reads, and ``readout_done`` pulses once, after the edge that
       transfers bin 255. Afterwards the read counter and ``spec_index``
       hold 256 and ``spec_index_next`` 257.
     - none
     - No fault. The interface now gives the edge at which ``trig_armed``
       rises and the first trigger that passes rule 1.
     - ``readout_order``; the three planted ``trig_armed`` faults of
       ``make eco-bench-bad`` (high at bin 511, one edge early, one edge late)
   * - ER-2
     - ``spec_ready`` held low across the step from 511 to 0, stalls of three
       cycles at bins 510, 511, 0, 1, 254 and 255, and 40 cycles at 511: the
       queue fills, reads stop, the outputs hold.
     - none
     - No fault.
     - ``readout_order``
   * - ER-3
     - A core reset in mid-readout (after transfers 3, 255, 256, 257, 300 and
       509 to 512) with ``spec_ready`` high in the first cycle after it: no
       transfer is taken, and the next readout starts at bin 256.
     - none
     - No fault.
     - ``readout_reset``, ``core_reset``
   * - ER-4
     - Back-to-back acquisitions of one record, each frame starting one cycle
       after ``readout_done``: the sums are right and no read meets a write on
       one address.
     - none
     - No fault.
     - ``readout_order``, ``acq_short``
   * - ER-5
     - The readout against the next acquisition's first trigger: when
       ``readout_done`` pulses, the averager's read, queue and output
       registers are empty, so a trigger accepted on the next edge finds the
       averager idle.
     - none
     - No fault.
     - ``readout_order`` (triggers taken at x-1 and x refused, at x+1
       accepted, x being the edge that transfers bin 255)
   * - ER-6
     - Scan and reset values: ``read_bin[8]``, ``spec_index[8]`` and
       ``spec_index_next[8]`` change from reset to set flip-flops, driven by
       the same reset as before; scan shift treats them as any other
       flip-flop.
     - none
     - No fault. The ECO swaps the three cells for set flip-flops (the plan's
       section "Release 1.3 ECO").
     - Sign-off's equivalence and structure checks and ``make scan-flush`` on
       the ECO's result; ``make eco-reset-xcheck``
   * - ER-7
     - Timing of the changed paths: the compare with 255 is the same nine-input
       AND with one input inverted, and nothing new follows ``spec_ready``.
       Synthesized alone at ss, ``spec_ready`` to ``readout_done`` moved from
       6.47 to 6.48 ns.
     - none
     - No fault.
     - The ECO's sign-off, setup and hold at ss and ff
   * - ER-8
     - Widths and wrap-around: the 9-bit counters wrap from 511 to 0, and
       ``spec_index_next`` from 510 and 511 to 0 and 1.
     - none
     - No fault.
     - ``readout_order``
   * - ER-9
     - The patch's comment on the counter was one long sentence inside the
       comment above another statement.
     - low
     - Replaced by a label above the counter.
     - Read in the patch

Surviving mutants
-----------------

Sign-off's mutant check of release 1.0 caught 28 of the 30 mutants drawn over
all modules. The two survivors change no output of the block. This section
gives the reason for each and the check that covers it.

Window rounding bit
~~~~~~~~~~~~~~~~~~~

The mutant holds bit 2 of the register ``low`` in ``u_window.u_multiply_q``
at 1. The multiplier splits the coefficient w into bytes, registers
``low`` = y (w mod 256) and ``high`` = y floor(w / 256), and forms
s = 256 ``high`` + ``low`` + 32,768, so that the windowed sample is
floor(s / 65,536), as the plan gives it (section "Window"). Both 256 ``high``
and 32,768 are multiples of 256, so bits 7 to 0 of s are exactly those of
``low`` and no carry enters them from the other terms. Where bit 2 of ``low``
is already 1, the mutant changes nothing. Where it is 0, bit 2 of s is 0 as
well, so setting it adds 4 to s without a carry, and bits 15 and up, which
form the product, stay the same. The argument needs no bound on y or w beyond
the register widths. With ``abs(y) <= 32,768`` and a coefficient byte of at most
255, ``abs(low)`` is at most 8,355,840 and fits in its 24 bits, so the forced bit
is a bit of the true partial product. The same holds for ``u_multiply_i``.

``make window-rounding`` runs ``model/check_window_rounding.py``, which
compares the product with and without the forced bit for all 65,536 samples
and all 65,536 coefficients and finds no difference (about one minute).
``make window-rounding-bad`` forces bit 15 of ``low`` instead, which must
change a product, and the script reports y = -32,768, w = 0, where 0 becomes 1.

F128 write select
~~~~~~~~~~~~~~~~~

The mutant holds ``csb0`` of F128's macro low, so the macro writes at every
clock edge in place of every push. Between pushes the stage's address and
write-data registers are clock-gated and hold, so each extra write puts into
the next word to be written the data that the next push writes there. Port 1
reads only at pushes, and the read of that word lies two pushes back. In
reset the write address is L - 1 and the write data is kept, which is again
what the first push after the reset writes. A core reset that falls between a
stall and the next push leaves one word changed, but a stage reads such a word
only before its first block after the restart, and those outputs belong to no
valid spectrum. Only the power changes.

The delay-line checks of ``make bench`` (``tb/delay_line_checks.sv``, to the
rule in the plan's section "Pipeline and latencies") catch it.
``tests/cases/delay_line_write_held.patch`` holds the F128 wrapper's ``wr_en``
high, which gives the macro the mutant's pins exactly, and every one of the
ten runs stops at the first clock edge on ``writes_with_reads``
(``make delay-line-bad``). Sign-off's mutant check still lists the survivor,
because its runs build ``tb/zfft_tb.sv`` alone, on a flattened netlist without
the wrappers and without assertions, and its bench may not reach inside the
design.
