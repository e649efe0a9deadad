import bisect

import numpy as np

CORR_SYMBOLS = 32
WINDOW = 2 * CORR_SYMBOLS
PREAMBLE = CORR_SYMBOLS - 32
TOP_SCORE = 3 * CORR_SYMBOLS
ENTRIES = 64
CHANNELS = 10
PARTITIONS = 4
RF_CHANNELS = 40
BRANCHES = 64
TAPS = 4
LATENCY = 150
HISTORY_DELAY = 40
LATE_SPACING = 70
MIN_SPACING = 66
RING = 256
REPLAY_START = 10
LIST_WAIT = 68
RESTART_FRAMES = 5
REPORT_FIFO = 16
BIN_BASE_RESET = 45
THRESH_RESET = 0x7F
CORDIC_ANGLES = (512, 302, 160, 81, 41, 20, 10, 5, 3, 1)
TWIDDLE_ORDER = (0, 2, 1, 3)
UNKNOWN = -1000

# partition register addresses (word)
REG_LIST_MASK = 0x00
REG_LIST_ADDR = 0x40
REG_LIST_STAGE = 0x80
REG_LIST_VALID0 = 0x81
REG_LIST_VALID1 = 0x82
REG_SYMBOLS = 0x88
REG_THRESH = 0x90
REG_REPORTS = 0xA0
REG_CAND_DROPPED = 0xA1
REG_REPLAY_SKIPPED = 0xA2
REG_SAMPLES_LOST = 0xA3
REG_REPLAYS = 0xA4
COUNTERS = (REG_REPORTS, REG_CAND_DROPPED, REG_REPLAY_SKIPPED, REG_SAMPLES_LOST, REG_REPLAYS)

# top register byte addresses
TOP_ID = 0x0000
TOP_STATUS = 0x0004
TOP_BIN_BASE = 0x0008
TOP_CONTROL = 0x000C
TOP_TIME_LO = 0x0010
TOP_TIME_HI = 0x0014
TOP_ADC_DROPPED = 0x0018
TOP_REPORT_DROPPED = 0x001C
TOP_BREAKS = 0x0020
TOP_FRAMES = 0x0024
TOP_COEF = 0x0400
TOP_PARTITION = 0x1000
TOP_BROADCAST = 0x2000
ID_VALUE = 0x4D410104
CONTROL_REPLAY_OFF = 1
CONTROL_COUNT_OFF = 2
STATUS_ADC_OVERFLOW = 1
STATUS_REPORT_OVERFLOW = 2
STATUS_STREAM_BREAK = 4


def saturate(value, bits):
    low = -(1 << (bits - 1))
    return np.clip(value, low, -low - 1)


def round_half_away(value):
    return np.sign(value) * np.floor(np.abs(value) + 0.5)


def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def bin_of(rf_channel, bin_base=BIN_BASE_RESET):
    return (rf_channel + bin_base) % BRANCHES


# prototype filter and coefficients

def prototype(beta=5.0):
    length = BRANCHES * TAPS
    delay = np.arange(length)
    centred = (delay - (length - 1) / 2) / BRANCHES
    taps = np.sinc(centred) * np.kaiser(length, beta)
    return round_half_away(taps / taps.max() * 32767).astype(np.int64)


def coefficients(taps):
    # tap k of branch b weights a sample 64k + 63 - b samples older than the newest of the frame
    coef = np.zeros((BRANCHES, TAPS), dtype=np.int64)
    for branch in range(BRANCHES):
        for tap in range(TAPS):
            coef[branch, tap] = taps[BRANCHES * tap + BRANCHES - 1 - branch]
    return coef


def coefficient_words(coef):
    words = []
    for branch in range(BRANCHES):
        for half in range(2):
            low = int(coef[branch, 2 * half]) & 0xFFFF
            high = int(coef[branch, 2 * half + 1]) & 0xFFFF
            words.append((TOP_COEF + 8 * branch + 4 * half, low | high << 16))
    return words


# channelizer

def polyphase(real, imag, coef):
    frames = len(real) // BRANCHES
    outputs = []
    for component in (real, imag):
        x = np.asarray(component[:frames * BRANCHES], dtype=np.int64).reshape(frames, BRANCHES)
        acc = np.zeros_like(x)
        for tap in range(TAPS):
            older = np.zeros_like(x)
            older[tap:] = x[:frames - tap]
            acc += coef[:, tap] * older
        outputs.append(saturate((acc + 128) >> 8, 16))
    return outputs[0], outputs[1]


def halve(value):
    return saturate((value + 1) >> 1, 16)


def twiddle(size):
    quarter = size // 4
    real = np.zeros(size, dtype=np.int64)
    imag = np.zeros(size, dtype=np.int64)
    for q, t in enumerate(TWIDDLE_ORDER):
        n = np.arange(quarter)
        theta = 2 * np.pi * n * t / size
        real[q * quarter:(q + 1) * quarter] = round_half_away(16384 * np.cos(theta))
        imag[q * quarter:(q + 1) * quarter] = round_half_away(-16384 * np.sin(theta))
    return real, imag


def bit_reverse(width):
    return np.array([int(format(p, '0%db' % width)[::-1], 2) for p in range(1 << width)])


def fft_pipeline(real, imag):
    yr = np.array(real, dtype=np.int64, copy=True)
    yi = np.array(imag, dtype=np.int64, copy=True)
    for size in (64, 16, 4):
        half = size // 2
        quarter = size // 4
        if size > 4:
            wr, wi = twiddle(size)
        for start in range(0, BRANCHES, size):
            top = slice(start, start + half)
            bottom = slice(start + half, start + size)
            ar, ai = yr[:, top].copy(), yi[:, top].copy()
            br, bi = yr[:, bottom].copy(), yi[:, bottom].copy()
            yr[:, top], yi[:, top] = halve(ar + br), halve(ai + bi)
            yr[:, bottom], yi[:, bottom] = halve(ar - br), halve(ai - bi)

            for part in range(2):
                base = start + part * half
                first = slice(base, base + quarter)
                second = slice(base + quarter, base + half)
                ar, ai = yr[:, first].copy(), yi[:, first].copy()
                br, bi = yr[:, second].copy(), yi[:, second].copy()
                if part == 1:
                    br, bi = bi, -br
                yr[:, first], yi[:, first] = halve(ar + br), halve(ai + bi)
                yr[:, second], yi[:, second] = halve(ar - br), halve(ai - bi)

            if size > 4:
                block = slice(start, start + size)
                xr, xi = yr[:, block].copy(), yi[:, block].copy()
                yr[:, block] = saturate((xr * wr - xi * wi + 8192) >> 14, 16)
                yi[:, block] = saturate((xr * wi + xi * wr + 8192) >> 14, 16)

    order = bit_reverse(6)
    return yr[:, order], yi[:, order]


def channel_samples(real, imag):
    return saturate((real + 8) >> 4, 12), saturate((imag + 8) >> 4, 12)


def channelize(real, imag, coef):
    vr, vi = polyphase(real, imag, coef)
    xr, xi = fft_pipeline(vr, vi)
    return channel_samples(xr, xi)


# demodulator

def cordic_angle(i, q):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    negative = i < 0
    z = np.where(negative, 2048, 0)
    i = np.where(negative, -i, i)
    q = np.where(negative, -q, q)
    for step, angle in enumerate(CORDIC_ANGLES):
        di = q >> step
        dq = i >> step
        up = q >= 0
        i, q, z = (np.where(up, i + di, i - di), np.where(up, q - dq, q + dq),
                   np.where(up, z + angle, z - angle))
        assert np.all(np.abs(i) < 8192) and np.all(np.abs(q) < 8192)
    return z


def cordic_phase(i, q):
    return ((cordic_angle(i, q) + 8) >> 4) % 256


def soft_value(freq):
    freq = np.asarray(freq, dtype=np.int64)
    return np.where(freq >= 0, np.minimum(3, freq >> 3), -np.minimum(3, (-freq) >> 3))


def demodulate(i, q, restart):
    phase = cordic_phase(i, q)
    previous = np.zeros_like(phase)
    previous[1:] = phase[:-1]
    freq = (phase - previous) % 256
    freq = np.where(freq >= 128, freq - 256, freq)
    freq[np.asarray(restart, dtype=bool)] = 0
    return phase, freq, soft_value(freq)


# correlator

def entry_weights(address, mask):
    weights = np.zeros(CORR_SYMBOLS, dtype=np.int64)
    first = address & 1
    for symbol in range(CORR_SYMBOLS):
        if symbol >= PREAMBLE:
            bit = address >> (symbol - PREAMBLE) & 1
            used = mask >> (symbol - PREAMBLE) & 1
        else:
            bit = first if (PREAMBLE - symbol) % 2 == 0 else 1 - first
            used = mask & 1
        weights[symbol] = used * (2 * bit - 1)
    return weights


def list_weights(entries):
    weights = np.zeros((ENTRIES, CORR_SYMBOLS), dtype=np.int64)
    valid = np.zeros(ENTRIES, dtype=bool)
    for index, entry in enumerate(entries):
        if entry is not None and entry[2]:
            weights[index] = entry_weights(entry[0], entry[1])
            valid[index] = True
    return weights, valid


def sweep(window, weights, valid):
    if not valid.any():
        return None, None
    scores = weights @ window
    scores = np.where(valid, scores, -1 << 20)
    entry = int(np.argmax(scores))
    return int(scores[entry]), entry


# partition

class Request:
    def __init__(self, earliest, addr, write=False, data=0):
        self.earliest = earliest
        self.addr = addr
        self.write = write
        self.data = data
        self.check = not write

    def is_list(self):
        return self.addr < REG_LIST_STAGE


class Replay:
    def __init__(self, channel, number, report_cycle, latched, lost, data, takes, kept=True):
        self.channel = channel
        self.number = number
        self.report_cycle = report_cycle
        self.latched = latched
        self.lost = lost
        self.data = data
        self.takes = takes
        self.kept = kept


def ready_function(windows):
    starts = [start for start, _ in windows]

    def next_ready(cycle):
        while True:
            index = bisect.bisect_right(starts, cycle) - 1
            if index < 0:
                return cycle
            start, length = windows[index]
            if cycle < start + length:
                cycle = start + length
            else:
                return cycle
    return next_ready


class GroupResult:
    pass


class GroupModel:
    """Cycle-exact model of one partition, given its frame cycles and the replay_ready windows.
    keep(cycle) is the top's decision on the replay of a report valid in that cycle (None if
    open). A discarded replay is taken from discard_wait cycles after its offer, and an open one
    is timed as kept."""

    def __init__(self, frame_cycles, restart, i, q, requests, ready_windows=(), timing='late', keep=None,
                 discard_wait=1, history_delay=HISTORY_DELAY):
        self.frame_cycles = [int(c) for c in frame_cycles]
        self.restart = np.asarray(restart, dtype=bool)
        self.i = np.asarray(i, dtype=np.int64)
        self.q = np.asarray(q, dtype=np.int64)
        self.requests = list(requests)
        self.ready_windows = sorted(ready_windows)
        self.timing = timing
        self.keep = keep or (lambda cycle: True)
        self.discard_wait = discard_wait
        self.history_delay = history_delay

    # configuration

    def _request_bounds(self):
        early_end = late_end = -1
        bounds = []
        for request in self.requests:
            early_issue = max(request.earliest, early_end + 1)
            late_issue = max(request.earliest, late_end + 1)
            early_end = early_issue + 1
            late_end = late_issue + (LIST_WAIT if request.is_list() else 1)
            bounds.append((early_issue, late_end))
        return bounds

    def _effect_frame(self, low, high):
        cycles = self.frame_cycles
        # early: a write may still reach the decision on a frame whose report has not left yet
        if self.timing == 'early':
            limit = low - LATENCY - CHANNELS
        else:
            limit = high
        for frame, cycle in enumerate(cycles):
            if cycle > limit:
                return frame
        return len(cycles)

    def _configure(self):
        frames = len(self.frame_cycles)
        entries = [None] * ENTRIES
        stage = 0
        thresh = [THRESH_RESET] * CHANNELS
        changes = []
        reads = []
        for request, (low, high) in zip(self.requests, self._request_bounds()):
            addr = request.addr
            if request.write:
                data = request.data & 0xFFFFFFFF
                if addr < REG_LIST_ADDR:
                    entries[addr] = (stage, data, data != 0)
                    changes.append((self._effect_frame(low, high), 'entry', addr, entries[addr]))
                elif addr == REG_LIST_STAGE:
                    stage = data
                elif REG_THRESH <= addr < REG_THRESH + CHANNELS:
                    thresh[addr - REG_THRESH] = to_signed(data, 8)
                    changes.append((self._effect_frame(low, high), 'thresh', addr - REG_THRESH,
                                    to_signed(data, 8)))
                reads.append(None)
                continue

            if addr < REG_LIST_ADDR:
                value = None if entries[addr] is None else entries[addr][1]
            elif addr < REG_LIST_STAGE:
                entry = entries[addr - REG_LIST_ADDR]
                value = None if entry is None else entry[0]
            elif addr == REG_LIST_STAGE:
                value = stage
            elif addr in (REG_LIST_VALID0, REG_LIST_VALID1):
                base = 0 if addr == REG_LIST_VALID0 else 32
                value = sum(1 << e for e in range(32)
                            if entries[base + e] is not None and entries[base + e][2])
            elif addr == REG_SYMBOLS:
                value = CORR_SYMBOLS
            elif REG_THRESH <= addr < REG_THRESH + CHANNELS:
                value = thresh[addr - REG_THRESH] & 0xFF
            elif addr in COUNTERS:
                value = ('counter', addr, low)
            else:
                value = 0
            reads.append(value)

        list_states = []
        thresh_states = []
        entries = [None] * ENTRIES
        thresh = [THRESH_RESET] * CHANNELS
        changes.sort(key=lambda change: change[0])
        position = 0
        for frame in range(frames):
            while position < len(changes) and changes[position][0] <= frame:
                _, kind, index, value = changes[position]
                if kind == 'entry':
                    entries[index] = value
                else:
                    thresh[index] = value
                position += 1
            list_states.append(tuple(entries))
            thresh_states.append(tuple(thresh))
        return reads, list_states, thresh_states

    # sweeps and qualifier

    def _sweeps(self, soft, list_states):
        frames = len(self.frame_cycles)
        best = [[None] * frames for _ in range(CHANNELS)]
        entry = [[None] * frames for _ in range(CHANNELS)]
        qualified = np.zeros(frames, dtype=bool)
        shifted = []
        fill = 0
        cache = {}
        for frame in range(frames):
            if self.restart[frame]:
                shifted = []
                fill = 0
                continue
            shifted.append(soft[frame])
            fill = min(fill + 1, WINDOW)
            if fill < WINDOW:
                continue
            qualified[frame] = True
            # row s is w[2(CORR_SYMBOLS-1-s)], and w[0] is the newest value
            window = np.array(shifted[-WINDOW:])[1::2]
            state = list_states[frame]
            if state not in cache:
                cache[state] = list_weights(state)
            weights, valid = cache[state]
            for channel in range(CHANNELS):
                best[channel][frame], entry[channel][frame] = sweep(window[:, channel], weights, valid)
        return qualified, best, entry

    def _qualify(self, qualified, best, entry, thresh_states):
        cycles = self.frame_cycles
        frames = len(cycles)
        reports = []
        drops = []
        for channel in range(CHANNELS):
            candidate = None
            for frame in range(frames):
                if candidate is not None:
                    late = cycles[frame] - cycles[candidate] > LATE_SPACING
                    if self.restart[frame] or late:
                        drops.append((cycles[candidate] + channel + LATENCY, candidate, channel))
                    elif best[channel][frame] is None or best[channel][frame] <= best[channel][candidate]:
                        reports.append((cycles[candidate] + channel + LATENCY, candidate, channel,
                                        entry[channel][candidate], best[channel][candidate]))
                    candidate = None
                score = best[channel][frame]
                if (frame > 0 and qualified[frame] and qualified[frame - 1] and score is not None
                        and score >= thresh_states[frame][channel]
                        and (best[channel][frame - 1] is None or score > best[channel][frame - 1])):
                    candidate = frame
            if candidate is not None:
                drops.append((cycles[candidate] + channel + LATENCY, candidate, channel))
        reports.sort()
        return reports, drops

    # history and replay

    def _takes(self, head, next_ready, kept):
        offer = head + REPLAY_START
        if kept is False:
            return offer + self.discard_wait + np.arange(RING, dtype=np.int64)
        takes = np.zeros(RING, dtype=np.int64)
        for index in range(RING):
            taken = next_ready(offer)
            takes[index] = taken
            offer = taken + 1
        return takes

    def _history(self, freq, reports):
        next_ready = ready_function(self.ready_windows)
        events = [(cycle + self.history_delay, 0, frame) for frame, cycle in enumerate(self.frame_cycles)]
        events += [(report[0], 1, report) for report in reports]
        events.sort(key=lambda event: (event[0], event[1]))
        write_cycles = {event[0] for event in events if event[1] == 0}
        assert not any(event[0] in write_cycles for event in events if event[1] == 1)

        ring = np.full((RING, CHANNELS), UNKNOWN, dtype=np.int64)
        writes = 0
        last_masked = [-RING - 1] * CHANNELS
        masked_writes = [[] for _ in range(CHANNELS)]
        replays = []
        lines = []
        lost_samples = 0
        skipped = 0
        number = 0
        self.lost_cycles = []
        self.skip_cycles = []
        for cycle, kind, payload in events:
            if kind == 0:
                address = writes % RING
                for channel in range(CHANNELS):
                    masked = False
                    for replay in replays:
                        if replay.channel != channel:
                            continue
                        index = (address - replay.latched - 1) % RING
                        if replay.takes[index] >= cycle:
                            masked = True
                    if masked:
                        lost_samples += 1
                        self.lost_cycles.append(cycle)
                        last_masked[channel] = writes
                        masked_writes[channel].append(writes)
                    else:
                        ring[address, channel] = freq[payload][channel]
                writes += 1
                continue

            _, frame, channel, entry, score = payload
            busy = any(r.channel == channel and r.takes[-1] >= cycle for r in replays)
            queued = not busy
            if busy:
                skipped += 1
                self.skip_cycles.append(cycle)
            else:
                latched = (writes - 1) % RING
                data = [int(ring[(latched + 1 + k) % RING, channel]) for k in range(RING)]
                lost = last_masked[channel] > writes - 1 - RING
                if replays and replays[-1].takes[-1] >= cycle:
                    head = int(replays[-1].takes[-1]) + 1
                else:
                    head = cycle
                kept = self.keep(cycle)
                replays.append(Replay(channel, number, cycle, latched, lost, data,
                                      self._takes(head, next_ready, kept), kept))
                replays[-1].newest = writes - 1
            data = channel | entry << 4 | (score & 0xFF) << 10 | number << 18 | int(queued) << 26
            lines.append((cycle, data, frame, channel, entry, score, number, queued))
            number = (number + 1) % 256
        self.masked_writes = masked_writes
        return lines, replays, lost_samples, skipped

    def run(self):
        result = GroupResult()
        _, freq, soft = demodulate(self.i, self.q, np.repeat(self.restart[:, None], CHANNELS, axis=1))
        reads, list_states, thresh_states = self._configure()
        qualified, best, entry = self._sweeps(soft, list_states)
        reports, drops = self._qualify(qualified, best, entry, thresh_states)
        lines, replays, lost_samples, skipped = self._history(freq, reports)

        result.freq = freq
        result.soft = soft
        result.qualified = qualified
        result.best = best
        result.entry = entry
        result.reports = lines
        result.drops = drops
        result.replays = replays
        result.masked_writes = self.masked_writes
        result.counters = {
            REG_REPORTS: len(lines) & 0xFFFF,
            REG_CAND_DROPPED: len(drops) & 0xFFFF,
            REG_REPLAY_SKIPPED: skipped & 0xFFFF,
            REG_SAMPLES_LOST: lost_samples & 0xFFFF,
            REG_REPLAYS: len(replays) & 0xFFFF,
        }
        ends = [line[0] for line in lines] + [drop[0] for drop in drops]
        ends += [int(r.takes[-1]) for r in replays]
        ends += [c + self.history_delay for c in self.frame_cycles]
        result.last_event = max(ends) if ends else 0

        # cycles in which each counter counts, for reads in mid-stream
        result.events = {
            REG_REPORTS: [line[0] for line in lines],
            REG_CAND_DROPPED: [drop[0] for drop in drops],
            REG_REPLAY_SKIPPED: list(self.skip_cycles),
            REG_SAMPLES_LOST: list(self.lost_cycles),
            REG_REPLAYS: [int(r.takes[-1]) for r in replays],
        }
        result.reads = []
        for request, value in zip(self.requests, reads):
            # a read in mid-stream is left to the caller, which knows how far its timing can be trusted
            if isinstance(value, tuple) and value[2] > result.last_event:
                value = result.counters[value[1]]
            result.reads.append(value)
        return result

    def replay_bytes(self, result):
        lines = []
        for replay in result.replays:
            for index in range(RING):
                value = replay.data[index]
                lines.append((int(replay.takes[index]), replay.channel, replay.number, replay.lost,
                              index == 0, index == RING - 1, value == UNKNOWN,
                              0 if value == UNKNOWN else value & 0xFF))
        return lines


def run_group(frame_cycles, restart, i, q, requests, ready_windows=(), timings=('early', 'late'), **options):
    """Run the partition model with the earliest and the latest timing of every configuration
    write, and require the same outcome, so that no case depends on the list rotation phase."""
    results = []
    for timing in timings:
        model = GroupModel(frame_cycles, restart, i, q, requests, ready_windows, timing, **options)
        result = model.run()
        result.bytes = model.replay_bytes(result)
        results.append(result)
    last = results[-1]
    for other in results[:-1]:
        assert other.reports == last.reports, 'reports depend on the timing of a configuration write'
        assert other.bytes == last.bytes, 'replays depend on the timing of a configuration write'
        assert other.counters == last.counters, 'counters depend on the timing of a configuration write'
    return last
