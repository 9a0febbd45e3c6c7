#!/usr/bin/env python3
"""Hand-worked checks of the reference model."""

from rem_model import (RemModel, encode, ERR_START, ERR_END, ERR_FULL,
                       ERR_NO_SLOT, GROUPS, LAYERS)


def run(symbols, streams=None, desc_per_layer=32):
    """symbols: lists of (start, length, mask, stream, layer, priority), the
    last of each list closing its symbol."""
    model = RemModel(desc_per_layer)
    for number, entries in enumerate(symbols):
        for index, fields in enumerate(entries):
            model.send(encode(*fields, number, index == len(entries) - 1))
    output = model.play(streams) if streams else None
    return model, output


def beat(*values):
    return sum(value << (32 * lane) for lane, value in enumerate(values))


# DMRS over data: the data stream keeps only the odd subcarriers
streams = [[beat(0xA0, 0xA1, 0xA2, 0xA3), beat(0xA4, 0xA5, 0xA6, 0xA7)],
           [beat(0xB0, 0xB1, 0xB2, 0xB3)]] + [[]] * 6
model, output = run([[(0, 12, 0xFFF, 0, 0, 1), (0, 8, 0x555, 1, 0, 3)]], streams)
assert model.symbols[0].takes[:2] == [8, 4]
assert output[0] == (0, 0, beat(0xB0, 0xA0, 0xB1, 0xA1))
assert output[1] == (0, 0, beat(0xB2, 0xA2, 0xB3, 0xA3))
assert output[2] == (0, 0, beat(0xA4, 0xA5, 0xA6, 0xA7))
assert output[3] == (0, 0, 0)
assert len(output) == LAYERS * GROUPS
assert model.registers() == {"ERROR": 0, "SYMBOL_COUNT": 1,
                             "ACCEPT_COUNT": 2, "REJECT_COUNT": 0}

# equal priority: lower start wins, then earlier arrival
model, _ = run([[(10, 10, 0xFFF, 5, 0, 3), (8, 8, 0xFFF, 6, 0, 3),
                 (20, 4, 0xFFF, 7, 0, 3), (20, 8, 0xFFF, 4, 0, 3)]])
owners = model.symbols[0].layers[0]
assert owners[8:20] == [6] * 8 + [5] * 4
assert owners[20:28] == [7] * 4 + [4] * 4
assert owners[28] is None

# eight ending at 101 fill group 25, so a ninth starting at 102 is dropped
eight = [(12 * index, 102 - 12 * index, 0xFFF, index, 0, 1) for index in range(8)]
model, _ = run([eight + [(104, 20, 0xFFF, 0, 0, 1)]])
assert model.error == 0 and model.reject_count == 0
model, _ = run([eight + [(102, 20, 0xFFF, 0, 0, 7)]])
assert model.error == ERR_NO_SLOT
assert model.reject_count == 1 and model.accept_count == 9
assert model.symbols[0].layers[0][102:122] == [None] * 20
assert model.symbols[0].takes == [102] + [0] * 7

# ending at 100 is still live in group 25, ending at 99 is not
model, _ = run([[(90, 11, 0xFFF, index, 0, 1) for index in range(8)]
                + [(103, 4, 0xFFF, 0, 0, 1)]])
assert model.error == ERR_NO_SLOT and model.reject_count == 1
model, _ = run([[(90, 10, 0xFFF, index, 0, 1) for index in range(8)]
                + [(100, 4, 0xFFF, index, 0, 1) for index in range(8)]])
assert model.error == 0

# partial last beat: the next symbol starts on the next beat
streams = [[] for _ in range(8)]
streams[2] = [beat(4 * index, 4 * index + 1, 4 * index + 2, 4 * index + 3)
              for index in range(411)]
model, output = run([[(0, 3276, 0x555, 2, 0, 2)], [(0, 4, 0xFFF, 2, 0, 1)]],
                    streams)
assert model.symbols[0].takes[2] == 1638
assert output[818] == (0, 0, beat(1636, 0, 1637, 0))
assert output[LAYERS * GROUPS] == (1, 0, beat(1640, 1641, 1642, 1643))

# intake: first cause only, a rejected last flag still closes, layer full
model, _ = run([[(3500, 0, 0xFFF, 0, 0, 1)]])
assert model.error == ERR_START and len(model.symbols) == 1
model, _ = run([[(3000, 277, 0xFFF, 0, 0, 1)]])
assert model.error == ERR_END
model, _ = run([[(100 * index, 10, 0xFFF, 0, 3, 1) for index in range(25)]],
               desc_per_layer=24)
assert model.error == ERR_FULL
assert model.accept_count == 24 and model.reject_count == 1

print("model checks passed")
