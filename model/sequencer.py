import numpy as np

F32 = np.float32
CORE_HZ = 140e6
SECONDS_PER_CYCLE = F32(1.0 / CORE_HZ)

STATES = 12
POSITION = slice(0, 3)
VELOCITY = slice(3, 6)
MISALIGNMENT = slice(6, 9)
BIAS = 9
DRIFT = 10
SCALE = 11

DEFAULT_CONFIG = dict(
    filter_enable=False,
    sound_speed=1500.0,
    r_range=1.0,
    r_bearing=1.0e-4,
    q_accel=0.01,
    q_clock=1.0e-12,
    p0_position=1.0e4,
    p0_velocity=1.0,
    p0_other=1.0e-4,
)


def signed32(value):
    return ((int(value) + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def cycles_to_seconds(cycles):
    """Wrapping difference in core cycles to seconds, integer first."""
    return F32(signed32(cycles)) * SECONDS_PER_CYCLE


def quaternion_matrix(q):
    """Body to navigation rotation of q = (q0, q1, q2, q3), q0 scalar."""
    q0, q1, q2, q3 = (F32(c) for c in q)
    one, two = F32(1), F32(2)
    return np.array([
        [one - two * (q2 * q2 + q3 * q3), two * (q1 * q2 - q0 * q3), two * (q1 * q3 + q0 * q2)],
        [two * (q1 * q2 + q0 * q3), one - two * (q1 * q1 + q3 * q3), two * (q2 * q3 - q0 * q1)],
        [two * (q1 * q3 - q0 * q2), two * (q2 * q3 + q0 * q1), one - two * (q1 * q1 + q2 * q2)],
    ], dtype=F32)


def skew(s):
    return np.array([[0, -s[2], s[1]],
                     [s[2], 0, -s[0]],
                     [-s[1], s[0], 0]], dtype=F32)


def attitude_at(entries, time):
    """Interpolated attitude at time from the ring entries (stamp, q Q2.14).

    entries are in write order. Returns None when no pair brackets time.
    """
    for index in range(len(entries) - 1):
        stamp, q_this = entries[index]
        stamp_next, q_next = entries[index + 1]
        if signed32(time - stamp) >= 0 and signed32(stamp_next - time) > 0:
            span = F32(signed32(stamp_next - stamp))
            f = F32(signed32(time - stamp)) / span
            a = np.array(q_this, dtype=F32) / F32(16384)
            b = np.array(q_next, dtype=F32) / F32(16384)
            q = (F32(1) - f) * a + f * b
            return q / np.sqrt(np.sum(q * q, dtype=F32))
    if entries and signed32(time - entries[-1][0]) == 0:
        q = np.array(entries[-1][1], dtype=F32) / F32(16384)
        return q / np.sqrt(np.sum(q * q, dtype=F32))
    return None


def body_direction(u, v):
    s_x = F32(u) / F32(32768)
    s_y = F32(v) / F32(32768)
    w = np.sqrt(max(F32(0), F32(1) - s_x * s_x - s_y * s_y))
    return np.array([s_x, s_y, w], dtype=F32)


class Filter:
    """Float32 model of the sequencer programs."""

    def __init__(self, config=None, beacons=None):
        self.config = dict(DEFAULT_CONFIG)
        if config:
            self.config.update(config)
        self.beacons = beacons if beacons is not None else {}
        self.initialize()

    def value(self, name):
        return F32(self.config[name])

    # INITIALIZE
    def initialize(self):
        self.x = np.zeros(STATES, dtype=F32)
        diagonal = [self.value("p0_position")] * 3 + [self.value("p0_velocity")] * 3
        diagonal += [self.value("p0_other")] * 6
        self.P = np.diag(np.array(diagonal, dtype=F32))
        self.position_set = False
        self.last_time = None

    # PROPAGATE
    def propagate(self, dt):
        self.x[POSITION] += self.x[VELOCITY] * dt
        self.x[BIAS] += self.x[DRIFT] * dt
        F = np.eye(STATES, dtype=F32)
        for axis in range(3):
            F[axis, 3 + axis] = dt
        F[BIAS, DRIFT] = dt
        noise = np.zeros(STATES, dtype=F32)
        noise[VELOCITY] = self.value("q_accel") * dt
        noise[DRIFT] = self.value("q_clock") * dt
        self.P = self.symmetric(F @ self.P @ F.T + np.diag(noise))

    @staticmethod
    def symmetric(P):
        upper = np.triu(P)
        return (upper + np.triu(P, 1).T).astype(F32)

    def scalar_update(self, dx, z_minus_h, H, variance):
        innovation = z_minus_h - H @ dx
        PH = self.P @ H
        S = H @ PH + variance
        K = PH * (F32(1) / S)
        dx = dx + K * innovation
        self.P = self.symmetric(self.P - np.outer(K, H @ self.P))
        return dx

    # UPDATE
    def update(self, beacon, q, s, measured_range):
        c = self.value("sound_speed")
        p = self.x[POSITION]
        d = beacon - p
        rho = np.sqrt(np.sum(d * d, dtype=F32))
        e = d / rho
        one_k = F32(1) + self.x[SCALE]
        dx = np.zeros(STATES, dtype=F32)

        if measured_range is not None:
            h = rho / one_k + c * self.x[BIAS]
            H = np.zeros(STATES, dtype=F32)
            H[POSITION] = -e / one_k
            H[BIAS] = c
            H[SCALE] = -rho / (one_k * one_k)
            dx = self.scalar_update(dx, measured_range - h, H, self.value("r_range"))

        R = quaternion_matrix(q)
        M = R @ skew(s)
        y = R @ s
        h_direction = e - M @ self.x[MISALIGNMENT]
        projection = (np.eye(3, dtype=F32) - np.outer(e, e)) / rho
        for axis in range(3):
            H = np.zeros(STATES, dtype=F32)
            H[POSITION] = -projection[axis]
            H[MISALIGNMENT] = -M[axis]
            dx = self.scalar_update(dx, y[axis] - h_direction[axis], H,
                                    self.value("r_bearing"))
        self.x = self.x + dx

    # FIX
    def fix(self, code, time, q, u, v, travel_cycles):
        """One fix: q interpolated attitude, travel_cycles T - t_tx or None.

        Returns (north, east, down, range, bias) as float32.
        """
        s = body_direction(u, v)
        y = quaternion_matrix(q) @ s
        measured_range = None
        if travel_cycles is not None:
            measured_range = self.value("sound_speed") * cycles_to_seconds(travel_cycles)

        if self.last_time is not None:
            self.propagate(max(F32(0), cycles_to_seconds(time - self.last_time)))
        self.last_time = time

        beacon = np.array(self.beacons[code], dtype=F32)
        if not self.position_set:
            if measured_range is not None:
                self.x[POSITION] = beacon - measured_range * y
                self.position_set = True
        elif self.config["filter_enable"]:
            self.update(beacon, q, s, measured_range)

        reported_range = measured_range if measured_range is not None else F32(0)
        return (F32(self.x[0]), F32(self.x[1]), F32(self.x[2]),
                F32(reported_range), F32(self.x[BIAS]))
