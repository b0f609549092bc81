# Shard queues, arbiter and tables

import pytest

from conftest import counter, flows_in_shard, model, segment, send, started_block


def data_slot(flow, seq, timestamp, length=100):
    client, server = flow
    return segment(client, server, seq=seq, length=length, timestamp=timestamp)


def ack_slot(flow, ack, timestamp):
    client, server = flow
    return segment(server, client, ack=ack, timestamp=timestamp)


def issued(block, kind=None):
    return [operation for operation in block.operations
            if kind is None or operation.kind == kind]


def test_issue_waits_one_cycle():
    block = started_block()
    flow = flows_in_shard(1, 1)[0]
    send(block, 0, data_slot(flow, 0, 1000))
    arrival = block.cycle
    block.idle(3)
    assert [operation.cycle for operation in issued(block)] == [arrival + 1]


def test_four_lanes_into_one_shard():
    # Each cycle four records arrive and one issues, lanes granted 0, 1, 2, 3 in turn.
    # Worked by hand: lane 3 holds 8 after cycle 10 and first drops at cycle 11,
    # lane 0 first drops at cycle 12, and at cycle 13 lane 3's head leaves so its
    # arrival takes the freed place.
    block = started_block()
    flows = flows_in_shard(0, 4 * 16)
    start = block.cycle
    for step in range(16):
        block.step([data_slot(flows[4 * step + lane], 0, 1000 + step) for lane in range(4)])
    drops = {lane: [cycle - start for cycle in
                    block.counters.events.get((0, f"QUEUE_DROPS{lane}"), [])]
             for lane in range(4)}
    assert drops[3][:3] == [11, 12, 14]
    assert drops[0][:2] == [12, 13]
    assert 13 not in drops[3] and 14 not in drops[0]
    grants = [operation.lane for operation in issued(block)][:8]
    assert grants == [0, 1, 2, 3, 0, 1, 2, 3]


def test_combined_record_takes_two_grants():
    block = started_block()
    flows = flows_in_shard(2, 2)
    client, server = flows[0]
    combined = segment(client, server, seq=10, ack=20, length=50, timestamp=1000)
    block.step([combined, data_slot(flows[1], 0, 1000), None, None])
    block.idle(5)
    sequence = [(operation.lane, operation.kind) for operation in issued(block)]
    assert sequence == [(0, "probe"), (1, "insert"), (0, "insert")]


def test_pointer_starts_at_lane_zero_and_moves_past_grant():
    block = started_block()
    flows = flows_in_shard(3, 5)
    block.step([None, data_slot(flows[0], 0, 1000), None, data_slot(flows[1], 0, 1000)])
    block.idle(3)
    assert [operation.lane for operation in issued(block)] == [1, 3]

    # the pointer now stands at lane 0, so lane 0 goes before lane 2
    block.step([data_slot(flows[2], 0, 1000), None, data_slot(flows[3], 0, 1000), None])
    block.idle(3)
    assert [operation.lane for operation in issued(block)][2:] == [0, 2]

    # and now at lane 3, so lane 3 goes before lane 1
    block.step([None, data_slot(flows[4], 0, 1000), None, data_slot(flows[0], 9, 1000)])
    block.idle(3)
    assert [operation.lane for operation in issued(block)][4:] == [3, 1]


def retransmission_outcome(others):
    """Data, `others` inserts of other flows, the retransmission, then the ACK."""
    block = started_block()
    flows = flows_in_shard(1, 12)
    flow = flows[0]
    send(block, 0, data_slot(flow, 1000, 5000))
    block.idle(2)
    for index in range(others):
        send(block, 1, data_slot(flows[1 + index], 77, 5000))
    block.idle(2)
    send(block, 0, data_slot(flow, 1000, 6000))
    block.idle(2)
    send(block, 2, ack_slot(flow, 1100, 6500))
    block.idle(3)
    probe = issued(block, "probe")[-1]
    return probe.matches, [model.unpack_sample(sample.word)["rtt"] for sample in block.samples]


def test_retransmission_into_original_stage():
    # With five stages the retransmission meets its original after 4 or 9 other inserts.
    outcomes = {others: retransmission_outcome(others) for others in range(10)}
    same_stage = [others for others, (matches, _) in outcomes.items() if matches == 1]
    assert same_stage == [4, 9]
    for others, (matches, rtts) in outcomes.items():
        if matches == 1:
            assert rtts == [500]
        else:
            assert matches == 2 and rtts == []


def test_repeated_ack_after_overwrite_misses():
    block = started_block()
    flows = flows_in_shard(0, 9)
    flow = flows[0]
    client, server = flow
    ack_w, ack_x = 2000, 3000

    # sample for W sets the row's tag
    send(block, 0, data_slot(flow, ack_w - 100, 1000))
    send(block, 1, ack_slot(flow, ack_w, 1200))
    block.idle(3)
    assert len(block.samples) == 1

    # fill stages 1 to 4 so that X lands in stage 0 and its copy in stage 1
    for index in range(4):
        send(block, 2, data_slot(flows[1 + index], 50, 1300))
    send(block, 0, data_slot(flow, ack_x - 100, 1400))
    send(block, 0, data_slot(flow, ack_x - 100, 1500))
    block.idle(3)
    stages = [operation.stage for operation in issued(block, "insert")]
    assert stages == [0, 1, 2, 3, 4, 0, 1]

    # ACK X matches both copies
    send(block, 3, ack_slot(flow, ack_x, 1600))
    block.idle(3)
    assert issued(block, "probe")[-1].matches == 2
    assert counter(block, "top", "EST_TAG_UPDATES") == 1

    # another flow's insert overwrites the stage-0 copy
    record = model.lane(data_slot(flow, ack_x - 100, 0))
    target = model.stage_hash(record.a, record.b, record.c, ack_x, record.direction, 0)[0]
    other = flows[5]
    other_record = model.lane(data_slot(other, 0, 0))
    key = next(key for key in range(1, 1 << 20)
               if model.stage_hash(other_record.a, other_record.b, other_record.c, key,
                                   other_record.direction, 0)[0] == target)
    for index in range(6, 9):
        send(block, 2, data_slot(flows[index], 50, 1700))
    send(block, 2, data_slot(other, key - 100, 1700))
    block.idle(3)
    assert issued(block, "insert")[-1].stage == 0

    # ACK X used up both copies, so a later segment carrying it finds nothing
    send(block, 1, segment(server, client, seq=9, ack=ack_x, length=20, timestamp=1800))
    block.idle(4)
    assert issued(block, "probe")[-1].matches == 0
    assert counter(block, 0, "PROBE_MISSES") == 1
    assert counter(block, "top", "EST_DUPLICATES") == 0
    assert len(block.samples) == 1


def test_repeat_on_the_next_cycle_misses():
    block = started_block()
    flow = flows_in_shard(1, 1)[0]
    send(block, 0, data_slot(flow, 100, 4000, length=10))
    block.idle(100)
    block.step([ack_slot(flow, 110, 4100), ack_slot(flow, 110, 4100), None, None])
    block.idle(3)
    assert [probe.matches for probe in issued(block, "probe")] == [1, 0]
    assert counter(block, 1, "PROBE_MISSES") == 1
    assert len(block.samples) == 1


def test_repeat_after_a_retransmission_is_duplicate():
    block = started_block()
    flow = flows_in_shard(3, 1)[0]
    send(block, 0, data_slot(flow, 100, 4000, length=10))
    block.idle(100)
    send(block, 1, ack_slot(flow, 110, 4100))
    block.idle(10)
    send(block, 0, data_slot(flow, 100, 4200, length=10))
    block.idle(10)
    send(block, 2, ack_slot(flow, 110, 4300))
    block.idle(3)
    assert [probe.matches for probe in issued(block, "probe")] == [1, 1]
    assert counter(block, "top", "EST_DUPLICATES") == 1
    assert len(block.samples) == 1


def test_probe_sees_insert_in_order():
    block = started_block()
    flow = flows_in_shard(2, 1)[0]
    client, server = flow
    send(block, 0, data_slot(flow, 100, 4000, length=10))
    send(block, 1, ack_slot(flow, 110, 4100))
    block.idle(3)
    assert issued(block, "probe")[0].matches == 1
    assert model.unpack_sample(block.samples[0].word)["rtt"] == 100


def test_age_beyond_timeout_misses():
    block = started_block()
    flow = flows_in_shard(2, 1)[0]
    block.write(0x0001, 1000)
    block.idle(600)
    send(block, 0, data_slot(flow, 100, 4000, length=10))
    send(block, 1, ack_slot(flow, 110, 5001))
    send(block, 1, ack_slot(flow, 110, 5000))
    block.idle(3)
    assert [probe.matches for probe in issued(block, "probe")] == [0, 1]


def test_first_operation_loads_the_time():
    # Stamps far ahead of a count that starts at 0 would otherwise make the
    # entry look old, and the scrubber would take it before its ACK.
    block = started_block()
    flow = flows_in_shard(0, 1)[0]
    start = 0xC00000
    send(block, 0, data_slot(flow, 0, start))
    block.idle(5000)
    send(block, 1, ack_slot(flow, 100, start + 3300))
    block.idle(200)
    assert counter(block, 0, "PROBE_SAMPLES") == 1
