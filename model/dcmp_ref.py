#!/usr/bin/env python3
# ============================================================================
# dcmp_ref.py : reference model of extents, fragments and blocks
# ============================================================================

import argparse
import sys
from collections import deque

BLOCK_BYTES = 8192
LINE_BYTES = 32
BEAT_BYTES = 16
HOST_BEAT_BYTES = 32
HOST_BEATS = BLOCK_BYTES // HOST_BEAT_BYTES
SLOTS = 8
LANES = 4
MAX_OFFSET = 4095
MIN_MATCH = 4

STATUS_OK = 0
STATUS_CRC = 1
STATUS_FORMAT = 2
STATUS_ABORT = 3

# Format error kinds, in the order of the specification's list
FORMAT_ERRORS = (
    "offset_zero",
    "offset_too_far",
    "offset_beyond_produced",
    "output_past_block",
    "ends_in_token",
    "ends_in_extension",
    "ends_in_literals",
    "ends_in_offset",
    "short_output",
    "extent_too_short",
)


# ============================================================================
# CRC-32C
# ============================================================================

def _crc_table():
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = CRC_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


# ============================================================================
# Sequence stream expansion
# ============================================================================

class FormatError(Exception):
    def __init__(self, kind, produced):
        super().__init__(kind)
        self.kind = kind
        self.produced = produced


def _extension(stream, pos, kind_at_end, out):
    total = 0
    while True:
        if pos >= len(stream):
            raise FormatError(kind_at_end, out)
        byte = stream[pos]
        pos += 1
        total += byte
        if byte != 255:
            return total, pos


def expand_stream(stream):
    """Expand a sequence stream; return the block or raise FormatError.

    Each check is made before any byte of the part it guards is output, so
    a failing sequence leaves the bytes of the sequences before it and, for a
    failing match, its own literals.
    """
    out = bytearray()
    pos = 0
    end = len(stream)
    while True:
        # token
        if pos >= end:
            raise FormatError("ends_in_token", out)
        token = stream[pos]
        pos += 1

        # literals
        literal_count = token >> 4
        if literal_count == 15:
            extra, pos = _extension(stream, pos, "ends_in_extension", out)
            literal_count += extra
        if pos + literal_count > end:
            raise FormatError("ends_in_literals", out)
        if len(out) + literal_count > BLOCK_BYTES:
            raise FormatError("output_past_block", out)
        out += stream[pos:pos + literal_count]
        pos += literal_count

        # last sequence
        if pos == end:
            if len(out) != BLOCK_BYTES:
                raise FormatError("short_output", out)
            return bytes(out)

        # offset and match length
        if pos + 2 > end:
            raise FormatError("ends_in_offset", out)
        offset = stream[pos] | (stream[pos + 1] << 8)
        pos += 2
        match_length = (token & 15) + MIN_MATCH
        if token & 15 == 15:
            extra, pos = _extension(stream, pos, "ends_in_extension", out)
            match_length += extra

        # match
        if offset == 0:
            raise FormatError("offset_zero", out)
        if offset > MAX_OFFSET:
            raise FormatError("offset_too_far", out)
        if offset > len(out):
            raise FormatError("offset_beyond_produced", out)
        if len(out) + match_length > BLOCK_BYTES:
            raise FormatError("output_past_block", out)
        start = len(out) - offset
        for index in range(match_length):
            out.append(out[start + index])


def expand_extent(extent):
    """Return (block, status, error kind or None) for one extent."""
    if len(extent) < 4:
        return bytes(BLOCK_BYTES), STATUS_FORMAT, "extent_too_short"
    stream = extent[:-4]
    trailer = int.from_bytes(extent[-4:], "little")
    try:
        block = expand_stream(stream)
    except FormatError as error:
        produced = bytes(error.produced)
        block = produced + bytes(BLOCK_BYTES - len(produced))
        return block, STATUS_FORMAT, error.kind
    if crc32c(block) != trailer:
        return block, STATUS_CRC, None
    return block, STATUS_OK, None


def host_beats(block):
    return [block[index:index + HOST_BEAT_BYTES]
            for index in range(0, BLOCK_BYTES, HOST_BEAT_BYTES)]


# ============================================================================
# Stream builder and compressor
# ============================================================================

def _length_bytes(count):
    out = bytearray()
    while count >= 255:
        out.append(255)
        count -= 255
    out.append(count)
    return bytes(out)


def encode_sequence(literals, offset=None, match_length=0):
    """One sequence; offset None makes it the last (literals only)."""
    literal_count = len(literals)
    literal_nibble = min(literal_count, 15)
    if offset is None:
        match_nibble = 0
    else:
        if match_length < MIN_MATCH:
            raise ValueError("match shorter than 4")
        match_nibble = min(match_length - MIN_MATCH, 15)
    out = bytearray([(literal_nibble << 4) | match_nibble])
    if literal_nibble == 15:
        out += _length_bytes(literal_count - 15)
    out += literals
    if offset is not None:
        out += bytes([offset & 0xFF, (offset >> 8) & 0xFF])
        if match_nibble == 15:
            out += _length_bytes(match_length - MIN_MATCH - 15)
    return bytes(out)


def build_stream(sequences):
    """sequences: (literals, offset, match_length); offset None ends it."""
    return b"".join(encode_sequence(*sequence) for sequence in sequences)


def make_extent(stream, block=None, crc=None):
    """Append the CRC trailer; crc defaults to that of the expansion."""
    if crc is None:
        if block is None:
            block = expand_stream(stream)
        crc = crc32c(block)
    return stream + crc.to_bytes(4, "little")


def compress(block, max_offset=MAX_OFFSET, depth=16):
    """Greedy compressor; returns a stream that expands to block."""
    return build_stream(compress_sequences(block, max_offset, depth))


def compress_sequences(block, max_offset=MAX_OFFSET, depth=16):
    """Greedy compressor; returns (literals, offset, match) sequences.

    Each position looks at the last depth earlier positions with the same
    four bytes and takes the longest match.
    """
    if len(block) != BLOCK_BYTES:
        raise ValueError("block must be 8192 bytes")
    sequences = []
    chains = {}
    literal_start = 0
    pos = 0
    limit = len(block) - MIN_MATCH + 1

    def remember(position):
        chains.setdefault(block[position:position + MIN_MATCH],
                          []).append(position)

    while pos < limit:
        best_length = 0
        best_offset = 0
        for candidate in reversed(chains.get(block[pos:pos + MIN_MATCH],
                                             [])[-depth:]):
            if pos - candidate > max_offset:
                break
            length = MIN_MATCH
            while (pos + length < len(block)
                   and block[candidate + length] == block[pos + length]):
                length += 1
            if length > best_length:
                best_length = length
                best_offset = pos - candidate
        if best_length:
            sequences.append((block[literal_start:pos], best_offset,
                              best_length))
            for inner in range(pos, min(pos + best_length, limit)):
                remember(inner)
            pos += best_length
            literal_start = pos
        else:
            remember(pos)
            pos += 1
    sequences.append((block[literal_start:], None, 0))
    return sequences


class Xorshift:
    """Small generator, so that generated files never depend on Python."""

    def __init__(self, seed):
        self.state = (seed & 0xFFFFFFFF) or 1

    def next(self):
        value = self.state
        value ^= (value << 13) & 0xFFFFFFFF
        value ^= value >> 17
        value ^= (value << 5) & 0xFFFFFFFF
        self.state = value
        return value

    def below(self, limit):
        return self.next() % limit

    def bytes(self, count):
        return bytes(self.next() & 0xFF for _ in range(count))


def sample_block(seed, fresh_share=16, longest=120):
    """A compressible 8 KB block: copies of earlier text, some new bytes.

    About one step in fresh_share adds new bytes; the rest repeat a piece
    of the last 4,000 bytes, so the greedy compressor finds long matches.
    """
    generator = Xorshift(seed)
    out = bytearray(generator.bytes(48))
    while len(out) < BLOCK_BYTES:
        if generator.below(fresh_share) == 0:
            out += generator.bytes(1 + generator.below(8))
        else:
            length = 8 + generator.below(longest)
            start = len(out) - 1 - generator.below(min(len(out), 4000))
            for index in range(length):
                out.append(out[start + index])
    return bytes(out[:BLOCK_BYTES])


# ============================================================================
# Reassembly, dispatch and host blocks
# ============================================================================

class Extent:
    def __init__(self, tag, length, sequence_number):
        self.tag = tag
        self.length = length
        self.number = sequence_number
        self.data = bytearray(length)
        self.count = 0
        self.complete = False
        self.aborted = False


class Block:
    def __init__(self, tag, status, data, lane, number, kind):
        self.tag = tag
        self.status = status
        self.data = data
        self.lane = lane
        self.number = number
        self.kind = kind


class Reassembly:
    """Transaction model of the top: commands, fragments, slots and tags.

    Dispatch is taken as soon as the oldest extent is complete, which gives
    the same blocks, order and drop counts as any timing of the hardware for
    traffic that follows the integration rules.
    """

    def __init__(self):
        self.slots = [None] * SLOTS
        self.order = deque()
        self.pending = deque()
        self.fragment = None
        self.blocks = []
        self.dropped_unknown = 0
        self.dropped_excess = 0
        self.next_lane = 0
        self.commands_accepted = 0

    # commands
    @staticmethod
    def command_length(field):
        return BLOCK_BYTES if field == 0 or field > BLOCK_BYTES else field

    def command(self, tag, length):
        self.pending.append((tag & 0xFF, self.command_length(length)))
        self.advance()

    def command_waiting(self, tag):
        return any(pending_tag == tag for pending_tag, _ in self.pending)

    def _held(self, tag):
        for index, extent in enumerate(self.slots):
            if extent is not None and extent.tag == tag:
                return index
        return None

    def _accept(self):
        while self.pending:
            tag, length = self.pending[0]
            free = [index for index, extent in enumerate(self.slots)
                    if extent is None]
            if not free or self._held(tag) is not None:
                return
            self.pending.popleft()
            slot = free[0]
            self.slots[slot] = Extent(tag, length, self.commands_accepted)
            self.commands_accepted += 1
            self.order.append(slot)

    # dispatch in command order, round robin over the lanes
    def _dispatch(self):
        while self.order and self.slots[self.order[0]].complete:
            slot = self.order.popleft()
            extent = self.slots[slot]
            self.slots[slot] = None
            if extent.aborted:
                data, status, kind = bytes(BLOCK_BYTES), STATUS_ABORT, None
            else:
                data, status, kind = expand_extent(bytes(extent.data))
            self.blocks.append(Block(extent.tag, status, data,
                                     self.next_lane, extent.number, kind))
            self.next_lane = (self.next_lane + 1) % LANES

    def advance(self):
        while True:
            before = (len(self.blocks), len(self.pending))
            self._dispatch()
            self._accept()
            if (len(self.blocks), len(self.pending)) == before:
                return

    # ingress beats
    def _open_slot(self, tag):
        for index, extent in enumerate(self.slots):
            if (extent is not None and extent.tag == tag
                    and not extent.complete):
                return index
        return None

    def beat(self, tag, offset, keep, last, data):
        count = 0
        while count < BEAT_BYTES and (keep >> count) & 1:
            count += 1
        if keep != (1 << count) - 1 or (count == 0):
            raise ValueError("keep must be contiguous from byte 0")
        if count != BEAT_BYTES and not last:
            raise ValueError("only the last beat may be partial")

        # first beat decides the fragment
        if self.fragment is None:
            slot = self._open_slot(tag)
            state = {"extent": None, "index": 0, "offset": offset,
                     "drop": None}
            if slot is None:
                state["drop"] = self._closed_drop(tag, offset, count)
            else:
                state["extent"] = self.slots[slot]
            self.fragment = state
        state = self.fragment
        position = state["offset"] + BEAT_BYTES * state["index"]
        state["index"] += 1

        if state["drop"] is None:
            extent = state["extent"]
            if (position + count > extent.length
                    or extent.count + count > extent.length):
                state["drop"] = "excess"
                self.dropped_excess += 1
                extent.complete = True
                extent.aborted = True
            else:
                # An extent closes only on a fragment's last beat; a full
                # count before it means the next beat is excess.
                extent.data[position:position + count] = data[:count]
                extent.count += count
                if extent.count == extent.length and last:
                    extent.complete = True
        if last:
            self.fragment = None
        self.advance()

    def _closed_drop(self, tag, offset, count):
        # A completed extent still in its slot counts an overflow as excess.
        held = self._held(tag)
        if held is not None:
            extent = self.slots[held]
            if (offset + count > extent.length
                    or extent.count + count > extent.length):
                self.dropped_excess += 1
                return "excess"
        self.dropped_unknown += 1
        return "unknown"

    # resets
    def flash_reset(self):
        self.fragment = None
        for extent in self.slots:
            if extent is not None and not extent.complete:
                extent.complete = True
                extent.aborted = True
        self.advance()

    def core_reset(self):
        self.slots = [None] * SLOTS
        self.order.clear()
        self.fragment = None
        self.next_lane = 0


def fragment_beats(extent, offset, size):
    """Beats (offset, keep, last, data) of one fragment of an extent."""
    beats = []
    chunk = extent[offset:offset + size]
    for start in range(0, len(chunk), BEAT_BYTES):
        piece = chunk[start:start + BEAT_BYTES]
        keep = (1 << len(piece)) - 1
        last = start + BEAT_BYTES >= len(chunk)
        beats.append((offset, keep, last, piece + bytes(BEAT_BYTES - len(piece))))
    return beats


# ============================================================================
# Case files
# ============================================================================

class CaseError(Exception):
    pass


def replay(records):
    """Run case records through the model as the top testbench drives them.

    Commands go out in file order as soon as they are taken. The first beat
    of a fragment waits for the last command with its tag before it in the
    file (or the first one after it), unless no command has its tag.
    """
    model = Reassembly()
    commands = [index for index, record in enumerate(records)
                if record[0] == "CMD"]
    for index in commands:
        model.command(records[index][1], records[index][2])
    first_beat = True
    for index, record in enumerate(records):
        if record[0] != "BEAT":
            continue
        tag = record[1]
        if first_beat:
            before = [number for number, command in enumerate(commands)
                      if command < index and records[command][1] == tag]
            after = [number for number, command in enumerate(commands)
                     if command > index and records[command][1] == tag]
            owner = before[-1] if before else (after[0] if after else None)
            if owner is not None and owner >= model.commands_accepted:
                raise CaseError(f"record {index}: fragment of tag {tag:02x} "
                                "waits for a command that is never taken")
        model.beat(*record[1:])
        first_beat = record[4]
    return model


def parse_case(path):
    records = []
    expected = []
    drops = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            kind, values = fields[0], fields[1:]
            widths = {"CMD": 2, "BEAT": 5, "WAIT": 1, "EXP": 2, "HB": 1,
                      "DROP": 2}
            if kind not in widths or len(values) != widths[kind]:
                raise CaseError(f"{path}:{number}: cannot parse '{text}'")
            numbers = [int(value, 16) for value in values]
            if kind == "CMD":
                records.append(("CMD", numbers[0], numbers[1]))
            elif kind == "BEAT":
                records.append(("BEAT", numbers[0], numbers[1], numbers[2],
                                numbers[3] == 1,
                                numbers[4].to_bytes(BEAT_BYTES, "little")))
            elif kind == "WAIT":
                records.append(("WAIT", numbers[0]))
            elif kind == "EXP":
                expected.append((numbers[0], numbers[1], []))
            elif kind == "HB":
                if not expected:
                    raise CaseError(f"{path}:{number}: HB before EXP")
                expected[-1][2].append(
                    numbers[0].to_bytes(HOST_BEAT_BYTES, "little"))
            else:
                drops = (numbers[0], numbers[1])
    return records, expected, drops


def check_case(path):
    """Replay a case's commands and beats; compare its EXP and DROP."""
    try:
        records, expected, drops = parse_case(path)
        model = replay(records)
    except (CaseError, ValueError) as error:
        return [str(error)]
    errors = []
    got = {}
    for block in model.blocks:
        got.setdefault(block.tag, []).append(block)
    want = {}
    for tag, status, beats in expected:
        if len(beats) != HOST_BEATS:
            errors.append(f"EXP {tag:02x} has {len(beats)} HB lines")
        want.setdefault(tag, []).append((status, b"".join(beats)))
    for tag in sorted(set(got) | set(want)):
        model_blocks = got.get(tag, [])
        file_blocks = want.get(tag, [])
        if len(model_blocks) != len(file_blocks):
            errors.append(f"tag {tag:02x}: {len(model_blocks)} blocks from "
                          f"the model, {len(file_blocks)} in the file")
            continue
        for block, (status, data) in zip(model_blocks, file_blocks):
            if block.status != status:
                errors.append(f"tag {tag:02x}: status {block.status}, "
                              f"file says {status}")
            if block.data != data:
                errors.append(f"tag {tag:02x}: block data differs")
    if drops is None:
        errors.append("no DROP record")
    elif drops != (model.dropped_unknown, model.dropped_excess):
        errors.append(f"drops {model.dropped_unknown} {model.dropped_excess}, "
                      f"file says {drops[0]} {drops[1]}")
    return errors


# ============================================================================
# Self-test
# ============================================================================

def _expect(condition, message, failures):
    if not condition:
        failures.append(message)


def _error_kind(stream):
    try:
        expand_stream(stream)
    except FormatError as error:
        return error.kind, bytes(error.produced)
    return None, None


def self_test():
    failures = []

    # CRC check value
    check = crc32c(b"123456789")
    _expect(check == 0xE3069283, f"crc32c check value {check:08x}", failures)

    # hand-made stream: one literal, then a run at offset 1
    stream = bytes([0x1F, 0x61, 0x01, 0x00] + [0xFF] * 32 + [0x0C, 0x00])
    _expect(expand_stream(stream) == b"a" * BLOCK_BYTES,
            "hand-made run of one byte", failures)

    # hand-made stream: extended literal run, overlapping copy, long match
    literals = bytes(range(20))
    stream = bytes([0xF4, 0x05]) + literals + bytes([0x03, 0x00])
    stream += bytes([0x0F, 0x1C, 0x00] + [0xFF] * 31 + [0xF0, 0x00])
    head = literals + bytes([17, 18, 19, 17, 18, 19, 17, 18])
    want = bytes(head[index % 28] for index in range(BLOCK_BYTES))
    _expect(expand_stream(stream) == want, "hand-made mixed stream",
            failures)

    # builder and compressor round trip
    for seed in (1, 7, 99):
        block = sample_block(seed)
        stream = compress(block)
        _expect(expand_stream(stream) == block, f"round trip {seed}", failures)
        extent = make_extent(stream, block)
        result = expand_extent(extent)
        _expect(result[1] == STATUS_OK, f"status ok {seed}", failures)
        bad = extent[:-1] + bytes([extent[-1] ^ 1])
        _expect(expand_extent(bad)[1] == STATUS_CRC, f"crc {seed}", failures)

    # every format error rule
    zeros = bytes(8)
    filler = encode_sequence(zeros, 8, BLOCK_BYTES - 16)
    cases = {
        "offset_zero": encode_sequence(zeros, 0, 4),
        "offset_too_far": filler + encode_sequence(b"", 4096, 4),
        "offset_beyond_produced": encode_sequence(zeros, 9, 4),
        "output_past_block": filler + encode_sequence(zeros, 8, 4)
                             + encode_sequence(b"", None),
        "ends_in_token": encode_sequence(zeros, 8, 8),
        "ends_in_extension": encode_sequence(bytes(40), None)[:1],
        "ends_in_literals": encode_sequence(zeros, None)[:5],
        "ends_in_offset": encode_sequence(zeros, 8, 4)[:10],
        "short_output": encode_sequence(zeros, 8, 100)
                        + encode_sequence(zeros, None),
    }
    for kind, stream in cases.items():
        got, produced = _error_kind(stream)
        _expect(got == kind, f"{kind}: got {got}", failures)
        extent = make_extent(stream, crc=0)
        block, status, _ = expand_extent(extent)
        _expect(status == STATUS_FORMAT, f"{kind}: status {status}",
                failures)
        if produced is not None:
            _expect(block[:len(produced)] == produced
                    and not any(block[len(produced):]),
                    f"{kind}: zero fill", failures)
    block, status, kind = expand_extent(b"\x00\x01\x02")
    _expect(status == STATUS_FORMAT and kind == "extent_too_short"
            and not any(block), "extent_too_short", failures)
    got, produced = _error_kind(encode_sequence(b"abcd", 5, 4))
    _expect(got == "offset_beyond_produced" and produced == b"abcd",
            "match offset counts the sequence's own literals", failures)
    full = encode_sequence(zeros, 8, BLOCK_BYTES - 8)
    _expect(_error_kind(full + encode_sequence(b"", None))[0] is None,
            "zero-literal last sequence", failures)
    _expect(_error_kind(full)[0] == "ends_in_token",
            "stream ending on a match", failures)

    # reassembly: drops, excess, resets, command waits
    block = sample_block(3)
    extent = make_extent(compress(block), block)
    model = Reassembly()
    model.command(0x10, len(extent))
    for beat in fragment_beats(extent, 0, 64):
        model.beat(0x77, *beat)
    for start in range(0, len(extent), 96):
        for beat in fragment_beats(extent, start, 96):
            model.beat(0x10, *beat)
    _expect(model.dropped_unknown == 1, "unknown tag drop", failures)
    _expect(len(model.blocks) == 1 and model.blocks[0].data == block
            and model.blocks[0].status == STATUS_OK, "fragmented extent",
            failures)

    model = Reassembly()
    model.command(0x20, 48)
    for beat in fragment_beats(bytes(range(64)), 32, 32):
        model.beat(0x20, *beat)
    _expect(model.dropped_excess == 1 and model.blocks
            and model.blocks[0].status == STATUS_ABORT, "excess abort",
            failures)

    model = Reassembly()
    model.command(0x21, 40)
    for beat in fragment_beats(bytes(range(40)), 0, 32):
        model.beat(0x21, *beat)
    for beat in fragment_beats(bytes(range(40)), 16, 24):
        model.beat(0x21, *beat)
    _expect(model.dropped_excess == 1 and model.blocks
            and model.blocks[0].status == STATUS_ABORT,
            "count passing the length", failures)

    model = Reassembly()
    model.command(0x23, 32)
    for beat in fragment_beats(bytes(48), 0, 48):
        model.beat(0x23, *beat)
    _expect(model.dropped_excess == 1 and model.blocks
            and model.blocks[0].status == STATUS_ABORT,
            "count filled before the fragment's last beat", failures)

    model = Reassembly()
    for tag in range(9):
        model.command(tag, 64)
    _expect(len(model.pending) == 1, "ninth command waits", failures)
    model.command(3, 64)
    model.flash_reset()
    _expect([block.status for block in model.blocks] == [STATUS_ABORT] * 8,
            "flash reset aborts open extents", failures)
    _expect(not model.pending and len(model.order) == 2,
            "waiting commands taken after release", failures)
    model.core_reset()
    _expect(not model.order and all(slot is None for slot in model.slots),
            "core reset clears slots", failures)

    for message in failures:
        print("FAIL", message)
    print(f"self-test: {len(failures)} failures")
    return 1 if failures else 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--check-case", nargs="+", metavar="FILE")
    parser.add_argument("--expand", metavar="FILE",
                        help="expand a binary extent and print its status")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.check_case:
        bad = 0
        for path in args.check_case:
            errors = check_case(path)
            for error in errors:
                print(f"{path}: {error}")
            bad += bool(errors)
            print(f"{path}: {'FAIL' if errors else 'ok'}")
        return 1 if bad else 0
    if args.expand:
        with open(args.expand, "rb") as handle:
            block, status, kind = expand_extent(handle.read())
        print(f"status {status} {kind or ''} crc {crc32c(block):08x}")
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
