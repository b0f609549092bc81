# Probes on one table entry, waiting invalidations and lane steps

import random

import pytest

import cases
from conftest import counter, flows_in_shard, model, send, started_block


def keys_in_shard(shard, seed=1):
    client, server = flows_in_shard(shard, 1)[0]
    return cases.Keys(cases.Flow(client, server, random.Random(seed)), random.Random(seed + 1))


def stamped(slot, timestamp):
    return cases.with_stamp(slot, timestamp)


def probes(block, key):
    return [operation.matches for operation in block.operations
            if operation.kind == "probe" and operation.record.probe_key == key]


def test_keys_share_their_address_between_data_and_ack():
    keys = keys_in_shard(2)
    key = keys.find(3, lambda address: address == 0x155)
    data = model.lane(stamped(keys.data(key), 0))
    ack = model.lane(stamped(keys.ack(key), 0))
    assert data.insert_req and not data.probe_req and ack.probe_req and not ack.insert_req
    for stage in range(model.STAGES):
        insert = model.stage_hash(data.a, data.b, data.c, data.insert_key, data.direction, stage)
        probe = model.stage_hash(ack.a, ack.b, ack.c, ack.probe_key, ack.direction ^ 1, stage)
        assert insert == probe
        assert insert[0] == keys.address(key, stage)
    assert keys.address(key, 3) == 0x155


def first_stage_pair(keys):
    """Two keys at one address of stage 0, and the block with the first inserted there."""
    first = keys.find(0, lambda address: True)
    while True:
        other = keys.find(0, lambda address: address == keys.address(first, 0))
        if other != first:
            break
    block = started_block()
    send(block, 0, stamped(keys.data(first), 1000))
    block.idle(20)
    return block, first, other


def test_probe_behind_a_miss_on_its_entry_matches():
    keys = keys_in_shard(1)
    block, first, other = first_stage_pair(keys)
    send(block, 0, stamped(keys.ack(other), 1100))
    block.idle(2)
    send(block, 0, stamped(keys.ack(first), 1102))
    block.idle(3)
    assert probes(block, other) == [0]
    assert probes(block, first) == [1]


def test_insert_between_a_probe_and_its_repeat_is_matched():
    keys = keys_in_shard(0)
    block, first, other = first_stage_pair(keys)
    for _ in range(model.STAGES - 1):
        send(block, 1, stamped(keys.data(keys.find(1, lambda address: True)), 1050))
    block.idle(10)
    send(block, 0, stamped(keys.ack(first), 1100))
    send(block, 0, stamped(keys.data(other), 1100))
    block.idle(1)
    send(block, 0, stamped(keys.ack(other), 1102))
    block.idle(3)
    inserts = [operation for operation in block.operations if operation.kind == "insert"]
    assert inserts[-1].stage == 0
    assert probes(block, first) == [1]
    assert probes(block, other) == [1]


def test_insert_beside_a_matched_entry_leaves_its_invalidation():
    keys = keys_in_shard(3)
    block, first, _ = first_stage_pair(keys)
    macro = keys.address(first, 0) >> 8
    beside = keys.find(0, lambda address: address >> 8 == macro and address != keys.address(first, 0))
    for _ in range(model.STAGES - 1):
        send(block, 1, stamped(keys.data(keys.find(1, lambda address: True)), 1050))
    block.idle(10)
    send(block, 0, stamped(keys.ack(first), 1100))
    block.idle(2)
    send(block, 0, stamped(keys.data(beside), 1100))
    block.idle(20)
    send(block, 0, stamped(keys.ack(first), 1120))
    block.idle(3)
    assert probes(block, first) == [1, 0]
    assert counter(block, 3, "PROBE_SAMPLES") == 1


def matches_on_one_macro(count, waiting):
    """`count` entries on macro 0 of stage 0, `waiting` of them matched back to back while
    the macro stays busy, then a match of the last one."""
    keys = keys_in_shard(2)
    block = started_block()
    entries = []
    while len(entries) < count:
        key = keys.find(0, lambda address: address >> 8 == 0)
        if keys.address(key, 0) not in {keys.address(entry, 0) for entry in entries}:
            entries.append(key)
    used = {keys.address(entry, 0) for entry in entries}
    for key in entries:
        send(block, 0, stamped(keys.data(key), 1000))
        for _ in range(model.STAGES - 1):
            send(block, 0, stamped(keys.data(keys.find(0, lambda address: True)), 1000))
    block.idle(10)
    for key in entries[:waiting]:
        send(block, 0, stamped(keys.ack(key), 1100))
    for _ in range(4):
        busy = keys.find(0, lambda address: address >> 8 == 0 and address not in used)
        send(block, 0, stamped(keys.ack(busy), 1100))
    send(block, 0, stamped(keys.ack(entries[-1]), 1100))
    block.idle(3)
    return block, entries


def test_match_beside_six_waiting_invalidations_is_taken():
    block, entries = matches_on_one_macro(7, 6)
    assert [probes(block, key) for key in entries] == [[1]] * 7


def test_match_beside_seven_waiting_invalidations_takes_the_last_place():
    block, entries = matches_on_one_macro(8, 7)
    assert [probes(block, key) for key in entries] == [[1]] * 8


def test_match_beside_eight_waiting_invalidations_is_refused():
    # The model bounds the waiting places from above, so it leaves such a match open.
    with pytest.raises(model.AmbiguousCase):
        matches_on_one_macro(9, 8)


@pytest.mark.parametrize("lane", range(model.LANES))
@pytest.mark.parametrize("amount", [-200_000, 2_000_000])
def test_step_flushes_from_every_lane(lane, amount):
    keys = keys_in_shard(1)
    block = started_block()
    send(block, 0, stamped(keys.data(500), 1000))
    block.idle(30)
    send(block, lane, stamped(keys.ack(9), 1020 + amount))
    block.idle(model.FLUSH_CYCLES + 30)
    send(block, lane, stamped(keys.ack(500), 1250))
    block.idle(3)
    assert len(block.shards[1].flushes) == 1
    assert probes(block, 500) == [0]
