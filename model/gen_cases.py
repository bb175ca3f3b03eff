#!/usr/bin/env python3
"""Write the stimulus and expected results of every bench run into tests/cases/<run>/."""

import argparse
import itertools
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rxc_flit as fmt
from rxc_crc import ecrc_digest
from rxc_flit import CLASS_P, CLASS_NP, CLASS_CPL, make_tlp
from rxc_model import (ADVERTISED, GenError, RELEASE_SURELY_APPLIED, GATE_RELEASE, RANK_FLIT, RANK_QUEUE,
                       RANK_FULL_DROP, READY_LATENCY, UNC_POISONED)
from rxc_scenario import (Scenario, OP_LINK, READY_DATA, READY_HEADER, READY_MESSAGE, READY_LOW, READY_HIGH,
                          READY_RANDOM, READY_PERIODIC, READY_PATTERN, PORT_DATA, PORT_HEADER, PORT_MESSAGE,
                          FIGURE_RATE_START, FIGURE_RATE_STOP, FIGURE_DRAIN_START, FIGURE_DRAIN_STOP, FIGURE_LATENCY,
                          RING_BLOCKING, RING_ERROR_ALLOWED, RING_NO_RESPONSE, RING_RESPONSE_OPTIONAL, RING_TWICE,
                          RING_AFTER_WRITE, RING_LANDING, RING_READ, RING_WRITE, OP_RING_TRAFFIC,
                          OP_CREDIT_DEADLINE, OP_OWNED, OP_AHEAD)

GENERATOR_COMMAND = "python3 model/gen_cases.py"

CONTROL_ALL_MESSAGES = 0x7
CONTROL_VC1 = 1 << 8


def control_value(messages=CONTROL_ALL_MESSAGES, max_payload=2, vc1=True, tc_map=0xF0):
    return messages | (max_payload << 4) | (CONTROL_VC1 if vc1 else 0) | (tc_map << 16)


def start(scenario, control=None, cap_control=None):
    scenario.phase(0)
    scenario.link(1)
    scenario.quiet()
    if control is not None:
        scenario.write(0x004, control)
    if cap_control is not None:
        scenario.write(0x118, cap_control)


# Traffic with credits

class CreditPlan:
    """The link partner's view of credits: it sends only what it holds, and the switch core returns
    each TLP's credits a fixed lag after the TLP arrived."""

    def __init__(self, scenario, lag=64):
        self.scenario = scenario
        self.lag = lag
        self.free = {}
        for vc in (0, 1):
            for tlp_class in (CLASS_P, CLASS_NP, CLASS_CPL):
                self.free[(vc, tlp_class)] = list(scenario.model.credits_available(vc, tlp_class))
        self.returns = []
        self.releases = {}

    def available(self, pair, time):
        still = []
        for usable, returned_pair, header, data in self.returns:
            if usable <= time:
                self.free[returned_pair][0] += header
                self.free[returned_pair][1] += data
            else:
                still.append((usable, returned_pair, header, data))
        self.returns = still
        return self.free[pair]

    def fits(self, pair, data, time):
        header_free, data_free = self.available(pair, time)
        return header_free >= 1 and data_free >= data

    def consume(self, pair, data, time, give_back=True):
        self.free[pair][0] -= 1
        self.free[pair][1] -= data
        if not give_back:
            return
        slot = time + self.lag
        while True:
            entry = self.releases.get(slot)
            if entry is None:
                self.releases[slot] = [pair, 1, data]
                break
            if entry[0] == pair and entry[1] + 1 <= 7 and entry[2] + data <= 511:
                entry[1] += 1
                entry[2] += data
                break
            slot += 1
        self.returns.append((slot + RELEASE_SURELY_APPLIED, pair, 1, data))

    def release_list(self):
        return [(time, pair[0], pair[1], header, data)
                for time, (pair, header, data) in sorted(self.releases.items())]


def tlp_pair(scenario, tlp_type, tc):
    tlp_class = fmt.TYPE_TABLE[tlp_type][0]
    vc = (scenario.model.tc_map() >> tc) & 1
    return vc, tlp_class


def emit_timeline(scenario, sends, releases, extra=(), enqueue_all=False):
    """Sends are (time, raw) at back-to-back times, releases are (time, vc, class, header, data), and
    extra events are (time, function) that add commands at that time."""
    for time, vc, tlp_class, header, data in releases:
        scenario.model.release(vc, tlp_class, header, data, time)
    if enqueue_all:
        for _, raw in sends:
            scenario.send(raw)
        sends = []
    events = [(time, 0, raw) for time, raw in sends] + [(release[0], 1, release) for release in releases]
    events += [(time, 2, function) for time, function in extra]
    events.sort(key=lambda item: (item[0], item[1]))
    for time, kind, item in events:
        scenario.wait_until(time)
        if kind == 0:
            scenario.send(item)
        elif kind == 1:
            scenario.release(item[1], item[2], item[3], item[4], model=False)
        else:
            item(scenario)


class PackingError(Exception):
    pass


def stream(scenario, choose_tlp, flit_count, lag=64, ack=None, give_back=True, extra=(), enqueue_all=False):
    """Packs TLPs from choose_tlp(time) into flit_count back-to-back payload flits under the partner's
    credits, closes the last flit with NOP TLPs, and emits the sends with the switch core's releases."""
    for _ in range(50):
        try:
            bodies, plan, base = pack_stream(scenario, choose_tlp, flit_count, lag, give_back)
            break
        except PackingError:
            continue
    else:
        raise GenError("could not pack %d flits" % flit_count)
    sends = [(base + 4 * index, scenario.payload_flit(body, ack=ack)) for index, body in enumerate(bodies)]
    extra = [(base + time, function) for time, function in extra]
    emit_timeline(scenario, sends, plan.release_list() if give_back else [], extra, enqueue_all)
    return bodies


def flit_stream(scenario, make_tlps, flit_count, lag=64, extra=(), enqueue_all=False):
    """Flits built one at a time by make_tlps(index), each closed with NOP TLPs; a TLP that the
    partner holds no credits for is left out."""
    plan = CreditPlan(scenario, lag)
    base = max(scenario.now, scenario.west_free)
    sends = []
    for index in range(flit_count):
        time = base + 4 * index
        chosen = []
        for dwords, pair, data in make_tlps(index):
            if pair is None or plan.fits(pair, data, time):
                chosen.append(dwords)
                if pair is not None:
                    plan.consume(pair, data, time)
        sends.append((time, scenario.payload_flit(fill(chosen))))
    extra = [(base + time, function) for time, function in extra]
    emit_timeline(scenario, sends, plan.release_list(), extra, enqueue_all)


def pack_stream(scenario, choose_tlp, flit_count, lag, give_back):
    plan = CreditPlan(scenario, lag)
    packer = fmt.Packer()
    base = max(scenario.now, scenario.west_free)
    attempts = 0
    limit = flit_count * fmt.TLP_DWORDS
    while True:
        position = packer.dword_count()
        time = base + 4 * (position // fmt.TLP_DWORDS)
        dwords, pair, data = choose_tlp(time)
        if position + len(dwords) > limit:
            break
        if pair is not None and not plan.fits(pair, data, time):
            attempts += 1
            if attempts > 4:
                packer.pad(min(4, limit - position))
                attempts = 0
            continue
        attempts = 0
        packer.add(dwords)
        if packer.dword_count() > limit:
            raise PackingError()
        if pair is not None:
            plan.consume(pair, data, time, give_back)
    bodies = packer.take(finish=True)
    if len(bodies) != flit_count:
        raise PackingError()
    return bodies, plan, base


def random_tlp(scenario, kinds, rng, max_payload=128, digest_share=0.3, ohc_share=0.2, tc_values=range(8)):
    tlp_type = rng.choice(kinds)
    tc = rng.choice(list(tc_values))
    ohc = rng.randrange(1, 8) if rng.random() < ohc_share else 0
    ts = 1 if rng.random() < digest_share else 0
    length = rng.randrange(1, max_payload + 1)
    if tlp_type in fmt.CONFIG_TYPES:
        length = 1
    dwords = make_tlp(rng, tlp_type, length=length, tc=tc, ohc=ohc, ts=ts)
    data = (length + 3) // 4 if fmt.has_data(tlp_type) else 0
    return dwords, tlp_pair(scenario, tlp_type, tc), data


# Runs

def run_workload(scenario):
    rng = scenario.rng
    start(scenario, control_value(max_payload=2), cap_control=1 << 8)
    scenario.set_ready(READY_DATA | READY_HEADER, READY_HIGH)
    scenario.tx_window(700, 600)
    scenario.phase()
    scenario.figure(FIGURE_RATE_START)
    scenario.figure(FIGURE_LATENCY)

    def choose(time):
        pick = rng.random()
        if pick < 0.55:
            kinds = [0x40, 0x60]
            tc_values = range(4) if rng.random() < 0.8 else range(4, 8)
        elif pick < 0.9:
            kinds = [0x4A]
            tc_values = range(8)
        elif pick < 0.96:
            kinds = [0x03, 0x20]
            tc_values = range(8)
        else:
            kinds = [0x70, 0x72]
            tc_values = range(8)
        return random_tlp(scenario, kinds, rng, max_payload=128, tc_values=tc_values)

    first = len(scenario.flits)
    stream(scenario, choose, 1024)
    scenario.quiet()
    scenario.figure(FIGURE_RATE_STOP)
    wrap_duplicates(scenario, scenario.flits[first:first + 1024])
    data_ahead_of_descriptors(scenario)
    scenario.phase()
    scenario.check_status()
    scenario.end()


def data_ahead_of_descriptors(scenario):
    """Flits of fourteen one-DW writes, then 1 KB writes over several flits at once. Their descriptors queue up
    behind the small writes while sw_data forwards the large writes' flits ahead of them. The first burst
    keeps sw_hdr_ready at 1 and needs the credits of the first flit's writes back, the second holds
    sw_hdr_ready low for 200 cycles and stays within the credits."""
    rng = scenario.rng
    scenario.write(0x004, control_value(max_payload=3))

    def small(kind, tc):
        if kind == CLASS_P:
            return mwr(rng, 1, tc=tc)
        if kind == CLASS_NP:
            return make_tlp(rng, rng.choice([0x44, 0x45]), length=1, tc=tc)
        return cpld(rng, 1, tc=tc)

    for hold_headers in (False, True):
        scenario.phase()
        scenario.command(OP_OWNED, 1)
        scenario.command(OP_AHEAD, 1)
        for vc in (0, 1):
            assert scenario.model.credits_available(vc, CLASS_P) == (48, 256)
        overflows = scenario.model.error_counts.get("unc17", 0)

        # Per VC: 50 posted writes (43 when sw_hdr_ready is held low), 16 non-posted and 32 completions
        kinds = []
        first = []
        last = []
        if not hold_headers:
            first = [(CLASS_P, 4 * (index % 2)) for index in range(14)]
            last = [(CLASS_P, 4 * (index % 2)) for index in range(4)]
        for tc in (0, 4):
            posted = (43 if hold_headers else 50) - sum(1 for kind in first + last if kind[1] == tc)
            kinds += [(CLASS_P, tc)] * posted + [(CLASS_NP, tc)] * 16 + [(CLASS_CPL, tc)] * 32
        rng.shuffle(kinds)
        kinds = first + kinds + last
        assert len(kinds) % 14 == 0
        bodies = [fill([small(kind, tc) for kind, tc in kinds[start:start + 14]]) for start in range(0, len(kinds), 14)]
        packer = fmt.Packer()
        for index in range(6):
            packer.add(mwr(rng, 256, tc=4 * (index % 2)))
        bodies += packer.take()

        base = max(scenario.now, scenario.west_free)
        sends = [(base + 4 * index, scenario.payload_flit(body)) for index, body in enumerate(bodies)]
        releases = []
        extra = []
        if hold_headers:
            extra = [(base, lambda step: step.set_ready(READY_HEADER, READY_LOW)),
                     (base + 200, lambda step: step.set_ready(READY_HEADER, READY_HIGH))]
        else:
            releases = [(base + 40, 0, CLASS_P, 3, 3), (base + 41, 1, CLASS_P, 3, 3), (base + 80, 0, CLASS_P, 4, 4),
                        (base + 81, 1, CLASS_P, 4, 4)]
        emit_timeline(scenario, sends, releases, extra)
        assert scenario.model.error_counts.get("unc17", 0) == overflows
        scenario.quiet()
        scenario.command(OP_AHEAD, 0)
        scenario.check_status()
        scenario.return_consumed()
        scenario.quiet()
        scenario.command(OP_OWNED, 0)


def wrap_duplicates(scenario, lap):
    """After flits 1 to 1023 and 1 again (E = 2), replays of old flits across the wrap are duplicates, and
    the 511/512 split holds for real old flits: distance 512 is a duplicate, 511 is ahead."""
    rng = scenario.rng
    assert all(((raw[236] & 3) << 8 | raw[237]) == index % 1023 + 1 for index, raw in enumerate(lap))
    assert scenario.model.expected_sequence == 2
    scenario.phase()
    fresh = {}

    def new_flit():
        sequence = scenario.sequence
        fresh[sequence] = scenario.payload_flit(fill([mwr(rng, 8)]), ack=NO_ACK)
        return fresh[sequence]

    send_expecting(scenario, lap[1021], acked(1))
    send_expecting(scenario, lap[1022], acked(1))
    send_expecting(scenario, new_flit(), acked(2))
    send_expecting(scenario, lap[1022], acked(2), gap=1)
    send_expecting(scenario, lap[1023], acked(2), gap=1)
    send_expecting(scenario, new_flit(), acked(3), gap=1)
    send_expecting(scenario, lap[1021], acked(3), gap=3)
    send_expecting(scenario, fresh[2], acked(3), gap=3)
    send_expecting(scenario, new_flit(), acked(4), gap=3)
    for gap in FLIT_GAPS:
        expected = scenario.model.expected_sequence
        send_expecting(scenario, lap[expected + 511], acked(expected - 1), gap)
        send_expecting(scenario, lap[expected + 510], naked(expected - 1), gap)
        send_expecting(scenario, new_flit(), acked(expected), gap)
    settle(scenario)



# Flit builders for hand-made cases

def fill(tlps, size=fmt.TLP_DWORDS):
    dwords = [dword for tlp in tlps for dword in tlp]
    assert len(dwords) <= size, len(dwords)
    return dwords + [0] * (size - len(dwords))


def mrd(rng, tc=0):
    return make_tlp(rng, 0x03, length=rng.randrange(1, 1024), tc=tc)


def cpl(rng, tc=0):
    return make_tlp(rng, 0x0A, length=rng.randrange(1024), tc=tc)


def mwr(rng, length, tc=0, **fields):
    return make_tlp(rng, 0x40, length=length, tc=tc, **fields)


def cpld(rng, length, tc=0, **fields):
    return make_tlp(rng, 0x4A, length=length, tc=tc, **fields)


def three_dword(rng, tc=0):
    return rng.choice([mrd, cpl])(rng, tc)


def pack(scenario, choose_tlp, flit_count):
    """Bodies of flit_count flits that keep within the partner's credits; nothing is sent yet."""
    for _ in range(50):
        try:
            bodies, _, _ = pack_stream(scenario, choose_tlp, flit_count, 64, False)
            return bodies
        except PackingError:
            continue
    raise GenError("could not pack %d flits" % flit_count)


def mixed_chooser(scenario, max_payload=32, digest_share=0.3, tc_values=range(8)):
    rng = scenario.rng

    def choose(time):
        kinds = [0x40, 0x60, 0x4A, 0x03, 0x20, 0x0A, 0x70, 0x30]
        return random_tlp(scenario, kinds, rng, max_payload=max_payload, digest_share=digest_share,
                          tc_values=tc_values)
    return choose


def settle(scenario, drain=True, status=True):
    """Wait for the outputs, take the messages, read the error state and clear it."""
    scenario.quiet()
    if drain:
        scenario.drain_messages()
    if status:
        scenario.check_status()
        scenario.clear_errors()
    scenario.return_consumed()
    scenario.quiet()


# Replay scenarios with the Ack/Nak of every flit written out

NO_ACK = (fmt.ACK_NONE, 0)
LINK_LOW_CYCLES = 40
FLIT_GAPS = (0, 1, 3)


def acked(sequence):
    return False, sequence


def naked(sequence):
    return True, sequence


def link_flit(scenario, body, sequence, crc_good=True, usage=fmt.USAGE_PAYLOAD):
    """A flit with no Ack/Nak of the partner, as the replay scenarios send them."""
    return fmt.flit_bytes(body, usage, sequence, fmt.ACK_NONE, 0, rng=scenario.rng, crc_good=crc_good)


def send_expecting(scenario, raw, expected, gap=0):
    """Sends one flit after gap idle cycles and stops the generator if the model schedules another Ack/Nak."""
    acknak, _ = scenario.send(raw, gap_mask=1 if gap else 0, gap_length=gap)
    if acknak != expected:
        raise GenError("phase %d: %s scheduled, %s expected" % (scenario.phase_number, acknak, expected))


def restart_link(scenario):
    scenario.link(0)
    scenario.wait(LINK_LOW_CYCLES)
    scenario.link(1)
    scenario.quiet()


def play(scenario, steps, gaps=FLIT_GAPS):
    """Each gap in turn: a fresh link (E = 1), then the flits with their Ack/Nak, then everything settles."""
    for gap in gaps:
        restart_link(scenario)
        for raw, expected in steps:
            send_expecting(scenario, raw, expected, gap)
        settle(scenario)


def run_replay(scenario):
    rng = scenario.rng
    start(scenario, control_value(max_payload=2), cap_control=1 << 8)
    scenario.set_ready(READY_DATA | READY_HEADER, READY_RANDOM)
    choose = mixed_chooser(scenario)

    # Good flits
    scenario.phase()
    for raw in [scenario.payload_flit(body) for body in pack(scenario, choose, 4)]:
        scenario.send(raw)
    settle(scenario)

    # Link restarts need settled credits, so these come before the flits that break the packing rule.
    digest_carry(scenario)
    lone_payload(scenario)
    replay_sequences(scenario)
    checkpoint_after_drops(scenario)
    restart_link(scenario)

    # Bad CRC, then two flits ahead, then the replay
    scenario.phase()
    bodies = pack(scenario, choose, 3)
    ack = scenario.random_ack()
    good = [scenario.payload_flit(bodies[0], ack=ack)]
    bad = scenario.payload_flit(bodies[0], sequence=scenario.sequence - 1 if scenario.sequence > 1 else 1023,
                                ack=ack, advance=False, crc_good=False)
    good += [scenario.payload_flit(body) for body in bodies[1:]]
    scenario.send(bad)
    scenario.send(good[1])
    scenario.send(good[2])
    for raw in good:
        scenario.send(raw)
    settle(scenario)

    # FEC uncorrectable
    scenario.phase()
    raws = [scenario.payload_flit(body) for body in pack(scenario, choose, 2)]
    scenario.send(raws[0], fec=True)
    scenario.send(raws[1])
    scenario.send(raws[0])
    scenario.send(raws[1])
    settle(scenario)

    # Framing errors, and valid dropping between beats
    scenario.phase()
    raws = [scenario.payload_flit(body) for body in pack(scenario, choose, 3)]
    scenario.send(raws[0], sof_mask=0b0001)
    scenario.send(raws[0])
    scenario.send(raws[1], sof_mask=0b0100)
    scenario.send(raws[1])
    scenario.send(raws[2], gap_mask=0b1110, gap_length=3)
    settle(scenario)

    # Sequence ahead
    scenario.phase()
    raws = [scenario.payload_flit(body) for body in pack(scenario, choose, 3)]
    scenario.send(raws[1])
    scenario.send(raws[2])
    for raw in raws:
        scenario.send(raw)
    settle(scenario, drain=False)

    # Duplicates behind, the 511 and 512 boundaries, and sequence number 0
    scenario.phase()
    expected = scenario.sequence
    scenario.send(raws[0])
    scenario.send(raws[1])
    ahead = (expected - 1 + 511) % 1023 + 1
    behind = (expected - 1 + 512) % 1023 + 1
    junk = fmt.random_body(rng)
    scenario.send(scenario.payload_flit(junk, sequence=ahead, advance=False))
    scenario.send(scenario.payload_flit(junk, sequence=behind, advance=False))
    scenario.send(scenario.payload_flit(junk, sequence=0, advance=False))
    raws = [scenario.payload_flit(body) for body in pack(scenario, choose, 1)]
    scenario.send(raws[0])
    settle(scenario)

    # Wrap of the sequence space after a link restart: expected 1 and 2 against 1022 and 1023
    scenario.phase()
    scenario.link(0)
    scenario.wait(40)
    scenario.link(1)
    scenario.quiet()
    junk = fmt.random_body(rng)
    scenario.send(scenario.payload_flit(junk, sequence=1023, advance=False))
    raws = [scenario.payload_flit(body) for body in pack(scenario, choose, 2)]
    scenario.send(raws[0])
    for sequence in (1022, 1023, 513, 514):
        scenario.send(scenario.payload_flit(junk, sequence=sequence, advance=False))
    scenario.send(raws[1])
    settle(scenario, drain=False, status=False)

    # A bad flit in the middle of a TLP that spans three flits
    scenario.phase()
    packer = fmt.Packer()
    packer.add(mwr(rng, 30))
    packer.add(mrd(rng))
    packer.pad(40 - packer.dword_count())
    packer.add(mwr(rng, 120, ts=1))
    bodies = packer.take()
    raws = [scenario.payload_flit(body) for body in bodies]
    middle_bad = fmt.flit_bytes(bodies[1], fmt.USAGE_PAYLOAD, ((raws[1][236] & 3) << 8) | raws[1][237],
                                raws[1][238] >> 6, ((raws[1][238] & 3) << 8) | raws[1][239], rng=rng,
                                crc_good=False)
    scenario.send(raws[0])
    scenario.send(middle_bad)
    scenario.send(raws[2])
    scenario.send(raws[1])
    scenario.send(raws[2])
    settle(scenario)

    # The 6, 2, 6, 2 start pattern, twice back to back
    scenario.phase()
    for _ in range(2):
        tlps = [three_dword(rng, tc=rng.randrange(8)) for _ in range(6)]
        tlps += [three_dword(rng, tc=rng.randrange(8)), mwr(rng, 8, tc=rng.randrange(8))]
        tlps += [three_dword(rng, tc=rng.randrange(8)) for _ in range(6)]
        tlps += [three_dword(rng, tc=rng.randrange(8)), mwr(rng, 3, tc=rng.randrange(8))]
        assert sum(len(tlp) for tlp in tlps) == fmt.TLP_DWORDS
        body = fill(tlps)
        scenario.send(scenario.payload_flit(body))
    settle(scenario, drain=False, status=False)

    # Six starts in each of three beats in a bad-CRC flit that follows an open TLP
    scenario.phase()
    packer = fmt.Packer()
    packer.add(mwr(rng, 20))
    packer.pad(50 - packer.dword_count())
    packer.add(mwr(rng, 40, ts=1))
    packer.add(mrd(rng))
    packer.add(cpld(rng, 4))
    bodies = packer.take()
    raws = [scenario.payload_flit(body) for body in bodies]
    garbage = fill([three_dword(rng) for _ in range(18)])
    sequence = ((raws[1][236] & 3) << 8) | raws[1][237]
    scenario.send(raws[0])
    scenario.send(fmt.flit_bytes(garbage, fmt.USAGE_PAYLOAD, sequence, rng=rng, crc_good=False))
    scenario.send(raws[1])
    settle(scenario)

    # Nine TLPs in one half flit with a good CRC, then a normal flit
    scenario.phase()
    tlps = [mrd(rng) for _ in range(9)]
    scenario.send(scenario.payload_flit(fill(tlps)))
    raws = [scenario.payload_flit(body) for body in pack(scenario, choose, 2)]
    for raw in raws:
        scenario.send(raw)
    settle(scenario)

    # With DLPE masked: 3-DW TLPs back to back give 6, 5, 5 and 3 starts in the beats of a good-CRC flit,
    # which breaks the packing rule in both halves; the next flit is legal with six starts in beat 0.
    scenario.phase()
    scenario.write(0x108, 1 << 4)
    for tcs in ((0, 4), (4, 0)):
        first = fill([three_dword(rng, tc=tcs[index % 2]) for index in range(19)])
        tlps = [three_dword(rng, tc=tcs[index % 2]) for index in range(5)] + [mwr(rng, 8, tc=tcs[0])]
        second = fill(tlps + [cpld(rng, 4, tc=tcs[1]), mrd(rng, tc=tcs[0])])
        scenario.send(scenario.payload_flit(first))
        scenario.send(scenario.payload_flit(second))
    settle(scenario)
    scenario.write(0x108, 0)

    # Reserved encodings and Ack/Nak numbers outside the transmit window
    scenario.phase()
    scenario.tx_window(300, 200)
    cases = [dict(usage=fmt.USAGE_RESERVED), dict(marker=1, status=3), dict(marker=1, status=7),
             dict(ack=(fmt.ACK_RESERVED, 250)), dict(ack=(fmt.ACK_ACK, 300)), dict(ack=(fmt.ACK_NAK, 199))]
    for case in cases:
        body = pack(scenario, choose, 1)[0]
        sequence = scenario.sequence
        fields = dict(case)
        usage = fields.pop("usage", fmt.USAGE_PAYLOAD)
        ack_type, ack_sequence = fields.pop("ack", (fmt.ACK_ACK, 250))
        scenario.send(fmt.flit_bytes(body, usage, sequence, ack_type, ack_sequence, rng=rng, **fields))
        scenario.send(scenario.payload_flit(body, ack=(fmt.ACK_NONE, 0), marker=1, status=0))
        settle(scenario)
    for ack_sequence in (299, 200):
        body = pack(scenario, choose, 1)[0]
        scenario.send(scenario.payload_flit(body, ack=(fmt.ACK_NAK, ack_sequence), marker=1, status=2))
    scenario.send(scenario.idle_flit(fmt.USAGE_NOP, ack=(fmt.ACK_ACK, 199)))
    settle(scenario)
    scenario.tx_window(1, 0)
    scenario.send(scenario.idle_flit(fmt.USAGE_IDLE, ack=(fmt.ACK_ACK, 1023)))
    scenario.send(scenario.idle_flit(fmt.USAGE_IDLE, ack=(fmt.ACK_ACK, 5)))
    scenario.send(scenario.payload_flit(pack(scenario, choose, 1)[0], ack=(fmt.ACK_NONE, 0)))
    settle(scenario)
    scenario.tx_window(300, 200)

    # IDLE and NOP flits, also inside a TLP that spans flits
    scenario.phase()
    packer = fmt.Packer()
    packer.add(mrd(rng))
    packer.pad(45)
    packer.add(cpld(rng, 40, ts=1))
    bodies = packer.take()
    raws = [scenario.payload_flit(body) for body in bodies]
    scenario.send(scenario.idle_flit(fmt.USAGE_IDLE))
    scenario.send(raws[0])
    scenario.send(scenario.idle_flit(fmt.USAGE_NOP))
    scenario.send(scenario.idle_flit(fmt.USAGE_IDLE, ack=(fmt.ACK_NAK, 250)))
    scenario.send(raws[1])
    settle(scenario)
    scenario.end()


def digest_carry(scenario):
    """A flit whose only TLP content besides headers is the digest DW of a TLP from the flit before holds no
    payload, so it is not forwarded."""
    rng = scenario.rng
    scenario.phase()
    endings = [[], [cpl(rng), mrd(rng)], [cpl(rng), mwr(rng, 2)]]
    for length, rest in zip((8, 1, 20), endings):
        packer = fmt.Packer()
        packer.add(mrd(rng))
        packer.pad(fmt.TLP_DWORDS - 3 - length - packer.dword_count())
        packer.add(mwr(rng, length, ts=1))
        assert packer.dword_count() == fmt.TLP_DWORDS + 1
        for tlp in rest:
            packer.add(tlp)
        for body in packer.take():
            scenario.send(scenario.payload_flit(body))
    settle(scenario)


def lone_payload(scenario):
    """Flits whose only payload is one short write starting at each DW position, the rest NOP TLPs."""
    rng = scenario.rng
    scenario.phase()
    for position in range(fmt.TLP_DWORDS - 3):
        length = 1 if position % 3 else 2
        tlp = mwr(rng, length, tc=4 * (position % 2))
        if position + len(tlp) > fmt.TLP_DWORDS:
            tlp = mwr(rng, 1, tc=4 * (position % 2))
        scenario.send(scenario.payload_flit([0] * position + fill([tlp], fmt.TLP_DWORDS - position)))
    settle(scenario)


def replay_sequences(scenario):
    """The replay models' counterexamples at the pins: each sequence from a fresh link, back to back and
    with 1 and 3 idle cycles between flits."""
    rng = scenario.rng
    scenario.set_ready(READY_DATA | READY_HEADER, READY_HIGH)
    scenario.write(0x114, 0)

    def bodies(count):
        return [fill([mwr(rng, 4 + index, tc=4 * (index % 2)), mrd(rng)]) for index in range(count)]

    # Duplicates while Nak is pending
    scenario.phase()
    body = bodies(4)
    good = [link_flit(scenario, body[index], index + 1) for index in range(4)]
    bad = link_flit(scenario, body[3], 4, crc_good=False)
    play(scenario, [(good[0], acked(1)), (good[1], acked(2)), (good[2], acked(3)), (bad, naked(3)),
                    (good[0], acked(3)), (good[1], acked(3)), (good[2], acked(3)), (good[3], acked(4))])

    # One Nak, silence until the replay, and a second Nak after it
    scenario.phase()
    body = bodies(5)
    good = [None] + [link_flit(scenario, body[index - 1], index) for index in range(1, 6)]
    bad = [None] + [link_flit(scenario, body[index - 1], index, crc_good=False) for index in range(1, 6)]
    play(scenario, [(good[1], acked(1)), (bad[2], naked(1)), (good[3], None), (bad[4], None),
                    (good[2], acked(2)), (good[3], acked(3)), (bad[4], naked(3)), (good[5], None),
                    (good[4], acked(4)), (good[5], acked(5))])

    # A duplicate right behind its original, then the expected number moves on at once
    scenario.phase()
    body = bodies(3)
    good = [None] + [link_flit(scenario, body[index - 1], index) for index in range(1, 4)]
    play(scenario, [(good[1], acked(1)), (good[1], acked(1)), (good[2], acked(2)), (good[3], acked(3))])

    # A TLP split across flits 1 and 2, in its payload and in its header, with flit 2 bad once
    scenario.phase()
    for split in ((45, 0x40, 30), (57, 0x60, 6)):
        packer = fmt.Packer()
        packer.add(mrd(rng))
        packer.pad(split[0] - packer.dword_count())
        packer.add(make_tlp(rng, split[1], length=split[2]))
        packer.add(cpl(rng))
        first, second = packer.take()
        flits = [link_flit(scenario, first, 1), link_flit(scenario, second, 2)]
        play(scenario, [(flits[0], acked(1)), (flits[1], acked(2))])
        bad = link_flit(scenario, second, 2, crc_good=False)
        play(scenario, [(flits[0], acked(1)), (bad, naked(1)), (flits[1], acked(2))])

    # Flit 1 ends inside a TLP; a repeated flit 1, an IDLE flit or a bad flit with its bytes must not reopen it
    scenario.phase()
    packer = fmt.Packer()
    packer.add(mrd(rng))
    packer.pad(45 - packer.dword_count())
    packer.add(mwr(rng, 30))
    packer.add(cpl(rng))
    first, second = packer.take()
    flits = [link_flit(scenario, first, 1), link_flit(scenario, second, 2),
             link_flit(scenario, fill([mrd(rng), mwr(rng, 4), cpl(rng)]), 3)]
    between = [(flits[0], acked(2)),
               (link_flit(scenario, first, rng.randrange(1024), usage=fmt.USAGE_IDLE), None),
               (link_flit(scenario, first, 3, crc_good=False), naked(2))]
    for middle in between:
        play(scenario, [(flits[0], acked(1)), (flits[1], acked(2)), middle, (flits[2], acked(3))])

    # Two flits held in the buffer while sw_data_ready is low take no slot from each other
    scenario.phase()
    body = bodies(2)
    good = [link_flit(scenario, body[index], index + 1) for index in range(2)]
    for gap in FLIT_GAPS:
        restart_link(scenario)
        scenario.set_ready(READY_DATA, READY_LOW)
        send_expecting(scenario, good[0], acked(1), gap)
        send_expecting(scenario, good[1], acked(2), gap)
        scenario.quiet()
        scenario.read(0x110)
        scenario.set_ready(READY_DATA, READY_HIGH)
        settle(scenario)

    # Forty IDLE flits, forty flits, the same forty again as duplicates, forty more: slots are always freed
    scenario.phase()
    idle = link_flit(scenario, fmt.random_body(rng), 0, usage=fmt.USAGE_IDLE)
    kinds = [(0x40, 0), (0x40, 4), (0x4A, 0), (0x4A, 4)]
    good = [None]
    for sequence in range(1, 81):
        tlp_type, tc = kinds[sequence % 4]
        tlp = make_tlp(rng, tlp_type, length=1 + sequence % 5, tc=tc)
        good.append(link_flit(scenario, fill([tlp]), sequence))
    steps = [(idle, None)] * 40 + [(good[index], acked(index)) for index in range(1, 41)]
    steps += [(good[index], acked(40)) for index in range(1, 41)]
    steps += [(good[index], acked(index)) for index in range(41, 81)]
    play(scenario, steps)

    scenario.write(0x114, 0x0000E000)
    scenario.set_ready(READY_DATA | READY_HEADER, READY_RANDOM)



def checkpoint_after_drops(scenario):
    """Flit 19 ends inside a write with 40 DW to go. A bad flit and the two flits behind it are dropped, and
    the replay follows the last dropped flit at once, so the parser must take the replayed flit from the
    state after the last good one. The bad flit is 20, then 21 with flit 20 good."""
    rng = scenario.rng
    scenario.phase()
    head = [fill([mwr(rng, 4 + index % 8, tc=4 * (index % 2)), mrd(rng)]) for index in range(18)]
    packer = fmt.Packer()
    packer.add(mrd(rng))
    packer.add(cpld(rng, 6, tc=4))
    packer.pad(46 - packer.dword_count())
    for tlp in (mwr(rng, 50), cpld(rng, 10, tc=4), mwr(rng, 30, tc=4), make_tlp(rng, 0x60, length=20), cpld(rng, 25),
                mrd(rng), mwr(rng, 60, tc=4), cpld(rng, 40), mrd(rng)):
        packer.add(tlp)
    tail = packer.take()
    assert len(tail) == 6 and tlp_sizes(tail)[2] == 53
    bodies = head + tail
    for bad in (20, 21):
        good = [None] + [link_flit(scenario, body, sequence) for sequence, body in enumerate(bodies, 1)]
        steps = [(good[sequence], acked(sequence)) for sequence in range(1, bad)]
        steps.append((link_flit(scenario, bodies[bad - 1], bad, crc_good=False), naked(bad - 1)))
        steps += [(good[bad + 1], None), (good[bad + 2], None)]
        steps += [(good[sequence], acked(sequence)) for sequence in range(bad, len(bodies) + 1)]
        play(scenario, steps)


def entry(scenario, tlp_type, dwords, tc):
    data = (fmt.payload_dwords(fmt.decode_dw0(dwords[0])) + 3) // 4
    return dwords, tlp_pair(scenario, tlp_type, tc), data


def tlp_sizes(bodies):
    sizes = []
    remaining = 0
    for body in bodies:
        for dword in body:
            if remaining:
                remaining -= 1
                continue
            if dword >> 24 == 0:
                continue
            size = fmt.tlp_size(fmt.decode_dw0(dword))
            sizes.append(size)
            remaining = size - 1
    return sizes


def run_small(scenario):
    rng = scenario.rng
    start(scenario, control_value(max_payload=1), cap_control=0)
    scenario.set_ready(READY_DATA | READY_HEADER, READY_HIGH)

    # Mix of 22 bytes on average, limited by header credits
    scenario.phase()
    shapes = [(0x03, 0, 3), (0x0A, 0, 3), (0x20, 0, 2), (0x40, 1, 2), (0x4A, 1, 2), (0x30, 0, 1),
              (0x4A, 2, 2), (0x40, 3, 2), (0x60, 2, 2), (0x4A, 4, 2), (0x60, 4, 3), (0x4A, 8, 4)]
    weighted = [(tlp_type, length) for tlp_type, length, weight in shapes for _ in range(weight)]

    def choose(time):
        tlp_type, length = rng.choice(weighted)
        tc = rng.randrange(8)
        dwords = make_tlp(rng, tlp_type, length=max(length, 1), tc=tc)
        return entry(scenario, tlp_type, dwords, tc)

    scenario.figure(FIGURE_DRAIN_START)
    bodies = stream(scenario, choose, 22, give_back=False)
    scenario.quiet()
    scenario.figure(FIGURE_DRAIN_STOP)
    sizes = tlp_sizes(bodies)
    average = 4.0 * sum(sizes) / len(sizes)
    print("small: %d TLPs of %.1f bytes on average" % (len(sizes), average))
    assert 21.0 <= average <= 23.0, average
    scenario.return_consumed()
    scenario.quiet()

    # Sixteen flits of sixteen TLPs; completion credits are raised first so that the burst fits
    scenario.phase()
    for vc in (0, 1):
        scenario.release_all(vc, CLASS_CPL, 16, 0)
    scenario.quiet()
    for _ in range(16):
        posted = [(mwr(rng, 1, tc=0), 4), (make_tlp(rng, 0x30 + rng.randrange(4), tc=4), 4),
                  (mwr(rng, 1, tc=4), 4), (make_tlp(rng, 0x33, tc=0), 4), (mwr(rng, 1, tc=0), 4),
                  (make_tlp(rng, 0x31, tc=4), 4)]
        first_half = [tlp for tlp, _ in posted] + [mrd(rng, tc=0), mrd(rng, tc=4)]
        rng.shuffle(first_half)
        second_half = [mrd(rng, tc=0), mrd(rng, tc=4)] + [cpl(rng, tc=tc) for tc in (0, 4, 0, 4, 0, 4)]
        rng.shuffle(second_half)
        body = fill(first_half, fmt.HALF_DWORDS) + fill(second_half, fmt.TLP_DWORDS - fmt.HALF_DWORDS)
        scenario.send(scenario.payload_flit(body))
    scenario.quiet()
    scenario.check_status()
    scenario.end()


def poisoned(rng, tlp_type, length=1, tc=0, **fields):
    return make_tlp(rng, tlp_type, length=length, tc=tc, poisoned=True, **fields)


def send_tlps(scenario, tlps, closing=True):
    """Packs TLPs (DW lists) into flits and sends them back to back."""
    packer = fmt.Packer()
    for tlp in tlps:
        packer.add(tlp)
    for body in packer.take(finish=closing):
        scenario.send(scenario.payload_flit(body))


def run_errors(scenario):
    rng = scenario.rng
    start(scenario, control_value(messages=0, max_payload=0, vc1=False, tc_map=0x08))
    scenario.set_ready(READY_DATA | READY_HEADER, READY_RANDOM)

    # Reporting off, one header kept
    scenario.phase()
    send_tlps(scenario, [poisoned(rng, 0x40, 4), mrd(rng)])
    scenario.quiet()
    scenario.check_status()
    scenario.phase()
    send_tlps(scenario, [make_tlp(rng, 0x02), mwr(rng, 2)])
    scenario.quiet()
    scenario.check_status()
    scenario.phase()
    scenario.write(0x104, 1 << 12)
    scenario.check_status()
    scenario.write(0x104, 1 << 18)
    scenario.check_status()
    scenario.return_consumed()

    # Reporting on, every correctable error unmasked, ECRC checking and multiple headers
    scenario.write(0x004, control_value(max_payload=0, vc1=False, tc_map=0x08))
    scenario.write(0x114, 0)
    scenario.write(0x118, (1 << 8) | (1 << 10))

    scenario.phase()
    send_tlps(scenario, [poisoned(rng, 0x40, 3), mwr(rng, 5)])
    settle(scenario)

    scenario.phase()
    send_tlps(scenario, [poisoned(rng, 0x44, 1), mrd(rng)])
    settle(scenario)

    scenario.phase()
    send_tlps(scenario, [poisoned(rng, 0x74, 2), poisoned(rng, 0x70, 2), poisoned(rng, 0x4A, 1)])
    settle(scenario)

    scenario.phase()
    send_tlps(scenario, [mwr(rng, 6, ts=1, digest="bad"), make_tlp(rng, 0x44, ts=1, digest="bad"),
                         poisoned(rng, 0x40, 2, ts=1, digest="bad"), mwr(rng, 3, ts=1)])
    settle(scenario)

    # Descriptor indices come round again: an old ECRC result must not stick to a new descriptor
    scenario.phase()
    scenario.set_ready(READY_HEADER, READY_HIGH)
    before = len(scenario.model.header_expected)
    stream(scenario, lambda time: random_tlp(scenario, [0x40, 0x60, 0x4A], rng, max_payload=3, digest_share=0.5,
                                             tc_values=range(3)), 66)
    assert len(scenario.model.header_expected) - before >= 300, len(scenario.model.header_expected) - before
    settle(scenario)
    scenario.set_ready(READY_HEADER, READY_RANDOM)

    long_headers(scenario)
    digest_positions(scenario)

    scenario.phase()
    scenario.write(0x118, 1 << 10)
    send_tlps(scenario, [mwr(rng, 6, ts=1, digest="bad"), cpld(rng, 2, ts=1, digest="bad")])
    settle(scenario)
    scenario.write(0x118, (1 << 8) | (1 << 10))

    scenario.phase()
    scenario.write(0x10C, 0x00062010 | (1 << 12))
    send_tlps(scenario, [poisoned(rng, 0x40, 2)])
    settle(scenario)
    scenario.write(0x10C, 0x00062010)

    scenario.phase()
    scenario.write(0x108, (1 << 12) | (1 << 18))
    send_tlps(scenario, [poisoned(rng, 0x40, 2), make_tlp(rng, 0x1F), mwr(rng, 2)])
    settle(scenario)
    scenario.write(0x108, 0)

    # Each malformed case, logged in TLP order, then popped one by one
    scenario.phase()
    malformed = [[make_tlp(rng, 0x02), make_tlp(rng, 0x21)], [make_tlp(rng, 0x03, length=9, ohc=0b01001)],
                 [make_tlp(rng, 0x20, ts=2), mrd(rng)], [mwr(rng, 33), mwr(rng, 20)],
                 [make_tlp(rng, 0x44, length=2), cpld(rng, 5)], [make_tlp(rng, 0x05, length=0)]]
    for tlps in malformed:
        send_tlps(scenario, tlps)
    scenario.quiet()
    scenario.drain_messages()
    while scenario.model.log:
        scenario.check_status()
        scenario.write(0x104, 1 << scenario.model.log[0][1])
    scenario.check_status()
    scenario.clear_errors()
    scenario.return_consumed()
    scenario.quiet()

    scenario.phase()
    scenario.write(0x10C, 0x00062010 & ~(1 << 18))
    send_tlps(scenario, [make_tlp(rng, 0x1F)])
    settle(scenario)
    scenario.write(0x10C, 0x00062010)

    # Flow control protocol error and receiver overflow
    scenario.phase()
    send_tlps(scenario, [mrd(rng, tc=3), mrd(rng, tc=2)])
    settle(scenario)

    scenario.phase()
    send_tlps(scenario, [mrd(rng, tc=0) for _ in range(33)])
    settle(scenario)

    # Flit check errors
    scenario.phase()
    body = pack(scenario, mixed_chooser(scenario, tc_values=range(3)), 1)[0]
    scenario.send(fmt.flit_bytes(body, fmt.USAGE_RESERVED, scenario.sequence, rng=rng))
    scenario.send(scenario.payload_flit(body))
    settle(scenario)

    scenario.phase()
    body = pack(scenario, mixed_chooser(scenario, tc_values=range(3)), 1)[0]
    scenario.send(fmt.flit_bytes(body, fmt.USAGE_PAYLOAD, scenario.sequence, rng=rng, crc_good=False))
    scenario.send(scenario.payload_flit(body))
    settle(scenario)

    # Each message kind disabled in turn
    scenario.phase()
    for disabled in (1, 2, 4):
        scenario.write(0x004, control_value(messages=7 & ~disabled, max_payload=0, vc1=False, tc_map=0x08))
        body = pack(scenario, mixed_chooser(scenario, tc_values=range(3)), 1)[0]
        scenario.send(fmt.flit_bytes(body, fmt.USAGE_PAYLOAD, scenario.sequence, rng=rng, crc_good=False))
        scenario.send(scenario.payload_flit(body))
        settle(scenario)
        send_tlps(scenario, [poisoned(rng, 0x44, 1)])
        scenario.quiet()
        send_tlps(scenario, [make_tlp(rng, 0x02), mwr(rng, 2)])
        scenario.quiet()
        scenario.drain_messages()
        scenario.check_status()
        scenario.clear_errors()
        scenario.return_consumed()
        scenario.quiet()
    scenario.write(0x004, control_value(max_payload=0, vc1=False, tc_map=0x08))

    # Message order: a correctable error first, then non-fatal, then fatal, all held back
    scenario.phase()
    body = pack(scenario, mixed_chooser(scenario, tc_values=range(3)), 1)[0]
    scenario.send(fmt.flit_bytes(body, fmt.USAGE_PAYLOAD, scenario.sequence, rng=rng, crc_good=False))
    scenario.send(scenario.payload_flit(body))
    scenario.quiet()
    send_tlps(scenario, [poisoned(rng, 0x44, 1)])
    scenario.quiet()
    send_tlps(scenario, [make_tlp(rng, 0x02)])
    settle(scenario)

    # Messages taken at once
    scenario.phase()
    scenario.message_ready(1)
    send_tlps(scenario, [make_tlp(rng, 0x1F), mwr(rng, 1)])
    scenario.quiet()
    scenario.message_ready(0)
    settle(scenario, drain=False)

    # Header log full: 64 poisoned one-DW completions are logged, the next ones overflow
    scenario.phase()
    scenario.write(0x004, control_value(max_payload=0, vc1=True, tc_map=0x02))
    scenario.write(0x114, 1 << 13)
    burst = [poisoned(rng, 0x4A, 1, tc=index % 2) for index in range(64)]
    send_tlps(scenario, burst)
    scenario.quiet()
    scenario.drain_messages()
    scenario.check_status()
    scenario.return_consumed()
    scenario.quiet()
    send_tlps(scenario, [poisoned(rng, 0x4A, 1, tc=0), poisoned(rng, 0x4A, 1, tc=1)])
    scenario.quiet()
    scenario.drain_messages()
    scenario.check_status()
    for _ in range(62):
        scenario.write(0x104, 1 << 12)
    scenario.check_status()
    scenario.write(0x104, 1 << 12)
    scenario.check_status()
    scenario.write(0x104, 1 << 12)
    scenario.check_status()
    scenario.clear_errors()
    scenario.return_consumed()
    scenario.quiet()

    log_order(scenario)

    # Sixteen malformed TLPs in one flit, four events a cycle for four cycles: the staging queue takes the
    # first four, nothing in the next cycle and then one a cycle
    scenario.phase()
    scenario.write(0x114, 0)
    burst = [make_tlp(rng, 0x02) for _ in range(16)]
    send_tlps(scenario, burst)
    scenario.quiet()
    scenario.drain_messages()
    scenario.check_status()

    # The same burst into a log that already holds entries records as many again
    scenario.phase()
    scenario.write(0x110, 1 << 15)
    send_tlps(scenario, burst)
    scenario.quiet()
    scenario.drain_messages()
    scenario.check_status()
    scenario.end()


def log_order(scenario):
    """A flit check DLPE in the same cycle as one to four parser events, behind a staging queue that holds
    0, 2, 3 or 4 entries at the start of that cycle. Malformed TLPs in beat 1 of a payload flit fill the
    staging queue, and those in beat 2 meet the DLPE of the flit with a reserved Flit Usage behind it.
    Messages are taken at once, so every cycle with a fatal event shows as a FATAL message in its own cycle,
    and a DLPE outside the parser events' cycle would add one."""
    rng = scenario.rng
    # Beat 3 of the second flit is at the pins when beat 2 of the first leaves the verdict gate.
    gap = (2 + GATE_RELEASE) - (4 + 3)
    for staged in (0, 2, 3, 4):
        for events in (1, 2, 3, 4):
            scenario.phase()
            scenario.message_ready(1)
            scenario.model.staging_trace = []
            body = ([0] * 16 + fill([make_tlp(rng, 0x02) for _ in range(staged)], 16)
                    + fill([make_tlp(rng, 0x02) for _ in range(events)], 16) + [0] * 11)
            scenario.send(scenario.payload_flit(body))
            reserved = fmt.flit_bytes(fmt.random_body(rng), fmt.USAGE_RESERVED, scenario.sequence, rng=rng)
            scenario.send(reserved, gap_mask=1, gap_length=gap)
            scenario.quiet()
            scenario.message_ready(0)

            met = [entry for entry in scenario.model.staging_trace if RANK_FLIT in entry[2]]
            assert len(met) == 1 and met[0][1:3] == (staged, list(range(events)) + [RANK_FLIT]), \
                "log order case %d/%d: staging %s" % (staged, events, scenario.model.staging_trace)

            for offset in (0x104, 0x110, 0x138):
                scenario.read(offset)
            while scenario.model.log:
                scenario.read(0x118)
                scenario.read(0x120)
                scenario.write(0x104, 1 << scenario.model.log[0][1])
            scenario.clear_errors()
            scenario.quiet()


def long_headers(scenario):
    """Header Log DW4 to DW6 read back with every bit set and clear, for a head taken straight from the staging
    queue (empty log) and for one read back from the log RAM after a removal."""
    rng = scenario.rng
    scenario.phase()

    def logged(ohc, value):
        tlp = poisoned(rng, 0x60, 2, ohc=ohc)
        for index in range(2, fmt.header_dwords(fmt.decode_dw0(tlp[0]))):
            tlp[index] = value
        return tlp

    ones = 0xFFFFFFFF
    for group in ([logged(7, ones), logged(7, 0)], [logged(7, 0), logged(7, ones), logged(3, ones)]):
        send_tlps(scenario, group)
        scenario.quiet()
        scenario.drain_messages()
        for _ in group:
            scenario.check_status()
            scenario.write(0x104, 1 << scenario.model.log[0][1])
        scenario.check_status()
        scenario.clear_errors()
        scenario.return_consumed()
        scenario.quiet()


def digest_positions(scenario):
    """Checked digests ending at every DW of a beat, four to a beat, each position once good and once bad."""
    rng = scenario.rng
    scenario.phase()
    scenario.write(0x108, 1 << 19)
    for offset in range(4):
        for bad_parity in (0, 1):
            packer = fmt.Packer()
            packer.pad(offset)
            index = 0
            while packer.dword_count() + 4 <= fmt.TLP_DWORDS:
                digest = "bad" if index % 2 == bad_parity else "good"
                packer.add(make_tlp(rng, 0x03 if index % 2 else 0x0A, length=1, ts=1, digest=digest))
                index += 1
            for body in packer.take():
                scenario.send(scenario.payload_flit(body))
        scenario.quiet()
        scenario.return_consumed()
        scenario.quiet()
    settle(scenario)
    scenario.write(0x108, 0)


def run_credits(scenario):
    rng = scenario.rng
    start(scenario, control_value(max_payload=5, vc1=True, tc_map=0x02))
    scenario.set_ready(READY_DATA, READY_RANDOM)
    scenario.set_ready(READY_HEADER, READY_HIGH)

    # Releases and updates
    scenario.phase()
    scenario.release(0, CLASS_P, 3, 10)
    scenario.wait(6)
    scenario.release(0, 3, 5, 5)
    scenario.wait(6)
    scenario.release(1, CLASS_NP, 7, 511)
    scenario.wait(6)
    scenario.release(0, CLASS_CPL, 0, 0)
    scenario.wait(6)
    scenario.release(1, CLASS_CPL, 2, 300)
    scenario.quiet()

    # Header overflow
    scenario.phase()
    send_tlps(scenario, [mrd(rng, tc=0) for _ in range(33)])
    settle(scenario)

    # Data overflow, with a TLP of 1024 DW
    scenario.phase()
    send_tlps(scenario, [mwr(rng, 0, tc=0), mwr(rng, 40, tc=0), mwr(rng, 1, tc=0), mrd(rng, tc=0)])
    settle(scenario)

    # A release frees room for one more TLP
    scenario.phase()
    send_tlps(scenario, [mrd(rng, tc=1) for _ in range(39)] + [mrd(rng, tc=1)])
    scenario.quiet()
    scenario.release(1, CLASS_NP, 1, 0)
    scenario.quiet()
    send_tlps(scenario, [mrd(rng, tc=1), mrd(rng, tc=1)])
    settle(scenario)

    # Flow control protocol error
    scenario.phase()
    scenario.write(0x004, control_value(max_payload=5, vc1=False, tc_map=0x02))
    send_tlps(scenario, [mrd(rng, tc=1), cpld(rng, 3, tc=0)])
    settle(scenario)
    scenario.write(0x004, control_value(max_payload=5, vc1=True, tc_map=0x02))

    # Non-posted credits held back while posted and completion traffic flows
    scenario.phase()
    send_tlps(scenario, [mrd(rng, tc=1) for _ in range(32)] + [mrd(rng, tc=0) for _ in range(32)])
    scenario.quiet()

    def choose(time):
        tlp_type = rng.choice([0x40, 0x60, 0x4A, 0x0A, 0x30])
        tc = rng.choice([0, 1])
        length = rng.randrange(1, 40)
        dwords = make_tlp(rng, tlp_type, length=length, tc=tc)
        return entry(scenario, tlp_type, dwords, tc)

    stream(scenario, choose, 150)
    scenario.quiet()
    scenario.check_status()
    counts = scenario.model.credits[(0, CLASS_NP)]
    assert counts["recv_header"][1] == counts["alloc_header"]
    scenario.return_consumed()
    scenario.quiet()
    send_tlps(scenario, [mrd(rng, tc=0), mrd(rng, tc=1)])
    settle(scenario)

    # Updates go round robin: a release of VC0 P in every cycle must not hold back VC1 CPL
    scenario.phase()
    scenario.release(1, CLASS_CPL, 1, 1)
    scenario.command(OP_CREDIT_DEADLINE, (1 << 2) | CLASS_CPL, 12)
    for _ in range(40):
        scenario.release(0, CLASS_P, 0, 1)
    scenario.quiet()
    scenario.end()


def run_stalls(scenario):
    rng = scenario.rng
    start(scenario, control_value(max_payload=2), cap_control=1 << 8)
    scenario.write(0x114, 0)

    # Within the contract: 64 cycles low in every 256, and flits with and without payload
    scenario.phase()
    scenario.set_ready(READY_DATA, READY_PERIODIC, 64, 256)
    scenario.set_ready(READY_HEADER, READY_RANDOM)

    def alternate(index):
        tc = rng.randrange(8)
        if index % 2:
            return [entry(scenario, 0x40, mwr(rng, 40 + rng.randrange(12), tc=tc), tc)]
        return [entry(scenario, 0x03, mrd(rng, tc=tc), tc) for _ in range(3)] + \
            [entry(scenario, 0x0A, cpl(rng, tc=tc), tc) for _ in range(2)]

    flit_stream(scenario, alternate, 300)
    scenario.quiet()

    # Every flit kept, one stall of 64 cycles
    scenario.phase()
    scenario.set_ready(READY_DATA, READY_PERIODIC, 64, 100000)
    scenario.set_ready(READY_HEADER, READY_HIGH)

    def full(index):
        tc = rng.randrange(8)
        return [entry(scenario, 0x4A, cpld(rng, 56, tc=tc), tc)]

    flit_stream(scenario, full, 60)
    scenario.quiet()
    scenario.set_ready(READY_DATA, READY_HIGH)
    settle(scenario, drain=True, status=True)

    # Beyond the contract: sw_data_ready held low until every slot is taken, flits back to back and with
    # 1 and 3 idle cycles between them
    for gap in FLIT_GAPS:
        scenario.phase()
        scenario.set_ready(READY_DATA, READY_LOW)
        raws = []
        for index in range(40):
            tc = (0, 4)[index % 2]
            tlp = mwr(rng, 56, tc=tc) if index % 4 < 2 else cpld(rng, 56, tc=tc)
            raws.append(scenario.payload_flit(fill([tlp])))
        for index, raw in enumerate(raws):
            scenario.send(raw, gap_mask=1 if gap else 0, gap_length=gap, slot_ok=index < 32)
        scenario.quiet()
        scenario.set_ready(READY_DATA, READY_HIGH)
        scenario.quiet()
        for raw in raws[32:]:
            scenario.send(raw)
        settle(scenario)

    east_patterns(scenario)
    scenario.end()


# Ready patterns, bit 0 first: toggling, a single low cycle in four, and lows of one and two cycles
READY_PATTERNS = ((0b01, 2), (0b0111, 4), (0b11001101, 8))


def east_patterns(scenario):
    """Short ready patterns on each east port. Every item must come two cycles after a ready of 1 while
    items wait, and one per cycle once ready stays at 1."""
    rng = scenario.rng

    # sw_data at line rate with payload in every flit, each burst within 60 stalled cycles
    for mask, length in READY_PATTERNS:
        scenario.phase()
        lows = length - bin(mask).count("1")
        pattern_cycles = 60 * length // lows
        gapless = []

        def pattern_on(step, mask=mask, length=length):
            step.set_ready(READY_DATA, READY_PATTERN, mask, length)

        def pattern_off(step):
            step.set_ready(READY_DATA, READY_HIGH)

        def check_on(step):
            gapless.append(step.gapless(PORT_DATA, 0))

        def full(index):
            tc = rng.randrange(8)
            return [entry(scenario, 0x4A, cpld(rng, 56, tc=tc), tc)]

        first = len(scenario.model.data_expected)
        flits = pattern_cycles // 4 + 8
        flit_stream(scenario, full, flits, extra=[(0, pattern_on), (96, check_on), (pattern_cycles, pattern_off)])
        assert len(scenario.model.data_expected) - first == flits
        scenario.patch(gapless[0], 1, len(scenario.model.data_expected))
        settle(scenario, status=False)

    # sw_hdr with 56 descriptors waiting, then ready at 1
    for mask, length in READY_PATTERNS:
        scenario.phase()
        scenario.set_ready(READY_HEADER, READY_LOW)
        for _ in range(4):
            tlps = [mwr(rng, 1, tc=4 * (index % 2)) for index in range(8)]
            tlps += [cpld(rng, 1, tc=4 * (index % 2)) for index in range(6)]
            scenario.send(scenario.payload_flit(fill(tlps)))
        scenario.quiet()
        scenario.set_ready(READY_HEADER, READY_PATTERN, mask, length)
        scenario.gapless(PORT_HEADER, len(scenario.model.header_expected))
        scenario.wait(60)
        scenario.set_ready(READY_HEADER, READY_HIGH)
        scenario.quiet()
        scenario.return_consumed()
        scenario.quiet()

    # sw_msg with all three kinds pending, then ready at 1
    for mask, length in READY_PATTERNS + ((1, 1),):
        scenario.phase()
        body = pack(scenario, mixed_chooser(scenario), 1)[0]
        scenario.send(fmt.flit_bytes(body, fmt.USAGE_PAYLOAD, scenario.sequence, rng=rng, crc_good=False))
        scenario.send(scenario.payload_flit(body))
        scenario.quiet()
        send_tlps(scenario, [poisoned(rng, 0x44, 1)])
        scenario.quiet()
        send_tlps(scenario, [make_tlp(rng, 0x02)])
        scenario.quiet()
        assert len(scenario.model.pending_messages) == 3
        scenario.set_ready(READY_MESSAGE, READY_PATTERN, mask, length)
        scenario.gapless(PORT_MESSAGE, len(scenario.model.message_expected) + 3)
        scenario.drain_messages()
        scenario.quiet()
        scenario.set_ready(READY_MESSAGE, READY_HIGH)
        scenario.check_status()
        scenario.clear_errors()
        scenario.return_consumed()
        scenario.quiet()


def run_resets(scenario):
    rng = scenario.rng
    control = control_value(max_payload=2)
    start(scenario, control, cap_control=1 << 8)
    scenario.set_ready(READY_DATA | READY_HEADER, READY_RANDOM)
    choose = mixed_chooser(scenario)

    # Core reset in the middle of traffic, with an error recorded before it
    scenario.phase()
    send_tlps(scenario, [poisoned(rng, 0x44, 1)])
    scenario.quiet()
    scenario.drain_messages()
    scenario.check_status()
    # An Ack falls due at the second edge after core_rst_n falls, before the reset reaches the logic.
    stream(scenario, choose, 30, give_back=False, enqueue_all=True)
    scenario.wait(63)
    scenario.core_reset_assert(0)

    # Releases sampled while the reset holds the credit check are ignored, up to the fourth edge after
    # core_rst_n rises; the one at the fifth edge counts and sends an update with the advertised totals.
    scenario.wait(4)
    scenario.release(0, CLASS_P, 7, 100, ignored=True)
    scenario.wait(5)
    scenario.core_reset_release(0)
    scenario.wait(3)
    scenario.release(1, CLASS_CPL, 5, 50, ignored=True)
    scenario.release(0, CLASS_NP, 0, 0)
    scenario.quiet()
    scenario.link(1)
    scenario.quiet()
    for offset in (0x004, 0x104, 0x10C, 0x110, 0x114, 0x118, 0x138, 0x11C):
        scenario.read(offset)

    # Traffic from sequence 1
    scenario.phase()
    scenario.write(0x004, control)
    stream(scenario, choose, 12)
    scenario.quiet()

    # Link down and up without a core reset; held data drains afterwards
    scenario.phase()
    send_tlps(scenario, [poisoned(rng, 0x44, 1)])
    scenario.quiet()
    scenario.drain_messages()
    scenario.set_ready(READY_DATA, READY_LOW)
    send_tlps(scenario, [cpld(rng, 50, tc=tc) for tc in range(6)])
    scenario.quiet()
    scenario.link(0)
    scenario.wait(4)
    for raw in [scenario.payload_flit(fill([mwr(rng, 20)])) for _ in range(2)]:
        scenario.send(raw)
    scenario.wait_west()
    scenario.wait(30)
    scenario.link(1)
    scenario.quiet()
    send_tlps(scenario, [cpld(rng, 50, tc=tc) for tc in range(6)])
    scenario.quiet()
    scenario.set_ready(READY_DATA, READY_RANDOM)
    scenario.quiet()
    scenario.check_status()

    # Link down while a flit is half way in: its slot is given back at the next link start
    scenario.phase()
    bodies = pack(scenario, choose, 5)
    raws = [scenario.payload_flit(body) for body in bodies]
    raws.append(scenario.payload_flit(fill([mwr(rng, 30), mrd(rng)])))
    base = max(scenario.now, scenario.west_free)
    for raw in raws[:5]:
        scenario.send(raw)
    scenario.model.set_link(0)
    scenario.send(raws[5])
    scenario.wait_until(base + 4 * 5 + 2)
    scenario.command(OP_LINK, 0)
    scenario.wait(40)
    scenario.link(1)
    scenario.quiet()
    stream(scenario, choose, 6)
    scenario.quiet()

    # Core reset with the link left up
    scenario.phase()
    scenario.core_reset_assert(1)
    scenario.wait(10)
    scenario.core_reset_release(1)
    scenario.quiet()
    scenario.read(0x104)
    scenario.write(0x004, control)
    stream(scenario, choose, 8)
    scenario.quiet()

    # Core reset during a register write, an access while in reset, and one in the first cycle after
    scenario.phase()
    header = scenario.ring_header(RING_WRITE, 0x108)
    scenario.ring_access(header, 0x00001000, 0, flags=0, status=1)
    scenario.wait(2)
    scenario.core_reset_assert(0)
    scenario.ring_wait()
    scenario.ring_access(scenario.ring_header(RING_READ, 0x000), 0, 0, status=1)
    scenario.core_reset_release(0)
    scenario.ring_access(scenario.ring_header(RING_READ, 0x108), 0, 0, flags=RING_ERROR_ALLOWED)
    scenario.ring_wait()
    scenario.read(0x108)
    scenario.wait(40)
    scenario.link(1)
    scenario.quiet()

    # Core reset during a register read
    scenario.phase()
    scenario.write(0x004, control)
    scenario.ring_access(scenario.ring_header(RING_READ, 0x004), 0, 0, flags=0, status=1)
    scenario.wait(8)
    scenario.core_reset_assert(0)
    scenario.ring_wait()
    scenario.core_reset_release(0)
    scenario.ring_access(scenario.ring_header(RING_READ, 0x000), 0, 0x52584331, flags=RING_ERROR_ALLOWED)
    scenario.ring_wait()
    scenario.read(0x004)
    scenario.wait(40)
    scenario.link(1)
    scenario.quiet()
    stream(scenario, choose, 6)
    scenario.quiet()

    # Register writes that reach the core around the end of its reset, one core cycle apart: a write
    # answered OK has taken effect, and one answered with an error has touched nothing
    scenario.phase()
    for lead in range(-3, 7):
        scenario.core_reset_assert(0)
        scenario.wait(10)
        header = scenario.ring_header(RING_WRITE, 0x108)
        if lead < 0:
            scenario.core_reset_release(0)
            scenario.wait(-lead)
        scenario.ring_access(header, 0x00001000, 0, flags=RING_ERROR_ALLOWED)
        if lead >= 0:
            scenario.wait(lead)
            scenario.core_reset_release(0)
        scenario.ring_wait()
        scenario.ring_access(scenario.ring_header(RING_READ, 0x108), 0, 0, flags=RING_BLOCKING | RING_AFTER_WRITE,
                             extra=0x00001000)
    scenario.wait(40)
    scenario.link(1)
    scenario.quiet()

    # Core reset later in a register access: an error, or the access done before the reset
    scenario.phase()
    for delay in (10, 12, 14, 16, 18):
        for kind, offset in ((RING_READ, 0x000), (RING_WRITE, 0x108)):
            scenario.ring_access(scenario.ring_header(kind, offset), 0x00001000, 0x52584331 if kind == RING_READ else 0,
                                 flags=RING_ERROR_ALLOWED)
            scenario.wait(delay)
            scenario.core_reset_assert(0)
            scenario.ring_wait()
            scenario.core_reset_release(0)
            scenario.wait(8)
            scenario.read(0x108)
    scenario.wait(40)
    scenario.link(1)
    scenario.quiet()
    link_drops(scenario)
    descriptors_across_link_event(scenario)
    credits_across_link_event(scenario)
    updates_pending_at_core_reset(scenario)
    scenario.end()


def descriptors_across_link_event(scenario):
    """Two hundred descriptors wait behind a low sw_hdr_ready while the link goes down and up, and the new
    link's partner then uses every credit left. The header queue holds them all, with no Receiver Overflow."""
    rng = scenario.rng
    scenario.phase()
    scenario.write(0x004, control_value(messages=0, max_payload=0, vc1=True, tc_map=0xF0))
    scenario.set_ready(READY_HEADER, READY_LOW)
    first = len(scenario.model.header_expected)

    def batch(posted, non_posted, completions):
        tlps = []
        for tc in (0, 4):
            tlps += [mwr(rng, 1, tc=tc) for _ in range(posted)] + [mrd(rng, tc=tc) for _ in range(non_posted)]
            tlps += [cpld(rng, 1, tc=tc) for _ in range(completions)]
        rng.shuffle(tlps)
        send_tlps(scenario, tlps)

    batch(44, 28, 28)
    scenario.quiet()
    restart_link(scenario)
    for vc in (0, 1):
        for tlp_class in (CLASS_P, CLASS_NP, CLASS_CPL):
            assert scenario.model.credits_available(vc, tlp_class)[0] == 4
    batch(4, 4, 4)
    scenario.quiet()
    scenario.set_ready(READY_HEADER, READY_HIGH)
    scenario.quiet()
    assert len(scenario.model.header_expected) - first == 224
    assert scenario.model.error_counts.get("unc17", 0) == 0
    scenario.check_status()
    scenario.return_consumed()
    scenario.quiet()
    scenario.write(0x004, 0)


def link_drops(scenario):
    """The shortest link drop just after a flit that ends with a checked digest, and drops that cut a TLP:
    an MWr whose payload runs into the next flit, with and without a digest, and a header waiting for its
    last DWs. A cut TLP sends no descriptor and takes no credits, so the first updates of the new link show
    only the TLPs that ended."""
    rng = scenario.rng
    scenario.write(0x118, 1 << 8)

    # dl_link_up falls after the flit check sampled it high at the first two edges after the last beat,
    # since the flit check drops a flit whose verdict pipeline sees the link down.
    def drop(low_cycles):
        scenario.wait_west()
        scenario.wait(2)
        scenario.link(0)
        scenario.wait(low_cycles)
        scenario.link(1)
        scenario.quiet()

    # Down for exactly 32 cycles; the last TLP ends at DW 58 with a bad digest
    scenario.phase()
    send_tlps(scenario, [mwr(rng, 20), cpld(rng, 8, tc=1)])
    head = mrd(rng) + cpld(rng, 8, ts=1)
    tail = mwr(rng, 24, ts=1, digest="bad")
    scenario.send(scenario.payload_flit(head + [0] * (fmt.TLP_DWORDS - len(head) - len(tail)) + tail))
    drop(32)
    send_tlps(scenario, [mwr(rng, 8), cpld(rng, 4)])
    settle(scenario)

    # Cut TLPs: payload into the next flit without and with a digest, and a 4-DW header with two DWs to come
    for start, tlp in ((50, mwr(rng, 32)), (47, mwr(rng, 32, ts=1)), (57, make_tlp(rng, 0x60, length=4))):
        scenario.phase()
        packer = fmt.Packer()
        packer.add(mrd(rng))
        packer.add(cpld(rng, 4))
        packer.pad(start - packer.dword_count())
        packer.add(tlp)
        packer.add(mrd(rng))
        cut = packer.take()[0]
        scenario.send(scenario.payload_flit(cut))
        drop(40)
        send_tlps(scenario, [mwr(rng, 8), cpld(rng, 4)])
        settle(scenario)
    scenario.write(0x118, 0)


def credits_across_link_event(scenario):
    """Twenty posted writes taken east but not released when the link goes down and up. The new link starts
    with the advertised credits less theirs, and once the core has released them and the new link's TLPs,
    exactly the advertised credits are free again."""
    rng = scenario.rng
    scenario.phase()
    scenario.set_ready(READY_DATA | READY_HEADER, READY_HIGH)
    scenario.command(OP_OWNED, 1)
    assert scenario.model.credits_available(0, CLASS_P) == (48, 256)
    send_tlps(scenario, [mwr(rng, 8, tc=0) for _ in range(20)])
    scenario.quiet()
    restart_link(scenario)
    assert scenario.model.credit_expected[-6] == (0, CLASS_P, 28, 216, True)

    # Up to the new limit: 27 writes of 32 DW and a message take 28 header and 216 data credits
    send_tlps(scenario, [mwr(rng, 32, tc=0) for _ in range(27)] + [make_tlp(rng, 0x30, tc=0)])
    scenario.quiet()
    scenario.check_status()
    assert scenario.model.credits_available(0, CLASS_P) == (0, 0)

    # One more overflows
    send_tlps(scenario, [make_tlp(rng, 0x30, tc=0)])
    scenario.quiet()
    assert scenario.model.error_counts.get("unc17") == 1
    scenario.check_status()
    scenario.clear_errors()

    # The old twenty are released first, then the new link's TLPs
    scenario.release_all(0, CLASS_P, 20, 40)
    scenario.quiet()
    scenario.return_consumed()
    scenario.quiet()
    assert scenario.model.credits_available(0, CLASS_P) == (48, 256)

    # Exactly the advertised credits: 32 writes of 32 DW and 15 messages fit, a write of one DW more overflows
    # on data, a sixteenth message still fits and a seventeenth overflows on headers
    send_tlps(scenario, [mwr(rng, 32, tc=0) for _ in range(32)] + [make_tlp(rng, 0x30, tc=0) for _ in range(15)])
    scenario.quiet()
    scenario.check_status()
    send_tlps(scenario, [mwr(rng, 1, tc=0), cpld(rng, 4, tc=0)])
    scenario.quiet()
    assert scenario.model.error_counts.get("unc17") == 2
    scenario.check_status()
    scenario.clear_errors()
    for count in (2, 3):
        send_tlps(scenario, [make_tlp(rng, 0x30, tc=0)])
        scenario.quiet()
        assert scenario.model.error_counts.get("unc17") == count
    scenario.check_status()
    scenario.clear_errors()
    scenario.return_consumed()
    scenario.quiet()
    scenario.command(OP_OWNED, 0)


def updates_pending_at_core_reset(scenario):
    """Releases of all six classes on the last cycles before the core reset takes hold. An update still pending
    at the second edge after core_rst_n falls must not go out, and the new link gets only its six initial
    updates."""
    rng = scenario.rng
    scenario.phase()
    scenario.write(0x004, control_value(max_payload=2))
    send_tlps(scenario, [tlp for tc in (0, 4) for tlp in (mwr(rng, 6, tc=tc), mrd(rng, tc=tc), cpld(rng, 10, tc=tc))])
    scenario.quiet()
    releases = []
    for vc in (0, 1):
        for tlp_class in (CLASS_P, CLASS_NP, CLASS_CPL):
            header, data = scenario.model.credits_received(vc, tlp_class)
            returned = scenario.returned.get((vc, tlp_class), [0, 0])
            assert 1 <= header - returned[0] <= 7 and data - returned[1] <= 511
            releases.append((vc, tlp_class, header - returned[0], data - returned[1]))

    # The first four are sampled up to the edge before core_rst_n falls, so their updates leave by the second
    # edge after it. The last two are sampled at the first and second edges after it, so a pending flag and a
    # release in the credit check meet the reset, and neither may send an update.
    for vc, tlp_class, header, data in releases[:4]:
        scenario.release(vc, tlp_class, header, data)
    scenario.core_reset_assert(0)
    for vc, tlp_class, header, data in releases[4:]:
        scenario.release(vc, tlp_class, header, data, ignored=True)
    scenario.wait(20)
    scenario.core_reset_release(0)
    scenario.wait(40)
    scenario.link(1)
    scenario.quiet()
    assert scenario.model.credit_expected[-6:] == [(vc, tlp_class, header, data, True) for vc in (0, 1)
                                                   for tlp_class, (header, data) in ADVERTISED.items()]


def run_ringreset(scenario):
    rng = scenario.rng
    start(scenario, control_value(max_payload=2), cap_control=1 << 8)
    # The switch core's releases are timed from arrival, so sw_hdr must drain at once to keep the
    # header queue within the credits.
    scenario.set_ready(READY_DATA, READY_RANDOM)
    scenario.set_ready(READY_HEADER, READY_HIGH)
    choose = mixed_chooser(scenario)

    # Ring reset during a read and during a write while the core carries traffic
    scenario.phase()

    def read_cut(step):
        step.ring_access(step.ring_header(RING_READ, 0x10C), 0, 0x00062010, flags=RING_RESPONSE_OPTIONAL)

    def write_cut(step):
        step.ring_access(step.ring_header(RING_WRITE, 0x108), 0x00001000, 0, flags=RING_RESPONSE_OPTIONAL)

    def ring_down(step):
        step.ring_reset(1)

    def ring_up_and_read(step):
        step.ring_reset(0)
        step.ring_access(step.ring_header(RING_READ, 0x000), 0, 0x52584331,
                         flags=RING_RESPONSE_OPTIONAL | RING_NO_RESPONSE)

    def read_again(step):
        step.ring_access(step.ring_header(RING_READ, 0x10C), 0, 0x00062010, flags=0)

    extra = [(100, read_cut), (104, ring_down), (130, ring_up_and_read), (300, read_again),
             (500, write_cut), (506, ring_down), (520, ring_up_and_read), (700, read_again)]
    stream(scenario, choose, 220, extra=extra)
    scenario.quiet()
    scenario.ring_wait()
    scenario.read(0x108, expected=0, alternative=0x00001000)
    scenario.write(0x108, 0)
    scenario.check_status()

    # Ring reset in the middle of pass-through traffic
    scenario.phase()
    scenario.command(OP_RING_TRAFFIC, 120, 10)
    scenario.wait(150)
    scenario.ring_reset(1)
    scenario.wait(20)
    scenario.ring_reset(0)
    scenario.wait(10)
    scenario.command(OP_RING_TRAFFIC, 60, 10)
    scenario.wait(300)
    scenario.read(0x000)

    # The first ring words after a reset: a packet that meets one of the first four rising edges is lost
    scenario.phase()
    for probe in (1, 2, 3, 4, 5, 6, 4, 5):
        scenario.ring_reset(1)
        scenario.wait(12)
        scenario.ring_reset(0, probe=probe)
        scenario.wait(30)
    scenario.read(0x000)

    # Requests to this node at the fourth edge after the release are lost, at the fifth they are served
    scenario.phase()
    lost = RING_RESPONSE_OPTIONAL | RING_NO_RESPONSE
    for edge in (4, 5):
        for kind, offset, value in ((RING_READ, 0x10C, 0), (RING_WRITE, 0x108, 0x00001000 * edge)):
            scenario.ring_reset(1)
            scenario.wait(12)
            scenario.ring_reset(0, access_edge=edge)
            if kind == RING_WRITE and edge == 5:
                scenario.model.write(offset, value)
            expected = scenario.model.read(offset) if kind == RING_READ else 0
            scenario.ring_access(scenario.ring_header(kind, offset), value, expected,
                                 flags=lost if edge == 4 else RING_BLOCKING)
            scenario.ring_wait()
            scenario.read(offset)
    scenario.write(0x108, 0)
    scenario.end()


def run_ring(scenario):
    start(scenario)

    # Reset values, unimplemented offsets and the ignored low offset bits
    scenario.phase()
    for offset in [0x000, 0x004] + list(range(0x100, 0x13C, 4)) + [0x008, 0x0FC, 0x13C, 0x200, 0xFFC, 0x003, 0x105]:
        scenario.read(offset)

    # Writable bits, read-only registers and write-one-to-clear status
    scenario.phase()
    for offset, values in ((0x004, (0xFFFFFFFF, 0x00A50123, 0)), (0x108, (0xFFFFFFFF, 0)),
                           (0x10C, (0xFFFFFFFF, 0, 0x00062010)), (0x114, (0xFFFFFFFF, 0, 0x0000E000)),
                           (0x118, (0xFFFFFFFF, 0x00000280))):
        for value in values:
            scenario.write(offset, value)
            scenario.read(offset)
    for offset in (0x000, 0x100, 0x11C, 0x138, 0x104, 0x110):
        scenario.write(offset, 0xFFFFFFFF)
        scenario.read(offset)
    scenario.write(0x006, 0x00030005)
    scenario.read(0x004)
    scenario.write(0x004, 0)

    # Pass-through traffic with requests to this node in the middle
    scenario.phase()
    scenario.command(OP_RING_TRAFFIC, 300, 30)
    scenario.wait(40)
    for offset, value in ((0x004, 0x00120101), (0x108, 0x00040000), (0x114, 0x00008000)):
        scenario.write(offset, value)
        scenario.read(offset)
        scenario.read(0x000)
    scenario.ring_access(scenario.ring_header(RING_READ, 0x10C), 0, scenario.model.read(0x10C),
                         flags=RING_BLOCKING | RING_TWICE)
    scenario.ring_access(scenario.ring_header(RING_WRITE, 0x108), 0x00001010, 0,
                         flags=RING_BLOCKING | RING_TWICE)
    scenario.model.write(0x108, 0x00001010)
    scenario.read(0x108)
    scenario.command(OP_RING_TRAFFIC, 200, 3)
    scenario.wait(20)
    scenario.read(0x004)
    scenario.wait(600)
    scenario.end()


# ECRC run

ECRC_CHECK_ENABLE = 1 << 8
MULTIPLE_HEADER_ENABLE = 1 << 10
COR_MASK_ADVISORY_OPEN = 0x0000C000

KIND_CHECKED = "checked"
KIND_PLAIN = "plain"
KIND_POISONED = "poisoned"
KIND_POISONED_CHECKED = "poisoned checked"
KIND_MALFORMED = "malformed"
KIND_OVERSIZED = "oversized"
KIND_FCPE = "fcpe"
KIND_OVERFLOW = "overflow"

GOOD = "good"
BAD = "bad"

# Types by header base, without and with data. The last of each row is terminated at this port.
NO_DATA_TYPES = {3: (0x03, 0x0A, 0x05, 0x04), 4: (0x20, 0x30, 0x32, 0x34)}
DATA_TYPES = {3: (0x40, 0x4A, 0x45, 0x44), 4: (0x60, 0x70, 0x73, 0x74)}
UNKNOWN_TYPES = {3: (0x02, 0x42), 4: (0x21, 0x61)}
OHC_CHOICES = (0, 1, 3, 7)

# Shortest TLP of each kind in DW
MIN_SIZE = {KIND_CHECKED: 4, KIND_PLAIN: 4, KIND_POISONED: 4, KIND_POISONED_CHECKED: 5, KIND_MALFORMED: 4,
            KIND_FCPE: 4, KIND_OVERFLOW: 5}


def beat_start(flit, beat):
    return flit * fmt.TLP_DWORDS + 16 * beat


def beat_length(beat):
    return 16 if beat < 3 else fmt.TLP_DWORDS - 48


def locate(position):
    flit, offset = divmod(position, fmt.TLP_DWORDS)
    beat = min(offset // 16, 3)
    return flit, beat, offset - 16 * beat


def beat_number(position):
    flit, beat, _ = locate(position)
    return 4 * flit + beat


def tlp_shapes(size, kind, max_payload):
    """(type, ohc, ts, length) of every TLP of kind that is size DW long."""
    shapes = []
    for base in (3, 4):
        for ohc in OHC_CHOICES:
            header = base + bin(ohc).count("1")
            if kind == KIND_MALFORMED:
                variants = [(UNKNOWN_TYPES[base], ohc, 1), (DATA_TYPES[base][:2], ohc, 2),
                            (NO_DATA_TYPES[base][:2], ohc, 3), (NO_DATA_TYPES[base][:2], ohc | 8, 1)]
            elif kind in (KIND_PLAIN, KIND_POISONED):
                variants = [(NO_DATA_TYPES[base] + DATA_TYPES[base], ohc, 0)]
            else:
                variants = [(NO_DATA_TYPES[base] + DATA_TYPES[base], ohc, 1)]
            for types, ohc_field, ts in variants:
                rest = size - header - (1 if ts == 1 else 0)
                for tlp_type in types:
                    with_data = fmt.has_data(tlp_type)
                    if kind in (KIND_POISONED, KIND_POISONED_CHECKED, KIND_OVERSIZED, KIND_OVERFLOW) and not with_data:
                        continue
                    if not with_data:
                        if rest == 0:
                            shapes.append((tlp_type, ohc_field, ts, 1 if tlp_type in fmt.CONFIG_TYPES else None))
                        continue
                    if tlp_type in fmt.CONFIG_TYPES:
                        if rest == 1 and kind not in (KIND_OVERSIZED, KIND_OVERFLOW):
                            shapes.append((tlp_type, ohc_field, ts, 1))
                        continue
                    if kind == KIND_OVERSIZED:
                        if max_payload < rest <= 1023:
                            shapes.append((tlp_type, ohc_field, ts, rest))
                    elif 1 <= rest <= max_payload:
                        shapes.append((tlp_type, ohc_field, ts, rest))
    return shapes


class DigestStream:
    """TLP DWs laid out across flits, each TLP placed so that its last DW lands where asked, within the
    credits that the partner holds."""

    def __init__(self, scenario, max_payload):
        self.rng = scenario.rng
        self.model = scenario.model
        self.max_payload = max_payload
        self.dwords = []
        self.placed = []
        self.free = {(vc, tlp_class): list(self.model.credits_available(vc, tlp_class))
                     for vc in (0, 1) for tlp_class in (CLASS_P, CLASS_NP, CLASS_CPL)}

    def position(self):
        return len(self.dwords)

    def pad(self, position):
        assert position >= len(self.dwords), (position, len(self.dwords))
        self.dwords.extend([0] * (position - len(self.dwords)))

    def traffic_classes(self, vc):
        return [tc for tc in range(8) if (self.model.tc_map() >> tc) & 1 == vc]

    def choices(self, size, kind, classes, min_header, with_data):
        vcs = (0, 1) if self.model.vc1_enabled() else (0,)
        found = []
        for tlp_type, ohc, ts, length in tlp_shapes(size, kind, self.max_payload):
            if fmt.base_dwords(tlp_type) + bin(ohc & 7).count("1") < min_header:
                continue
            if with_data and not fmt.has_data(tlp_type):
                continue
            if kind in (KIND_MALFORMED, KIND_OVERSIZED):
                found.append((tlp_type, ohc, ts, length, self.rng.randrange(8), None, 0))
                continue
            if kind == KIND_FCPE:
                assert not self.model.vc1_enabled()
                found.append((tlp_type, ohc, ts, length, self.rng.choice(self.traffic_classes(1)), None, 0))
                continue
            tlp_class = fmt.TYPE_TABLE[tlp_type][0]
            if classes is not None and tlp_class not in classes:
                continue
            data = (length + 3) // 4 if fmt.has_data(tlp_type) else 0
            for vc in vcs:
                header_free, data_free = self.free[(vc, tlp_class)]
                if kind == KIND_OVERFLOW:
                    if header_free < 1 or data_free < data:
                        found.append((tlp_type, ohc, ts, length, self.rng.choice(self.traffic_classes(vc)), None, 0))
                elif header_free >= 1 and data_free >= data:
                    found.append((tlp_type, ohc, ts, length, self.rng.choice(self.traffic_classes(vc)),
                                  (vc, tlp_class), data))
        return found

    def place(self, end, kind, digest, earliest=None, latest=None, order="early", classes=None, min_header=0,
              with_data=False):
        """One TLP of kind whose last DW is end, starting between earliest and latest (NOP TLPs before it)."""
        earliest = self.position() if earliest is None else max(earliest, self.position())
        latest = earliest if latest is None else latest
        starts = list(range(earliest, latest + 1))
        if order == "random":
            self.rng.shuffle(starts)
        for start in starts:
            found = self.choices(end - start + 1, kind, classes, min_header, with_data)
            if not found:
                continue
            tlp_type, ohc, ts, length, tc, pair, data = self.rng.choice(found)
            if pair is not None:
                self.free[pair][0] -= 1
                self.free[pair][1] -= data
            if length is None:
                length = self.rng.randrange(1, 1024)
            poisoned = kind in (KIND_POISONED, KIND_POISONED_CHECKED)
            dwords = make_tlp(self.rng, tlp_type, length=length, tc=tc, ohc=ohc, ts=ts, poisoned=poisoned,
                              digest=digest)
            self.pad(start)
            self.dwords.extend(dwords)
            self.placed.append((start, end, kind, digest))
            return
        raise GenError("no %s TLP ends at DW %d when it starts at DW %d to %d" % (kind, end, earliest, latest))

    def take(self):
        """The flit bodies laid out so far, closed with NOP TLPs. They must keep the packing rule."""
        self.pad(-(-len(self.dwords) // fmt.TLP_DWORDS) * fmt.TLP_DWORDS)
        bodies = [self.dwords[start:start + fmt.TLP_DWORDS] for start in range(0, len(self.dwords), fmt.TLP_DWORDS)]
        tlps = walk_tlps(bodies)
        assert [(start, end) for start, end, _ in tlps] == [(start, end) for start, end, _, _ in self.placed]
        for flit in range(len(bodies)):
            for half in (0, 1):
                first = flit * fmt.TLP_DWORDS + half * fmt.HALF_DWORDS
                last = flit * fmt.TLP_DWORDS + (fmt.HALF_DWORDS if half == 0 else fmt.TLP_DWORDS) - 1
                starts = sum(1 for start, _, _ in tlps if first <= start <= last)
                carried = sum(1 for start, end, _ in tlps if start < first <= end)
                assert starts + carried <= fmt.MAX_STARTS_PER_HALF, (flit, half, starts, carried)
        self.dwords = []
        self.placed = []
        return bodies


def walk_tlps(bodies):
    """(first DW, last DW, DWs) of every TLP but NOP TLPs, in stream positions."""
    stream = [dword for body in bodies for dword in body]
    tlps = []
    position = 0
    while position < len(stream):
        if stream[position] >> 24 == 0:
            position += 1
            continue
        size = fmt.tlp_size(fmt.decode_dw0(stream[position]))
        tlps.append((position, position + size - 1, stream[position:position + size]))
        position += size
    return tlps


def digest_bins(bodies):
    """Where the digests of the flits fall: (own or open, beat, DW in the beat, good) for every TLP with TS = 001."""
    bins = set()
    for start, end, dwords in walk_tlps(bodies):
        if fmt.decode_dw0(dwords[0])["ts"] != 1:
            continue
        flit, beat, offset = locate(end)
        same = locate(start)[:2] == (flit, beat)
        bins.add(("own" if same else "open", beat, offset, dwords[-1] == ecrc_digest(dwords[:-1])))
    return bins


def lay(stream, specs):
    """Beat by beat: own TLPs (offset of the last DW, kind, digest) that start and end in the beat, then an
    opener (beats ahead, offset, kind, digest) that runs into a later beat. Beats that an opener spans hold
    nothing of their own."""
    for index, spec in enumerate(specs):
        flit, beat = divmod(index, 4)
        base = beat_start(flit, beat)
        length = beat_length(beat)
        if stream.position() >= base + length:
            assert not spec.get("owns") and not spec.get("opener"), index
            continue
        stream.pad(max(base, stream.position()))
        for offset, kind, digest in spec.get("owns", []):
            stream.place(base + offset, kind, digest, latest=base + offset - 2, with_data=spec.get("with_data", False))
        opener = spec.get("opener")
        if opener:
            ahead, offset, kind, digest = opener
            flit_to, beat_to = divmod(index + ahead, 4)
            stream.place(beat_start(flit_to, beat_to) + offset, kind, digest, latest=base + length - 1,
                         order=spec.get("order", "random"), min_header=spec.get("min_header", 0))


def sweep_specs(rng, flits, open_plan, own_plan, own_limit=2):
    """Beat specs of flits back to back in which every beat ends the TLP left open by the beat before, at the
    next compatible (offset, digest) of open_plan[beat], puts up to own_limit own digests on entries of own_plan,
    and opens a TLP for the next beat. The first beat starts fresh and the last one leaves nothing open. Entries
    used are removed from the plans."""
    beats = [beat for _ in range(flits) for beat in range(4)]
    opens = [None] * len(beats)
    for index in range(1, len(beats)):
        beat = beats[index]
        previous = opens[index - 1]
        previous_length = beat_length(beats[index - 1])
        if previous is not None and previous[0] >= previous_length - 1:
            continue
        lowest = 0 if previous is None else previous[0] - previous_length + 4
        for entry in open_plan[beat]:
            if entry[0] >= lowest:
                open_plan[beat].remove(entry)
                opens[index] = entry
                break
    specs = []
    for index, beat in enumerate(beats):
        length = beat_length(beat)
        current = 0 if opens[index] is None else opens[index][0] + 1
        following = opens[index + 1] if index + 1 < len(beats) else None
        limit = length - 1 if following is None else min(length - 2, length + following[0] - 4)
        owns = []
        while len(owns) < own_limit:
            options = [entry for entry in own_plan if entry[0] == beat and current + 3 <= entry[1] <= limit]
            if not options:
                break
            entry = rng.choice(options)
            own_plan.remove(entry)
            owns.append((entry[1], KIND_CHECKED, entry[2]))
            current = entry[1] + 1
        spec = {"owns": sorted(owns)}
        if following is not None:
            spec["opener"] = (1, following[0], KIND_CHECKED, following[1])
        specs.append(spec)
    return specs


def send_bodies(scenario, bodies, gaps=None, drops=None):
    """Sends flit bodies back to back as consecutive payload flits. gaps maps a flit to (gap mask, gap length),
    and drops maps a flit to the flits that go in front of it and are not accepted."""
    gaps = gaps or {}
    drops = drops or {}
    for index, body in enumerate(bodies):
        for raw in drops.get(index, []):
            scenario.send(raw)
        gap_mask, gap_length = gaps.get(index, (0, 0))
        scenario.send(scenario.payload_flit(body), gap_mask=gap_mask, gap_length=gap_length)


def settle_credits(scenario):
    scenario.quiet()
    scenario.drain_messages()
    scenario.return_consumed()
    scenario.quiet()


def run_ecrc(scenario):
    start(scenario, control_value(max_payload=2, vc1=True, tc_map=0xF0), cap_control=ECRC_CHECK_ENABLE)
    scenario.write(0x114, COR_MASK_ADVISORY_OPEN)
    scenario.set_ready(READY_DATA | READY_HEADER, READY_HIGH)

    digest_sweep(scenario)
    scenario.read(0x104)
    scenario.read(0x110)
    four_digests(scenario)
    long_digests(scenario)
    valid_gaps(scenario)
    split_across_drops(scenario)
    enable_toggle(scenario)

    # VC1 off and TC 7 on VC1 for FCPE, Max Payload Size 128 bytes for oversized TLPs
    scenario.phase()
    scenario.write(0x004, control_value(max_payload=0, vc1=False, tc_map=0x80))
    mixed_beats(scenario)
    overflow_then_checked(scenario)
    scenario.check_status()
    scenario.end()


def digest_sweep(scenario):
    """Checked digests at every DW of every beat, once good and once bad, both for TLPs that start in the beat and
    for TLPs open from the beat before."""
    rng = scenario.rng
    wanted = set()
    for beat in range(4):
        for offset in range(beat_length(beat)):
            for good in (True, False):
                wanted.add(("open", beat, offset, good))
                if offset >= 3:
                    wanted.add(("own", beat, offset, good))
    open_plan = {beat: [(offset, digest) for offset in range(beat_length(beat)) for digest in (GOOD, BAD)]
                 for beat in range(4)}
    own_plan = [(beat, offset, digest) for beat in range(4) for offset in range(3, beat_length(beat))
                for digest in (GOOD, BAD)]
    for beat in range(4):
        rng.shuffle(open_plan[beat])
    seen = set()

    # Open digests, with own digests between them
    while any(open_plan.values()):
        scenario.phase()
        stream = DigestStream(scenario, 128)
        lay(stream, sweep_specs(rng, 11, open_plan, own_plan))
        bodies = stream.take()
        seen |= digest_bins(bodies)
        send_bodies(scenario, bodies)
        settle_credits(scenario)

    missing = wanted - seen
    assert not missing, sorted(missing)


def four_digests(scenario):
    """Four own digests in a beat, and beats in which the open TLP's digest comes first and three own ones follow,
    with the bad digests at each rank."""
    scenario.phase()
    patterns = [(BAD, GOOD, GOOD, GOOD), (GOOD, BAD, GOOD, GOOD), (GOOD, GOOD, BAD, GOOD), (GOOD, GOOD, GOOD, BAD),
                (BAD, BAD, BAD, BAD), (GOOD, GOOD, GOOD, GOOD), (BAD, GOOD, BAD, GOOD), (GOOD, BAD, GOOD, BAD)]
    turn = itertools.cycle(patterns)

    def owns(offsets, pattern):
        return [(offset, KIND_CHECKED, digest) for offset, digest in zip(offsets, pattern)]

    specs = []
    for _ in range(3):
        specs += [{"owns": owns((3, 7, 11, 15), next(turn))} for _ in range(3)]
        specs.append({"owns": owns((3, 10), next(turn))})

    # Beat 0 opens a TLP for beat 1, and so on. A start at DW 13 of a beat ends at DW 0 to 2 of the next.
    for offsets in ((0, 0, 0), (1, 1, 1), (2, 2, 2), (0, 1, 2), (3,)):
        pattern = next(turn)
        following = next(turn)
        specs.append({"owns": owns((3, 7, 11), pattern), "opener": (1, offsets[0], KIND_CHECKED, following[0]),
                      "order": "early"})
        for beat, offset in enumerate(offsets, 1):
            pattern = following
            spec = {"owns": owns([offset + 4 * rank for rank in (1, 2, 3) if offset + 4 * rank < beat_length(beat)],
                                 pattern[1:])}
            if beat < len(offsets):
                following = next(turn)
                spec.update(opener=(1, offsets[beat], KIND_CHECKED, following[0]), order="early")
            specs.append(spec)
        if len(offsets) == 1:
            specs += [{"owns": owns((3, 7, 11, 15), next(turn))}, {"owns": owns((3, 10), next(turn))}]
    stream = DigestStream(scenario, 128)
    lay(stream, specs)
    send_bodies(scenario, stream.take())
    settle_credits(scenario)


def long_digests(scenario):
    """Checked TLPs open over two to five beats, ending at every DW of every beat with a good and with a bad
    digest. Each starts in the beat where the one before ends, so they cross flit boundaries and whole beats 3."""
    rng = scenario.rng
    plan = [(beat, offset, digest) for beat in range(4) for offset in range(beat_length(beat))
            for digest in (GOOD, BAD)]
    rng.shuffle(plan)
    seen = set()
    while plan:
        scenario.phase()
        stream = DigestStream(scenario, 128)

        # A chunk ends while the partner still holds data credits for the longest TLP.
        while plan and sum(stream.free[pair][1] for pair in stream.free if pair[1] != CLASS_NP) > 200:
            beat_to, offset, digest = plan.pop()
            current = beat_number(stream.position())
            target = current + 2 + (beat_to - current - 2) % 4
            stream.place(beat_start(target // 4, beat_to) + offset, KIND_CHECKED, digest,
                         latest=beat_start(current // 4, current % 4) + beat_length(current % 4) - 1,
                         classes=(CLASS_P, CLASS_CPL))
        bodies = stream.take()
        for start, end, dwords in walk_tlps(bodies):
            if beat_number(end) - beat_number(start) >= 2:
                seen.add(locate(end)[1:] + (dwords[-1] == ecrc_digest(dwords[:-1]),))
        send_bodies(scenario, bodies)
        settle_credits(scenario)
    missing = {(beat, offset, good) for beat in range(4) for offset in range(beat_length(beat))
               for good in (True, False)} - seen
    assert not missing, sorted(missing)


def valid_gaps(scenario):
    """Valid drops for 1 to 5 cycles between the beats of a flit while checked TLPs run across those beats, so the
    beats ahead of a gap wait at the verdict gate."""
    rng = scenario.rng
    scenario.phase()
    masks = (0b1000, 0b0100, 0b0010, 0b1110, 0b0110, 0b1010)
    flit_count = 15
    gaps = {index: (masks[index % len(masks)], 1 + index % 5) for index in range(flit_count)}
    open_plan = {beat: [(rng.randrange(beat_length(beat)), rng.choice((GOOD, BAD))) for _ in range(4 * flit_count)]
                 for beat in range(4)}
    own_plan = [(beat, offset, digest) for beat in range(4) for offset in range(3, beat_length(beat))
                for digest in (GOOD, BAD)]
    stream = DigestStream(scenario, 128)
    lay(stream, sweep_specs(rng, flit_count, open_plan, own_plan))
    send_bodies(scenario, stream.take(), gaps=gaps)
    settle_credits(scenario)


def corrupted(scenario, raw):
    """The flit again with a bad CRC, as the link can deliver it ahead of its replay."""
    body = [int.from_bytes(raw[4 * index:4 * index + 4], "big") for index in range(fmt.TLP_DWORDS)]
    return fmt.flit_bytes(body, fmt.USAGE_PAYLOAD, ((raw[236] & 3) << 8) | raw[237], raw[238] >> 6,
                          ((raw[238] & 3) << 8) | raw[239], rng=scenario.rng, crc_good=False)


def garbage(scenario, raw):
    """A bad-CRC flit with the sequence number of raw and a 3-DW TLP start at every third DW."""
    body = fill([three_dword(scenario.rng) for _ in range(19)])
    return fmt.flit_bytes(body, fmt.USAGE_PAYLOAD, ((raw[236] & 3) << 8) | raw[237], rng=scenario.rng,
                          crc_good=False)


def split_across_drops(scenario):
    """Checked TLPs split across accepted flits with dropped flits between the parts: payload split with a bad
    flit, an idle flit, a duplicate and a flit ahead before the replay, then headers that run from beat 3 of one
    accepted flit into the next with bad and idle flits between."""
    rng = scenario.rng

    # Payload split over flits 0 to 1 and 1 to 2
    for first, second in ((GOOD, BAD), (BAD, GOOD)):
        scenario.phase()
        stream = DigestStream(scenario, 128)
        specs = [{"owns": [(3, KIND_CHECKED, second), (9, KIND_CHECKED, first)]}, {"owns": [(6, KIND_CHECKED, first)]},
                 {"owns": [(4, KIND_CHECKED, second)], "opener": (3, 6, KIND_CHECKED, first), "order": "early"},
                 {}, {}, {"owns": [(11, KIND_CHECKED, second)]}, {"owns": [(15, KIND_CHECKED, first)]},
                 {"opener": (3, 13, KIND_CHECKED, second), "order": "early"}, {}, {}, {},
                 {"owns": [(10, KIND_CHECKED, first)]}]
        lay(stream, specs)
        bodies = stream.take()
        raws = [scenario.payload_flit(body) for body in bodies]
        scenario.send(raws[0])
        scenario.send(corrupted(scenario, raws[1]))
        scenario.send(scenario.idle_flit())
        scenario.send(raws[0])
        scenario.send(raws[2])
        scenario.send(raws[1])
        scenario.send(garbage(scenario, raws[2]))
        scenario.send(scenario.idle_flit(fmt.USAGE_NOP))
        scenario.send(raws[1])
        scenario.send(raws[2])
        settle_credits(scenario)

    # Headers from beat 3 into the next accepted flit. A case gives the first DW in beat 3, the shortest header
    # that reaches the next flit, the beat and DW of the digest there, and the flits dropped between.
    scenario.phase()
    cases = [(10, 0, 0, 4, ("bad",)), (9, 0, 0, 9, ("idle",)), (8, 4, 1, 2, ("bad", "idle")),
             (5, 7, 0, 5, ("idle", "idle", "bad")), (7, 5, 2, 0, ("bad", "bad")), (10, 0, 0, 2, ("idle",)),
             (6, 6, 0, 15, ("idle", "bad"))]
    stream = DigestStream(scenario, 128)
    stream.place(3, KIND_CHECKED, BAD)
    for flit, (first, min_header, end_beat, end_offset, _) in enumerate(cases):
        digest = (GOOD, BAD)[flit % 2]
        other = (BAD, GOOD)[flit % 2]
        straddle = beat_start(flit, 3) + first
        if stream.position() + 4 <= straddle:
            stream.place(straddle - 1, KIND_CHECKED, other, latest=straddle - 4)
        end = beat_start(flit + 1, end_beat) + end_offset
        stream.place(end, KIND_CHECKED, digest, earliest=straddle, latest=straddle, min_header=min_header)
        for _ in range(2):
            flit_now, beat, _ = locate(end)
            if locate(end + 4)[:2] == (flit_now, beat):
                end += 4
                stream.place(end, KIND_CHECKED, other)
    bodies = stream.take()
    raws = [scenario.payload_flit(body) for body in bodies]
    scenario.send(raws[0])
    for index, (_, _, _, _, dropped) in enumerate(cases, 1):
        for kind in dropped:
            scenario.send(corrupted(scenario, raws[index]) if kind == "bad" else scenario.idle_flit())
        scenario.send(raws[index])
    settle_credits(scenario)


def enable_toggle(scenario):
    """ECRC Check Enable cleared and set again between flits. The TLPs open across a change have good digests,
    so their descriptors are the same whether a TLP takes the enable at its start or at its end."""
    rng = scenario.rng
    for _ in range(2):
        scenario.phase()
        open_plan = {beat: [(rng.randrange(beat_length(beat)), rng.choice((GOOD, BAD))) for _ in range(8)]
                     for beat in (1, 2, 3)}
        open_plan[0] = [(rng.randrange(16), GOOD) for _ in range(8)]
        own_plan = [(beat, offset, digest) for beat in range(4) for offset in range(3, beat_length(beat))
                    for digest in (GOOD, BAD)]
        stream = DigestStream(scenario, 128)
        lay(stream, sweep_specs(rng, 3, open_plan, own_plan))
        bodies = stream.take()
        for index, body in enumerate(bodies):
            if index:
                scenario.quiet()
                scenario.write(0x118, 0 if index == 1 else ECRC_CHECK_ENABLE)
            scenario.send(scenario.payload_flit(body))
        settle_credits(scenario)


def mixed_specs(rng, flits, kinds, forced):
    """Random beats of two own TLPs at most and an opener for the next beat, each of a kind from kinds. A beat in
    forced gets a checked own TLP and, for ("own", kind), an own TLP of that kind, or for ("open", kind), the TLP
    of that kind open into it."""
    specs = []
    open_offset = None
    total = 4 * flits
    for index in range(total):
        length = beat_length(index % 4)
        current = 0 if open_offset is None else open_offset + 1
        role, forced_kind = forced.get(index, (None, None))
        wanted = []
        if role is not None:
            wanted = [KIND_CHECKED] + ([forced_kind] if role == "own" else [])
            rng.shuffle(wanted)
        next_role, next_kind = forced.get(index + 1, (None, None))
        opener_kind = next_kind if next_role == "open" else rng.choice(kinds)
        opening = index + 1 < total and (next_role is not None or rng.random() < 0.9)
        limit = length - 2 if opening else length - 1
        owns = []
        while len(owns) < 2:
            kind = wanted[len(owns)] if len(owns) < len(wanted) else rng.choice(kinds)
            lowest = current + MIN_SIZE[kind] - 1
            if lowest > limit:
                assert len(owns) >= len(wanted), index
                break
            offset = rng.randrange(lowest, min(limit, lowest + 4) + 1)
            owns.append((offset, kind, rng.choice((GOOD, BAD))))
            current = offset + 1
        following = None
        if opening and current <= length - 1:
            next_length = beat_length((index + 1) % 4)
            lowest = max(0, MIN_SIZE[opener_kind] - 1 - length + current)
            if lowest < next_length:
                following = lowest if next_role is not None else rng.randrange(lowest, next_length)
        assert next_role is None or following is not None, index
        spec = {"owns": owns}
        if following is not None:
            spec["opener"] = (1, following, opener_kind, rng.choice((GOOD, BAD)))
        specs.append(spec)
        open_offset = following
    return specs


def mixed_beats(scenario):
    """Checked TLPs in the same beats as TLPs without a check (no digest, malformed, FCPE on VC1 with VC1 disabled)
    and as poisoned ones, each of them also as the TLP open into the beat, and as one that waits in the park."""
    rng = scenario.rng
    unchecked = (KIND_PLAIN, KIND_MALFORMED, KIND_FCPE, KIND_POISONED, KIND_POISONED_CHECKED)
    kinds = (KIND_CHECKED,) * 4 + unchecked
    stream = DigestStream(scenario, 32)
    pairs = [(role, kind) for kind in unchecked for role in ("own", "open")]
    forced = {4 * (number // 2) + 1 + number % 2: pair for number, pair in enumerate(pairs)}
    specs = mixed_specs(rng, 12, kinds, forced)

    # An MWr or CplD over Max Payload Size, open over a whole beat
    specs += [{"owns": [(3, KIND_CHECKED, GOOD)], "opener": (2, 8, KIND_OVERSIZED, BAD), "order": "early"}, {},
              {"owns": [(12, KIND_CHECKED, BAD)], "opener": (1, 5, KIND_CHECKED, GOOD), "order": "early"},
              {"owns": [(10, KIND_FCPE, BAD)]}]

    # FCPE and malformed TLPs open over a whole beat, so that they wait in the park
    specs += [{"owns": [(4, KIND_CHECKED, GOOD)], "opener": (2, 3, KIND_FCPE, BAD), "order": "early",
               "with_data": True}, {},
              {"owns": [(7, KIND_CHECKED, GOOD), (11, KIND_CHECKED, BAD)], "opener": (2, 2, KIND_MALFORMED, BAD),
               "order": "early"}, {},
              {"owns": [(7, KIND_CHECKED, GOOD), (12, KIND_CHECKED, BAD)], "with_data": True}]
    lay(stream, specs)
    placed = list(stream.placed)
    bodies = stream.take()

    beats = {}
    for start, end, kind, _ in placed:
        where = locate(end)[:2]
        beats.setdefault(where, []).append(("own" if locate(start)[:2] == where else "open", kind))
    for pair in pairs:
        assert any(pair in tlps and ("own", KIND_CHECKED) in tlps for tlps in beats.values()), pair
    send_bodies(scenario, bodies)
    settle_credits(scenario)


def overflow_then_checked(scenario):
    """Completions use up VC0's completion header credits, and the partner sends more: completions that end in the
    beat they start in, run into the next beat, over a whole beat, into the next flit, and into the next flit with
    an idle flit between. Each is refused for Receiver Overflow at its end, and the checked TLPs after it in the
    same beat must get their own results."""
    scenario.phase()
    stream = DigestStream(scenario, 32)
    count = 0
    index = 0
    while count < 32:
        base = beat_start(index // 4, index % 4)
        for offset in range(0, beat_length(index % 4) - 3, 4):
            if count < 32:
                stream.place(base + offset + 3, KIND_CHECKED, (BAD, GOOD, GOOD)[count % 3], classes=(CLASS_CPL,))
                count += 1
        index += 1
    assert stream.free[(0, CLASS_CPL)][0] == 0

    specs = [{}] * index

    # Refused TLPs with a bad digest ahead of checked ones with a good digest and the other way round. Own TLPs
    # with data keep payload of a TLP that is not refused in every flit.
    specs += [{"owns": [(4, KIND_OVERFLOW, BAD), (9, KIND_CHECKED, GOOD)], "opener": (1, 3, KIND_OVERFLOW, BAD),
               "with_data": True},
              {"owns": [(7, KIND_CHECKED, GOOD), (12, KIND_OVERFLOW, GOOD)], "opener": (1, 3, KIND_CHECKED, BAD)},
              {"opener": (1, 2, KIND_OVERFLOW, GOOD)},
              {"owns": [(6, KIND_CHECKED, BAD), (11, KIND_OVERFLOW, BAD), (15, KIND_CHECKED, GOOD)]},
              {"owns": [(5, KIND_CHECKED, BAD)], "opener": (2, 2, KIND_OVERFLOW, BAD), "with_data": True},
              {},
              {"owns": [(7, KIND_CHECKED, GOOD)], "opener": (1, 3, KIND_OVERFLOW, BAD)},
              {"owns": [(7, KIND_CHECKED, GOOD), (12, KIND_OVERFLOW, BAD)], "opener": (1, 3, KIND_CHECKED, GOOD)},
              {"owns": [(10, KIND_OVERFLOW, GOOD), (15, KIND_CHECKED, BAD)], "with_data": True}]
    lay(stream, specs)
    refused = sum(1 for _, _, kind, _ in stream.placed if kind == KIND_OVERFLOW)
    bodies = stream.take()
    overflows = scenario.model.error_counts.get("unc17", 0)
    send_bodies(scenario, bodies, drops={len(bodies) - 1: [scenario.idle_flit()]})
    assert scenario.model.error_counts.get("unc17", 0) - overflows == refused
    settle_credits(scenario)


# Guards run

QUEUE_EXTRA_NP = 28
QUEUE_FILL = 256
QUEUE_EDGE_GOOD = 8
POSTED_TYPES = ((0x30, 0x33, 0x34), (0x40, 0x60, 0x70, 0x74))
NON_POSTED_TYPES = ((0x03, 0x20, 0x04, 0x05), (0x44, 0x45))
COMPLETION_TYPES = ((0x0A,), (0x4A,))
CLASS_TYPES = {CLASS_P: POSTED_TYPES, CLASS_NP: NON_POSTED_TYPES, CLASS_CPL: COMPLETION_TYPES}


def run_guards(scenario):
    start(scenario, control_value(max_payload=2, vc1=True, tc_map=0xF0), cap_control=ECRC_CHECK_ENABLE)
    scenario.write(0x114, COR_MASK_ADVISORY_OPEN)
    scenario.set_ready(READY_DATA | READY_HEADER, READY_HIGH)

    full_queue(scenario)
    late_starts(scenario)
    scenario.check_status()
    scenario.clear_errors()
    drop_at_gate(scenario)
    scenario.check_status()
    scenario.end()


def credited_tlp(scenario, free, digest, poisoned=False, length=None):
    """A TLP of a class and VC that the partner still holds credits for, chosen in proportion to the header
    credits left. digest is None for no digest, else GOOD or BAD. A TLP with a length is a write or a
    completion, since non-posted requests with data carry one DW."""
    rng = scenario.rng
    tc_map = scenario.model.tc_map()
    forced = poisoned or length is not None
    need = {pair: 1 if pair[1] == CLASS_NP else ((length or 4) + 3) // 4 for pair in free}
    pairs = [pair for pair, (header, data) in sorted(free.items())
             if header >= 1 and (not forced or data >= need[pair]) and not (length and pair[1] == CLASS_NP)]
    if not pairs:
        raise GenError("the partner holds no credits for another TLP")
    vc, tlp_class = rng.choices(pairs, weights=[free[pair][0] for pair in pairs])[0]
    with_data = forced or (free[(vc, tlp_class)][1] >= need[(vc, tlp_class)] and rng.random() < 0.5)
    tlp_type = rng.choice(CLASS_TYPES[tlp_class][int(with_data)])
    if tlp_type in fmt.CONFIG_TYPES:
        size = 1
    elif with_data:
        size = length or rng.randrange(1, 5)
    else:
        size = rng.randrange(1, 1024)
    tc = rng.choice([tc for tc in range(8) if (tc_map >> tc) & 1 == vc])
    dwords = make_tlp(rng, tlp_type, length=size, tc=tc, ts=0 if digest is None else 1, poisoned=poisoned,
                      digest=digest or GOOD)
    free[(vc, tlp_class)][0] -= 1
    free[(vc, tlp_class)][1] -= (size + 3) // 4 if with_data else 0
    return dwords


def full_queue(scenario):
    """The switch core holds sw_hdr_ready low and releases non-posted header credits that it never took, so
    the partner fills the header queue to its 256 entries and the queue drops the descriptors behind them.
    The first and last entries are checked TLPs with good digests: a dropped TLP's result under an index of
    the full queue would land on the oldest entries, and the last ones are the kept neighbours of the drops.
    Dropped TLPs carry good and bad digests, one of them runs over several beats and one is poisoned. Once
    ready rises, every kept descriptor leaves in order, one per cycle, with its own ECRC result, and only
    then do the ECRC and poisoning errors of the kept descriptors come."""
    rng = scenario.rng
    model = scenario.model
    scenario.phase()
    scenario.set_ready(READY_HEADER, READY_LOW)
    model.hold_queue()
    for vc in (0, 1):
        scenario.release_all(vc, CLASS_NP, QUEUE_EXTRA_NP, 0)
    scenario.quiet()

    free = {(vc, tlp_class): list(model.credits_available(vc, tlp_class))
            for vc in (0, 1) for tlp_class in (CLASS_P, CLASS_NP, CLASS_CPL)}
    tlps = [credited_tlp(scenario, free, GOOD) for _ in range(QUEUE_EDGE_GOOD)]
    for _ in range(QUEUE_FILL - 2 * QUEUE_EDGE_GOOD):
        pick = rng.random()
        if pick < 0.4:
            tlps.append(credited_tlp(scenario, free, GOOD))
        elif pick < 0.65:
            tlps.append(credited_tlp(scenario, free, BAD))
        elif pick < 0.85:
            tlps.append(credited_tlp(scenario, free, None))
        else:
            tlps.append(credited_tlp(scenario, free, rng.choice((None, GOOD, BAD)), poisoned=True))
    tlps += [credited_tlp(scenario, free, GOOD) for _ in range(QUEUE_EDGE_GOOD)]

    dropped = [credited_tlp(scenario, free, digest) for digest in (BAD, GOOD, BAD, BAD, GOOD)]
    dropped.append(credited_tlp(scenario, free, BAD, length=24))
    dropped += [credited_tlp(scenario, free, digest) for digest in (GOOD, BAD, None, GOOD)]
    dropped.append(credited_tlp(scenario, free, BAD, poisoned=True))
    dropped += [credited_tlp(scenario, free, digest) for digest in (BAD, GOOD, BAD)]

    # Every cycle with a drop raises one Receiver Overflow, each logged and each sending ERR_FATAL at a
    # known cycle.
    scenario.write(0x118, ECRC_CHECK_ENABLE | MULTIPLE_HEADER_ENABLE)
    scenario.message_ready(1)
    first = len(model.header_expected)
    overflows = model.error_counts.get("unc17", 0)
    packer = fmt.Packer()
    for tlp in tlps + dropped:
        packer.add(tlp)
    bodies = packer.take()
    send_bodies(scenario, bodies)
    scenario.quiet()
    scenario.message_ready(0)
    assert len(model.header_expected) - first == QUEUE_FILL
    assert model.queue_dropped == len(dropped)
    assert 1 < model.error_counts.get("unc17", 0) - overflows < len(dropped)
    long_drop = [(start, end) for start, end, dwords in walk_tlps(bodies) if dwords == dropped[5]]
    assert len(long_drop) == 1 and beat_number(long_drop[0][1]) > beat_number(long_drop[0][0])
    scenario.check_status()
    scenario.clear_errors()
    scenario.write(0x118, ECRC_CHECK_ENABLE)

    scenario.phase()
    model.release_queue()
    scenario.set_ready(READY_HEADER, READY_HIGH)
    scenario.gapless(PORT_HEADER, len(model.header_expected))
    scenario.quiet()
    scenario.drain_messages()
    scenario.check_status()
    scenario.clear_errors()
    scenario.return_consumed()
    scenario.quiet()
    for vc in (0, 1):
        for tlp_class, advertised in ADVERTISED.items():
            assert model.credits_available(vc, tlp_class) == advertised


# Flit layouts for starts served late: (first DW, size, checked) per TLP, in flit positions. Flit Q follows P,
# whose last TLP runs into Q's DW 0 and 1.
LATE_LAYOUTS = {
    "P": [(0, 8, True), (8, 8, True),
          (16, 3, False), (19, 3, False), (22, 3, False), (25, 3, False), (28, 3, False), (31, 4, True),
          (35, 3, False), (38, 3, False), (41, 4, True), (45, 4, True),
          (49, 4, True), (53, 4, True), (57, 4, True)],
    "Q": [(2, 3, False), (5, 3, False), (8, 3, False), (11, 4, True), (15, 4, True),
          (19, 8, True), (27, 5, True),
          (32, 3, False), (35, 3, False), (38, 3, False), (41, 3, False), (44, 3, False), (47, 4, True),
          (51, 4, True), (55, 4, True)],
    "R": [(0, 3, False), (3, 3, False), (6, 3, False), (9, 3, False), (12, 3, False), (15, 4, True),
          (19, 13, True),
          (32, 4, True), (36, 4, True), (40, 3, False), (43, 4, True), (47, 12, True)],
}


def lay_late(scenario, names, digests):
    """Bodies of the named layouts back to back. digests gives GOOD or BAD to the checked TLPs in turn."""
    stream = DigestStream(scenario, 128)
    turn = itertools.cycle(digests)
    for flit, name in enumerate(names):
        base = flit * fmt.TLP_DWORDS
        for start, size, checked in LATE_LAYOUTS[name]:
            position = base + start
            if checked:
                stream.place(position + size - 1, KIND_CHECKED, next(turn), earliest=position, latest=position)
            else:
                stream.place(position + size - 1, KIND_PLAIN, GOOD, earliest=position, latest=position)
    return stream.take()


def served_late(bodies, first_gaps):
    """The TLPs whose start waits a cycle for a header slot, as (first DW, last DW, DWs). Beats of flits back
    to back pass the gate in consecutive cycles; first_gaps holds the flits sent after idle cycles, whose
    beat 0 finds no backlog."""
    starts = {}
    for tlp in walk_tlps(bodies):
        starts.setdefault(beat_number(tlp[0]), []).append(tlp)
    late = []
    waiting = 0
    for number in range(4 * len(bodies)):
        flit, beat = divmod(number, 4)
        if beat == 0 and flit in first_gaps:
            waiting = 0
        room = 4 - waiting
        tlps = starts.get(number, [])
        late += tlps[room:]
        waiting = max(0, len(tlps) - room)
        assert waiting <= (2 if beat % 2 else 4), (flit, beat)
    return late


def late_bins(bodies, first_gaps):
    """What the late starts cover: (digest good, where) for each checked one, where names the digest in the
    start's beat, in a later beat, after a header that runs past the beat end, or as the last start of a half
    flit."""
    bins = set()
    for start, end, dwords in served_late(bodies, first_gaps):
        fields = fmt.decode_dw0(dwords[0])
        if fields["ts"] != 1:
            continue
        good = dwords[-1] == ecrc_digest(dwords[:-1])
        flit, beat, offset = locate(start)
        bins.add((good, "own" if beat_number(end) == beat_number(start) else "later"))
        if offset + fmt.header_dwords(fields) > beat_length(beat):
            bins.add((good, "header"))
        half_end = fmt.HALF_DWORDS if beat < 2 else fmt.TLP_DWORDS
        if not any(flit * fmt.TLP_DWORDS + half_end > other[0] > start for other in walk_tlps(bodies)):
            bins.add((good, "half end"))
    return bins


def late_starts(scenario):
    """Beats with five and six starts, so that starts wait a cycle in the backlog, where the late starts are
    checked TLPs with good and bad digests: digests in the start's beat and in later beats, last starts of
    both half flits, and headers that run into the next beat and the next flit. The layouts go once back to
    back and once with idle cycles ahead of the second flit, which then finds no backlog and the header
    from the flit before waits for its tail."""
    seen = set()
    for names, digests, gap in ((("P", "Q"), (GOOD, BAD, GOOD), 0), (("P", "Q"), (BAD, GOOD, BAD), 2),
                                (("R",), (GOOD, BAD), 0), (("R",), (BAD, GOOD), 0)):
        scenario.phase()
        bodies = lay_late(scenario, names, digests)
        first_gaps = {1} if gap else set()
        seen |= late_bins(bodies, first_gaps)
        counts = [len([tlp for tlp in walk_tlps(bodies) if beat_number(tlp[0]) == number])
                  for number in range(4 * len(bodies))]
        assert 5 in counts and 6 in counts
        send_bodies(scenario, bodies, gaps={1: (0b0001, gap)} if gap else None)
        settle_credits(scenario)
    missing = {(good, where) for good in (True, False) for where in ("own", "later", "header", "half end")} - seen
    assert not missing, sorted(missing)


def drop_at_gate(scenario):
    """The PHY drops valid after beats 0 to 2 of a flit, long enough for them to wait at the verdict gate, and
    dl_link_up falls at the first edge after beat 3 (the second edge in one case), so the flit gets no verdict.
    A checked TLP of the accepted flit before it runs into it and is cut. After 40 cycles the link comes up and
    checked traffic from sequence 1 is handled as usual."""
    rng = scenario.rng
    for gap, delay in ((2, 0), (6, 1), (15, 0)):
        scenario.phase()
        stream = DigestStream(scenario, 128)
        for end, digest in ((7, GOOD), (15, BAD), (22, BAD), (40, GOOD), (50, GOOD)):
            stream.place(end, KIND_CHECKED, digest, order="random", latest=end - 3)
        stream.place(fmt.TLP_DWORDS + 9, KIND_CHECKED, rng.choice((GOOD, BAD)), earliest=53, latest=55)
        for end, digest in ((fmt.TLP_DWORDS + 20, GOOD), (fmt.TLP_DWORDS + 36, BAD), (fmt.TLP_DWORDS + 52, GOOD)):
            stream.place(end, KIND_CHECKED, digest, order="random", latest=end - 3)
        accepted, held = stream.take()
        scenario.send(scenario.payload_flit(accepted))
        scenario.model.set_link(0)
        scenario.send(scenario.payload_flit(held), gap_mask=0b1000, gap_length=gap)
        scenario.wait_west()
        scenario.wait(delay)
        scenario.command(OP_LINK, 0)
        scenario.wait(LINK_LOW_CYCLES)
        scenario.link(1)
        scenario.quiet()

        stream = DigestStream(scenario, 128)
        specs = [{"owns": [(3, KIND_CHECKED, BAD), (11, KIND_CHECKED, GOOD)], "opener": (1, 4, KIND_CHECKED, BAD)},
                 {"owns": [(9, KIND_CHECKED, GOOD)]}, {"owns": [(7, KIND_CHECKED, BAD)]},
                 {"owns": [(5, KIND_CHECKED, GOOD)], "opener": (1, 2, KIND_CHECKED, GOOD)},
                 {"owns": [(8, KIND_CHECKED, BAD)]}]
        lay(stream, specs)
        send_bodies(scenario, stream.take())
        settle_credits(scenario)


# Meets run: header queue events and ECRC Check Enable writes that meet other requests in one cycle

READ_OUT = "read-out"
FULL_DROP = "full-drop"
BOTH = "both"
HEAD_LEAD = 24
QUEUE_EXTRA_P = 72
QUEUE_HEADS = 16

# Core cycles from the alignment of a timed ring write to the cycle from which it applies. It must exceed the
# longest delay from a post to its landing plus a ring period, which comes to about 25 cycles with the core clock
# at 0.8 ns and the ring clock at 2.5 ns, and leave room for the TLP ahead of the latest landing.
WRITE_LANDING = 32
PROBE_AHEAD = 3
EDGE_POSITIONS = (-1, 1, 9)


def run_meets(scenario):
    start(scenario, control_value(max_payload=2, vc1=True, tc_map=0xF0), cap_control=MULTIPLE_HEADER_ENABLE)
    scenario.write(0x114, 0)
    scenario.set_ready(READY_DATA, READY_HIGH)

    queue_meets(scenario)
    enable_meets(scenario)
    register_meets(scenario)
    enable_edges(scenario)
    scenario.check_status()
    scenario.end()


def no_data_tlp(scenario, free):
    """A TLP without data of a class and VC that the partner still holds credits for."""
    rng = scenario.rng
    tc_map = scenario.model.tc_map()
    pairs = [pair for pair, (header, _) in sorted(free.items()) if header >= 1]
    if not pairs:
        raise GenError("the partner holds no credits for another TLP")
    vc, tlp_class = rng.choices(pairs, weights=[free[pair][0] for pair in pairs])[0]
    tlp_type = rng.choice([kind for kind in CLASS_TYPES[tlp_class][0] if kind not in fmt.CONFIG_TYPES])
    tc = rng.choice([tc for tc in range(8) if (tc_map >> tc) & 1 == vc])
    free[(vc, tlp_class)][0] -= 1
    return make_tlp(rng, tlp_type, length=rng.randrange(1, 1024), tc=tc)


def held_free(scenario):
    return {(vc, tlp_class): list(scenario.model.credits_available(vc, tlp_class))
            for vc in (0, 1) for tlp_class in (CLASS_P, CLASS_NP, CLASS_CPL)}


def local_poisoned(rng):
    """A posted write terminated at this port with one poisoned DW, so its read-out is a non-fatal error."""
    return make_tlp(rng, 0x74, length=1, poisoned=True)


def meet_case(scenario, staged, events, variant, free):
    """One core cycle E in which one to four malformed TLPs from the parser meet the header queue's read-out, its
    full-drop or both, and the DLPE of a flit with a reserved Flit Usage, behind a staging queue that holds staged
    entries at the start of E. Beat 2 of a payload flit holds the malformed TLPs of E and beat 1 fills the staging
    queue in E - 1. A full-drop comes a cycle after the write cycle with a drop, so the TLP whose descriptor the full
    queue drops ends in beat 1. The staging queue takes four entries in E - 1 only from empty, so with a drop in
    beat 1 the fourth staged entry is a full-drop in E - 1, from a dropped TLP in beat 0."""
    rng = scenario.rng
    model = scenario.model
    drop = variant in (FULL_DROP, BOTH)
    read_out = variant in (READ_OUT, BOTH)
    beat_zero = []
    beat_one = [make_tlp(rng, 0x02) for _ in range(staged)]
    if drop:
        if staged == 4:
            beat_zero = [no_data_tlp(scenario, free)]
            beat_one = beat_one[:3]
        beat_one.append(no_data_tlp(scenario, free))
    body = fill(beat_zero, 16) + fill(beat_one, 16) + fill([make_tlp(rng, 0x02) for _ in range(events)], 16) + [0] * 11

    scenario.phase()
    scenario.message_ready(1)
    model.staging_trace = []
    if read_out and not drop:
        send_tlps(scenario, [local_poisoned(rng)])
    elif model.queue_room:
        packer = fmt.Packer()
        packer.add(no_data_tlp(scenario, free))
        for body_refill in packer.take():
            scenario.send(scenario.payload_flit(body_refill))
    scenario.wait(HEAD_LEAD)

    # Beat 2 passes the verdict gate in cycle 11 and its parser events come in cycle 15, as does the DLPE of the
    # reserved flit whose beat 3 is at the pins in cycle 11.
    base = scenario.now
    met = base + 2 + GATE_RELEASE + 4
    scenario.send(scenario.payload_flit(body))
    reserved = fmt.flit_bytes(fmt.random_body(rng), fmt.USAGE_RESERVED, scenario.sequence, rng=rng)
    scenario.send(reserved, gap_mask=1, gap_length=(2 + GATE_RELEASE) - (4 + 3))
    if read_out:
        scenario.wait_until(met - 2)
        scenario.header_pulse(1)
    scenario.quiet()
    scenario.message_ready(0)

    ranks = list(range(events)) + [RANK_QUEUE] * read_out + [RANK_FULL_DROP] * drop + [RANK_FLIT]
    entries = [entry for entry in model.staging_trace if RANK_FLIT in entry[2]]
    assert len(entries) == 1 and entries[0][1:3] == (staged, ranks), \
        "meet %d/%d/%s: staging %s" % (staged, events, variant, model.staging_trace)
    if drop:
        assert model.queue_room == int(read_out), model.queue_room

    for offset in (0x104, 0x110, 0x138):
        scenario.read(offset)
    while model.log:
        scenario.read(0x118)
        scenario.read(0x11C)
        scenario.read(0x120)
        scenario.write(0x104, 1 << model.log[0][1])
    scenario.clear_errors()
    scenario.quiet()


def queue_meets(scenario):
    """The header queue's read-out and full-drop events, each and both, in the cycle of one to four parser events and
    a DLPE, with the staging queue at 0, 2, 3 and 4 entries. sw_hdr_ready stays low, so that a descriptor leaves in
    exactly the cycle two after a one-cycle ready. For the full-drop the partner fills the queue to its 256 entries
    with credits that the core releases without owning them, the oldest 16 entries being poisoned for the cases with
    both events, and the queue stays full from case to case. These cases are timed by the core clock alone, so no
    ring phase enters them."""
    rng = scenario.rng
    model = scenario.model
    scenario.set_ready(READY_HEADER, READY_LOW)
    model.hold_queue()
    free = held_free(scenario)
    for staged in (0, 2, 3, 4):
        for events in (1, 2, 3, 4):
            meet_case(scenario, staged, events, READ_OUT, free)

    scenario.phase()
    for vc in (0, 1):
        scenario.release_all(vc, CLASS_P, QUEUE_EXTRA_P, 0)
    scenario.quiet()
    free = held_free(scenario)
    tlps = [credited_tlp(scenario, free, None, poisoned=True, length=1) for _ in range(QUEUE_HEADS)]
    tlps += [no_data_tlp(scenario, free) for _ in range(model.queue_room - QUEUE_HEADS)]
    packer = fmt.Packer()
    for tlp in tlps:
        packer.add(tlp)
    send_bodies(scenario, packer.take())
    scenario.quiet()
    assert model.queue_room == 0 and len(model.queue_held) == 256

    for variant in (FULL_DROP, BOTH):
        for staged in (0, 2, 3, 4):
            for events in (1, 2, 3, 4):
                meet_case(scenario, staged, events, variant, free)

    scenario.phase()
    scenario.release_headers()
    scenario.quiet()
    scenario.drain_messages()
    scenario.check_status()
    scenario.clear_errors()
    scenario.return_consumed()
    scenario.quiet()


ENABLE_TLP_FIRST = 40
ENABLE_TLP_LAST = fmt.TLP_DWORDS + 5


def enable_case(scenario, enable, position, probe_gap=True, header_set=False, status=True):
    """ECRC Check Enable set (enable 1) or cleared (0) by a write that lands position cycles after the start of a
    checked posted write with a bad digest is served at its header slot. The TLP starts at DW 40 of one flit, in
    beat 2, and ends in beat 0 of the next, so its beats pass the verdict gate in cycles 0 to 2, its descriptor is
    written in cycle 6 and its ECRC result reaches the header queue in cycle 9. The same write clears Multiple
    Header Recording Enable (or, with header_set, sets it) while the header queue shows a poisoned descriptor in the
    three cycles before the landing and the three after it, so the header log's entry count shows where the write
    took effect. With probe_gap false the read-outs run through the landing cycle itself instead. With status false
    the status registers are not read back after the header log status."""
    rng = scenario.rng
    model = scenario.model
    header_before = 0 if header_set else MULTIPLE_HEADER_ENABLE
    header_after = MULTIPLE_HEADER_ENABLE if header_set else 0
    scenario.phase()
    scenario.write(0x118, (ECRC_CHECK_ENABLE if not enable else 0) | header_before)
    scenario.set_ready(READY_HEADER, READY_LOW)
    model.hold_queue()
    send_tlps(scenario, [local_poisoned(rng) for _ in range(2 * PROBE_AHEAD)])
    scenario.quiet()

    size = ENABLE_TLP_LAST - ENABLE_TLP_FIRST + 1
    tlp = make_tlp(rng, 0x74, length=size - 5, ts=1, digest=BAD)
    stream = [0] * ENABLE_TLP_FIRST + tlp
    bodies = [fill([stream[:fmt.TLP_DWORDS]]), fill([stream[fmt.TLP_DWORDS:]])]
    start_beat = beat_number(ENABLE_TLP_FIRST)
    last_beat = beat_number(ENABLE_TLP_LAST) - start_beat
    served = start_beat + GATE_RELEASE

    landing = WRITE_LANDING
    assert landing >= position + served
    send = landing - position - served
    probe = landing - PROBE_AHEAD - 2
    release = send + served + last_beat + 20
    if probe_gap:
        pulses = [(probe, 2), (probe + PROBE_AHEAD + 1, 2)]
    else:
        pulses = [(probe, 3)]
    scenario.timed_write(0x118, (ECRC_CHECK_ENABLE if enable else 0) | header_after, landing)
    for time, step in sorted([(send, 1), (release, 4)] + pulses):
        scenario.wait_until(time)
        if step == 1:
            send_bodies(scenario, bodies)
        elif step == 2:
            scenario.header_pulse(PROBE_AHEAD)
        elif step == 3:
            scenario.header_pulse(2 * PROBE_AHEAD)
        else:
            scenario.release_headers()
    scenario.quiet()
    checked = model.header_expected[-1][0] >> 4 & 1
    assert checked == (enable if position <= 0 else 1 - enable), (enable, position, checked)

    # The TLP's ECRC error is logged where the TLP was checked and Multiple Header Recording Enable ends set, because
    # the log already holds a read-out by then.
    log_status = model.read(0x138)
    others = len([entry for entry in model.log if entry[1] != UNC_POISONED])
    ecrc_logged = int(header_set)
    assert others == (checked & ecrc_logged), (model.log, checked)
    extra = ((position & 0xFF) | (last_beat << 8) | ((last_beat + 7) << 16) | (int(probe_gap) << 24) | (enable << 25)
             | (PROBE_AHEAD << 26) | (int(header_set) << 30) | (ecrc_logged << 31))
    scenario.ring_access(scenario.ring_header(RING_READ, 0x138), 0, log_status, RING_BLOCKING | RING_LANDING, extra)
    for offset in (0x104, 0x110, 0x118) if status else ():
        scenario.read(offset)
    scenario.drain_messages()

    # Every probe entry is removed even where the log holds more than the model, so that the next case starts empty.
    # Without the status reads only the model's entries are removed, to keep the run short.
    removals = 2 * PROBE_AHEAD if status else len([entry for entry in model.log if entry[1] == UNC_POISONED])
    for _ in range(removals):
        scenario.write(0x104, 1 << 12)
    scenario.clear_errors()
    scenario.return_consumed()
    scenario.quiet()


def enable_meets(scenario):
    """A write of ECRC Check Enable, set and cleared, landing in every cycle from the one before a checked TLP's start
    is served to the one after its ECRC result, so in each of its beats at the verdict gate and in the cycle of its
    verdict. The writes that set ECRC Check Enable clear Multiple Header Recording Enable, and those that clear it set
    Multiple Header Recording Enable, and one case of each has read-outs in the landing cycle itself."""
    for enable in (1, 0):
        for position in range(-1, 11):
            enable_case(scenario, enable, position, header_set=not enable)
    enable_case(scenario, 1, 4, probe_gap=False)
    enable_case(scenario, 0, 4, probe_gap=False, header_set=True)


def enable_edges(scenario):
    """Read-outs through the landing cycle, so that the header log gives the landing exactly, for a landing before the
    TLP's start, in one of its beats at the verdict gate and in the cycle of its ECRC result. The status registers
    are left to the gapped cases, to keep the run short."""
    for position in EDGE_POSITIONS:
        enable_case(scenario, 1, position, probe_gap=False, status=False)
        enable_case(scenario, 0, position, probe_gap=False, header_set=True, status=False)


def read_case(scenario, offset):
    """A timed read of the Uncorrectable Error Status samples the registers in cycle s, one before the landing, while
    a poisoned read-out sets its bit in cycle s + offset. The bit shows from the cycle after the read-out, so only
    the read-out in cycle s - 1 is seen."""
    scenario.phase()
    read = scenario.timed_read(0x104, WRITE_LANDING)
    scenario.wait_until(WRITE_LANDING - 1 + offset - READY_LATENCY)
    scenario.header_pulse(1)
    scenario.settle_timed_read(read)
    scenario.quiet()
    scenario.read(0x104)
    scenario.write(0x104, 1 << UNC_POISONED)


def mask_case(scenario, offset):
    """A timed Uncorrectable Error Mask write of the poisoned bit lands in cycle n, and a poisoned read-out comes in
    cycle n + offset. The read-out in cycle n - 1, the write's own cycle, is handled with the old mask."""
    scenario.phase()
    scenario.timed_write(0x108, 1 << UNC_POISONED, WRITE_LANDING)
    scenario.wait_until(WRITE_LANDING + offset - READY_LATENCY)
    scenario.header_pulse(1)
    scenario.quiet()
    scenario.read(0x104)
    scenario.write(0x108, 0)
    if scenario.model.log:
        scenario.write(0x104, 1 << UNC_POISONED)


def removal_case(scenario, offset):
    """With Multiple Header Recording Enable clear the log holds one poisoned read-out, and a timed status write
    that removes it lands in cycle n. The removal acts in cycle n + 1, and a second read-out in cycle n + offset is
    logged only where it finds the log empty, so only from cycle n + 1 on."""
    scenario.phase()
    scenario.header_pulse(1)
    scenario.quiet()
    scenario.timed_write(0x104, 1 << UNC_POISONED, WRITE_LANDING)
    scenario.wait_until(WRITE_LANDING + offset - READY_LATENCY)
    scenario.header_pulse(1)
    scenario.quiet()
    scenario.read(0x138)
    scenario.write(0x104, 1 << UNC_POISONED)


def register_meets(scenario):
    """Timed ring accesses against poisoned read-outs of the held header queue in the cycle an access acts, the one
    before and the one after: a status read against the set of its bit, an Uncorrectable Error Mask write against
    the error it masks, and a status write that removes the header log's head against a new entry."""
    rng = scenario.rng
    model = scenario.model
    scenario.phase()
    scenario.write(0x118, 0)
    scenario.set_ready(READY_HEADER, READY_LOW)
    model.hold_queue()
    send_tlps(scenario, [local_poisoned(rng) for _ in range(12)])
    scenario.quiet()
    for offset in (-1, 0, 1):
        read_case(scenario, offset)
    for offset in (-1, 0, 1):
        mask_case(scenario, offset)
    for offset in (-1, 0, 1):
        removal_case(scenario, offset)
    scenario.phase()
    scenario.release_headers()
    scenario.drain_messages()
    scenario.clear_errors()
    scenario.return_consumed()
    scenario.quiet()


def cut_by_drop(scenario, bodies, drop_edge, beat0_gap=0, then=None):
    """Sends the flits of bodies back to back and takes dl_link_up low at the drop_edge-th edge after the last
    flit's beat 3, while beat 0 of one more flit arrives at the first edge after it (beat0_gap cycles later
    with beat0_gap > 0). A flit whose beat 3 is followed by dl_link_up = 0 at the first or second edge after
    it gets no verdict and no Ack or Nak, sends nothing east and takes no credits, so the model leaves it
    out; from the third edge on it is checked as usual. The link then stays low for 40 cycles, comes up
    from sequence number 1, and then() sends the new link's traffic."""
    raws = [scenario.payload_flit(body) for body in bodies]
    extra = scenario.payload_flit(fill([mwr(scenario.rng, 1), mwr(scenario.rng, 2)]))
    for raw in raws[:-1]:
        scenario.send(raw)
    if drop_edge <= 2:
        scenario.model.set_link(0)
    scenario.send(raws[-1])
    beat3 = scenario.west_free - 1
    if drop_edge > 2:
        scenario.model.set_link(0)
    scenario.send(extra, gap_mask=1 if beat0_gap else 0, gap_length=beat0_gap)
    scenario.wait_until(beat3 + drop_edge)
    scenario.command(OP_LINK, 0)
    scenario.wait(40)
    scenario.link(1)
    scenario.quiet()
    if then is not None:
        then()
    settle(scenario)


def run_dropedges(scenario):
    """Link drops at the edges around a flit boundary with the next flit's beat 0 taken at the first edge
    after the last flit's beat 3: at the first, second and third edge after that beat 3, with that beat 0
    late, in directed flits of small posted writes and in mixed traffic, each followed by a new link's
    traffic. The drop at the second edge cuts a flit that gets no verdict while the next flit's beat 0 is
    already in the start finder."""
    rng = scenario.rng
    control = control_value(max_payload=5, vc1=False, tc_map=0)
    start(scenario, control, cap_control=1 << 8)
    scenario.set_ready(READY_DATA | READY_HEADER, READY_RANDOM)
    choose = mixed_chooser(scenario, tc_values=[0])

    def small_writes(count):
        return [fill([mwr(rng, 1 + (index % 3), ts=index % 2) for _ in range(2)])
                for index in range(count)]

    def new_link():
        stream(scenario, choose, 6)

    # Directed: four flits of small posted writes, then the drop
    for drop_edge in (2, 1, 3):
        scenario.phase()
        cut_by_drop(scenario, small_writes(4), drop_edge, then=new_link)
    scenario.phase()
    cut_by_drop(scenario, small_writes(4), 2, beat0_gap=2, then=new_link)

    # Mixed traffic that fits the partner's credits, then the drop at the second edge
    for drop_edge in (2, 1, 3):
        scenario.phase()
        cut_by_drop(scenario, pack(scenario, choose, 5), drop_edge, then=new_link)

    # One flit alone, then the drop at the second edge
    scenario.phase()
    cut_by_drop(scenario, small_writes(1), 2, then=new_link)
    scenario.write(0x118, 0)


RUNS = {
    "workload": (run_workload, 11),
    "small": (run_small, 15),
    "replay": (run_replay, 21),
    "errors": (run_errors, 31),
    "credits": (run_credits, 41),
    "stalls": (run_stalls, 51),
    "resets": (run_resets, 61),
    "ringreset": (run_ringreset, 71),
    "ring": (run_ring, 81),
    "ecrc": (run_ecrc, 91),
    "guards": (run_guards, 101),
    "meets": (run_meets, 111),
    "dropedges": (run_dropedges, 121),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS)
    for name in names:
        function, seed = RUNS[name]
        scenario = Scenario(name, random.Random(seed))
        function(scenario)
        scenario.write_files(os.path.join(arguments.out, name), GENERATOR_COMMAND)
        model = scenario.model
        print("%-10s flits %4d sends %4d commands %5d kept %4d descriptors %4d credit updates %4d messages %3d"
              % (name, len(scenario.flits), scenario.sends, len(scenario.commands), len(model.data_expected),
                 len(model.header_expected), len(model.credit_expected), len(model.message_expected)))


if __name__ == "__main__":
    main()
