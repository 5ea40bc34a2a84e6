Integration notes
=================

``zfft`` is the zoom-spectrum block of the acquisition ASIC. It takes the zoom
down-converter's samples, cuts a trigger-aligned record out of its capture ring
for every accepted trigger, resamples, windows and transforms the record, and
adds the spectra of an acquisition before it hands them bin by bin to the
trace detector. You receive it as a hard macro with one flat level of sky130hd
cells and eight kit SRAMs, clocked at 83.3 MHz and timed at the long-life
grade. Release 1.4's die is 2,798.64 x 1,868.64 um (README, section
RTL). Signals, clocks and the block's
own grid use met1 to met4, and met5 belongs to your grid.

What the block does at its ports is given in the interface specification, and
the floorplan, budgets and grade in the plan and specification.

Changes at the ports
--------------------

Release 1.4 changes three rules of release 1.3. The pins, edges, layers,
budgets, clocks, scan chains and every other rule at the ports stay as they
were.

=============================================  ==========================================  ==========================================
Rule (interface specification, section)        Release 1.3                                 Release 1.4
=============================================  ==========================================  ==========================================
Window write after a ring reset (Resets)       A taken write that still waited was lost    The write is performed, and a later update
                                               once a later update was taken.              is applied after it.
First trigger of an acquisition (Triggers,     Accepted with records of an aborted         Rejected until no record is queued or
rule 4)                                        acquisition still queued, whose wait could  being read.
                                               let its samples be overwritten.
Ring update against a core reset               Refused as soon as ``rst_core_n`` fell,     Taken at the first and second ``clk_ring``
(Configuration ring)                           decided from an asynchronous level.         edges after the fall and applied when the
                                                                                           core leaves reset, refused from the
                                                                                           fourth edge on.
=============================================  ==========================================  ==========================================

Release 1.3 introduced the readout in ascending frequency order:
``spec_index`` runs from 256 to 511 and then from 0 to 255, and
``trig_armed`` rises after the transfer of bin 255. Release 1.2 read bins 0
to 511.

The block of release 1.4 is a new run of the whole flow on the mended RTL,
and its views carry version 1.4 (section Views). Its layout is signed off
(release run 1.4; section Open at this release).

Ports and budgets
-----------------

Every pin group stands on the edge that faces its logic. The west and east
pins are spread along the spine, 50 um in from its ends. The trigger pins sit
at the mouth of the channel between C0 and W, and the other south pins at the
mouth of the channel between F256 and F64, 10 um in from each side. The spans
are set by the floorplan at run time, and the LEF gives each pin's exact
place.

A budget is the part of the cycle left to your logic and wires outside the
block, counted from the mean clock arrival at the block's registers. The
minimum delay is 0 ns on every input and output. The block's own constraints
drive each input from a ``sky130_fd_sc_hd__buf_2`` and load each output with
20 fF.

===================================  =====  =====  ============  ==================================  ==============
Ports                                Edge   Layer  Clock         Budget in ``func``                  In ``shift``
===================================  =====  =====  ============  ==================================  ==============
``iq_*``                             west   met3   ``clk_core``  input 5.4 ns (45%)                  16 ns
``trig_*``                           north  met2   ``clk_core``  input and output 7.8 ns (65%)       16 ns
``spec_*``                           east   met3   ``clk_core``  input and output 6.0 ns (50%)       16 ns
``ring_*``                           south  met2   ``clk_ring``  input and output 20 ns (40%)        16 ns
``scan_in[6:0]``, ``scan_out[6:0]``  south  met2   ``clk_core``  4.8 ns (40%)                        16 ns
``scan_in[7]``, ``scan_out[7]``      south  met2   ``clk_ring``  20 ns (40%)                         16 ns
``scan_en``, ``scan_mode``           south  met2   both          held low                            12 ns, no hold
``rst_core_n``, ``rst_ring_n``       south  met2   none          12 ns, no hold                      12 ns, no hold
``clk_core``, ``clk_ring``           south  met4   (see Clocks)
===================================  =====  =====  ============  ==================================  ==============

The outputs on ``clk_core`` and ``ring_sdo`` come straight from flip-flops,
and the trigger inputs go straight into flip-flops (interface specification,
section Ports). The resets and, in ``shift``, the scan controls have no
budget. Each is bounded inside the block by a maximum delay of 12 ns with no
hold check, because a reset asserts asynchronously and is released through a
synchronizer of its own domain, and the scan controls change only while the
clocks are stopped. ``rst_core_n`` also enters a two-flop synchronizer on
``clk_ring``, under the same bound.

Supply
------

The block's supplies are ``VPWR`` and ``VGND``. Its supply pins are vertical
met4 straps, 1.6 um wide at a pitch of 27.14 um for each net, with ``VGND`` at
x = 19.09 + 27.14 k and ``VPWR`` 13.57 um east of each, in block coordinates.
Your met5 grid lands on them with horizontal straps. The kit SRAMs can only
be supplied from above, so the block carries met5 straps over each SRAM,
extended 40 um into the channels on both sides, which stand on the met5 tracks
that the block assumes for your grid: 1.6 um wide, a pitch of 27.2 um for each
net, ``VPWR`` centred at y = 5.44 + 27.2 k and ``VGND`` at y = 19.04 + 27.2 k.
These straps are ``VPWR`` and ``VGND`` pins in the LEF and the block's only
met5 shapes (the plan and specification, section Power grid).

Place the block so that your met5 straps fall on these tracks. A grid with
another pitch or offset must keep clear of the straps over the SRAMs, and the
block's IR-drop figure then no longer applies until it is computed again with
your feed points (``scripts/ir_sources.tcl`` holds the assumed tracks).

The block's static IR-drop analysis feeds each net at every crossing of an
assumed met5 strap with a met4 strap, or a met5 strap over an SRAM, of the
same net. ``scripts/ir_sources.tcl`` finds these crossings in the routed
database for the sign-off configuration (``signoff/ir_sources.toml``), and
``make ir-sources`` fails when the committed list differs from the routed
block. The list holds 7,038 ``VPWR`` points (4,377 on met4, 2,661 on met5)
and 7,004 ``VGND`` points (4,379 and 2,625); it matched route run 5's block
and release runs 1.0's, 1.1's, 1.2's and 1.4's (``make ir-sources``).

The drop inside the block is judged against 2% of each rail at
``tt_025C_1v80`` on the workload's activity, with each SRAM charged 6 mW on top
of its Liberty power. Release run 1.4 gave 0.06% (1.06 mV) on 132.66 mW,
of which the SRAMs drew 79.4 mW (release run 1.2: 0.06% on 132.19 mW;
release run 1.1: 0.06% on 132.16 mW; release run 1.0: 0.059% on
132.5 mW). These figures are estimates, because the SRAMs' power
rests on their typical-only view. The drops of the block and of your grid
add, so the drop of your grid from the supply pads to the feed points must
stay within the 2% less the block's own drop.

Clocks
------

``clk_core`` and ``clk_ring`` are asynchronous to each other. Both pins are
on met4 at the south edge, so the trunks start without a stub below met4.
``clk_core`` stands in the middle of the channel between F256 and F64, and
``clk_ring`` 9.2 um west of it (``flow/pins.tcl``).

============  ==================  ==============  ==================================================
Clock         ``func``            ``shift``       Drives
============  ==================  ==============  ==================================================
``clk_core``  12.0 ns (83.3 MHz)  40 ns (25 MHz)  every core register, the SRAMs, scan chains 0 to 6
``clk_ring``  50 ns (20 MHz)      40 ns           the configuration ring's logic, scan chain 7
============  ==================  ==============  ==================================================

``clk_ring`` may be stopped between ring updates. The core does not need it.

The port budgets count from the mean clock arrival at the block's registers,
so balance your tree to that arrival. The Liberty views give each clock pin's
early and late insertion delay at each corner with the grade applied
(``min_clock_tree_path`` and ``max_clock_tree_path``), and your timer
balances to these. The release run's clock report gives the delays without
derates. Take both from the release run that the README names.

The figures below are release run 1.4's clock report (run record "Clock
report of the release run"), extracted with the kit's rules and without
derates; the SRAM clock pins are included.

.. table:: Clock arrival at the registers and SRAM clock pins, release run 1.4

   ============  ============  ============  ==========  =========
   Clock         Corner        Earliest, ns  Latest, ns  Skew, ns
   ============  ============  ============  ==========  =========
   ``clk_core``  ss_100C_1v60  2.251         2.762       0.511
   ``clk_core``  tt_025C_1v80  1.267         1.571       0.304
   ``clk_core``  ff_n40C_1v95  0.848         1.057       0.209
   ``clk_ring``  ss_100C_1v60  1.611         1.762       0.151
   ``clk_ring``  tt_025C_1v80  0.892         0.987       0.095
   ``clk_ring``  ff_n40C_1v95  0.596         0.663       0.067
   ============  ============  ============  ==========  =========

The block is timed with a clock uncertainty of 0.36 ns for setup and 0.05 ns
for hold on both clocks in both modes, so the jitter of the clocks that you
deliver must fit in it. The block's constraints also hold its clock
nets, the pin's own net included, to 0.35 ns of transition.

Resets
------

Each domain's reset asserts asynchronously and is released through a
two-flop synchronizer on the domain's own clock, which must run for the
release to take effect. A reset of one domain alone is allowed at any time,
also in mid-traffic (interface specification, section Resets). Each reset
must stay low for at least one period of its own domain's clock. In the table,
edge n is the first edge of the domain's clock from which its reset port
stays high.

==============  ==================================  =============================  ==============================
Reset           Clears                              Keeps                          First access
==============  ==================================  =============================  ==============================
``rst_core_n``  the sample counter, the holdoff,    the window coefficients and    a sample or trigger at edge
                the record queue, every record in   the whole ring domain          n+2, the first sample counted
                flight, the acquisition and any                                    as 0. Ring updates are refused
                readout. The configuration returns                                 from the fourth ``clk_ring``
                to enable 0, holdoff 0, depth 0                                    edge after the port falls until
                and one record.                                                    two edges after it rises.
``rst_ring_n``  the shift register and the update   the held copy, the core's      ``ring_shift`` and
                request                             configuration and the          ``ring_update`` at edge n+2 of
                                                    acknowledge synchronizer       ``clk_ring``
==============  ==================================  =============================  ==============================

While a reset is low its domain takes no transfer, and ``trig_armed``,
``trig_accepted``, ``trig_done`` and ``spec_valid``, or ``ring_sdo``, are low.

``rst_core_n`` must also reset the zoom down-converter's sample counter, so
that both counters restart at 0 with the first sample after the release and
the trigger timestamps stay on the block's count. A reset of the block alone
would misalign every later record.

The two resets can be released in either order. After power-up:

#. Hold both resets low with ``scan_en`` and ``scan_mode`` low and both
   clocks running.
#. Release ``rst_core_n`` together with the down-converter's counter, and
   release ``rst_ring_n``.
#. Write all 512 window coefficients through the ring with ``enable``
   cleared, because the SRAM contents are undefined until written.
#. Set ``holdoff``, ``depth``, ``records`` and ``enable`` in a last update.

After a core reset alone, write the configuration again. An update whose
request was still high, a waiting window write included, is taken again after
the release (interface specification, section Resets). After a ring reset alone, repeat the update
that was in flight, because one that the core had not yet taken is lost.

In a two-state simulation of your chip (Verilator, for example), start with
``scan_mode`` and ``rst_core_n`` high and take ``rst_core_n`` and then
``scan_mode`` low before the first clock edge. The FFT's delay-line address
registers take their reset value from the asynchronous reset alone, which a
two-state simulator runs only on a falling edge, and without it the SRAM
wrappers' assertion ``ports_apart`` stops the run at the first sample
(interface specification, section Resets).

Configuration ring
------------------

The configuration is written through an 86-bit shift register on ``clk_ring``.
For each update your controller shifts 86 bits with ``ring_shift`` high, a pad
bit first and then the fields from ``enable`` down, most significant bit first,
and pulses ``ring_update``. The first bit that comes out of ``ring_sdo`` in
the next pass is the status of that update. A 0 means the update was ignored
and must be repeated. The fields and their bit positions are in the interface
specification, section Configuration ring.

An update is ignored while the previous one is still in its handshake and
while the core is in reset. Without a window write the handshake takes under
8 ``clk_ring`` periods, so the 86 shifts of the next update always clear it.
``enable`` acts at once, and ``holdoff``, ``depth`` and ``records`` apply
from the next acquisition's first accepted trigger. Each update writes at
most one window coefficient, which is performed only once no record is
queued or being read, so load the window while the block is idle
(``enable`` cleared, or between acquisitions).

Scan
----

Every flip-flop is a scan flip-flop, and the eight chains are stitched by
location after global placement (``flow/scan_stitch.tcl``). Chains 0 to 6 are
on ``clk_core``, each taking one vertical strip of the core's flip-flops from
west to east, and chain 7 holds the ``clk_ring`` domain. No chain crosses a
domain. The two stages of every synchronizer stay next to each other, so that
no chain ends on a first stage. The chain lengths of the release are printed
by ``make scan-flush``, one line for each chain. No test patterns are
delivered.

==============  ==========================================================================
Control         Use
==============  ==========================================================================
``scan_mode``   Static, high for the whole test. The raw reset ports then drive the
                flip-flops' resets directly, so each domain is in reset exactly while its
                port is low. The ring side still sees ``rst_core_n`` through its
                synchronizer.
``scan_en``     High to shift. It is the scan enable of every flip-flop and the test
                enable of every clock gate, so gated registers shift too.
==============  ==========================================================================

In ``shift`` both clocks run at 40 ns (25 MHz) and each chain shifts on its
own domain's clock with both resets held high. The shift constraints leave
``scan_en`` and ``scan_mode`` free, so the functional paths are also timed at
40 ns. ``make scan-flush`` traces every chain of the routed netlist and
shifts each clock's chains alone in Icarus from an all-unknown state, so a
chain on the wrong clock stands still. ``make scan-flush-bad`` ties one
flip-flop's scan enable low and must fail.

Views
-----

``make views`` builds the hand-off views of release 1.4 into
``build/views/``, with version 1.4 in the headers of the LEF, Liberty,
netlist and constraint files. With
``RESULTS=...``, ``make views`` builds them from another run's results
folder without running the flow.

==============================  ==========================================================
File                            Content
==============================  ==========================================================
``zfft.gds``                    Layout. The SRAMs are the kit's cells
                                ``sky130_sram_2kbyte_1rw1r_32x512_8`` and
                                ``sky130_sram_1kbyte_1rw1r_32x256_8``.
``zfft.lef``                    Abstract: outline, signal pins on their edges and layers,
                                the met4 supply straps and the met5 straps over the SRAMs
                                as ``VPWR`` and ``VGND`` pins, obstructions on li1 to met4
                                with an opening of one spacing around each pin, and each
                                signal pin's gate and diffusion antenna areas.
``zfft_<corner>.lib``           Timing model of the corner, with the late
                                clock-to-output.
``zfft_<corner>_early.lib``     The same model with the early clock-to-output.
``zfft.v``, ``zfft.pg.v``       Routed netlist without and with supply pins. Fill and
                                well-tap cells are left out.
``zfft_<corner>.spef``          Parasitics of the corner from the sign-off extraction.
``zfft_<mode>.sdc``             Constraints of the mode (``func`` or ``shift``), with
                                every value written out.
==============================  ==========================================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The SPEF files
are the ones that ``signoff`` extracts itself, with the kit's rules for each
corner and its own via resistances. The constraints are generated from the
project's constraint files on the routed block. Each port budget refers to
the clock pin of the register nearest the mean clock arrival at the slow
corner (``-reference_pin``), and the grade's derates are the slow corner's,
which are the larger on every late factor and equal on every early one. The
``check-views-*`` targets hold each view to the routed block, and each has a
``-bad`` case that must fail.

Timing views
~~~~~~~~~~~~

Each model holds the block in functional mode at its corner, with the
long-life grade of that corner applied. It gives a setup and a hold time for
every data input against each clock that captures it (recovery and removal
for the raw resets), a clock-to-output table over the load outside the block
for every output, the capacitance of every input, and each clock pin's early
and late insertion delay. Port budgets, loads and exceptions are not in the
model, so your constraints for the chip set them. The grade is inside the
model, so a derate that your timer puts on the block's instance counts twice.

A Liberty arc carries one delay, so the late and the early clock-to-output
are in separate files. Read both for each corner, for example
``read_liberty -corner ff -max zfft_ff_n40C_1v95.lib`` and
``read_liberty -corner ff -min zfft_ff_n40C_1v95_early.lib``. With the late
file alone, hold checks on the block's outputs come out optimistic by up to
the spread in the table below.

The models are made with the specification's port driver
(``sky130_fd_sc_hd__buf_2``) at each input, clock pins included. Your timer
adds that driver's delay into the pin capacitance in front of each pin, so
the model leaves out exactly that delay, as a timer without the grade gives
it. The rest stays in the arcs: what the port net adds beyond one
capacitance (its resistance and the wire to the first cells) and the grade's
net derate, which the block's own timing puts on the driver's delay. If your
timer derates the driver as well, that derate counts twice, which is
pessimistic for setup and for hold by 5% of the driver's delay (about 15 ps
late and 10 ps early on ``trig_frac[1]`` at ss).

A faster or slower driver moves the real setup and hold times, because the
block's first cells slow down with the input transition while the model's
times stay fixed. With ideal inputs the block differs from the model by the
last column of the table.

``make check-views-liberty`` times each model in a top that holds only the
block, and the block's own netlist with its SPEF and the corner's grade, with
the hand-off clocks, ``buf_2`` drivers, 20 fF loads and zero port delays. For
every port and clock the worst setup and hold slack, the late and early
output slack and each clock's insertion delay must agree within 20 ps.

.. table:: Model against the block, views of the release 1.0 database rebuilt with the corrected driver delay (run record "Liberty model: the driver's delay at the input pins")

   ============  ====================  ==============  ==============================
   Corner        Largest difference    Early clock-    Largest difference
                 (every port, clock)   to-output       with ideal inputs
                                       below late
   ============  ====================  ==============  ==============================
   ss_100C_1v60  below 0.05 ps         up to 1.291 ns  136 ps, ``iq_valid`` setup
   tt_025C_1v80  below 0.05 ps         up to 0.509 ns  61 ps, ``iq_valid`` setup
   ff_n40C_1v95  below 0.05 ps         up to 0.341 ns  34 ps, ``iq_valid`` setup
   ============  ====================  ==============  ==============================

Release 1.1's, 1.2's and 1.4's own views, each from its release run, have
the correction: with driven ports the model is within 0.05 ps of the block
at every corner, and with ideal inputs up to 111 ps at release 1.1 and
106 ps at release 1.2 (``iq_valid`` setup at ss) and 92 ps at release 1.4
(``trig_count[42]`` setup at ss), listed and not judged. The views delivered with release 1.0 were made before this
correction. They
kept the port nets' wire delay as an ideal port sees it, and left the grade
off the driver's delay, so at ss their ``trig_frac[1]`` hold arc is 22.3 ps
from the block, 2.3 ps outside the tolerance, and every input reads 3.5 to
22.3 ps optimistic. Build the views again with ``make views RESULTS=...`` on
the release's results folder to get the corrected models.

Long-life grade and the SRAM timing basis
-----------------------------------------

The grade is applied at build time by ``scripts/grade.tcl`` from the kit
installed in ``$PDK_ROOT``. ``make grade`` runs it, and you can also run it
yourself:

.. code-block:: text

   tclsh scripts/grade.tcl [-table FILE] [-limits FILE] [-out DIR]

By default it reads the factor table ``scripts/grade_table.tsv`` and takes
the corners from the locked limits ``signoff/zfft.limits.toml``, which must
name exactly one slow corner. From the kit it reads the SRAM Liberty files,
finding the macros that have only a typical view, and each corner's
``sky130_fd_sc_hd`` Liberty, for a cell chain's delays and for the clock
cells (the ``clkbuf``, ``clkinv``, ``clkinvlp`` and ``clkdlybuf`` families
and every integrated clock gate).

The kit holds only a typical view of both SRAMs (``TT_1p8V_25C``), so the
script scales the macros to each corner by the delay ratio of the kit's own
cells. The ratio is taken on a chain that follows a macro's read path
(``dfxtp_1`` clock to output, ``nand2_1``, ``inv_2`` and ``buf_2``, rise and
fall summed) at the nine points of the SRAM view's delay table. The late
factor takes the largest ratio and the early factor the smallest. OCV and
aging go on top, and the typical-only factor of 0.90 and 1.10 stays the floor
(the plan and specification, section SRAM derating). Setup checks on the
macros take the late factor, and hold checks keep the typical view's values.
Every figure through an SRAM therefore rests on this scaling and is an
estimate. Route run 5 was still timed with the earlier typical-only derate,
1.166 late at ss with aging (run record "Route run 6 and the floorplan
trials").

The script writes one file of ``set_timing_derate`` commands for each corner,
``build/grade/<corner>.tcl``, which the flow's constraints, every sign-off
mode and corner and the views read. On the installed kit it writes these
factors:

============  ================  ============  ================  ==========  ============
Corner        Kit cells' ratio  Cells         Clock-path cells  Nets        SRAMs
============  ================  ============  ================  ==========  ============
ss_100C_1v60  1.838 to 1.978    0.950, 1.113  0.9215, 1.14639   0.95, 1.05  0.610, 2.202
tt_025C_1v80  1.000             0.950, 1.050  0.9215, 1.0815    0.95, 1.05  0.610, 1.100
ff_n40C_1v95  0.643 to 0.687    0.950, 1.050  0.9215, 1.0815    0.95, 1.05  0.610, 1.100
============  ================  ============  ================  ==========  ============

Each pair is early, late. The fast corner's SRAM early factor is written at
every corner, because the flow times both corners with the slow corner's
file. OpenSTA warns (STA-0469) that the SRAMs' late factor at ss is above 2.0,
which is expected. If you source a grade file in your own timer, give the
block's instance a derate of 1.0 of its own, because the views already hold
the grade.

The script only tightens. It stops with ``grade: REFUSED:`` and exit status 1
on a file it cannot read or parse, a corner that the limits do not name, an
item given twice or missing, and any factor looser than the grade or than the
kit cells' ratio. ``make check-grade`` feeds it four bad tables and passes
only if each is refused, with these messages:

.. code-block:: text

   grade: REFUSED: ocv late factor 1.030 at ss_100C_1v60 is looser than the grade's 1.050
   grade: REFUSED: aging late factor 1.000 at ss_100C_1v60 is looser than the grade's 1.060
   grade: REFUSED: sram_corner early factor 0.900 at ff_n40C_1v95 is looser than the kit cells' ratio 0.643
   grade: REFUSED: sram_corner late factor 1.100 at ss_100C_1v60 is looser than the kit cells' ratio 1.978

Clock-trunk report
------------------

``make clock-report`` runs ``scripts/clock_report.tcl`` on the routed
database and writes ``clock.rpt`` into the flow's report folder
(``build/flow/reports/sky130hd/zfft/base``), with one SPEF for each corner
beside it. For another database, run
``DATABASE=FILE REPORT=FILE openroad -exit scripts/clock_report.tcl``.

The trunk nets are each clock port's net and every net driven by a trunk
buffer (``clock_trunk_*``). The report lists every trunk segment with its
net, layer, width, length, routing rule and end points. It then extracts
each corner with the kit's rules and gives each clock's earliest and latest
arrival and skew without derates, and the clock stages from each port to its
deepest sink.

The report fails, with a ``FAIL`` line for each fault and exit status 1, when
a trunk net has no non-default rule or is not routed, when a trunk segment
lies outside met3 and met4 or is not twice the layer's default width, and
when a clock's insertion delay exceeds 3.5 ns or its skew 0.6 ns at
ss_100C_1v60, and when a sink's count of clock cells from the port differs
from the plan's (six for ``clk_core``, four for ``clk_ring``; the port
registers' delay buffers are listed apart). Vias are counted and not
judged. ``make clock-report-bad`` adds a trunk buffer without the rule and
a stage in a copy and must fail on both.

Open at this release
--------------------

The README, section Status, the release note and the sign-off command's
pending list (``signoff/pending``) are the authority on what is open, each
item with its figure and the run that gave it. The run records under
``runs/`` give the detail.

At release 1.4 sign-off passes at every corner in both modes with the
grade applied (release run 1.4 at commit 4cfd86e: SIGNOFF PASS at
``zfft``), every trunk segment lies on met3 or met4 at twice the default
width (0 of 1,628 off the rule), and the views carry version 1.4. The
figures in these notes are release run 1.4's where they name it; the
others name the earlier run that gave them. Beside sign-off's count of two
surviving mutants and the bench runs that sign-off's bench cannot take
(README, section Status of release 1.4), no item is open.

At release 1.3 the ECO's result passes sign-off (ECO run 1.3: SIGNOFF PASS
at ``zfft-eco``, setup +0.305 ns and hold +0.083 ns, the clock figures below
unchanged and the same 1,537 trunk segments). The one clean-clone run that
rebuilds base and ECO is open (release note, section Release 1.3).

At release 1.2 sign-off passes at every corner in both modes with the
grade applied, the plan's insertion-delay and skew targets are met, and
every trunk segment lies on met3 or met4 at twice the default width (0 of
1,537 off the rule). Beside sign-off's count of two surviving mutants
(README, section Status), no item is open. At release 1.1 the open item was
the trunk layer rule: 645 of the trunk's 4,802 segments were pin stubs and
short hops on met1 and met2; release 1.2 routes the trunk again from met3
up after the ECO (release note, section Release 1.2).

At release 1.0 the open items were slew (88 pins at ss and one at tt, the
``trig_done`` output among them), the plan's clock targets, the Liberty
model's tolerance on one hold arc at ss and one SRAM input driven from
55.6 um; each is closed at 1.1 (release note, section Release 1.1).
