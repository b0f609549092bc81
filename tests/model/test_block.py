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


def probe_after(wait, timeout=1000, age=500):
    """Entry left alone for `wait` cycles, then a probe whose own age fits the timeout."""
    block = started_block()
    client, server = flows_in_shard(1, 1)[0]
    block.write(0x0001, timeout)
    block.idle(600)
    send(block, 0, segment(client, server, seq=0, length=100, timestamp=1000))
    block.idle(wait)
    # stamped 2^24 ns on, so far behind the shard's time that the time follows it back
    send(block, 2, segment(server, client, ack=100, timestamp=1000 + (1 << 24) + age))
    block.idle(3)
    block.finish()
    return block


def test_entry_left_alone_is_scrubbed():
    # past 1,000 + 8,192 ns by two slow passes (4,096 cycles, 2,731 ns) and the margins
    block = probe_after(19_000)
    assert block.operations[-1].matches == 0
    assert block.samples == []


def test_entry_within_the_slack_stays():
    # 4,000 ns old: past the timeout, inside its slack
    block = probe_after(6000)
    assert block.operations[-1].matches == 1


def test_scrub_race_is_refused():
    # just past the timeout and its slack, less than two passes ago
    with pytest.raises(model.AmbiguousCase):
        probe_after(14_500)


def test_early_timestamp_does_not_step_time_back():
    block = started_block()
    flows = flows_in_shard(0, 2)
    client, server = flows[0]
    send(block, 1, segment(client, server, seq=0, length=100, timestamp=1010))
    send(block, 0, segment(flows[1][0], flows[1][1], seq=0, length=100, timestamp=1000))
    block.idle(3)
    assert block.shards[0].time >= 1010


def stepped_block(amount, gap=2):
    """Insert at 5,000 ns, then a probe stamped `amount` ns ahead of real time."""
    block = started_block()
    client, server = flows_in_shard(2, 1)[0]
    send(block, 0, segment(client, server, seq=0, length=100, timestamp=5000))
    block.idle(gap)
    stamp = 5000 + 2 * (gap + 1) // 3 + amount
    send(block, 1, segment(server, client, ack=7, timestamp=stamp))
    return block, stamp


def test_slow_source_is_followed_back():
    block, stamp = stepped_block(-10_000)
    block.idle(3)
    shard = block.shards[2]
    assert shard.flushes == []
    assert abs(shard.time - stamp) < 8


def test_behind_within_skew_leaves_time():
    block, stamp = stepped_block(-4000)
    block.idle(3)
    assert block.shards[2].time > stamp + 3900


def overtaken_block(behind, lead=2000):
    """A record `behind` ns behind the time on lane 2, and in the same cycle one `lead` ns ahead
    on lane 1, which the arbiter grants first. Return the block and the two stamps."""
    block = started_block()
    client, server = flows_in_shard(2, 1)[0]
    send(block, 0, segment(client, server, seq=0, length=100, timestamp=5000))
    block.idle(2)
    now = 5000 + 2
    early, late = now + lead, now - behind
    block.step([None, segment(server, client, ack=7, timestamp=early),
                segment(server, client, ack=8, timestamp=late), None])
    block.idle(3)
    assert [operation.lane for operation in block.operations] == [0, 1, 2]
    return block, early, late


def test_record_within_skew_on_arrival_is_not_followed():
    # 3,000 ns behind as it joins its queue, 5,000 ns behind as it issues
    block, early, late = overtaken_block(3000)
    shard = block.shards[2]
    assert 0 <= shard.time - early < 8
    assert shard.windows == []

    # the next record of the early slot is no step
    client, server = flows_in_shard(2, 1)[0]
    send(block, 1, segment(server, client, ack=9, timestamp=early + 3))
    block.idle(3)
    assert shard.windows == [] and shard.flushes == []


def test_record_behind_on_arrival_is_followed_when_it_issues():
    block, early, late = overtaken_block(5000)
    shard = block.shards[2]
    assert abs(shard.time - late) < 8
    assert shard.windows == [] and shard.flushes == []


def test_record_at_the_skew_on_arrival_is_refused():
    with pytest.raises(model.AmbiguousCase, match="on arrival"):
        overtaken_block(model.SLOT_SKEW - 10)


def idle_slot_block(behind, gap=300):
    """Insert at 5,000 ns, `gap` idle edges, then a probe `behind` ns behind real time, on
    another slot. Return the block and the two stamps."""
    block, stamp = stepped_block(-behind, gap)
    block.idle(3)
    return block, 5000, stamp


def test_record_within_skew_of_idle_slot_goes_back_to_its_record():
    # 4,200 ns behind the time, 4,000 ns below the record before it
    block, first, late = idle_slot_block(4200)
    shard = block.shards[2]
    assert late == first - 4000
    assert 0 <= shard.time - first < 8
    assert len(shard.peaks) == 1

    # the early slot's next record is no step
    client, server = flows_in_shard(2, 1)[0]
    send(block, 0, segment(server, client, ack=9, timestamp=first + 2 * 320 // 3))
    block.idle(3)
    assert shard.windows == [] and shard.flushes == []


def test_record_beyond_skew_of_every_record_is_followed_to_it():
    # 4,500 ns below the record before it: followed to its own timestamp
    block, first, late = idle_slot_block(4700)
    assert abs(block.shards[2].time - late) < 8


def test_step_flushes_and_stalls():
    # the step record arrives at cycle t and is head at t + 1, where the
    # arbiter stops, and grants again at t + 274
    block, _ = stepped_block(1_100_000)
    arrival = block.cycle
    client, server = flows_in_shard(2, 1)[0]
    for index in range(9):
        send(block, 1, segment(client, server, seq=1000 + index, length=10,
                               timestamp=1_110_000 + index))
    block.idle(400)
    shard = block.shards[2]
    assert [flush.cycle for flush in shard.flushes] == [arrival + 1]
    issued = [operation.cycle for operation in block.operations if operation.shard == 2]
    assert issued[1] == arrival + 1 + model.FLUSH_CYCLES
    assert all(not arrival < cycle < arrival + 1 + model.FLUSH_CYCLES for cycle in issued)

    # the step's own probe finds the tables cleared, and lane 1 held it and seven more
    assert block.operations[1].kind == "probe" and block.operations[1].matches == 0
    assert counter(block, 2, "QUEUE_DROPS1") == 2


def test_far_behind_flushes():
    block, _ = stepped_block(-70_000)
    block.idle(3)
    assert len(block.shards[2].flushes) == 1


def test_step_below_the_limit_is_followed():
    block, stamp = stepped_block(900_000)
    block.idle(3)
    assert block.shards[2].flushes == []
    assert abs(block.shards[2].time - stamp) < 8


def test_steps_that_add_up_depend_on_the_passes():
    # two steps of 600 us, each below the step size of 1,008,192 ns: whether
    # the second flushes rests on whether every stage ended a pass between
    block, stamp = stepped_block(600_000)
    block.idle(1000)
    client, server = flows_in_shard(2, 1)[0]
    with pytest.raises(model.AmbiguousCase):
        send(block, 2, segment(server, client, ack=9, timestamp=stamp + 600_000 + 667))


def test_steps_two_passes_apart_are_followed():
    block, stamp = stepped_block(600_000)
    block.idle(model.SCRUB_TWO_PASSES + model.PIPELINE_MARGIN)
    client, server = flows_in_shard(2, 1)[0]
    wait = model.SCRUB_TWO_PASSES + model.PIPELINE_MARGIN + 1
    send(block, 2, segment(server, client, ack=9, timestamp=stamp + 600_000 + 2 * wait // 3))
    block.idle(3)
    assert block.shards[2].flushes == []


def test_record_from_before_the_step_leaves_time():
    block, stamp = stepped_block(1_100_000)
    block.idle(400)
    shard = block.shards[2]
    before = shard.time
    client, server = flows_in_shard(2, 1)[0]

    # a late slot still carries the time from before the step
    send(block, 3, segment(server, client, ack=11, timestamp=5000 + 2 * block.cycle // 3 - 2000))
    block.idle(3)
    assert len(shard.flushes) == 1
    assert shard.time - before < 8


def test_forward_move_opens_a_window():
    # a move of 10 us opens a stale window: a record far behind is neither
    # marked nor followed inside it, and flushes once it has closed
    block, stamp = stepped_block(10_000)
    block.idle(3)
    shard = block.shards[2]
    window = shard.windows[-1]
    assert window.last - window.first == model.STALE_CYCLES - 2
    client, server = flows_in_shard(2, 1)[0]
    block.idle(100)
    send(block, 2, segment(server, client, ack=9, timestamp=stamp - 200_000))
    block.idle(3)
    assert shard.flushes == []
    assert abs((shard.time & model.TIME_MASK) - stamp) < 200
    block.idle(window.last - block.cycle)
    send(block, 2, segment(server, client, ack=9, timestamp=stamp - 200_000))
    block.idle(3)
    assert len(shard.flushes) == 1


def test_move_within_the_skew_opens_no_window():
    block, _ = stepped_block(4000)
    block.idle(3)
    assert block.shards[2].windows == []


def test_lagging_record_in_a_window_leaves_time():
    block, stamp = stepped_block(10_000)
    block.idle(100)
    client, server = flows_in_shard(2, 1)[0]
    send(block, 2, segment(server, client, ack=9, timestamp=stamp + 66 - 20_000))
    block.idle(3)
    assert abs((block.shards[2].time & model.TIME_MASK) - stamp) < 200


def test_scrubber_holds_in_a_window():
    # A move of 9 us, below the step size of 9,192 ns, soon ages the entry
    # past 1,000 + 8,192 ns, but the window holds the scrubber, so a probe
    # far behind still finds it.
    block = started_block()
    client, server = flows_in_shard(1, 1)[0]
    block.write(0x0001, 1000)
    block.idle(600)
    send(block, 0, segment(client, server, seq=0, length=100, timestamp=1000))
    block.idle(2)
    send(block, 1, segment(server, client, ack=9, timestamp=10_002))
    block.idle(model.SCRUB_TWO_PASSES + 2 * model.PIPELINE_MARGIN)
    send(block, 2, segment(server, client, ack=100, timestamp=1000 + 500))
    block.idle(3)
    block.finish()
    assert block.operations[-1].matches == 1


def acks_on_macro(shard, stage, macro):
    """Client, server and ACK numbers whose probes use one macro of a stage."""
    client, server = flows_in_shard(shard, 1)[0]
    record = model.lane(segment(server, client, ack=0))
    keys = (key for key in range(1 << 24)
            if model.stage_hash(record.a, record.b, record.c, key, record.direction ^ 1,
                                stage)[0] >> 8 == macro)
    return client, server, keys


def starved_block(held):
    """Four probes on macro 0 of stage 0, then `held` + 1 on macro 1, one a cycle.

    Return the block and the cycle of the first probe on macro 1.
    """
    block = started_block()
    client, server, first = acks_on_macro(0, 0, 0)
    _, _, second = acks_on_macro(0, 0, 1)
    for _ in range(4):
        send(block, 0, segment(server, client, ack=next(first), timestamp=1000))
    start = block.cycle + 2
    for _ in range(held + 1):
        send(block, 0, segment(server, client, ack=next(second), timestamp=1000))
    block.idle(100)
    return block, start


def test_walker_held_63_cycles_skips_no_grant():
    block, start = starved_block(63)
    assert block.shards[0].skipped(0, block.cycle) == []


def test_walker_held_64_cycles_skips_one_grant():
    block, start = starved_block(64)
    assert block.shards[0].skipped(0, block.cycle) == [start + 78]
    assert start + 78 not in {operation.cycle for operation in block.operations}


def test_starvation_guard_repeats():
    block, start = starved_block(144)
    assert block.shards[0].skipped(0, block.cycle) == [start + 78, start + 159]


def test_walker_in_unknown_place_is_refused():
    # probes that all use macro 0 of stage 0 keep its walker from reading,
    # from a cycle that depends on where the walker stood
    block = started_block()
    client, server, keys = acks_on_macro(0, 0, 0)
    with pytest.raises(model.AmbiguousCase, match="may wait on"):
        for _ in range(model.STARVED_CYCLES + 2):
            send(block, 0, segment(server, client, ack=next(keys), timestamp=1000))


def test_held_macro_beside_a_match_is_refused():
    block = started_block()
    client, server, keys = acks_on_macro(0, 0, 0)
    send(block, 0, segment(client, server, seq=0, length=100, timestamp=1000))
    block.idle(20)
    send(block, 0, segment(server, client, ack=100, timestamp=1100))
    with pytest.raises(model.AmbiguousCase, match="beside invalidation writes"):
        for _ in range(model.STARVED_CYCLES):
            send(block, 0, segment(server, client, ack=next(keys), timestamp=1100))


def test_highest_timestamp_takes_the_time_once_it_runs_2_22_ns_past():
    # After 2^22 ns with no operation ahead of it, the highest timestamp
    # issued moves to 2^21 ns below the time, so it never lies half the range
    # behind later records however long traffic stops.
    block = started_block()
    shard = block.shards[1]
    shard.time_loaded = True
    shard.time = 0x3FFFFE
    shard.highest = 0x000000
    shard.tick()
    assert shard.highest == 0x000000
    shard.time = 0x800000 + 0x123456
    shard.highest = 0x123456 + 0x400000
    shard.tick()
    assert shard.highest == 0x723456
    # wraps modulo 2^24: 2^23 - 2 ns behind
    shard.time = 0x000010
    shard.highest = 0x800012
    shard.tick()
    assert shard.highest == 0xE00010
