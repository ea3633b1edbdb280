"""Bit-accurate reference model of the uplink acquisition core, one window at a time."""

import bisect
import math

import numpy as np

WINDOW = 256                # ADC periods per window
CARRIERS = 64
RESET_REGS = {
    0x0000: 0x55AC0001, 0x0001: 0, 0x0002: 0, 0x0003: 128, 0x0004: 16,
    0x0005: 0x020000, 0x0006: 0x020000, 0x0007: 0x000400, 0x0008: 0x40,
    0x0009: 0, 0x000A: 0, 0x000B: 0, 0x000C: 0,
}

# Host timing in ADC periods from the start of a command. A write lands in
# the core about 24 periods after it starts; a read samples its word between
# 8 and 17 periods after it starts. The spreads cover the SPI phase and the
# clock crossing.
WRITE_LANDS = 24.0
WRITE_SPREAD = (21.0, 27.0)
READ_SPREAD = (8.0, 17.0)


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


def quarter_turn(inc):
    advance = (inc * 128) % (1 << 24)
    return ((advance + (1 << 21)) >> 22) & 3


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
    (start period, address, data) and land WRITE_LANDS periods later."""

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.passes = -(-CARRIERS // lanes)
        self.regs = dict(RESET_REGS)
        self.protocols = [Protocol() for _ in range(8)]
        self.notes = []
        self.timelines = {}
        self.hits = []
        self.reports = []
        self.events = []

        # memories: floor and energy keep an internal value for the model
        # and a visible value that is None while it cannot be predicted
        self.floor = [(0x40 << 24) | 0x400] * 256
        self.floor_known = [True] * 256
        self.energy = [0] * 256
        self.energy_known = [True] * 256
        self.hop = [0] * 256
        self.report_mem = [0] * 256
        self.sym_value = [[0] * 256, [0] * 256]
        self.sym_known = [[(1 << 64) - 1] * 256, [(1 << 64) - 1] * 256]
        self.bin_mem = [{}, {}]

        # capture
        self.dc_acc = [0, 0]
        self.samples = []

        # frame timer of the window being captured
        self.timer_pos = 0
        self.timer_frame = 0
        self.window_pos = {}
        self.window_frame = {}
        self.window_pred = {}
        self.window_bank = {}
        self.window_count = {}
        self.window_mask = {}
        self.frame_best = {}
        self.frame_pred_hit = {}
        self.frame_any_hit = {}
        self.frame_pred = {}

        self.locked = False
        self.misses = 0
        self.track_last = None
        self.track_count = 0
        self.bank = 0
        self.hist_count = 0
        self.pending = [None] * 4
        self.report_wr = 0
        self.report_rd = 0
        self.overflow = False
        self.lists = {}

    # observables

    def line(self, key, initial):
        if key not in self.timelines:
            self.timelines[key] = Timeline(initial)
        return self.timelines[key]

    def observe(self, key, time, value, initial=0):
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

    def init_observables(self):
        for addr, value in self.regs.items():
            self.line(("reg", addr), value)
        for word in range(256):
            self.line(("floor", word), self.floor[word])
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
            old_scale = self.floor[word] >> 24
            self.floor[word] = (self.floor[word] & 0xFFFFFF) | (data & 0xFF000000)
            self.scale_writes.append((time, word, old_scale, data >> 24))
            visible = self.floor[word] if self.floor_known[word] else None
            self.observe(("floor", word), time, visible)
            return
        else:
            return
        if addr < 0x0100:
            self.observe(("reg", addr), time, self.regs.get(addr, 0) if addr != 0x0002 else data & 0x3)
        self.observe_pins(time)

    # capture, DC removal and window

    def capture_window(self, codes, swaps):
        stored = np.zeros((2, 128), dtype=np.int64)
        for p in range(256):
            x = (codes[p] & 0xFFF) ^ 0x800
            x = x - 4096 if x >= 2048 else x
            channel = (p & 1) ^ swaps[p]
            acc = self.dc_acc[channel]
            d = x - (acc >> 8)
            self.dc_acc[channel] = signed(acc + d, 20)
            y = max(-2048, min(2047, d))
            n = p >> 1
            stored[channel, n] = (y * WINDOW_COEF[n]) >> 4
        return stored

    def filter_window(self, stored):
        cos_t, sin_t = self.nco
        acc_re = stored @ cos_t.T
        acc_im = -(stored @ sin_t.T)
        return acc_re >> 3, acc_im >> 3      # (channel, carrier)

    # frame timer, mask and history bank at win_done of window w

    def win_done(self, time, w):
        self.observe(("reg", 0x000B), time, (w + 1) & 0xFFFF)
        pos, frame = self.timer_pos, self.timer_frame
        self.window_pos[w] = pos
        self.window_frame[w] = frame
        self.observe(("reg", 0x000C), time, pos | ((frame & 0xFF) << 16))

        pred = None
        if self.locked:
            word = self.hop[(frame - self.regs[0x0004]) % 256]
            if (word >> 31) & 1 and (word >> 30) & 1:
                pred = (word >> 16) & 0x3F
        self.window_pred[w] = pred
        self.frame_pred[frame] = pred

        if self.locked and pos == 0:
            self.bank ^= 1
            self.hist_count = 0
        self.window_bank[w] = self.bank
        if w >= 1:
            self.hist_count += 1
        self.window_count[w] = self.hist_count
        self.observe(("pin", "sync"), time, 1 if (self.locked and pos == 0) else 0)

        self.move_timer(1)

    def move_timer(self, step):
        frame_len = self.regs[0x0003]
        total = self.timer_pos + step
        if self.timer_pos >= frame_len:
            total = step - 1
        self.timer_frame += total // frame_len
        self.timer_pos = total % frame_len

    # pruner and symbol former, one bin

    def bin_times(self, w):
        start = WINDOW * (w + 1) + 1.0
        order = []
        for j in range(self.passes):
            for channel in range(2):
                for lane in range(self.lanes):
                    c = j * self.lanes + lane
                    if c < CARRIERS:
                        cycles = j * 256 + channel * 128 + 128 + 2 * lane + 4
                        order.append((start + cycles / 16.0, channel, c))
        return order

    def prune(self, time, w, channel, c, bin_re, bin_im):
        pred = self.window_pred[w]
        masked = pred is not None and c != pred
        word = channel * 64 + c
        parity = self.window_frame[w] & 1
        eword = parity * 128 + word
        self.bin_mem[w & 1][word] = None if masked else (bin_re, bin_im)

        # symbol of window w against window w-1
        if w >= 1:
            ref = self.bin_mem[(w - 1) & 1].get(word)
            cur = self.bin_mem[w & 1][word]
            if ref is None or cur is None:
                bit, known = 0, 0
            else:
                i_w, q_w = bin_re >> 16, bin_im >> 16
                i_r, q_r = ref[0] >> 16, ref[1] >> 16
                re = i_w * i_r + q_w * q_r
                im = q_w * i_r - i_w * q_r
                v = (re, im, -re, -im)[quarter_turn(self.inc[c])]
                bit, known = (1 if v < 0 else 0), 1
            bank = self.window_bank[w]
            address = ((w >> 6) & 1) * 128 + word
            shift = w & 63
            value = (self.sym_value[bank][address] & ~(1 << shift)) | (bit << shift)
            mask = (self.sym_known[bank][address] & ~(1 << shift)) | (known << shift)
            self.sym_value[bank][address] = value
            self.sym_known[bank][address] = mask
            half = shift >> 5
            self.observe(("sym", bank, 2 * address + half), time + 0.5,
                         ((value >> (32 * half)) & 0xFFFFFFFF, (mask >> (32 * half)) & 0xFFFFFFFF))

        # Masked bins leave floor and energy alone in this model, but the
        # words are shown as unknown because the hardware may update them
        # from the unspecified bin.
        if masked:
            self.floor_known[word] = False
            self.energy_known[eword] = False
            self.observe(("floor", word), time + 0.3, None)
            self.observe(("energy", eword), time + 0.3, None)
            return

        a, b = signed(bin_re, 32) >> 16, signed(bin_im, 32) >> 16
        e = (a * a + b * b) >> 7
        scale = self.floor[word] >> 24
        floor = self.floor[word] & 0xFFFFFF
        passed = e * 16 > floor * scale

        # a scale write close to this update may or may not be seen
        for wtime, wword, old_scale, new_scale in self.scale_writes:
            if wword == word and abs(wtime - time) < 4.0:
                if (e * 16 > floor * old_scale) != (e * 16 > floor * new_scale):
                    self.notes.append("scale race changes the decision of word %d in window %d" % (word, w))

        delta = e - floor
        floor += (delta >> 8) if passed else (delta >> 4)
        floor = max(0, min((1 << 24) - 1, floor))
        self.floor[word] = (scale << 24) | floor
        self.observe(("floor", word), time + 0.3,
                     self.floor[word] if self.floor_known[word] else None)

        if self.window_pos[w] == 0:
            self.energy[eword] = e
            self.energy_known[eword] = True
        else:
            self.energy[eword] = min(0xFFFFFFFF, self.energy[eword] + e)
        self.observe(("energy", eword), time + 0.3,
                     self.energy[eword] if self.energy_known[eword] else None)

        if passed:
            entries = self.lists.setdefault(w, [])
            slot = len(entries)
            while slot > 0 and entries[slot - 1][2] < e:
                slot -= 1
            entries.insert(slot, (channel, c, e))
            del entries[8:]

    # correlator bank, hop predictor and reports

    def history_row(self, w, channel, c):
        bank = self.window_bank[w]
        word = channel * 64 + c
        value = self.sym_value[bank][word] | (self.sym_value[bank][128 + word] << 64)
        known = self.sym_known[bank][word] | (self.sym_known[bank][128 + word] << 64)
        row_value = row_known = 0
        for i in range(64):
            b = (w - i) % 128
            row_value |= ((value >> b) & 1) << i
            row_known |= ((known >> b) & 1) << i
        return row_value, row_known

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
        frame_len = self.regs[0x0003]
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

        # a frame ends with the last window that carries its number
        following = self.window_frame.get(w + 1, self.timer_frame)
        if following != self.window_frame[w]:
            self.frame_end(time + 0.3, self.window_frame[w])
        self.observe_pins(time + 0.4)

    def hop_hit(self, time, hit):
        v = hit["window"]
        frame = self.window_frame[v]
        best = self.frame_best.get(frame)
        if best is None or hit["score"] > best["score"]:
            self.frame_best[frame] = hit
        self.frame_any_hit[frame] = True
        length = self.protocols[hit["protocol"]].length
        frame_len = self.regs[0x0003]
        capture = self.capture_window_now

        if not self.locked:
            # several hits of one window (a carrier and its neighbours) count once
            if self.track_count and v == self.track_last:
                return
            if self.track_count and v == self.track_last + frame_len:
                self.track_count += 1
            else:
                self.track_count = 1
            self.track_last = v
            if self.track_count == 3:
                if self.window_pos[v] > frame_len - 3 and self.window_pos[v] != length + 1:
                    self.notes.append("lock in window %d moves the timer across a frame bound" % v)
                self.events.append((time, "lock", dict(window=v, old=self.window_pos[v], carrier=hit["carrier"])))
                self.timer_pos = length + 1
                self.timer_frame = self.window_frame[v]
                self.move_timer(capture - v)
                self.locked = True
                self.misses = 0
                self.track_count = 0
            return

        pred = self.window_pred.get(v)
        if pred is not None and hit["carrier"] == pred:
            self.frame_pred_hit[frame] = True
            offset = self.window_pos[v] - (length + 1)
            if offset in (-1, 1):
                self.move_timer(-offset)
                self.events.append((time, "drift", dict(window=v, step=-offset)))

    def frame_end(self, time, frame):
        best = self.frame_best.get(frame)
        word = 0
        if best is not None:
            word = ((1 << 31) | ((1 if self.locked else 0) << 30) | (best["protocol"] << 24) |
                    (best["channel"] << 23) | (best["carrier"] << 16) | best["score"])
        self.hop[frame % 256] = word
        self.observe(("hop", frame % 256), time, word)
        if not self.locked:
            return
        pred = self.frame_pred.get(frame)
        good = self.frame_pred_hit.get(frame, False) if pred is not None else self.frame_any_hit.get(frame, False)
        self.misses = 0 if good else self.misses + 1
        if self.misses >= 4:
            self.locked = False
            self.misses = 0
            self.track_count = 0
            self.events.append((time, "loss", dict(frame=frame)))
            self.observe(("pin", "sync"), time, 0)

    # the run

    def run(self, codes, writes, periods):
        """codes: ADC codes for k = 0, 1, ...; writes: (start, address, data)."""
        self.init_observables()
        self.scale_writes = []
        self.capture_window_now = 0

        queue = []
        for start, addr, data in writes:
            queue.append((start + WRITE_LANDS, 0, "write", (addr, data)))
        for w in range(periods):
            queue.append((WINDOW * (w + 1) + 1.0, 1, "win_done", w))
            for time, channel, c in self.bin_times(w):
                queue.append((time, 3, "bin", (w, channel, c)))
            last = self.bin_times(w)[-1][0]
            queue.append((last + (8 + 64) / 16.0, 2, "slot", w))
        queue.sort(key=lambda item: (item[0], item[1]))

        bins = {}
        swap_times = [(t, d) for t, _, kind, (a, d) in
                      [(q[0], q[1], q[2], q[3]) for q in queue if q[2] == "write"] if a == 0x0002]
        self.nco = None
        for time, _, kind, arg in queue:
            if time >= WINDOW * periods:
                break
            if kind == "write":
                addr, data = arg
                if addr in (0x0005, 0x0006) and time > WINDOW:
                    self.notes.append("carrier registers written after the first window")
                self.host_write(time, addr, data)
            elif kind == "win_done":
                w = arg
                if self.nco is None:
                    self.inc = carrier_increments(self.regs[0x0005], self.regs[0x0006])
                    self.nco = nco_tables(self.regs[0x0005], self.regs[0x0006])
                swaps = []
                for p in range(256):
                    k = WINDOW * w + p
                    swap = 0
                    for t, d in swap_times:
                        if t <= k + 0.5:
                            if (d & 1) != swap and abs(t - (k + 0.5)) < 3.0 and k < len(codes) \
                                    and codes[k] != 0x800:
                                self.notes.append("channel swap changes near a live sample")
                            swap = d & 1
                    swaps.append(swap)
                chunk = [codes[WINDOW * w + p] if WINDOW * w + p < len(codes) else 0x800 for p in range(256)]
                stored = self.capture_window(chunk, swaps)
                bins[w] = self.filter_window(stored)
                self.capture_window_now = w + 1
                self.win_done(time, w)
            elif kind == "bin":
                w, channel, c = arg
                re, im = bins[w]
                self.prune(time, w, channel, c, int(re[channel, c]), int(im[channel, c]))
            elif kind == "slot":
                self.slot(time, arg)
                bins.pop(arg - 2, None)
        return self


def run_lanes(codes, writes, periods, lanes=(4, 5, 6)):
    return {n: Chip(n).run(codes, writes, periods) for n in lanes}
