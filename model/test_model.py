import math

import numpy as np
import pytest

import datapath
import packets
import scenario
import sequencer

FIRST_CNV = 1150
LATENCY = 5360


def convert_cycle(frame):
    return FIRST_CNV + datapath.FRAME_CYCLES * frame


# CORDIC

def test_cordic_against_atan2():
    rng = np.random.default_rng(1)
    radius = np.exp(rng.uniform(np.log(256), np.log(46000), 4000))
    angle = rng.uniform(-np.pi, np.pi, 4000)
    pairs = [(int(np.clip(round(r * np.cos(a)), -32768, 32767)),
              int(np.clip(round(r * np.sin(a)), -32768, 32767))) for r, a in zip(radius, angle)]
    pairs += [(-32768, 0), (-32768, -32768), (32767, 32767), (0, 32767), (0, -32768)]
    for in_phase, quadrature in pairs:
        expected = math.atan2(quadrature, in_phase) * 65536 / (2 * math.pi)
        error = (datapath.cordic(in_phase, quadrature) - expected + 32768) % 65536 - 32768
        # The shifts truncate with no guard bits, so the error grows as the
        # input shrinks, on top of the last angle and the rounded table.
        assert abs(error) <= 4 + 40000 / math.hypot(in_phase, quadrature)


def test_direction_cosines_follow_geometry():
    for s_x, s_y in [(0.3, -0.2), (-0.6, 0.5), (0.0, 0.9), (-0.95, 0.0)]:
        values_i, values_q = [], []
        for e_x, e_y in scenario.ELEMENTS:
            angle = 0.7 + math.pi * (e_x * s_x + e_y * s_y) / scenario.ELEMENT_SPACING
            values_i.append(round(20000 * math.cos(angle)))
            values_q.append(round(20000 * math.sin(angle)))
        u, v, _ = datapath.direction_cosines(values_i, values_q)
        assert abs(u / 32768 - s_x) < 2e-3
        assert abs(v / 32768 - s_y) < 2e-3


# FRONT END

def test_fir_dc_gain():
    assert int(datapath.FIR_TAPS.sum()) == 32768
    stream = np.full((64, 2), 1000, dtype=np.int64)
    stream[:, 1] = -32768
    output = datapath.decimate(stream)
    assert np.all(output[4:, 0] == 1000)
    assert np.all(output[4:, 1] == -32768)


def test_carrier_mixes_to_dc():
    m = np.arange(256)
    frames = np.zeros((256, 4), dtype=np.int64)
    for channel in range(4):
        frames[:, channel] = np.round(12000 * np.cos(np.pi * m / 2 + 0.5 * channel))
    sample_i, sample_q = datapath.front_end(frames)
    for channel in range(4):
        phase = np.arctan2(sample_q[10:, channel], sample_i[10:, channel])
        assert np.allclose(phase, 0.5 * channel, atol=1e-3)
        assert np.allclose(np.hypot(sample_i[10:, channel], sample_q[10:, channel]), 6000, atol=3)


def test_mixer_saturates_negation():
    frames = np.full((8, 4), -32768, dtype=np.int64)
    in_phase, quadrature = datapath.mix(frames)
    assert in_phase[2, 0] == 32767 and quadrature[1, 0] == 32767
    assert in_phase[0, 0] == -32768 and quadrature[3, 0] == -32768


# CORRELATOR

@pytest.fixture(scope="module")
def ping_samples():
    vehicle = scenario.Vehicle(position=(0.0, 0.0, 10.0), velocity=(1.0, 0.5, 0.0), yaw=0.3)
    beacon = (40.0, -20.0, 70.0)
    arrival = convert_cycle(4 * 262 + 3) - 1 - LATENCY
    travel = np.linalg.norm(np.array(beacon) - vehicle.position_at(arrival / 140e6)) / 1500.0
    start = arrival / 140e6 - travel - scenario.CODE_SECONDS
    ping = scenario.Ping(1, beacon, start, 3000.0, 0.4)
    scene = scenario.Scene(vehicle, [ping], noise=200.0, seed=3, first_cnv=FIRST_CNV)
    return datapath.front_end(scene.adc_frames(4 * 300))


def test_correlation_peak_at_arrival(ping_samples):
    sample_i, sample_q = ping_samples
    replicas = scenario.replica_memory()
    peaks = {}
    for code in range(4):
        taps = datapath.unpack_replica(replicas[code])
        result_i, result_q = datapath.correlate(sample_i, sample_q, *taps)
        magnitude = [datapath.lane_magnitudes(result_i[n], result_q[n], 8)[2].max()
                     for n in range(len(sample_i))]
        peaks[code] = (int(np.argmax(magnitude)), max(magnitude))
    assert peaks[1][0] == 262
    assert all(peaks[code][1] * 3 < peaks[1][1] for code in (0, 2, 3))


def test_correlation_matches_direct_form(ping_samples):
    sample_i, sample_q = ping_samples
    taps = datapath.unpack_replica(scenario.replica_memory()[2])
    result_i, result_q = datapath.correlate(sample_i, sample_q, *taps)
    for n in (0, 100, 253, 254, 262, 299):
        direct_i, direct_q = datapath.correlate_one(sample_i, sample_q, *taps, n)
        assert np.array_equal(direct_i, result_i[n]) and np.array_equal(direct_q, result_q[n])


def test_replica_words_round_trip():
    taps_i, taps_q = scenario.replica_taps(scenario.gold_codes()[0])
    words = datapath.pack_replica(taps_i, taps_q)
    assert words[254] == 0 and words[255] == 0
    again_i, again_q = datapath.unpack_replica(words)
    assert np.array_equal(again_i, taps_i) and np.array_equal(again_q, taps_q)


def test_lanes_keep_their_spacing():
    assert scenario.lane_offsets_hz(6) == [-62.5, -37.5, -12.5, 12.5, 37.5, 62.5]
    assert scenario.lane_offsets_hz(8) == [-87.5] + scenario.lane_offsets_hz(6) + [87.5]


def test_eight_lane_words_use_every_byte():
    taps_i, taps_q = scenario.replica_taps(scenario.gold_codes()[3], 8)
    words = datapath.pack_replica(taps_i, taps_q)
    assert all(words[t] >> 56 for t in range(datapath.TAPS))
    again_i, again_q = datapath.unpack_replica(words, 8)
    assert np.array_equal(again_i, taps_i) and np.array_equal(again_q, taps_q)
    six = datapath.unpack_replica(scenario.replica_memory(6)[3], 6)
    assert np.array_equal(again_i[:, 1:7], six[0]) and np.array_equal(again_q[:, 1:7], six[1])


# DETECTOR

def run_detector(magnitudes, thresh=4000, confirm=3):
    detector = datapath.Detector()
    peaks = []
    for sample, value in enumerate(magnitudes):
        result_i = np.zeros((4, datapath.LANES), dtype=np.int64)
        result_q = np.zeros((4, datapath.LANES), dtype=np.int64)
        result_i[0, 2] = value << 8
        peaks += detector.sweep(sample, 4480 * sample, {0: (result_i, result_q)},
                                [thresh] * 4, confirm, 8, 0)
    return peaks


def test_earlier_of_equal_peaks_wins():
    peaks = run_detector([100, 3000, 5000, 9000, 7000, 9000, 1000, 500])
    assert len(peaks) == 1
    assert peaks[0]["sample"] == 3 and peaks[0]["confirmed"] == 6
    assert (peaks[0]["left"], peaks[0]["right"]) == (5000, 7000)


def test_zero_denominator_gives_zero_offset():
    assert datapath.interpolate(5000, 5000, 5000) == 0
    assert datapath.interpolate(5000, 9000, 5000) == 0
    assert datapath.interpolate(6000, 8000, 8000) == 16384


# SEQUENCER

def measurements(position, beacon, q, u_noise=0.0):
    d = np.array(beacon) - position
    rho = np.linalg.norm(d)
    s = scenario.rotation(q).T @ (d / rho)
    u = int(round(32768 * s[0] + u_noise))
    v = int(round(32768 * s[1]))
    return u, v, int(round(rho / 1500.0 * 140e6))


def test_kalman_converges_on_static_scene():
    beacons = {0: (80.0, 60.0, 180.0), 1: (-90.0, 70.0, 170.0),
               2: (-70.0, -100.0, 190.0), 3: (100.0, -60.0, 175.0)}
    truth = np.array([4.0, -3.0, 15.0])
    q = scenario.euler_quaternion(0.02, -0.01, 0.9)
    quantized = scenario.quantize_quaternion(q)
    entries = [(0, quantized), (140000000, quantized)]
    kalman = sequencer.Filter(dict(filter_enable=True), beacons)
    rng = np.random.default_rng(4)
    for fix in range(60):
        code = fix % 4
        time = 2000000 + 500000 * fix
        u, v, travel = measurements(truth, beacons[code], q, rng.normal(0, 30))
        attitude = sequencer.attitude_at(entries, time)
        estimate = kalman.fix(code, time, attitude, u, v, travel)
    error = np.linalg.norm(np.array(estimate[:3], dtype=float) - truth)
    assert error < 0.5


def test_attitude_interpolation_brackets():
    entries = [(1000, [16384, 0, 0, 0]), (141000, [0, 0, 0, 16384])]
    middle = sequencer.attitude_at(entries, 71000)
    assert np.allclose(middle, [math.sqrt(0.5), 0, 0, math.sqrt(0.5)], atol=1e-6)
    assert sequencer.attitude_at(entries, 500) is None
    assert np.allclose(sequencer.attitude_at(entries, 141000), [0, 0, 0, 1], atol=1e-6)


def test_wrapping_differences():
    assert sequencer.cycles_to_seconds((100 - 0xFFFFFF00) & 0xFFFFFFFF) == np.float32(356 / 140e6)


# PACKETS

def test_fix_packet_round_trip():
    packet = packets.fix(2, 5, 0xFFFFFFF0, 123456, -1234, 32767, 1.5, -2.25, 17.0, 192.5, -1e-6)
    assert len(packet) == 35 and packets.valid(packet)
    decoded = packets.decode_fix(packet)
    assert decoded["u"] == -1234 and decoded["time"] == 0xFFFFFFF0
    assert decoded["east"] == -2.25


def test_receive_packets_have_their_length():
    built = {packets.ATTITUDE: packets.attitude([16384, 0, -1, 5]),
             packets.TIME_SYNC: packets.time_sync(1), packets.REGISTER: packets.register(1, 2),
             packets.REPLICA: packets.replica(3, 253, 1 << 63),
             packets.TRANSMIT: packets.transmit(0, 5), packets.STATUS_REQUEST: packets.status_request()}
    for kind, packet in built.items():
        assert len(packet) == packets.RECEIVE_LENGTH[kind] and packets.valid(packet)


def test_gold_codes_are_a_preferred_family():
    codes = scenario.gold_codes()
    for a in range(4):
        for b in range(4):
            values = set(int(v) for v in scenario.periodic_correlation(codes[a], codes[b]))
            if a != b:
                assert values <= {-17, -1, 15}
