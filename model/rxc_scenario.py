"""Bench command stream and case files, built step by step while the reference model runs along."""

import os

import rxc_flit as fmt
from rxc_model import Model, predecessor, successor

OP_END = 0
OP_SEND = 1
OP_RELEASE = 2
OP_QUIET = 3
OP_READY = 4
OP_MSG_READY = 5
OP_MSG_DRAIN = 6
OP_LINK = 7
OP_TX = 8
OP_CORE_RESET = 9
OP_RING_RESET = 10
OP_RING_ACCESS = 11
OP_RING_WAIT = 12
OP_RING_TRAFFIC = 13
OP_FIGURE = 14
OP_PHASE = 16
OP_CREDIT_DEADLINE = 17
OP_GAPLESS = 18
OP_OWNED = 19
OP_AHEAD = 20
OP_ALIGN = 21

READY_DATA = 1
READY_HEADER = 2
READY_MESSAGE = 4
READY_LOW = 0
READY_HIGH = 1
READY_RANDOM = 2
READY_PERIODIC = 3
READY_PATTERN = 4

PORT_DATA = 0
PORT_HEADER = 1
PORT_MESSAGE = 2

FIGURE_RATE_START = 1
FIGURE_RATE_STOP = 2
FIGURE_DRAIN_START = 3
FIGURE_DRAIN_STOP = 4
FIGURE_LATENCY = 5

RING_BLOCKING = 1 << 0
RING_ERROR_ALLOWED = 1 << 3
RING_NO_RESPONSE = 1 << 4
RING_RESPONSE_OPTIONAL = 1 << 5
RING_ALTERNATIVE = 1 << 6
RING_MASKED = 1 << 7
RING_TWICE = 1 << 8
RING_REMEMBER = 1 << 9
RING_MULTIPLE = 1 << 10
RING_AFTER_WRITE = 1 << 11
RING_LANDING = 1 << 12
RING_TIMED = 1 << 13

RING_READ = 0
RING_WRITE = 1

NODE_ID = 9
REQUESTER_ID = 3

MAX_BEATS = 8192
MAX_COMMANDS = 8192
MAX_SENDS = 4096
MAX_DATA = 4096
MAX_HEADERS = 4096
MAX_CREDITS = 2048
MAX_MESSAGES = 256


class Scenario:
    def __init__(self, name, rng):
        self.name = name
        self.rng = rng
        self.model = Model()
        self.flits = []
        self.flit_ids = {}
        self.commands = []
        self.pending_wait = 0
        self.now = 0
        self.west_free = 0
        self.sends = 0
        self.sequence = 1
        self.tag = 0
        self.phase_number = 0
        self.data_cap = None
        self.header_cap = None
        self.returned = {}
        self.trace = os.environ.get("RXC_TRACE") == "1"
        self.tx_window(300, 200)

    # Plumbing

    def flit_id(self, raw):
        if raw not in self.flit_ids:
            self.flit_ids[raw] = len(self.flits)
            self.flits.append(raw)
        return self.flit_ids[raw]

    def command(self, op, a0=0, a1=0, a2=0, a3=0, a4=0):
        self.commands.append((op, self.pending_wait, a0, a1, a2, a3, a4))
        self.pending_wait = 0
        return len(self.commands) - 1

    def patch(self, index, number, value):
        """Sets argument number of an earlier command, for a value known only later."""
        entry = list(self.commands[index])
        entry[2 + number] = value
        self.commands[index] = tuple(entry)

    def wait(self, cycles):
        assert cycles >= 0
        self.pending_wait += cycles
        self.now += cycles

    def wait_until(self, time):
        self.wait(max(0, time - self.now))

    def wait_west(self):
        self.wait_until(self.west_free)

    def phase(self, number=None):
        self.phase_number = number if number is not None else self.phase_number + 1
        self.command(OP_PHASE, self.phase_number)

    def barrier(self):
        self.now = 0
        self.west_free = 0
        self.model.end_phase()
        self.model.restart_clock()

    # West side

    def send(self, raw, fec=False, sof_mask=0, gap_mask=0, gap_length=0, slot_ok=True):
        identifier = self.flit_id(raw)
        time = max(self.now, self.west_free)
        times = []
        for beat in range(4):
            if (gap_mask >> beat) & 1:
                time += gap_length
            times.append(time)
            time += 1
        self.west_free = time
        acknak, ackd = self.model.flit(raw, fec, sof_mask != 0, identifier, self.sends, times, slot_ok)
        if self.trace:
            print("phase %d send %d seq %d usage %d acknak %s ackd %s errors %s" % (
                self.phase_number, self.sends, ((raw[236] & 3) << 8) | raw[237], raw[236] >> 6, acknak, ackd,
                self.model.error_counts))
        flags = int(fec) | (sof_mask << 4) | (gap_mask << 8) | (gap_length << 12)
        self.command(OP_SEND, identifier, flags, encode_ack(acknak), encode_ack(ackd), self.sends)
        self.sends += 1
        assert self.sends < MAX_SENDS
        return acknak, ackd

    def random_ack(self):
        choice = self.rng.random()
        if choice < 0.4:
            return fmt.ACK_NONE, self.rng.randrange(1024)
        span = (predecessor(self.tx_next) - self.tx_acked) % 1023
        value = (self.tx_acked - 1 + self.rng.randrange(span + 1)) % 1023 + 1
        return (fmt.ACK_NAK if choice > 0.9 else fmt.ACK_ACK), value

    def payload_flit(self, body, sequence=None, ack=None, crc_good=True, advance=True, **fields):
        if sequence is None:
            sequence = self.sequence
            if advance:
                self.sequence = successor(self.sequence)
        ack_type, ack_sequence = ack if ack is not None else self.random_ack()
        return fmt.flit_bytes(body, fmt.USAGE_PAYLOAD, sequence, ack_type, ack_sequence, rng=self.rng,
                              crc_good=crc_good, **fields)

    def idle_flit(self, usage=fmt.USAGE_IDLE, ack=None, random_body=True):
        body = fmt.random_body(self.rng) if random_body else [0] * fmt.TLP_DWORDS
        ack_type, ack_sequence = ack if ack is not None else self.random_ack()
        return fmt.flit_bytes(body, usage, self.rng.randrange(1024), ack_type, ack_sequence, rng=self.rng)

    def tx_window(self, next_sequence, acked_sequence):
        self.tx_next = next_sequence
        self.tx_acked = acked_sequence
        self.model.tx_next = next_sequence
        self.model.tx_acked = acked_sequence
        self.command(OP_TX, next_sequence, acked_sequence)

    # East and south side

    def release(self, vc, tlp_class, header, data, model=True, ignored=False):
        """A release by the switch core; an ignored one is sampled while the core reset holds the credit check."""
        assert 0 <= header <= 7 and 0 <= data <= 511
        if ignored:
            self.command(OP_RELEASE, (vc << 24) | (tlp_class << 22) | (header << 12) | data)
            self.wait(1)
            return
        if tlp_class != 3:
            given = self.returned.setdefault((vc, tlp_class), [0, 0])
            given[0] += header
            given[1] += data
        if model:
            self.model.release(vc, tlp_class, header, data, self.now)
        self.command(OP_RELEASE, (vc << 24) | (tlp_class << 22) | (header << 12) | data)
        self.wait(1)

    def release_all(self, vc, tlp_class, header, data):
        while header > 0 or data > 0:
            step_header = min(header, 7)
            step_data = min(data, 511)
            self.release(vc, tlp_class, step_header, step_data)
            header -= step_header
            data -= step_data

    def return_consumed(self):
        """Give back every credit consumed and not yet returned, as the switch core would."""
        for vc in (0, 1):
            for tlp_class in (fmt.CLASS_P, fmt.CLASS_NP, fmt.CLASS_CPL):
                header, data = self.model.credits_received(vc, tlp_class)
                returned = self.returned.setdefault((vc, tlp_class), [0, 0])
                self.release_all(vc, tlp_class, max(0, header - returned[0]), max(0, data - returned[1]))

    def set_ready(self, which, mode, first=0, second=0):
        if which & READY_DATA:
            self.data_cap = len(self.model.data_expected) if mode == READY_LOW else None
        if which & READY_HEADER:
            self.header_cap = len(self.model.header_expected) if mode == READY_LOW else None
        self.command(OP_READY, which, mode, first, second)

    def marks(self):
        data = len(self.model.data_expected)
        header = len(self.model.header_expected)
        if self.data_cap is not None:
            data = self.data_cap
        if self.header_cap is not None:
            header = self.header_cap
        return data, header, len(self.model.credit_expected), len(self.model.message_expected)

    def quiet(self, idle=16):
        self.model.end_phase()
        data, header, credit, message = self.marks()
        self.command(OP_QUIET, data, header, credit, message, idle)
        self.barrier()

    def message_ready(self, value):
        self.model.message_ready = bool(value)
        self.command(OP_MSG_READY, int(value))

    def drain_messages(self):
        self.model.drain_messages()
        self.command(OP_MSG_DRAIN, len(self.model.message_expected))

    def link(self, value):
        if value and not self.model.link_up:
            self.sequence = 1
        self.model.set_link(value)
        self.command(OP_LINK, int(value))

    def figure(self, kind):
        self.command(OP_FIGURE, kind)

    # Resets

    def core_reset_assert(self, link_value=0):
        data, header, credit, message = (len(self.model.data_expected), len(self.model.header_expected),
                                         len(self.model.credit_expected), len(self.model.message_expected))
        self.model.reset_core()
        self.returned = {}
        self.command(OP_CORE_RESET, 1 | (link_value << 1), data, header, credit, message)
        self.data_cap = None
        self.header_cap = None

    def core_reset_release(self, link_value=0):
        self.command(OP_CORE_RESET, link_value << 1)
        if link_value:
            self.model.set_link(1)
            self.sequence = 1
        self.now = 0
        self.west_free = 0
        self.model.restart_clock()

    def ring_reset(self, value, probe=0, access_edge=0):
        """Assert or release ring_rst_n. On release, probe N sends a pass-through packet whose header meets
        rising ring clock edge N after the release (lost for N < 5), and an access posted next has its header
        meet edge access_edge."""
        self.command(OP_RING_RESET, int(value), probe, access_edge)

    def gapless(self, port, target):
        return self.command(OP_GAPLESS, port, target)

    def header_pulse(self, count):
        """sw_hdr_ready is 1 for count cycles from now while the header queue is held, and every one of them must bring a
        descriptor two cycles later."""
        assert self.header_cap is not None
        self.model.queue_pulse(self.now, count)
        self.header_cap += count
        self.gapless(PORT_HEADER, self.header_cap)
        self.command(OP_READY, READY_HEADER, READY_HIGH)
        self.wait(count)
        self.command(OP_READY, READY_HEADER, READY_LOW)

    def release_headers(self):
        """sw_hdr_ready rises now and stays 1, and the held descriptors leave one a cycle."""
        self.model.release_queue_at(self.now)
        self.header_cap = None
        self.gapless(PORT_HEADER, len(self.model.header_expected))
        self.command(OP_READY, READY_HEADER, READY_HIGH)

    def timed_write(self, offset, value, landing):
        """A ring write that applies landing cycles from now, with the traffic running on. The bench holds until
        a core cycle from which a post, then or some cycles later, is predicted to apply exactly landing cycles
        ahead at the running clock periods. Cycles count from there, and the write is posted in the predicted
        cycle while the commands after it run on."""
        self.command(OP_ALIGN, landing)
        self.model.settle_releases()
        self.now = 0
        self.west_free = 0
        self.model.restart_clock()
        self.model.write_at(landing, offset, value)
        self.command(OP_RING_ACCESS, self.ring_header(RING_WRITE, offset), value, 0, RING_TIMED, 0)

    def timed_read(self, offset, landing):
        """A ring read aligned as a timed write of the same landing, so it samples the registers as they stand in
        cycle landing - 1. The events of that cycle are not known yet, so settle_timed_read gives the expected value
        once they are."""
        self.command(OP_ALIGN, landing)
        self.model.settle_releases()
        self.now = 0
        self.west_free = 0
        self.model.restart_clock()
        return self.command(OP_RING_ACCESS, self.ring_header(RING_READ, offset), 0, 0, RING_TIMED, 0), offset, landing

    def settle_timed_read(self, read):
        index, offset, landing = read
        self.patch(index, 2, self.model.read_at(landing - 1, offset))

    # Ring

    def ring_header(self, kind, offset, destination=NODE_ID, source=REQUESTER_ID, tag=None):
        if tag is None:
            tag = self.tag
            self.tag = (self.tag + 2) % 64
        return (kind << 30) | (destination << 25) | (source << 20) | (tag << 12) | (offset & 0xFFF)

    def ring_access(self, header, data=0, expected=0, flags=RING_BLOCKING, extra=0, status=0):
        self.command(OP_RING_ACCESS, header, data, expected, flags | (status << 1), extra)
        if flags & RING_BLOCKING:
            self.model.settle_releases()
            self.now = 0
            self.west_free = 0
            self.model.restart_clock()

    def read(self, offset, expected=None, mask=None, flags=RING_BLOCKING, alternative=None):
        if expected is None:
            expected = self.model.read(offset)
        extra = 0
        if mask is not None:
            flags |= RING_MASKED
            extra = mask
        elif alternative is not None:
            flags |= RING_ALTERNATIVE
            extra = alternative
        self.ring_access(self.ring_header(RING_READ, offset), 0, expected & (mask if mask is not None else 0xFFFFFFFF),
                         flags, extra)

    def write(self, offset, value, flags=RING_BLOCKING, model=True):
        if model:
            self.model.write(offset, value)
        self.ring_access(self.ring_header(RING_WRITE, offset), value, 0, flags)

    def ring_wait(self):
        self.command(OP_RING_WAIT)
        self.model.settle_releases()
        self.now = 0
        self.west_free = 0
        self.model.restart_clock()

    def check_status(self, full_log=True):
        """Read back the error state: both status registers, the pointer and the header log head."""
        for offset in (0x104, 0x110, 0x118, 0x138):
            self.read(offset)
        if self.model.log and full_log:
            for offset in range(0x11C, 0x138, 4):
                self.read(offset)

    def clear_errors(self):
        """Empty the header log and clear both status registers."""
        self.model.settle_log()
        while self.model.log:
            self.write(0x104, 1 << self.model.log[0][1])
        self.write(0x104, 0xFFFFFFFF)
        self.write(0x110, 0xFFFFFFFF)

    def end(self):
        self.quiet()
        self.command(OP_END)

    # Output

    def write_files(self, directory, generator_command):
        os.makedirs(directory, exist_ok=True)
        banner = "// generated by model/gen_cases.py (%s), run %s; do not edit\n" % (generator_command, self.name)
        model = self.model
        assert len(self.flits) * 4 <= MAX_BEATS, self.name
        assert len(self.commands) <= MAX_COMMANDS, self.name
        assert len(model.data_expected) <= MAX_DATA and len(model.header_expected) <= MAX_HEADERS
        assert len(model.credit_expected) <= MAX_CREDITS and len(model.message_expected) <= MAX_MESSAGES

        lines = []
        for raw in self.flits:
            for beat in range(4):
                lines.append("%0128x" % int.from_bytes(raw[64 * beat:64 * beat + 64], "little"))
        write_hex(os.path.join(directory, "beats.hex"), banner, lines)

        lines = []
        for op, wait, a0, a1, a2, a3, a4 in self.commands:
            assert wait < (1 << 24)
            value = (op << 184) | (wait << 160) | (a0 << 128) | (a1 << 96) | (a2 << 64) | (a3 << 32) | a4
            lines.append("%048x" % value)
        write_hex(os.path.join(directory, "commands.hex"), banner, lines)

        lines = ["%08x" % ((int(optional) << 31) | identifier) for identifier, optional in model.data_expected]
        write_hex(os.path.join(directory, "data.hex"), banner, lines)

        lines = ["%069x" % ((int(optional) << 272) | (send_index << 256) | value)
                 for value, optional, send_index in model.header_expected]
        write_hex(os.path.join(directory, "headers.hex"), banner, lines)

        lines = ["%08x" % ((int(strict) << 31) | (vc << 24) | (tlp_class << 22) | (header << 12) | data)
                 for vc, tlp_class, header, data, strict in model.credit_expected]
        write_hex(os.path.join(directory, "credits.hex"), banner, lines)

        lines = []
        for message in model.message_expected:
            if isinstance(message, tuple):
                message_type, send, offset = message
                assert send < MAX_SENDS and offset < 256
                lines.append("%08x" % ((1 << 31) | (send << 16) | (offset << 8) | message_type))
            else:
                lines.append("%02x" % message)
        write_hex(os.path.join(directory, "messages.hex"), banner, lines)


def encode_ack(value):
    if value is None:
        return 0
    nak, sequence = value
    return (1 << 16) | (int(nak) << 12) | sequence


def write_hex(path, banner, lines):
    with open(path, "w") as handle:
        handle.write(banner)
        for line in lines or ["0"]:
            handle.write(line + "\n")

