==========
mutants_04
==========

Two one-line changes of rtl/hop_predictor.v (release 1.7, 897a8f3) passed
every bench run at bf07a89, and so every run of ``make ci``:

.. code-block:: text

   A  line 507, in the sweep's branch of the hop history's access
      old: hop_bm = 32'hFFFFFFFF;
      new: ;
   B  line 596
      old: wire current_returns = tag2_valid & ~tag2_host & ~tag2_next & (tag2_frame == current_tag);
      new: wire current_returns = tag2_valid & ~tag2_host & ~tag2_next & (tag2_frame != current_tag);

Each shows at the ports of uplink_chip. The RTL stays as it is; 658de35
adds the reads that each fault fails.

What each changes
=================

A. The sweep after a ``clk_core`` reset writes ``u_hop`` with a write mask
of 0, so every word keeps what it held before the reset. The plan
(Initialization) has the sweep write ``u_hop`` empty. Every case starts from
a pin reset, and the earlier cases read a hop word only once its frame had
been concluded again after that reset, which rewrites the word. The
registers run reads hop word 0 right after its reset, but it is the first
reset of its simulation, where the macro model's words start at 0, so an
unswept word reads 0 there too.

B. The prediction cache loads its current entry only from a read whose
frame tag no longer matches, which in practice is never. The current entry
is read after every timer move (the lock and each drift step) and at a
``win_done`` whose frame is in neither entry. Under B such a frame has no
prediction in its windows after the move, until the next frame takes the
next entry. A predicted frame that loses its mask after a drift step still
reports the same beacon and records the same hop word, since every lane
runs; what changes is that the masked carriers' energy and floor words are
written in the rest of the frame. The plan (Hop predictor and frame lock)
keeps the mask for the frame of the window being processed, and the
interface specification (Memory windows, ``u_energy``) keeps a masked
carrier's energy at the sum of the last frame of that parity in which it
was not masked. No earlier case read a far carrier's energy or floor word
after a drift step.

Reads added
===========

.. list-table::
   :header-rows: 1

   * - Fault
     - Case (run)
     - Reads
   * - A
     - history_reset (resets), new
     - a panel on carriers 12 and 40 (FRAME_LEN 8, HOP_PERIOD 2) locks in
       window 23; the hop words of frames 0 to 5 are read once concluded
       (0x800c0005, 0x80a80005, then 0xc00c0005 and 0xc0a80005 twice). A
       core reset through CONTROL[31] follows, and a second segment of
       noise alone reads the same six words in one burst at period 104,
       after the sweep and before any frame of the segment is concluded:
       all 0
   * - B
     - drift (drift), four reads added
     - the case's two drift steps fall in windows 95 and 112, in the
       predicted frames 6 and 7. Carrier 30, far from both hop carriers
       (18 and 44), stays masked in every window of both frames; its
       energy words of each frame's parity, on both channels (0x021e,
       0x025e, 0x029e, 0x02de), are read a window after the frame ends and
       must hold the sums they had at the frame's start. The case
       generator checks that every window of the two frames is masked to
       carrier 30 and that the words do not change over them

The case generator writes both from the reference model (``make
check-cases`` compares them with tests/cases and passes at 658de35).

Results
=======

Each fault was applied to a copy of rtl/hop_predictor.v in a scratch
checkout, and the bench (Verilator, ``make bench-build``) was built against
it. With bf07a89's bench and cases, all twelve runs pass on each faulty
copy (seed 1, 7.5 ns). With 658de35's, all twelve runs were played on the
RTL and on each faulty copy, seed 1, 7.5 ns:

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs passed
     - First failing check
   * - 658de35 as committed
     - 12 of 12
     - 
   * - with A
     - 11 of 12; resets fails with 6 checks, every other run passes
     - ``script line 152 (period 104): word 0 of the burst from 0x0300
       gave 0x800c0005, expected 0x00000000``, and words 1 to 5 likewise
       give the first segment's words
   * - with B
     - 11 of 12; drift fails with 4 checks, every other run passes
     - ``script line 124 (period 26153): read of 0x021e gave 0x00000f90,
       expected 0x00000f86``, then 0x025e (0xcff for 0xcf0), 0x029e
       (0x160e for 0x15ea) and 0x02de (0x134f for 0x133a)

Every failing check of each faulty copy is one of the added reads. At
LANES 6 (a scratch copy of rtl/uplink_chip.v with the parameter changed)
the drift case and the resets run, history_reset included, pass on the
committed RTL.

Not run: sign-off's mutant check, which draws its own mutants; these two
were applied by hand. B's loss of the current entry at the lock itself,
where the rest of the lock's frame no longer lists a hit word's carrier
first, has no read of its own; the drift reads catch B as a whole.
