Surviving mutants
=================

Sign-off's mutant check of release 1.0 caught 28 of the 30 mutants drawn over
all modules. The two survivors change no output of the block. This section
gives the reason for each and the check that covers it.

Window rounding bit
-------------------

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
the register widths. With |y| <= 32,768 and a coefficient byte of at most
255, |``low``| is at most 8,355,840 and fits in its 24 bits, so the forced bit
is a bit of the true partial product. The same holds for ``u_multiply_i``.

``make window-rounding`` runs ``model/check_window_rounding.py``, which
compares the product with and without the forced bit for all 65,536 samples
and all 65,536 coefficients and finds no difference (about one minute).
``make window-rounding-bad`` forces bit 15 of ``low`` instead, which must
change a product, and the script reports y = -32,768, w = 0, where 0 becomes 1.

F128 write select
-----------------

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
