========
miso_pad
========

MISO is the one item that keeps sign-off open (signoff_03). Its pad pin
carries the board's 10 pF plus the tri-state pad's own pin capacitance, and
sign-off holds a pad pin whose board load is beyond the pad's Liberty limit
to the range of the pad's delay tables. For ``sg13g2_IOPadTriOut16mA`` that
is 10 pF, so the pin is 0.25 pF over:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)

MISO must stay high-impedance while ``spi_cs_n`` is high, and the 10 pF load
is a locked limit of the specification, so the pad itself is the only thing
we can change. We went through every cell of the kit's I/O library that can
release its pad.

Alternatives
============

Every figure below is read from the kit's I/O Liberty at the three sign-off
corners. The load range is the output-capacitance axis of the pad pin's
delay and transition tables, which is the same at every corner. The pin
capacitance is highest at the slow corner, so the slow corner decides what
board load a pad covers (table end less pin capacitance). Delay and slew
are from ``c2p`` to the pad at 10 pF with a 0.33 ns input slew, slow corner.

.. list-table::
   :header-rows: 1

   * - Cell
     - Drive
     - Load range of the tables
     - Pad pin capacitance, slow / typical / fast
     - Pad pin at 10 pF on the board
     - Board load covered
     - Delay and slew at 10 pF
   * - ``sg13g2_IOPadTriOut4mA``
     - 4 mA
     - 1 to 10 pF
     - 0.166 / 0.163 / 0.160 pF
     - 10.17 pF
     - 9.83 pF
     - 8.83 ns, 14.2 ns
   * - ``sg13g2_IOPadTriOut16mA`` (in the layout)
     - 16 mA
     - 1 to 10 pF
     - 0.249 / 0.241 / 0.235 pF
     - 10.25 pF
     - 9.75 pF
     - 4.42 ns, 3.75 ns
   * - ``sg13g2_IOPadTriOut30mA``
     - 30 mA
     - 1 to 10 pF
     - 0.345 / 0.332 / 0.321 pF
     - 10.35 pF
     - 9.66 pF
     - 4.28 ns, 2.49 ns
   * - ``sg13g2_IOPadInOut4mA``
     - 4 mA
     - 1 to 10 pF
     - 0.190 / 0.189 / 0.187 pF
     - 10.19 pF
     - 9.81 pF
     - 8.82 ns, 14.3 ns
   * - ``sg13g2_IOPadInOut16mA``
     - 16 mA
     - 1 to 10 pF
     - 0.272 / 0.265 / 0.260 pF
     - 10.27 pF
     - 9.73 pF
     - 4.39 ns, 3.76 ns
   * - ``sg13g2_IOPadInOut30mA``
     - 30 mA
     - 1 to 10 pF
     - 0.366 / 0.354 / 0.345 pF
     - 10.37 pF
     - 9.63 pF
     - 4.24 ns, 2.50 ns

Every pad that can release MISO has tables that end at exactly 10 pF, and
every one adds a pin capacitance of its own, so none carries the board's
10 pF. The bidirectional pads are worse than the tri-state ones of the same
drive, because their input receiver adds to the pin. Only the plain output
pads reach further (``sg13g2_IOPadOut16mA`` to 15 pF, ``sg13g2_IOPadOut30mA``
to 30 pF, no pin capacitance), but they drive MISO at all times, which the
SPI protocol forbids. ``sg13g2_IOPadAnalog`` has no driver and no delay
tables. The rest of the library is made of pad building blocks (clamps,
level shifters, gate decoders) with no pad-level Liberty, so a pad built
from them would have no characterization to be held to. A transistor-level
run of the 16 mA pad at 10.25 pF would give a delay, but the limit is the
range of the tables itself, so it could not clear the item.

The 4 mA tri-state pad comes closest. We swapped it in for MISO in a copy of
the routed database (build/miso/tree_4ma, the master of ``u_pad_spi_miso``
changed in the DEF, nothing else) and ran ``signoff run --only
electrical,slack`` on it with its own ``--out``, to see both the figure that
sign-off takes and what the weaker pad costs in timing. The capacitance
item fails in all four modes at all three corners, as with the 16 mA pad,
and every slack item still passes:

.. code-block:: text

   OPEN  electrical   25 of 37 items passed, 2841 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.017e+04 fF (at most 1e+04)
           fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.016e+04 fF (at most 1e+04)
           note: 13 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
   PASS  slack        75 of 75 items passed, 2842 s
   figures: period_ns=7.5 setup_slack_ns=0.32949 hold_slack_ns=0.051825

.. list-table::
   :header-rows: 1

   * - MISO pad
     - Pad pin (sign-off, slow)
     - MISO valid after SCLK falls (slow)
     - Slack against 15 ns
     - Slew at the pad (slow)
   * - ``sg13g2_IOPadTriOut16mA`` (signoff_03)
     - 10.25 pF
     - 7.80 ns
     - +6.97 ns
     - 3.61 ns
   * - ``sg13g2_IOPadTriOut4mA`` (this run)
     - 10.17 pF
     - 12.67 ns
     - +2.11 ns
     - 13.5 ns

Outcome
=======

No pad of the kit's I/O library carries the 10 pF board load on MISO, so
the item stays in signoff/pending. The 4 mA pad would cut the excess from
0.25 to 0.17 pF, which clears nothing, and it would stretch MISO's edges to
about 14 ns in a 25 ns half period and leave a third of the timing margin.
We keep the 16 mA pad. Its tables cover a board load of 9.75 pF at MISO's
pad (trace, package and the host's input together), which the integration
notes give as MISO's load.

Not checked: the 4 mA copy changed the DEF alone, so its GDS, LVS and DRC
were not run, and nothing in the repository uses it.
