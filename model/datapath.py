import numpy as np

LANES = 6
CHANNELS = 4
CODES = 4
TAPS = 254
FRAME_CYCLES = 1120
SAMPLE_CYCLES = 4480

FIR_TAPS = np.array([-104, -103, 14, 543, 1685, 3325, 4985, 6039,
                     6039, 4985, 3325, 1685, 543, 14, -103, -104], dtype=np.int64)

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def saturate(value, bits=16):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


def wrap16(value):
    return ((int(value) + 32768) & 0xFFFF) - 32768


def to_signed32(value):
    return ((int(value) + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


# FRONT END

def mix(frames):
    """Quarter-rate mixing of frames (M x 4, frame 0 first) into I and Q."""
    frames = np.asarray(frames, dtype=np.int64)
    negated = saturate(-frames)
    phase = np.arange(len(frames)) % 4
    in_phase = np.zeros_like(frames)
    quadrature = np.zeros_like(frames)
    in_phase[phase == 0] = frames[phase == 0]
    quadrature[phase == 1] = negated[phase == 1]
    in_phase[phase == 2] = negated[phase == 2]
    quadrature[phase == 3] = frames[phase == 3]
    return in_phase, quadrature


def decimate(stream):
    """16-tap FIR and decimation by 4 of one real stream per column."""
    stream = np.asarray(stream, dtype=np.int64)
    count = len(stream) // 4
    output = np.zeros((count,) + stream.shape[1:], dtype=np.int64)
    for column in range(stream.shape[1]):
        full = np.convolve(stream[:, column], FIR_TAPS)[:len(stream)]
        acc = full[4 * np.arange(count) + 3]
        output[:, column] = saturate((acc + 16384) >> 15)
    return output


def front_end(frames):
    """Baseband samples (N x 4 I, N x 4 Q) from ADC frames."""
    in_phase, quadrature = mix(frames)
    return decimate(in_phase), decimate(quadrature)


# CORRELATOR

def pack_replica(taps_i, taps_q):
    """Replica words (256) of one code from lane taps (TAPS x LANES)."""
    words = []
    for t in range(256):
        word = 0
        if t < TAPS:
            for lane in range(taps_i.shape[1]):
                byte = ((int(taps_i[t, lane]) & 0xF) << 4) | (int(taps_q[t, lane]) & 0xF)
                word |= byte << (8 * lane)
        words.append(word)
    return words


def unpack_replica(words, lanes=LANES):
    taps_i = np.zeros((TAPS, lanes), dtype=np.int64)
    taps_q = np.zeros((TAPS, lanes), dtype=np.int64)
    for t in range(TAPS):
        for lane in range(lanes):
            byte = (words[t] >> (8 * lane)) & 0xFF
            taps_i[t, lane] = ((byte >> 4) ^ 8) - 8
            taps_q[t, lane] = ((byte & 0xF) ^ 8) - 8
    return taps_i, taps_q


def correlate(sample_i, sample_q, taps_i, taps_q):
    """y(n) for every sample n, as (N x 4 x LANES) I and Q.

    Sample n sees the history x(n - 253) .. x(n), with zeros before sample 0
    because the clear writes zeros to the whole history.
    """
    count = len(sample_i)
    lanes = taps_i.shape[1]
    result_i = np.zeros((count, CHANNELS, lanes), dtype=np.int64)
    result_q = np.zeros((count, CHANNELS, lanes), dtype=np.int64)
    pad = np.zeros(TAPS - 1, dtype=np.int64)
    for channel in range(CHANNELS):
        a = np.concatenate([pad, sample_i[:, channel]])
        b = np.concatenate([pad, sample_q[:, channel]])
        for lane in range(lanes):
            c = taps_i[:, lane]
            d = taps_q[:, lane]
            ac = np.correlate(a, c, "valid")
            bd = np.correlate(b, d, "valid")
            ad = np.correlate(a, d, "valid")
            bc = np.correlate(b, c, "valid")
            result_i[:, channel, lane] = ac - bd
            result_q[:, channel, lane] = ad + bc
    limit = 1 << 31
    assert np.all(np.abs(result_i) < limit) and np.all(np.abs(result_q) < limit)
    return result_i, result_q


def correlate_one(sample_i, sample_q, taps_i, taps_q, n):
    """Direct form of one sweep over sample n, for checking correlate()."""
    lanes = taps_i.shape[1]
    result_i = np.zeros((CHANNELS, lanes), dtype=np.int64)
    result_q = np.zeros((CHANNELS, lanes), dtype=np.int64)
    for t in range(TAPS):
        index = n - TAPS + 1 + t
        if index < 0:
            continue
        a = sample_i[index]
        b = sample_q[index]
        for lane in range(lanes):
            c = taps_i[t, lane]
            d = taps_q[t, lane]
            result_i[:, lane] += a * c - b * d
            result_q[:, lane] += a * d + b * c
    return result_i, result_q


# DETECTOR

def narrow(value, shift):
    return saturate(np.asarray(value, dtype=np.int64) >> shift)


def lane_magnitudes(result_i, result_q, shift):
    """Narrowed values and M_l of one (code) sweep result (4 x LANES)."""
    narrow_i = narrow(result_i, shift)
    narrow_q = narrow(result_q, shift)
    magnitude = np.sum(np.abs(narrow_i) + np.abs(narrow_q), axis=0)
    return narrow_i, narrow_q, magnitude


def interpolate(left, peak, right, den_error=0):
    """Sub-sample offset d in units of 2^-15 samples; den_error adds to the divider's |den|."""
    num = left - right
    den = 2 * (left - 2 * peak + right)
    if den == 0:
        return 0
    sign = (1 if num > 0 else -1 if num < 0 else 0) * (1 if den > 0 else -1)
    d = sign * ((abs(num) * 32768) // (abs(den) + den_error))
    return max(-16384, min(16384, d))


def arrival_time(stamp, left, peak, right, latency):
    d = interpolate(left, peak, right)
    offset = (d * SAMPLE_CYCLES) >> 15
    return (stamp + offset - latency) & 0xFFFFFFFF, d


class Candidate:
    def __init__(self, peak, left, sample, lane, stamp, values_i, values_q):
        self.peak = peak
        self.left = left
        self.sample = sample
        self.lane = lane
        self.stamp = stamp
        self.values_i = values_i
        self.values_q = values_q
        self.right = None
        self.quiet = 0


class Detector:
    """Peak tracking of every code, one call per sweep."""

    def __init__(self):
        self.prev = [0] * CODES
        self.armed = [True] * CODES
        self.candidate = [None] * CODES

    def sweep(self, sample, stamp, results, thresh, confirm, shift, latency):
        """results maps a loaded code to its (I, Q) arrays (4 x LANES).

        Returns the peaks confirmed in this sweep, in code order.
        """
        peaks = []
        for code in sorted(results):
            result_i, result_q = results[code]
            narrow_i, narrow_q, magnitude = lane_magnitudes(result_i, result_q, shift)
            lane = int(np.argmax(magnitude))
            value = int(magnitude[lane])
            candidate = self.candidate[code]

            def open_candidate():
                return Candidate(value, self.prev[code], sample, lane, stamp,
                                 narrow_i[:, lane].copy(), narrow_q[:, lane].copy())

            if candidate is None:
                if self.armed[code] and value > thresh[code]:
                    self.candidate[code] = open_candidate()
                elif not self.armed[code] and value <= thresh[code]:
                    self.armed[code] = True
            elif value > candidate.peak:
                self.candidate[code] = open_candidate()
            else:
                if candidate.right is None:
                    candidate.right = value
                candidate.quiet += 1
                if candidate.quiet >= max(confirm, 1):
                    time, d = arrival_time(candidate.stamp, candidate.left,
                                           candidate.peak, candidate.right, latency)
                    peaks.append(dict(code=code, lane=candidate.lane, time=time,
                                      d=d, magnitude=candidate.peak,
                                      left=candidate.left, right=candidate.right,
                                      sample=candidate.sample, confirmed=sample,
                                      values_i=[int(v) for v in candidate.values_i],
                                      values_q=[int(v) for v in candidate.values_q]))
                    self.candidate[code] = None
                    self.armed[code] = False
            self.prev[code] = value
        return peaks


# BEARING UNIT

def cordic(in_phase, quadrature):
    """Phase of (I', Q') in 2^-16 turns, signed 16 bits."""
    x, y, z = int(in_phase), int(quadrature), 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        assert -(1 << 17) <= x < (1 << 17) and -(1 << 17) <= y < (1 << 17)
    return wrap16(z)


def direction_cosines(values_i, values_q):
    """u and v (Q1.15) from the narrowed values of the four channels."""
    phi = [cordic(values_i[h], values_q[h]) for h in range(CHANNELS)]
    ax = wrap16(phi[1] - phi[0])
    ay = wrap16(phi[2] - phi[0])
    bx = wrap16(phi[3] - phi[2])
    by = wrap16(phi[3] - phi[1])
    bx_unwrapped = ax + wrap16(bx - ax)
    by_unwrapped = ay + wrap16(by - ay)
    u = max(-32767, min(32767, (ax + bx_unwrapped) >> 1))
    v = max(-32767, min(32767, (ay + by_unwrapped) >> 1))
    return u, v, phi
