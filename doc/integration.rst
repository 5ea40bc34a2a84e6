Integration notes
=================

``zfft`` is delivered as a hard macro with one flat level of standard cells and
eight kit SRAMs. This page lists what you need to place it in the chip, feed
it and drive its ports. The port behaviour is in the interface specification,
and the budgets and the floorplan in the plan.

Views
-----

``make views`` builds every hand-off view from a clean checkout into
``build/views/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``zfft.gds``
     - Layout, streamed with the kit's cells and SRAMs
   * - ``zfft.lef``
     - Abstract: outline, pins on met2 to met4, supply straps on met4,
       obstructions on met1 to met4 and over the SRAMs on met5
   * - ``zfft_<corner>.lib``
     - Timing model for each corner, written in a session of its own
   * - ``zfft.v``
     - Final netlist
   * - ``zfft_<corner>.spef``
     - Extracted parasitics
   * - ``zfft_func.sdc``, ``zfft_shift.sdc``
     - Constraints of the two modes, with the grade files they read

Clocks and resets
-----------------

``clk_core`` (83.3 MHz) and ``clk_ring`` (20 MHz) are asynchronous to each
other. Both clock pins are on met4 at the south edge. Port budgets count from
the mean clock arrival at the block's registers, so balance the chip's tree to
that arrival.

``rst_core_n`` is the reset of the whole ``clk_core`` domain. Drive the zoom
down-converter's sample counter from the same reset, so that both counters
restart at 0 with the first sample after the release and trigger timestamps
stay aligned with the block's count. A reset of the block alone would misalign
every later record.

``rst_ring_n`` resets the ring's shift register and its request only. The
configuration in the core survives it.

Configuration ring
------------------

The ring controller shifts 86 bits, a pad bit first and then the fields with
enable first, and pulses ``ring_update``. The first bit that comes out in the
next pass is the status of that update: 0 means it was ignored and must be
repeated. Updates are ignored while the previous one is in its handshake and
while the core is in reset. Leave 8 ``clk_ring`` periods after an update before
the next one. An update
that writes a window coefficient is acknowledged only once no record is queued
or being read, so during an acquisition at the maximum trigger rate it waits
until the acquisition's last record has been read. A controller that loads
the window should therefore load it while the block is idle (``enable`` cleared, or
between acquisitions). Load all 512 coefficients after power-up: the SRAM
contents are undefined until written.

Power
-----

The block's supplies are ``VPWR`` and ``VGND``. Its supply pins are vertical
met4 straps, 1.6 um wide at a pitch of 27.14 um (``VGND`` at x = 19.09 +
27.14 k, ``VPWR`` 13.57 um east of each). The chip's met5 grid lands on them.
The only met5 shapes in the block are horizontal straps over the SRAMs, which
continue the assumed chip met5 grid: 1.6 um wide, 27.2 um pitch for each net,
``VPWR`` centred at y = 5.44 + 27.2 k and ``VGND`` at y = 19.04 + 27.2 k in
block coordinates. Place the block so that these straps fall on the chip's
met5 tracks, or keep chip met5 clear of the SRAM areas. Static IR drop inside
the block is judged against 2% of each rail, with the feed points at the
crossings of the chip's met5 straps with the block's met4 straps; the chip's
own drop comes on top.
