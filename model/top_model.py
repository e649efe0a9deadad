import numpy as np

import acq_model as m

CORE_PERIOD_PS = 7272.7
AHB_PERIOD_PS = 10000.0
ADC_SETTLE = 32

# converter port register, FIFO write and pointer synchronizer, in core cycles (an estimate)
CROSSING = 8

# sample timing at the filter
FRAME_PAUSE = 2
GAP_LIMIT = 16
DISPATCH_SAMPLE = 140
DISPATCH_DELAY = 9

# The crossing moves a sample by a cycle or two, so no case may put a sample or frame spacing
# within this many cycles of the break or late limit. A stream at 128 MS/s spaces dispatches by
# exactly 500 ns, which the specification holds to 66 to 70 cycles, so that spacing counts as on
# time although it is near the limit.
MARGIN = 3
NOMINAL_SPACING = 500000.0 / CORE_PERIOD_PS

# merger bounds: a report in a stall is this far from either end, a report packet and a replay
# packet take at most these many cycles, and a repeated channel keeps this many writes in hand
STALL_MARGIN = 1500
REPORT_CYCLES = 4
REPLAY_CYCLES = 300
REPEAT_MARGIN = 2

# A report waits at most for the packet in progress and the reports ahead of it, so no 17 reports may
# arrive within this many cycles. The noise case holds to the bound itself, a replay packet and 17
# report packets; the other cases keep a wide margin.
FIFO_SPAN = 2000
FREE_FIFO_SPAN = REPLAY_CYCLES + REPORT_CYCLES * (m.REPORT_FIFO + 1)

# An access is taken in the core domain about this many cycles after its address phase ends. A
# CONTROL write decides a report for certain only this far from its w + 2 cycle, and a counter
# read in mid-stream must be this far from every event that it counts.
TAKE_DELAY = 5
DECISION_MARGIN = 20
READ_MARGIN = 60

# a CONTROL write in mid-stream must find the bus idle, counting this many ahb_clk cycles for
# each access ahead of it
ACCESS_CYCLES = 15

# a discarded replay's timing may move masked writes by the estimate's error, so the model
# requires the same outcome with every history write this many cycles earlier and later
LOST_MARGIN = 3


class Access:
    def __init__(self, earliest, addr, write=False, data=0, dont_care=False, before_stream=False,
                 error=False, during_replay=False, decides=False, counts=False, timed=False):
        self.earliest = earliest
        self.addr = addr
        self.write = write
        self.data = data
        self.check = not write
        self.dont_care = dont_care
        self.before_stream = before_stream
        self.error = error
        self.during_replay = during_replay
        self.decides = decides
        self.counts = counts
        self.timed = timed
        self.expected = None


class TopResult:
    pass


def sample_cycles(words, adc_period_ps):
    cycles = []
    for cycle, _ in words:
        available = (cycle + ADC_SETTLE) * adc_period_ps / CORE_PERIOD_PS + CROSSING
        for _ in range(2):
            if cycles:
                step = 1 + FRAME_PAUSE if len(cycles) % m.BRANCHES == 0 else 1
                available = max(available, cycles[-1] + step)
            cycles.append(available)
    return cycles


def dispatch_cycles(words, adc_period_ps=15625):
    # Frame m leaves when sample 64m + 140 reaches the filter, so the last two frames of a stream
    # stay in the FFT.
    samples = sample_cycles(words, adc_period_ps)
    frames = max(0, (len(samples) - DISPATCH_SAMPLE - 1) // m.BRANCHES + 1)
    return [samples[m.BRANCHES * frame + DISPATCH_SAMPLE] + DISPATCH_DELAY for frame in range(frames)]


def core_to_ahb(cycle):
    return int(cycle * CORE_PERIOD_PS / AHB_PERIOD_PS) + 1


def ahb_to_core(cycle):
    return int(cycle * AHB_PERIOD_PS / CORE_PERIOD_PS)


class TopModel:
    """Frame-level model of acq_top. The converter crossing is asynchronous, so frames get an
    estimated dispatch cycle, and only what does not depend on it is written as expected."""

    def __init__(self, words, accesses, adc_period_ps=15625, ready=(), unknown_from_word=None, free_replays=False,
                 rotations=(), fifo_span=None, discard_wait=1, history_shift=0):
        self.words = list(words)
        self.free_replays = free_replays
        self.accesses = list(accesses)
        self.adc_period_ps = adc_period_ps
        self.ready = sorted(ready)
        self.unknown_from_word = unknown_from_word
        self.rotations = [set(group) for group in rotations]
        self.fifo_span = fifo_span
        self.discard_wait = discard_wait
        self.history_shift = history_shift

    def _registers(self):
        coef = np.zeros((m.BRANCHES, m.TAPS), dtype=np.int64)
        written = np.zeros((m.BRANCHES, 2), dtype=bool)
        bin_base = m.BIN_BASE_RESET
        control = 0
        self.control_writes = []
        self.status_clears = []
        requests = [[] for _ in range(m.PARTITIONS)]
        routes = []
        idle_from = 0
        for access in self.accesses:
            start = max(idle_from, access.earliest)
            idle_from = start + ACCESS_CYCLES
            addr = access.addr
            core_cycle = ahb_to_core(access.earliest)
            assert not access.timed or start == access.earliest, \
                'access to 0x%04x at %d waits for the bus until %d' % (addr, access.earliest, start)
            take = -1 if access.before_stream else core_cycle + TAKE_DELAY
            if m.TOP_COEF <= addr < m.TOP_COEF + 8 * m.BRANCHES:
                branch, half = (addr - m.TOP_COEF) // 8, (addr - m.TOP_COEF) % 8 // 4
                if access.write:
                    coef[branch, 2 * half] = m.to_signed(access.data, 16)
                    coef[branch, 2 * half + 1] = m.to_signed(access.data >> 16, 16)
                    written[branch, half] = True
                    routes.append(None)
                else:
                    value = None
                    if written[branch, half]:
                        value = (int(coef[branch, 2 * half]) & 0xFFFF
                                 | (int(coef[branch, 2 * half + 1]) & 0xFFFF) << 16)
                    routes.append(('value', value))
                continue
            if addr >= m.TOP_PARTITION:
                if addr >= m.TOP_BROADCAST:
                    targets = range(m.PARTITIONS) if access.write else [0]
                    register = (addr - m.TOP_BROADCAST) // 4
                else:
                    targets = [(addr - m.TOP_PARTITION) // 0x400]
                    register = (addr - m.TOP_PARTITION) % 0x400 // 4
                route = []
                for partition in targets:
                    route.append((partition, len(requests[partition])))
                    requests[partition].append(m.Request(core_cycle, register, access.write, access.data))
                routes.append(None if access.write else ('partition', route[0]))
                continue
            if addr == m.TOP_CONTROL:
                if access.write:
                    assert access.before_stream or start == access.earliest, \
                        'CONTROL write at %d waits for the bus until %d' % (access.earliest, start)
                    control = access.data & (m.CONTROL_REPLAY_OFF | m.CONTROL_COUNT_OFF)
                    self.control_writes.append((take, control, access))
                    routes.append(None)
                else:
                    routes.append(('value', control))
                continue
            if access.write:
                if addr == m.TOP_BIN_BASE:
                    bin_base = access.data & 0x3F
                    assert access.before_stream or not self.words, 'BIN_BASE changes only before the stream'
                if addr == m.TOP_STATUS:
                    self.status_clears.append((take, access.data & 7))
                routes.append(None)
            elif addr == m.TOP_BIN_BASE:
                routes.append(('value', bin_base))
            else:
                routes.append(('top', addr, take))
        self.bin_base = bin_base
        return coef, written, requests, routes

    def _stream(self):
        samples_i, samples_q = [], []
        for _, data in self.words:
            for shift in (0, 16):
                samples_i.append(m.to_signed(data >> shift, 8))
                samples_q.append(m.to_signed(data >> (shift + 8), 8))
        frames = len(samples_i) // m.BRANCHES
        known = frames
        if self.unknown_from_word is not None:
            known = 2 * self.unknown_from_word // m.BRANCHES
        return np.array(samples_i, dtype=np.int64), np.array(samples_q, dtype=np.int64), frames, known

    def _timing(self, known):
        samples = sample_cycles(self.words, self.adc_period_ps)
        estimates = dispatch_cycles(self.words, self.adc_period_ps)
        restart = np.zeros(len(estimates), dtype=bool)

        # breaks at the filter input, the first sample included
        known_samples = len(samples)
        if self.unknown_from_word is not None:
            known_samples = 2 * self.unknown_from_word
        breaks = []
        for sample in range(1, known_samples):
            spacing = samples[sample] - samples[sample - 1]
            assert abs(spacing - GAP_LIMIT) > MARGIN, 'sample %d comes near the break limit' % sample
            if spacing > GAP_LIMIT:
                breaks.append(sample)
        for first in ([0] if samples else []) + breaks:
            frame = first // m.BRANCHES
            restart[frame:frame + m.RESTART_FRAMES] = True

        # The partition models get whole cycles that keep the late decision of the estimate.
        dispatch = []
        for frame, estimate in enumerate(estimates):
            if not dispatch:
                dispatch.append(int(estimate))
                continue
            spacing = estimate - estimates[frame - 1]
            if frame < known:
                assert spacing <= NOMINAL_SPACING + 1e-6 or spacing > m.LATE_SPACING + MARGIN, \
                    'frame %d comes %.1f cycles after the previous one, near the late limit' % (frame, spacing)
            if spacing > m.LATE_SPACING:
                restart[frame] = True
                dispatch.append(max(int(estimate), dispatch[-1] + m.LATE_SPACING + 1))
            else:
                dispatch.append(min(max(int(estimate), dispatch[-1] + m.MIN_SPACING),
                                    dispatch[-1] + m.LATE_SPACING))
        self.sample_times = samples[:known_samples]
        return restart, dispatch, breaks

    def run(self):
        result = TopResult()
        coef, written, requests, routes = self._registers()
        bin_base = self.bin_base
        samples_i, samples_q, frames, known = self._stream()
        restart, dispatch, breaks = self._timing(known)
        dispatched = len(dispatch)
        result.frames = frames
        result.dispatched = dispatched
        result.known_frames = known
        result.dispatch = dispatch
        result.restart = restart
        result.breaks = breaks

        # after a dropped word the frames are unknown; the model runs on as if nothing was dropped
        # and requires that no candidate is near, so that what it predicts does not depend on it
        if frames:
            assert written.all(), 'coefficients must be written before the stream'
            bins_i, bins_q = m.channelize(samples_i, samples_q, coef)
        else:
            bins_i = bins_q = np.zeros((0, m.BRANCHES), dtype=np.int64)
        bins_i = bins_i[:dispatched]
        bins_q = bins_q[:dispatched]

        # configuration is complete before the stream, so one timing of its writes is enough
        groups = []
        for partition in range(m.PARTITIONS):
            channels = [m.bin_of(10 * partition + c, bin_base) for c in range(m.CHANNELS)]
            cycles = [d + 10 * partition for d in dispatch]
            groups.append(m.run_group(cycles, restart, bins_i[:, channels], bins_q[:, channels],
                                      requests[partition], timings=('late',), keep=self._keep_replay,
                                      discard_wait=self.discard_wait,
                                      history_delay=m.HISTORY_DELAY + self.history_shift))
        result.groups = groups
        exact, uncertain_from = self._exact(groups)

        if self.unknown_from_word is not None:
            assert dispatched - known < m.WINDOW, 'windows could fill again after the dropped word'
            for group in groups:
                near = [d[1] for d in group.drops] + [r[2] for r in group.reports]
                assert all(frame < known - 2 for frame in near), 'a candidate is near the dropped word'

        reports = []
        for partition, group in enumerate(groups):
            replays = {r.number: r for r in group.replays}
            for cycle, data, frame, channel, entry, score, number, queued in group.reports:
                replay = replays.get(number) if queued else None
                reports.append(dict(cycle=cycle, frame=frame, rf=10 * partition + channel,
                                    partition=partition, entry=entry, score=score, number=number,
                                    queued=queued, replay=replay,
                                    decision=None if replay is None else replay.kept,
                                    exact=replay is not None and id(replay) in exact))
        reports.sort(key=lambda r: r['cycle'])
        self._keep(reports)
        if not self.free_replays:
            # a replay that follows exactly timed discards may carry replay_lost
            assert all(r['replay'] is None or not r['replay'].lost or self._after_exact(r, reports) for r in reports)
            self._repeats(reports, dispatch)
        dropped = sum(not r['kept'] for r in reports)
        result.reports = reports
        result.report_dropped = dropped
        result.packets = self._packets(reports)

        # Counted events by the cycle from which a CONTROL write taken in that cycle decides them: a
        # drop two cycles after its report, a break one cycle after its first sample reaches the filter,
        # a frame at its dispatch. Each shows in its counter and STATUS bit two cycles later.
        marks = [0] + breaks if len(samples_i) else []
        top_events = {
            m.TOP_REPORT_DROPPED: [r['cycle'] + 2 for r in reports if not r['kept']],
            m.TOP_BREAKS: [int(self.sample_times[n]) + 1 for n in marks if n < len(self.sample_times)],
            m.TOP_FRAMES: list(dispatch),
        }
        counted = {register: [self._counting(cycle) for cycle in cycles] for register, cycles in top_events.items()}
        for report in reports:
            if not report['kept']:
                report['counted'] = self._counting(report['cycle'] + 2)
        result.counted = counted
        overflow = self.unknown_from_word is not None

        def counter(register, take):
            if take >= 0:
                assert not any(abs(cycle + 2 - take) < DECISION_MARGIN for cycle in top_events[register]), \
                    'read of 0x%04x within %d cycles of an event that it counts' % (register, DECISION_MARGIN)
            shown = [flag for cycle, flag in zip(top_events[register], counted[register]) if cycle + 2 <= take]
            if None in shown:
                return None
            return sum(shown) & (0xFFFFFFFF if register == m.TOP_FRAMES else 0xFFFF)

        def status(take):
            value = 0
            for bit, register in ((m.STATUS_REPORT_OVERFLOW, m.TOP_REPORT_DROPPED), (m.STATUS_STREAM_BREAK, m.TOP_BREAKS)):
                cleared = max([c for c, mask in self.status_clears if mask & bit and c < take], default=-1)
                for cycle in top_events[register]:
                    assert abs(cycle + 2 - cleared) >= DECISION_MARGIN or cleared < 0, 'event near a STATUS write'
                    if cleared < cycle + 2 <= take:
                        value |= bit
            if overflow and take >= 0:
                value |= m.STATUS_ADC_OVERFLOW
            return value

        def top_value(register, take):
            if register == m.TOP_ID:
                return m.ID_VALUE
            if register == m.TOP_STATUS:
                return status(take)
            if register == m.TOP_ADC_DROPPED:
                return None if overflow else 0
            if register in (m.TOP_BREAKS, m.TOP_FRAMES) and overflow:
                return None
            if register in top_events:
                return counter(register, take)
            if register in (m.TOP_TIME_LO, m.TOP_TIME_HI):
                return None
            return 0

        ends = [r['cycle'] for r in reports] + dispatch
        result.last_estimate = max(ends) if ends else 0
        for access, route in zip(self.accesses, routes):
            if route is None:
                continue
            kind, where = route[:2]
            if kind == 'value':
                access.expected = where
            elif kind == 'top':
                access.expected = top_value(where, route[2])
            else:
                partition, index = where
                value = groups[partition].reads[index]
                register = requests[partition][index].addr
                timed = [m.REG_SAMPLES_LOST, m.REG_REPLAYS, m.REG_REPLAY_SKIPPED]
                if isinstance(value, tuple):
                    cycle = value[2] + TAKE_DELAY
                    events = groups[partition].events[register]
                    assert not any(abs(e - cycle) < READ_MARGIN for e in events), \
                        'counter read within %d cycles of an event that it counts' % READ_MARGIN
                    value = sum(e < cycle for e in events) & 0xFFFF
                    if register in timed and cycle + READ_MARGIN > uncertain_from[partition]:
                        value = None
                else:
                    # the sample count is known when every replay of the partition was timed exactly
                    unknown = register == m.REG_SAMPLES_LOST and (uncertain_from[partition] is not None
                                                                   or not groups[partition].replays)
                    if unknown or (self.free_replays and register in timed):
                        value = None
                access.expected = value
        result.accesses = self.accesses
        return result

    def _keep_replay(self, cycle):
        # the decision of a report valid in this cycle: True keeps its replay, False discards it, None is open
        value = 0
        before = 0
        decided = True
        for take, written, access in self.control_writes:
            written &= m.CONTROL_REPLAY_OFF
            if written != before:
                if cycle - take >= 2 + DECISION_MARGIN:
                    value = written
                elif cycle - take > 2 - DECISION_MARGIN:
                    assert access.decides, 'report %d cycles from a CONTROL write' % (cycle - take)
                    decided = False
            before = written
        return not value if decided else None

    def _counting(self, cycle):
        # whether an event decided in this cycle is counted: True, False, or None when open
        value = 0
        before = 0
        decided = True
        for take, written, access in self.control_writes:
            written &= m.CONTROL_COUNT_OFF
            if written != before:
                if cycle - take >= DECISION_MARGIN:
                    value = written
                elif cycle - take > -DECISION_MARGIN:
                    assert access.counts, 'counted event %d cycles from a CONTROL write' % (cycle - take)
                    decided = False
            before = written
        return not value if decided else None

    def _exact(self, groups):
        # A discarded replay is timed exactly when every replay ahead of it in its partition's queue is.
        # Kept and open replays depend on the merger, and so does everything after one in that partition.
        exact = set()
        uncertain_from = []
        for group in groups:
            previous = None
            first = None
            for replay in group.replays:
                idle = previous is None or previous.takes[-1] < replay.report_cycle
                if replay.kept is False and (idle or id(previous) in exact):
                    exact.add(id(replay))
                elif first is None:
                    first = replay.report_cycle
                previous = replay
            uncertain_from.append(first)
        return exact, uncertain_from

    def _after_exact(self, report, reports):
        earlier = [r for r in reports if r['rf'] == report['rf'] and r['cycle'] < report['cycle'] and r['replay']]
        return bool(earlier) and earlier[-1]['exact']

    def _window(self, cycle):
        for start, length in self.ready:
            if start <= cycle < start + length:
                return start, length
        return None

    def _keep(self, reports):
        # With m_axis_tready low from an idle merger, the first REPORT_FIFO + 1 reports of the window
        # are kept. Elsewhere the reports must be too far apart to fill the FIFO.
        free = []
        held = {}
        for report in reports:
            window = self._window(report['cycle'])
            if window is None:
                report['kept'] = True
                free.append(report['cycle'])
                continue
            start, length = window
            assert report['cycle'] - start > STALL_MARGIN and start + length - report['cycle'] > STALL_MARGIN, \
                'a report comes near the edge of a stall'
            held[window] = held.get(window, 0) + 1
            report['kept'] = held[window] <= m.REPORT_FIFO + 1
        span = self.fifo_span or (FREE_FIFO_SPAN if self.free_replays else FIFO_SPAN)
        for index in range(len(free) - m.REPORT_FIFO):
            assert free[index + m.REPORT_FIFO] - free[index] > span, 'report FIFO may overflow'
        for start, _ in held:
            assert self._drained([r for r in reports if r['cycle'] < start]) <= start, \
                'a stall starts before the merger is idle'

    def _drained(self, reports):
        # every packet of these reports has been sent by this cycle, the stalls after them included
        cycle = 0
        for report in reports:
            window = self._window(report['cycle'])
            cycle = max(cycle, report['cycle'] if window is None else window[0] + window[1])
        replays = sum(r['replay'] is not None and r['decision'] is not False for r in reports)
        work = REPLAY_CYCLES * replays + REPORT_CYCLES * sum(r['kept'] for r in reports)
        for start, length in self.ready:
            if work == 0:
                break
            if start + length <= cycle:
                continue
            if start > cycle:
                step = min(work, start - cycle)
                cycle += step
                work -= step
                if work == 0:
                    break
            cycle = start + length
        return cycle + work

    def _repeats(self, reports, dispatch):
        # A replay that waits at the merger masks writes that the model, with replay_ready always 1,
        # does not. A channel may therefore report again only when every write of the ring that the
        # new replay reads comes after the earlier replay is sent. That is bounded by the packets of
        # all reports that can be served before it, those that arrive while it waits included.
        last = {}
        for index, report in enumerate(reports):
            if report['rf'] in last and not last[report['rf']]['exact']:
                previous = last[report['rf']]
                served = [r for r in reports[:index] if r['cycle'] <= previous['cycle']]
                while True:
                    drained = self._drained(served)
                    more = [r for r in reports[:index] if r['cycle'] < drained]
                    if len(more) == len(served):
                        break
                    served = more
                write_offset = 10 * report['partition'] + m.HISTORY_DELAY
                last_masked = max(f for f, d in enumerate(dispatch) if d + write_offset <= drained)
                newest = report['frame'] + 1
                assert last_masked + REPEAT_MARGIN <= newest - m.RING, \
                    'RF channel %d reports again %d writes after its last possible masked write' % (
                        report['rf'], newest - last_masked)
            if report['replay'] is not None:
                last[report['rf']] = report

    def _packets(self, reports):
        lines = []
        for report in reports:
            replay = report['replay']
            decision = report['decision']
            open_decision = replay is not None and decision is None
            rotation = next((n + 1 for n, group in enumerate(self.rotations)
                             if (report['rf'], report['frame']) in group), 0)
            if report['kept']:
                kept = report['queued'] and decision is not False and not self.free_replays
                header = (1 | report['rf'] << 8 | report['entry'] << 16 | (report['score'] & 0xFF) << 24
                          | report['number'] << 32 | int(kept) << 40)
                ignore = 0x20 if self.free_replays or open_decision else 0
                lines.append(dict(frame=report['frame'], ignore=ignore, optional=False, open=open_decision,
                                  stamp=False, first=True, last=False, data=header))
                lines.append(dict(frame=report['frame'], ignore=0, optional=False, stamp=True, first=False,
                                  last=True, data=0))
            if self.free_replays:
                # bit 41 and every byte are left open, and the packet may not come at all
                header = 2 | report['rf'] << 8 | report['number'] << 32
                lines.append(dict(frame=0, ignore=0x20, optional=True, stamp=False, first=True, last=False,
                                  data=header))
                for beat in range(32):
                    lines.append(dict(frame=0, ignore=0xFF, optional=True, stamp=False, first=False,
                                      last=beat == 31, data=0))
                continue
            if replay is None or decision is False:
                continue
            header = 2 | report['rf'] << 8 | replay.number << 32 | int(replay.lost) << 41
            lines.append(dict(frame=report['frame'] if open_decision else 0, ignore=0, optional=open_decision,
                              open=open_decision, rotation=rotation, stamp=False, first=True, last=False,
                              data=header))
            for beat in range(32):
                data = 0
                ignore = 0
                for lane in range(8):
                    value = replay.data[8 * beat + lane]
                    if value == m.UNKNOWN:
                        ignore |= 1 << lane
                    else:
                        data |= (value & 0xFF) << (8 * lane)
                lines.append(dict(frame=0, ignore=ignore, optional=False, stamp=False, first=False,
                                  last=beat == 31, data=data))
        return lines
