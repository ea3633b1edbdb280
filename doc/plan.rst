=====================================
Uplink acquisition chip specification
=====================================

The uplink acquisition chip finds a panel's uplink carrier among 64
candidates, locks to the panel's frame, and decodes the panel's beacon before
the carrier hops. It is one flat level, ``uplink_chip``: a ring of 64 pads
around the core ``uplink_core``, which holds ten SRAM macros and the standard
cells, in IHP SG13G2. The core clock ``clk_core`` runs at 133 MHz (7.5 ns) at
the slow corner (1.08 V, 125 C).

Release 1.8, at ``LANES`` = 4, synthesizes to 49,246 cells by sign-off's
count (``synth_cells``, signoff_19), at the default effort with register
clock gating; its routed core holds 57,789 standard cells, 612 of them
spares (release 1.2: 48,044 and 56,731, signoff_11). Release 1.1
synthesized to 54,781 (signoff_10), at the synthesis tool's highest
effort.
Release 1.1's synthesis report gives 54,749, because it counts
standard cells alone and leaves out the 32 signal pads (19 input, 12 output
and one tri-state). Release 1.0.1 gave 55,186 and 55,154 (signoff_07). Neither figure
includes the supply pads or the macros. The first plan estimated about
30,000 cells before any synthesis, and the design was neither cut nor padded
to meet that estimate.

Pins, registers, the SPI protocol, reports, the TAP and the test protocol are
given in the interface specification (doc/interface.rst). This document gives
the data flow, the arithmetic of every stage exactly enough to reproduce it bit
for bit, the clocking, the modes, scan, the floorplan and the power grid.

Data flow
=========

The ADC is clocked at ``clk_core``/16 and returns one 12-bit sample per ADC
period, tip and ring alternating, so each channel gets a sample every 32 core
cycles. A window is 128 samples of each channel, 256 ADC periods or 4,096 core
cycles. Every stage keeps up with one window per 4,096 cycles with no gap.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Work per window
     - Memories
   * - Capture and window
     - ``u_capture``
     - registers the ADC bus at one divider phase, removes DC per channel,
       applies the window, writes 256 samples
     - ``u_sb0``, ``u_sb1`` (2P 256x16), ping-pong by window
   * - Filter bank
     - ``u_filter``
     - ``LANES`` lanes, each an NCO and a complex multiply-accumulate, 128
       carrier and channel pairs per window
     - reads the previous window from port B
   * - Pruner
     - ``u_pruner``
     - stores bins, computes energy, compares with floor and threshold,
       updates floor and frame energy, keeps the eight strongest hypotheses
     - ``u_bin0``, ``u_bin1``, ``u_energy``, ``u_floor`` (1P 256x32)
   * - Symbol former and correlators
     - ``u_correlator``
     - differential symbols into a 128-window history, eight sync
       correlators, payload reads, reports
     - ``u_sym0``, ``u_sym1`` (1P 256x64)
   * - Symbol timing
     - ``u_timing``
     - tracks one listed carrier, compares its half-window sums across and
       within windows, requests a 64-sample window move
     - none
   * - Hop predictor and frame lock
     - ``u_hop_predictor``
     - frame timer, lock, hop history, carrier mask, lane gating
     - ``u_hop`` (1P 256x32)
   * - Host interface
     - ``u_host``
     - SPI target, registers, report buffer, interrupt
     - ``u_report`` (1P 256x32)
   * - Test
     - ``u_test``
     - TAP on the SPI pins, March C- BIST of all ten macros
     - none
   * - Clocks and resets
     - ``u_clocks``
     - ADC divider, clock gates, stagger delays and muxes, reset
       synchronizers
     - none

Window numbers
--------------

Windows are numbered from 0 after every ``clk_core`` reset. Window ``w``
holds ADC samples ``k = 256w + 128m .. 256w + 128m + 255``, where ``k`` counts
ADC periods from the first ``adc_clk`` period after the divider leaves reset
and ``m`` is the number of window moves made before window ``w`` (symbol
timing, below). Within a window,
position ``p = (k - 128m) mod 256`` holds sample ``n = p >> 1`` of channel
``ch = p & 1``, after the channel swap of the interface specification. Window
``w`` is captured during window period ``w``, filtered during period ``w+1``,
and its symbols are scored at the start of period ``w+2``. All later units tag
their work with the window number ``w`` of the data, not with the current
period.

Capture
-------

``adc_clk`` is high while the divider count ``div`` is 0 to 7 and low while it
is 8 to 15; it comes from a register, so its rising edge at the pad follows the
core edge on which ``div`` becomes 0. The capture register loads ``adc_data``
on the core edge on which ``div`` goes from 7 to 8, eight core cycles (60 ns)
after the ``adc_clk`` edge, in the middle of the ADC's valid window (12 ns
after the rising edge to 2 ns after the next). The capture enable is asserted
in the cycle with ``div == 7`` and in no other. A reset of any length clears
``div`` to 15 and both ``adc_clk`` and the enable to 0 together, so this holds
from the first edge after it, however short the ``rst_n`` pulse was.

The captured code is offset binary and becomes a signed sample ``x`` by
inverting its most significant bit (12 bits, -2048 to 2047).

DC removal
----------

Each channel keeps a 20-bit signed accumulator ``acc`` (reset 0). For each
sample of the channel:

.. code-block:: text

   dc   = acc >>> 8                  (arithmetic shift)
   d    = x - dc                     (13 bits signed)
   acc' = acc + d                    (20 bits, two's complement wrap)
   y    = clip(d, -2048, 2047)       (12 bits signed)

Window
------

The window coefficient for sample ``n`` (0 to 127) is

.. code-block:: text

   c[n] = round(255 * sin(pi * (n + 0.5) / 128) ** 2)      (8 bits unsigned)

with ``round`` to nearest, halves away from zero. The table is symmetric,
``c[n] = c[127-n]``. The stored sample is ``s = (y * c[n]) >>> 4``, 16 bits
signed (the product is 20 bits signed; its largest magnitude 2048 x 255 >> 4 =
32,640 fits). Sample ``s`` of window ``w`` is written to address ``p`` of
``u_sb0`` for even ``w`` and ``u_sb1`` for odd ``w``, through port A.

Capture raises ``win_done`` for one cycle on the cycle after the last write
of window ``w`` (position ``p = 255``, which is address 254 when the
channels are swapped), with ``win_index = w``. ``win_index`` holds until the
next ``win_done``. The channel swap is sampled at each window's first sample,
so a window never writes one address twice.

Filter bank
-----------

Carriers ``c = 0 .. 63`` have the NCO phase increment per sample

.. code-block:: text

   inc[c] = (CARRIER_BASE + c * CARRIER_STEP) mod 2**24

from the registers of the interface specification (reset values 0x020000
each, so carrier ``c`` sits on DFT bin ``c+1`` of the 128-sample window).

Lane ``l`` (0 to ``LANES``-1) works carrier ``c = j * LANES + l`` in pass ``j``
(0 to ``ceil(64/LANES)``-1); a lane whose carrier would be 64 or more idles in
that pass. A pass is 256 cycles: channel 0 samples ``n = 0..127``, then channel
1 samples ``n = 0..127``, one sample a cycle. For each channel the lane forms

.. code-block:: text

   phase[n] = (n * inc[c]) mod 2**24           (the NCO restarts at 0 for each channel)
   i        = phase[n] >> 14                   (10 bits)
   cos_n    = qsin(i + 256)                    (12 bits signed)
   sin_n    = qsin(i)
   acc_re  += s[n] * cos_n                     (35 bits signed)
   acc_im  -= s[n] * sin_n
   bin_re   = acc_re >>> 3 after n = 127       (32 bits signed)
   bin_im   = acc_im >>> 3

``qsin(i)`` is read from a quarter-wave table ``q[a] = round(2047 * sin(2 *
pi * (a + 0.5) / 1024))`` for ``a = 0..255``: with ``i`` taken mod 1024,
quadrant ``i >> 8`` and ``a = i & 255``, quadrant 0 gives ``q[a]``, 1 gives
``q[255-a]``, 2 gives ``-q[a]`` and 3 gives ``-q[255-a]``.

The sample buffer of window ``w`` is read through port B from the cycle after
``win_done``, address ``ch + 2n`` in the order above, once per pass. The sample
reaches lane ``l`` two cycles after lane ``l-1`` through a register chain, so
lanes finish two cycles apart. Each accumulator is dumped into an output
register while the next channel or carrier starts, so there is no gap. At
``LANES`` = 4 the 16 passes take exactly 4,096 cycles; at 5 and 6 they take
3,328 and 2,816, and the bank then idles until the next ``win_done``.

The filter emits one bin per (carrier, channel) and window, 128 in all, in
the order pass, channel, lane, at least two cycles apart, each with its
window number, carrier, channel and first/last flags. ``CARRIER_BASE`` and
``CARRIER_STEP`` are sampled at ``win_done``, so a window uses one value of
each. At ``LANES`` = 4 the first bin comes 137 cycles after ``win_done`` and
the last one 15 cycles after the next ``win_done``, 122 cycles before that
window's first bin.

Lane clock gating
-----------------

Once locked, the hop predictor gives the carrier mask of the window being
filtered. A lane whose carrier in pass ``j`` is masked gets its clock gated
for that pass. Each lane's gate follows its own pass count, which starts two
cycles per lane later than lane 0, and stays open through the dump cycle into
the output register, so a watched carrier's bin is never cut. The sample chain
and the bin output registers are never behind a lane gate. A gate is also closed while the
bank idles and for carriers of 64 and above. A masked carrier's bin is still
emitted with a stale value. The pruner leaves its floor and energy words
untouched and never lists it, but stores it in the bin macro, so the symbol
bits formed from it are not specified.

Pruner
------

For each bin the pruner computes

.. code-block:: text

   a  = (bin_re + 2**15) >>> 16                (16 bits signed, rounded)
   b  = (bin_im + 2**15) >>> 16
   E  = a*a + b*b                              (32 bits unsigned, below 2**29)
   e  = min(E, 2**24 - 1)                      (24 bits, saturating)

It reads word ``{ch, c}`` (address ``ch*64 + c``) of ``u_floor``, whose bits
23:0 are the floor ``F`` and bits 31:24 the threshold scale ``S`` (unsigned,
four fraction bits). The bin passes the threshold when

.. code-block:: text

   e * 16 > F * S

and the floor is then updated as

.. code-block:: text

   delta = e - F                                (26 bits signed)
   step  = delta >>> 8         if the bin passed
   step  = delta >>> 4         otherwise
   step  = 1                   if delta > 0 and step = 0
   F'    = clip(F + step, 1, 2**24 - 1)

``F'`` is written back with the bit mask 0x00FFFFFF, so a host write of the
scale (mask 0xFF000000) to the same word is never lost, whichever comes first.

Energy scale. ``e`` counts one unit for each squared LSB of the bins' top 16
bits, rounded to nearest (the bins never reach 2**30 in magnitude, so the
rounding cannot overflow). A bin of magnitude 0.5 or more there has a
non-zero energy, and ``e`` saturates at 2**24 - 1 from a magnitude of 4,096
(a full-scale tone on one carrier gives about 4,076; only a clipped input
saturates). The update moves the floor at least one unit towards ``e``
whenever they differ (a shift alone rounds towards minus infinity, so a rise
under 16 or 256 units would be lost), so the floor follows noise alone to
about its median energy and, while the chip is not locked, a steady tone's
floor always climbs until the tone stops passing. The floor never falls
below 1, so that with the reset scale of 4.0 a bin needs ``e >= 5`` to pass
over a floor that noise has driven down. A floor of 0 written by the host or the initialization sweep
holds until the word's first update. The floor and the frame energy are in the same units as
``e``: for a bin of magnitude 12 to 4,095 they read about 128 times what
release 1.0 gave (``e = E >> 7`` there, which is 0 under a magnitude of about
11.3), and a saturated bin reads 2**24 - 1. ``FLOOR_INIT`` resets to
0x020000, 128 times release 1.0's 0x000400, so the sweep starts every floor
at the energy of a magnitude of 362, as before, and the first windows after
a reset list the same bins. The threshold
test ``e * 16 > F * S`` and the scale's format are unchanged. Saturated bins
tie in the hypothesis list, where the earlier keeps the higher entry. A frame
energy word reaches at most 255 * (2**24 - 1), under its saturation at
2**32 - 1.

The weakest beacon that the reference model decodes at every one of six
seeds, in noise of 6 codes rms with the reset floors and scale, is 7.0
codes with release 1.0's ``E >> 7`` and 5.25 codes with this scale, about
2.5 dB better, once the floors have settled over 240 windows of noise
(``model/weak_beacon.py --quiet 240``, run record lock_energy_01). These
are the figures of those six seeds. With other noise and this scale, a
beacon is lost now and then up to about 8 codes, about 3 in 100 at 6 codes
and 1 in 1,000 at 8 (run record sensitivity_01). After only
120 windows (``make weak-beacon``) the figures are 8.25 and 11.5 codes, because the floors fall from
``FLOOR_INIT`` by a sixteenth of the gap a window and need about 150
windows to reach the noise. A host that wants the full sensitivity sooner
writes a lower ``FLOOR_INIT`` before a core reset.

In these runs the beacon is one frame of one panel, on a random carrier (2
to 61) and channel, with a sync of 12 chips at threshold 12 and a payload of
8 bits. Its chips lie on the window edges, and the run ends 8 windows after
the payload. A beacon counts as decoded when a report carries its carrier,
channel, sync-end window and payload, with no lock needed, and an amplitude
counts when every seed decodes at it and at every step of 0.25 codes above
it up to 12 codes.

While the chip is locked, a bin that passes the threshold leaves its floor
as it is, and only a bin that does not pass updates it, except in a frame
that follows its floors. That is a frame whose hop word, due for a
prediction, is a locked word without a hit, carried or not (Hop predictor
and frame lock, hop history). There only a carried carrier and its two
neighbours, on both channels, keep their floors when they pass, and every
other bin updates its floor as in the search. While a mask is active, no
floor is updated at all, the predicted carrier's included. The lock state,
the carried carrier and the follow state are taken at the window's
``win_done``, as the mask is. A beacon passes in
about ``L+N`` windows of each of its own frames and is absent in the rest,
so a floor that followed it would climb towards the beacon's energy until
the beacon no longer passed.

In the search the floors do follow the beacons. Take a beacon of 125
windows (sync 64, payload 61, ``FRAME_LEN`` 128) at the reset scale of 4.0.
Over a floor near the noise it passes for about 73 windows, until the floor
reaches a quarter of its energy, and in the rest of its frame the floor
climbs faster. That floor falls back in the next frame of another hop,
which the chip still updates while it is locked and has no prediction, and
from the lock on the beacon's own windows leave it alone. So the floor is
near the noise when the masks begin, and the beacon passes in every
predicted frame. A steady tone which appears while the chip is locked is
hidden by the masks, since its lane is gated, and passes from its first
unmasked window. After the lock's first ``HOP_PERIOD + 1`` frames, a frame
goes without a mask only when its hop's last beacon was missed, and such a
frame follows its floors. It also carries that hop's carrier when the
missed frame had one: the carrier and its neighbours go first in the list,
so tones and their neighbours cannot hold the beacon off it. A passing
tone's floor climbs as in the search, by ``delta >>> 8`` a window, until
the tone no longer passes (about 74 windows from a floor near the noise).
A new carrier of the panel passes over a floor near the noise for as long
in such a frame, so it is found there, as a carrier is in the search. The
lock's first frames carry the carrier of their hop's last word when it
holds a hit, from the search or the lock's own frame, so a tone that
begins there cannot hold that carrier off the list either, but their
floors stay, since a stray search hit beside a weak beacon would let the
beacon's own floor climb. A hop whose word there holds no hit, and whose
beacon tones then hold off the list, writes the missed word, and its later
frames follow their floors until the tones have climbed off, which takes
about 74 of that hop's own windows (run record fix_track_rules).

The frame energy word ``{parity, ch, c}`` (address ``parity*128 + ch*64 + c``)
of ``u_energy`` accumulates ``e``, saturating at 2**32 - 1, over the windows
of a frame; in the first window of a frame (frame position 0) it is written
with ``e`` alone. ``parity`` is the frame number's lowest bit. Both macros are
read in the bin's arrival cycle and written three cycles later. Bins come an
even number of cycles apart (at least two), so reads and writes alternate and
an update's write never meets the next bin's read. A host access takes a
cycle with no bin read, no write in flight and no sweep, and is answered three
cycles later; during the initialization sweep it waits for the sweep to end.

The bin itself is written into the bin macro of its window's parity
(``u_bin0`` for even windows), words ``ch*128 + c*2`` (real) and ``+1``
(imaginary).

A bin enters the hypothesis list when it passes the threshold and its carrier
is not masked. The list holds up to eight entries (channel, carrier, ``e``),
sorted by ``e`` from the largest, except that in a frame that carries a
carrier the entries of that carrier and its two neighbours (both channels)
go ahead of every other entry; a new entry goes below every entry of its
kind with an equal or larger ``e``, and the ninth entry falls off. The insert takes one
cycle: the new entry is compared with every entry, the slot is picked and the
lower entries shift. A bin reaches the list within 8 cycles of its arrival.
The list is cleared at the first bin of each window and handed to the
correlator bank after the window's last bin, with its window number.

Symbol former
-------------

For each bin of window ``w`` (except in window 0, which has no reference),
the symbol former reads the same carrier and channel's bin of window ``w-1``
from the other bin macro. With ``P = (I_w, Q_w)`` and ``R = (I_{w-1},
Q_{w-1})`` each taken as ``>>> 16`` (16 bits signed):

.. code-block:: text

   re  = I_w*I_r + Q_w*Q_r                      (33 bits signed)
   im  = Q_w*I_r - I_w*Q_r
   adv = (inc[c] * 128) mod 2**24               (phase advance over one window)
   q   = ((adv + 2**21) >> 22) & 3              (nearest quarter turn)
   v   = re, im, -re, -im  for q = 0, 1, 2, 3
   bit = 1 if v < 0 else 0

Here ``inc[c]`` comes from the ``CARRIER_BASE`` and ``CARRIER_STEP`` that
the filter bank sampled at the window's ``win_done``, so a host write of
either register takes effect in the symbols of the same window as in its
bins. At ``LANES`` = 4 a window's last bins come after the next
``win_done``, so the symbol former keeps the sampled values in a second
register from the window's first bin to its last.

The bit is written into the symbol history of (``ch``, ``c``): word
``(w >> 6) & 1`` at address ``word*128 + ch*64 + c`` of the current symbol
macro, bit ``w & 63``, with a one-bit mask. Bits of masked carriers are written
too and are never scored. The current symbol macro is ``u_sym0`` until lock;
from the first frame boundary after lock it alternates by frame (interface
specification, frame lock).

Correlator bank
---------------

After the symbols of window ``w`` are written, the bank reads both history
words of every listed hypothesis, and of every due payload (below), in a fixed
slot. It rotates the 128 bits by ``w mod 128`` so that ``R[i]`` is the symbol of
window ``w - i`` (``i = 0`` newest), and passes ``R[63:0]`` as one row a cycle
to eight correlators.

Correlator ``p`` holds protocol ``p``'s sync chips ``s[0..L-1]`` (``L`` = sync
length, 1 to 64; ``s[0]`` is sent first, bit ``j`` of the SYNC register pair),
a threshold ``T`` and a payload length ``N``. Its score is

.. code-block:: text

   score = number of j in 0..L-1 with R[L-1-j] == s[j]

and the row is a sync hit of protocol ``p`` when ``L > 0``, ``score >= T``, and
at least ``L`` windows have been written into the current history since it
began (after reset, or at the history's bank switch). The hit's sync-end window
is ``w``.

A hit with ``N = 0`` is reported at once. A hit with ``N > 0`` enters a
pending table of four entries (channel, carrier, protocol, score, sync-end
window ``v``, due window ``v + N``); a hit that finds the same channel,
carrier and protocol already pending, or the table full, is dropped. With a
payload of ``N > 0`` windows, the threshold must exceed the score that the
sync reaches against itself shifted by one to ``N`` windows, with the chips
before the sync counted as matching (so the payload is shorter than the
sync). Otherwise an earlier window hits first, takes the pending entry, and
the beacon's own hit is dropped. For example, sync
10101010 at threshold 7 with payload 4 already scores 7 two windows before
its end (the chip before the sync and six sync chips), and the report then
carries the payload of the wrong windows. In the
slot of window ``v + N`` the entry's history is read whether or not the
carrier is listed, and the payload bits are ``R[N-1-j]`` for ``j = 0..N-1``
(payload bit 0 is the first symbol after the sync). The report is then written
and the entry freed. Only listed rows are scored; a due entry gives its
payload alone. Rows are scored in list order, then due entries in table order,
and hits of one row are taken in protocol order. A new entry takes the lowest
free slot, and an entry falls due in the first slot with ``w - v >= N``.

The history count is the number of windows written since the history began:
after window ``w`` it is ``w`` (window 0 writes no symbols), it restarts at 1
in the window that begins a new bank, and it saturates at 255. The symbol
macro's cycles go to symbol writes first, then host reads, then slot reads.

The slot ends 3 or 4 cycles after an empty list arrives and 38 cycles after
a full list of eight with no hit or one, and each payload that falls due
adds 8 cycles (run record cycles_01). A row's result stays in the two-entry
result queue until its hits have gone to the hop predictor, one a cycle, so
a row with several hits holds back the rows behind it. A full list with four
hits ended after 43 cycles. Every slot in the bench's runs ended at least 71
cycles before the next window's first bin, which comes 117 cycles after the
list. The longest slot, eight rows that hit in all eight protocols and four
due payloads, ends 107 cycles after the list (run record weakness_01).

Symbol timing
-------------

A panel's chip lasts one window, but it starts wherever the panel's clock
puts it, and the two clocks drift apart by up to 50 ppm (a sample every 156
windows). Because the window is tapered, a chip that starts up to about 40
samples away from a window start still gives a clean symbol. One that starts
near the middle of a window gives none, since each window then holds half of
two chips. The symbol timing unit ``u_timing`` watches one strong carrier,
measures whether its chip boundaries fall near the window edges or near the
middle, and in the second case delays the next window by 64 samples. The
boundaries then fall within about 30 samples of the window edges, and drift
moves them back towards the middle only slowly, so a move is made about once
every 10,000 windows at 50 ppm.

The tracked carrier is updated at the arrival of each window's list. A tracked
carrier counts as listed when the list holds it or one of its neighbours on
the same channel (carrier ``c-1`` or ``c+1``). It then keeps its track with a
miss count of 0. Otherwise it adds 1 to the miss count. A locked chip drops
the track at a count of 3, and an unlocked one at the first miss. A carrier
that carries chips is listed in every window of its beacon, while a noise
bin passes the floor only by chance, so in the search a noise track is
dropped long before its first decision, unless a beacon beside it keeps it
listed. With no track held after that, the list's first entry becomes the
track, provided that it is a clear peak: the first entry after it on the
same channel within two carriers of it (in list order) has at most half its
energy (``2 * e_other <= e_first``). Otherwise no track is taken from that
list. In the search, a clear first entry on a neighbour of the held track
(carrier ``c-1`` or ``c+1``, same channel) takes the track over as well.
While the chip is locked, the first entry must also have headed the list of
the window before as such a clear peak, on the same channel and carrier, to
be taken, unless its carrier is the one that the window's frame expects:
the frame's predicted carrier, or its carried carrier (Hop predictor and
frame lock), taken at the window's ``win_done`` as the mask is, on either
channel. A window at frame position 0 expects no carrier, because it
straddles the hop and a neighbour of the new carrier can head its list. A
clear first entry on the expected carrier is taken at once, and
it also takes over a held track that the list does not count as listed, as
at a hop the old hop's carrier is held until its misses drop it. A
neighbour never takes a held track over while locked. A noise bin can
head a list next to the carrier of a new hop, just before that carrier's
chips begin (at a frame position 0, or in the search at any window); taken
as the track, it would stay listed on the beacon beside it, and its
decisions, on half sums that a half-turn separates, move windows that the
carrier's own track does not move. In the search the beacon's carrier heads
the lists of its beacon as a clear peak, so it takes such a track over at
its first clear window, before the noise track's first decision. While
locked, a noise bin seldom heads two lists in a row on one carrier, and is
not the expected carrier, and a handover would do harm: with the chip
boundaries near the middle of the windows, the carrier heads the lists of
windows without a flip and a neighbour those whose flip cancels the
carrier, both as clear peaks, so each would take the track from the other,
clear the batch every few windows, and keep the windows from ever moving.
The expected carrier takes over only a track whose carrier and neighbours
are all off the list, so it never takes a track from its own neighbour. The
repeat alone would come too late: with the boundaries near the middle, the
carrier heads two lists in a row only where two windows without a flip
follow each other, in a sync rich in flips often only at its end, and the
windows after such a take are too few for the hop's batch (below) before
the next hop starts a new one. A locked panel whose chips slipped there
then kept its windows unmoved for several frames, and its beacons were
reported on a neighbour alone or lost (cases ``locked_slip`` and
``locked_slip_late``, run record fix_locked_take). In
the search the take needs no repeat, since there every window counts for
the first decision; waiting for a repeat delayed the first move past the
sync's slack at offsets 65 to 81 of ``make symbol-phase`` in the model. A
track that is dropped, replaced or taken over clears the evidence below. The track in force at a window's ``win_done`` is that window's track,
unless the mask fixed at that ``win_done`` masks its carrier. The window then
has no track, because its lane is gated and its bin is stale.

The neighbours stand in for the tracked carrier because of what a chip flip
does to a window whose boundaries lie near the middle. The two half chips of
opposite phase cancel most of the carrier's energy in that window and leave
it in the neighbours, so the carrier itself can miss the list for three
windows in a row while its neighbours are listed. Dropping it there would
restart the evidence and delay the move by a whole batch. The same windows
are why a new track needs a clear peak. There the two neighbours lead the
list with about equal energy, while in a window without a flip the carrier
has about four times the energy of either neighbour. A neighbour makes a
poor track (see below), and the neighbours stand in for a track only once
it is held.

For a window with a track (channel ``ch``, carrier ``c``), the filter lane
that works ``c`` on ``ch`` latches its accumulators after sample ``n = 63``,
which gives the half-window sum ``A`` (each part ``acc >>> 19``, 16 bits
signed). The bin of the same carrier and channel gives the whole-window sum
``S`` (``bin >>> 16``) and the second half ``B = S - A`` (17 bits signed).
A window gives evidence when its track and the track of the window before it
are both held and equal to the track in force at its list's arrival, the
lists of both windows count the track as listed, no move is pending, both
windows were captured after the last moved window, and both hold a chip of
the track (below). While the chip is locked,
a window at frame position 0 gives none, because it straddles the hop and
its second half no longer holds the tracked carrier. Its evidence, taken at the arrival of its list
before the track is updated, is

.. code-block:: text

   P_in = A_re*B_re + A_im*B_im                    (this window's halves)
   re   = A_re*Bp_re + A_im*Bp_im                  (Bp: B of the window before)
   im   = A_im*Bp_re - A_re*Bp_im
   P_x  = re, im, -re, -im  for q = 0, 1, 2, 3     (q of carrier c, as in the symbol former)
   sum_in += P_in, sum_x += P_x                    (sums 40 bits signed)
   k       = -1 in a window of the first kind (below), +1 otherwise
   sum_ki += k*P_x, sum_kx += k*P_in

A window holds a chip of the track when the larger of ``|A_re| + |A_im|``
and ``|B_re| + |B_im|`` reaches 5/8 of the chip level. The level is the
largest such half of the windows with the track's snapshot, kept with four
fraction bits (``level = max(16 * half, level - (level >> 4))`` at each list,
``level - (level >> 4)`` at a list whose window has no snapshot, 0 at reset),
and the test is ``128 * half >= 5 * level`` against the level before the
window's own update. A chip boundary cancels at most one of the two halves,
so a window holding a chip passes at any symbol phase, while a window
without a chip holds noise in both. The level is kept across a change of
track and falls to half in about 11 lists. Noise beside a weak track keeps
it listed in windows without a chip: after a beacon without a carrier after
it, the masked carriers pass over their low floors, and in the search a
noise bin beside the beacon passes now and then. Those windows' terms are
noise and their kinds are random, so a batch that they fill can request a
move. The window after such a window is left out too, since its ``Bp`` is
noise. In the model, panels of 7 codes in 6 codes rms of noise with their
chips on the window edges and no carrier after their beacons moved the
windows in 19 of 300 runs of 40 frames at LANES 4 (18 at LANES 6) with
release 1.5's rules, in the search and while locked, and in none with
release 1.6's and 1.7's (run record fix_noise_rules); with release 1.8's
locked take they moved in none at LANES 4 and in one at LANES 6, where a
locked hop's batch that noise decided moved them and the next moved them
back (listed; run record fix_locked_take). The move points of ``make
symbol-phase`` are unchanged.

The evidence is taken in batches of six windows, three of each kind: a window
is of the first kind when ``P_in`` and ``P_x`` differ in sign (one is negative
and the other is not), and of the second kind otherwise. A window whose kind
already has three windows in the batch is left out of the sums. When the batch
is complete, a move is requested if ``2 * |sum_in| < 5 * |sum_x|`` and
``2 * |sum_ki| < 5 * |sum_kx|`` (each compared at full width, 42 bits), and
the sums and both counts are cleared in either case. The same compares are
also made when a window leaves five windows in the batch, and their outcome
is kept. A request waits for the next list. It stands if that list counts
the track as listed, and otherwise only if the batch's first five windows
asked for the move as well. The window in which a carrier hops away holds
it in its first half alone, so ``P_in`` is near 0 while ``P_x`` is large,
and its leakage still lists a neighbour. Such a window can complete a batch
of an aligned panel whose other windows do not ask for a move, and the
empty list after it then withdraws the request. It cannot throw away the
rest of the batch, though: a batch that ends in the last window listing the
track ends there in every frame, since each locked hop, and each search
track after its first miss, starts a new batch, and with the boundaries
near the middle its first five windows ask for the move on their own. For
example, in the search a 13-chip sync whose windows without a flip are too
few completes its batch only in its sync-end window, and while locked a
batch can complete at a frame's last position, whose next list is masked
to the next hop (run record fix_track_rules). A locked hop's batch holds
the windows of its own frame alone, because a batch kept across hops would
mix tracks, and a steady tone's term cancels in the signed sums only among
the windows of one track: in the model such a batch moved the windows of
an aligned panel among steady tones (run record fix_locked_take). A locked
beacon whose windows from the track's take to the end of its carrier hold
fewer than three of each kind therefore never moves the windows; with the
boundaries near the middle only the windows with a flip are of the first
kind, so a short sync with few flips after the take is too short (listed).
With the boundaries at
the window edges the two halves of a window hold
one chip, so ``|P_in|`` is large and ``P_x`` follows the chip flips, which
average out. With the boundaries in the middle it is the other way round. The
magnitudes matter because the window's leakage lists the neighbouring carriers
too, and a track one carrier off sees a half-turn between the two halves,
which flips the sign of both sums. Their sizes do change, though, and a
neighbour track requests moves that the carrier's own track does not: in the
model, a locked track on a neighbour of a 150-code beacon moved the windows
with the boundaries 22 to 34 samples from the window start, and not at 6 to
18 samples, where the carrier's own track moved nothing (run record
fix_lock_rules). The rules
for taking a track keep a neighbour from becoming the track. Since a move is
always 64 samples, the unit only has to decide whether to move, not which
way.

Only a window that holds a chip flip tells where the boundaries lie, since
a window without one adds the same amount to both sums. With the boundaries
in the middle, a window holds a flip exactly when its two terms differ in
sign. A batch of any eight windows would decide on how many flips the chip
data happened to give it, and with one flip or none it could not request a
move even with the boundaries exactly in the middle. Three windows of each
kind fix that mix, so the move point does not depend on the chips while the
boundaries lie in the first half of the window. A steady tone, whose terms
agree in sign, completes no batch unless noise turns one of them.

The signed sums hold the same information with the boundaries in the first
half of the window. There a window without a flip gives ``P_in = P_x``, one
with a flip ``P_in = -P_x``, so ``sum_ki`` equals ``sum_in`` and ``sum_kx``
equals ``sum_x``, and the second compare agrees with the first. A term that
every window shares, such as a steady tone's leakage into the half sums,
adds to ``sum_in`` and ``sum_x`` but cancels in ``sum_ki`` and ``sum_kx``,
since the batch holds three windows of each kind. A move therefore needs both
compares: the signed sums keep a tone from moving the windows, and the plain
sums keep the decisions of a weak beacon, whose windows' kinds noise decides,
as they were.

The move point must lie inside the 40 or so samples in which a chip still
gives a clean symbol. Beyond that the predicted carrier, unmasked alone,
misses the list in the windows that hold a chip flip, and its beacon is
lost before the move. The 5/2 margin puts the move point at 38 samples from
the window start when the boundaries lie in the first half of the window.
When they lie in the second half, ``P_x`` also depends on the flip in the
window before, the signed sums no longer equal the plain ones, and the move
point spreads with the chip data from about 81 to 86 samples (``make
symbol-phase``: offsets 38 to 80 move at every seed, 81 to 86 at some).
Every move therefore lands at least 16 samples outside the zone in which a
move is requested (a move from 38 lands at 102, one from 81 to 86 at 17 to
22). When the panel's clock is slower than the pen's the boundaries drift
later and stay between about -26 and +38 samples of the window start. When
it is faster they drift earlier and stay between about -47 and +22 samples;
a chip 47 samples early still gave every beacon in the model at those
offsets, and in the random runs at 50 ppm (run record fix_lock_rules).

A steady tone a few carriers from the tracked carrier on the same channel
adds to both half sums but not to the bin, where the window has a null, and
so gives both terms of every window the same part. In the plain sums it can
bring ``|sum_x|`` near ``0.4 * |sum_in|`` with the boundaries at the window
edges (a tone of 436 codes four carriers from a beacon of 150, case
``tone_margin``), where noise would decide the first compare; the signed sums
carry none of it, so the second compare asks for no move. A much stronger
tone turns both terms of every window, so that no batch completes. This
matters once the chip is locked and tracks the predicted carrier with the
tone masked. Before that, a tone near the beacon's level leaves neither
carrier a clear peak, so neither becomes the track.

While the chip is not locked, only the first decision after a track is taken
can request a move, and later decisions of that track clear the sums without a
request. An unlocked chip cannot tell where a sync lies, and a move that skips
a chip in the middle of a sync loses the sync. The first decision comes at
least 8 and on average 10 windows after the track is taken, which for a
hopping panel is early in its frame, while later decisions near the move point
can go either way and would move at any point of a sync. A locked chip moves
only at frame position 0, so every decision counts once the chip is locked. An
unlocked chip whose track is never dropped follows drift only once it locks.

A requested move waits until ``win_done``. It is made at the first
``win_done`` at which either the chip is locked and the window that capture
begins is at frame position 0 (one after the timer's position at that
``win_done``), or the chip is not locked and the
correlator's pending table is empty. A locked chip so never moves a window
that carries a beacon, and an unlocked one never cuts a payload that is
being received. Capture then lets the next 128 ADC samples (64 of
each channel) pass without writing them, while DC removal runs on as usual,
and begins the window after them. That window's ``win_done`` comes 2,048
cycles late and the filter idles for those cycles. The window is marked as
moved, and the symbol former takes ``adv = (inc[c] * 192) mod 2**24`` for
its bins, since the window starts 192 samples after the one before. Without
moves, windows stay 4,096 cycles apart. The 128 samples that a move lets pass
are the one deliberate break in the sample stream, at most once every few
thousand windows, and the filter's throughput of one window in 4,096 cycles
is unchanged. The TIMING register counts moves. Its track and pending bits
change when a list arrives, and at the ``win_done`` that makes a move the
count goes up and the pending bit clears.

When the panel's clock is slower than the pen's, the chip boundaries drift
later and a move keeps every chip. When it is faster they drift earlier, and
a move then skips one chip, which a locked chip does only at frame position
0, where the panel hops and sends no beacon chip. The next beacon's sync then
ends one window early, and the frame timer follows it as described below.

Hop predictor and frame lock
----------------------------

The frame timer counts windows in frames of ``FRAME_LEN`` windows (frame
position 0 to ``FRAME_LEN``-1), from reset. At a ``win_done`` the timer gives
the position of the window whose processing starts. A beacon's first symbol is at frame
position 2 (position 0 straddles the hop and position 1 is the reference), so a
sync of length ``L`` ends at position ``L+1``, and the beacon plus three
windows must fit in the frame.

Lock: three sync hits, each exactly ``FRAME_LEN`` windows after the one
before, lock the frame. The timer is then set so that the third hit's sync-end
window is at position ``L+1``. After lock, every hit on the predicted carrier
whose sync end lies one window early or late moves the timer by that window, so
drift between the panel's and the pen's clocks is followed (a hit at position
``L`` or ``L+2``). Lock is lost after four frames in a row without a hit on the
predicted carrier, or without any hit for a frame that has no prediction (the lock's own
frame, whose hits are the search's, counts as a frame with a hit); the
mask is then cleared and the search starts again. ``frame_lock`` follows the
lock state at once. Lock is gained at a hit and lost only when a frame is
concluded (below). ``frame_sync`` rises at each conclusion after which the
lock holds, 192 cycles after the ``win_done`` of the window at frame position
0, and falls at the next ``win_done``, so every pulse lasts 3,904 cycles and
a loss never cuts one short.

Lock tracking keeps four candidates, entries 0 to 3. Each holds a valid bit,
the window number of its last hit (16 bits) and a count of 1 or 2. For a hit
in window ``v``, a candidate's age is ``(v - last) mod 2**16``; a candidate
whose age is more than ``FRAME_LEN``, or an entry that is not valid, is free,
and the others are live. The valid bit is cleared at the ``win_done`` of any
window more than ``FRAME_LEN + 3`` windows after the entry's last hit (no
later hit can then be ``FRAME_LEN`` after it, since hits arrive at most three
windows late), so an age never wraps round. While the chip is not locked, a
hit in window ``v``:

1. advances every live candidate of age ``FRAME_LEN``: its count grows by
   one and ``v`` becomes its last hit. A count of 3 locks the frame;
2. is otherwise ignored if a live candidate has age 0 (the hits of one window
   count once, and the first of them decides);
3. otherwise starts a candidate (count 1, last hit ``v``) in the lowest free
   entry; with none free, in the entry of the count-1 candidate of the lowest
   age (the lowest entry on a tie); and with four live candidates at count 2
   it is dropped.

A hit on one candidate leaves the others as they are. At lock and at a loss
every entry is freed, and while locked no candidate is kept. Hits arrive one a
cycle, in window order; a hit in the cycle of a loss comes while locked and is
not counted. Because the first hit of a window advances every candidate that
it can, no two live candidates share a last window.

What this gives:

- A candidate of count 1 is replaced only when every entry is live and it has
  the lowest age of the count-1 candidates, so the oldest live count-1
  candidate is never replaced unless the three other entries hold live count-2
  candidates, and a count-2 candidate is never replaced. A panel whose hits
  recur every ``FRAME_LEN`` windows, and whose first hit starts the oldest
  candidate, therefore locks at its third hit, two frames after its first,
  however many stray hits come in between, unless another candidate reaches
  3 first. Stray hits never delay that lock; they can only take it, by
  recurring at ``FRAME_LEN`` three times first.
- Two panels whose frames are offset by any number of windows each hold a
  candidate, and the panel heard first locks at its third hit.
- With a hit in every window (a source that meets a sync threshold in every
  window), the candidates of the first three windows advance and the first
  locks, wherever a panel is. Timing alone cannot tell such a source from a
  panel. A steady tone cannot be one, because its symbols are constant and
  a sync has between 30 and 70% ones.
- Release 1.0 kept one candidate that any other hit restarted: two panels
  offset by 17 windows never locked there, and one stray hit between two hits
  of a panel delayed its lock by a frame or more.

At lock, the third hit's window keeps its frame number and takes position
``L+1``.

While locked, a hit counts for the frame's best hit (hop history, below), as
a hit on the predicted carrier and as the loss rule's "any hit" only if its
sync end lies at frame position ``L``, ``L+1`` or ``L+2`` of its own protocol
(one window either side of the beacon's place). A hit's position is the one
that the frame timer gave its window at that window's ``win_done``, so a hit
of a window processed before a lock or a drift step keeps its old position.
Of the hits taken while locked, one at ``L+1`` beats one at ``L`` or ``L+2``
whatever the scores. A hit of the search counts as one away from ``L+1``, so
in the lock's own frame a hit at ``L+1`` taken after the lock beats every hit
of the search. The lock's window takes position ``L+1`` for the timer only;
its later hits (the other channel, another protocol) are judged by the
position recorded at its ``win_done``. A second panel whose frames are offset
by 2 to ``FRAME_LEN - 2`` windows then neither writes the hop history nor
keeps a lock whose own panel has gone, and one offset by a single window
either way (sync end at ``L`` or ``L+2``) loses every frame to the locked
panel's hit at ``L+1``.

The timer moves at most once a window: the first hit of a window on the
predicted carrier at ``L`` or ``L+2`` moves it, and later hits of that window
(the other channel, another protocol) don't, so a drift step is always one
window.

Hop history: at the end of every frame, the frame's best hit (highest score,
with the tie rule below) is written into ``u_hop`` at the frame number mod 256,
as given in the interface specification. A frame without a hit writes a
missed word when the chip is locked at its conclusion, and 0 otherwise. The
missed word is the carried word (bits 30 and 29 set, the carrier in bits
21:16, every other bit 0) when the frame had a prediction or carried a
carrier, and bit 30 alone (0x40000000) when it had neither. A carried word
carries its carrier to the next frame of its hop, and so on for as long as
the lock lasts and the hop has no hit. A frame that carries a carrier has
no mask and no prediction: its lanes all run, every carrier may enter its
list, and it counts as a frame without a prediction for the loss of lock,
the drift step and the tie rule. The carried carrier and its neighbours go
first in its list. A frame whose due word is a missed word, carried or not,
follows its floors (Pruner): only the carried carrier and its neighbours
keep their floors while passing, so steady tones that began while locked,
and their neighbours, climb off the list, and a carried carrier's beacon is
never held off it. A panel whose carriers changed is found in such a frame
on its new carriers, whose hits then write words that predict. In the
lock's first ``HOP_PERIOD + 1`` frames, where no word is due, a frame
whose word holds a hit (bit 31, from the search or the lock's own frame)
carries that word's carrier, first in its list, but keeps its floors. A
frame is concluded, and a word with a hit written with bit 30 set from the
lock state at that time, 192 cycles after the ``win_done`` of the next frame's first
window, once every hit of its windows has arrived. A frame is concluded once, when
the frame number of the window whose processing starts changes, so a drift
step back that repeats position 0 concludes nothing again. The prediction for frame
``f`` is the carrier of frame ``f - HOP_PERIOD``, when that word has bits 31
and 30 set and at least ``HOP_PERIOD + 1`` frames have begun since the frame
of the lock; on the same count, a word with bits 30 and 29 set makes frame
``f`` carry its carrier. The count is of ``win_done`` events at which, while locked, the window whose
processing starts is at position 0 of a new frame, saturating, and cleared at lock; a frame that
begins at a ``win_done`` already counts for that window's prediction. A
frame that a drift step leaves backwards counts again when the timer enters
it anew at the next ``win_done``, and a frame entered by a forward drift step
does not count, since that is not a ``win_done``. Every word that predicts is then from a frame that began while locked,
whose hits were filtered by position, and no word of an earlier lock or of
the search before it is used. A lock can renumber the frames so that a frame
number that was already concluded comes round again, and that frame is then
concluded a second time, with the best hit of both passes. Hits of the
search that fall in the lock's frame count for its best hit, but its word
never predicts.

Tie rule (release 1.3): a strong beacon's carrier ``c`` and both its
neighbours ``c-1`` and ``c+1`` on the same channel are listed in its sync-end
window, and all three hit at the same score, since a neighbour carries the
carrier's leakage with the same chip phases. In a window without a chip flip
the carrier leads the list; in one whose chip boundaries lie near the middle
and that holds a flip, the two neighbours lead it with about equal energy
(Symbol timing above), and the carrier comes last. "First found on a tie"
would then give the frame's hop word to a neighbour. In a frame without a
prediction, which is every frame of the search and the first
``HOP_PERIOD + 1`` frames of a lock, that word is written locked and
predicts the frame ``HOP_PERIOD`` frames on.

In a frame without a prediction, a tie keeps the first hit found, except
between a carrier and its two neighbours. A hit ties the best when it has
the same score, both or neither are at the beacon's place, and it is on the
best's channel. A tying hit one or two carriers above or below the best that
does not take it is remembered by its step (+1, -1, +2 or -2) until the next
``win_done`` (a window's hits all come in one slot between two) or until the
best changes. Then:

- a tying hit one carrier from the best, on the side where one two carriers
  off was remembered, takes the best;
- a tying hit two carriers from the best, on the side where one a carrier
  off was remembered, makes the carrier between them the best (the hit's
  carrier less or plus one, the hit's protocol), unless a step of one
  carrier was remembered on the other side too. The best is then already
  the middle of three, and it keeps the word.

Take carriers 19, 20 and 21 of one channel at score 12. Listed 20 first, the
neighbours only step +1 and -1 and 20 keeps the word. Listed 19, 21, 20, the
step +2 is remembered and 20 takes the best. Listed 19, 20, 21, the passed
step +1 is remembered and 21, two off on that side, makes 20 the best. So the
middle carrier records the word in every order of the list. A strong beacon
near the band edge can tie on a fourth carrier: listed 2, 3, 1, 0, the steps
+1 and -1 are both remembered when 0 comes, so 2 keeps the word, as it does
when 30, 31, 29 and 32 are listed in that order. Steps count on
the whole carrier number, so a second panel two or more carriers away only
ties; but a carrier that is a tying neighbour of both panels (20 and 22 with
21) takes the word. The rule assumes the carriers one bin apart
(``CARRIER_STEP`` 0x020000, the reset value), where the neighbours carry the
leakage. Carriers 0 and 63 have one neighbour, and a carrier whose other
neighbour is not listed has one too; those keep the first hit found, which
can be the neighbour.

In a frame with a prediction, every tie keeps the first hit found. The mask
is centred on the predicted carrier, so a middle rule there would favour the
prediction even where it names a neighbour (masked to 0, 1 and 2 with 1
predicted, the list 2, 1, 0 would give 1). Rows are scored in list order, and
the strongest carrier of the sync-end window takes the word. A word that
named a neighbour therefore returns to the beacon's carrier in the next
frame of that hop whose sync-end window holds no chip flip near its middle.
Where such a flip makes a neighbour lead in a masked frame, the word names
that neighbour, and the mask still holds the beacon's carrier, which is
reported with its neighbours.

The rule is laid out with four registers (``passed_up``, ``passed_down``,
``two_up``, ``two_down``) beside the compare. The spare cells beside the hop
predictor carry only a one-register form, which misses two of the six orders
(runs/eco_02).

Mask: while locked and a prediction exists for the frame of the window being
processed, the predicted carrier and its two neighbours (both channels) are
unmasked and every other carrier is masked. Carriers 0 and 63 have one
neighbour, so two carriers are unmasked there. A hit on the predicted carrier
(the loss rule and the drift step above) is a hit on that carrier alone.
Mask, carried carrier, lane gating and the symbol history's bank follow the frame of the
window being processed, one window behind the frame timer, and are fixed when
the window's processing starts. The bank changes at every frame position 0 processed while
locked, ``u_sym1`` first, and stays where it is when lock is lost. While
locked, the bits of masked carriers come from stale bins. The first window
processed after a loss therefore restarts the history in the same bank (the
history count restarts at 1, as at a bank change), so a row is scored only
once ``L`` windows have been written since the loss, every one of them
unmasked.

Initialization
--------------

After every ``clk_core`` reset a sweep writes all 256 words of ``u_floor``
(``SCALE_INIT`` and ``FLOOR_INIT``), ``u_energy`` (zero), ``u_sym0``,
``u_sym1`` (zero) and ``u_hop`` (empty) in parallel, in 256 cycles. The
filter starts at the first ``win_done``, 4,096 cycles after the capture
starts. No state that drives an output comes from an unwritten word. During
the sweep a host read of ``u_sym0``, ``u_sym1`` or ``u_hop`` returns zero.
``FLOOR_INIT`` and ``SCALE_INIT`` are reset by ``rst_n`` only and keep their
values through a core reset requested over SPI (CONTROL[31]). A host that
wants other initial floors writes them and then requests a core reset, and
the sweep that follows writes the new values.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - How it is met
   * - Window
     - 4,096 cycles at ``LANES`` = 4
     - 16 passes x 2 channels x 128 samples, dumps overlapped with the next
       carrier
   * - Bin to list
     - 8 cycles
     - floor read in the arrival cycle, energy in two stages, compare,
       insert: 5 cycles
   * - Pruner macros
     - one read and one write per bin, bins two cycles apart
     - reads on the arrival cycle, writes three cycles later
   * - Symbol history
     - one masked write per bin, 16 list reads and up to 8 payload reads per
       window
     - reads in a slot after the window's last bin, before the next window's
       first bin (122 cycles later at ``LANES`` = 4)
   * - SRAM read
     - clock to output 5.1 to 5.3 ns at the slow corner
     - every read data bus goes straight into a register beside its macro
   * - Beacon decode
     - report before the next frame's first window is processed
     - a frame holds the beacon plus three windows; the report of a beacon
       ending at position ``FRAME_LEN``-2 is written in the slot at the start
       of the last window's filtering period

Unit interfaces
===============

The core clock is ``clk``, the synchronized core reset ``rst_n`` (active low,
asynchronous assertion). Buses are flat vectors; ``[p]`` of an array field
``X`` is ``X[W*p +: W]``.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - u_capture
     - u_filter, u_hop_predictor, u_pruner, u_correlator
     - ``win_done``, ``win_index[15:0]`` (``win_done`` alone to u_pruner
       and u_correlator)
   * - u_filter
     - u_pruner, u_correlator
     - ``bin_valid``, ``bin_first``, ``bin_last``, ``bin_window[15:0]``,
       ``bin_channel``, ``bin_carrier[5:0]``, ``bin_re[31:0]``,
       ``bin_im[31:0]``
   * - u_hop_predictor
     - u_filter, u_pruner
     - ``carrier_mask[63:0]`` (1 = unmasked), ``mask_active``, valid from the
       cycle after ``win_done`` for window ``win_index``
   * - u_hop_predictor
     - u_pruner
     - ``frame_first``, ``frame_parity`` for the same window, and
       ``frame_lock``, which the pruner samples at ``win_done``
   * - u_hop_predictor
     - u_correlator
     - ``sym_bank``, ``hist_restart`` for the same window
   * - u_correlator
     - u_pruner
     - ``sf_rd_en``, ``sf_rd_bank``, ``sf_rd_addr[7:0]``; data
       ``sf_rd_data[31:0]`` the cycle after
   * - u_pruner
     - u_correlator
     - ``list_valid`` (one cycle), ``list_window[15:0]``,
       ``list_count[3:0]``, ``list_channel[7:0]``, ``list_carrier[47:0]``
   * - u_correlator
     - u_hop_predictor
     - ``hit_valid``, ``hit_protocol[2:0]``, ``hit_channel``,
       ``hit_carrier[5:0]``, ``hit_score[6:0]``, ``hit_window[15:0]``, one hit
       a cycle
   * - u_correlator
     - u_host
     - ``rep_valid``, ``rep_data[127:0]`` (four report words, word 0 in bits
       31:0), ``rep_ready``
   * - u_host
     - every unit
     - configuration registers as ``cfg_*`` outputs
   * - u_host
     - u_pruner, u_correlator, u_hop_predictor
     - host memory access: ``hm_req`` (level, held until ack), ``hm_we``,
       ``hm_addr[9:0]``, ``hm_wdata[31:0]``; the unit answers with a one-cycle
       ``hm_ack`` and ``hm_rdata[31:0]`` in a free slot of its macro, at
       most 32 cycles after ``hm_req`` rises. Unit addresses: pruner
       ``hm_addr[8]`` 0 for ``u_floor`` and 1 for ``u_energy``, word in
       ``hm_addr[7:0]``; hop predictor word in ``hm_addr[7:0]``; correlator
       ``hm_addr[9]`` the macro (``u_sym1`` when 1), ``hm_addr[8:1]`` the word
       and ``hm_addr[0]`` the half (bits 63:32 when 1). Separate ``hm_req``
       and ``hm_ack`` per unit; the other signals are shared
   * - u_test
     - every wrapper
     - the macros' BIST ports
   * - u_clocks
     - every unit
     - ``clk``, ``rst_n``, ``clk_sram`` (off in shift and capture),
       ``adc_capture`` enable, divider count

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk_core``
     - pad ``clk_core``
     - 7.5 ns
     - func, bist
   * - ``clk_core``
     - pad ``clk_core``
     - 25 ns
     - shift, capture
   * - ``adc_clk``
     - ``clk_core``/16, forwarded on pad ``adc_clk``
     - 120 ns
     - func, bist
   * - ``spi_sclk``
     - pad ``spi_sclk``, asynchronous (TCK in test mode)
     - 50 ns
     - every mode

``rst_n`` resets every domain asynchronously. The ``clk_core`` domain leaves
reset through a two-flop synchronizer. The ``spi_sclk`` domain leaves reset at
the next transfer; the SPI shifter also restarts whenever ``spi_cs_n`` rises,
and the TAP resets through TMS and while ``test_mode`` is 0. A core reset
requested over SPI resets the ``clk_core`` domain alone (interface
specification).

The requested reset must not cut a high phase of ``adc_clk`` short, because
the ADC takes its sample clock from the pad. Its 16-cycle hold therefore
starts only on an edge that leaves ``adc_clk`` low (``div`` 7 to 14 before
the edge). A request that arrives while ``adc_clk`` is high waits in
``hold_pending`` for the edge on which ``div`` becomes 8, at most 8 cycles.
For example, a request present in the cycle with ``div == 3`` raises
``hold_active`` in the cycle with ``div == 8`` rather than ``div == 4``,
together with the normal fall of ``adc_clk``. The reset then finds
``adc_clk`` low and only lengthens a low phase. ``rst_n`` stays asynchronous
and immediate. In test mode the synchronizer ignores the request, so
``hold_pending`` is an ordinary scan flop.

Crossings between ``spi_sclk`` and ``clk_core`` use a request level and an
acknowledge level, each through a two-flop synchronizer (four-phase), with the
data held stable until the acknowledge. A four-phase handshake was chosen over
a toggle because either side can be reset alone: a toggle that one side resets
and the other does not would look like a new request.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - What runs
   * - func
     - 0
     - 0
     - the function
   * - shift
     - 1
     - 1
     - scan shift at 40 MHz, four groups staggered
   * - capture
     - 1
     - timed input
     - one capture pulse at 40 MHz, every group together
   * - bist
     - 1
     - 0
     - memory BIST at 133 MHz, controlled through the TAP

While ``test_mode`` is 1, every domain's reset comes from the ``rst_n`` pad,
muxed after its synchronizer, so shifting through a synchronizer never resets
the chains. The SRAM clock runs while ``test_mode`` is 0, or while the TAP
holds the BIST instruction; it is off in shift and capture. Every functional
clock gate has its test enable tied to ``scan_en``, so it is open throughout
shift, and its functional enable is not timed in shift.

Register clock gating
---------------------

A register that keeps its value unless its load enable is 1 is clocked
through a clock gate where four or more bits share that enable, so the bank
neither toggles its clock pins nor needs a feedback multiplexer while it
holds. Synthesis infers the gates from the enables that the RTL writes
(``if (enable) bank <= value``), with the kit's latch-based gate
``sg13g2_slgcp_1`` (enable ``GATE``, test enable ``SCE``). At most eight
registers hang behind one gate, so a gate drives its registers directly within
the kit's fanout limit of 8 and needs no tree of its own. A wider bank is
shared out over several gates on the same enable, each with four to eight
registers. A gate's latch and clock pin switch every cycle, whether it is open
or not, and every gate is one more sink for the clock tree and one more
enable to time against the earlier clock at the gate. Below four bits that
outweighs the saving, so such banks keep their multiplexers. Registers without
a load enable (counters that move every cycle, pipeline and sample registers,
synchronizers) are never gated. Only rising-edge registers of ``clk_core``
are gated: the SPI target and the TAP, which run on both edges of
``spi_sclk``, keep their multiplexers, since the gate's latch is built for a
rising edge.

Synthesis infers the gates with four to eight registers behind each.
By unit, in the routed layout of release 1.8 (signoff_19, ``make
area-by-unit``, gates and registers behind them; the filter's figures
include its four lane gates and their 724 registers):

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Registers behind a gate
     - Other registers
     - Cell area (um2)
   * - correlator bank
     - 177
     - 1,359
     - 66
     - 243,785
   * - filter bank
     - 53
     - 1,076
     - 320
     - 207,170
   * - host interface
     - 121
     - 924
     - 249
     - 96,083
   * - pruner
     - 108
     - 792
     - 77
     - 103,655
   * - hop predictor
     - 75
     - 518
     - 56
     - 66,632
   * - test (TAP, BIST)
     - 45
     - 360
     - 78
     - 36,072
   * - symbol timing
     - 39
     - 283
     - 22
     - 45,854
   * - capture
     - 16
     - 113
     - 26
     - 18,429
   * - clocks
     - 2
     - 4
     - 12
     - 2,495
   * - added by the flow (scan, repair, spares)
     - 0
     - 0
     - 0
     - 71,776

The clocks row counts the SRAM gate, whose loads are the macros' clock pins
and no register, beside one inferred gate over the four bits of
``hold_count``, so both keep to the rule.

The gates are inferred rather than written into the RTL because the RTL, its
bench and its cases stay exactly as in release 1.1: each gate carries the
enable that the RTL gives its bank, and the equivalence proofs take a gate as
that enable. The ``clock_gate`` wrapper stays for the four lane gates, whose
enable follows the carrier mask and pass count (see Lane clock gating), and
for the SRAM gate.

The gate takes the clock one level above its registers, so the enable must
settle ahead of the edge at the gate, earlier than at the registers by the
gate's own delay (about 0.3 ns at the slow corner). That leaves the enable
the period less the uncertainty, the gate's setup and that delay, about
6.8 ns at 133 MHz, which sign-off times as clock-gating setup. Each inferred
gate's test enable is joined to ``scan_en`` by the scan stage, as the lane
gates' is, so every gate is open throughout shift and its enable is not timed
in shift. In capture and BIST the gates follow their enables, and all groups
take the direct clock.

A gate and every register behind it belong to one scan group: when the scan
stage cuts the groups from the placed design, it moves a gate and its
registers as one item, as it does for a lane, and hangs the gate on its
group's clock. A gate with a port register behind it goes to group 0 with all
its registers. While the core reset is asserted the registers are cleared
asynchronously, whatever their gates do, and the first edge after its release
loads only banks whose enable is then 1, exactly as the RTL's hold does.

Scan
====

Every ``clk_core`` flop is a scan flop. The ``spi_sclk`` flops (SPI shifter and
TAP) stay out of the chains. Eight chains of equal length (within 5%), two in
each of four shift groups; groups are floorplan regions of equal flop count.
Every chain begins and ends with a group-0 flop, and the final registers of
``adc_clk``, ``irq``, ``frame_sync`` and ``frame_lock`` belong to group 0
wherever they are placed, so every port register is on the unstaggered clock.
Scan inputs are ``adc_data[7:0]``, scan outputs ``scan_out[7:0]``. No chain
ends on a synchronizer's first stage.

In shift, group ``k``'s clock passes ``k`` stagger steps of delay (at least
2.75 ns a step at the fast corner) before its tree, selected by a clock mux
that switches only during the protocol's dead periods. In capture and every
other mode all groups take the direct clock. A crossing from an earlier to a
later group in shift takes at least 1.1 times its offset plus 0.65 ns of
delay.

A step is twelve ``sg13g2_dlygate4sd3_1`` cells, 2.93 ns at the fast corner
from the cell's Liberty (eleven would give 2.68 ns) and about 6.7 ns at the
slow corner. On the routed chip of release 1.8 the three steps measure 2.89
to 3.05 ns at the fast corner, and group 3 fires 20.4 ns after group 0 at
the slow one (own check ``stagger``, signoff_19). The dead
period holds ``clk_core`` low for 35 ns from its last falling edge at the pad
before ``scan_en`` changes. Group 3's copy of that edge comes 20.4 ns later,
so the stagger muxes switch 14.6 ns after every group's clock has fallen.

The groups are cut from the placed design by flop count: group 0 in the
north-west, then south-west, south-east and north-east. A gated lane goes with
its clock gate. Group 0 also takes every register that drives ``adc_clk``,
``irq``, ``frame_sync`` or ``frame_lock`` or takes ``adc_data``, wherever it
is placed. A chain's head and tail are the group-0 flops nearest its ends,
never a synchronizer's first stage, and behind the head of a chain in group
``k`` come ``ceil(13.2 k) + 3`` of the stagger's own delay cell, so the
crossing's delay tracks the offset at every corner. Each scan output passes
an AND with ``test_mode``, so it stays low in functional mode. The scan stage
writes the groups and chains as a hand-off file (build/scan/scan_chains.json,
each chain from input to output by instance name).

Floorplan
=========

The core is square, its side set from 56% utilization (cells and macros over
core area). The floorplan rounds the side up to whole sites (0.48 um) across
and whole rows (3.78 um) up, so the released core is 1,637.28 um wide and
1,640.52 um high (2,685,991 um2), and cells and macros of release 1.8 fill
55.60% of it after routing (signoff_19). Macros keep their pins facing the logic that uses
them and are never turned through 90 degrees; every macro has a 40 um halo.

.. list-table::
   :header-rows: 1

   * - Region
     - Macros
     - Logic
   * - West edge, middle
     - ``u_sb0`` (R0) over ``u_sb1`` (MX)
     - capture, next to the ADC pads
   * - North-west and south-west
     - none
     - filter lanes
   * - Centre
     - ``u_bin0`` (R0) over ``u_bin1`` (MX), above ``u_energy`` (R0) over
       ``u_floor`` (MX)
     - pruner and symbol former
   * - North edge, east
     - ``u_sym0`` (R0)
     - correlator bank
   * - South edge, east
     - ``u_sym1`` (MX)
     - symbol write port
   * - East edge, middle
     - ``u_hop`` (R0) over ``u_report`` (MX)
     - hop predictor, host interface, next to the SPI pads
   * - South, middle
     - none
     - clock root, reset synchronizers, TAP and BIST

Spare cells
-----------

The core holds a reserve of spare cells, so that a later fix can be made by
changing metal alone. The reserve serves no function: its cells count in the
utilization, and it stays below 1% of the core. A cluster holds the cells
that a small fix most often needs, all inputs tied:

.. list-table::
   :header-rows: 1

   * - Cells
     - Number
     - Use
   * - ``sg13g2_inv_2``
     - 2
     - inversion, polarity fixes
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - a missing term or qualifier
   * - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - 1 each
     - an AND-OR or OR-AND term
   * - ``sg13g2_mux2_1``
     - 1
     - a select or bypass
   * - ``sg13g2_xor2_1``
     - 1
     - a polarity or parity term
   * - ``sg13g2_buf_8``
     - 1
     - a long or heavily loaded net
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a missing register, with reset
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 2 each
     - the ties of the cluster's inputs, at most eight on each

A fix cuts a tie and draws the new wires. There are 36 clusters, 612 cells
of 10,582 um2 (1.2% of release 1.8's standard cells and 0.39% of the core): 22 on a
215 um grid over every standard-cell region, outside the macros' halos and
the channels between facing macros, and 14 more where the control logic
lies, where fixes are likeliest (hop predictor 3, correlator bank 4, pruner
3, host interface 4). A spare flip-flop takes the clock of the scan group
whose region holds it, from that group's own clock net, so a new register
needs no change to the clock tree. Its scan enable is on ``scan_en`` and its
scan input is tied low, so it stays off the chains and loads 0 in shift,
and a fix that wires its data pin to another group makes no shift hold path.
Every spare instance and net is named ``spare_*``, which is how the flow and
sign-off find them. The flow places the reserve in a stage of its own after
scan and before the clock tree, and ``make check-spares`` finds every cell of
it, placed and tied, in the routed layout and the final netlist.

The first use of the reserve was the one-register form of the hop word's tie
rule, patched into release 1.2's final layout (eco/tie_rule.tcl). It took 22
cells from the four clusters nearest the best-hit compare: 12 from
``spare_c22`` (79 um away: the buf_8, a multiplexer, the XOR, a flip-flop for
the window mark, two NAND2, two NOR2, the AND-OR, both inverters and the
OR-AND), 7 from ``spare_c23`` (67 um: multiplexer, XOR, two NOR2, a NAND2,
an inverter, the AND-OR), 2 from ``spare_c14`` (154 um: multiplexer, XOR)
and 1 from ``spare_c13`` (125 um: multiplexer). Its 22 new nets have 2,227
um of wire, the longest 404 um, and 19 design nets that gained a load were
routed again. The full rule needs about 12 multiplexers and 12 XORs, where
the eight clusters within 320 um hold 8 of each, so release 1.3 is laid out
from synthesis and the reserve stays whole (runs/eco_02). The multiplexers
and XORs, one a cluster, are what a fix of a compare runs out of first.

Pad ring
--------

The die is square: the core in the middle and a ring of 64 pads around it,
16 a side, with an I/O filler between every two pads because some of the
kit's supply pads break its rules where they abut another pad. From the die
edge inward the ring holds the seal ring, a space, the bond pads, the pad
cells and a space to the core. Every part below is taken from the kit, and
the rules are those of SG13G2 Layout Rules (Rev. 0.4), sections 6.9 (Pad
Dimensions) and 6.10 (Sealring).

.. list-table::
   :header-rows: 1

   * - Part
     - Depth
     - Where it comes from
   * - Seal ring
     - 36.4 um
     - The kit's seal ring generator (the ``sealring`` PCell with its default
       25 um edge box) draws a 4.2 um Passiv ring from 25.0 to 29.2 um and
       the metal and Activ ring from 32.2 to 36.4 um inside the die edge,
       which meets Seal.a (3.5 um), Seal.e (4.2 um) and Seal.f (1.0 um,
       here 3.0 um). Its 45 degree
       corners reach 53.2 um along each edge, well short of the corner cells.
   * - Seal ring to bond pad
     - 23.1 um
     - Pad.dR asks for 25 um from a pad opening to the seal ring for wire
       bonding (Pad.d alone asks for 7.5 um). The bond pad's Passiv opening
       lies 2.135 um inside its metal, so its metal needs 22.865 um, and the
       bond pad then starts 59.265 um inside the die edge. We round that up
       to 59.5 um, because the pad rows stand on 1 um sites and the far
       rows would otherwise sit up to 1 um nearer the core.
   * - Bond pad
     - 70 um
     - The bond pad lies outside the pad cell and abuts its outer edge. The
       I/O cells have no opening of their own: their ``pad`` pin is a
       70 x 3 um strip on Metal2 to TopMetal2 along that edge, 5 um in from
       either side, and the rest of the cell holds devices (Pad.jR) and its
       own TopMetal2 supply rails, which a bond pad over it would short. The
       70 um pad matches the pin and lies between Pad.aR (30 um) and Pad.a1
       (150 um). Abutting breaks two recommended rules at the joint, as it
       does in the kit's own flow: Pad.fR (7 um of exit metal) and Pad.d1R
       (11.2 um from the opening to Activ, where the cell's Activ starts
       6 um inside its edge, 8.135 um from the opening). A 7 um strip
       between cell and bond pad would meet both, for 7 um more depth.
   * - Pad cell
     - 180 um
     - The kit's I/O cells are 80 x 180 um.
   * - Pad cell to core
     - 31 um
     - The core's power ring takes 29 um (4 um from the core, then two
       10 um rings 5 um apart, since TM2.bR recommends 5 um between
       TopMetal2 lines wider than 5 um over a 50 um run), and 2 um more are
       kept to the pad cells.
       The pad cells hold their own TopMetal1 2 um inside their inner edge,
       so the ring keeps at least 4 um of TopMetal1 space (TM1.b is
       1.64 um). Signals leave the pads' inner edge on Metal2 to Metal5
       and pass under the ring, which is on the two top metals, so routing
       needs no channel of its own. The old floorplan left 2.7 um on its
       north side and routed clean (run record signoff_03).

The ring is therefore 340.5 um deep, against 350 um in the first floorplan
(70 um from the die edge to the bond pad, 30 um to the core). The floorplan
puts the core's lower-left corner on the site and row grid at least 340.5 um
in, rounds the die up to whole microns, and grows it wherever the core would
come closer than that to the pads on the far sides.

For release 1.0 the core of 2,685,991 um2 gives a die of 2,325 um square
(5,405,625 um2, signoff_04, rebuilt unchanged in signoff_07), under the die
area goal of 5,462,000 um2 (2,337 um a side). With the first floorplan's
350 um ring the same core would have needed at least 2,341 um (its height of
1,640.52 um plus 700 um).

Sign-off's DRC on a die this size leaves out the kit's extra rules, where
Pad.d and Pad.dR are checked, so the floorplan check holds every bond pad to
at least 59.265 um from the die edge, centred on its pad cell's outer edge,
and the core's power ring to at least 2 um from the pad cells.

Power
=====

Signals route on Metal1 to Metal5. The core grid is a ring and straps on
TopMetal1 (vertical) and TopMetal2 (horizontal), fed from the six VDD and six
VSS core pads, with Metal1 rails under the rows. The SRAMs' supply pins
(``VDD!``, ``VDDARRAY!`` and ``VSS!``, upright on Metal4) are crossed by 2 um
Metal5 stubs at a 40 um pitch, which join the TopMetal1 straps above; most
Metal5 tracks over a macro stay free for signals. Static IR drop
must stay under 2% (24 mV) at 1.25 times the power of the sustained-window
workload and of the scan shift simulation, which is 1.6% at the workload's own
power.

Seal ring and fill
==================

The kit's seal ring encloses the die, drawn by the kit's generator over the
whole die outline (see Pad ring). Fill brings every layer to the kit's
density rules, global and in every 800 um window: Activ and GatPoly tiles in
the die's empty places, the kit's metal fill on Metal1 to TopMetal2, and on
Metal2 to Metal5 a second, finer metal fill of 1 to 4 um tiles between the
wires (0.5 um from metal, 0.6 um from other fill), since the core's signal
wiring alone leaves those layers near 20% in the core's windows against a
minimum of 25%. Fill stays out of the macros and pad cells.
