Wire-length bound
~~~~~~~~~~~~~~~~~

The ECO's repair splits every net whose Steiner distance from driver to load
is longer than a wire-length bound of 900 um, which you set with
``ZFFT_MAX_WIRE_LENGTH`` in the flow settings. The bound exists because a
driver cannot meet the 0.6 ns transition limit at ss_100C_1v60 through an
arbitrary length of wire, and the resizer's own split length rests on the
platform's wire resistance, about half that of the kit's maximum extraction
rules. On met1 and met2 those rules give 1.665 ohm/um, and the release run's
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
release run's routed block, 90% of the two-pin nets with pins over 150 um
apart were routed within 1.05 times their pin distance, so the bound on the
Steiner distance is 950 / 1.05, rounded down to 900 um. The resizer sizes
each new repeater to its load, so a segment at the bound gets a buf_8 or a
larger buffer. Note that 1% of those nets were routed at 1.7 to 2.0 times
their pin distance, around an SRAM (``net24705`` runs 1.9 times its pin
distance around ``u_c1_ram``). The bound does not cover them, and the ECO's
recheck pass repairs them on the routed wires' extraction.
