"""Transaction-level reference model of the receive checker: flits in, expected outputs collected in lists."""

import itertools

from rxc_crc import crc64, ecrc_register
import rxc_flit as fmt

SEQUENCE_MODULUS = 1023

ADVERTISED = {fmt.CLASS_P: (48, 256), fmt.CLASS_NP: (32, 16), fmt.CLASS_CPL: (32, 256)}

MSG_COR = 0
MSG_NONFATAL = 1
MSG_FATAL = 2
MSG_PRIORITY = (MSG_FATAL, MSG_NONFATAL, MSG_COR)

UNC_DLPE = 4
UNC_POISONED = 12
UNC_FCPE = 13
UNC_OVERFLOW = 17
UNC_MALFORMED = 18
UNC_ECRC = 19
COR_RECEIVER = 0
COR_ADVISORY = 13
COR_INTERNAL = 14
COR_LOG_OVERFLOW = 15

UNC_IMPLEMENTED = (1 << 4) | (1 << 12) | (1 << 13) | (1 << 17) | (1 << 18) | (1 << 19)
COR_IMPLEMENTED = (1 << 0) | (1 << 13) | (1 << 14) | (1 << 15)
CONTROL_WRITABLE = 0x00FF0177
SEVERITY_RESET = 0x00062010
COR_MASK_RESET = 0x0000E000
LOG_ENTRIES = 64

REG_ID = 0x000
REG_CONTROL = 0x004
REG_CAPABILITY = 0x100
REG_UNC_STATUS = 0x104
REG_UNC_MASK = 0x108
REG_UNC_SEVERITY = 0x10C
REG_COR_STATUS = 0x110
REG_COR_MASK = 0x114
REG_CAP_CONTROL = 0x118
REG_LOG_FIRST = 0x11C
REG_LOG_STATUS = 0x138

ID_VALUE = 0x52584331
CAPABILITY_VALUE = 0x00020001

# Release timing relative to a flit, in core cycles
RELEASE_SURELY_APPLIED = 8
RELEASE_SURELY_LATE = 48

# Error event timing in core cycles, counted from the cycle in which a beat is at the west pins
GATE_RELEASE = 9
GATE_AFTER_BEAT3 = 5
VERDICT_EVENT = 4
SLOT_EVENT = 4
PARK_EVENT = 3
PACKING_EVENT = 3
HEADER_SLOTS = 4
STAGING_ENTRIES = 4
HEADER_QUEUE_ENTRIES = 256
READY_LATENCY = 2
# A held descriptor is sure to be in the reorder buffer with its ECRC result this many cycles after its write
HELD_SETTLE = 8

# Staging order inside one cycle: parser slots 0 to 3, then these
RANK_QUEUE = 4
RANK_FULL_DROP = 5
RANK_FLIT = 6


class GenError(Exception):
    """The stimulus asks for an outcome that the specification leaves open."""


def successor(value):
    return 1 if value == 1023 else value + 1


def predecessor(value):
    return 1023 if value <= 1 else value - 1


def distance(a, b):
    return ((a - 1) - (b - 1)) % SEQUENCE_MODULUS


class FlitRecord:
    def __init__(self, flit_id, send_index):
        self.flit_id = flit_id
        self.send_index = send_index
        self.sure_payload = False
        self.unclear_payload = False
        self.kept_index = None


class OpenTlp:
    def __init__(self, fields, flit, position):
        self.fields = fields
        self.dwords = []
        self.size = fmt.tlp_size(fields)
        self.header_count = fmt.header_dwords(fields)
        self.payload_count = fmt.payload_dwords(fields)
        self.start_flit = flit
        self.start_position = position
        self.first_payload = None
        self.dropped = False
        self.malformed = False
        self.error = None
        self.start_release = None
        self.end_release = None
        self.plan = None
        self.vc = 0
        self.tlp_class = None
        self.routed = False
        self.optional = False
        self.checked = False


class Model:
    def __init__(self):
        self.data_expected = []
        self.header_expected = []
        self.credit_expected = []
        self.message_expected = []
        self.message_ready = False
        self.tx_next = 1
        self.tx_acked = 1
        self.error_counts = {}
        self.reset_core()

    # Reset and link

    def reset_core(self):
        self.control = 0
        self.unc_status = 0
        self.unc_mask = 0
        self.unc_severity = SEVERITY_RESET
        self.cor_status = 0
        self.cor_mask = COR_MASK_RESET
        self.ecrc_enable = 0
        self.multi_header_enable = 0
        self.log = []
        self.log_events = []
        self.staging_trace = []
        self.clock_epoch = 0
        self.pending_messages = set()
        self.queue_room = None
        self.queue_held = []
        self.queue_frees = []
        self.queue_dropped = 0
        self.timed_config = []
        self.timed_masks = []
        self.timed_removals = []
        self.timed_sets = []
        self.link_up = False
        self.kept_count = 0
        self.consumed_before = {(vc, tlp_class): [0, 0] for vc in (0, 1) for tlp_class in ADVERTISED}
        self._clear_link()
        self._restart_timing()
        self.begin_phase()

    def _restart_timing(self):
        self.current_beat = None
        self.parser_lanes = set()
        self.full_drop_cycles = set()
        self.beat3_sends = []

    def restart_clock(self):
        """The scenario counts cycles from a new origin: settle the log and forget cycle numbers."""
        self.settle_log()
        if self.timed_config:
            _, self.ecrc_enable, self.multi_header_enable = self.timed_config[-1]
            self.timed_config = []
        for _, offset, value in self.timed_masks:
            if offset == REG_UNC_MASK:
                self.unc_mask = value & UNC_IMPLEMENTED
            else:
                self.cor_mask = value & COR_IMPLEMENTED
        self.timed_masks = []
        for _, value in self.timed_removals:
            self._remove_head(value)
        self.timed_removals = []
        self.timed_sets = []
        if self.queue_frees:
            self.queue_room += len(self.queue_frees)
            self.queue_frees = []
        self.queue_held = [(error, float("-inf"), checked) for error, _, checked in self.queue_held]
        self._restart_timing()
        self.clock_epoch += 1

    def _clear_link(self, keep_allocated=False):
        self.expected_sequence = 1
        self.nak_pending = False
        self.open_tlp = None
        old = getattr(self, "credits", {}) if keep_allocated else {}
        self.credits = {}
        for vc in (0, 1):
            for tlp_class, (header, data) in ADVERTISED.items():
                counts = {"alloc_header": header, "alloc_data": data,
                          "recv_header": [0, 0], "recv_data": [0, 0], "late": []}
                previous = old.get((vc, tlp_class))
                if previous is not None:
                    if previous["late"] or previous["recv_header"][0] != previous["recv_header"][1]:
                        raise GenError("link start while credits are unsettled")
                    counts["alloc_header"] = previous["alloc_header"] - previous["recv_header"][1]
                    counts["alloc_data"] = previous["alloc_data"] - previous["recv_data"][1]
                    self.consumed_before[(vc, tlp_class)][0] += previous["recv_header"][1]
                    self.consumed_before[(vc, tlp_class)][1] += previous["recv_data"][1]
                self.credits[(vc, tlp_class)] = counts

    def set_link(self, value):
        if value and not self.link_up:
            if self.open_tlp is not None:
                self._cut(self.open_tlp)
            self._clear_link(keep_allocated=True)
            self.current_beat = None
            for vc in (0, 1):
                for tlp_class in (fmt.CLASS_P, fmt.CLASS_NP, fmt.CLASS_CPL):
                    counts = self.credits[(vc, tlp_class)]
                    self.credit_expected.append(
                        (vc, tlp_class, counts["alloc_header"] % 256, counts["alloc_data"] % 4096, True))
        self.link_up = bool(value)

    # Configuration fields

    def max_payload_bytes(self):
        code = (self.control >> 4) & 7
        return 128 << min(code, 5)

    def vc1_enabled(self):
        return (self.control >> 8) & 1

    def tc_map(self):
        return (self.control >> 16) & 0xFF

    # Flit check

    def in_window(self, value):
        return distance(value, self.tx_acked) <= distance(predecessor(self.tx_next), self.tx_acked)

    def flit(self, raw, fec, frame_error, flit_id, send_index, times, slot_ok=True):
        """One flit at the west pins, with the cycle of each beat. Returns (acknak, ackd), each None or
        (nak, sequence)."""
        if not self.link_up:
            return None, None
        self.beat3_sends.append((times[3], send_index))
        when = (times[3] + VERDICT_EVENT, RANK_FLIT)
        usage = raw[236] >> 6
        marker = (raw[236] >> 5) & 1
        status = (raw[236] >> 2) & 7
        sequence = ((raw[236] & 3) << 8) | raw[237]
        ack_type = raw[238] >> 6
        ack_sequence = ((raw[238] & 3) << 8) | raw[239]
        crc_good = crc64(raw[:242]) == int.from_bytes(raw[242:250], "big")
        forward = (ack_type == fmt.ACK_NAK, ack_sequence) if ack_type in (fmt.ACK_ACK, fmt.ACK_NAK) else None

        if frame_error or not crc_good or fec:
            self.cor_error(COR_RECEIVER, "flit", when)
            return self._bad(), None
        if usage == fmt.USAGE_RESERVED or (marker and status >= 3) or ack_type == fmt.ACK_RESERVED:
            self.unc_error(UNC_DLPE, None, False, "flit", when)
            return self._bad(), None
        if ack_type in (fmt.ACK_ACK, fmt.ACK_NAK) and not self.in_window(ack_sequence):
            self.unc_error(UNC_DLPE, None, False, "flit", when)
            return self._bad(), None
        if usage in (fmt.USAGE_IDLE, fmt.USAGE_NOP):
            return None, forward
        if sequence == 0:
            self.unc_error(UNC_DLPE, None, False, "flit", when)
            return self._bad(), None
        if sequence == self.expected_sequence:
            if not slot_ok:
                self.cor_error(COR_INTERNAL, "flit", when)
                return self._bad(), None
            self.expected_sequence = successor(sequence)
            self.nak_pending = False
            self._parse_flit(raw, flit_id, send_index, times)
            return (False, sequence), forward
        if distance(sequence, self.expected_sequence) >= 512:
            return (False, predecessor(self.expected_sequence)), forward
        return self._bad(), forward

    def _bad(self):
        if self.nak_pending:
            return None
        self.nak_pending = True
        return True, predecessor(self.expected_sequence)

    # TLP parser

    def _parse_flit(self, raw, flit_id, send_index, times):
        time = times[0]
        releases = []
        for beat in range(4):
            release = max(times[beat] + GATE_RELEASE, times[3] + GATE_AFTER_BEAT3)
            if releases:
                release = max(release, releases[-1] + 1)
            releases.append(release)
        flit = FlitRecord(flit_id, send_index)
        body = [int.from_bytes(raw[4 * index:4 * index + 4], "big") for index in range(fmt.TLP_DWORDS)]
        starts = [0, 0]
        carried = [0, 0]
        finished = []
        flit_tlps = []
        for position, dword in enumerate(body):
            half = 0 if position < fmt.HALF_DWORDS else 1
            if position % 16 == 0:
                self._enter_beat(position // 16, releases[position // 16])
            if position in (0, fmt.HALF_DWORDS) and self.open_tlp is not None:
                carried[half] = 1
            if self.open_tlp is None:
                if dword >> 24 == 0:
                    continue
                starts[half] += 1
                self.open_tlp = self._start_tlp(dword, flit, position, time)
                self._serve_start(self.open_tlp)
                if self.timed_config:
                    self._decode_enable(self.open_tlp)
                flit_tlps.append(self.open_tlp)
            tlp = self.open_tlp
            index = len(tlp.dwords)
            tlp.dwords.append(dword)
            if tlp.header_count <= index < tlp.header_count + tlp.payload_count:
                if tlp.first_payload is None:
                    tlp.first_payload = (flit, position)
                if tlp.dropped:
                    flit.unclear_payload = True
                else:
                    flit.sure_payload = True
            if index + 1 == tlp.size:
                tlp.end_release = self.current_beat["release"]
                if tlp.error is not None:
                    self._parser_event(tlp)
                finished.append(tlp)
                self.open_tlp = None

        broken_halves = [half for half in (0, 1) if starts[half] + carried[half] > fmt.MAX_STARTS_PER_HALF]
        packing_error = bool(broken_halves)
        if packing_error:
            for tlp in flit_tlps:
                tlp.optional = True
                if not tlp.dropped:
                    counts = self.credits[(tlp.vc, tlp.tlp_class)]
                    counts["recv_header"][0] -= 1
                    counts["recv_data"][0] -= (tlp.payload_count + 3) // 4
                if tlp.malformed:
                    raise GenError("an error inside a flit that breaks the packing rule")

        if flit.sure_payload:
            flit.kept_index = self.kept_count
            self.kept_count += 1
            self.data_expected.append((flit.flit_id, False))
        elif flit.unclear_payload:
            raise GenError("flit %d holds only payload of dropped TLPs" % flit_id)

        for tlp in finished:
            if not tlp.dropped:
                self._descriptor(tlp, flit)
        for half in broken_halves:
            self._packing_event(releases[2 * half + 1])

    # Parser slots and event timing

    def _enter_beat(self, index, release):
        """An accepted beat leaves the verdict gate. Starts of the beat released just before wait for the
        first slots of this cycle."""
        previous = self.current_beat
        carried = previous["waiting"] if previous is not None and previous["release"] == release - 1 else 0
        self.current_beat = {"index": index, "release": release, "carried": carried, "starts": 0, "waiting": 0}

    def _serve_start(self, tlp):
        beat = self.current_beat
        rank = beat["starts"]
        beat["starts"] += 1
        room = HEADER_SLOTS - beat["carried"]
        limit = 2 if beat["index"] % 2 else 4
        tlp.start_release = beat["release"]
        if rank < room:
            tlp.plan = (beat["release"], beat["carried"] + rank)
        elif rank - room < limit:
            tlp.plan = (beat["release"] + 1, rank - room)
            beat["waiting"] = rank - room + 1
        else:
            tlp.plan = None

    def _decode_enable(self, tlp):
        """With a write of ECRC Check Enable landing at a known cycle, the TLP takes the value of the cycle in which
        its start is served."""
        if tlp.plan is None:
            raise GenError("a start that the parser drops while ECRC Check Enable changes")
        tlp.checked = tlp.fields["ts"] == 1 and bool(self._config_at(tlp.plan[0])[0])

    def _lane_time(self, tlp):
        """(cycle, lane) of a TLP's descriptor write or error report. It leaves on its own slot's lane when its
        end beat has passed the gate by the cycle after its slot plan; otherwise it waits in the park and
        leaves on lane 0 behind the end beat."""
        release = tlp.end_release
        plan, lane = tlp.plan
        if release == tlp.start_release or release in (plan, plan + 1):
            return plan + SLOT_EVENT, lane
        return release + PARK_EVENT, 0

    def _parser_event(self, tlp):
        if tlp.plan is None:
            raise GenError("an error on a start that the parser drops")
        when = self._lane_time(tlp)
        assert when not in self.parser_lanes, when
        self.parser_lanes.add(when)
        header = self._header(tlp) if tlp.error == UNC_MALFORMED else None
        self.unc_error(tlp.error, header, False, "parser", when)

    def _packing_event(self, release):
        """The packing DLPE takes the lowest lane without another parser event in its cycle."""
        cycle = release + PACKING_EVENT
        free = [lane for lane in range(HEADER_SLOTS) if (cycle, lane) not in self.parser_lanes]
        if not free:
            raise GenError("a packing DLPE waits for a free parser lane")
        self.parser_lanes.add((cycle, free[0]))
        self.unc_error(UNC_DLPE, None, False, "parser", (cycle, free[0]))

    def _start_tlp(self, dw0, flit, position, time):
        fields = fmt.decode_dw0(dw0)
        tlp = OpenTlp(fields, flit, position)
        # ECRC Check Enable counts as it stands when the TLP's start is decoded.
        tlp.checked = fields["ts"] == 1 and bool(self.ecrc_enable)
        tlp_type = fields["type"]
        supported = tlp_type in fmt.TYPE_TABLE
        malformed = (not supported or (fields["ohc"] >> 3) != 0 or fields["ts"] not in (0, 1)
                     or (fmt.has_data(tlp_type) and 4 * tlp.payload_count > self.max_payload_bytes())
                     or (tlp_type in fmt.CONFIG_TYPES and fields["length"] != 1))
        tlp.malformed = malformed
        if malformed:
            tlp.dropped = True
            tlp.error = UNC_MALFORMED
            return tlp
        tlp.tlp_class, tlp.routed = fmt.TYPE_TABLE[tlp_type]
        tlp.vc = (self.tc_map() >> fields["tc"]) & 1
        if tlp.vc == 1 and not self.vc1_enabled():
            tlp.dropped = True
            tlp.error = UNC_FCPE
            return tlp
        need_data = (tlp.payload_count + 3) // 4
        if self._overflows(tlp.vc, tlp.tlp_class, need_data, time):
            tlp.dropped = True
            tlp.error = UNC_OVERFLOW
            return tlp
        counts = self.credits[(tlp.vc, tlp.tlp_class)]
        for bound in (0, 1):
            counts["recv_header"][bound] += 1
            counts["recv_data"][bound] += need_data
        return tlp

    def _overflows(self, vc, tlp_class, need_data, time):
        counts = self.credits[(vc, tlp_class)]
        outcomes = set()
        for include_unsure in (False, True):
            header = counts["alloc_header"]
            data = counts["alloc_data"]
            for release_time, release_header, release_data in counts["late"]:
                if release_time + RELEASE_SURELY_APPLIED <= time or (
                        include_unsure and release_time < time + RELEASE_SURELY_LATE):
                    header += release_header
                    data += release_data
            for bound in (0, 1):
                available_header = header - counts["recv_header"][bound]
                available_data = data - counts["recv_data"][bound]
                if available_header > 127 or available_data > 2047:
                    raise GenError("more credits available than the counters can hold")
                outcomes.add(available_header < 1 or available_data < need_data)
        if len(outcomes) > 1:
            raise GenError("receiver overflow depends on release timing or dropped starts")
        return outcomes.pop()

    def _cut(self, tlp):
        """A TLP still open at link_start sends nothing east and takes no credits, because the block asks for
        them only at its last DW. The model took them at its first DW, so they are given back here."""
        if tlp.dropped:
            raise GenError("a TLP with an error event is cut by a link event")
        counts = self.credits[(tlp.vc, tlp.tlp_class)]
        for bound in (0, 1):
            counts["recv_header"][bound] -= 1
            counts["recv_data"][bound] -= (tlp.payload_count + 3) // 4
        self.open_tlp = None

    def _header(self, tlp):
        header = list(tlp.dwords[:tlp.header_count])
        return header + [0] * (7 - len(header))

    def _descriptor(self, tlp, flit):
        fields = tlp.fields
        with_data = fmt.has_data(fields["type"])
        poisoned = with_data and (tlp.dwords[1] >> 15) & 1
        ecrc_bad = 0
        if tlp.checked:
            register = ecrc_register(tlp.dwords[:-1])
            ecrc_bad = int(tlp.dwords[-1] != (~register & 0xFFFFFFFF))
        data_flit = 0
        data_dword = 0
        if with_data:
            payload_flit, payload_position = tlp.first_payload
            data_flit = payload_flit.kept_index % 256
            data_dword = payload_position
        value = (tlp.tlp_class | (tlp.vc << 2) | (int(poisoned) << 3) | (ecrc_bad << 4)
                 | (int(with_data) << 5) | (tlp.payload_count << 6) | (data_flit << 17)
                 | (data_dword << 25) | (int(tlp.routed) << 31))
        for index, dword in enumerate(self._header(tlp)):
            value |= dword << (32 + 32 * index)
        held = self.queue_room is not None
        if held:
            if tlp.optional:
                raise GenError("a flit that breaks the packing rule while the header queue fills")
            written = self._lane_time(tlp)[0]
            self._take_frees(written)
            if self.queue_room == 0:
                self._full_drop(tlp)
                return
            self.queue_room -= 1
        self.header_expected.append((value, tlp.optional, flit.send_index))
        if tlp.optional:
            if ecrc_bad or poisoned:
                raise GenError("an error inside a flit that breaks the packing rule")
            return
        error = None
        if ecrc_bad:
            error = (UNC_ECRC, self._header(tlp), tlp.routed)
        elif poisoned:
            error = (UNC_POISONED, self._header(tlp), tlp.routed)
        if held:
            self.queue_held.append((error, written, tlp.checked))
        elif error is not None:
            self.unc_error(*error, "queue")

    # Header queue held by the switch core

    def hold_queue(self):
        """sw_hdr_ready goes low while the header queue is empty: from here every descriptor stays, and the
        queue drops the ones that find all its entries taken."""
        self.queue_room = HEADER_QUEUE_ENTRIES
        self.queue_held = []
        self.queue_frees = []

    def release_queue(self):
        """sw_hdr_ready rises: the held descriptors leave in order, and their read-out errors come now."""
        self.queue_room = None
        held = self.queue_held
        self.queue_held = []
        self.queue_frees = []
        for error, _, _ in held:
            if error is not None:
                self.unc_error(*error, "queue")

    def _read_out(self, shown):
        """The oldest held descriptor is on sw_hdr in cycle shown. Its read-out error comes in that cycle, and its entry
        counts as free for writes after that cycle."""
        if not self.queue_held:
            raise GenError("sw_hdr_ready rises while the header queue holds nothing")
        error, written, _ = self.queue_held.pop(0)
        if written + HELD_SETTLE > shown:
            raise GenError("a descriptor leaves %d cycles after its write" % (shown - written))
        self.queue_frees.append(shown)
        if error is not None:
            self.unc_error(*error, "queue", (shown, RANK_QUEUE))

    def queue_pulse(self, cycle, count):
        """sw_hdr_ready is 1 for count cycles from cycle on while the queue is held: the oldest descriptors leave one a
        cycle, each two cycles after its ready."""
        for index in range(count):
            self._read_out(cycle + READY_LATENCY + index)

    def release_queue_at(self, cycle):
        """sw_hdr_ready rises in cycle and stays 1: every held descriptor leaves one a cycle from two cycles later,
        with its read-out error in that cycle."""
        shown = cycle + READY_LATENCY
        while self.queue_held:
            self._read_out(shown)
            shown += 1
        self.queue_room = None
        self.queue_frees = []

    def _take_frees(self, cycle):
        """Entries freed by read-outs before a write's cycle count for it. A write in the very cycle of the read-out that
        frees the only entry is left out, since the documents give no order for that pair."""
        for free in [free for free in self.queue_frees if free < cycle]:
            self.queue_frees.remove(free)
            self.queue_room += 1
        if self.queue_room == 0 and cycle in self.queue_frees:
            raise GenError("a descriptor write in the cycle in which a read-out frees the full queue")

    def _full_drop(self, tlp):
        """The full queue drops the descriptor of a TLP that passed the credit check, so its credits stay
        taken. The queue raises one Receiver Overflow a cycle after each write cycle with a drop, whatever
        the number of descriptors dropped in it."""
        self.queue_dropped += 1
        cycle = self._lane_time(tlp)[0] + 1
        if cycle in self.full_drop_cycles:
            return
        self.full_drop_cycles.add(cycle)
        self.unc_error(UNC_OVERFLOW, None, False, "full", (cycle, RANK_FULL_DROP))

    # Credits

    def release(self, vc, tlp_class, header, data, time):
        if tlp_class == 3:
            return
        counts = self.credits[(vc, tlp_class)]
        counts["late"].append((time, header, data))
        total_header = counts["alloc_header"] + sum(item[1] for item in counts["late"])
        total_data = counts["alloc_data"] + sum(item[2] for item in counts["late"])
        self.credit_expected.append((vc, tlp_class, total_header % 256, total_data % 4096, False))

    def settle_releases(self):
        for counts in self.credits.values():
            for _, header, data in counts["late"]:
                counts["alloc_header"] += header
                counts["alloc_data"] += data
            counts["late"] = []

    def credits_available(self, vc, tlp_class):
        counts = self.credits[(vc, tlp_class)]
        return (counts["alloc_header"] - counts["recv_header"][1],
                counts["alloc_data"] - counts["recv_data"][1])

    def credits_received(self, vc, tlp_class):
        """Credits consumed since the core reset, over every link."""
        counts = self.credits[(vc, tlp_class)]
        before = self.consumed_before[(vc, tlp_class)]
        return before[0] + counts["recv_header"][1], before[1] + counts["recv_data"][1]

    # Errors

    def cor_error(self, bit, source, when=None):
        self._event(source)
        self.error_counts["cor%d" % bit] = self.error_counts.get("cor%d" % bit, 0) + 1
        if (self._mask_at(REG_COR_MASK, when) >> bit) & 1:
            return
        self._timed_set(REG_COR_STATUS, bit, when)
        self.cor_status |= 1 << bit
        if self.control & 1:
            self._message(MSG_COR, source, when)

    def unc_error(self, bit, header, routed, source, when=None):
        """An uncorrectable error event. when is (cycle, staging rank) for events whose cycle the model
        knows, and None for the header queue's read-out, whose cycle depends on the east side."""
        self._event(source)
        self.error_counts["unc%d" % bit] = self.error_counts.get("unc%d" % bit, 0) + 1
        severe = (self.unc_severity >> bit) & 1
        masked = (self._mask_at(REG_UNC_MASK, when) >> bit) & 1
        if not masked:
            self._timed_set(REG_UNC_STATUS, bit, when)
        if bit in (UNC_POISONED, UNC_ECRC) and routed and not severe:
            if not masked:
                self.unc_status |= 1 << bit
            advisory_open = not (self.cor_mask >> COR_ADVISORY) & 1
            if advisory_open:
                self.cor_status |= 1 << COR_ADVISORY
            if not masked:
                self._record(header, bit, source, when)
            if advisory_open and self.control & 1:
                self._message(MSG_COR, source, when)
            return
        if masked:
            return
        self.unc_status |= 1 << bit
        self._record(header, bit, source, when)
        if severe and (self.control >> 2) & 1:
            self._message(MSG_FATAL, source, when)
        if not severe and (self.control >> 1) & 1:
            self._message(MSG_NONFATAL, source, when)

    def _event(self, source):
        self.phase_events.append(source)

    def _mask_at(self, offset, when):
        """A mask as it stands in the cycle of an event. An event in the cycle of a timed mask write, the one before
        its landing, is handled with the old value."""
        value = self.unc_mask if offset == REG_UNC_MASK else self.cor_mask
        for change, written, new in self.timed_masks:
            if written != offset:
                continue
            if when is None:
                raise GenError("an error of unknown cycle while a mask changes")
            if change <= when[0]:
                value = new
        return value

    def _timed_set(self, offset, bit, when):
        """A status bit that an event of a known cycle sets shows from the next cycle on."""
        status = self.unc_status if offset == REG_UNC_STATUS else self.cor_status
        if when is not None and not (status >> bit) & 1:
            self.timed_sets.append((when[0] + 1, offset, bit))

    def _record(self, header, bit, source, when):
        if header is None:
            header = [0] * 7
        if self.phase_log_open:
            self.phase_log_sources.add((source, when is not None))
            sources = {name for name, _ in self.phase_log_sources}
            if len(sources) > 1 and not all(timed for _, timed in self.phase_log_sources):
                raise GenError("header log order depends on the timing of %s" % sorted(sources))
        self.log_events.append((when, len(self.log_events), list(header), bit))

    def write_at(self, cycle, offset, value):
        """A write whose value applies from cycle on. The ring delivers it while traffic runs, so it lands inside a
        phase. A status write clears its bits from that cycle, and hardware sets in the cycle before it or later end
        set, so the bits are cleared here, ahead of the events of the phase. The head removal of a status write acts
        a cycle later, so entries from cycle + 1 on find the head gone."""
        offset &= 0xFFC
        if offset == REG_CAP_CONTROL:
            self.timed_config.append((cycle, (value >> 8) & 1, (value >> 10) & 1))
        elif offset in (REG_UNC_MASK, REG_COR_MASK):
            self.timed_masks.append((cycle, offset, value))
        elif offset == REG_UNC_STATUS:
            self.settle_log()
            self.unc_status &= ~(value & UNC_IMPLEMENTED)
            self.timed_removals.append((cycle + 1, value))
        else:
            raise GenError("no timed write to offset %03x" % offset)

    def _remove_head(self, value):
        if self.log and (value >> self.log[0][1]) & 1:
            self.log.pop(0)

    def read_at(self, cycle, offset):
        """A status register as it stands in cycle, before the sets of events in that cycle or later."""
        value = self.read(offset)
        for shown, register, bit in self.timed_sets:
            if register == offset & 0xFFC and shown > cycle:
                value &= ~(1 << bit)
        return value

    def _config_at(self, cycle):
        """(ECRC Check Enable, Multiple Header Recording Enable) in a cycle of the current clock."""
        values = (self.ecrc_enable, self.multi_header_enable)
        for change, ecrc_enable, multi_header_enable in self.timed_config:
            if change <= cycle:
                values = (ecrc_enable, multi_header_enable)
        return values

    def settle_log(self):
        """Enter the recorded events into the log. Events of known cycles pass the four-entry staging queue
        cycle by cycle, in staging order inside a cycle. The room of a cycle counts the entries held at its
        start, so the entry written into the log RAM in that cycle frees its place only in the next one."""
        events = self.log_events
        self.log_events = []
        timed = sorted((event for event in events if event[0] is not None), key=lambda event: event[:2])
        stage = 0
        last_cycle = None
        for cycle, group in itertools.groupby(timed, key=lambda event: event[0][0]):
            group = list(group)
            while self.timed_removals and self.timed_removals[0][0] <= cycle:
                self._remove_head(self.timed_removals.pop(0)[1])
            if last_cycle is not None:
                stage = max(0, stage - (cycle - last_cycle - 1))
            multi_header_enable = self._config_at(cycle)[1]
            if multi_header_enable:
                room = min(STAGING_ENTRIES - stage, LOG_ENTRIES - len(self.log))
            else:
                room = 0 if self.log else 1
            taken = group[:max(room, 0)]
            for _, _, header, bit in taken:
                self.log.append((header, bit))
            self.staging_trace.append((cycle, stage, [event[0][1] for event in group], len(taken)))
            if len(taken) < len(group) and multi_header_enable:
                self.cor_error(COR_LOG_OVERFLOW, "log", (cycle + 1, 0))
            stage = stage + len(taken) - (1 if stage else 0)
            last_cycle = cycle
        for when, _, header, bit in events:
            if when is not None:
                continue
            if self.timed_config or self.timed_removals:
                raise GenError("an event of unknown cycle while the header log's enable or head changes")
            if not self.multi_header_enable:
                if not self.log:
                    self.log.append((header, bit))
            elif len(self.log) >= LOG_ENTRIES:
                self.cor_error(COR_LOG_OVERFLOW, "log")
            else:
                self.log.append((header, bit))

    def _message(self, message_type, source, when):
        if self.message_ready:
            self.phase_ready_messages.append((message_type, source, when, self.clock_epoch))
            return
        self.pending_messages.add(message_type)

    def _message_stream(self):
        """Messages taken at once, with sw_msg_ready high: each cycle presents the highest type pending or
        requested in it, one cycle later on the port. Returns (type, send, cycles after that send's beat 3)."""
        requests = {}
        for message_type, _, when, _ in self.phase_ready_messages:
            requests.setdefault(when[0], set()).add(message_type)
        stream = []
        pending = set()
        cycle = min(requests)
        while pending or any(later >= cycle for later in requests):
            available = pending | requests.get(cycle, set())
            if available:
                chosen = next(message_type for message_type in MSG_PRIORITY if message_type in available)
                shown = cycle + 1
                beat3, send = max(item for item in self.beat3_sends if item[0] <= shown)
                stream.append((chosen, send, shown - beat3))
                pending = available - {chosen}
            cycle += 1
        return stream

    # Phases

    def begin_phase(self):
        if self.multi_header_enable:
            self.phase_log_open = len(self.log) < LOG_ENTRIES
        else:
            self.phase_log_open = not self.log
        self.phase_events = []
        self.phase_log_sources = set()
        self.phase_ready_messages = []

    def end_phase(self):
        """Everything sent so far has settled; resolve what depended on the order inside the phase."""
        self.settle_log()
        if self.phase_ready_messages:
            timed = all(item[2] is not None for item in self.phase_ready_messages)
            epochs = {item[3] for item in self.phase_ready_messages}
            if timed and len(epochs) == 1:
                self.message_expected.extend(self._message_stream())
            else:
                types = [item[0] for item in self.phase_ready_messages]
                if len(types) > 1:
                    raise GenError("several messages in one phase while sw_msg_ready is high, some of unknown cycle")
                self.message_expected.append(types[0])
        self.settle_releases()
        self.begin_phase()

    def drain_messages(self):
        """sw_msg_ready rises: with ready latency 2 nothing was offered before, so pending messages leave
        in priority order."""
        for message_type in MSG_PRIORITY:
            if message_type in self.pending_messages:
                self.message_expected.append(message_type)
        self.pending_messages = set()

    # Registers

    def read(self, offset):
        self.settle_log()
        offset &= 0xFFC
        head = self.log[0] if self.log else None
        if offset == REG_ID:
            return ID_VALUE
        if offset == REG_CONTROL:
            return self.control
        if offset == REG_CAPABILITY:
            return CAPABILITY_VALUE
        if offset == REG_UNC_STATUS:
            return self.unc_status
        if offset == REG_UNC_MASK:
            return self.unc_mask
        if offset == REG_UNC_SEVERITY:
            return self.unc_severity
        if offset == REG_COR_STATUS:
            return self.cor_status
        if offset == REG_COR_MASK:
            return self.cor_mask
        if offset == REG_CAP_CONTROL:
            pointer = head[1] if head else 0
            return pointer | (1 << 7) | (self.ecrc_enable << 8) | (1 << 9) | (self.multi_header_enable << 10)
        if REG_LOG_FIRST <= offset < REG_LOG_FIRST + 28:
            return head[0][(offset - REG_LOG_FIRST) // 4] if head else 0
        if offset == REG_LOG_STATUS:
            return min(len(self.log), 63) | ((1 << 31) if head else 0)
        return 0

    def write(self, offset, value):
        self.settle_log()
        offset &= 0xFFC
        if offset == REG_CONTROL:
            self.control = value & CONTROL_WRITABLE
        elif offset == REG_UNC_STATUS:
            self._remove_head(value)
            self.unc_status &= ~(value & UNC_IMPLEMENTED)
        elif offset == REG_UNC_MASK:
            self.unc_mask = value & UNC_IMPLEMENTED
        elif offset == REG_UNC_SEVERITY:
            self.unc_severity = value & UNC_IMPLEMENTED
        elif offset == REG_COR_STATUS:
            self.cor_status &= ~(value & COR_IMPLEMENTED)
        elif offset == REG_COR_MASK:
            self.cor_mask = value & COR_IMPLEMENTED
        elif offset == REG_CAP_CONTROL:
            self.ecrc_enable = (value >> 8) & 1
            self.multi_header_enable = (value >> 10) & 1
        if not self.phase_events:
            self.begin_phase()
