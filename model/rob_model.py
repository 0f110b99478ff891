#!/usr/bin/env python3
"""Reference model of the reorder buffer."""

import argparse
import json
import random
import sys

STREAMS = 6
SLICES = 6
BANKS = 3
ENTRIES = 256
CONTEXTS = 256
SEQUENCES = 4096
CELLS = 32

STATUS_COMPLETE = 0
STATUS_TIMEOUT = 1
STATUS_MALFORMED = 2

READ_CLEAN = 0
READ_CORRECTED = 1
READ_UNCORRECTABLE = 2
READ_NOT_STORED = 3


# SEC-DED codes

def hamming_positions(data_bits):
    """Codeword positions of the data bits: every position from 3 up that is not a power of two."""
    positions = []
    position = 1
    while len(positions) < data_bits:
        if position & (position - 1):
            positions.append(position)
        position += 1
    return positions


def parity(value):
    return bin(value).count("1") & 1


class SecDed:
    """Hamming code with an overall parity bit, data bits low and check bits high."""

    def __init__(self, data_bits, check_bits):
        self.data_bits = data_bits
        self.hamming_bits = check_bits - 1
        self.width = data_bits + check_bits
        self.positions = hamming_positions(data_bits)
        self.masks = []
        for j in range(self.hamming_bits):
            mask = 0
            for i, position in enumerate(self.positions):
                if position >> j & 1:
                    mask |= 1 << i
            self.masks.append(mask)

    def check(self, data):
        hamming = 0
        for j, mask in enumerate(self.masks):
            hamming |= parity(data & mask) << j
        overall = parity(data) ^ parity(hamming)
        return hamming | overall << self.hamming_bits

    def encode(self, data):
        return data | self.check(data) << self.data_bits

    def decode(self, word):
        """Return (data, status) with status clean, corrected or uncorrectable."""
        data = word & ((1 << self.data_bits) - 1)
        stored = word >> self.data_bits
        hamming_mask = (1 << self.hamming_bits) - 1
        syndrome = (self.check(data) ^ stored) & hamming_mask
        odd = parity(word)
        if syndrome == 0 and not odd:
            return data, READ_CLEAN
        if not odd:
            return data, READ_UNCORRECTABLE
        if syndrome == 0 or syndrome & (syndrome - 1) == 0:
            return data, READ_CORRECTED
        if syndrome in self.positions:
            return data ^ 1 << self.positions.index(syndrome), READ_CORRECTED
        return data, READ_UNCORRECTABLE


WORD_CODE = SecDed(64, 8)
HEADER_CODE = SecDed(26, 6)


def encode_cell(data):
    """Pack a 256-bit cell into 288 stored bits, word w at bits [72w+71:72w]."""
    stored = 0
    for w in range(4):
        stored |= WORD_CODE.encode(data >> 64 * w & (1 << 64) - 1) << 72 * w
    return stored


def decode_cell(stored):
    data = 0
    status = READ_CLEAN
    for w in range(4):
        word, word_status = WORD_CODE.decode(stored >> 72 * w & (1 << 72) - 1)
        data |= word << 64 * w
        status = max(status, word_status)
    return data, status


# Formats

def make_tag(sequence, index, last, byte_count):
    return sequence << 12 | index << 7 | int(last) << 6 | byte_count


def split_tag(tag):
    return tag >> 12 & 0xFFF, tag >> 7 & 0x1F, bool(tag >> 6 & 1), tag & 0x3F


def make_header(tag, stream):
    sequence, index, last, byte_count = split_tag(tag)
    fields = sequence | index << 12 | int(last) << 17 | (byte_count - 1) << 18 | stream << 23
    return HEADER_CODE.encode(fields)


def header_tag(fields):
    sequence = fields & 0xFFF
    index = fields >> 12 & 0x1F
    last = bool(fields >> 17 & 1)
    byte_count = (fields >> 18 & 0x1F) + 1
    return make_tag(sequence, index, last, byte_count), fields >> 23 & 0x7


def make_handle(slice_index, bank, entry):
    return slice_index << 10 | bank << 8 | entry


def make_descriptor(sequence, head, count, byte_count, stream, status):
    return (sequence | head << 12 | count << 25 | byte_count << 31 | stream << 42 | status << 45)


def split_descriptor(descriptor):
    return {
        "sequence": descriptor & 0xFFF,
        "head": descriptor >> 12 & 0x1FFF,
        "count": descriptor >> 25 & 0x3F,
        "byte_count": descriptor >> 31 & 0x7FF,
        "stream": descriptor >> 42 & 0x7,
        "status": descriptor >> 45 & 0x7,
    }


# Block behaviour

class Context:
    def __init__(self, sequence):
        self.sequence = sequence
        self.handles = []
        self.indices = set()
        self.last_index = None
        self.byte_count = 0
        self.closed = False
        self.status = None


class Stream:
    def __init__(self, number):
        self.number = number
        self.release = 0
        self.started = False
        self.enabled = False
        self.contexts = {}
        self.descriptors = []
        self.counters = dict(accepted=0, duplicates=0, window_drops=0, malformed=0, timeouts=0)


class ReorderBuffer:
    """Transaction-level model: events are applied in the order given."""

    def __init__(self):
        self.streams = [Stream(s) for s in range(STREAMS)]
        self.stored = {}
        self.next_handle = {}
        self.inject = None
        self.counters = dict(corrected=0, uncorrectable=0)

    # Configuration

    def core_reset(self):
        for stream in self.streams:
            stream.release = 0
            stream.started = False
            stream.enabled = False
            stream.contexts = {}
        self.stored = {}
        self.next_handle = {}

    def enable(self, s, start_sequence):
        stream = self.streams[s]
        stream.enabled = True
        if not stream.started:
            stream.release = start_sequence & 0xFFF
            stream.started = True

    def disable(self, s):
        self.streams[s].enabled = False

    def arm_injection(self, s, first_bit, second_bit=None):
        self.inject = (s, first_bit, second_bit)

    # Ingress

    def window_distance(self, stream, sequence):
        return (sequence - stream.release) % SEQUENCES

    def accepts(self, s, tag):
        """True when the lane passes the cell on; a cell ahead of the window is held."""
        stream = self.streams[s]
        distance = self.window_distance(stream, split_tag(tag)[0])
        return stream.enabled and not CONTEXTS <= distance < SEQUENCES // 2

    def cell(self, s, tag, data, handle):
        stream = self.streams[s]
        if not self.accepts(s, tag):
            raise ValueError("stream %d holds tag 0x%06x in its lane" % (s, tag))
        if handle in self.stored:
            raise ValueError("handle 0x%04x is already stored" % handle)

        # Store the cell with its codes
        stored = encode_cell(data)
        if self.inject is not None and self.inject[0] == s:
            for bit in self.inject[1:]:
                if bit is not None:
                    stored ^= 1 << bit
            self.inject = None
        self.stored[handle] = (stored, make_header(tag, s))
        stream.counters["accepted"] += 1

        # Drop cells behind the window
        sequence, index, last, byte_count = split_tag(tag)
        if self.window_distance(stream, sequence) >= CONTEXTS:
            stream.counters["window_drops"] += 1
            self.free(handle)
            return

        # Drop closed, duplicate and beyond-last cells
        context = stream.contexts.setdefault(sequence, Context(sequence))
        if context.closed:
            self.free(handle)
            return
        if index in context.indices:
            stream.counters["duplicates"] += 1
            self.free(handle)
            return
        if context.last_index is not None and index > context.last_index:
            self.free(handle)
            return

        malformed = last and (any(i > index for i in context.indices) or
                              context.last_index not in (None, index))

        # Link behind the tail
        if context.handles:
            self.next_handle[context.handles[-1]] = handle
        context.handles.append(handle)
        context.indices.add(index)
        context.byte_count += byte_count
        if last:
            context.last_index = index if context.last_index is None else context.last_index

        if malformed:
            context.closed = True
            context.status = STATUS_MALFORMED
            stream.counters["malformed"] += 1
        elif context.last_index is not None and context.indices == set(range(context.last_index + 1)):
            context.closed = True
            context.status = STATUS_COMPLETE
        self.release_ready(stream)

    def timeout(self, s):
        """Close the segment at the release sequence, as the timer does on expiry."""
        stream = self.streams[s]
        context = stream.contexts.setdefault(stream.release, Context(stream.release))
        if context.closed:
            return
        context.closed = True
        context.status = STATUS_TIMEOUT
        stream.counters["timeouts"] += 1
        self.release_ready(stream)

    def release_ready(self, stream):
        while True:
            context = stream.contexts.get(stream.release)
            if context is None or not context.closed:
                return
            head = context.handles[0] if context.handles else 0
            stream.descriptors.append(make_descriptor(
                context.sequence, head, len(context.handles), context.byte_count, stream.number,
                context.status))
            del stream.contexts[stream.release]
            stream.release = (stream.release + 1) % SEQUENCES

    # Frees and reads

    def free(self, handle):
        self.stored.pop(handle, None)
        self.next_handle.pop(handle, None)

    def read(self, handle):
        """Return (data, tag, next, status); data, tag and next are None where undefined."""
        if handle not in self.stored:
            return None, None, None, READ_NOT_STORED
        stored, header = self.stored[handle]
        next_handle = self.next_handle.get(handle)
        self.free(handle)
        data, status = decode_cell(stored)
        fields, header_status = HEADER_CODE.decode(header)
        status = max(status, header_status)
        if status == READ_CORRECTED:
            self.counters["corrected"] += 1
        if status == READ_UNCORRECTABLE:
            self.counters["uncorrectable"] += 1
        tag, _ = header_tag(fields)
        return data, tag, next_handle, status

    def held(self, s):
        return sum(1 for _, header in self.stored.values()
                   if header_tag(HEADER_CODE.decode(header)[0])[1] == s)


def run_case(events):
    """Apply a list of events and return what the ports show."""
    model = ReorderBuffer()
    reads = []
    for event in events:
        kind = event["event"]
        if kind == "enable":
            model.enable(event["stream"], event.get("start", 0))
        elif kind == "disable":
            model.disable(event["stream"])
        elif kind == "core_reset":
            model.core_reset()
        elif kind == "inject":
            model.arm_injection(event["stream"], event["first"], event.get("second"))
        elif kind == "cell":
            model.cell(event["stream"], event["tag"], event["data"], event["handle"])
        elif kind == "timeout":
            model.timeout(event["stream"])
        elif kind == "read":
            data, tag, next_handle, status = model.read(event["handle"])
            reads.append(dict(handle=event["handle"], data=data, tag=tag, next=next_handle, status=status))
        else:
            raise ValueError("unknown event %r" % kind)
    return dict(descriptors=[s.descriptors for s in model.streams], reads=reads,
                counters=[s.counters for s in model.streams])


# Self-test

class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, name):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL %s" % name)

    def codes(self):
        print("checking the SEC-DED codes")
        generator = random.Random(7)
        for code, name in ((WORD_CODE, "(72,64)"), (HEADER_CODE, "(32,26)")):
            for _ in range(40):
                data = generator.getrandbits(code.data_bits)
                word = code.encode(data)
                self.expect(code.decode(word) == (data, READ_CLEAN), name + " clean")
                for bit in range(code.width):
                    self.expect(code.decode(word ^ 1 << bit) == (data, READ_CORRECTED),
                                "%s single error at bit %d" % (name, bit))
                first, second = generator.sample(range(code.width), 2)
                self.expect(code.decode(word ^ 1 << first ^ 1 << second)[1] == READ_UNCORRECTABLE,
                            "%s double error at bits %d and %d" % (name, first, second))

        # Pin the bit order with known words
        self.expect(WORD_CODE.encode(1) == 1 | 0x83 << 64, "(72,64) check bits of data bit 0")
        self.expect(HEADER_CODE.encode(1) == 1 | 0x23 << 26, "(32,26) check bits of data bit 0")
        self.expect(WORD_CODE.encode(0) == 0 and HEADER_CODE.encode(0) == 0, "zero encodes to zero")

        # The decoder must reject a word that is not a codeword
        self.expect(WORD_CODE.decode(WORD_CODE.encode(5) ^ 0b111)[1] != READ_CLEAN,
                    "three flipped bits are not read as clean")

    def segments(self):
        print("checking reassembly, release and reads")
        data = [0x1111 * (i + 1) << 128 | 0xABCD << i for i in range(8)]
        handle = [make_handle(i % SLICES, i % BANKS, 10 + i) for i in range(8)]
        events = [
            dict(event="enable", stream=2, start=4094),
            dict(event="cell", stream=2, tag=make_tag(4095, 0, True, 20), data=data[0], handle=handle[0]),
            dict(event="cell", stream=2, tag=make_tag(4094, 1, True, 32), data=data[1], handle=handle[1]),
            dict(event="cell", stream=2, tag=make_tag(4094, 1, True, 32), data=data[2], handle=handle[2]),
            dict(event="cell", stream=2, tag=make_tag(4094, 0, False, 32), data=data[3], handle=handle[3]),
            dict(event="cell", stream=2, tag=make_tag(4000, 0, True, 8), data=data[4], handle=handle[4]),
            dict(event="read", handle=handle[1]),
            dict(event="read", handle=handle[3]),
            dict(event="read", handle=handle[3]),
            dict(event="read", handle=handle[0]),
        ]
        result = run_case(events)
        descriptors = [split_descriptor(d) for d in result["descriptors"][2]]
        self.expect([d["sequence"] for d in descriptors] == [4094, 4095], "release in sequence across the wrap")
        self.expect(descriptors[0]["head"] == handle[1] and descriptors[0]["count"] == 2,
                    "head is the first cell to arrive")
        self.expect(descriptors[0]["byte_count"] == 64 and descriptors[1]["byte_count"] == 20, "byte counts")
        self.expect(all(d["status"] == STATUS_COMPLETE and d["stream"] == 2 for d in descriptors), "status")
        reads = result["reads"]
        self.expect(reads[0]["next"] == handle[3] and reads[0]["data"] == data[1], "read returns its link")
        self.expect(reads[0]["tag"] == make_tag(4094, 1, True, 32), "read returns the tag")
        self.expect(reads[2]["status"] == READ_NOT_STORED, "second read of a handle finds it free")
        counters = result["counters"][2]
        self.expect(counters["duplicates"] == 1 and counters["window_drops"] == 1, "drop counters")

    def special_cases(self):
        print("checking malformed, timeout, injection and reset")
        model = ReorderBuffer()
        model.enable(0, 0)

        # Last cell below an index already held
        model.cell(0, make_tag(0, 3, False, 32), 1, 0x001)
        model.cell(0, make_tag(0, 1, True, 32), 2, 0x002)
        model.cell(0, make_tag(0, 2, False, 32), 3, 0x003)
        first = split_descriptor(model.streams[0].descriptors[0])
        self.expect(first["status"] == STATUS_MALFORMED and first["count"] == 2, "malformed release")
        self.expect(model.read(0x003)[3] == READ_NOT_STORED, "cell after a malformed close is freed")

        # Timeout with a late cell
        model.cell(0, make_tag(1, 0, False, 16), 4, 0x004)
        model.timeout(0)
        model.cell(0, make_tag(1, 1, True, 16), 5, 0x005)
        second = split_descriptor(model.streams[0].descriptors[1])
        self.expect(second["status"] == STATUS_TIMEOUT and second["count"] == 1, "timeout release")
        self.expect(model.read(0x005)[3] == READ_NOT_STORED, "late cell is dropped and freed")

        # Injected errors
        model.arm_injection(0, 5)
        model.cell(0, make_tag(2, 0, True, 32), 0xFEED, 0x006)
        data, _, _, status = model.read(0x006)
        self.expect(data == 0xFEED and status == READ_CORRECTED, "single injected error corrected")
        model.arm_injection(0, 5, 40)
        model.cell(0, make_tag(3, 0, True, 32), 0xBEEF, 0x007)
        self.expect(model.read(0x007)[3] == READ_UNCORRECTABLE, "two errors in one word")
        model.arm_injection(0, 70, 200)
        model.cell(0, make_tag(4, 0, True, 32), 0xCAFE, 0x008)
        data, _, _, status = model.read(0x008)
        self.expect(data == 0xCAFE and status == READ_CORRECTED, "one error in each of two words")

        # Start sequence loads at the first enable after reset only
        model.disable(0)
        model.enable(0, 100)
        self.expect(model.streams[0].release == 5, "re-enable keeps the release sequence")
        model.core_reset()
        model.enable(0, 100)
        self.expect(model.streams[0].release == 100 and model.read(0x001)[3] == READ_NOT_STORED,
                    "core reset frees every handle and reloads the start sequence")
        self.expect(not model.accepts(0, make_tag(100 + CONTEXTS, 0, True, 1)), "cell ahead is held")

    def bad_input(self):
        print("checking that a wrong expectation is caught")
        result = run_case([
            dict(event="enable", stream=0),
            dict(event="cell", stream=0, tag=make_tag(0, 0, True, 4), data=9, handle=0x100),
        ])
        wrong = make_descriptor(0, 0x100, 1, 5, 0, STATUS_COMPLETE)
        self.expect(result["descriptors"][0] != [wrong], "a wrong byte count does not match")
        try:
            run_case([dict(event="cell", stream=0, tag=0, data=0, handle=0)])
            self.expect(False, "a cell on a disabled stream is refused")
        except ValueError:
            self.expect(True, "a cell on a disabled stream is refused")


def self_test():
    test = SelfTest()
    test.codes()
    test.segments()
    test.special_cases()
    test.bad_input()
    print("%d passed, %d failed" % (test.passed, test.failed))
    return 1 if test.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--case", help="JSON list of events; expected port values are printed as JSON")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if arguments.case:
        with open(arguments.case) as case:
            json.dump(run_case(json.load(case)), sys.stdout, indent=1)
        print()
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
