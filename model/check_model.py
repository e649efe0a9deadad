#!/usr/bin/env python3
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acq_model as m  # noqa: E402
import signals as s  # noqa: E402

# six halvings round by up to 0.5 LSB each, and each of the two twiddle products by 0.5 LSB plus
# up to 0.4 LSB from the 14-bit twiddle at inputs of 6000; the filter adds 0.5 LSB before the FFT
FFT_BOUND = 6 * 0.5 + 2 * (0.5 + 0.4)
CHANNELIZER_BOUND = FFT_BOUND + 0.5
# below a magnitude of 256 the shifts of the last iterations lose bits, so the bound there is 2 LSB
CORDIC_BOUND = 1
CORDIC_SMALL_BOUND = 2

# the 12-bit angle of a vector of magnitude 1024 or more is off by the rounding of the angle table
# and the last step's angle, plus 0.5 for the truncated shifts, which holds for the vectors here
# but is not a worst case. The table error is taken from the rounded exact angles, not from the
# model's table, so that a wrong entry cannot widen its own bound.
EXACT_ANGLES = np.degrees(np.arctan(2.0 ** -np.arange(len(m.CORDIC_ANGLES)))) / 360 * 4096
TABLE_ERROR = np.abs(np.round(EXACT_ANGLES) - EXACT_ANGLES).sum()
ANGLE_BOUND = TABLE_ERROR + np.degrees(np.arctan(2.0 ** -9)) / 360 * 4096 + 0.5


def report(name, ok, detail):
    print('%-12s %s  %s' % (name, 'pass' if ok else 'FAIL', detail))
    if not ok:
        raise SystemExit('model check %s failed' % name)


def check_fft():
    rng = np.random.default_rng(11)
    real = rng.integers(-6000, 6001, size=(400, m.BRANCHES))
    imag = rng.integers(-6000, 6001, size=(400, m.BRANCHES))
    xr, xi = m.fft_pipeline(real, imag)
    reference = np.fft.fft(real + 1j * imag, axis=1) / m.BRANCHES
    errors = np.concatenate([(xr - reference.real).ravel(), (xi - reference.imag).ravel()])
    error = np.abs(errors).max()
    report('fft', error <= FFT_BOUND and abs(errors.mean()) < 1.0,
           'largest error %.3f LSB (mean %.3f) against numpy.fft / 64, bound %.1f'
           % (error, errors.mean(), FFT_BOUND))


def check_channelizer():
    rng = np.random.default_rng(12)
    frames = 48
    taps = m.prototype()
    coef = m.coefficients(taps)
    real = rng.integers(-128, 128, size=frames * m.BRANCHES)
    imag = rng.integers(-128, 128, size=frames * m.BRANCHES)
    vr, vi = m.polyphase(real, imag, coef)
    xr, xi = m.fft_pipeline(vr, vi)

    # direct filter and mix: X[j](m) = sum over n of h[64m + 63 - n] x[n] exp(-2 pi i j n / 64)
    x = real + 1j * imag
    n = np.arange(len(taps))
    error = 0.0
    for frame in range(m.TAPS, frames):
        newest = m.BRANCHES * frame + m.BRANCHES - 1
        segment = x[newest - n]
        for j in range(m.BRANCHES):
            mix = np.exp(-2j * np.pi * j * (newest - n) / m.BRANCHES)
            value = np.sum(taps * segment * mix) / 256 / m.BRANCHES
            error = max(error, abs(xr[frame, j] - value.real), abs(xi[frame, j] - value.imag))
    report('channelizer', error <= CHANNELIZER_BOUND,
           'largest error %.3f LSB against a direct filter and mix, bound %.1f' % (error, CHANNELIZER_BOUND))


def check_cordic():
    rng = np.random.default_rng(13)
    i = rng.integers(-2048, 2048, size=200000)
    q = rng.integers(-2048, 2048, size=200000)
    corners = np.array([[-2048, -2048], [-2048, 2047], [2047, -2048], [2047, 2047], [-2048, 0],
                        [0, -2048], [2047, 0], [0, 2047]])
    i = np.concatenate([i, corners[:, 0]])
    q = np.concatenate([q, corners[:, 1]])
    magnitude = np.hypot(i, q)
    keep = magnitude >= 64
    i, q, magnitude = i[keep], q[keep], magnitude[keep]
    angle = m.cordic_angle(i, q)
    phase = m.cordic_phase(i, q)
    turns = np.angle(i + 1j * q) / (2 * np.pi)
    error = np.abs((phase - turns * 256 + 128) % 256 - 128)
    large = error[magnitude >= 256].max()
    small = error[magnitude < 256].max()
    fine = np.abs((angle - turns * 4096 + 2048) % 4096 - 2048)[magnitude >= 1024].max()
    report('cordic', large <= CORDIC_BOUND and small <= CORDIC_SMALL_BOUND and fine <= ANGLE_BOUND,
           'largest error against numpy.angle %.3f LSB from magnitude 256, %.3f LSB from 64 to 256, '
           '12-bit angle %.2f from 1024 (bound %.2f)' % (large, small, fine, ANGLE_BOUND))


def check_correlator():
    rng = np.random.default_rng(14)
    addresses = s.random_addresses(rng, 10)
    frames = 150
    packets = [s.Packet(c, 10 + 4 * c, addresses[c], [c, 0xA5], 1000, 0.5 * c) for c in range(m.CHANNELS)]
    i, q = s.partition_samples(frames, packets, 2.0, rng)
    restart = np.zeros(frames, dtype=bool)
    restart[0] = True
    _, _, soft = m.demodulate(i, q, np.repeat(restart[:, None], m.CHANNELS, axis=1))

    # reference score from the sent bits, the last P preamble bits included
    first = s.PREAMBLE_BITS - m.PREAMBLE
    mismatches = 0
    for packet in packets:
        expected = 2 * np.array(packet.bits()[first:first + m.CORR_SYMBOLS]) - 1
        peak = packet.peak_frame
        window = soft[peak - m.WINDOW + 2:peak + 1:2, packet.channel]
        reference = int(expected @ window)
        model = int(m.entry_weights(packet.address, 0xFFFFFFFF) @ window)
        mismatches += reference != model or reference != m.TOP_SCORE

    requests = []
    for index, address in enumerate(addresses):
        requests += [m.Request(0, m.REG_LIST_STAGE, True, address), m.Request(0, m.REG_LIST_MASK + index, True,
                                                                              0xFFFFFFFF)]
    requests += [m.Request(0, m.REG_THRESH + c, True, m.TOP_SCORE * 5 // 6) for c in range(m.CHANNELS)]
    cycles = [100 + 67 * f for f in range(frames)]
    result = m.run_group(cycles, restart, i, q, requests)
    found = sorted((line[3], line[2], line[4], line[5]) for line in result.reports)
    wanted = sorted((p.channel, p.peak_frame, p.channel, m.TOP_SCORE) for p in packets)
    report('correlator', mismatches == 0 and found == wanted,
           '%d clean packets at CORR_SYMBOLS %d: %d scores differ from the sent bits or from %d, reports %s'
           % (len(packets), m.CORR_SYMBOLS, mismatches, m.TOP_SCORE,
              'at the peak frames' if found == wanted else 'elsewhere'))


def stepped_history(cycles, restart, freq, reports, ready_windows, keep=None):
    """The history and replay rules run cycle by cycle, to compare with the event model. keep(cycle)
    False discards the replay of a report valid in that cycle: the top takes its first byte in the
    cycle after the offer and every later byte when offered, whatever replay_ready windows say."""
    low = set()
    for start, length in ready_windows:
        low.update(range(start, start + length))
    write_at = {c + m.HISTORY_DELAY: f for f, c in enumerate(cycles)}
    report_at = {line[0]: line for line in reports}
    ring = np.full((m.RING, m.CHANNELS), m.UNKNOWN, dtype=np.int64)
    masked_at = [[] for _ in range(m.CHANNELS)]
    pointer = 0
    writes = 0
    queue = []
    head = None
    taken = []
    lost_count = 0
    end = max(list(write_at) + list(report_at)) + 1
    cycle = 0
    while cycle < end or queue or head is not None:
        # a byte is taken at the clock edge that ends the cycle
        done_byte = None
        if head is not None and head['discard']:
            if cycle >= head['offer'] + (head['index'] == 0):
                done_byte = head['index']
        elif head is not None and cycle >= head['offer'] and cycle not in low:
            done_byte = head['index']

        if cycle in write_at:
            frame = write_at[cycle]
            for channel in range(m.CHANNELS):
                waiting = [r for r in ([head] if head else []) + queue if r['channel'] == channel]
                masked = False
                for replay in waiting:
                    index = (pointer - replay['latched'] - 1) % m.RING
                    if replay is not head or index >= replay['index']:
                        masked = True
                if masked:
                    lost_count += 1
                    masked_at[channel].append(writes)
                else:
                    ring[pointer, channel] = freq[frame][channel]
            pointer = (pointer + 1) % m.RING
            writes += 1

        if cycle in report_at:
            line = report_at[cycle]
            channel = line[3]
            busy = any(r['channel'] == channel for r in ([head] if head else []) + queue)
            if not busy:
                latched = (pointer - 1) % m.RING
                replay = dict(channel=channel, number=line[6], latched=latched,
                              lost=any(w > writes - 1 - m.RING for w in masked_at[channel]),
                              data=[int(ring[(latched + 1 + k) % m.RING, channel]) for k in range(m.RING)],
                              index=0, discard=keep is not None and keep(cycle) is False)
                if head is None:
                    replay['offer'] = cycle + m.REPLAY_START
                    head = replay
                else:
                    queue.append(replay)

        if done_byte is not None:
            taken.append((cycle, head['channel'], head['number'], head['lost'], done_byte == 0,
                          done_byte == m.RING - 1, head['data'][done_byte] == m.UNKNOWN,
                          0 if head['data'][done_byte] == m.UNKNOWN else head['data'][done_byte] & 0xFF))
            head['index'] += 1
            head['offer'] = cycle + 1
            if head['index'] == m.RING:
                head = queue.pop(0) if queue else None
                if head is not None:
                    head['offer'] = cycle + 1 + m.REPLAY_START
        cycle += 1
    return taken, lost_count


def check_replay_timing():
    rng = np.random.default_rng(15)
    addresses = s.random_addresses(rng, 8)
    frames = 300
    packets = [s.Packet(1, 100 - s.PEAK_OFFSET, addresses[0], [1], 1000, 0.1),
               s.Packet(6, 100 - s.PEAK_OFFSET, addresses[1], [2], 1000, 0.2),
               s.Packet(3, 104 - s.PEAK_OFFSET, addresses[2], [3], 1000, 0.3),
               s.Packet(1, 205 - s.PEAK_OFFSET, addresses[3], [4], 1000, 0.4),
               s.Packet(6, 290 - s.PEAK_OFFSET, addresses[4], [5], 1000, 0.5)]
    i, q = s.partition_samples(frames, packets, 2.0, rng)
    restart = np.zeros(frames, dtype=bool)
    restart[0] = True
    cycles = [100]
    for _ in range(frames - 1):
        cycles.append(cycles[-1] + int(rng.integers(66, 71)))
    requests = []
    for index, address in enumerate(addresses):
        requests += [m.Request(0, m.REG_LIST_STAGE, True, address), m.Request(0, m.REG_LIST_MASK + index, True,
                                                                              0xFFFFFFFF)]
    requests += [m.Request(0, m.REG_THRESH + c, True, m.TOP_SCORE * 5 // 6) for c in range(m.CHANNELS)]
    ready = [(cycles[100] + 170, 1500), (cycles[110] + 3, 1), (cycles[111] + 9, 17), (cycles[205] + 160, 4000)]
    result = m.run_group(cycles, restart, i, q, requests, ready)
    taken, lost = stepped_history(cycles, restart, result.freq, result.reports, ready)
    same = taken == result.bytes and lost == result.counters[m.REG_SAMPLES_LOST]
    report('replay', same and len(result.replays) == 5 and lost > 0,
           '%d replay bytes and %d lost samples against a cycle-by-cycle run, %s'
           % (len(taken), lost, 'equal' if same else 'different'))


def check_discard():
    # replays of the same reports as the replay check, every second one discarded, with the same stalls
    rng = np.random.default_rng(16)
    addresses = s.random_addresses(rng, 8)
    frames = 240
    packets = [s.Packet(c, 100 - s.PEAK_OFFSET + c % 3, addresses[c % 8], [c], 1000, 0.3 * c)
               for c in range(m.CHANNELS)]
    packets += [s.Packet(c, 150 - s.PEAK_OFFSET + c, addresses[(c + 3) % 8], [c, 1], 1000, 0.2 * c)
                for c in (0, 2, 5, 7)]
    i, q = s.partition_samples(frames, packets, 2.0, rng)
    restart = np.zeros(frames, dtype=bool)
    restart[0] = True
    cycles = [100]
    for _ in range(frames - 1):
        cycles.append(cycles[-1] + int(rng.integers(66, 71)))
    requests = []
    for index, address in enumerate(addresses):
        requests += [m.Request(0, m.REG_LIST_STAGE, True, address), m.Request(0, m.REG_LIST_MASK + index, True,
                                                                              0xFFFFFFFF)]
    requests += [m.Request(0, m.REG_THRESH + c, True, m.TOP_SCORE * 5 // 6) for c in range(m.CHANNELS)]
    ready = [(cycles[101] + 30, 900), (cycles[130] + 3, 1), (cycles[152] + 9, 2000)]
    reports = m.run_group(cycles, restart, i, q, requests, ready).reports
    discarded = {line[0] for n, line in enumerate(reports) if n % 2}

    def keep(cycle):
        return cycle not in discarded

    result = m.run_group(cycles, restart, i, q, requests, ready, keep=keep)
    taken, lost = stepped_history(cycles, restart, result.freq, result.reports, ready, keep)
    same = taken == result.bytes and lost == result.counters[m.REG_SAMPLES_LOST]
    kinds = {r.kept for r in result.replays}
    report('discard', same and kinds == {True, False} and lost > 0,
           '%d replays, %d discarded, %d lost samples against a cycle-by-cycle run, %s'
           % (len(result.replays), sum(not r.kept for r in result.replays), lost, 'equal' if same else 'different'))


def run_all():
    check_fft()
    check_channelizer()
    check_cordic()
    check_correlator()
    check_replay_timing()
    check_discard()


if __name__ == '__main__':
    run_all()
