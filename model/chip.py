import math
from dataclasses import dataclass, field

import numpy as np

import datapath
import packets
import sequencer

# NOMINAL TIMING (core cycles)
RX_CYCLES_PER_BYTE = 2.8
PARSE_CYCLES = 16
ATTITUDE_STAMP_DELAY = 4
PPS_DELAY = 2
LOAD_PACKET_CYCLES = 40
CLEAR_DONE = 1000
WRITE_FIRST = 735                # last ADC bit of frame 4n+3 is sampled here
WRITE_LAST = 1142                # history write of channel 3 at the latest
SWEEP_MIN = 4096
SWEEP_MAX = 4200
PASS_CYCLES = 1024
BEARING_CYCLES = 200
PROGRAM_CYCLES = 70000           # one sequencer program and its fix packet, upper bound

# Events tied to the ADC move with the chip's own frame timing while host
# events do not, so every decision keeps this distance from a boundary.
MARGIN = 1000

KIND_PACKET = 0
KIND_REPLICA_LOAD = 1

DATAPATH_REGISTERS = {packets.CTRL, packets.CONFIRM, packets.SHIFT, packets.LATENCY,
                      packets.THRESH, packets.THRESH + 1, packets.THRESH + 2, packets.THRESH + 3}

REGISTER_RESET = {
    packets.CTRL: 0, packets.IRQ_ENABLE: 0, packets.IRQ_CLEAR: 0,
    packets.THRESH: 0xFFFFF, packets.THRESH + 1: 0xFFFFF, packets.THRESH + 2: 0xFFFFF,
    packets.THRESH + 3: 0xFFFFF, packets.CONFIRM: 16, packets.SHIFT: 8, packets.LATENCY: 0,
    packets.PEAK_TIMEOUT: 8960,
    packets.SOUND_SPEED: packets.float_bits(1500.0), packets.R_RANGE: packets.float_bits(1.0),
    packets.R_BEARING: packets.float_bits(1.0e-4), packets.Q_ACCEL: packets.float_bits(0.01),
    packets.Q_CLOCK: packets.float_bits(1.0e-12), packets.P0_POSITION: packets.float_bits(1.0e4),
    packets.P0_VELOCITY: packets.float_bits(1.0), packets.P0_OTHER: packets.float_bits(1.0e-4),
}
for _code in range(4):
    for _axis in range(3):
        REGISTER_RESET[packets.BEACON + 4 * _code + _axis] = 0

REGISTER_MASK = {packets.CTRL: 0x3, packets.IRQ_ENABLE: 0xF, packets.IRQ_CLEAR: 0xF,
                 packets.CONFIRM: 0xFF, packets.SHIFT: 0xF, packets.LATENCY: 0xFFFF,
                 packets.PEAK_TIMEOUT: 0xFFFF}
for _code in range(4):
    REGISTER_MASK[packets.THRESH + _code] = 0xFFFFF


class ScenarioError(Exception):
    """A scenario puts an event where the outcome depends on free timing."""


@dataclass
class Record:
    kind: int
    time: int
    data: bytes
    note: str = ""


@dataclass
class Timeline:
    """Value of one quantity over time, as (time, value) changes."""
    initial: object
    changes: list = field(default_factory=list)

    def set(self, time, value):
        self.changes.append((time, value))
        self.changes.sort(key=lambda change: change[0])

    def at(self, time):
        value = self.initial
        for change_time, change_value in self.changes:
            if change_time <= time:
                value = change_value
        return value

    def changes_within(self, start, end):
        return [change for change in self.changes if start <= change[0] <= end]


def packet_done(start, length):
    return start + math.ceil(RX_CYCLES_PER_BYTE * length) + PARSE_CYCLES


class ChipModel:
    def __init__(self, frames, records, pps, replicas, first_cnv=1150, end_cycle=None,
                 lanes=datapath.LANES):
        self.frames = np.asarray(frames, dtype=np.int64)
        self.records = sorted(records, key=lambda record: record.time)
        self.pps = list(pps)
        self.replicas = replicas
        self.first_cnv = first_cnv
        self.end_cycle = end_cycle
        self.lanes = lanes

    # TIME OF FRAMES AND SAMPLES
    def convert(self, frame):
        return self.first_cnv + datapath.FRAME_CYCLES * frame

    def sample_stamp(self, sample):
        return (self.convert(4 * sample + 3) - 1) & 0xFFFFFFFF

    def write_window(self, sample):
        base = self.convert(4 * sample + 3)
        return base + WRITE_FIRST, base + WRITE_LAST

    def busy_window(self, sample):
        first, last = self.write_window(sample)
        return first, last + SWEEP_MAX

    # RECEIVE LINK
    def expand(self):
        """Host packets in time order as (start, done, bytes)."""
        expanded = []
        link_free = 0
        for record in self.records:
            if record.time < link_free:
                raise ScenarioError(f"record at {record.time} overlaps the previous one")
            if record.kind == KIND_PACKET:
                done = packet_done(record.time, len(record.data))
                expanded.append((record.time, done, bytes(record.data)))
                link_free = record.time + math.ceil(RX_CYCLES_PER_BYTE * (len(record.data) + 1))
            elif record.kind == KIND_REPLICA_LOAD:
                mask = record.data[0]
                count = 0
                for code in range(4):
                    if not mask >> code & 1:
                        continue
                    for tap in range(datapath.TAPS):
                        start = record.time + LOAD_PACKET_CYCLES * count
                        word = self.replicas[code][tap]
                        expanded.append((start, packet_done(start, 12),
                                         packets.replica(code, tap, word)))
                        count += 1
                link_free = record.time + LOAD_PACKET_CYCLES * count
            else:
                raise ScenarioError(f"unknown record kind {record.kind}")
        return expanded

    def parse(self):
        self.registers = {address: Timeline(value) for address, value in REGISTER_RESET.items()}
        self.rx_errors = []
        self.attitude_writes = []
        self.replica_writes = []
        self.transmit_packets = []
        self.sync_packets = []
        self.status_requests = []
        for start, done, data in self.expand():
            kind = data[0]
            if (kind not in packets.RECEIVE_LENGTH or len(data) != packets.RECEIVE_LENGTH[kind]
                    or not packets.valid(data)):
                self.rx_errors.append(done)
                continue
            if kind == packets.ATTITUDE:
                q = [int.from_bytes(data[1 + 2 * k:3 + 2 * k], "big", signed=True)
                     for k in range(4)]
                self.attitude_writes.append((done, (start + ATTITUDE_STAMP_DELAY) & 0xFFFFFFFF, q))
            elif kind == packets.TIME_SYNC:
                self.sync_packets.append((done, int.from_bytes(data[1:5], "big")))
            elif kind == packets.REGISTER:
                address = data[1]
                value = int.from_bytes(data[2:6], "big")
                if address not in self.registers:
                    self.rx_errors.append(done)
                    continue
                if address == packets.CTRL and value & (packets.CTRL_LINK_RESET | packets.CTRL_DP_RESET):
                    raise ScenarioError("the model has no soft resets")
                self.registers[address].set(done, value & REGISTER_MASK.get(address, 0xFFFFFFFF))
            elif kind == packets.REPLICA:
                self.replica_writes.append((done, data[1], data[2],
                                            int.from_bytes(data[3:11], "big")))
            elif kind == packets.TRANSMIT:
                self.transmit_packets.append((done, data[1], int.from_bytes(data[2:6], "big")))
            elif kind == packets.STATUS_REQUEST:
                self.status_requests.append(done)

    def register(self, address, time):
        return self.registers[address].at(time)

    def register_float(self, address, time):
        return packets.bits_float(self.register(address, time))

    # TIME SYNC
    def build_sync(self):
        """Time-sync pair over time: (local, host) or None."""
        self.sync = Timeline(None)
        events = [(done, "packet", host) for done, host in self.sync_packets]
        events += [(edge, "pps", None) for edge in self.pps]
        pending = None
        for time, kind, host in sorted(events, key=lambda event: event[0]):
            if kind == "packet":
                pending = host
            elif pending is not None:
                self.sync.set(time + PPS_DELAY, ((time + PPS_DELAY) & 0xFFFFFFFF, pending))
                pending = None
        for edge in self.pps:
            for done, _ in self.sync_packets:
                if abs(done - edge) < 200:
                    raise ScenarioError("time-sync packet too close to a pps edge")
        self.transmit_times = {code: Timeline(None) for code in range(4)}
        for done, code, host in self.transmit_packets:
            pair = self.sync.at(done)
            if pair is None or code > 3:
                continue
            local, pair_host = pair
            self.transmit_times[code].set(done, (host - pair_host + local) & 0xFFFFFFFF)

    # SAMPLES AND SWEEPS
    def samples(self):
        frame_count = len(self.frames)
        if self.end_cycle is not None:
            frame_count = max(frame_count, (self.end_cycle - self.first_cnv) // datapath.FRAME_CYCLES)
        frame_count -= frame_count % 4
        frames = np.zeros((frame_count, 4), dtype=np.int64)
        known = min(frame_count, len(self.frames))
        frames[:known] = self.frames[:known]
        self.sample_i, self.sample_q = datapath.front_end(frames)
        self.sample_count = len(self.sample_i)

        run = self.registers[packets.CTRL]
        self.swept = []
        for sample in range(self.sample_count):
            first, last = self.write_window(sample)
            for time, _ in run.changes_within(first - MARGIN, last + MARGIN):
                raise ScenarioError(f"CTRL write at {time} meets the history write of sample {sample}")
            if run.at(first) & packets.CTRL_RUN:
                if first < CLEAR_DONE:
                    raise ScenarioError("sweep before the clear is done")
                self.swept.append(sample)

    def sweep_state(self, time):
        """'busy', 'idle', or raises when too close to a sweep boundary."""
        for sample in self.swept:
            first, last = self.busy_window(sample)
            if first + (WRITE_LAST - WRITE_FIRST) + MARGIN <= time <= first + SWEEP_MIN - MARGIN:
                return "busy"
            if first - MARGIN <= time <= last + MARGIN:
                raise ScenarioError(f"event at {time} too close to the sweep of sample {sample}")
        return "idle"

    # REPLICAS AND LOADED BITS
    def load_replicas(self):
        memory = [[0] * 256 for _ in range(4)]
        self.memory_versions = [(0, [list(words) for words in memory])]
        self.loaded = [Timeline(False) for _ in range(4)]
        self.rpl_drops = []
        next_tap = [0] * 4
        loaded = [False] * 4
        for done, code, tap, word in sorted(self.replica_writes, key=lambda write: write[0]):
            if code > 3:
                raise ScenarioError("replica code out of range")
            if done < CLEAR_DONE:
                raise ScenarioError("replica write before the clear is done")
            state = self.sweep_state(done)
            if state == "busy":
                self.rpl_drops.append(done)
                next_tap[code] = 0
                if loaded[code]:
                    loaded[code] = False
                    self.loaded[code].set(done, False)
                continue
            memory[code][tap] = word
            self.memory_versions.append((done, [list(words) for words in memory]))
            if not loaded[code] and tap == next_tap[code]:
                next_tap[code] = tap + 1
            else:
                next_tap[code] = 1 if tap == 0 else 0
                if loaded[code]:
                    loaded[code] = False
                    self.loaded[code].set(done, False)
            if next_tap[code] == datapath.TAPS:
                next_tap[code] = 0
                loaded[code] = True
                self.loaded[code].set(done, True)

    def memory_at(self, time):
        current = self.memory_versions[0][1]
        for version_time, version in self.memory_versions:
            if version_time <= time:
                current = version
        return current

    def loaded_mask(self, time):
        return sum(1 << code for code in range(4) if self.loaded[code].at(time))

    # CORRELATOR AND DETECTOR
    def detect(self):
        cache = {}
        self.results = {}
        detector = datapath.Detector()
        self.peaks = []
        for sample in self.swept:
            first, last = self.write_window(sample)
            for address in DATAPATH_REGISTERS - {packets.CTRL}:
                for time, _ in self.registers[address].changes_within(first - MARGIN,
                                                                      last + SWEEP_MAX + MARGIN):
                    raise ScenarioError(f"register {address:#x} written during sweep {sample}")
            memory = self.memory_at(first)
            key = id(memory)
            if key not in cache:
                taps = [datapath.unpack_replica(words, self.lanes) for words in memory]
                cache[key] = [datapath.correlate(self.sample_i, self.sample_q, *tap)
                              for tap in taps]
            correlation = cache[key]
            results = {}
            for code in range(4):
                pass_start = first + PASS_CYCLES * code
                for time, _ in self.loaded[code].changes_within(pass_start - MARGIN,
                                                                last + PASS_CYCLES * (code + 1) + MARGIN):
                    raise ScenarioError(f"loaded bit of code {code} changes during sweep {sample}")
                if self.loaded[code].at(pass_start):
                    results[code] = (correlation[code][0][sample], correlation[code][1][sample])
            self.results[sample] = results
            thresh = [self.register(packets.THRESH + code, first) for code in range(4)]
            found = detector.sweep(sample, self.sample_stamp(sample), results, thresh,
                                   self.register(packets.CONFIRM, first),
                                   self.register(packets.SHIFT, first),
                                   self.register(packets.LATENCY, first))
            for peak in found:
                u, v, phi = datapath.direction_cosines(peak["values_i"], peak["values_q"])
                peak.update(u=u, v=v, phases=phi)
                _, last_write = self.write_window(peak["confirmed"])
                first_write, _ = self.write_window(peak["confirmed"])
                peak["ready_first"] = first_write + SWEEP_MIN
                peak["ready_last"] = last_write + SWEEP_MAX + BEARING_CYCLES
                self.peaks.append(peak)

    # SEQUENCER
    def ring_at(self, time):
        return [(stamp, q) for done, stamp, q in self.attitude_writes if done <= time][-256:]

    def schedule(self):
        """Take or discard every peak; returns takes in time order."""
        attitude_times = [done for done, _, _ in self.attitude_writes]
        self.discards = []
        takes = []
        for index, peak in enumerate(self.peaks):
            timeout = 1000 * self.register(packets.PEAK_TIMEOUT, peak["ready_last"])
            # the timeout counts from the arrival instant T, one cycle after its stamp
            arrival = peak["ready_last"] + sequencer.signed32(peak["time"] + 1 - peak["ready_last"])
            deadline = arrival + timeout
            later = [p for p in self.peaks[index + 1:] if p["code"] == peak["code"]]
            replaced_at = later[0]["ready_first"] if later else None
            checks = [peak["ready_last"]] + [t for t in attitude_times
                                            if peak["ready_first"] - MARGIN <= t]
            outcome = None
            for check in sorted(checks):
                if check > deadline:
                    break
                if check < peak["ready_last"] and check >= peak["ready_first"] - MARGIN:
                    raise ScenarioError(f"attitude entry at {check} meets the peak of code "
                                        f"{peak['code']} ready at {peak['ready_last']}")
                when = max(check, peak["ready_last"])
                ring = self.ring_at(when)
                for stamp, _ in ring:
                    if abs(sequencer.signed32(peak["time"] - stamp)) < 3 * MARGIN:
                        raise ScenarioError(f"arrival {peak['time']} too close to stamp {stamp}")
                if not ring:
                    continue
                if sequencer.signed32(peak["time"] - ring[0][0]) < 0:
                    outcome = ("discard", when)
                    break
                if any(sequencer.signed32(stamp - peak["time"]) >= 0 for stamp, _ in ring):
                    outcome = ("take", when)
                    break
            if outcome is None:
                outcome = ("discard", deadline)
                for t in attitude_times:
                    if abs(t - outcome[1]) < MARGIN:
                        raise ScenarioError("attitude entry at the peak timeout")
            if replaced_at is not None and replaced_at - MARGIN <= outcome[1]:
                raise ScenarioError("a newer peak of the same code meets a waiting one")
            peak["outcome"] = outcome
            if outcome[0] == "discard":
                self.discards.append(outcome[1])
            else:
                takes.append((outcome[1], peak))
        takes.sort(key=lambda take: (take[0], take[1]["code"]))
        for (time, _), (next_time, _) in zip(takes, takes[1:]):
            if next_time - time < PROGRAM_CYCLES:
                raise ScenarioError("two fixes closer than one sequencer program")
        return takes

    def host_events(self):
        times = [done for done, _, _ in self.transmit_packets]
        times += [done for done, _ in self.sync_packets] + list(self.pps)
        for address, timeline in self.registers.items():
            if address not in DATAPATH_REGISTERS or address == packets.CTRL:
                times += [time for time, _ in timeline.changes]
        return times

    def run_sequencer(self):
        takes = self.schedule()
        self.fixes = []
        reset = lambda address: packets.bits_float(REGISTER_RESET[address])
        config = dict(p0_position=reset(packets.P0_POSITION),
                      p0_velocity=reset(packets.P0_VELOCITY),
                      p0_other=reset(packets.P0_OTHER))
        self.filter = sequencer.Filter(config)
        host_times = self.host_events()
        for time, peak in takes:
            for event in host_times:
                if time - peak["ready_last"] + peak["ready_first"] - MARGIN <= event <= time + PROGRAM_CYCLES:
                    raise ScenarioError(f"host event at {event} meets the fix taken at {time}")
            self.filter.config.update(
                filter_enable=bool(self.register(packets.CTRL, time) & packets.CTRL_FILTER_ENABLE),
                sound_speed=self.register_float(packets.SOUND_SPEED, time),
                r_range=self.register_float(packets.R_RANGE, time),
                r_bearing=self.register_float(packets.R_BEARING, time),
                q_accel=self.register_float(packets.Q_ACCEL, time),
                q_clock=self.register_float(packets.Q_CLOCK, time))
            code = peak["code"]
            self.filter.beacons[code] = [self.register_float(packets.BEACON + 4 * code + axis, time)
                                         for axis in range(3)]
            q = sequencer.attitude_at(self.ring_at(time), peak["time"])
            if q is None:
                raise ScenarioError("taken peak without a bracketing attitude pair")
            pair = self.sync.at(time)
            transmit = self.transmit_times[code].at(time)
            travel = None
            if pair is not None and transmit is not None:
                travel = (peak["time"] - transmit) & 0xFFFFFFFF
            north, east, down, distance, bias = self.filter.fix(code, peak["time"], q,
                                                                peak["u"], peak["v"], travel)
            host_time = peak["time"]
            if pair is not None:
                host_time = (peak["time"] - pair[0] + pair[1]) & 0xFFFFFFFF
            packet = packets.fix(code, peak["lane"], host_time, peak["magnitude"], peak["u"],
                                 peak["v"], north, east, down, distance, bias)
            self.fixes.append(dict(time=time, peak=peak, packet=packet, quaternion=q,
                                   travel=travel, host_time=host_time,
                                   state=self.filter.x.copy()))

    # STATUS
    def status(self, time):
        for fix in self.fixes:
            if fix["time"] - MARGIN <= time <= fix["time"] + PROGRAM_CYCLES:
                raise ScenarioError("status request while a fix is in progress")
        run = self.register(packets.CTRL, time) & packets.CTRL_RUN
        flags = packets.FLAG_CLEAR_DONE | packets.FLAG_FILTER_READY
        if not run and self.sweep_state(time) == "idle":
            flags |= packets.FLAG_SWEEP_STOPPED
        if self.sync.at(time) is not None:
            flags |= packets.FLAG_SYNC_VALID
        count = lambda events: min(65535, sum(1 for event in events if event <= time))
        return dict(flags=flags,
                    rpl_drops=count(self.rpl_drops),
                    rx_errors=count(self.rx_errors),
                    peak_timeouts=count(self.discards),
                    attitude_count=min(256, count([done for done, _, _ in self.attitude_writes])),
                    loaded=self.loaded_mask(time),
                    fix_count=count([fix["time"] for fix in self.fixes]))

    def run(self):
        self.parse()
        self.build_sync()
        self.samples()
        self.load_replicas()
        self.detect()
        self.run_sequencer()
        self.statuses = [self.status(time) for time in self.status_requests]
        return self
