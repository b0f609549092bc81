# Shared helpers for the model tests

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import rtt_model as model  # noqa: E402


def flows_in_shard(shard, count, server_port=80):
    """Client and server endpoints of flows whose index falls in one shard."""
    found = []
    port = 40000
    while len(found) < count:
        client = (0x0A000001, port)
        server = (0x0A000102, server_port)
        if model.flow_of(client[0], client[1], server[0], server[1]) >> 10 == shard:
            found.append((client, server))
        port += 1
    return found


def segment(source, destination, seq=0, ack=None, length=0, flags=0, timestamp=0):
    if ack is not None:
        flags |= model.FLAG_ACK
    return model.Slot(source[0], destination[0], source[1], destination[1],
                      seq & model.MASK32, (ack or 0) & model.MASK32, flags, length,
                      timestamp & model.MASK32)


def started_block():
    block = model.Block()
    block.reset(10)
    block.idle(model.FIRST_PROCESSED_EDGE - 1)
    return block


def send(block, lane, slot):
    slots = [None] * model.LANES
    slots[lane] = slot
    block.step(slots)


def counter(block, owner, name):
    return block.counters.total(owner, name)
