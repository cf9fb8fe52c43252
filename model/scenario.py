import numpy as np

import datapath

CORE_HZ = 140e6
CARRIER_HZ = 31250.0
CHIP_HZ = 15625.0
CODE_CHIPS = 127
CODE_SECONDS = CODE_CHIPS / CHIP_HZ
ELEMENT_SPACING = 0.024
ELEMENTS = [(0.0, 0.0), (ELEMENT_SPACING, 0.0), (0.0, ELEMENT_SPACING),
            (ELEMENT_SPACING, ELEMENT_SPACING)]

# Lanes are 25 Hz apart and centred on the carrier. The outer lanes sit at
# +-62.5 Hz with six lanes and at +-87.5 Hz with eight, the Doppler of 3 m/s
# and 4.2 m/s.
LANE_SPACING_HZ = 25.0
REPLICA_AMPLITUDE = 7

# Preferred pair of degree 7 and the shifts of the second sequence
GOLD_POLYNOMIALS = ((7, 3), (7, 3, 2, 1))
GOLD_SHIFTS = (0, 32, 64, 96)


# CODES

def m_sequence(taps, length=CODE_CHIPS):
    """Fibonacci LFSR, a(i + n) = a(i) xor a(i + n - k) for every k in taps[1:].

    The register starts with all ones.
    """
    degree = taps[0]
    state = [1] * degree
    output = []
    for _ in range(length):
        output.append(state[0])
        feedback = state[0]
        for tap in taps[1:]:
            feedback ^= state[degree - tap]
        state = state[1:] + [feedback]
    return np.array(output, dtype=np.int64)


def gold_codes():
    """Four Gold codes of length 127 as +1/-1 chips."""
    first = m_sequence(GOLD_POLYNOMIALS[0])
    second = m_sequence(GOLD_POLYNOMIALS[1])
    codes = []
    for shift in GOLD_SHIFTS:
        bits = first ^ np.roll(second, -shift)
        codes.append(1 - 2 * bits)
    return codes


def periodic_correlation(a, b):
    return np.array([int(np.dot(a, np.roll(b, k))) for k in range(len(a))])


def lane_offsets_hz(lanes=datapath.LANES):
    return [(lane - (lanes - 1) / 2) * LANE_SPACING_HZ for lane in range(lanes)]


def replica_taps(chips, lanes=datapath.LANES):
    """Conjugated code at two samples a chip, turned back by each lane's offset."""
    t = np.arange(datapath.TAPS)
    code = chips[t // 2].astype(float)
    taps_i = np.zeros((datapath.TAPS, lanes), dtype=np.int64)
    taps_q = np.zeros((datapath.TAPS, lanes), dtype=np.int64)
    sample_hz = CARRIER_HZ
    for lane, offset in enumerate(lane_offsets_hz(lanes)):
        angle = -2 * np.pi * offset * t / sample_hz
        taps_i[:, lane] = np.round(REPLICA_AMPLITUDE * code * np.cos(angle))
        taps_q[:, lane] = np.round(REPLICA_AMPLITUDE * code * np.sin(angle))
    return taps_i, taps_q


def replica_memory(lanes=datapath.LANES):
    """Replica words of the four codes, 256 a code."""
    return [datapath.pack_replica(*replica_taps(chips, lanes)) for chips in gold_codes()]


# ATTITUDE

def euler_quaternion(roll, pitch, yaw):
    cr, sr = np.cos(roll / 2), np.sin(roll / 2)
    cp, sp = np.cos(pitch / 2), np.sin(pitch / 2)
    cy, sy = np.cos(yaw / 2), np.sin(yaw / 2)
    return np.array([cr * cp * cy + sr * sp * sy,
                     sr * cp * cy - cr * sp * sy,
                     cr * sp * cy + sr * cp * sy,
                     cr * cp * sy - sr * sp * cy])


def rotation(q):
    q0, q1, q2, q3 = q
    return np.array([
        [1 - 2 * (q2 * q2 + q3 * q3), 2 * (q1 * q2 - q0 * q3), 2 * (q1 * q3 + q0 * q2)],
        [2 * (q1 * q2 + q0 * q3), 1 - 2 * (q1 * q1 + q3 * q3), 2 * (q2 * q3 - q0 * q1)],
        [2 * (q1 * q3 - q0 * q2), 2 * (q2 * q3 + q0 * q1), 1 - 2 * (q1 * q1 + q2 * q2)],
    ])


def quantize_quaternion(q):
    return [int(v) for v in np.clip(np.round(np.asarray(q) * 16384), -32768, 32767)]


# SCENE

class Vehicle:
    """Straight track with a steady turn and small roll and pitch motion."""

    def __init__(self, position, velocity, yaw=0.0, yaw_rate=0.0, roll=0.0,
                 pitch=0.0, sway=0.0, sway_hz=0.5):
        self.position = np.asarray(position, dtype=float)
        self.velocity = np.asarray(velocity, dtype=float)
        self.yaw = yaw
        self.yaw_rate = yaw_rate
        self.roll = roll
        self.pitch = pitch
        self.sway = sway
        self.sway_hz = sway_hz

    def position_at(self, seconds):
        return self.position + self.velocity * seconds

    def euler_at(self, seconds):
        wobble = self.sway * np.sin(2 * np.pi * self.sway_hz * seconds)
        return (self.roll + wobble, self.pitch - 0.5 * wobble,
                self.yaw + self.yaw_rate * seconds)

    def quaternion_at(self, seconds):
        return euler_quaternion(*self.euler_at(seconds))


class Ping:
    """One code sent by one beacon; start is the first chip's emission (s)."""

    def __init__(self, code, beacon, start, amplitude, phase=0.0, chips=None):
        self.code = code
        self.beacon = np.asarray(beacon, dtype=float)
        self.start = start
        self.amplitude = amplitude
        self.phase = phase
        self.chips = chips

    @property
    def end(self):
        return self.start + CODE_SECONDS


class Scene:
    def __init__(self, vehicle, pings, sound_speed=1500.0, noise=0.0, seed=1,
                 first_cnv=1150):
        self.vehicle = vehicle
        self.pings = pings
        self.sound_speed = sound_speed
        self.noise = noise
        self.seed = seed
        self.first_cnv = first_cnv
        codes = gold_codes()
        for ping in self.pings:
            if ping.chips is None:
                ping.chips = codes[ping.code]

    def convert_cycle(self, frame):
        return self.first_cnv + datapath.FRAME_CYCLES * np.asarray(frame)

    def travel_time(self, ping, seconds, element=(0.0, 0.0)):
        """Propagation delay to an element, evaluated at reception time."""
        seconds = np.atleast_1d(seconds)
        delays = np.zeros(len(seconds))
        for index, t in enumerate(seconds):
            offset = rotation(self.vehicle.quaternion_at(t)) @ np.array([element[0], element[1], 0.0])
            where = self.vehicle.position_at(t) + offset
            delays[index] = np.linalg.norm(ping.beacon - where) / self.sound_speed
        return delays

    def arrival_end(self, ping):
        """Reception time (s) of the last chip's end at element 0."""
        t = ping.end
        for _ in range(6):
            t = ping.end + self.travel_time(ping, t)[0]
        return t

    def adc_frames(self, count, clip=True):
        frames = np.zeros((count, 4))
        seconds = self.convert_cycle(np.arange(count)) / CORE_HZ
        for ping in self.pings:
            for element_index, element in enumerate(ELEMENTS):
                # Coarse window first so the exact delay is only computed where needed
                near = self.travel_time(ping, seconds[::64], element)
                delay = np.interp(seconds, seconds[::64], near)
                relative = seconds - delay - ping.start
                inside = (relative >= 0) & (relative < CODE_SECONDS)
                if not np.any(inside):
                    continue
                exact = self.travel_time(ping, seconds[inside], element)
                relative_inside = seconds[inside] - exact - ping.start
                keep = (relative_inside >= 0) & (relative_inside < CODE_SECONDS)
                chip = np.floor(relative_inside * CHIP_HZ).astype(int).clip(0, CODE_CHIPS - 1)
                wave = ping.amplitude * ping.chips[chip] * np.cos(
                    2 * np.pi * CARRIER_HZ * relative_inside + ping.phase)
                frames[np.flatnonzero(inside), element_index] += np.where(keep, wave, 0.0)
        if self.noise:
            rng = np.random.default_rng(self.seed)
            frames += rng.normal(0.0, self.noise, frames.shape)
        frames = np.round(frames)
        if clip:
            frames = np.clip(frames, -32768, 32767)
        return frames.astype(np.int64)

    def body_direction(self, ping, seconds):
        """Unit vector to the beacon in the body frame."""
        d = ping.beacon - self.vehicle.position_at(seconds)
        d = d / np.linalg.norm(d)
        return rotation(self.vehicle.quaternion_at(seconds)).T @ d
