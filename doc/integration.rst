=================
Integration notes
=================

The uplink acquisition chip sits between an external 12-bit ADC and the
stylus controller's host processor. It clocks the ADC at a sixteenth of its
core clock and takes the samples on the west side, answers the host over SPI
on the east side, with the interrupt and the two frame outputs beside it,
and takes its clock, reset and test pins on the south side. The scan outputs
are on the north side. The core runs from 1.2 V and every signal pad
switches at 3.3 V. These notes give what the package and the board must
provide. Registers, the SPI commands and the reports are in the interface
specification.

Release 1.8
===========

Release 1.8 mends one fault of release 1.7's RTL (runs/rtl_freeze.rst,
Release 1.8). No register, address or pin changes, but a host sees this:

- While locked, symbol timing takes the carrier that a frame expects (its
  prediction or its carried carrier) as its track at the carrier's first
  clear head in the list, from frame position 1 on, where release 1.7
  waited for the same head in two lists in a row. TIMING[16] (a carrier is
  tracked) is therefore set earlier in a locked frame, and a locked panel
  whose chips slip to the middle of the windows has its windows moved at
  a frame position 0 soon after the slip, one move that TIMING[15:0]
  counts, with its beacons reported on their own carriers from then on,
  where release 1.7 reported them on a neighbour alone, or lost them, for
  several frames.

The core is laid out again from synthesis inside release 1.2's die, pad
ring and pins, which sign-off's frozen check holds (release run
runs/signoff_19), so for integration:

- The abstract (LEF) and the pad list are equal to release 1.2's, so the
  package, the bond plan and the board stay as they are.
- The netlist, parasitics and GDS are new, with the reserve of 612 spare
  cells placed again and all of them unused.
- The timing models keep release 1.2's pins, arcs and tables; values moved
  by up to 1.38 ns at the slow corner, 0.89 ns at the typical one and 0.59
  ns at the fast one. Every budget of "Timing at the pads" below is still
  met in every mode at every corner (sign-off's slack check, 75 of 75).
- The scan chains are the new layout's, so the tester takes the scan
  definitions of release 1.8's views; their groups and periods are as
  before, and the groups' separation at the fast corner is 1.967 ns, under
  the plan's 2.0 ns (listed).

``make views-compare`` (build/views/compare_release_1.2.rpt, signoff_19):

.. code-block:: text

   equal     abstract: uplink_chip.lef, 29290 bytes
   equal     pad list: pads.rst, 497 lines after the header comment
   equal     port timing slow: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at slow: 151 tables, largest move 1383.0 ps at the tables' first or last point
   equal     port timing typ: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at typ: 151 tables, largest move 894.7 ps at the tables' first or last point
   equal     port timing fast: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at fast: 151 tables, largest move 585.9 ps at the tables' first or last point
   PASS compare_views: abstract, pad list and port arcs equal

Release 1.7
===========

Release 1.7 mends three faults of release 1.6's RTL (runs/rtl_freeze.rst,
Release 1.7). No register, address or pin changes, but a host sees these:

- While locked, a frame without a hit that had neither a prediction nor a
  carried carrier now writes 0x40000000 into ``u_hop`` (bit 30 alone)
  where release 1.6 wrote 0. A later frame of its hop then lets the floors
  of passing bins climb, so ``u_floor`` words of steady tones that began
  while locked climb there as in the search.
- In the lock's first ``HOP_PERIOD + 1`` frames, a frame whose hop word
  holds a hit lists that word's carrier and its neighbours first, without
  a mask, so where hits tie on score its hop word can name another
  carrier than release 1.6's did.
- Symbol timing no longer hands a locked track to a neighbour, and a move
  request stands when the batch's first five windows asked for it, so a
  locked panel whose chips lie near the middle of the windows is moved
  onto its chips. TIMING keeps its bits and their meaning.

The core is laid out again from synthesis inside release 1.2's die, pad
ring and pins, which sign-off's frozen check holds (release run
runs/signoff_17), so for integration:

- The abstract (LEF) and the pad list are equal to release 1.2's, so the
  package, the bond plan and the board stay as they are.
- The netlist, parasitics and GDS are new, with the reserve of 612 spare
  cells placed again and all of them unused.
- The timing models keep release 1.2's pins, arcs and tables; values moved
  by up to 1.38 ns at the slow corner, 0.79 ns at the typical one and 0.51
  ns at the fast one. Every budget of "Timing at the pads" below is still
  met in every mode at every corner.
- The scan chains are the new layout's, so the tester takes the scan
  definitions of release 1.7's views; their groups and periods are as
  before, and the groups' separation at the fast corner is 1.974 ns, under
  the plan's 2.0 ns (listed).

``make views-compare`` (build/views/compare_release_1.2.rpt, signoff_17):

.. code-block:: text

   equal     abstract: uplink_chip.lef, 29290 bytes
   equal     pad list: pads.rst, 497 lines after the header comment
   equal     port timing slow: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at slow: 151 tables, largest move 1376.6 ps at the tables' first or last point
   equal     port timing typ: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at typ: 151 tables, largest move 794.3 ps at the tables' first or last point
   equal     port timing fast: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at fast: 151 tables, largest move 511.2 ps at the tables' first or last point
   PASS compare_views: abstract, pad list and port arcs equal

Release 1.6
===========

Release 1.6 mends three faults of release 1.5's RTL (runs/rtl_freeze.rst,
Release 1.6). No register, address or pin changes, but a host sees these:

- While locked, a frame without a hit that had a prediction or carried a
  carrier writes the carried word into ``u_hop`` (bits 30 and 29 set and
  that carrier, every other bit 0), so a hop keeps its carrier for as long
  as the lock lasts. A carried word no longer masks the next frame of its
  hop: that frame runs every lane, lists the carried carrier and its
  neighbours first, and finds a panel on new carriers as the search does;
  only a word with bits 31 and 30 set predicts (doc/interface.rst, Memory
  windows).
- In such a frame a bin that passes keeps its floor only on the carried
  carrier and its neighbours, so ``u_floor`` words of steady tones that
  began while locked climb there until the tones no longer pass.
- Symbol timing hands its track to a clear first entry on a neighbour of
  the track, in the search as while locked, so a noise bin next to a new
  hop's carrier no longer moves the windows, and it takes evidence only
  from windows that hold a chip of the track, so the windows of a weak
  beacon no longer move on the noise after its beacons. TIMING keeps its
  bits and their meaning.

The core is laid out again from synthesis inside release 1.2's die, pad
ring and pins, which sign-off's frozen check holds (release run
runs/signoff_15), so for integration:

- The abstract (LEF) and the pad list are equal to release 1.2's, so the
  package, the bond plan and the board stay as they are.
- The netlist, parasitics and GDS are new, with the reserve of 612 spare
  cells placed again and all of them unused.
- The timing models keep release 1.2's pins, arcs and tables; values moved by up to 1.38 ns at the slow corner, 0.87 ns at the typical one and 0.55 ns at the fast one.
  Every budget of "Timing at the pads" below is still met in every mode at
  every corner.
- The scan chains are the new layout's, so the tester takes the scan
  definitions of release 1.6's views; their groups and periods are as
  before, and the groups' separation at the fast corner is 1.962 ns, under the plan's 2.0 ns (listed).

``make views-compare`` (build/views/compare_release_1.2.rpt, signoff_15):

.. code-block:: text

   equal     abstract: uplink_chip.lef, 29290 bytes
   equal     pad list: pads.rst, 497 lines after the header comment
   equal     port timing slow: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at slow: 151 tables, largest move 1378.5 ps at the tables' first or last point
   equal     port timing typ: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at typ: 151 tables, largest move 871.4 ps at the tables' first or last point
   equal     port timing fast: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at fast: 151 tables, largest move 553.5 ps at the tables' first or last point
   PASS compare_views: abstract, pad list and port arcs equal

Release 1.5
===========

Release 1.5 mends three faults of release 1.4's RTL (runs/rtl_freeze.rst,
Release 1.5). No register, address or pin changes, but a host sees these
(the first two are replaced in release 1.6, above):

- While locked, a predicted frame without a hit writes the carried word
  into ``u_hop`` (bits 30 and 29 set and the predicted carrier, every other
  bit 0) in place of 0, when its prediction came from a word with a hit.
  The next frame of that hop keeps its mask, so a beacon missed once no
  longer leaves every later frame of its hop unmasked (doc/interface.rst,
  Memory windows).
- While locked, symbol timing takes a new track only from a carrier that
  heads the list of two windows in a row, so a noise bin next to a new
  hop's carrier no longer moves the windows.
- A move needs the batch's compare on the sums signed by each window's kind
  as well, so a steady tone near a hop carrier no longer moves the windows
  of a panel whose chips lie on the window edges. With the chip boundaries
  in the second half of the windows, the windows now move from about 81 to
  86 samples, where release 1.4 moved them from about 86 to 93 (TIMING
  counts the moves).

Release 1.5 was laid out again from synthesis inside release 1.2's die,
pad ring and pins (release run runs/signoff_14).

Release 1.4
===========

Release 1.4 mends ten faults of release 1.3's RTL (runs/rtl_freeze.rst).
No register, address or pin changes, but a host sees these:

- While locked with a prediction, the predicted carrier and both its
  neighbours are unmasked, so the reports of a masked frame now also
  carry the neighbours' hits, as those of an unmasked frame always did,
  and a hop word that named a neighbour returns to the beacon's carrier
  in the next frame of that hop (doc/interface.rst, Memory windows).
- While locked, a bin that passes keeps its floor, so ``u_floor`` words of
  the beacons' carriers stay near the noise.
- Symbol timing moves a window once the chip boundaries lie about 38
  samples from the window edges (TIMING counts the moves).
- A CARRIER_BASE or CARRIER_STEP write takes effect at the next
  ``win_done`` for a window's bins and symbols alike.
- A core reset written to CONTROL[31] begins in the next low half of
  ``adc_clk``, up to 8 core cycles later than before, so every high phase
  of ``adc_clk`` lasts 8 core cycles.

The core is laid out again from synthesis inside release 1.2's die, pad
ring and pins, which sign-off's frozen check holds, so the package, the
bond plan and the board stay as they are.

Release 1.3
===========

Release 1.3 (commit 2d226de, run signoff_12) changes the hop predictor's
tie rule: of a carrier and both its neighbours hitting in one window at
one score, the middle carrier now records the frame's hop word, so the
mask of a later frame follows the beacon's carrier and not a neighbour
(doc/interface.rst, Memory windows). The host sees it in ``u_hop`` words
and in the carrier of the reports of masked frames; no register, address
or pin changes. It is not signed off (README, Status). The core was laid
out again from synthesis inside release 1.2's die, pad ring and pins,
which sign-off's frozen check holds, so for integration:

- The abstract (LEF) and the pad list are equal to release 1.2's, so the
  package, the bond plan and the board stay as they are.
- The netlist, parasitics and GDS are new, with the reserve of 612 spare
  cells placed again and all of them unused.
- The timing models keep release 1.2's pins, arcs and tables; values moved
  by up to 1.64 ns at the slow corner, most on MISO after ``rst_n``. Every
  budget of "Timing at the pads" below is still met in every mode at every
  corner.
- The scan chains are the new layout's, so the tester takes the scan
  definitions of release 1.3's views; their groups and periods are as
  before, and the groups' separation at the fast corner is 1.963 ns, under
  the plan's 2.0 ns (listed).

``make views-compare`` (build/views/compare_release_1.2.rpt, signoff_12):

.. code-block:: text

   equal     abstract: uplink_chip.lef, 29290 bytes
   equal     pad list: pads.rst, 497 lines after the header comment
   equal     port timing slow: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at slow: 151 tables, largest move 1644.3 ps at the tables' first or last point
   equal     port timing typ: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
   equal     port timing fast: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
   PASS compare_views: abstract, pad list and port arcs equal

Release 1.2
===========

Release 1.2 (tag ``v1.2``, run signoff_11) changes no RTL, pin, pad or
register. It adds register clock gating in synthesis and a reserve of 612
spare cells for metal-only fixes, inside release 1.0's die, pad ring and
pins, which sign-off's frozen check holds to release 1.1's rebuilt layout.
For integration:

- The abstract (LEF) and the pad list are equal to release 1.1's, so the
  package, the bond plan and the board stay as they are.
- The netlist, parasitics and GDS are new; the netlist holds 605 clock
  gates (``clockgate$*`` from synthesis and the RTL's five) and the spare
  cells (``spare_c*``), which serve no function.
- The timing models keep release 1.1's pins, arcs and tables; values moved
  by up to 1.74 ns at the slow corner, most on ``irq`` and ``frame_lock``
  after ``clk_core`` (later) and on MISO after ``spi_cs_n``. Every budget
  of "Timing at the pads" below is still met in every mode at every corner.
- Scan definitions keep the chains' lengths (731 to 739), groups and
  periods; the groups' separation at the fast corner is 2.039 ns (2.104
  in release 1.1, 2.0 in the plan).
- Workload power is 29.1 mW (54.1 in release 1.1), with a static IR drop
  of 4.05 mV; the shift case reads 7.94 mV on VDD.

``make views-compare`` (build/views/compare_release_1.1.rpt, signoff_11):

.. code-block:: text

   equal     abstract: uplink_chip.lef, 29290 bytes
   equal     pad list: pads.rst, 497 lines after the header comment
   equal     port timing slow: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at slow: 151 tables, largest move 1743.6 ps at the tables' first or last point
   equal     port timing typ: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
   equal     port timing fast: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
   PASS compare_views: abstract, pad list and port arcs equal

Release 1.1
===========

Release 1.1 (commit dbb3563, tag ``v1.1``, run signoff_10) changes the lock tracking and
the pruner's energy scale (design review T3 and T6). It was laid out again
inside release 1.0's die, pad ring and pins, which sign-off's frozen check
holds to release 1.0's database, so the package, the bond plan and the
board stay as they are.

.. list-table::
   :header-rows: 1

   * - View (build/views)
     - Release 1.1 against release 1.0
   * - Netlist, with and without supply pins
     - new: 54,781 cells by sign-off's count against 55,186, and a new
       placement, so every instance name of the logic may differ
   * - Parasitics (SPEF) at three corners
     - new, from the new routing
   * - Timing model (Liberty) at three corners
     - same pins, directions, capacitances, arcs and tables; values moved
       by up to 0.97 ns at the slow corner (below)
   * - GDS
     - new core; the pad ring, the seal ring and the die are release 1.0's
   * - Scan definitions for the tester
     - new: chains of 731 to 739 flops in place of 722 to 730, 5,897 flops
       in all against 5,825; pins, groups, periods and the dead period as
       before
   * - Abstract (LEF)
     - equal byte for byte
   * - Pad list
     - equal line for line
   * - Each mode's constraints as the tools read them
     - the same constraints, written against the new netlist

In signoff_10, release 1.0's views from its rebuilt database were compared
with release 1.1's by scripts/compare_views.py:

.. code-block:: text

   before build/release_1.0/views
   after  build/views
   equal     abstract: uplink_chip.lef, 29290 bytes
   equal     pad list: pads.rst, 497 lines after the header comment
   equal     port timing slow: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at slow: 151 tables, largest move 966.4 ps at the tables' first or last point
   equal     port timing typ: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at typ: 151 tables, largest move 554.2 ps at the tables' first or last point
   equal     port timing fast: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at fast: 151 tables, largest move 323.0 ps at the tables' first or last point
   PASS compare_views: abstract, pad list and port arcs equal

At the slow corner the largest moves of the port timing are the path from
``spi_cs_n`` to MISO's enable (0.97 ns earlier), the setup of ``rst_n``
at ``spi_sclk`` (0.81 ns less), MISO after SCLK falls (0.58 ns earlier)
and the windows of the SPI inputs at ``spi_sclk`` (up to 0.41 ns). Clock
to ``irq``, ``frame_sync``, ``adc_clk`` and ``frame_lock`` moved by 0.34
ns at most, and the setup and hold windows of ``adc_data`` at ``clk_core``
by 0.27 ns at most. Every budget of "Timing at the pads" below is met in
every mode at every corner.

A later layout is compared with release 1.1 in the same way. ``make
views-compare`` builds release 1.1's views from its own commit (``make
release-views-1.1``, in build/release_1.1/tree) and writes the report to
build/views/compare_release_1.1.rpt.

Pads
====

The die outline and the tables below are written by scripts/pad_table.py
from the final layout (``make pad-table``), here the layout of release 1.0.1
(commit 61da3f9, tag ``v1.0.1``, run signoff_07), which is release 1.0's,
so the die size and the bond pad positions follow the layout whenever it is
rebuilt. Release 1.1's layout gives the same list line for line (below).

.. include:: pads.rst

Every output drives 16 mA, and ``spi_miso`` is the only pad that releases
its pin. The kit's input pad has no pull resistor, so no input may float. On
the board, ``test_mode`` and ``scan_en`` must be tied low, and ``spi_miso``
needs a pull resistor if the host samples it while ``spi_cs_n`` is high.

Power
=====

The pad ring carries four supplies around the whole die, joined from pad to
pad by abutment, so all pads of one supply share one ring.

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Characterized
     - Pads
     - Feeds
   * - VDD, VSS
     - 1.2 V
     - 1.08 to 1.32 V
     - six each: one on the west side, one on the east, two on the north,
       two on the south
     - the core grid and the core side of every pad
   * - IOVDD, IOVSS
     - 3.3 V
     - 3.0 to 3.6 V
     - ten each
     - the pad drivers and receivers

The core grid is a ring with straps on TopMetal1 (vertical) and TopMetal2
(horizontal), fed from the six VDD and six VSS pads. Every supply pad must
be bonded, since the IR figures below count on all of them.

Static IR drop
--------------

Sign-off takes the power of the sustained-window workload (the bench's
workload run, one window every 4,096 cycles at 133 MHz). The shift case is
the project's own check, with the switching of the scan shift simulation
through every chain at 40 MHz. Both limits come from the specification's 2%
(24 mV) at 1.25 times each case's power.

.. list-table::
   :header-rows: 1

   * - Case
     - Power
     - VDD drop
     - VSS drop
     - Limit
     - Run
   * - Sustained-window workload
     - 29.81 mW, taken as it is
     - 4.82 mV (0.40%)
     - 2.51 mV (0.21%)
     - 1.6% (2% at 1.25 times)
     - sign-off ``ir``, signoff_15
   * - Scan shift at 40 MHz
     - 51.00 mW, taken at 1.25 times (63.8 mW)
     - 8.32 mV
     - 4.58 mV
     - 24 mV (2%)
     - own check ``ir-shift``, signoff_15

These figures are from the release run of release 1.6 (runs/signoff_15).
Release 1.1's, before register clock gating, were 54.1 mW, 5.22 and
3.45 mV, and 49.1 mW, 6.61 and 4.64 mV (signoff_10).

Start-up
========

``rst_n`` must be held low until VDD, IOVDD and ``clk_core`` are stable.
It resets every domain asynchronously, and our benches hold it low for
eight ``clk_core`` cycles.

After ``rst_n`` rises, the core leaves reset through a two-flop synchronizer
on ``clk_core``. It then starts ``adc_clk`` and spends 256 cycles writing
the initial contents of its memories (STATUS[2] is set when that is done).
Until STATUS[2] is set after a reset, a read of any memory but u_report
returns zero with the status byte ready; u_report keeps its words. A host
so waits for STATUS[2] before it reads the memories, and from then on
a memory access is answered within 32 core cycles.
The first window's samples are captured over the next 4,096 cycles, and the
first results follow a window later. The SPI domain has no clock of its
own. It leaves reset at the first transfer, and a read's status byte shows
whether the core was ready.

.. list-table::
   :header-rows: 1

   * - Clock
     - Rate
     - Source
   * - ``clk_core``
     - 133 MHz (7.5 ns) in use and for BIST, 40 MHz for scan
     - board oscillator, south side
   * - ``adc_clk``
     - ``clk_core``/16 (8.33 MHz), high for 8 core cycles and low for 8
     - the chip, to the ADC
   * - ``spi_sclk``
     - up to 20 MHz, mode 0, asynchronous to ``clk_core``
     - the host

Timing at the pads
==================

Every figure is at the pad and was met by sign-off in every mode at the
slow, typical and fast corners (signoff_15 for release 1.6, and each
release's own run before it). Inputs were timed with a
driver as strong as the kit's ``sg13g2_buf_4``, and outputs into 10 pF.

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference
     - Requirement or guarantee
   * - ``adc_data[11:0]``
     - rising ``adc_clk`` at its pad
     - the ADC drives sample ``k`` at most 12 ns after edge ``k`` and holds
       it at least 2 ns after edge ``k+1``; the chip captures it 60 ns after
       edge ``k``
   * - ``adc_clk``, ``irq``, ``frame_sync``, ``frame_lock``
     - rising ``clk_core`` at its pad
     - valid at most 12 ns after the edge, into 10 pF
   * - ``spi_cs_n``, ``spi_mosi``
     - falling ``spi_sclk``
     - the host may change them up to 15 ns after the falling edge; the chip
       samples on the next rising edge
   * - ``spi_miso``
     - falling ``spi_sclk``
     - valid at most 15 ns after the falling edge, into the load below

MISO is driven only while ``spi_cs_n`` is low and the SPI domain is out of
reset, and it is high-impedance otherwise. The path from ``spi_cs_n`` to
MISO's enable is not timed. The host first samples MISO in the status byte,
24 SCLK periods after ``spi_cs_n`` falls.

The kit's tri-state pads are characterized up to 10 pF on the pad pin, and
MISO's pad adds 0.249 pF of its own at the slow corner. The board load on
MISO (trace, package and the host's input) must therefore stay at or below
9.75 pF, against 10 pF on every other output. The run record miso_pad
shows why no other pad of the kit does better.

Test
====

``test_mode`` selects the test clocking and hands the SPI pins to the TAP.
While it is 1, every domain's reset comes straight from ``rst_n``, which the
tester holds high through scan shift and capture.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk_core``
     - Use
   * - func
     - 0
     - 0
     - 133 MHz
     - the application
   * - shift
     - 1
     - 1
     - up to 40 MHz
     - scan load and unload, four groups staggered
   * - capture
     - 1
     - 0
     - one pulse
     - scan capture, every group together
   * - bist
     - 1
     - 0
     - 133 MHz
     - memory BIST through the TAP

Scan
----

Every flop on ``clk_core`` is on one of eight scan chains, from
``adc_data[c]`` to ``scan_out[c]`` (the SPI and TAP flops are not). The
views stage (``make views``) writes build/views/scan_definitions.json for
the tester program. It gives every chain's pins, length and flops from
scan-in to scan-out with each flop's group, every group's stagger steps, the
shift and capture periods, the dead period, the pin timing and the pin
states of each mode. It is written from the scan stage's chains and the
constraints, and the project's scan shift check drives its simulation from
the same file, so a file that no longer matches the netlist fails that
check.

Inside the chip, group ``k`` takes its shift clock ``k`` stagger steps
after group 0, each 2.90 to 3.03 ns at the fast corner and 6.71 to 6.91 ns
at the slow one (own check ``stagger``, signoff_15). The tester does not
see this, since every chain begins and ends on a group-0 flop. It does see
the dead period: ``clk_core`` must stay low for at least 35 ns before and
after every change of ``scan_en`` and before the capture pulse, so that the
last group has finished its edge. While shifting, ``adc_clk``, ``irq``,
``frame_sync`` and ``frame_lock`` toggle with the chain contents and must be
masked. ``scan_out`` is forced low while ``test_mode`` is 0.

Memory BIST
-----------

One March C- run tests all ten SRAMs at once at the core clock, started and
read through the TAP (TCK ``spi_sclk``, TMS ``spi_cs_n``, TDI ``spi_mosi``,
TDO ``spi_miso``, up to 20 MHz). A tester runs it as follows, with
``test_mode`` 1, ``scan_en`` 0 and ``clk_core`` at 133 MHz:

#. Pulse ``rst_n`` low, then reset the TAP (TMS high for five TCK cycles)
   and go to Run-Test/Idle. The IDCODE register then reads 0x0A5C1001.
#. Shift instruction 1000 (BIST_CTRL) and the data bit 1. The run starts at
   Update-DR.
#. Shift instruction 1001 (BIST_STATUS). The SRAM clock keeps running under
   this instruction. While a run lasts, select only BIST_CTRL or BIST_STATUS,
   since under another instruction (IDCODE, BYPASS) the SRAM clock stops and
   the run ends with fail flags set.
#. Capture and shift the 12 status bits until bit 0 (done) is 1. Done stays
   set, so with TCK at 20 MHz a single capture 2,700 or more core cycles
   after the start also reads the final status.
#. Shift BIST_CTRL with 0, and reset the TAP.

.. list-table:: BIST_STATUS
   :header-rows: 1

   * - Bits
     - Meaning
   * - [0]
     - done
   * - [1]
     - pass (done and no fail flag)
   * - [11:2]
     - fail flag of ``u_sb0``, ``u_sb1``, ``u_bin0``, ``u_bin1``,
       ``u_energy``, ``u_floor``, ``u_sym0``, ``u_sym1``, ``u_hop``,
       ``u_report``, from bit 2 up

A good chip reads 0x003. A chip whose ``u_hop`` fails reads 0x401. On the
routed netlist the run holds the SRAMs' BIST ports for 2,563 core cycles
(2,560 operations and the pipeline), and done reaches BIST_STATUS within
2,680 cycles of the Update-DR that starts it (run records bist_01 and bist_02).

Open items
==========

.. list-table::
   :header-rows: 1

   * - Item
     - Effect on the board
   * - MISO's pad pin carries 10.25 pF against the 10 pF range of the
       kit's tri-state pad tables (signoff/pending)
     - the board load on MISO must stay at or below 9.75 pF
   * - The chip is not signed off for MISO's load alone: the release runs
       of releases 1.1, 1.2, 1.4, 1.5 and 1.6 (runs/signoff_10, signoff_11,
       signoff_13, signoff_14 and signoff_15), each from a clean checkout, end SIGNOFF
       OPEN on that row, with every other check passing, as release
       1.0.1's did (signoff_07)
     - the MISO board load above
   * - Release 1.0.1 keeps one lock candidate, so two panels whose frames
       are offset may not lock (design review T3), and its pruner's energy
       is 0 for a bin under a magnitude of about 11 in its top 16 bits, so
       a beacon near the noise is never listed (T6). Release 1.1 fixes both
     - on release 1.0.1 hardware, a pen near two panels may take longer to
       lock, or none, and a pen far from its panel, under 7 to 10 ADC codes
       of beacon in 6 codes of noise, is not decoded (run record
       lock_energy_01)
