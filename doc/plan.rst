Zoom-spectrum block: plan and specification
===========================================

``zfft`` is the zoom-spectrum block of a signal analyzer's acquisition ASIC. It
takes the zoom down-converter's complex samples, one every second clock, keeps
the last 1,024 in a capture ring, and for every accepted trigger cuts a record
of N = 512 samples that starts D samples before the trigger. A cubic Farrow
resampler moves the record to the trigger's fractional position, a window is
applied, and a radix-2² single-delay-feedback FFT transforms it. A coherent
averager adds the spectra of the records of an acquisition, and the averaged
spectrum is read out bin by bin to the trace detector. Records overlap by half
at the maximum trigger rate, so the FFT takes one sample every clock and one
spectrum leaves every N clocks.

The block is one flat level on sky130hd with eight kit SRAMs, clocked at
83.3 MHz (12.0 ns), signed off at the long-life grade described under Timing.
The port-level behaviour is in the interface specification (document
"Interface of the zoom-spectrum block"); this document gives the data path, its
arithmetic, the memories, clocks, floorplan, power grid and clock structure.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Unit
     - Function
     - Memory
   * - ``trigger_aligner``
     - Counts samples (48 bits), registers each trigger at the port, decides
       accept or reject in the next cycle, and queues up to four records'
       start sample S and fraction f. An acquisition's first record waits for
       an empty queue, so the queue only ever holds records of one depth.
     - none
   * - ``capture_ring``
     - Writes sample n to C0 (n even) or C1 (n odd) at address
       (n mod 1,024) / 2. Reads records for the resampler, two samples per
       clock when needed, and fetches the next record's first taps in the read
       slots that the current record leaves idle, so that records read back to
       back take exactly N clocks each.
     - C0, C1: 512 x 32
   * - ``farrow_resampler``
     - Cubic Lagrange interpolation in Farrow form, I and Q in parallel, one
       output per clock. The fraction is constant over a record.
     - none
   * - ``window_multiplier``
     - Multiplies sample m of a record by coefficient m. Coefficient 2k is the
       low half of word k and 2k+1 the high half.
     - W: 256 x 32
   * - ``fft_r22sdf``
     - Nine butterfly stages, four rotators between the stage pairs, 16-bit
       data halved in every stage, output in bit-reversed order. The 256-,
       128- and 64-word delays are SRAMs, the 32- to 1-word delays registers.
     - F256, F128, F64: 256 x 32
   * - ``coherent_averager``
     - Read-modify-write of 32-bit I and Q sums per bin in bit-reversed
       order; the first record of an acquisition writes. Reads the bins out
       in ascending frequency order (256 to 511, then 0 to 255) over
       valid/ready.
     - AI, AQ: 512 x 32
   * - ``config_ring``
     - 86-bit shift register on ``clk_ring`` (85 field bits and a status bit)
       with a held copy, handed to
       ``clk_core`` by a four-phase request and acknowledge. The core takes a
       request only while no earlier window write waits, so a write taken
       before a ring reset is performed before the next update.
     - none

Data path arithmetic
--------------------

Every operation below is exact on integers, and the reference model computes
the same values bit for bit. ``floor`` rounds toward minus infinity (an
arithmetic right shift). Samples and all FFT data are 16-bit two's complement,
complex values taken part by part. No value leaves 16 bits anywhere, so there
is no saturation.

Resampler
~~~~~~~~~

Output m (0 <= m < N) of a record with first sample S and fraction f
(0 to 255) interpolates the position S + m + f/256 from the four samples
x₋₁ = x[S+m-1], x₀ = x[S+m], x₁ = x[S+m+1] and x₂ = x[S+m+2], for I and Q
alike:

.. code-block:: text

   d3 = -x₋₁ + 3 x₀ - 3 x₁ + x₂
   d2 = 3 x₋₁ - 6 x₀ + 3 x₁
   d1 = -2 x₋₁ - 3 x₀ + 6 x₁ - x₂
   h2 = d2 + floor(f d3 / 256)
   h1 = d1 + floor(f h2 / 256)
   p  = floor(f h1 / 256)
   y  = floor((x₀ + floor((10,923 p + 32,768) / 65,536)) / 2)

d1, d2 and d3 are six times the Lagrange polynomial's coefficients, so p is six
times the step from x₀, and 10,923 / 65,536 stands for 1/6. The sub-filter
outputs need 20 bits, h2 21 bits and h1 and p 22 bits.

The result is halved to leave headroom. The cubic's weights sum in magnitude
to at most 1.25 (at f = 128), so a full-scale input can overshoot to 40,960
before the halving, and ``|y|`` stays at or below 20,481. Every later stage keeps
the complex magnitude at or below that of its input: the window's coefficients
are below 1, each butterfly halves, and the rotations and the factor -j keep
it. The largest complex magnitude in the FFT is therefore about 0.88 of full
scale, so no real or imaginary part can leave 16 bits, also where a rotation
by 45 degrees turns a value with equal parts into one part of 1.41 times their
size. The reference model asserts these bounds on every value it computes.

Window
~~~~~~

With coefficient w_m (unsigned, 0 to 65,535, in units of 2^-16), the windowed
sample is ``floor((y w_m + 32,768) / 65,536)``, for I and Q alike. It always
fits in 16 bits.

FFT
~~~

The FFT is a decimation-in-frequency transform of the 512 windowed samples,
computed in nine stages on the array a[0..511] in stream order (sample m of the
record at position m). Stages come in four pairs, for block lengths
L = 512, 128, 32 and 8, followed by a single stage for L = 2.

First stage of a pair (and the last stage, L = 2). In each block of L
positions, for n < L/2, with u = a[n] and v = a[n + L/2]:

.. code-block:: text

   a[n]       = floor((u + v) / 2)
   a[n + L/2] = floor((u - v) / 2)

Second stage of a pair. Each half block of L/2 positions is treated alike, for
n < L/4, with u = a[n] and v = a[n + L/4] inside the half. In the second half
of the block, v is first multiplied by -j, that is (v_re, v_im) becomes
(v_im, -v_re), exactly, before the sum:

.. code-block:: text

   a[n]       = floor((u + v) / 2)
   a[n + L/4] = floor((u - v) / 2)

None of these can overflow 16 bits.

Rotator, after the second stage of each pair. Position m inside a block of L is
written m = (L/2) k1 + (L/4) k2 + n3 with k1, k2 in {0, 1} and n3 < L/4. The
value is rotated by W = exp(-2πj e / L) with e = n3 (k1 + 2 k2). The twiddle
factor is quantized to 14 fraction bits,

.. code-block:: text

   w_re = floor(16,384 cos(2π e / L) + 0.5)
   w_im = floor(-16,384 sin(2π e / L) + 0.5)

so that 1.0 is 16,384 exactly, and the product is rounded:

.. code-block:: text

   re = floor((x_re w_re - x_im w_im + 8,192) / 16,384)
   im = floor((x_re w_im + x_im w_re + 8,192) / 16,384)

The exponent reaches 381 for L = 512, 93 for 128, 21 for 32 and 3 for 8. The
quantized table has the symmetries of the sine and cosine exactly, because
16,384 cos(2π e / L) is never a half integer for these angles, so a table of
one octant with sign and swap logic gives the same values.

Output order. After the last stage, position m holds bin k = bitrev₉(m), the
nine bits of m in reverse order. The transform is X[k] = Σ x[m] e^(-2πjmk/N)
scaled by 2^-9, up to the rounding above.

Averager
~~~~~~~~

For each bin the averager keeps the sums of the FFT outputs' real and imaginary
parts, 32-bit two's complement. The first record of an acquisition stores its
output, each later record adds its output. With at most 65,536 records of 16-bit
values the sums never overflow.

The readout offers the bins in ascending frequency, because bins 256 to 511
are the down-converter's negative frequencies and the trace detector has no
buffer to reorder them. The read counter starts at bin 256 after reset and
after every readout, wraps from 511 to 0 and stops after bin 255, and the
readout ends when bin 255 has been transferred.

Pipeline and latencies
----------------------

Counts are clock cycles of ``clk_core`` with no stalls, from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Latency
   * - Trigger taken at edge e to ``trig_accepted``
     - high after edge e+1
   * - Accept to the record's first read (reader free, data present)
     - 3 cycles, one of them in the queue's staging register; ``rec_start``
       to the first tap, 5 more
   * - Farrow resampler, tap to output
     - 6 cycles (sub-filters, three Horner steps, scaling, halving)
   * - Window, resampler output to windowed sample
     - 2 cycles; the W word is read 3 cycles after the tap
   * - FFT, first sample in to bin position 0 out
     - 529 pushes: 511 of the single-delay feedback and 18 pipeline registers
   * - Averager, FFT output to the SRAM write
     - 4 cycles
   * - Last record's bin 511 written to ``trig_done``
     - ``trig_done`` is high after the edge that writes it
   * - ``trig_done`` to the first bin offered
     - 3 cycles, then one bin per cycle while ``spec_ready`` is high

The FFT advances only on pushes, so a record's spectrum leaves the FFT while
the next record enters it. After the last record of an acquisition the FFT
pushes 529 zero samples of its own to bring that record's spectrum out; those
outputs are not valid. The next acquisition cannot start before the readout
ends, so the drain never meets a record.

A push is one step of the FFT: a windowed sample entering it, or one step of
the drain. Each SRAM delay line (F256, F128 and F64, of L = 256, 128 and 64
words) uses both of its ports at every push and neither port at any other
edge, in reset included. At a push, port 0 writes one whole word and port 1
reads the word three addresses above the one written, modulo L, so the two
ports never meet on one word. The word read is used two pushes later, and a
hold register keeps it while pushes pause.

Memories
--------

Every SRAM is a kit macro used through both ports: port 0 writes, port 1 reads,
and no unit reads and writes one address in the same cycle. The macros take
address and controls at the rising edge and give read data after the falling
edge, so each ``dout1`` goes straight into a register. SRAM contents are never
assumed at power-up or after a reset.

.. list-table::
   :header-rows: 1
   :widths: 10 34 28 28

   * - Name
     - Macro
     - Port 0 (write)
     - Port 1 (read)
   * - C0, C1
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Even, odd samples {I, Q}, one write every fourth clock each
     - Record taps, up to one read per clock each
   * - W
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - Window coefficient, one half-word per ring update
     - One word every second clock while a record is windowed
   * - F256, F128, F64
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - FFT delay line input {re, im}, one word at each push
     - FFT delay line output, one word at each push
   * - AI, AQ
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Updated sum of a bin
     - Sum of the bin arriving, or the readout

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Port
     - Functional mode ``func``
     - Shift mode ``shift``
   * - ``clk_core``
     - ``clk_core``, south edge
     - 12.0 ns (83.3 MHz)
     - 40 ns (25 MHz)
   * - ``clk_ring``
     - ``clk_ring``, south edge
     - 50 ns (20 MHz), asynchronous
     - 40 ns

In ``func`` both ``scan_en`` and ``scan_mode`` are 0. In ``shift`` both are 1
and the eight scan chains shift on their own domain's clock: seven chains on
``clk_core`` and one on ``clk_ring``, so no chain crosses a domain. Clock gates
are ``sky130_fd_sc_hd__sdlclkp`` cells behind the ``clock_gate`` wrapper, with
the test enable on ``scan_en``. They stop the FFT's register delays and the
resampler, window and averager pipelines while nothing is in flight. Under
``scan_mode`` the raw reset ports drive the flip-flops' resets, so the tester
controls them. Each domain is then in reset exactly while its own reset port
is low and leaves reset as soon as the port rises. The ring side sees
``rst_core_n`` through its synchronizer in both modes.

The only signals between the domains are the configuration handshake: the
request and the acknowledge, each through a two-flop synchronizer, and the held
copy, which the core copies on the synchronized request's rising edge and
which is stable from well before that edge until the acknowledge has been seen.
These paths carry a ``set_max_delay`` of 12 ns with ``set_false_path -hold``
in both modes. There are no clock groups. The ring side also takes
``rst_core_n`` as data through a two-flop synchronizer without a clear on
``clk_ring`` (``u_ring_core_sync``), so that it ignores updates while the core
is in reset and decides each update from levels that change only at
``clk_ring`` edges. An asynchronous level there would reach the request, the
status bit and the held copy's clock gate through separate paths, which could
disagree. The port's path to the synchronizer's first flip-flop has its own
``set_max_delay`` of 12 ns and no hold check. Each raw reset's own exception
covers only the clear pins of its own clock's flip-flops.

Resets
------

``rst_core_n`` and ``rst_ring_n`` assert asynchronously and are released
through a two-flop ``reset_sync`` of their own domain. The interface
specification, section "Resets", gives what each reset does alone. In short, a
core reset restarts the sample counter and returns the configuration to its
defaults, and a ring reset clears only the shift register and the request.

Timing and the long-life grade
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Corners
     - ``ss_100C_1v60`` (setup and hold), ``ff_n40C_1v95`` (hold),
       ``tt_025C_1v80`` (power)
   * - OCV
     - 5% early and late, on cells and nets, at every corner
   * - Aging
     - Late cell delays +6% at ``ss_100C_1v60``, on top of OCV
       (late cell derate 1.05 x 1.06 = 1.113)
   * - Clock-path cells
     - A further 3% both ways, in setup and hold (late x 1.03, early x 0.97)
   * - SRAMs
     - Typical Liberty only, so scaled to each corner by the kit cells' delay
       ratio, with OCV and aging on top, and never less than 10% early and
       late (see SRAM derating below)
   * - Uncertainty
     - Setup 0.36 ns, hold 0.05 ns
   * - Transition
     - 0.6 ns on data nets, 0.35 ns on clock nets
   * - Clock tree
     - Insertion delay at most 3.5 ns, skew at most 0.6 ns, at
       ``ss_100C_1v60`` on extracted parasitics without derates

The grade script (``scripts/grade.tcl``) applies the grade at build time. It
reads the installed kit's Liberty, finds the clock cells and the SRAMs, and
writes one file of derates for each corner under ``build/grade/``. The flow's
SDC and every sign-off mode and corner read the same files. The script refuses
an input that would loosen any derate below the base OCV or the grade.

SRAM derating
~~~~~~~~~~~~~

The kit holds only a typical view of both SRAMs (``TT_1p8V_25C``), so the
grade script scales the macros to each corner by the delay ratio of the kit's
own standard cells between that corner and ``tt_025C_1v80``. The ratio is
taken on a chain that follows a macro's read path (``dfxtp_1`` CLK to Q,
``nand2_1``, ``inv_2`` and ``buf_2``, rise and fall summed), interpolated in
each corner's Liberty at the nine points of the SRAM view's own delay table.
Its input slews of 1.25 ps and 5 ps lie below the cell tables and are taken at
their first index of 10 ps. The chain's delay is 1.838 to 1.978 times its
typical delay at ``ss_100C_1v60`` and 0.643 to 0.687 times at
``ff_n40C_1v95``. The late factor takes the largest ratio and the early factor
the smallest, both found at 10 ps and 1.7 fF.

The kit's other SRAM (``sram_1rw1r_32_256_8_sky130``) has more views but gives
no reason to scale the macros less. Its SS and FF views are its TT view with
every delay multiplied by 1.10 and 0.90, and its 100 C view by 13.2, so they
carry no process or temperature data. Its 1.7 V view adds 6% for 0.1 V. With
the cells' own ratio from 25 C to 100 C at 1.8 V (1.005 to 1.016), these views
would give only 1.10 x 1.06² x 1.02 = 1.26 at ``ss_100C_1v60``.

OCV and aging go on top of the corner ratio as on the cells, and the
typical-only factor of 10% (0.90 and 1.10) stays the floor:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Corner
     - SRAM early
     - SRAM late
   * - ``ss_100C_1v60``
     - 0.610
     - 1.978 x 1.05 x 1.06 = 2.202
   * - ``tt_025C_1v80``
     - 0.610
     - 1.100
   * - ``ff_n40C_1v95``
     - 0.643 x 0.95 = 0.610
     - 1.100

The flow times hold at both corners with the slow corner's file, so the fast
corner's early factor is written at every corner. The late factor also
derates the macros' setup checks. The other SRAM's views leave setup and hold
unchanged, but the setup time of the kit's ``dfxtp_1`` grows 2.4 to 2.5 times
at ``ss_100C_1v60`` (first table point). Hold checks keep the typical view's
values, because an early factor below 1 would shrink a positive hold time.
OpenSTA warns (STA-0469) that the late factor is
above 2.0, which is expected here. The ``sram_corner`` rows of the factor
table take the kit's ratio (``kit``), and the script refuses a number there
that is looser than it.

Path budgets
~~~~~~~~~~~~

A register-to-register path at ss therefore has about 10.4 ns before
derating, and about 9 ns of logic after it. A half-cycle SRAM read has 6 ns
from the falling edge to its register, of which the macro's own read delay
takes about 2 ns at ss after derating at its table's largest load, so the
register stands at the ``dout1`` pin. The trigger ports leave 4.2 ns inside
the block, counted from the mean clock arrival at the registers.

The trigger input's wire budget at ss, with the grade applied, is what is
left of those 4.2 ns for the pin, its input buffer and the wire to the
capture register in the spine. Sign-off counts the port's delay from the
reference register's late clock arrival and the capture register's early
one, so the grade's late and early factors on about 4 ns of clock path come
off the budget as well. The figures are read from sign-off's setup report
of route run 7 and the flow's extracted latencies of the same block:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ns
   * - Inside the block, after the 7.8 ns outside
     - 4.20
   * - Setup uncertainty
     - -0.36
   * - Capture register's setup time (``sdfrtp_1`` with a 0.33 ns data
       transition)
     - -0.76
   * - Late and early factors on the clock path (reference register 4.42 ns
       late, 3.85 ns without factors; capture register 3.48 ns early, 3.74 ns
       without)
     - -0.83
   * - Capture register's clock before the mean without factors, at most
       (sign-off's 300 ps limit on port registers)
     - -0.30
   * - Pin to register: input buffer, wire and repeaters
     - 1.95

Route run 7's ``trig_valid`` took 2.16 ns from pin to register, through six
``buf_6`` stages over about 500 um, with its register 0.11 ns before the
mean: 0.21 ns over the budget with the full 0.30 ns used, and 0.014 ns over
with the 0.11 ns it had. The budget leaves about four stages of ``buf_6``
for the 500 um, or fewer, larger ones. The outputs have the same 4.2 ns for
clock-to-output, the wire and the output buffer, less the same factors.

Port budgets count from the mean clock arrival at the block's registers, since
the chip balances its tree to them.

.. list-table::
   :header-rows: 1
   :widths: 24 14 22 40

   * - Ports
     - Edge
     - Clock
     - Budget outside the block
   * - ``iq_*``
     - west
     - ``clk_core``
     - input 5.4 ns (45%)
   * - ``trig_*``
     - north
     - ``clk_core``
     - input and output 7.8 ns (65%)
   * - ``spec_*``
     - east
     - ``clk_core``
     - input and output 6.0 ns (50%)
   * - ``ring_*``
     - south
     - ``clk_ring``
     - input and output 20 ns (40% of 50 ns)
   * - ``scan_*``, all ports in ``shift``
     - south
     - both
     - 16 ns (40% of 40 ns)

Floorplan
---------

The outline is a rectangle of width to height 3:2. Its size follows from a
starting utilization of 46%, counted as OpenROAD's ``initialize_floorplan``
counts it: the synthesized standard cells plus the SRAMs over the core area.
The flow computes it from the synthesized netlist at run time (``flow/core_size.tcl``):

.. code-block:: text

   core area   = (standard-cell area + SRAM area) / 0.46
   core width  = sqrt(1.5 x core area)
   core height = core width / 1.5

The SRAMs take 4 x 0.2845 + 4 x 0.1907 = 1.901 mm²
(``sky130_sram_2kbyte_1rw1r_32x512_8`` is 683.1 x 416.5 um,
``sky130_sram_1kbyte_1rw1r_32x256_8`` 479.8 x 397.5 um).

The SRAMs stand in two rows along the north and south edges, ordered west to
east by the data flow. A spine of standard cells runs between the rows from
the IQ pins in the west to the spectrum pins in the east.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Position, west to east
     - North row (orientation R0)
     - South row (orientation MX)
   * - 1
     - C0
     - C1
   * - 2
     - W
     - F256
   * - 3
     - F128
     - F64
   * - 4
     - AI
     - AQ

Both macro types have the write port (``din0``, ``wmask0``, ``addr0``,
``csb0``, ``web0``, ``clk0``) and most of the read address on or near the
bottom edge in R0 (``addr0`` and the write controls partly up the west side,
``addr1`` partly up the east side), and ``dout1`` along the top edge. The north row therefore stands
in R0 and the south row is mirrored (MX), so that every input pin but four
faces the spine where its driver stands. The four that do not (``csb1``,
``clk1`` and ``addr1[0]`` and ``addr1[1]`` of the 2 kbyte macro, ``csb1``,
``clk1`` and ``addr1[0]`` of the 1 kbyte one) sit at the outer edge's east
corner.

``dout1`` faces the outer channel. The register of each read data bit, the
gates in front of it and the wrapper's read strobe register are placed beside
their pin in the first rows of the outer channel before global placement
(``flow/sram_edge.tcl``), found by tracing each ``dout1`` net to its
register. The half-cycle read then has only a few microns of wire, and each
register's output has a whole cycle to reach the logic in the spine. Every
other SRAM input gets a ``buf_4`` beside its pin, and every tie cell on an
SRAM input is moved beside its pin, so that no input is driven from more
than 50 um away. The
outer channels carry soft placement blockages, so that global placement puts
no logic there and they hold only the read registers, their clock taps and
repair buffers.

The kit SRAMs' met4 pins are not centred on met4 tracks. The detailed
router leaves such a pin at its centre and turns onto the track just
beyond it, and where the turn stands under the met4 spacing from the pin's
edge and reaches past the pin's side, the pin, the wire and the turn
enclose a notch of one net's metal (at F64's ``din0[28]``: 0.25 um high,
0.04 um wide), which the router marks as a spacing fault and cannot clear,
since every route it tries leaves the pin the same way. After each
detailed route, the ECO and the trunk route stage fill every metal spacing
marker whose only source is one net, whose narrow side is under the
layer's spacing and whose long side is at most the layer's pitch, with the
marker's rectangle as a patch of that net's wire (``flow/notch_fill.tcl``);
the ECO's repair pass also fills the routing stage's notches before it
routes. Metal over such a notch joins shapes of one net and changes no
connection. Every other marker still stops the stage, and a session of its
own checks each filled place with the router's checker
(``flow/route_check.tcl``; ``make route-check``, with its bad case
``make route-check-bad``).

Every macro has a channel of at least 60 um on each side, and none abuts the
core edge. A row is 2,326 um of macros plus five channels, which fits the
core width. The trigger logic sits at the north end of the spine, under the
channel between C0 and W whose mouth holds the trigger pins, and the ring
and test logic at the south end.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Edge
     - Layer
   * - ``iq_*``
     - west
     - met3
   * - ``spec_*``
     - east
     - met3
   * - ``trig_*``
     - north
     - met2
   * - ``ring_*``, ``scan_*``, ``rst_*``, ``clk_core``, ``clk_ring``
     - south
     - met2, clocks on met4

An output whose last register drives nothing but its port stands at its pin:
the register is fixed beside the pin before global placement
(``flow/port_registers.tcl``), so the port net is a few microns long and the
wire from the logic ends on the register's input, which has the whole cycle.
Of the outputs only ``trig_done`` qualifies. Its register sat beside the
averager in release 1.0 and drove 1.7 mm of wire to the trigger pins. The
other output registers also feed logic of their own and stay with it; their
port nets are buffered by the placement repair like any other net, within
the wire-length bound below.

Wire length
~~~~~~~~~~~

Every repair in the flow (placement, tree step, global route and the ECO)
splits every net whose Steiner distance from driver to load is longer than
a wire-length bound of 900 um, which you set with ``ZFFT_MAX_WIRE_LENGTH``
in the flow settings (``flow/config.mk``, applied by ``flow/repair_bound.tcl``
and ``flow/eco.tcl``). The bound exists because a
driver cannot meet the 0.6 ns transition limit at ss_100C_1v60 through an
arbitrary length of wire, and the resizer's own split length rests on the
platform's wire resistance, about half that of the kit's maximum extraction
rules. On met1 and met2 those rules give 1.665 ohm/um, and release run 1.0's
sign-off extraction carried 0.165 fF/um on the same layers at the block's
routing density. A wire of length L then has R = 1.665 L ohm and
C = 0.165 L fF, and its Elmore delay to a buf_8 input (6.9 fF) at the far
end is R (C/2 + 6.9 fF). The transition at the far end is the driver's
Liberty transition at the wire's load, widened by the wire's own RC. The
table gives both for the kit's buffers, as OpenSTA computes them at
ss_100C_1v60 on a 40-segment RC ladder with a 0.5 ns transition at the
driver's input.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 14 12 12 12 12

   * - Wire (um)
     - R (ohm)
     - C (fF)
     - Elmore (ns)
     - buf_8 at its pin (ns)
     - buf_4 at the load (ns)
     - buf_8 at the load (ns)
     - buf_16 at the load (ns)
   * - 600
     - 999
     - 99
     - 0.056
     - 0.277
     - 0.479
     - 0.295
     - 0.211
   * - 900
     - 1,498
     - 149
     - 0.122
     - 0.393
     - 0.713
     - 0.449
     - 0.332
   * - 1,000
     - 1,665
     - 165
     - 0.149
     - 0.431
     - 0.795
     - 0.507
     - 0.380
   * - 1,200
     - 1,998
     - 198
     - 0.212
     - 0.505
     - 0.967
     - 0.632
     - 0.488

The bound is the length over which a buf_8, the middle of the kit's buffer
range, still reaches its load within 0.48 ns, which is the limit less the
ECO's slew margin of 20%. That length is 950 um of routed wire. On the
release run 1.0's routed block, 90% of the two-pin nets with pins over 150 um
apart were routed within 1.05 times their pin distance, so the bound on the
Steiner distance is 950 / 1.05, rounded down to 900 um. The resizer sizes
each new repeater to its load, so a segment at the bound gets a buf_8 or a
larger buffer. Note that 1% of those nets were routed at 1.7 to 2.0 times
their pin distance, around an SRAM (``net24705`` runs 1.9 times its pin
distance around ``u_c1_ram``). The bound does not cover them, and the ECO's
recheck pass repairs them on the routed wires' extraction.

Power grid
----------

Signals and clocks use met1 to met4. The standard-cell rows have met1 rails.
The block's supply pins are vertical met4 straps, 1.6 um wide at a pitch of
27.14 um, ``VGND`` at x = 19.09 + 27.14 k and ``VPWR`` 13.57 um east of each,
and the chip's met5 grid lands on them. The kit SRAMs can only be supplied
from above, because their met3 and met4 rings are fenced by obstructions on
every side. Each SRAM therefore gets horizontal met5 straps over it, which
land on its met4 ring and, 40 um into the channels on both sides, on the
block's met4 straps. They follow the assumed chip met5 tracks: 1.6 um wide, a
pitch of 27.2 um for each net, ``VPWR`` centred at y = 5.44 + 27.2 k and
``VGND`` at y = 19.04 + 27.2 k in block coordinates. These are the only met5
shapes in the block (``flow/pdn.tcl`` draws them across the core and
``flow/met5_trim.tcl`` keeps only the pieces over the SRAMs).

Static IR drop is judged at most 2% of each rail at the typical corner on the
workload's activity, with the feed points at the crossings of the assumed chip
met5 straps with the block's met4 straps. Each SRAM is charged 6 mW on top of
its Liberty power, which only tightens the check.

Clock structure
---------------

``clk_core`` drives about 6,100 sinks: 5,104 registers behind 22 clock gates,
981 free registers and the 16 SRAM clock pins. Its tree is built top down
by ``flow/cts_trunk.tcl`` in three parts, and the tree builder of the flow is
not run.

Trunk. The pin is at the middle of the south edge. A ``clkbuf_16`` at the
pin drives the met4 run north to the centre of the spine. There four
buffers, one for each quarter of the spine, drive to the quarters' centres.
At each quarter's centre a buffer for each of its own quarters drives on to
that quarter's centre, the branch point. Every span of one level has the
same length, so the taps are equal by construction: 930 um from the pin to
the centre, 915 um to a quarter's centre, 457 um to a branch point and
229 um to a grid cell's centre. The trunk is every net from the pin down to
the taps' inputs. Its nets carry twice the default width and spacing on met3
and met4 through routing and the ECO, and no delay cell is used.

Trunk route. On sky130hd's tracks the router puts a met1-to-met2 via on a
met1 track (y = 0.17 + 0.34k um) and a met2-to-met3 via on a met3 track
(y = 0.34 + 0.68k um), which never meet, so a trunk routed from met1 leaves
a piece of met2 at every pin. The trunk route stage (``flow/trunk_clear.tcl``,
``flow/trunk_route.tcl`` and ``flow/trunk_mend.tcl``) therefore routes the
trunk again from met3 up after the ECO, and the GDS is made from its
result (``ZFFT_TRUNK_ROUTE=1``, the default since release 1.2; 0 makes it
from the ECO's result, as in release 1.1). It first routes again every
other net that holds met2 or met3 within 0.7 um of a trunk pin, met1 over
the pin itself, met3 in a corridor along each trunk cell's row (6 um past
the cell on both sides and half a row above and below) or met4 over the
cell, around those windows, and repairs their antennas. The corridor is
there because every trunk buffer's pins lie 1.0 to 2.03 um from the
nearest stripe, so a trunk crosses a stripe a few um from its pin, and it
can cross only on met3 between the supply vias' met3 pads, two rows apart
on each stripe: it may have to turn beside the pin. With windows of
0.7 um only, one marker at such a crossing stayed on the release 1.2
attempt; with the corridors the trunk route left none on the same ECO
result (run record "Release 1.2 attempt"). Corridors on met4 too left no
met4 between the buffers at the spine's centre, and global routing
overflowed there. Then it
routes the trunk nets alone with met3 as the lowest layer, so that the vias
stack over each pin. That route uses twice the default width and the
default spacing on met3: at twice the spacing too, the via stacks of the
buffers that stood together at a quarter's centre and the supply grid's
met3 pads left no legal path. On met4 its spacing is 0.45 um, the layer's
0.3 um and the difference between the trunk's and the default half width.
A trunk wire ends half its width (0.3 um) past its last via, and the
router's path search keeps the spacing at such an end as for a
default-width wire (0.15 um): at the default spacing, a trunk that climbed
to met4 on the first met4 track past a stripe, 0.58 um from the stripe's
edge, ended 0.28 um from it, and routing that trunk again put it back.
The trunk's antennas are repaired by diodes after the trunks' last route,
and the session refuses any trunk met3 or met4 that lies under the
layer's spacing from a supply wire anywhere in the block, found by query
of the database (``make trunk-supply-check`` checks the final database).
In that session every net
is held to met3 and met4, so the router cannot move another net out of a
trunk's way. A third session therefore keeps the trunks as they are,
their wires detached from their nets while the routers run and hidden
behind blockages of their own shapes, and routes
the other nets of the remaining markers and antenna violations again on
every layer. Any router marker, antenna violation, trunk wire off met3
and met4 or trunk under the spacing from a supply wire stops the stage, and its result is extracted and counted for slew
and capacitance as the ECO's is.

Trunk buffer sites. A pin under a met4 supply stripe has no via stack to
met4 at all, so the tree step places each trunk and tap ``clkbuf_16``
where its signal pins stand 1 um clear of every met4 stripe
(``ZFFT_TRUNK_STRIPE_CLEARANCE``), at the nearest such site within 40 um,
and fixes it there. The stripes are 1.6 um wide at a pitch of 13.57 um, so
only a few sites in each gap qualify, and buffers that share a branch
point would stand in the same few columns, their via stacks close on met3:
on the trunk stripe trial the trunk route's 47 markers gathered at the
quarters' centres. So the buffers at each branch point (the spine's centre,
a quarter's centre, a quarter of a quarter's centre, and the ``clk_ring``
centre) stand 12 um along each axis from it towards the loads they drive,
or half-way where those are nearer (``ZFFT_TRUNK_SPREAD``). Two buffers of
one point then lie 24 um apart across the stripes, in different gaps. The
moves of one point's buffers are mirror images, so each branch gains as
much wire before its buffer as it loses after it.

Taps and leaves. The spine is divided into an 8 x 8 grid of cells, 348 by
109 um. At each branch point a buffer for each of its four grid cells
drives to the cell's centre, where one or more taps drive the leaf cells
of that grid cell. A leaf cell drives at most 12 sinks within 100 um and 0.036 pF: a
copy of the sinks' clock gate (``sdlclkp_4``) for gated registers, a
``clkbuf_4`` for free registers, and a ``clkbuf_4`` beside each SRAM clock
pin. The two leaf cells have nearly the same delay at the same load, so
every sink is six cells from the port. A tap drives at most 0.14 pF, so a
dense grid cell has several taps side by side. Both limits keep the clock
pins within 150 ps at ``tt_025C_1v80`` with margin: with 0.042 and 0.16 pF,
route run 8 left 11 of 6,263 clock pins at up to 150.29 ps, and release runs
1.1, 1.2 and 1.4, with these limits, none.

Outer channels. The read registers and the ``clk1`` pins beyond the macro
rows hang from an outer tap in the outer channel of their macro. A buffer
at the mouth of the channel east of the macro drives the tap, and is driven
by its own buffer at the nearest quarter's centre, so these sinks are six
cells from the port too. The channels east of W and F256 lie at the spine's
centre, 696 um from either quarter's centre, and those east of C0, C1,
F128 and F64 only 125 um from theirs, so their outer sinks arrive up to
0.16 ns apart.

A leaf group is split from its gate's registers by halving along the
longer side, and divided into equal shares at the last step, so that leaf
loads are alike. After the tree, taps and leaves with few loads, which
would clock their sinks up to 0.3 ns before the rest, take a smaller size
where that makes their sinks later and keeps them ahead of the median
arrival and within the transition limits (``flow/post_cts.tcl``). A
smaller cell is not always slower at a light load, so this removes only
part of that spread. ``clk_ring`` drives 178 sinks of the ring logic in
the north half of the spine. Its root at the pin drives the met4 run to
the spine's centre, where a buffer for each of the ring's taps drives it:
four cells from the port.

Stage budget
~~~~~~~~~~~~

The budget below is computed from the kit's Liberty at ``ss_100C_1v60`` by
``scripts/clock_budget.py`` (``make clock-budget``). Wire capacitance per
micron is fitted to the sign-off extraction of release 1.0 at that corner:
0.146 fF/um on met4 and 0.167 fF/um on met3 at twice the default width,
0.172 and 0.187 fF/um at the default width. Each stage's delay and output
transition are read from the cell's tables at its input transition and
load, and the wire's Elmore delay is added. The last column applies the
grade's late clock-cell factor, which sign-off applies to timing but not to
the insertion delay target.

.. include:: clock_budget.rst

The latest sink is about 2.7 ns from the pin at ``ss_100C_1v60`` against the
3.5 ns limit. The floorplan alone allows about 1.7 ns: the farthest sink is
3.5 mm of wire from the pin, the fastest repeated ``clkbuf_16`` span on met4
within the 0.35 ns clock transition covers it at about 0.36 ns per mm, and
one leaf stage follows. The tree spends the difference on fan-out to about
1,200 leaf cells. The estimates on placement parasitics in the flow use the
platform's 0.215 fF/um for every clock net, so they read about 0.3 ns later
than this budget.

Insertion delay and skew are judged at ``ss_100C_1v60`` on extracted
parasitics without derates, and ``scripts/clock_report.tcl`` reports every
trunk segment's layer and width from the routed database and counts each
sink's stages against this plan: six for ``clk_core`` and four for
``clk_ring``. Sign-off also holds every clock pin to 150 ps of transition
at ``tt_025C_1v80``, about 0.2 ns at ``ss_100C_1v60``, which the leaf limit
keeps.

Scan
----

Every flip-flop is a scan flip-flop, swapped in after the floorplan
(``flow/scan_replace.tcl``), and the eight chains are stitched by location
after global placement (``flow/scan_stitch.tcl``): chains 0 to 6 on
``clk_core`` and chain 7 on ``clk_ring``. No chain crosses a domain, and none
ends on a synchronizer's first stage. The clock gates' test enable is
``scan_en``, so every gated register shifts.

Verification
------------

The reference model (``model/``) computes every output bit for bit from the
arithmetic above, and replays each bench program clock by clock against the
interface's acceptance rules, handshake and acquisitions. Its FFT is checked
against ``numpy.fft`` on tones. ``model/gen_cases.py`` writes the bench's
stimulus and expected results into ``tests/cases/``, and ``tests/run_bench.sh``
fails if the committed cases differ from what it writes.

The self-checking bench (``tb/zfft_tb.sv``) is written from this
specification and the interface specification. It loads the configuration and
the window through the ring, replays the schedule, and checks every trigger
decision two edges after the trigger, ``trig_armed``, ``trig_done``, every bin
of every readout, the outputs held while ``spec_ready`` is low, the outputs
during reset, and the status bit that every ring update returns in the next
pass. Its runs:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``single``
     - One record against the model
   * - ``average``
     - Coherent averaging over eight records with irregular sample gaps and
       varied fractions; two single-record acquisitions at full scale (a
       clipped tone with one period per record under a flat window, and the
       resampler's largest overshoot at f = 128)
   * - ``holdoff``
     - Triggers on consecutive clocks against holdoffs of 1,000, 5, 0 and
       1,500; a trigger stamped 6 samples inside a holdoff of 256 and decided
       after the count has passed E, rejected
   * - ``late_triggers``
     - Pre-trigger depth 0 and 999, late back-to-back timestamps, the ring
       window's edges (r = 1,001 and -513 rejected, 1,000 and -512 taken),
       S = 0 and 1, the queue full (DR-4)
   * - ``acq_short``
     - Record counts 1 and 2 at the maximum trigger rate, ``spec_ready`` low,
       stalling and high (DR-1)
   * - ``long_depth``
     - 80 records at the maximum rate and depth 999 (DR-2)
   * - ``core_reset``
     - A core reset in mid-traffic, sample 0 and a trigger on the first edge
       after it, the stimulus counter restarted (DR-6); a ring update during
       the core reset, ignored with status 0, also at the first ``clk_ring``
       edge after a release under ``scan_mode``
   * - ``ring_reset``
     - Ring resets after odd and even numbers of updates and with an update in
       flight, ``clk_ring`` at 50 ns, the full window load (DR-7)
   * - ``window_write``
     - A window write during a maximum-rate acquisition, an update ignored
       while busy with status 0 (DR-8); an acquisition of 100 records aborted
       by clearing ``enable`` and a new one with new settings; ``enable``
       cleared with a readout pending
   * - ``workload``
     - Acquisitions of 32 and 64 records at exactly the maximum trigger rate;
       prints ``FIGURE clocks_per_spectrum`` and ``FIGURE fft_points``

The bench checks every readout against the model's readout order, bin by bin
through ``spec_index``, and ``trig_armed`` exactly one edge after the transfer
of bin 255. Further runs cover the readout and the three rules that release
1.4 mends:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``readout_order``
     - The last bin and ``trig_armed``; ``spec_ready`` held low on bins 508
       to 1, across the step from 511 to 0; triggers taken one edge before
       and at the edge that transfers bin 255, refused, and one an edge
       later, accepted; five back-to-back acquisitions of one record
   * - ``readout_reset``
     - Core resets with the readout held at bins 256, 356, 510, 0 and 144,
       each followed by a sample, a trigger and ``spec_ready`` on the first
       edge after it; the next readout starts at bin 256
   * - ``ring_reset_write``
     - A ring reset while a taken window write waits behind a full queue,
       then an update with ``enable`` 0 and no write, status 1; a later
       record shows the written coefficient
   * - ``ring_reset_two_writes``
     - As ``ring_reset_write``, with a window write in the later update too;
       ``trig_armed`` stays high until the first write is done, and both
       coefficients show
   * - ``abort_queue``
     - Four records at depth 0 and r = 1,000, an abort, then depth 999; a
       trigger at r = 1,000 while the aborted records are queued, rejected,
       and the same trigger after they are read, accepted
   * - ``core_reset_update``
     - Ring updates at the first to fourth ``clk_ring`` edges after
       ``rst_core_n`` falls, status 1, 1, 0 and 0; the first two applied
       when the core leaves reset
   * - ``core_reset_boundary``
     - Core resets on 32 successive clocks from the earliest start of the
       second of two queued records, so that its first sample is at every
       place between the ring and the FFT when ``rst_core_n`` falls; after
       each, a trigger refused on the first edge and one record read out
       whole (DR-6)

Runs other than ``ring_reset`` and ``workload`` clock the ring at 20 ns to save
simulated time, which the ring's asynchronous design allows. ``workload`` keeps
the functional 50 ns, because its activity gives the power figure. ``tests/aligner/`` runs the
trigger aligner with a 12-bit counter through seven wraps (DR-5).

``make mend-bad`` undoes each of release 1.4's three mends alone in a copy of
the RTL, and the runs that cover it must fail first on the fault's error. The
synchronizer of the core's reset is covered only through the edges at which
updates are refused. The fault that it mends, three ``clk_ring`` endpoints
sampling an asynchronous level through separate paths, needs real delays,
which a zero-delay simulation does not have; sign-off's crossing check
covers the structure instead. ``make reset-bad`` leaves the window
multiplier's product valid flags out of the core reset in a copy of the RTL,
and ``core_reset_boundary`` must fail first on a spectrum bin.

Size
----

N is 512, the planned figure. The cells were counted at the first synthesis of
the full RTL. The generic count (Yosys ``synth``, before technology mapping)
is the steadier measure by unit, because the mapped count moves with the
mapping script.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Planned cells
     - Generic cells
   * - FFT (nine stages, 63 words of register delay, four rotators, twiddle
       tables)
     - 24,000
     - 31,595
   * - Farrow resampler
     - 4,500
     - 10,531
   * - Window multiplier
     - 3,000
     - 3,586
   * - Trigger aligner and record queue
     - 2,500
     - 2,055
   * - Averager and readout
     - 2,500
     - 1,077
   * - Capture ring and record reader
     - 1,500
     - 1,093
   * - Configuration ring and crossing
     - 1,200
     - 276
   * - Total
     - about 39,000
     - 50,219

Mapped to sky130hd by the flow's synthesis (``ABC_AREA = 1``, no adder map,
``-noabc``), which favours short paths built of small cells, the block has
82,271 cells and 0.489 mm² of standard cells. The area is what the floorplan is
sized from, and it is within 2% of the planned 0.50 mm². The count is below the
size check's ceiling of 1.5 times the specification's 80,000 cells. N = 256
would drop the L = 8 rotator, one butterfly stage and half of the register
delays, less than a tenth of the cells by the generic count, which is far less
than the spread that the mapping script alone causes, so N stays at 512.

At the frozen RTL, with both enable flops kept out of synthesis (an enable
becomes a mux ahead of a plain flop), the flow maps 84,263 cells and
0.482 mm² of standard cells.

RTL freeze
----------

The RTL was frozen at commit 056b9d6. After the freeze an RTL change needs a
reason from a report, a review or a failing test, and the commit that makes it
gives that reason.

One change followed, in commit 51eb2dc: sign-off's rtl check of the first
full pass found the bits of the two longest FFT delay lines and of the
trigger aligner's start queue named differently in the netlist and in the
RTL, because synthesis had widened these unpacked arrays into memories of
fewer, wider words. They are packed arrays now, with the same behaviour (the
bench passes all ten runs), and the rtl check passes on the new netlist. At
this RTL and the committed flow settings the flow maps 84,390 cells with
0.481 mm² of standard cells, and 46% starting utilization gives a core of
2,786.68 x 1,857.76 um and a die of 2,797.72 x 1,868.64 um.

Release 1.4 changes the RTL in three places, for failing directed tests and
for the crossing of ``rst_core_n`` into the ring side: the configuration
handshake against a ring reset, rule 4 for an acquisition's first record, and
the ring side's synchronizer of the core's reset (interface specification,
sections Resets, Triggers and Configuration ring). It also takes release
1.3's readout order into the RTL. Release 1.4 is a new run of the whole flow
on this RTL: it maps 84,819 cells, and 46% starting utilization gives a core
of 2,787.60 x 1,857.76 um and a die of 2,798.64 x 1,868.64 um (release run
1.4).

Release 1.3 ECO
---------------

Release 1.3 changed the readout order (section Averager) as an ECO on the
signed-off release 1.2. Release 1.4 takes the change into the RTL and is laid
out anew, so make no longer runs this ECO. Its patches and scripts stay in
the tree (``eco/``, ``flow/eco_patch.py``, ``flow/functional_eco.tcl``,
``scripts/eco_sources.sh``, ``mk/eco.mk``, ``mk/eco_bench.mk`` and
``signoff/zfft_eco.toml``), outside the build and CI, and run at commit
84d3115, which includes both make files. The description below is of that
commit. The base's RTL, constraints and flow scripts were
unchanged, so make rebuilt release 1.2's routed database from them. The
change is two patches, ``eco/readout_order_rtl.patch`` on the RTL and
``eco/readout_order_bench.patch`` on the bench and the reference model, which
make applies to a copy in ``build/eco/src``. The ECO has its own sign-off
configuration, ``signoff/zfft_eco.toml``, with the same limits.

Finding the change
~~~~~~~~~~~~~~~~~~

The patched copy is synthesized with the base's synthesis settings, and
``flow/eco_patch.py`` compares the two netlists register by register.
Registers, macros and ports keep their names in both. Synthesis maps the flat
netlist afresh for any change, so a structural comparison finds 2,535 of the
6,295 registers different. The script therefore computes each register
input's function from the cells' Liberty functions on 32,768 random vectors of
the leaves (register outputs, ports and macro outputs), in both netlists and
in the routed database. Five registers differ:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Register
     - Change
     - Form in the database
   * - ``u_averager.read_bin[8]``
     - Reset value 0 to 1
     - Cell swapped
   * - ``u_averager.spec_index[8]``
     - Reset value 0 to 1
     - Cell swapped
   * - ``u_averager.spec_index_next[8]``
     - Reset value 0 to 1
     - Cell swapped
   * - ``u_averager.reading``
     - Stops after bin 255
     - An inverter added on one input of the bin compare
   * - ``u_averager.readout_done``
     - Pulses after bin 255
     - A new index compare on one input of the base's gate

Random vectors can show a difference but cannot prove that two functions are
equal. The sign-off command's equivalence check proves the patched database
against the patched netlist register by register, so a change that the vectors
missed fails there.

Applying the patch
~~~~~~~~~~~~~~~~~~

For each changed input pin, the script walks back from the register through
the buffers that drive only that path. Where it meets a gate of the same kind
as the patched netlist's gate there, it keeps the gate and its buffers and
works on the gate's inputs in the same way, so only the inputs whose function
differs are changed. Elsewhere it copies the pin's fan-in cone from the
patched netlist, gate by gate, and stops at every net whose function the
database already computes, taking the nearest such net. Gates that drive
nothing afterwards are swept, with their antenna diodes. For this patch the
walk keeps the base's gates and the three buffers (1.1 mm) between the
spectrum index registers and ``readout_done``, and adds two gates. A first
version copied the cones whole: it added six gates and, to cover the 1.1 mm,
nine buffers, and left the path from the ``spec_ready`` input 0.036 ns of
setup slack, where release 1.2 has 1.224 ns (run record "Release 1.3 ECO
trials").

A register whose reset value changes needs the other kind of flip-flop,
because sky130hd's reset and set flip-flops are different cells with
different pins (``RESET_B`` and ``SET_B``). The register is swapped in place
for the scan flip-flop with set at the same drive (``sdfstp`` for
``sdfrtp``). It keeps its clock, data, scan and reset nets and its place in
the scan chain, and takes the patched netlist's name. The other form, a reset
flip-flop holding the inverted bit, keeps the cell but adds an inverter at the
output and one in the scan path, and its register would not match the patched
netlist.

``flow/functional_eco.tcl`` places each new gate at the median of the pins
that it connects to and legalizes the new and swapped cells with every base
cell locked. The new nets alone are then repaired to the wire-length bound
and the slew limit, every other net held by ``dont_touch``; for this patch
the repair changes nothing. Only the nets whose pins changed or moved are routed again. The
clock trunks are held out of the router's reach: each trunk wire is detached
from its net, its shapes stand as blockages, and it is attached again after
routing; the stage stops if a trunk shape has changed. Antenna violations on
the new wires get a diode beside each gate pin in violation, legalized the
same way, because ``repair_antennas`` faults on this database. Fill,
extraction with the kit's rules, the slew and capacitance count at ss, the
finishing steps, the GDS and the hand-off views (version 1.3) follow.

Targets
~~~~~~~

The ECO's own targets follow from the patch and stand as goals in its
sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Figure
     - Target
     - Derivation
   * - ``cells_added``
     - at most 8
     - Two gates and three swapped flip-flops, and at most three antenna
       diodes on the new wires
   * - ``cells_removed``
     - at most 3
     - The three swapped flip-flops; the sweep finds nothing on release 1.2's
       database, because the replaced inputs' drivers have other loads
   * - ``cells_resized``
     - 0
     - No base cell is repaired
   * - ``cells_moved``
     - 0
     - Every base cell is locked
   * - ``nets_rerouted``
     - at most 64
     - The 22 nets whose pins change or move, and the neighbours that the
       detailed router moves to clear its markers. The trial on release 1.2's
       database at 6 threads moved 31 (53 in all, against a first bound of
       44 that allowed 22); the bound leaves a fifth for another thread
       count
