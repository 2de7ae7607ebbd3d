The alignment loop's state registers held together
==================================================

This run places r08's netlist (commit a25e773) from r08's power grid with ``LOOP_ISLAND=2`` (commit
af35bc1): the 227 state registers of the unpacker's alignment loop are held in a box of a sixteenth
of the core width in the middle of the north band while the rest is placed, and the loop's length
tables are left free. It ran in ``build/flow_r11`` with 5 threads. Run r09 had held the tables as
well and drew their logic into the middle of the die (53,398 overflowing gcells in the trial route);
this run tests whether the registers alone are enough.

.. image:: img/r11_units.png

Results::

    global placement   worst slack -5,059 ps
    detailed placement worst slack -2,799 ps, TNS -3,646 ns
                       155,334 cells, 53,967 buffers   (r08: 129,810 cells, 28,443 buffers, -366 ps)

The free tables went to their writers all over the die, and every loop path then crossed it twice.
The island stays off. The run's folder did not survive the machine; the figures were read from its
logs while it ran.
