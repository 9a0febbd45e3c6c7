"""Reference model of Pitchstone-REM at the resource-element level."""

import sys
from dataclasses import dataclass
from pathlib import Path

SUBCARRIERS = 3276
GROUPS = SUBCARRIERS // 4
LAYERS = 16
STREAMS = 8
LIVE_SLOTS = 8
RE_MASK = 0xFFFF_FFFF

# ERROR register bits
ERR_START = 1 << 0
ERR_LENGTH = 1 << 1
ERR_END = 1 << 2
ERR_FULL = 1 << 3
ERR_NO_SLOT = 1 << 4
ERR_OVERRUN = 1 << 5


@dataclass(frozen=True)
class Descriptor:
    start: int
    length: int
    mask: int
    stream: int
    layer: int
    priority: int
    symbol: int
    last: bool

    @property
    def end(self):
        return self.start + self.length - 1

    def covers(self, subcarrier):
        return (self.start <= subcarrier <= self.end
                and (self.mask >> (subcarrier % 12)) & 1 == 1)


def decode(word):
    return Descriptor(
        start=word & 0xFFF,
        length=(word >> 12) & 0xFFF,
        mask=(word >> 24) & 0xFFF,
        stream=(word >> 36) & 0x7,
        layer=(word >> 40) & 0xF,
        priority=(word >> 44) & 0x7,
        symbol=(word >> 48) & 0xF,
        last=bool((word >> 52) & 1),
    )


def encode(start, length, mask, stream, layer, priority, symbol, last=False):
    return ((start & 0xFFF)
            | (length & 0xFFF) << 12
            | (mask & 0xFFF) << 24
            | (stream & 0x7) << 36
            | (layer & 0xF) << 40
            | (priority & 0x7) << 44
            | (symbol & 0xF) << 48
            | int(last) << 52)


def admit(descriptors):
    """Split one layer's stored descriptors (in arrival order) into the
    admitted ones, in sorted order, and the number dropped for want of a slot."""
    order = sorted(range(len(descriptors)),
                   key=lambda slot: (descriptors[slot].start, slot))
    admitted = []
    dropped = 0
    for slot in order:
        candidate = descriptors[slot]
        group_base = candidate.start // 4 * 4
        live = sum(1 for held in admitted if held.end >= group_base)
        if live >= LIVE_SLOTS:
            dropped += 1
        else:
            admitted.append(candidate)
    return admitted, dropped


def owners(admitted):
    """Winning stream of every subcarrier of a layer, or None."""
    winner = [None] * SUBCARRIERS

    # The list is in sorted order, so only a strictly higher priority may
    # replace an earlier winner: ties go to the lower start, then to arrival.
    for descriptor in admitted:
        for subcarrier in range(descriptor.start, descriptor.end + 1):
            if not (descriptor.mask >> (subcarrier % 12)) & 1:
                continue
            held = winner[subcarrier]
            if held is None or descriptor.priority > held.priority:
                winner[subcarrier] = descriptor
    return [None if held is None else held.stream for held in winner]


@dataclass
class Symbol:
    number: int
    layers: list
    takes: list


class StreamReader:
    """One stream's beats as the block reads them."""

    def __init__(self, beats):
        self.beats = beats
        self.beat = 0
        self.offset = 0

    def take(self):
        if self.beat >= len(self.beats):
            raise ValueError("stream ran out of beats")
        value = (self.beats[self.beat] >> (32 * self.offset)) & RE_MASK
        self.offset += 1
        if self.offset == 4:
            self.beat += 1
            self.offset = 0
        return value

    def end_symbol(self):
        if self.offset:
            self.beat += 1
            self.offset = 0


class RemModel:
    def __init__(self, desc_per_layer=32):
        self.desc_per_layer = desc_per_layer
        self.error = 0
        self.accept_count = 0
        self.reject_count = 0
        self.symbol_count = 0
        self.fill = [[] for _ in range(LAYERS)]
        self.symbols = []

    def send(self, word):
        descriptor = decode(word)

        # first cause that applies
        if descriptor.start > SUBCARRIERS - 1:
            cause = ERR_START
        elif descriptor.length == 0:
            cause = ERR_LENGTH
        elif descriptor.start + descriptor.length > SUBCARRIERS:
            cause = ERR_END
        elif len(self.fill[descriptor.layer]) >= self.desc_per_layer:
            cause = ERR_FULL
        else:
            cause = 0

        if cause:
            self.error |= cause
            self.reject_count += 1
        else:
            self.fill[descriptor.layer].append(descriptor)
            self.accept_count += 1

        if descriptor.last:
            self.close(descriptor.symbol)

    def close(self, number):
        layers = []
        takes = [0] * STREAMS
        for stored in self.fill:
            admitted, dropped = admit(stored)
            if dropped:
                self.error |= ERR_NO_SLOT
                self.reject_count += dropped
            layer_owners = owners(admitted)
            for stream in layer_owners:
                if stream is not None:
                    takes[stream] += 1
            layers.append(layer_owners)
        self.symbols.append(Symbol(number, layers, takes))
        self.fill = [[] for _ in range(LAYERS)]

    def play(self, stream_beats):
        """Expected output beats as (symbol, layer, data) of the closed symbols
        not yet played, reading the given beats of each stream."""
        readers = [StreamReader(beats) for beats in stream_beats]
        output = []
        for symbol in self.symbols[self.symbol_count:]:
            for layer, layer_owners in enumerate(symbol.layers):
                for group in range(GROUPS):
                    data = 0
                    for lane in range(4):
                        stream = layer_owners[4 * group + lane]
                        if stream is not None:
                            data |= readers[stream].take() << (32 * lane)
                    output.append((symbol.number, layer, data))
            for reader in readers:
                reader.end_symbol()
            self.symbol_count += 1
        return output

    def registers(self):
        return {
            "ERROR": self.error,
            "SYMBOL_COUNT": self.symbol_count,
            "ACCEPT_COUNT": self.accept_count,
            "REJECT_COUNT": self.reject_count,
        }


# case folder check

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def read_case(folder):
    folder = Path(folder)
    meta = read_hex(folder / "meta.hex")
    descriptors = read_hex(folder / "desc.hex")
    streams = [read_hex(folder / f"stream{s}.hex") for s in range(STREAMS)]
    expected = [(word >> 132, (word >> 128) & 0xF, word & ((1 << 128) - 1))
                for word in read_hex(folder / "expect.hex")]
    return meta, descriptors, streams, expected


def check_case(folders):
    """Run case folders in turn on one model, as on a core that is not reset
    between them, and list what differs from their files."""
    problems = []
    model = None
    for folder in folders:
        meta, descriptors, streams, expected = read_case(folder)
        if model is None:
            model = RemModel(meta[14])
        for word in descriptors:
            model.send(word)
        output = model.play(streams)
        registers = model.registers()
        found = [registers[name] for name in
                 ("ERROR", "SYMBOL_COUNT", "ACCEPT_COUNT", "REJECT_COUNT")]
        sizes = [len(descriptors)] + [len(beats) for beats in streams]
        if output != expected:
            problems.append(f"{folder}: expected beats differ")
        if found != meta[10:14]:
            problems.append(f"{folder}: registers {found}, meta {meta[10:14]}")
        if sizes + [len(expected)] != meta[0:10]:
            problems.append(f"{folder}: sizes differ from meta")
    return problems


# Each argument is a case folder, or folders joined by commas that run on one
# core without a reset between them (reset_reg and its after/ folder).
if __name__ == "__main__":
    failed = 0
    for argument in sys.argv[1:]:
        problems = check_case(argument.split(","))
        print(argument, "ok" if not problems else "; ".join(problems))
        failed += bool(problems)
    sys.exit(1 if failed else 0)
