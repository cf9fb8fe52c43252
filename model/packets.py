import struct

ATTITUDE = 0x01
TIME_SYNC = 0x02
REGISTER = 0x03
REPLICA = 0x04
TRANSMIT = 0x05
STATUS_REQUEST = 0x06
FIX = 0x81
STATUS = 0x82

RECEIVE_LENGTH = {ATTITUDE: 10, TIME_SYNC: 6, REGISTER: 7, REPLICA: 12,
                  TRANSMIT: 7, STATUS_REQUEST: 2}
TRANSMIT_LENGTH = {FIX: 35, STATUS: 16}

# REGISTER ADDRESSES
CTRL = 0x00
IRQ_ENABLE = 0x01
IRQ_CLEAR = 0x02
THRESH = 0x04
CONFIRM = 0x08
SHIFT = 0x09
LATENCY = 0x0A
PEAK_TIMEOUT = 0x0B
BEACON = 0x10
SOUND_SPEED = 0x20
R_RANGE = 0x21
R_BEARING = 0x22
Q_ACCEL = 0x23
Q_CLOCK = 0x24
P0_POSITION = 0x25
P0_VELOCITY = 0x26
P0_OTHER = 0x27

CTRL_RUN = 1 << 0
CTRL_FILTER_ENABLE = 1 << 1
CTRL_LINK_RESET = 1 << 8
CTRL_DP_RESET = 1 << 9

FLAG_CLEAR_DONE = 1 << 0
FLAG_SWEEP_STOPPED = 1 << 1
FLAG_SYNC_VALID = 1 << 2
FLAG_FILTER_READY = 1 << 3


def checksum(body):
    return (-sum(body)) & 0xFF


def finish(body):
    body = bytes(body)
    return body + bytes([checksum(body)])


def valid(packet):
    return sum(packet) & 0xFF == 0


def be(value, count):
    return (int(value) & ((1 << (8 * count)) - 1)).to_bytes(count, "big")


def float_bits(value):
    return struct.unpack(">I", struct.pack(">f", float(value)))[0]


def bits_float(bits):
    return struct.unpack(">f", struct.pack(">I", bits & 0xFFFFFFFF))[0]


# HOST TO CHIP

def attitude(q):
    return finish(bytes([ATTITUDE]) + b"".join(be(c, 2) for c in q))


def time_sync(host_time):
    return finish(bytes([TIME_SYNC]) + be(host_time, 4))


def register(address, data):
    return finish(bytes([REGISTER, address]) + be(data, 4))


def register_float(address, value):
    return register(address, float_bits(value))


def replica(code, address, word):
    return finish(bytes([REPLICA, code, address]) + be(word, 8))


def transmit(code, host_time):
    return finish(bytes([TRANSMIT, code]) + be(host_time, 4))


def status_request():
    return finish(bytes([STATUS_REQUEST]))


# CHIP TO HOST

def fix(code, lane, time, magnitude, u, v, north, east, down, distance, bias):
    body = bytes([FIX, code, lane]) + be(time, 4) + be(magnitude, 3)
    body += be(u, 2) + be(v, 2)
    for value in (north, east, down, distance, bias):
        body += be(float_bits(value), 4)
    return finish(body)


def status(flags, rpl_drops, rx_errors, peak_timeouts, attitude_count, loaded,
           fix_count, sweep_max):
    body = bytes([STATUS, flags]) + be(rpl_drops, 2) + be(rx_errors, 2)
    body += be(peak_timeouts, 2) + be(attitude_count, 2) + bytes([loaded])
    body += be(fix_count, 2) + be(sweep_max, 2)
    return finish(body)


def decode_fix(packet):
    assert len(packet) == TRANSMIT_LENGTH[FIX] and packet[0] == FIX and valid(packet)

    def field(start, count):
        return int.from_bytes(packet[start:start + count], "big")

    def signed16(value):
        return value - 65536 if value & 0x8000 else value

    return dict(code=packet[1], lane=packet[2], time=field(3, 4),
                magnitude=field(7, 3), u=signed16(field(10, 2)), v=signed16(field(12, 2)),
                north=bits_float(field(14, 4)), east=bits_float(field(18, 4)),
                down=bits_float(field(22, 4)), distance=bits_float(field(26, 4)),
                bias=bits_float(field(30, 4)))
