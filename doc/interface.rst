Interface of the zoom-spectrum block
====================================

The block ``zfft`` takes complex samples from the zoom down-converter, cuts a
record of N = 512 samples out of its capture ring for every accepted trigger,
resamples the record to the trigger's fractional position, windows it,
transforms it and adds the spectrum into the averager. After the last record of
an acquisition the averaged spectrum is read out in ascending frequency order,
from the lowest frequency of the zoom span up. This
document gives what you see at the ports, cycle by cycle, in enough detail to
verify the block from it. The arithmetic of the data path is given in the
plan's section "Data path arithmetic", and the reference model follows both.

This document describes release 1.4. The changes from earlier releases are
listed in the integration notes.

Timing words used below: an *edge* is a rising edge of the named clock, and a
signal is *taken at edge e* when the block samples it there. An output
*changes after edge e* and is seen by the environment at edge e+1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 83.3 MHz in functional mode.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Reset of the core domain, active low. Asserts asynchronously,
       released through a two-flop synchronizer.
   * - ``iq_valid``
     - in
     - 1
     - ``clk_core``
     - A sample is present. Never high at two consecutive edges.
   * - ``iq_i``, ``iq_q``
     - in
     - 16 each
     - ``clk_core``
     - In-phase and quadrature parts, two's complement.
   * - ``trig_valid``
     - in
     - 1
     - ``clk_core``
     - A trigger is present.
   * - ``trig_count``
     - in
     - 48
     - ``clk_core``
     - Trigger timestamp T, in samples, on the block's sample count.
   * - ``trig_frac``
     - in
     - 8
     - ``clk_core``
     - Fractional part f of the trigger position, in 1/256 of a sample.
   * - ``trig_armed``
     - out
     - 1
     - ``clk_core``
     - The current acquisition takes triggers.
   * - ``trig_accepted``
     - out
     - 1
     - ``clk_core``
     - One-cycle pulse for each accepted trigger.
   * - ``trig_done``
     - out
     - 1
     - ``clk_core``
     - One-cycle pulse when the acquisition's averaged spectrum is complete.
   * - ``spec_valid``
     - out
     - 1
     - ``clk_core``
     - A bin is offered.
   * - ``spec_bin``
     - out
     - 64
     - ``clk_core``
     - I sum in bits 63:32, Q sum in bits 31:0, two's complement.
   * - ``spec_index``
     - out
     - 9
     - ``clk_core``
     - Bin number k, 0 to 511, offered from 256 to 511 and then from 0 to 255.
   * - ``spec_ready``
     - in
     - 1
     - ``clk_core``
     - The trace detector takes the bin.
   * - ``clk_ring``
     - in
     - 1
     -
     - Configuration ring clock, 20 MHz, asynchronous to ``clk_core``.
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Reset of the ring domain, active low, asynchronous assert,
       synchronized release.
   * - ``ring_sdi``
     - in
     - 1
     - ``clk_ring``
     - Serial data into the ring's shift register.
   * - ``ring_shift``
     - in
     - 1
     - ``clk_ring``
     - Shift the register by one bit.
   * - ``ring_update``
     - in
     - 1
     - ``clk_ring``
     - Load the held copy from the shift register and hand it to the core.
   * - ``ring_sdo``
     - out
     - 1
     - ``clk_ring``
     - Serial data out, the register's last bit (the status of the last
       update, then the field bits).
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable. Low in functional mode.
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode. Low in functional mode.
   * - ``scan_in``
     - in
     - 8
     - both
     - Scan chain inputs. Chains 0 to 6 are on ``clk_core``, chain 7 on
       ``clk_ring``.
   * - ``scan_out``
     - out
     - 8
     - both
     - Scan chain outputs. Low until scan insertion.

All outputs on ``clk_core`` and ``ring_sdo`` come straight from flip-flops.
``trig_valid``, ``trig_count`` and ``trig_frac`` go straight into flip-flops.

Resets
------

A reset of one domain alone is allowed at any time, also in mid-traffic.
Each reset must stay low for at least one period of its own domain's clock.

Core reset
   While ``rst_core_n`` is low, and until the core leaves reset, no port on
   ``clk_core`` takes a transfer: samples, triggers and ``spec_ready`` are
   ignored, and ``trig_armed``, ``trig_accepted``, ``trig_done`` and
   ``spec_valid`` are low. If ``rst_core_n`` is high at edges n and n+1 and at
   every later edge, the core leaves reset after edge n+1, and edge n+2 is the
   first edge that takes a sample or a trigger. A core reset clears the sample
   counter, the holdoff, the record queue, every record in flight, the
   acquisition and any readout, and the next readout starts at bin 256. It
   returns the core's configuration to its
   defaults (below), so triggers are rejected until an update that sets
   ``enable`` is taken. It does not touch the ring domain. The window
   coefficients are kept in their SRAM. An update whose request is still high
   when the core leaves reset, a waiting window write included, is taken again
   with all its fields.
   The sample counter restarts at 0 with the first sample taken after the
   release. ``rst_core_n`` is the reset of the whole ``clk_core`` domain, so the
   down-converter's counter restarts with it and timestamps stay aligned.

Ring reset
   While ``rst_ring_n`` is low, and until the ring domain leaves reset (the same
   two edges of ``clk_ring`` as above), ``ring_shift`` and ``ring_update`` are
   ignored and ``ring_sdo`` is low. A ring reset clears the shift register and
   the update request only. The held copy, the core's configuration and the
   acknowledge synchronizer are left alone. An update whose request was already
   taken by the core completes in the core. One that was not yet taken is lost.
   The ring side stays busy until the core's acknowledge, seen through its
   synchronizer, is low again, so the handshake can never lose an edge. A
   taken window write that still waits for the queue is performed as usual,
   although its request has fallen. The ring side may take the next update
   meanwhile, and the core takes that one only after the write is done, so
   both are applied in order. A core reset before the write clears it.

Defaults after a core reset: enable 0, holdoff 0, pre-trigger depth 0, record
count 1, no window write pending.

In a two-state simulation (Verilator, for example), the core's reset must
fall after time zero. Start with ``scan_mode`` and ``rst_core_n`` high and
take ``rst_core_n`` and then ``scan_mode`` low before the first clock edge,
as the testbench does. The FFT's delay-line address
registers are clocked only while samples move, so they take their reset
values from the asynchronous reset alone, and a simulator runs that reset
only on a falling edge. Without the edge they keep the simulator's start
value of zero, and the three delay lines read and write address 0 at the
first sample. The word read there belongs to no valid spectrum and is
discarded, but the assertion ``ports_apart`` in the SRAM wrappers stops the
run, as it does for any read and write of one SRAM address at one edge. In
silicon the reset acts by its level, and a four-state simulation sees it
fall from the unknown start value, so the delay lines never meet on one
address there.

Configuration ring
------------------

The ring is an 86-bit shift register ``sr[85:0]`` on ``clk_ring``. At an edge
with ``ring_shift`` high, ``sr`` becomes ``{sr[84:0], ring_sdi}``. ``ring_sdo``
is ``sr[85]``. Bits 84 to 0 hold the fields below, and bit 85 is the status of
the last update. A controller shifts 86 bits for each update: one pad bit,
then the fields from top to bottom, most significant bit first, so that the
pad bit ends in bit 85 and ``enable`` in bit 84.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Use
   * - 85
     - status
     - Loaded at every edge with ``ring_update`` high: 1 if the update was
       taken, 0 if it was ignored. It shifts like the other bits, so it is the
       first bit read out in the pass after an update. A shift at the update's
       edge moves bits 84 to 0 as usual.
   * - 84
     - ``enable``
     - Triggers are accepted only while set. Takes effect in the core as soon
       as the update is taken.
   * - 83:52
     - ``holdoff``
     - Samples from one accepted trigger to the next that can be accepted.
       Values below N/2 = 256 act as 256.
   * - 51:42
     - ``depth``
     - Pre-trigger depth D in samples, 0 to 999 usable (see the acceptance
       rule). The record starts D samples before the trigger.
   * - 41:26
     - ``records``
     - Records per acquisition, less one (0 gives 1 record, 65,535 gives
       65,536).
   * - 25
     - ``window_write``
     - The update writes one window coefficient.
   * - 24:16
     - ``window_address``
     - Coefficient number, 0 to 511.
   * - 15:0
     - ``window_data``
     - Coefficient, unsigned, in units of 2^-16.

At an edge with ``ring_update`` high, the ring side idle and the core out of
reset, the held copy is loaded with ``sr[84:0]`` as it was before that edge (a shift at the same edge still
takes place). The ring side then raises its request. The core takes the held
copy at the rising edge of the request as its synchronizer gives it, raises its
acknowledge, and lowers it after the request falls (four-phase handshake, each
direction through a two-flop synchronizer). ``holdoff``, ``depth`` and
``records`` go into the core's configuration when the update is taken. They
are used by an acquisition from its first accepted trigger on (see
Acquisition). ``enable`` acts at once.

A window write is not performed while any accepted record is waiting in the
queue or being read through the window. The core performs it in the first cycle
in which no record is queued or being read, and only then raises its
acknowledge, so the ring side stays busy until the write is done. The write
applies to every record accepted after it, and to none accepted before it.
A record is read through the window for 13 edges after it leaves the queue,
so a waiting window write goes after the record of a trigger taken up to 12
edges after the last queued record left the queue, and before that of a
trigger taken later.
Because the update reaches the core through a synchronizer, a write whose
update ends less than 3 ``clk_ring`` periods plus 4 ``clk_core`` periods before
an accepted trigger can fall on either side of that trigger. During an
acquisition at the maximum trigger rate the window is busy from the first
record to the last, so a window write issued then applies from the next
acquisition on.

``ring_update`` is ignored, loads nothing and returns status 0 while the ring
side is busy (request high, or acknowledge seen high) and while the core is in
reset. An update is either taken whole or ignored whole. The ring side takes
``rst_core_n`` through a two-flop synchronizer on ``clk_ring``, so it sees the
port's level two edges late in both directions, also under ``scan_mode``.
Counting the first ``clk_ring`` edge after a change of ``rst_core_n`` as edge
1, an update at edge 1 or 2 after the fall is still taken and is applied when
the core leaves reset, and updates from edge 4 after the fall up to edge 2
after the rise are ignored. Edge 3 after either change goes either way if the
change comes within the synchronizer's setup time before edge 1, and
otherwise as edge 4. While ``clk_core`` runs, the ring side takes updates
again no earlier than the core itself leaves reset. An ignored update must be
repeated, and the status bit tells the controller so. An update with no window write is
acknowledged within 3 ``clk_core`` periods of its request arriving, so the
whole handshake takes under 8 ``clk_ring`` periods, well under the 86 shifts of
the next update.

Samples
-------

Every edge at which ``iq_valid`` is high takes one sample. The samples taken
after the core leaves reset are numbered 0, 1, 2 and so on; this number is the
sample's timestamp on the block's count, 48 bits wide. Sample n is written to
the capture ring at address n mod 1,024. The ring holds the last 1,024 samples.
``iq_valid`` must never be high at two consecutive edges. Fewer samples are
allowed (the block waits for the data that a record needs).

Triggers
--------

Every edge at which ``trig_valid`` is high takes one trigger with timestamp T
and fraction f. Triggers may be taken at consecutive edges. The trigger stands
for the position T + f/256 in samples. A trigger never stands before sample 0
of the current count, because the down-converter's counter restarts with the
core. The block does not check this. For a trigger taken at edge e, let K be
the number of samples taken up to and including edge e. ``trig_accepted`` is
high after edge e+1, so the environment sees it at edge e+2, and for no other
trigger.

A trigger is accepted when all of these hold at its decision:

1. ``enable`` is set and ``trig_armed`` is high (the acquisition has records
   left and no readout is pending).
2. Holdoff: no holdoff is active, or T - E >= 0, where E is the earliest
   acceptable timestamp. On each accept, E becomes T + max(holdoff, 256) and the
   holdoff becomes active. The holdoff stops being active once K reaches
   E + 1,024, after which no trigger earlier than E could pass rule 3 anyway.
   Differences are taken modulo 2^48 and read as signed.
3. Ring window: with S = T - D (the record's first sample), r = K - S lies in
   -512 <= r <= 1,000 (r taken modulo 2^48 and read as signed), and T > D as
   unsigned numbers, so that sample S - 1 exists. A record reads samples S - 1 to S + N + 1,
   so r <= 1,000 keeps sample S - 1 in the ring until its reading starts, with
   20 samples to spare, counting the wait behind records queued ahead of it
   (the holdoff of at least N/2 samples and the reader's N clocks per record
   keep the later records no closer to being overwritten than the first).
4. Queue: fewer than four accepted records are waiting or being read, and
   none for an acquisition's first record. A record leaves the queue when its
   reading ends, N clocks after it started. Only an aborted acquisition can
   leave records for the next one, whose first trigger is then rejected until
   they have all been read.

The rules are applied to each trigger in the order taken, and an accept in one
cycle updates E, the holdoff and the queue for the trigger decided in the next
cycle. D and the holdoff are the acquisition's values (see Acquisition).

Records
-------

An accepted record reads samples S - 1 to S + N + 1 from the ring and produces
N resampled, windowed samples for the FFT, one per clock. Its reading starts
when three conditions hold: the record ahead of it has been read, sample
S + N + 1 has been written to the ring, and the decision is at least two cycles
old. For a trigger taken at edge e whose sample S + N + 1 is taken at edge d,
the reading starts at edge max(e + 3, d + 1, s' + N), where s' is the start
of the record ahead of it. A trigger taken N edges after the start or later
no longer counts the record for rule 4. Records that are read back to back
take exactly N clocks each. The record
then passes the FFT and is added into the averager. Capture writes and record
reads never meet on one address in a cycle, because a record only reads samples
that were written before and are at least 20 samples away from being
overwritten.

Acquisition
-----------

An acquisition averages R = ``records`` + 1 records. It begins with its first
accepted trigger, whose decision uses the configuration held at that cycle;
``depth``, ``holdoff`` and ``records`` are copied then and used for every later
record of the acquisition, so an update during an acquisition applies to the
next one. ``trig_armed`` is high after reset as soon as ``enable`` is set. It
falls together with ``trig_accepted`` for the acquisition's R-th record, and
rises again after the readout has delivered bin 255, its last bin (if
``enable`` is still set): if bin 255 is transferred at edge x, ``trig_armed``
is high after edge x+1. A trigger taken at edge x or earlier is rejected by
rule 1, and a trigger taken at edge x+1 or later passes rule 1, although the
environment sees ``trig_armed`` high only at edge x+2. Clearing ``enable``
stops new triggers at once and lowers ``trig_armed``. ``trig_armed`` follows
``enable`` one edge later, so a trigger taken at the edge at which the core
clears ``enable`` is rejected, although ``trig_armed`` is still high after
that edge.

Clearing ``enable`` while an acquisition is open (at least one and fewer than R
records accepted) aborts it. Its records already accepted are still read and
added into the averager's memory, but the acquisition gives no ``trig_done`` and
no readout, and the next acquisition's first record overwrites the sums. E and
the holdoff stay as the last accepted trigger left them. Once ``enable`` is set
again, the next accepted trigger starts a new acquisition with the
configuration held at its decision. Clearing ``enable`` after the R-th record
has been accepted aborts nothing: the readout completes, and ``trig_armed``
rises after it only if ``enable`` is set again.

The first record of an acquisition writes its spectrum into the averager; each
later record adds to it. ``trig_done`` pulses for one cycle after the R-th
record's last bin has been written. The readout then starts.

Readout
-------

The averaged spectrum is offered in ascending frequency order over
``spec_valid`` and ``spec_ready``. After the down-converter, bins 256 to 511
are the negative frequencies, so the readout offers bin 256 first, then 257 to
511, then 0 to 255, and ends with bin 255. ``spec_index`` gives the bin number
k of the bin offered, and ``spec_bin`` holds that bin's sums. A bin is
transferred at each edge at which both are high. The step from bin 511 to
bin 0 is an ordinary step of the readout: the handshake and the stall rule
are the same there as anywhere else. While ``spec_valid`` is high and
``spec_ready`` is low, the outputs hold. ``spec_valid`` stays high from the
first bin until bin 255 has been transferred.
``spec_bin`` holds the sums of the FFT outputs of all R records for that bin,
each sum 32 bits, which cannot overflow (R <= 65,536 and each output is a 16-bit
value). After bin 255 is transferred, ``spec_valid`` falls and ``trig_armed``
rises as above. A core reset in mid-readout ends the readout (see Resets), and
the next acquisition's readout starts again at bin 256. The readout never meets the next acquisition's records,
because no trigger is accepted until it has ended.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Trigger within the holdoff
     - Rejected (rule 2); E is not changed.
   * - Triggers at consecutive edges
     - Decided in order; each accept sets E and the queue for the next.
   * - Trigger with the queue full
     - Rejected (rule 4).
   * - First trigger of an acquisition while records of an aborted one are
       queued or being read
     - Rejected (rule 4).
   * - Trigger with its record outside the ring window
     - Rejected (rule 3), including r = 1,001.
   * - Trigger during readout, or after the R-th record
     - Rejected, ``trig_armed`` is low.
   * - ``enable`` cleared during an acquisition
     - The acquisition is aborted unless its R-th record was already accepted
       (see Acquisition).
   * - Ring update during an acquisition
     - ``enable`` acts at once; ``holdoff``, ``depth`` and ``records`` apply
       to the next acquisition; a window write waits until no record is queued
       or being read, and applies to records accepted after it.
   * - Window write against a record reading the window
     - Never in one cycle; the write waits (see above).
   * - Readout against the next acquisition
     - The next acquisition's first trigger is accepted only after bin 255,
       the readout's last bin, has been transferred.
   * - Capture write against record read
     - Never one address in one cycle (see Records).
   * - ``ring_update`` while the handshake is busy or the core is in reset
     - Ignored, status 0.
   * - ``ring_update`` at edge 1 or 2 of ``clk_ring`` after ``rst_core_n``
       falls
     - Taken, status 1, and applied when the core leaves reset.
   * - Ring reset while a taken window write waits
     - The write is performed. A later update is taken and applied after it.
   * - Core reset during a handshake
     - If the request is still high when the core leaves reset, the core takes
       it as a new request and loads the held copy.
