# Hash and fold

from conftest import model


def test_mix_of_one_follows_each_line():
    # first three lines worked by hand from the formulas
    a = (1 - 0 - 0) ^ (0 >> 13)
    assert a == 0x00000001
    b = ((0 - 0 - a) & model.MASK32) ^ (a << 8)
    assert b == 0xFFFFFEFF
    c = ((0 - a - b) & model.MASK32) ^ (b >> 13)
    assert c == 0x0007FEFF
    a = ((a - b - c) & model.MASK32) ^ (c >> 12)
    assert a == 0xFFF8027C
    assert model.mix(1, 0, 0) == (0xFDA0DFC7, 0x790420AA, 0x8EC212AA)


def test_mix_vectors():
    assert model.mix(0, 0, 0) == (0, 0, 0)
    assert model.mix(0x9E3779B9, 0x9E3779B9, 0) == (0x9B2EC03D, 0xDB2B69AE, 0xBD49D10D)


def test_lane_and_stage_hash():
    # 10.0.0.1:40000 to 10.0.0.2:80, 100 bytes at seq 900
    slot = model.Slot(0x0A000001, 0x0A000002, 40000, 80, 900, 0, 0, 100, 0)
    record = model.lane(slot)
    assert (record.a, record.b, record.c) == (0x2913C8AB, 0x5021AF04, 0x5F58FA05)
    assert record.flow == 0xA05 and record.shard == 2 and record.row == 0x205
    assert record.insert_key == 1000 and record.insert_req and not record.probe_req
    assert model.stage_hash(record.a, record.b, record.c, 1000, 0, 0) == (0x1EB, 0x1557B746DC)
    assert model.stage_hash(record.a, record.b, record.c, 1000, 1, 1) == (0x046, 0x119C333E52)


def test_fold():
    # 0x678 ^ 0x68a ^ 0x048
    assert model.fold(0x12345678) == 0x0BA
    assert model.fold(0xFFFFFFFF) == 0x3FF
    assert model.fold(0x00000801) == 0
    assert model.fold(0x00401000) == 0x003
    assert model.fold(0x1000) == model.fold(0x1000 ^ 0x801)
