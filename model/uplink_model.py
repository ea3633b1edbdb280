"""Bit-accurate reference model of the uplink acquisition core, one window at a time."""

import bisect
import heapq
import math

import numpy as np

WINDOW = 256                # ADC periods per window
CARRIERS = 64
SKIP = 128                  # ADC periods that a window move lets pass
CONCLUDE = 12.0             # a frame is concluded 192 cycles after win_done
CARRIER_MARGIN = 5.0        # periods around win_done where a carrier write is ambiguous
EVIDENCE_WINDOWS = 8        # batch of the first version
EVIDENCE_EACH = 3           # windows of each kind in a batch
TRACK_MISSES = 3
LOCK_ENTRIES = 4
ENERGY_MAX = (1 << 24) - 1
RESET_REGS = {
    0x0000: 0x55AC0001, 0x0001: 0, 0x0002: 0, 0x0003: 128, 0x0004: 16,
    0x0005: 0x020000, 0x0006: 0x020000, 0x0007: 0x020000, 0x0008: 0x40,
    0x0009: 0, 0x000A: 0, 0x000B: 0, 0x000C: 0, 0x000D: 0,
}
LEGACY_FLOOR_INIT = 0x000400

# Host timing in ADC periods from the start of a command. A write lands in
# the core about 24 periods after it starts; a read samples its word between
# 8 and 17 periods after it starts. The spreads cover the SPI phase and the
# clock crossing.
WRITE_LANDS = 24.0
WRITE_SPREAD = (21.0, 27.0)
READ_SPREAD = (8.0, 17.0)

# event order at equal times
WRITE, WIN_DONE, SLOT, BINS, LIST, CONCLUSION = 0, 1, 2, 3, 4, 5


def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def rom_tables():
    """Quarter-wave sine (256 words) and window coefficients (128 words)."""
    quarter = [round_away(2047 * math.sin(2 * math.pi * (a + 0.5) / 1024)) for a in range(256)]
    window = [round_away(255 * math.sin(math.pi * (n + 0.5) / 128) ** 2) for n in range(128)]
    return quarter, window


QUARTER, WINDOW_COEF = rom_tables()


def qsin(index):
    index = np.asarray(index) & 1023
    quadrant = index >> 8
    a = index & 255
    table = np.array(QUARTER, dtype=np.int64)
    value = np.where(quadrant & 1, table[255 - a], table[a])
    return np.where(quadrant >= 2, -value, value)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def carrier_increments(base, step):
    return [(base + c * step) % (1 << 24) for c in range(CARRIERS)]


def nco_tables(base, step):
    n = np.arange(128, dtype=np.int64)
    inc = np.array(carrier_increments(base, step), dtype=np.int64)
    phase = (n[None, :] * inc[:, None]) % (1 << 24)
    index = phase >> 14
    return qsin(index + 256), qsin(index)


def quarter_turn(inc, samples=128):
    advance = (inc * samples) % (1 << 24)
    return ((advance + (1 << 21)) >> 22) & 3


def pack_bits(bits):
    return int.from_bytes(np.packbits(bits.astype(np.uint8), bitorder="little").tobytes(), "little")


class Timeline:
    """Values of one observable word or pin against time in ADC periods."""

    def __init__(self, value):
        self.times = [-1.0]
        self.values = [value]

    def set(self, time, value):
        if self.values[-1] == value:
            return
        if time < self.times[-1]:
            raise ValueError("timeline written out of order")
        self.times.append(time)
        self.values.append(value)

    def at(self, time):
        return self.values[bisect.bisect_right(self.times, time) - 1]

    def stable(self, start, end):
        """The value if it holds over the whole of [start, end], else None."""
        first = bisect.bisect_right(self.times, start) - 1
        last = bisect.bisect_right(self.times, end) - 1
        if first != last:
            return None
        return self.values[first]

    def high_within(self, start, end):
        first = bisect.bisect_right(self.times, start) - 1
        last = bisect.bisect_right(self.times, end) - 1
        return any(self.values[i] for i in range(first, last + 1))


class Protocol:
    def __init__(self, length=0, threshold=0, payload=0, chips=0):
        self.length = length
        self.threshold = threshold
        self.payload = payload
        self.chips = chips


class Chip:
    """The core from one clk_core reset on. Host writes are given as
    (start period, address, data) and land WRITE_LANDS periods later.

    The switches bring back the behaviour before symbol timing and the
    later fixes: timing=False never moves a window, legacy_history=True
    keeps counting the history through a lock loss, legacy_sync=True
    drives frame_sync for the whole window at frame position 0 and drops it
    at a loss, and legacy_init=True lets a core reset restore FLOOR_INIT and
    SCALE_INIT. The first version of symbol timing comes back in parts:
    legacy_decision=True moves on the signed sums, legacy_floor=True updates
    the unmasked floors while a mask is active, legacy_evidence=True takes
    evidence from every window but the moved one, and legacy_move=True
    moves an unlocked chip at the next win_done. Later changes come back
    the same way: legacy_standin=True drops a track that only a neighbour
    stands in for, legacy_redecide=True lets every decision of an unlocked
    chip request a move, legacy_batch=True decides on any eight windows,
    legacy_take=True takes the list's first entry as the track even
    where a neighbour is nearly as strong, legacy_drop=True keeps an
    unlocked chip's track through two lists without it, and
    legacy_unlisted=True takes evidence from windows whose lists miss the
    track and from frame position 0 and requests a move without waiting
    for the next list, and legacy_margin=True moves when
    4 * |sum_in| < 3 * |sum_x| instead of 2 * |sum_in| < 5 * |sum_x|.
    Release 1.0's frame lock and
    energy come back with legacy_lock=True (one lock candidate that any
    other hit restarts, and every hit counted while locked) and
    legacy_energy=True (e = E >> 7 of truncated components, a floor update
    that truncates, a floor of at least 0 and FLOOR_INIT reset to 0x000400).
    Release 1.3's hop word comes back with legacy_middle=True (a tying hit
    two carriers off makes the carrier between the best even where the best
    is already the middle of three) and legacy_mask=True (the mask unmasks
    the predicted carrier alone, and the tie rule holds in masked frames).

    Release 1.3's floors and carrier values come back with legacy_climb=True, where a bin that passes
    while locked still raises its floor, and legacy_carrier=True, where the
    symbol former takes CARRIER_BASE and CARRIER_STEP as they stand when
    each bin arrives.

    Release 1.4's rules come back with legacy_confirm=True, where a locked
    chip takes any clear first entry as its track without the window
    before's list having the same first entry, legacy_carry=True, where a
    predicted frame without a hit writes an empty hop word instead of one
    that carries its prediction to the next frame of its hop, and legacy_kinds=True, where
    a batch moves on 2 * |sum_in| < 5 * |sum_x| alone, without the same
    compare of P_x and P_in summed with the sign of the window's kind.

    Release 1.5's rules come back with legacy_follow=True, where a clear
    first entry on a neighbour of the track does not take the track over,
    legacy_level=True, where a window gives evidence whether or not it and
    the window before hold a chip of the track, and legacy_hold=True, where
    a predicted frame without a hit writes a word that predicts the next
    frame of its hop, masked, once, and a bin that passes while locked keeps
    its floor in every frame.

    Release 1.6's rules come back with legacy_beside=True, where a clear
    first entry on a neighbour of the track takes the track over while
    locked too, legacy_withdraw=True, where a request whose next list misses
    the track is withdrawn whatever the batch's first five windows say, and
    legacy_missed=True, where a locked frame without a hit, a prediction or
    a carried carrier writes an empty word, and bins that pass in the later
    frames of its hop keep their floors.

    Release 1.7's rules come back with legacy_expected=True, where a locked
    chip takes a first entry only if it also headed the list of the window
    before, even on the carrier that its frame expects."""

    def __init__(self, lanes=4, timing=True, legacy_history=False, legacy_sync=False,
                 legacy_init=False, legacy_decision=False, legacy_floor=False,
                 legacy_evidence=False, legacy_move=False, legacy_standin=False,
                 legacy_redecide=False, legacy_batch=False, legacy_take=False,
                 legacy_lock=False, legacy_energy=False, legacy_tie=False,
                 legacy_drop=False, legacy_unlisted=False, legacy_margin=False,
                 legacy_middle=False, legacy_mask=False,
                 legacy_climb=False, legacy_carrier=False,
                 legacy_confirm=False, legacy_carry=False, legacy_kinds=False,
                 legacy_follow=False, legacy_level=False, legacy_hold=False,
                 legacy_beside=False, legacy_withdraw=False, legacy_missed=False,
                 legacy_expected=False,
                 floor_init=None, scale_init=0x40, observe=True):
        self.lanes = lanes
        self.timing = timing
        self.legacy_history = legacy_history
        self.legacy_sync = legacy_sync
        self.legacy_init = legacy_init
        self.legacy_decision = legacy_decision
        self.legacy_floor = legacy_floor
        self.legacy_evidence = legacy_evidence
        self.legacy_move = legacy_move
        self.legacy_standin = legacy_standin
        self.legacy_redecide = legacy_redecide
        self.legacy_batch = legacy_batch
        self.legacy_take = legacy_take
        self.legacy_lock = legacy_lock
        self.legacy_tie = legacy_tie
        self.legacy_middle = legacy_middle
        self.legacy_mask = legacy_mask
        self.legacy_energy = legacy_energy
        self.legacy_drop = legacy_drop
        self.legacy_unlisted = legacy_unlisted
        self.legacy_margin = legacy_margin
        self.legacy_climb = legacy_climb
        self.legacy_carrier = legacy_carrier
        self.legacy_confirm = legacy_confirm
        self.legacy_carry = legacy_carry
        self.legacy_kinds = legacy_kinds
        self.legacy_follow = legacy_follow
        self.legacy_level = legacy_level
        self.legacy_hold = legacy_hold
        self.legacy_beside = legacy_beside
        self.legacy_withdraw = legacy_withdraw
        self.legacy_missed = legacy_missed
        self.legacy_expected = legacy_expected
        self.observing = observe
        self.passes = -(-CARRIERS // lanes)
        self.regs = dict(RESET_REGS)
        if floor_init is None:
            floor_init = self.reset_value(0x0007)
        self.regs[0x0007] = floor_init & 0xFFFFFF
        self.regs[0x0008] = scale_init & 0xFF
        self.protocols = [Protocol() for _ in range(8)]
        self.notes = []
        self.timelines = {}
        self.hits = []
        self.reports = []
        self.events = []

        # memories: floor and energy keep an internal value for the model
        # and a visible value that is None while it cannot be predicted
        self.floor_level = np.full(256, self.regs[0x0007], dtype=np.int64)
        self.floor_scale = np.full(256, self.regs[0x0008], dtype=np.int64)
        self.floor_known = np.ones(256, dtype=bool)
        self.energy = np.zeros(256, dtype=np.int64)
        self.energy_known = np.ones(256, dtype=bool)
        self.hop = [0] * 256
        self.report_mem = [0] * 256
        self.sym_bits = np.zeros((2, 128, 128), dtype=np.uint8)
        self.sym_known = np.ones((2, 128, 128), dtype=np.uint8)
        self.bin_value = [np.zeros((128, 2), dtype=np.int64), np.zeros((128, 2), dtype=np.int64)]
        self.bin_valid = [np.zeros(128, dtype=bool), np.zeros(128, dtype=bool)]

        # capture
        self.dc_acc = [0, 0]
        self.dc_next = 0
        self.window_start = {0: 0}
        self.window_done = {}

        # frame timer of the window being captured
        self.timer_pos = 0
        self.timer_frame = 0
        self.window_pos = {}
        self.window_frame = {}
        self.window_pred = {}
        self.window_locked = {}
        self.window_quarters = {}
        self.window_bank = {}
        self.window_count = {}
        self.frame_best = {}
        self.frame_pred_hit = {}
        self.frame_any_hit = {}
        self.frame_pred = {}
        self.frame_pred_from_hit = {}
        self.window_first = {}
        self.window_follows = {}
        self.frame_first_pred = {}

        self.locked = False
        self.misses = 0
        self.frames_begun = 0
        self.timer_restarted = False
        self.drifted = set()
        self.track_last = None
        self.track_count = 0
        # lock candidates: (window of the last hit, count) or None
        self.lock_entries = [None] * LOCK_ENTRIES
        self.bank = 0
        self.hist_count = 0
        self.history_restart = False
        self.sync_high = False
        self.pending = [None] * 4
        self.report_wr = 0
        self.report_rd = 0
        self.overflow = False
        self.lists = {}
        self.candidates = {}

        # symbol timing
        self.track = None
        self.track_misses = 0
        self.track_listed = False
        self.last_head = None
        self.level = 0
        self.level_previous = False
        self.window_track = {}
        self.halves = {}
        self.moved = set()
        self.last_moved = -1
        self.move_pending = False
        self.move_waiting = False
        self.waiting_five = False
        self.five_move = False
        self.moves = 0
        # sum_in, sum_x, windows whose terms differ in sign, windows whose terms agree
        self.evidence = [0, 0, 0, 0, 0, 0]
        self.decided = False

    # observables

    def line(self, key, initial):
        if key not in self.timelines:
            self.timelines[key] = Timeline(initial)
        return self.timelines[key]

    def observe(self, key, time, value, initial=0):
        if self.observing:
            self.line(key, initial).set(time, value)

    def observe_pins(self, time):
        control = self.regs[0x0002]
        irq = 1 if (control & 2) and self.report_wr != self.report_rd else 0
        status = (1 if self.locked else 0) | (2 if self.overflow else 0) | (4 if time >= 16 else 0)
        self.observe(("pin", "irq"), time, irq)
        self.observe(("pin", "lock"), time, 1 if self.locked else 0)
        self.observe(("reg", 0x0001), time, status)
        self.observe(("reg", 0x0009), time, self.report_wr)
        self.observe(("reg", 0x000A), time, self.report_rd)
        self.observe(("reg", 0x0002), time, control & 0x3)

    def timing_word(self):
        return (self.moves & 0xFFFF) | ((self.track is not None) << 16) | (self.move_pending << 17)

    def init_observables(self):
        if not self.observing:
            return
        for addr, value in self.regs.items():
            self.line(("reg", addr), value)
        for word in range(256):
            self.line(("floor", word), self.floor_word(word))
            self.line(("energy", word), 0)
            self.line(("hop", word), 0)
            self.line(("report", word), (0, 0xFFFFFFFF))
            for bank in range(2):
                for half in range(2):
                    self.line(("sym", bank, 2 * word + half), (0, 0xFFFFFFFF))
        self.line(("pin", "irq"), 0)
        self.line(("pin", "lock"), 0)
        self.line(("pin", "sync"), 0)
        self.line(("reg", 0x0001), 0)
        self.observe(("reg", 0x0001), 16.0, 4)

    def floor_word(self, word):
        return (int(self.floor_scale[word]) << 24) | int(self.floor_level[word])

    def reset_value(self, addr):
        if addr == 0x0007 and self.legacy_energy:
            return LEGACY_FLOOR_INIT
        return RESET_REGS[addr]

    def kept_registers(self):
        """FLOOR_INIT and SCALE_INIT as a core reset through CONTROL[31] leaves them."""
        if self.legacy_init:
            return self.reset_value(0x0007), self.reset_value(0x0008)
        return self.regs[0x0007], self.regs[0x0008]

    # host writes

    def host_write(self, time, addr, data):
        if addr in (0x0003, 0x0004):
            self.regs[addr] = data & 0xFF
        elif addr in (0x0005, 0x0006, 0x0007):
            self.regs[addr] = data & 0xFFFFFF
        elif addr == 0x0008:
            self.regs[addr] = data & 0xFF
        elif addr == 0x0002:
            if data & 0x80000000:
                raise ValueError("a core reset ends the model run")
            if data & 0x10:
                self.overflow = False
            self.regs[addr] = data & 0x3
        elif addr == 0x000A:
            self.report_rd = data & 0xFF
            self.regs[addr] = self.report_rd
        elif 0x0010 <= addr < 0x0030:
            p, field = (addr - 0x0010) >> 2, (addr - 0x0010) & 3
            proto = self.protocols[p]
            if field == 3:
                return
            if field == 0:
                proto.chips = (proto.chips & ~0xFFFFFFFF) | data
            elif field == 1:
                proto.chips = (proto.chips & 0xFFFFFFFF) | (data << 32)
            else:
                data &= 0x7F7F7F
                proto.length = data & 0x7F
                proto.threshold = (data >> 8) & 0x7F
                proto.payload = (data >> 16) & 0x7F
            self.regs[addr] = data
        elif 0x0100 <= addr < 0x0200:
            word = addr & 0xFF
            old_scale = int(self.floor_scale[word])
            self.floor_scale[word] = (data >> 24) & 0xFF
            self.scale_writes.append((time, word, old_scale, (data >> 24) & 0xFF))
            self.observe(("floor", word), time, self.floor_word(word) if self.floor_known[word] else None)
            return
        else:
            return
        if addr < 0x0100:
            self.observe(("reg", addr), time, self.regs.get(addr, 0) if addr != 0x0002 else data & 0x3)
        self.observe_pins(time)

    # capture, DC removal and window

    def swaps(self, first, end):
        """Channel swap of ADC periods first to end-1, with a note where it
        changes within three periods of a live sample."""
        swap = np.zeros(end - first, dtype=np.int64)
        value = 0
        for t, d in self.swap_times:
            k0 = max(first, int(math.ceil(t - 0.5)))
            if k0 < end:
                swap[k0 - first:] = d & 1
            if (d & 1) != value:
                for k in range(max(first, k0), min(end, len(self.codes), k0 + 3)):
                    if abs(t - (k + 0.5)) < 3.0 and self.codes[k] != 0x800:
                        self.notes.append("channel swap changes near a live sample")
            value = d & 1
        return swap

    def capture_window(self, w):
        """Runs DC removal from the last sample taken up to the end of window
        w. Samples that a window move lets pass go through DC removal only."""
        start = self.window_start[w]
        first, end = self.dc_next, start + WINDOW
        codes = self.codes[first:end]
        codes = np.array(codes + [0x800] * (end - first - len(codes)), dtype=np.int64)
        x = ((codes & 0xFFF) ^ 0x800)
        x = np.where(x >= 2048, x - 4096, x)
        k = np.arange(first, end)
        channels = (k & 1) ^ self.swaps(first, end) if self.swap_times else k & 1
        stored = np.zeros((2, 128), dtype=np.int64)
        acc = self.dc_acc
        coef = WINDOW_COEF
        for i, (sample, channel) in enumerate(zip(x.tolist(), channels.tolist())):
            a = acc[channel]
            d = sample - (a >> 8)
            a = (a + d) & 0xFFFFF
            acc[channel] = a - 0x100000 if a & 0x80000 else a
            p = first + i - start
            if p >= 0:
                y = -2048 if d < -2048 else (2047 if d > 2047 else d)
                stored[channel, p >> 1] = (y * coef[p >> 1]) >> 4
        self.dc_next = end
        return stored

    def filter_window(self, stored):
        cos_t, sin_t = self.nco
        acc_re = stored @ cos_t.T
        acc_im = -(stored @ sin_t.T)
        return acc_re >> 3, acc_im >> 3      # (channel, carrier)

    def half_sums(self, stored, bins, channel, c):
        """A from the lane's accumulators after sample 63, B = S - A."""
        cos_t, sin_t = self.nco
        a_re = int(stored[channel, :64] @ cos_t[c, :64]) >> 19
        a_im = int(-(stored[channel, :64] @ sin_t[c, :64])) >> 19
        s_re = int(bins[0][channel, c]) >> 16
        s_im = int(bins[1][channel, c]) >> 16
        return a_re, a_im, s_re - a_re, s_im - a_im

    # frame timer, mask, history bank and window moves at win_done of window w

    def win_done(self, time, w):
        self.window_done[w] = time
        self.observe(("reg", 0x000B), time, (w + 1) & 0xFFFF)
        if self.sync_high:
            self.observe(("pin", "sync"), time, 0)
            self.sync_high = False
        pos, frame = self.timer_pos, self.timer_frame
        self.window_pos[w] = pos
        self.window_frame[w] = frame
        self.observe(("reg", 0x000C), time, pos | ((frame & 0xFF) << 16))

        # Frames begun while locked: a win_done at which the timer leaves the
        # last position of a frame. A restart from beyond a shortened frame
        # keeps the frame number, so it does not count.
        if self.locked and pos == 0 and not self.timer_restarted:
            self.frames_begun = min(256, self.frames_begun + 1)
        pred = None
        from_hit = False
        first = None
        word = self.hop[(frame - self.regs[0x0004]) % 256]
        due = self.locked and (self.legacy_lock or self.frames_begun > self.regs[0x0004])
        if self.legacy_hold:
            if due and (word >> 30) & 1 and ((word >> 31) & 1 or (word >> 29) & 1):
                pred = (word >> 16) & 0x3F
                from_hit = bool((word >> 31) & 1)
        else:
            # A locked word with a hit predicts; a carried word, the carrier of
            # a hop whose last beacon was missed, puts that carrier and its
            # neighbours first in the list of a frame without a mask.
            if due and (word >> 30) & 1 and (word >> 31) & 1:
                pred = (word >> 16) & 0x3F
                from_hit = True
            elif due and (word >> 30) & 1 and (word >> 29) & 1:
                first = (word >> 16) & 0x3F
            elif self.locked and not due and (word >> 31) & 1 and not self.legacy_missed:
                # In the lock's first frames, whose words may come from the
                # search, a word with a hit puts its carrier first, but the
                # floors stay, since a stray hit would let a weak beacon's
                # floor climb.
                first = (word >> 16) & 0x3F
        # A locked word without a hit, carried or not, lets the bins that
        # pass in this frame follow their floors, the carried carrier and its
        # neighbours apart.
        follows = pred is None and due and bool((word >> 30) & 1) and not (word >> 31) & 1
        if self.legacy_missed:
            follows = first is not None
        self.window_pred[w] = pred
        self.window_first[w] = first
        self.window_follows[w] = follows
        self.frame_pred_from_hit[frame] = from_hit
        self.frame_first_pred[frame] = first
        self.window_locked[w] = self.locked
        self.frame_pred[frame] = pred

        if self.locked and pos == 0:
            self.bank ^= 1
            self.hist_count = 0
        elif self.history_restart:
            self.hist_count = 0
        self.history_restart = False
        self.window_bank[w] = self.bank
        if w >= 1:
            self.hist_count = min(255, self.hist_count + 1)
        self.window_count[w] = self.hist_count
        if self.legacy_sync:
            self.observe(("pin", "sync"), time, 1 if (self.locked and pos == 0) else 0)

        # a masked carrier gives a stale bin, so it is no track for its window
        track = self.track
        if track is not None and self.masked(track[1], pred):
            track = None
        self.window_track[w] = track

        if not self.legacy_lock:
            limit = self.regs[0x0003] + 3
            for i, entry in enumerate(self.lock_entries):
                if entry is not None and (w - entry[0]) % (1 << 16) > limit:
                    self.lock_entries[i] = None

        self.move_timer(1)

        gap = 0
        if self.timing and self.move_pending and self.move_allowed():
            self.move_pending = False
            self.moves += 1
            self.moved.add(w + 1)
            self.last_moved = w + 1
            gap = SKIP
            self.events.append((time, "move", dict(window=w + 1)))
            self.observe(("reg", 0x000D), time, self.timing_word())
        self.window_start[w + 1] = self.window_start[w] + WINDOW + gap

        if w >= 1 and self.window_frame[w] != self.window_frame[w - 1]:
            self.schedule(time + CONCLUDE, CONCLUSION, "conclusion", w)

    def masked(self, carrier, pred):
        """A prediction unmasks its carrier and both neighbours."""
        if pred is None:
            return False
        if self.legacy_mask:
            return carrier != pred
        return abs(carrier - pred) > 1

    def move_allowed(self):
        """A locked chip moves only into frame position 0, where no beacon
        chip is sent, and an unlocked one only while no payload is due."""
        if self.locked:
            return self.timer_pos == 0
        return self.legacy_move or all(entry is None for entry in self.pending)

    def move_timer(self, step):
        frame_len = self.regs[0x0003]
        total = self.timer_pos + step
        self.timer_restarted = self.timer_pos >= frame_len
        if self.timer_restarted:
            total = step - 1
        self.timer_frame += total // frame_len
        self.timer_pos = total % frame_len

    # pruner and symbol former

    def bin_order(self):
        """Cycles after win_done, channel and carrier of each bin, in order."""
        order = []
        for j in range(self.passes):
            for channel in range(2):
                for lane in range(self.lanes):
                    c = j * self.lanes + lane
                    if c < CARRIERS:
                        order.append((j * 256 + channel * 128 + 128 + 2 * lane + 4, channel, c))
        return order

    def prune_bins(self, time, w, first):
        """Bins of window w from index first up to the next host write of a
        floor word, which must land between two bins as it does in the core."""
        base = self.window_done[w]
        offsets = self.bin_offsets
        end = len(offsets)
        later = [t for t in self.split_times if t > time]
        if later:
            end = min(end, bisect.bisect_left(offsets, (later[0] - base) * 16.0, first))
            end = max(end, first + 1)
        index = np.arange(first, end)
        times = base + offsets[index] / 16.0
        channel = self.bin_channel[index]
        carrier = self.bin_carrier[index]
        word = channel * 64 + carrier
        bins_re, bins_im = self.bins[w]
        bin_re = bins_re[channel, carrier]
        bin_im = bins_im[channel, carrier]
        pred = self.window_pred[w]
        if pred is None:
            masked = np.zeros(len(index), dtype=bool)
        elif self.legacy_mask:
            masked = carrier != pred
        else:
            masked = np.abs(carrier - pred) > 1
        parity = self.window_frame[w] & 1
        eword = parity * 128 + word

        current = w & 1
        self.bin_value[current][word, 0] = bin_re
        self.bin_value[current][word, 1] = bin_im
        self.bin_valid[current][word] = ~masked

        # symbol of window w against window w-1
        if w >= 1:
            previous = (w - 1) & 1
            ref = self.bin_value[previous][word]
            known = (self.bin_valid[previous][word] & ~masked).astype(np.uint8)
            i_w, q_w = bin_re >> 16, bin_im >> 16
            i_r, q_r = ref[:, 0] >> 16, ref[:, 1] >> 16
            re = i_w * i_r + q_w * q_r
            im = q_w * i_r - i_w * q_r
            if self.legacy_carrier:
                quarters = self.carrier_tables(self.regs[0x0005], self.regs[0x0006])[1]
            else:
                quarters = self.window_quarters[w]
            quarter = quarters[1 if w in self.moved else 0][carrier]
            v = np.select([quarter == 0, quarter == 1, quarter == 2], [re, im, -re], -im)
            bit = ((v < 0) & (known == 1)).astype(np.uint8)
            bank = self.window_bank[w]
            position = w & 127
            self.sym_bits[bank, word, position] = bit
            self.sym_known[bank, word, position] = known
            if self.observing:
                low = position & ~31
                values = self.sym_bits[bank, word, low:low + 32].astype(np.uint64) << np.arange(32, dtype=np.uint64)
                knowns = self.sym_known[bank, word, low:low + 32].astype(np.uint64) << np.arange(32, dtype=np.uint64)
                half = (w & 63) >> 5
                keys = (2 * (((w >> 6) & 1) * 128 + word) + half).tolist()
                lines = self.timelines
                for key, t, value, known_value in zip(keys, times.tolist(), values.sum(axis=1).tolist(),
                                                      knowns.sum(axis=1).tolist()):
                    lines[("sym", bank, key)].set(t + 0.5, (value, known_value))

        # Masked bins leave floor and energy alone. A masked energy word keeps
        # its sum, which the host may read, while masked floor words are shown
        # as unknown and so stay unchecked.
        live = ~masked
        self.floor_known[word[masked]] = False

        if self.legacy_energy:
            a, b = bin_re >> 16, bin_im >> 16
            e = (a * a + b * b) >> 7
        else:
            a, b = (bin_re + (1 << 15)) >> 16, (bin_im + (1 << 15)) >> 16
            e = np.minimum(a * a + b * b, ENERGY_MAX)
        scale = self.floor_scale[word]
        floor = self.floor_level[word]
        passed = (e * 16 > floor * scale) & live

        for wtime, wword, old_scale, new_scale in self.scale_writes:
            for i in np.nonzero((word == wword) & live & (np.abs(wtime - times) < 4.0))[0]:
                if (e[i] * 16 > floor[i] * old_scale) != (e[i] * 16 > floor[i] * new_scale):
                    self.notes.append("scale race changes the decision of word %d in window %d" % (wword, w))

        delta = e - floor
        if self.legacy_energy:
            updated = np.clip(floor + np.where(passed, delta >> 8, delta >> 4), 0, ENERGY_MAX)
        else:
            step = np.where(passed, delta >> 8, delta >> 4)
            step = np.where((delta > 0) & (step == 0), 1, step)
            updated = np.clip(floor + step, 1, ENERGY_MAX)
        # While locked a passing bin keeps its floor, so that a beacon never
        # raises its own floor and the floors that the search raised fall back
        # in the frames of the other hops.
        follows = live
        if self.window_locked[w] and not self.legacy_climb:
            # In a frame with a carried carrier, the bins that pass elsewhere
            # follow their floors as in the search, so that a steady tone
            # which began while locked is driven off the list.
            first = self.window_first[w]
            if self.legacy_hold or not self.window_follows[w]:
                follows = live & ~passed
            elif first is None:
                follows = live
            else:
                follows = live & ~(passed & (np.abs(carrier - first) <= 1))
        if pred is None or self.legacy_floor:
            self.floor_level[word[follows]] = updated[follows]

        if self.window_pos[w] == 0:
            self.energy[eword[live]] = e[live]
            self.energy_known[eword[live]] = True
        else:
            self.energy[eword[live]] = np.minimum(0xFFFFFFFF, self.energy[eword[live]] + e[live])

        if self.observing:
            lines = self.timelines
            floors = ((self.floor_scale[word] << 24) | self.floor_level[word]).tolist()
            floor_known = self.floor_known[word].tolist()
            energies = self.energy[eword].tolist()
            energy_known = self.energy_known[eword].tolist()
            for i, (t, fw, ew) in enumerate(zip(times.tolist(), word.tolist(), eword.tolist())):
                lines[("floor", fw)].set(t + 0.3, floors[i] if floor_known[i] else None)
                lines[("energy", ew)].set(t + 0.3, energies[i] if energy_known[i] else None)

        entries = self.candidates.setdefault(w, [])
        first = self.window_first[w]
        for i in np.nonzero(passed)[0]:
            ahead = first is not None and abs(int(carrier[i]) - first) <= 1
            entries.append((int(channel[i]), int(carrier[i]), int(e[i]), ahead))

        if end < len(offsets):
            self.schedule(base + offsets[end] / 16.0, BINS, "bins", (w, end))

    # symbol timing at the arrival of the list of window w

    def list_arrives(self, time, w):
        entries = [entry[:3] for entry in sorted(self.candidates.pop(w, []),
                                                 key=lambda entry: (not entry[3], -entry[2]))[:8]]
        self.lists[w] = entries
        if not self.timing:
            return
        before = self.timing_word()
        track = self.track
        if self.legacy_evidence:
            settled = w not in self.moved
        else:
            settled = w - 1 > self.last_moved
        listed = track is not None and self.listed(track, entries)
        if self.legacy_unlisted:
            carried = True
        else:
            # the window before must list the track too, and a locked chip's
            # position 0 straddles the hop
            carried = listed and self.track_listed and not (self.locked and self.window_pos.get(w) == 0)
        pending = self.move_pending

        # A request stands only if the next list still holds the track,
        # because the window in which a carrier hops away lists a neighbour
        # on its leakage.
        if self.move_waiting:
            self.move_waiting = False
            if listed or (self.waiting_five and not self.legacy_withdraw):
                self.move_pending = True
                self.events.append((time, "request", dict(window=w, **self.waiting_sums)))
            else:
                self.events.append((time, "withdrawn", dict(window=w, **self.waiting_sums)))

        # A window holds a chip of the track when one of its halves reaches
        # 5/8 of the level, the largest half (|re| + |im|) of the tracked
        # windows, kept with four fraction bits and lowered by a sixteenth at
        # each list. A window without a chip gives no evidence, nor does the
        # window after it.
        strong = False
        level = self.level - (self.level >> 4)
        if track is not None and self.window_track.get(w) == track:
            a_re, a_im, b_re, b_im = self.halves[w]
            half = max(abs(a_re) + abs(a_im), abs(b_re) + abs(b_im))
            strong = 128 * half >= 5 * self.level
            level = max(16 * half, level)
        self.level = level
        chips = self.legacy_level or (strong and self.level_previous)
        self.level_previous = strong
        if (track is not None and self.window_track.get(w) == track and self.window_track.get(w - 1) == track
                and settled and not pending and carried and chips):
            a_re, a_im, b_re, b_im = self.halves[w]
            bp_re, bp_im = self.halves[w - 1][2:]
            inside = a_re * b_re + a_im * b_im
            re = a_re * bp_re + a_im * bp_im
            im = a_im * bp_re - a_re * bp_im
            across = (re, im, -re, -im)[self.window_quarters[w][0][track[1]]]
            self.add_evidence(time, w, inside, across)

        if track is not None:
            if listed:
                self.track_misses = 0
            else:
                self.track_misses += 1
                limit = TRACK_MISSES if self.locked or self.legacy_drop else 1
                if self.track_misses >= limit:
                    self.track = None
                    self.evidence = [0, 0, 0, 0, 0, 0]
        self.track_listed = listed and self.track == track
        # A locked chip takes a first entry as its track only if it also
        # headed the list of the window before, since a noise bin that
        # heads one list next to the new carrier would stay listed on it,
        # or if it is the carrier that the window's frame expects (its
        # prediction or carried carrier).
        head = (entries[0][0], entries[0][1]) if entries and self.clear_peak(entries) else None
        expected = self.window_pred.get(w)
        if expected is None:
            expected = self.window_first.get(w)
        # A frame position 0 straddles the hop, and its list can be headed by
        # a neighbour of the new carrier, so it expects nothing.
        if self.window_pos.get(w) == 0:
            expected = None
        confirmed = (not self.locked or self.legacy_confirm or head == self.last_head
                     or (not self.legacy_expected and head is not None and head[1] == expected))
        self.last_head = head
        # A clear first entry on a neighbour of the track replaces it, since
        # a noise bin taken as the track stays listed on the beacon beside it.
        follow = (self.track is not None and head is not None and not self.legacy_follow
                  and (not self.locked or self.legacy_beside)
                  and head[0] == self.track[0] and abs(head[1] - self.track[1]) == 1)
        # The expected carrier takes over a locked track that this list
        # misses, as at a hop before the old carrier's misses drop it.
        takeover = (self.locked and not self.legacy_expected and self.track is not None and not listed
                    and head is not None and head[1] == expected)
        if (self.track is None or follow or takeover) and head is not None and confirmed:
            self.track = (entries[0][0], entries[0][1])
            self.track_misses = 0
            self.track_listed = False
            self.evidence = [0, 0, 0, 0, 0, 0]
            self.decided = False

        # the register follows within a few cycles of the list
        after = self.timing_word()
        if after != before:
            self.observe(("reg", 0x000D), time, None)
            self.observe(("reg", 0x000D), time + 1.0, after)

    def listed(self, track, entries):
        channel, c = track
        if self.legacy_standin:
            return any((ch, carrier) == track for ch, carrier, _ in entries)
        return any(ch == channel and abs(carrier - c) <= 1 for ch, carrier, _ in entries)

    def clear_peak(self, entries):
        """No entry within two carriers of the first on its channel has more
        than half its energy."""
        if self.legacy_take:
            return True
        channel, c, e = entries[0]
        # the first entry near it in list order, which is the strongest unless
        # a carried carrier goes first
        near = [other for ch, carrier, other in entries[1:] if ch == channel and abs(carrier - c) <= 2]
        return not near or 2 * near[0] <= e

    def add_evidence(self, time, w, inside, across):
        sums = self.evidence
        kind = 2 if (inside < 0) != (across < 0) else 3
        if self.legacy_batch:
            kind = 2
        elif sums[kind] == EVIDENCE_EACH:
            return
        sums[0] = signed(sums[0] + inside, 40)
        sums[1] = signed(sums[1] + across, 40)
        # P_x and P_in signed by the kind: a term that every window shares,
        # as a steady tone's, cancels over the three windows of each kind.
        sign = -1 if kind == 2 else 1
        sums[4] = signed(sums[4] + sign * across, 40)
        sums[5] = signed(sums[5] + sign * inside, 40)
        sums[kind] += 1
        if self.legacy_batch:
            if sums[2] < EVIDENCE_WINDOWS:
                return
        elif sums[2] + sums[3] == 2 * EVIDENCE_EACH - 1:
            self.five_move = self.asks_move(sums)
            return
        elif sums[2] < EVIDENCE_EACH or sums[3] < EVIDENCE_EACH:
            return

        move = self.asks_move(sums)
        # An unlocked chip can't tell where a sync lies, so only the first
        # decision of a track may move its windows.
        if self.decided and not self.locked and not self.legacy_redecide:
            move = False
        self.decided = True
        if move and not self.legacy_unlisted:
            # The batch's first five windows decide alone if the next list
            # misses the track, since the last may be the one in which the
            # carrier hops away.
            self.move_waiting = True
            self.waiting_five = self.five_move
            self.waiting_sums = dict(inside=sums[0], across=sums[1])
        elif move:
            self.move_pending = True
            self.events.append((time, "request", dict(window=w, inside=sums[0], across=sums[1])))
        self.evidence = [0, 0, 0, 0, 0, 0]

    def asks_move(self, sums):
        if self.legacy_decision:
            return sums[1] > 0 and 4 * sums[0] < 3 * sums[1]
        if self.legacy_margin:
            return 4 * abs(sums[0]) < 3 * abs(sums[1])
        move = 2 * abs(sums[0]) < 5 * abs(sums[1])
        if not self.legacy_kinds and not self.legacy_batch:
            # Both compares must ask for the move: the plain sums keep a weak
            # beacon's decisions as they were, and the signed sums are free
            # of any term that every window shares.
            move = move and 2 * abs(sums[4]) < 5 * abs(sums[5])
        return move

    # correlator bank, hop predictor and reports

    def history_row(self, w, channel, c):
        bank = self.window_bank[w]
        positions = (w - np.arange(64)) % 128
        word = channel * 64 + c
        return pack_bits(self.sym_bits[bank, word, positions]), pack_bits(self.sym_known[bank, word, positions])

    def score(self, row, proto):
        value, known = row
        low = high = 0
        for j in range(proto.length):
            i = proto.length - 1 - j
            if (known >> i) & 1:
                if ((value >> i) & 1) == ((proto.chips >> j) & 1):
                    low += 1
                    high += 1
            else:
                high += 1
        return low, high

    def write_report(self, time, words, known):
        nxt = (self.report_wr + 4) % 256
        if nxt == self.report_rd:
            self.overflow = True
            self.notes.append("report dropped at %.0f" % time)
            self.observe_pins(time)
            return
        for i in range(4):
            self.report_mem[self.report_wr + i] = words[i]
            self.observe(("report", self.report_wr + i), time, (words[i], known[i]))
        self.report_wr = nxt
        self.reports.append((time, words, known))
        self.observe_pins(time + 0.2)

    def report_words(self, hit, payload_bits, payload_known):
        p, channel, c, score, v = hit["protocol"], hit["channel"], hit["carrier"], hit["score"], hit["window"]
        n = self.protocols[p].payload
        w0 = (1 << 31) | (p << 28) | (channel << 27) | (c << 21) | (score << 14) | ((v & 127) << 7) | n
        words = [w0, payload_bits & 0xFFFFFFFF, (payload_bits >> 32) & 0xFFFFFFFF, v & 0xFFFF]
        known = [0xFFFFFFFF, payload_known & 0xFFFFFFFF, (payload_known >> 32) & 0xFFFFFFFF, 0xFFFFFFFF]
        return words, known

    def slot(self, time, w):
        hits = []
        for channel, c, e in self.lists.get(w, []):
            row = self.history_row(w, channel, c)
            for p, proto in enumerate(self.protocols):
                if proto.length == 0 or self.window_count[w] < proto.length:
                    continue
                low, high = self.score(row, proto)
                if low >= proto.threshold:
                    hits.append(dict(protocol=p, channel=channel, carrier=c, score=low, window=w))
                elif high >= proto.threshold:
                    self.notes.append("hit of carrier %d in window %d rests on unknown symbols" % (c, w))

        for hit in hits:
            self.hits.append(dict(hit, time=time))
            proto = self.protocols[hit["protocol"]]
            if proto.payload == 0:
                words, known = self.report_words(hit, 0, 0xFFFFFFFFFFFFFFFF)
                self.write_report(time, words, known)
            else:
                same = [e for e in self.pending if e is not None and
                        (e["channel"], e["carrier"], e["protocol"]) ==
                        (hit["channel"], hit["carrier"], hit["protocol"])]
                if not same and None in self.pending:
                    self.pending[self.pending.index(None)] = dict(hit, due=w + proto.payload)
                else:
                    self.events.append((time, "dropped", hit))
            self.hop_hit(time, hit)

        for index, entry in enumerate(self.pending):
            if entry is None or entry["due"] != w:
                continue
            n = self.protocols[entry["protocol"]].payload
            value, known = self.history_row(w, entry["channel"], entry["carrier"])
            bits = known_bits = 0
            for j in range(n):
                i = n - 1 - j
                bits |= ((value >> i) & 1) << j
                known_bits |= ((known >> i) & 1) << j
            if known_bits != (1 << n) - 1:
                self.notes.append("payload of window %d holds unknown symbols" % entry["window"])
            known_bits |= ~((1 << n) - 1) & 0xFFFFFFFFFFFFFFFF
            words, known = self.report_words(entry, bits, known_bits)
            self.write_report(time + 0.1, words, known)
            self.pending[index] = None
        self.observe_pins(time + 0.4)

    def hop_hit(self, time, hit):
        v = hit["window"]
        frame = self.window_frame[v]
        length = self.protocols[hit["protocol"]].length
        frame_len = self.regs[0x0003]
        capture = self.capture_window_now

        # While locked, only hits at the beacon's place or one window either
        # side of it count, by the position that their window was given at
        # its own win_done. One at the place beats the others of the frame.
        position = self.window_pos[v]
        counts = not self.locked or self.legacy_lock or length <= position <= length + 2
        place = self.locked and not self.legacy_lock and position == length + 1
        if counts:
            best = self.frame_best.get(frame)
            # Of a carrier and both its neighbours on one channel tying in
            # one window of a frame without a prediction, the middle one
            # takes the best in any list order. A tying hit one or two
            # carriers from the best that does not take it is remembered by
            # side for the rest of the window, until the best changes. A
            # masked frame keeps the first hit found, so a word that named a
            # neighbour returns to the strongest carrier.
            unpredicted = self.legacy_mask or self.window_pred.get(v) is None
            tie = best is not None and not self.legacy_tie and unpredicted and place == best["place"] and \
                hit["score"] == best["score"] and hit["channel"] == best["channel"]
            step = hit["carrier"] - best["carrier"] if tie else 0
            marks = best["marks"] if tie and best["marks"][0] == v else (v, set())
            carrier = hit["carrier"]
            if tie and step in (1, -1) and 2 * step in marks[1]:
                taken = True
            elif tie and step in (2, -2) and step // 2 in marks[1] and \
                    (self.legacy_middle or -(step // 2) not in marks[1]):
                taken = True
                carrier = hit["carrier"] - step // 2
            else:
                taken = False
            if best is None or (place and not best["place"]) or \
                    (place == best["place"] and hit["score"] > best["score"]) or taken:
                self.frame_best[frame] = dict(hit, carrier=carrier, place=place, marks=(None, set()))
            elif tie and step in (1, -1, 2, -2):
                best["marks"] = (v, marks[1] | {step})
            self.frame_any_hit[frame] = True

        if not self.locked:
            if self.legacy_lock:
                locks = self.single_candidate(v, frame_len)
            else:
                locks = self.lock_candidates(v, frame_len)
            if locks:
                if position > frame_len - 3 and position != length + 1:
                    self.notes.append("lock in window %d moves the timer across a frame bound" % v)
                self.events.append((time, "lock", dict(window=v, old=position, carrier=hit["carrier"])))
                self.timer_pos = length + 1
                self.timer_frame = self.window_frame[v]
                self.move_timer(capture - v)
                self.locked = True
                self.misses = 0
                self.frames_begun = 0
                self.track_count = 0
                self.lock_entries = [None] * LOCK_ENTRIES
            return

        pred = self.window_pred.get(v)
        if pred is not None and hit["carrier"] == pred and counts:
            self.frame_pred_hit[frame] = True
            offset = position - (length + 1)

            # the first hit of a window that can move the timer does
            if offset in (-1, 1) and (self.legacy_lock or v not in self.drifted):
                self.drifted.add(v)
                self.move_timer(-offset)
                self.events.append((time, "drift", dict(window=v, step=-offset)))

    def single_candidate(self, v, frame_len):
        """Release 1.0: one candidate that any other hit restarts."""
        # several hits of one window (a carrier and its neighbours) count once
        if self.track_count and v == self.track_last:
            return False
        if self.track_count and v == self.track_last + frame_len:
            self.track_count += 1
        else:
            self.track_count = 1
        self.track_last = v
        return self.track_count == 3

    def lock_candidates(self, v, frame_len):
        """Four candidates, each the window of its last hit and a count of 1
        or 2. Returns True when a candidate reaches a count of 3."""
        entries = self.lock_entries
        ages = [None if entry is None else (v - entry[0]) % (1 << 16) for entry in entries]
        live = [age is not None and age <= frame_len for age in ages]

        advanced = [i for i in range(LOCK_ENTRIES) if live[i] and ages[i] == frame_len]
        for i in advanced:
            entries[i] = (v, entries[i][1] + 1)
        if advanced:
            return any(entries[i][1] == 3 for i in advanced)

        if any(live[i] and ages[i] == 0 for i in range(LOCK_ENTRIES)):
            return False

        free = [i for i in range(LOCK_ENTRIES) if not live[i]]
        if free:
            entries[free[0]] = (v, 1)
            return False
        single = [i for i in range(LOCK_ENTRIES) if entries[i][1] == 1]
        if single:
            entries[min(single, key=lambda i: (ages[i], i))] = (v, 1)
        return False

    def conclude(self, time, w):
        """Conclusion of the frame before window w, the first of its frame."""
        frame = self.window_frame[w - 1]
        best = self.frame_best.get(frame)
        word = 0
        if best is not None:
            word = ((1 << 31) | ((1 if self.locked else 0) << 30) | (best["protocol"] << 24) |
                    (best["channel"] << 23) | (best["carrier"] << 16) | best["score"])
        elif (self.locked and not self.legacy_carry and self.legacy_hold and self.frame_pred.get(frame) is not None
              and self.frame_pred_from_hit.get(frame)):
            # release 1.5: a predicted frame without a hit carries a prediction
            # made from a hit on to the next frame of its hop, once
            word = (1 << 30) | (1 << 29) | (self.frame_pred[frame] << 16)
        elif self.locked and not self.legacy_carry and not self.legacy_hold:
            # A frame without a hit whose hop had a prediction or a carried
            # carrier carries that carrier on to the next frame of its hop,
            # and any other frame without a hit marks its hop as missed.
            carried = self.frame_pred.get(frame)
            if carried is None:
                carried = self.frame_first_pred.get(frame)
            if carried is not None:
                word = (1 << 30) | (1 << 29) | (carried << 16)
            elif not self.legacy_missed:
                word = 1 << 30
        self.hop[frame % 256] = word
        self.observe(("hop", frame % 256), time, word)
        if self.locked:
            pred = self.frame_pred.get(frame)
            good = self.frame_pred_hit.get(frame, False) if pred is not None else self.frame_any_hit.get(frame, False)
            self.misses = 0 if good else self.misses + 1
            if self.misses >= 4:
                self.locked = False
                self.misses = 0
                self.track_count = 0
                self.lock_entries = [None] * LOCK_ENTRIES
                self.history_restart = not self.legacy_history
                self.events.append((time, "loss", dict(frame=frame)))
                if self.legacy_sync:
                    self.observe(("pin", "sync"), time, 0)
        self.observe_pins(time + 0.1)
        if self.locked and self.window_pos[w] == 0 and not self.legacy_sync:
            self.observe(("pin", "sync"), time + 0.2, 1)
            self.sync_high = True

    # the run

    def carrier_tables(self, base, step):
        """NCO tables and quarter turns (plain and moved) of one carrier plan."""
        if (base, step) not in self.carrier_cache:
            inc = np.array(carrier_increments(base, step), dtype=np.int64)
            self.carrier_cache[(base, step)] = (nco_tables(base, step),
                                                (quarter_turn(inc), quarter_turn(inc, 192)))
        return self.carrier_cache[(base, step)]

    def sample_carriers(self, time, w):
        """CARRIER_BASE and CARRIER_STEP as the filter takes them at the
        win_done of window w, for its filter and its symbols. A write that
        lands within a few periods of the win_done may fall on either side."""
        self.nco, self.window_quarters[w] = self.carrier_tables(self.regs[0x0005], self.regs[0x0006])
        if any(abs(t - time) < CARRIER_MARGIN for t in self.carrier_write_times):
            self.notes.append("carrier registers written at the win_done of window %d" % w)

    def schedule(self, time, order, kind, arg):
        self.sequence += 1
        heapq.heappush(self.queue, (time, order, self.sequence, kind, arg))

    def run(self, codes, writes, periods):
        """codes: ADC codes for k = 0, 1, ...; writes: (start, address, data)."""
        self.init_observables()
        self.codes = codes
        self.scale_writes = []
        self.capture_window_now = 0
        self.queue = []
        self.sequence = 0
        self.carrier_cache = {}
        self.bins = {}

        order = self.bin_order()
        self.bin_offsets = np.array([o[0] for o in order], dtype=np.float64)
        self.bin_channel = np.array([o[1] for o in order], dtype=np.int64)
        self.bin_carrier = np.array([o[2] for o in order], dtype=np.int64)
        slot_delay = (self.bin_offsets[-1] + 8 + 64) / 16.0
        list_delay = self.bin_offsets[-1] / 16.0 + 0.5

        landed = sorted((start + WRITE_LANDS, addr, data) for start, addr, data in writes)
        self.swap_times = [(t, data) for t, addr, data in landed if addr == 0x0002]
        self.floor_write_times = [t for t, addr, _ in landed if 0x0100 <= addr < 0x0200]
        self.carrier_write_times = [t for t, addr, _ in landed if addr in (0x0005, 0x0006)]
        self.split_times = sorted(self.floor_write_times + (self.carrier_write_times if self.legacy_carrier else []))
        for start, addr, data in writes:
            self.schedule(start + WRITE_LANDS, WRITE, "write", (addr, data))
        self.schedule(WINDOW + 1.0, WIN_DONE, "win_done", 0)

        end = WINDOW * periods
        while self.queue:
            time, _, _, kind, arg = heapq.heappop(self.queue)
            if time >= end:
                break
            if kind == "write":
                addr, data = arg
                self.host_write(time, addr, data)
            elif kind == "win_done":
                w = arg
                self.sample_carriers(time, w)
                stored = self.capture_window(w)
                self.bins[w] = self.filter_window(stored)
                self.capture_window_now = w + 1
                self.win_done(time, w)
                track = self.window_track[w]
                if self.timing and track is not None:
                    self.halves[w] = self.half_sums(stored, self.bins[w], *track)
                self.halves.pop(w - 3, None)
                self.window_quarters.pop(w - 3, None)
                self.schedule(time + self.bin_offsets[0] / 16.0, BINS, "bins", (w, 0))
                self.schedule(time + list_delay, LIST, "list", w)
                self.schedule(time + slot_delay, SLOT, "slot", w)
                self.schedule(self.window_start[w + 1] + WINDOW + 1.0, WIN_DONE, "win_done", w + 1)
            elif kind == "bins":
                self.prune_bins(time, *arg)
            elif kind == "list":
                self.list_arrives(time, arg)
            elif kind == "slot":
                self.slot(time, arg)
                self.bins.pop(arg - 2, None)
            elif kind == "conclusion":
                self.conclude(time, arg)
        return self


def run_lanes(codes, writes, periods, lanes=(4, 5, 6), **options):
    return {n: Chip(n, **options).run(codes, writes, periods) for n in lanes}
