Release 1.3 ECO trials
======================

The functional ECO was built up on release 1.2's routed database, rebuilt by
make from the frozen inputs in a working clone (the release run's build
folder copied, every stage stamp unchanged). Each trial ran the patch
session and, where it got that far, the finish session, extraction and
count. ECO run 1.3 then ran the final scripts once on the same base
(``runs/release_1_3.rst``).

Finding the change
------------------

Synthesis maps the flat netlist afresh for any change, so comparing each
register's fan-in cone by structure (cell kinds and connections, buffers seen
through) found 2,535 of the 6,295 registers different::

    eco_patch: 6295 state elements compared, 2535 changed

Comparing by function instead, each register input simulated from the cells'
Liberty functions on random leaf vectors, found only the three reset values
with 256 vectors. The bin compare (nine bits) and the index compare behind
``readout_done`` (eleven inputs with ``spec_valid`` and ``spec_ready``) differ
on one vector in 512 and one in 2,048. With 32,768 vectors the script found
the five registers that the RTL patch changes::

    eco_patch: 6295 state elements compared, 5 changed

A proof by Yosys (``equiv_make``, ``equiv_simple -seq 1`` on both netlists
with the cells' Liberty models) had proved about 2,200 of its 208,000 points
after three minutes and was stopped.

Copying whole cones
-------------------

The first version copied each changed input's cone from the register back to
nets that the database already computed. It added six gates and swept seven
gates and 46 antenna diodes. The last gate of ``readout_done``'s cone stood
by its inputs, 1.1 mm from the register, with its output net routed on met3
over the whole distance. Antenna repair found the net over the met3 side-area
ratio (12,851 against 3,190) and its diodes did not bring it down in three
rounds. Buffered by ``repair_design`` on the new nets alone, the net took nine
``buf_6``, and the ``spec_ready`` input's path to ``readout_done`` lost most
of its slack in the extracted count session::

    eco: setup 0.036 ns (tns 0.000 ns) at slow, hold 0.043 ns at fast, 0 slew and 0 capacitance violators

Release 1.2 had ``nor3_4`` and three buffers (``buf_2``, ``buf_4``,
``buf_12``) on that path, 1.224 ns of slack in its own extraction. The script
now walks back through the buffers that drive only the changed path and keeps
a gate of the patched gate's kind, patching only its differing inputs. The
patch became two gates and two moved pins, and the count session read what
release 1.2's trunk stage read::

    eco_patch: 2 cells to add, 3 to swap, 2 pins to rewire
    eco: setup 0.284 ns (tns 0.000 ns) at slow, hold 0.043 ns at fast, 0 slew and 0 capacitance violators

Holding the trunks
------------------

The patch session first hid the trunk nets as release 1.2's mending session
does: special, guides cleared, their shapes as blockages. After the detailed
route none of the 105 trunk nets had a wire left::

    5_7_functional_eco_routed.odb: 105 trunk nets, 0 with wires, 0 special, 0 shapes

Release 1.2's mending session had no net to route in its release run, so
this did not show there. The trunk wires are now detached from their nets
while the routers run and attached again afterwards, and the stage compares
every trunk shape before and after and stops on a difference.

Antenna repair
--------------

``repair_antennas`` stopped with a segmentation fault in its diode placement
(``RepairAntennas::setDiodeLoc``, in ``dbInst::getBBox``), in the patch
session and in a session of its own that only loaded the routed database and
called it. The finish session now places a ``diode_2`` beside each gate pin
that ``check_antennas`` names, legalizes it with every other cell locked and
routes that net again.

Names of the swapped cells
--------------------------

The sign-off command's parasitics check on the first complete result found
the 17 nets of the three swapped flip-flops with no or partial parasitics::

    fail ss_100C_1v60: 17 of 97874 loaded nets have no or partial parasitics (unrouted or open?): _002008_, _002014_, _002018_, net232, u_averager.read_bin\[8\] and 12 more

Routing and LVS passed. The new cells had been created under their netlist
names with plain brackets, where the database keeps the netlist reader's
escaped brackets, so the extracted pins did not name them as the netlist
does. The swap now escapes the brackets.
