# Lane: endpoint ordering, keys and requests

from conftest import model


def test_lower_endpoint_is_source():
    direction, low, high = model.order_endpoints(0x0A000001, 9000, 0x0A000002, 80)
    assert direction == 0 and low == (0x0A000001, 9000) and high == (0x0A000002, 80)


def test_address_outranks_port():
    direction, low, high = model.order_endpoints(0x0A000002, 80, 0x0A000001, 9000)
    assert direction == 1 and low == (0x0A000001, 9000)


def test_same_address_compares_ports():
    assert model.order_endpoints(0x0A000001, 81, 0x0A000001, 80)[0] == 1
    assert model.order_endpoints(0x0A000001, 80, 0x0A000001, 81)[0] == 0


def test_equal_endpoints_give_direction_zero():
    assert model.order_endpoints(0x0A000001, 80, 0x0A000001, 80)[0] == 0


def test_both_directions_share_flow():
    forward = model.lane(model.Slot(0xC0A80001, 0x0A000009, 5555, 443))
    reverse = model.lane(model.Slot(0x0A000009, 0xC0A80001, 443, 5555))
    assert (forward.a, forward.b, forward.c) == (reverse.a, reverse.b, reverse.c)
    assert forward.direction != reverse.direction


def test_keys_and_requests():
    syn = model.lane(model.Slot(1, 2, 3, 4, seq=0xFFFFFFFF, flags=model.FLAG_SYN))
    assert syn.insert_req and not syn.probe_req and syn.insert_key == 0
    fin_ack = model.lane(model.Slot(1, 2, 3, 4, seq=10, ack=77, payload_len=5,
                                    flags=model.FLAG_FIN | model.FLAG_ACK))
    assert fin_ack.insert_key == 16 and fin_ack.probe_req and fin_ack.probe_key == 77
    reset = model.lane(model.Slot(1, 2, 3, 4, seq=10, flags=model.FLAG_RST))
    assert not reset.insert_req and not reset.probe_req


def test_slot_packing():
    slot = model.Slot(0x01020304, 0x05060708, 0x090A, 0x0B0C, 0x11111111, 0x22222222,
                      0x1FF, 0xFFFF, 0xDEADBEEF)
    word = slot.pack()
    assert word & 0xFFFFFFFF == 0x01020304
    assert (word >> 64) & 0xFFFF == 0x090A
    assert (word >> 96) & 0xFFFFFFFF == 0x11111111
    assert (word >> 169) & 0xFFFF == 0xFFFF
    assert word >> 185 == 0xDEADBEEF
    assert word.bit_length() <= model.SLOT_W
    assert model.Slot.unpack(word) == slot


def test_lane_record_packing():
    record = model.LaneRecord(a=1, b=2, c=3, insert_key=4, probe_key=5, timestamp=0xABCDEF,
                              insert_req=1, probe_req=0, direction=1)
    word = record.pack()
    assert word.bit_length() == model.LREC_W
    assert (word >> 64) & model.MASK32 == 3
    assert (word >> 128) & model.MASK32 == 5
    assert (word >> 160) & 0xFFFFFF == 0xABCDEF
    assert (word >> 184) & 0x7 == 0b101
    assert model.LaneRecord.unpack(word) == record
