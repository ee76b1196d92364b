#!/usr/bin/env python3
# Langen-ZAE reference model

import sys

ZONES = 16
SLOTS = 4
CHANNELS = 4
DIES = 16
DATA_UNITS = 15
UNIT_BEATS = 256
MAX_UNITS = 64
MAX_CAPACITY = (1 << 22) - 1
RING_PER_SLOT = 64
WINDOW = 4
PARITY_UNIT = 15
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

OP_APPEND = 0x1
OP_CONFIG = 0x2
OP_CLOSE = 0x3
OP_FINISH = 0x4

ST_OK = 0
ST_PROG_FAIL = 1
ST_FRAMING = 2
ST_MALFORMED = 3
ST_ZONE_STATE = 4
ST_OVERRUN = 5
ST_NO_SLOT = 6
ST_ZONE_BUSY = 7

STATUS_NAMES = ["OK", "PROGRAM_FAIL", "FRAMING", "MALFORMED", "ZONE_STATE",
                "OVERRUN", "NO_SLOT", "ZONE_BUSY"]

UNCONFIGURED = "UNCONFIGURED"
EMPTY = "EMPTY"
OPEN = "OPEN"
CLOSED = "CLOSED"
FULL = "FULL"


class OrderUndetermined(Exception):
    """Raised when the outcome at the ports depends on timing the model does not have."""


# data and folds

def data_word(lba, beat, word):
    value = lba * 0x9E3779B1 + beat * 0x85EBCA77 + word * 0xC2B2AE3D + 0x27D4EB2F
    return value & MASK32


def unit_words(lba):
    return [data_word(lba, beat, word) for beat in range(UNIT_BEATS) for word in range(4)]


def fold_words(words):
    total = 0
    for index, value in enumerate(words):
        total = (total + value * (index + 1)) & MASK32
    return total


def unit_fold(lba):
    return fold_words(unit_words(lba))


def parity_fold(lbas):
    parity = [0] * (UNIT_BEATS * 4)
    for lba in lbas:
        for index, value in enumerate(unit_words(lba)):
            parity[index] ^= value
    return fold_words(parity)


# stripe and die mapping

def stripe_of(offset):
    return offset // DATA_UNITS


def position_of(offset):
    return offset % DATA_UNITS


def parity_die(stripe):
    return stripe % DIES


def data_die(stripe, position):
    return (parity_die(stripe) + 1 + position) % DIES


def channel_of_die(die):
    return die % CHANNELS


def unit_channel(stripe, position):
    if position == PARITY_UNIT:
        return channel_of_die(parity_die(stripe))
    return channel_of_die(data_die(stripe, position))


def first_tuser(zone, stripe, position, generation=0):
    return (1 << 31) | (generation << 28) | (position << 24) | (stripe << 4) | zone


# command words

def append_word(zone, units, tag):
    return (OP_APPEND << 60) | (zone << 56) | ((units - 1) << 48) | tag


def config_words(zone, capacity, base, tag):
    return [(OP_CONFIG << 60) | (zone << 56) | (capacity << 32) | tag, base & MASK32]


def close_word(zone, tag):
    return (OP_CLOSE << 60) | (zone << 56) | tag


def finish_word(zone, tag):
    return (OP_FINISH << 60) | (zone << 56) | tag


def completion_word(opcode, zone, status, lba, tag):
    return (opcode << 60) | (zone << 56) | (status << 52) | ((lba & MASK32) << 16) | tag


def command_words(word):
    """Number of words in the command that starts with this word."""
    if (word >> 60) == OP_CONFIG:
        return 2
    return 1


# block state

class Stripe:
    def __init__(self, zone, number, stop):
        self.zone = zone
        self.number = number
        self.stop = stop
        self.lbas = []
        self.sealed = False
        self.failed = False
        self.held = set()
        self.closed = False


class Zone:
    def __init__(self, number):
        self.number = number
        self.state = UNCONFIGURED
        self.base = 0
        self.capacity = 0
        self.wp = 0
        self.slot = None
        self.committed = 0
        self.stripes = {}
        self.ring = []
        self.ever_bound = False


class Engine:
    def __init__(self):
        self.zones = [Zone(number) for number in range(ZONES)]
        self.slots = [None] * SLOTS
        self.fail_units = set()
        self.hold_units = set()
        self.completions = []
        self.units = []
        self.parities = []

    # controller behaviour

    def fail(self, zone, stripe, position):
        self.fail_units.add((zone, stripe, position))

    def hold(self, zone, stripe, position):
        self.hold_units.add((zone, stripe, position))

    def release(self, zone, stripe, position):
        key = (zone, stripe, position)
        record = self.zones[zone].stripes.get(stripe)
        if record is None or position not in record.held:
            raise ValueError("no held acknowledgment for %r" % (key,))
        record.held.discard(position)
        self.hold_units.discard(key)
        self._settle(self.zones[zone])

    # commands

    def command(self, words, framing_error=False):
        word = words[0]
        opcode = (word >> 60) & 0xF
        zone_number = (word >> 56) & 0xF
        tag = word & 0xFFFF
        if self._malformed(words):
            reported = opcode if opcode in (OP_APPEND, OP_CONFIG, OP_CLOSE, OP_FINISH) else 0
            self._immediate(reported, zone_number, ST_MALFORMED, tag)
            return
        zone = self.zones[zone_number]
        if opcode == OP_CONFIG:
            self._config(zone, words, tag)
        elif opcode == OP_APPEND:
            self._append(zone, ((word >> 48) & 0x3F) + 1, tag, framing_error)
        elif opcode == OP_CLOSE:
            self._close(zone, tag)
        else:
            self._finish(zone, tag)

    def _malformed(self, words):
        word = words[0]
        opcode = (word >> 60) & 0xF
        if opcode == OP_APPEND:
            return (word & 0x00C0FFFFFFFF0000) != 0
        if opcode == OP_CONFIG:
            capacity = (word >> 32) & MAX_CAPACITY
            return (word & 0x00C00000FFFF0000) != 0 or (words[1] >> 32) != 0 or capacity == 0
        if opcode in (OP_CLOSE, OP_FINISH):
            return (word & 0x00FFFFFFFFFF0000) != 0
        return True

    def _immediate(self, opcode, zone_number, status, tag):
        if status == ST_OK:
            zone = self.zones[zone_number]
            if zone.ever_bound:
                raise OrderUndetermined(
                    "OK completion without a ring entry for zone %d, which has held a slot" % zone_number)
        self.completions.append(completion_word(opcode, zone_number, status, 0, tag))

    def _config(self, zone, words, tag):
        capacity = (words[0] >> 32) & MAX_CAPACITY
        if zone.slot is not None:
            if zone.state != OPEN and not self._held_back(zone):
                raise OrderUndetermined("CONFIG of zone %d while its slot may be draining" % zone.number)
            self._immediate(OP_CONFIG, zone.number, ST_ZONE_BUSY, tag)
            return
        if zone.ever_bound:
            raise OrderUndetermined("CONFIG of zone %d after it has held a slot" % zone.number)
        zone.state = EMPTY
        zone.base = words[1] & MASK32
        zone.capacity = capacity
        zone.wp = 0
        zone.committed = 0
        zone.stripes = {}
        self._immediate(OP_CONFIG, zone.number, ST_OK, tag)

    def _held_back(self, zone):
        return any(record.held for record in zone.stripes.values())

    def _append(self, zone, units, tag, framing_error):
        if zone.state in (UNCONFIGURED, FULL):
            self._immediate(OP_APPEND, zone.number, ST_ZONE_STATE, tag)
            return
        if zone.wp + units > zone.capacity:
            self._immediate(OP_APPEND, zone.number, ST_OVERRUN, tag)
            return
        if zone.slot is None:
            if not self._bind(zone):
                self._immediate(OP_APPEND, zone.number, ST_NO_SLOT, tag)
                return
        if len(zone.ring) >= RING_PER_SLOT:
            raise OrderUndetermined("ring of zone %d full" % zone.number)
        start = zone.wp
        zone.state = OPEN
        zone.ring.append({"opcode": OP_APPEND, "tag": tag, "start": start, "stop": start + units,
                          "framing": framing_error})
        zone.wp += units
        for offset in range(start, start + units):
            self._write_unit(zone, offset)
        if zone.wp == zone.capacity:
            zone.state = FULL
            self._seal_partial(zone)
        self._settle(zone)

    def _bind(self, zone):
        for slot in range(SLOTS):
            if self.slots[slot] is None:
                self.slots[slot] = zone.number
                zone.slot = slot
                zone.committed = zone.wp
                zone.ever_bound = True
                return True
        draining = [self.zones[number] for number in self.slots if self.zones[number].state != OPEN]
        if not draining:
            return False
        # Only a slot held back by a held acknowledgment can still be draining here.
        raise OrderUndetermined("append to zone %d waits for a slot held by a held acknowledgment"
                                % zone.number)

    def _write_unit(self, zone, offset):
        stripe = stripe_of(offset)
        position = position_of(offset)
        if position == 0:
            open_stripes = [record for record in zone.stripes.values() if not record.closed]
            if len(open_stripes) >= WINDOW:
                raise OrderUndetermined("stripe window of zone %d full" % zone.number)
            zone.stripes[stripe] = Stripe(zone.number, stripe, min(DATA_UNITS * (stripe + 1), zone.capacity))
        record = zone.stripes[stripe]
        lba = zone.base + offset
        record.lbas.append(lba)
        self._send(zone, record, position)
        if position == DATA_UNITS - 1:
            self._seal(zone, record)

    def _send(self, zone, record, position):
        self.units.append((unit_channel(record.number, position),
                           first_tuser(zone.number, record.number, position)))
        key = (zone.number, record.number, position)
        if key in self.fail_units:
            record.failed = True
        if key in self.hold_units:
            record.held.add(position)

    def _seal(self, zone, record):
        record.sealed = True
        self.parities.append((zone.number, record.number, parity_fold(record.lbas)))
        self._send(zone, record, PARITY_UNIT)

    def _seal_partial(self, zone):
        for record in zone.stripes.values():
            if not record.sealed:
                self._seal(zone, record)

    def _close(self, zone, tag):
        if zone.state == UNCONFIGURED:
            self._immediate(OP_CLOSE, zone.number, ST_ZONE_STATE, tag)
            return
        if zone.state != OPEN:
            self._immediate(OP_CLOSE, zone.number, ST_OK, tag)
            return
        zone.ring.append({"opcode": OP_CLOSE, "tag": tag, "start": zone.wp, "stop": zone.wp,
                          "framing": False})
        self._seal_partial(zone)
        rounded = -(-zone.wp // DATA_UNITS) * DATA_UNITS
        zone.wp = min(rounded, zone.capacity)
        zone.state = FULL if zone.wp == zone.capacity else CLOSED
        self._settle(zone)

    def _finish(self, zone, tag):
        if zone.state == UNCONFIGURED:
            self._immediate(OP_FINISH, zone.number, ST_ZONE_STATE, tag)
            return
        if zone.state == FULL:
            self._immediate(OP_FINISH, zone.number, ST_OK, tag)
            return
        if zone.state == OPEN:
            zone.ring.append({"opcode": OP_FINISH, "tag": tag, "start": zone.wp, "stop": zone.wp,
                              "framing": False})
            self._seal_partial(zone)
            zone.wp = zone.capacity
            zone.state = FULL
            self._settle(zone)
            return
        zone.wp = zone.capacity
        zone.state = FULL
        self._immediate(OP_FINISH, zone.number, ST_OK, tag)

    # stripe close, committed pointer and completion release

    def _settle(self, zone):
        for record in zone.stripes.values():
            if record.sealed and not record.held:
                record.closed = True
        while zone.committed < zone.capacity:
            record = zone.stripes.get(stripe_of(zone.committed))
            if record is None or not record.closed:
                break
            zone.committed = record.stop
        while zone.ring and zone.ring[0]["stop"] <= zone.committed:
            entry = zone.ring.pop(0)
            self._release(zone, entry)
        if zone.slot is not None and zone.state != OPEN and not zone.ring \
                and all(record.closed for record in zone.stripes.values()):
            self.slots[zone.slot] = None
            zone.slot = None

    def _release(self, zone, entry):
        lba = 0
        status = ST_OK
        if entry["opcode"] == OP_APPEND:
            lba = zone.base + entry["start"]
            touched = range(stripe_of(entry["start"]), stripe_of(entry["stop"] - 1) + 1)
            if any(zone.stripes[number].failed for number in touched):
                status = ST_PROG_FAIL
            elif entry["framing"]:
                status = ST_FRAMING
        self.completions.append(completion_word(entry["opcode"], zone.number, status, lba, entry["tag"]))


# self-test

def selftest():
    print("selftest: mapping")
    assert parity_die(0) == 0 and data_die(0, 0) == 1 and data_die(0, 14) == 15
    assert parity_die(17) == 1 and data_die(17, 14) == 0
    assert unit_channel(0, PARITY_UNIT) == 0 and unit_channel(1, 0) == 2
    assert first_tuser(5, 7, 15) == 0x8F000075

    print("selftest: data")
    assert data_word(0, 0, 0) == 0x27D4EB2F
    assert parity_fold([10]) == unit_fold(10)
    assert parity_fold([10, 10]) == 0

    print("selftest: append, short close and reopen")
    engine = Engine()
    engine.command(config_words(3, 40, 0x1000, 1))
    engine.command([append_word(3, 2, 2)])
    engine.command([close_word(3, 3)])
    assert engine.zones[3].wp == 15 and engine.zones[3].state == CLOSED
    engine.command([append_word(3, 1, 4)])
    assert engine.zones[3].ring and engine.zones[3].wp == 16
    engine.command([close_word(3, 5)])
    assert engine.zones[3].wp == 30 and engine.zones[3].slot is None
    assert len([unit for unit in engine.units if (unit[1] >> 24) & 0xF == PARITY_UNIT]) == 2
    assert engine.completions[1:] == [completion_word(OP_APPEND, 3, ST_OK, 0x1000, 2),
                                      completion_word(OP_CLOSE, 3, ST_OK, 0, 3),
                                      completion_word(OP_APPEND, 3, ST_OK, 0x1000 + 15, 4),
                                      completion_word(OP_CLOSE, 3, ST_OK, 0, 5)]

    print("selftest: capacity finish and errors")
    engine = Engine()
    engine.command(config_words(1, 19, 0, 1))
    engine.command([append_word(1, 16, 2)])
    engine.command([append_word(1, 4, 3)])
    assert engine.completions[-1] == completion_word(OP_APPEND, 1, ST_OVERRUN, 0, 3)
    engine.command([append_word(1, 3, 4)])
    assert engine.zones[1].state == FULL and engine.zones[1].slot is None
    assert engine.completions[-1] == completion_word(OP_APPEND, 1, ST_OK, 16, 4)
    engine.command([append_word(1, 1, 5)])
    assert engine.completions[-1] == completion_word(OP_APPEND, 1, ST_ZONE_STATE, 0, 5)
    engine.command([(0x7 << 60) | 6])
    assert engine.completions[-1] == completion_word(0, 0, ST_MALFORMED, 0, 6)

    print("selftest: program failure")
    engine = Engine()
    engine.fail(2, 0, 1)
    engine.command(config_words(2, 100, 0, 1))
    engine.command([append_word(2, 1, 2)])
    engine.command([append_word(2, 20, 3)])
    engine.command([append_word(2, 10, 4)])
    engine.command([finish_word(2, 5)])
    statuses = [(word >> 52) & 0xF for word in engine.completions[1:]]
    assert statuses == [ST_PROG_FAIL, ST_PROG_FAIL, ST_OK, ST_OK], statuses
    print("selftest: 5 passed, 0 failed")


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        selftest()
    else:
        print("usage: zae_model.py --selftest")
        sys.exit(2)
