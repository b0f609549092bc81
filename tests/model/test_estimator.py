# Estimator bank: RFC 6298 update and duplicate rule

from conftest import model


def test_rfc6298_by_hand():
    # RTT 800 ns, then 1600 ns, then 327 ns, in units of 8 ns
    assert model.rfc6298_update(0, 0, 800, True) == (100, 50)
    # RTTVAR = 50 - 12 + (100 >> 2), SRTT = 100 - 12 + (200 >> 3)
    assert model.rfc6298_update(100, 50, 1600, False) == (113, 63)
    # RTTVAR uses the old SRTT: 63 - 15 + (73 >> 2), SRTT = 113 - 14 + (40 >> 3)
    assert model.rfc6298_update(113, 63, 327, False) == (104, 66)


def test_export_fields():
    bank = model.EstimatorBank(3, model.Counters())
    word = bank.handle(1, 0x155, 1000, 1, 800)
    fields = model.unpack_sample(word)
    assert fields == {"flow": 0xD55, "rtt": 800, "srtt": 800, "rttvar": 400,
                      "first": 1, "direction": 1}
    assert word >> 86 == 0


def test_duplicate_needs_sampled_row_and_same_direction():
    counters = model.Counters()
    bank = model.EstimatorBank(0, counters)

    # tag-only update before any sample does not block the first sample
    assert bank.handle(1, 7, 5000, 0) is None
    assert bank.handle(2, 7, 5000, 0, 400) is not None

    # same tag, same direction: duplicate
    assert bank.handle(3, 7, 5000, 0, 800) is None
    assert counters.total("top", "EST_DUPLICATES") == 1

    # same ACK in the other direction is a new sample
    assert bank.handle(4, 7, 5000, 1, 800) is not None

    # a different ACK number with an equal fold is a false duplicate
    assert bank.handle(5, 7, 5000 ^ 0x801, 0, 800) is None
    assert counters.total("top", "EST_DUPLICATES") == 2
    assert counters.total("top", "EST_SAMPLES") == 2
    assert counters.total("top", "EST_TAG_UPDATES") == 1


def test_row_packing():
    row = model.FlowRow(1, 0x1FFFFF, 0xABCDE, [0x7FF, 0x123])
    word = row.pack()
    assert word >> 53 == 0x123
    assert model.FlowRow.unpack(word) == row
