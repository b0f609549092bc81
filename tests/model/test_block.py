# Reset window, registers and expiry

import pytest

from conftest import counter, flows_in_shard, model, segment, send, started_block


def test_reset_window_edges():
    block = model.Block()
    block.reset(8)
    flow = flows_in_shard(0, 1)[0]
    slot = segment(flow[0], flow[1], seq=1, length=1, timestamp=100)
    for _ in range(300):
        block.step([slot] * 4)
    assert counter(block, "top", "PARSER_CLEAR_DROPS") == 4 * 256
    assert counter(block, "top", "PARSER_RECORDS") == 4 * (300 - 261)
    assert block.counters.events[("top", "PARSER_CLEAR_DROPS")][0] == 6
    assert block.counters.events[("top", "PARSER_RECORDS")][0] == 262


def test_registers_after_reset():
    block = model.Block()
    block.reset(8)
    reads = [block.read(address) for address in (0x0000, 0x0001, 0x0002, 0x0012, 0x0105, 0x0003)]
    block.idle(400)
    status_late = block.read(0x0002)
    block.finish()
    assert [read.value for read in reads] == [0x52540501, 1_000_000, 1, 0, 0, 0]
    assert all(read.exact for read in reads)
    assert reads[0].first == 6
    assert status_late.value == 0


def test_timeout_write_is_capped():
    block = started_block()
    block.write(0x0001, 0xFFFFFFFF)
    top = block.read(0x0001)
    copy = block.read(0x0100 + 2 * 0x40)
    block.write(0x0000, 0)
    identity = block.read(0x0000)
    block.finish()
    assert top.value == copy.value == (1 << 23) - 1
    assert identity.value == model.ID_VALUE


def expiry_block(wait):
    """Entry at local time about 200 ns, stepped 5.8 ms forward, probed after wait cycles."""
    block = started_block()
    flows = flows_in_shard(1, 2)
    client, server = flows[0]
    send(block, 0, segment(client, server, seq=0, length=100, timestamp=200))
    block.idle(10)
    send(block, 1, segment(flows[1][1], flows[1][0], ack=5, timestamp=200 + 0x580000))
    block.idle(wait)
    # 2^24 + 10,000 ns after the insert, so the probe age is 10,000 ns
    send(block, 2, segment(server, client, ack=100, timestamp=200 + (1 << 24) + 10000))
    block.idle(3)
    return block


def test_stepped_entry_is_scrubbed():
    block = expiry_block(model.SCRUB_TWO_PASSES + 2 * model.PIPELINE_MARGIN)
    block.finish()
    assert block.operations[-1].matches == 0
    assert block.samples == []


def test_scrub_race_is_refused():
    with pytest.raises(model.AmbiguousCase):
        block = expiry_block(1000)
        block.finish()


def test_local_time_keeps_running():
    # 1,000 ns timeout; about 6,000 idle cycles move local time 4,000 ns
    block = started_block()
    flow = flows_in_shard(3, 1)[0]
    client, server = flow
    block.write(0x0001, 1000)
    block.idle(600)
    send(block, 0, segment(client, server, seq=0, length=100, timestamp=1000))
    block.idle(6000)
    send(block, 1, segment(server, client, ack=100, timestamp=1000 + (1 << 24) + 500))
    block.idle(3)
    block.finish()
    assert block.operations[-1].matches == 0


def test_early_timestamp_does_not_step_time_back():
    block = started_block()
    flows = flows_in_shard(0, 2)
    client, server = flows[0]
    send(block, 1, segment(client, server, seq=0, length=100, timestamp=1010))
    send(block, 0, segment(flows[1][0], flows[1][1], seq=0, length=100, timestamp=1000))
    block.idle(3)
    assert block.shards[0].time >= 1010
