# ======================================================================
# test_conflicts.py  Conflict outcomes at one address or resource
# ======================================================================

import pytest

import dcu_model as m
from conftest import System, addr

X = addr(0x100, 5)
Y = addr(0x200, 5)
OLD = 0x1111_1111_1111_1111
NEW = 0x2222_2222_2222_2222


def setup_line(system: System, address: int, value: int) -> None:
    assert system.l2.write(address, value) is None


# ----------------------------------------------------------------------
# Stores and loads of one line
# ----------------------------------------------------------------------

def test_store_then_load_same_thread(system):
    setup_line(system, X, OLD)
    system.preload(0, 0, X)

    system.dcu.store(0, 0, X, NEW)
    request = system.dcu.load(0, 0, X)
    assert isinstance(request, m.LoadRequest)
    assert not request.install

    system.send_all()
    assert [type(p) for p in system.sent[-2:]] == [m.StoreRequest, m.LoadRequest]
    ack, fill = system.drain()
    assert ack.written
    assert not fill.installed
    assert fill.response.data == NEW


def test_load_hits_when_another_thread_has_the_store(system):
    setup_line(system, X, OLD)
    system.preload(0, 0, X)

    system.dcu.store(0, 1, X, NEW)
    response = system.dcu.load(0, 0, X)
    assert isinstance(response, m.Response)
    assert response.data == OLD


def test_two_threads_store_one_dword(system):
    setup_line(system, X, OLD)
    system.preload(0, 0, X)

    system.dcu.store(0, 1, X, 0xAAAA)
    system.dcu.store(0, 2, X, 0xBBBB)
    system.send_all()
    stores = [p for p in system.sent if isinstance(p, m.StoreRequest)]
    assert [p.thread for p in stores] == [1, 2]
    assert m.dword_from_line(system.l2.line_data(m.line_of(X)), 0) == 0xBBBB

    assert all(result.written for result in system.drain())
    assert system.dcu.load(0, 3, X).data == 0xBBBB


def test_store_marks_outstanding_load_miss(system):
    setup_line(system, X, OLD)
    request = system.dcu.load(0, 0, X)
    assert request.install

    system.dcu.store(0, 1, X, NEW)
    assert system.dcu.parts[0].lmb[0].mark

    system.send_all()
    fill, ack = system.drain()
    assert fill.response.data == OLD
    assert not fill.installed
    assert not ack.written
    assert isinstance(system.dcu.load(0, 2, X), m.LoadRequest)


def test_store_in_pipeline_blocks_install(system):
    setup_line(system, X, OLD)
    system.dcu.load(0, 0, X)
    system.send_all()

    store = system.dcu.begin(0, 1, X, store=True, data=NEW)
    fill = system.dcu.replay(0)
    assert not fill.installed
    assert fill.response.data == OLD

    request = system.dcu.finish(0, store)
    assert isinstance(request, m.StoreRequest)
    assert not system.dcu.parts[0].sab[1][0].hit


def test_store_to_other_line_does_not_block_install(system):
    setup_line(system, Y, OLD)
    way = system.preload(0, 2, Y)
    system.dcu.load(0, 0, X)
    system.send_all()

    store = system.dcu.begin(0, 1, Y, store=True, data=NEW)
    assert system.dcu.replay(0).installed
    system.dcu.finish(0, store)
    assert system.dcu.parts[0].sab[1][0].hit
    assert system.dcu.parts[0].sab[1][0].way == way

    system.send_all()
    assert system.dcu.replay(0).written
    assert system.dcu.load(0, 3, Y).data == NEW


# ----------------------------------------------------------------------
# Load misses
# ----------------------------------------------------------------------

def test_second_miss_to_one_line_does_not_allocate(system):
    first = system.dcu.load(0, 0, X)
    second = system.dcu.load(0, 1, X)
    assert first.install
    assert not second.install


def test_miss_matched_in_p1_stays_non_allocating(system):
    system.dcu.load(0, 0, X)
    system.send_all()

    late = system.dcu.begin(0, 1, X)
    assert late.lmb_match
    assert system.dcu.replay(0).installed

    request = system.dcu.finish(0, late)
    assert isinstance(request, m.LoadRequest)
    assert not request.install


def test_misses_to_one_set_take_free_ways(system):
    ways = []
    for thread in range(m.WAYS):
        request = system.dcu.load(0, thread, addr(0x300 + thread, 9))
        assert request.install
        assert request.way not in ways
        ways.append(request.way)
    assert system.dcu.parts[0].legal_ways(9) == []

    fifth = system.dcu.load(0, m.WAYS, addr(0x400, 9))
    assert not fifth.install


def test_miss_cannot_take_held_way(system):
    first = system.dcu.load(0, 0, X)
    with pytest.raises(m.ModelError):
        system.dcu.load(0, 1, Y, way=first.way)


def test_victim_marks_store_entries(system):
    setup_line(system, X, OLD)
    setup_line(system, Y, 0x5555)
    way = system.preload(0, 0, X)

    system.dcu.store(0, 1, X, NEW)
    assert system.dcu.parts[0].sab[1][0].hit
    system.dcu.load(0, 2, Y, way=way)
    assert not system.dcu.parts[0].valid[5][way]
    assert system.dcu.parts[0].sab[1][0].mark

    system.send_all()
    ack, fill = system.drain()
    assert not ack.written
    assert fill.installed
    assert system.dcu.load(0, 3, Y).data == 0x5555


def test_tag_parity_error_serves_a_miss(system):
    setup_line(system, X, OLD)
    way = system.preload(0, 0, X)

    request = system.dcu.load(0, 1, X, parity_error_ways=(way,))
    assert isinstance(request, m.LoadRequest)
    system.send_all()
    fill = system.dcu.replay(0)
    assert fill.response.error
    assert fill.response.data == OLD


def test_tag_parity_error_sends_load_non_installing(system):
    setup_line(system, X, OLD)
    way = system.preload(0, 0, X)
    records = dict(system.l2.directory[0])

    request = system.dcu.load(0, 1, X, parity_error_ways=(way,))
    assert isinstance(request, m.LoadRequest)
    assert not request.install
    assert request.encode() >> 118 & 7 == 0
    assert not system.dcu.parts[0].valid[5][way]

    system.send_all()
    assert system.l2.directory[0] == records
    fill = system.dcu.replay(0)
    assert not fill.installed
    assert not system.dcu.parts[0].valid[5][way]


def test_tag_parity_error_in_another_way_sends_a_miss(system):
    setup_line(system, X, OLD)
    setup_line(system, Y, NEW)
    system.preload(0, 0, X)
    other = system.preload(0, 1, Y)

    request = system.dcu.load(0, 2, X, parity_error_ways=(other,))
    assert isinstance(request, m.LoadRequest)
    assert not request.install
    system.send_all()
    fill = system.dcu.replay(0)
    assert not fill.installed
    assert fill.response.error
    assert fill.response.data == OLD


# ----------------------------------------------------------------------
# Invalidations
# ----------------------------------------------------------------------

def test_invalidation_marks_fill(system):
    setup_line(system, X, OLD)
    request = system.dcu.load(0, 0, X)
    system.send_all()

    inv = system.l2.write(X, NEW, writer=3)
    assert inv.ways_for(0)[5 & 3] == request.way
    system.dcu.deliver(inv)
    fill = system.dcu.replay(0)
    assert not fill.installed
    assert fill.response.data == OLD
    assert list(system.dcu.responder) == [inv.ident]


def test_invalidation_clear_wins_over_fill_set(system):
    setup_line(system, X, OLD)
    request = system.dcu.load(0, 0, X)
    system.send_all()

    inv = system.l2.write(X, NEW, writer=3)
    fill = system.dcu.replay(0, invalidation=inv)
    assert fill.response.data == OLD
    assert not system.dcu.parts[0].valid[5][request.way]


def test_invalidation_marks_store_entry(system):
    setup_line(system, X, OLD)
    system.preload(0, 0, X)
    system.dcu.store(0, 1, X, NEW)
    system.send_all()

    inv = system.l2.write(X, 0x7777, writer=3)
    system.dcu.deliver(inv)
    assert system.dcu.parts[0].sab[1][0].mark
    assert not system.dcu.replay(0).written


def test_invalidation_marks_request_in_pipeline(system):
    setup_line(system, X, OLD)
    way = system.preload(0, 0, X)

    store = system.dcu.begin(0, 1, X, store=True, data=NEW)
    inv = system.l2.write(X, 0x7777, writer=3)
    system.dcu.deliver(inv)
    assert store.mark
    system.dcu.finish(0, store)
    entry = system.dcu.parts[0].sab[1][0]
    assert entry.mark
    assert not entry.hit
    assert not system.dcu.parts[0].valid[5][way]


def test_invalidation_names_recorded_pair_only(system):
    way = system.preload(0, 0, X)
    system.dcu.load(0, 1, addr(0x500, 5))
    inv = system.l2.write(X, NEW, writer=3)
    assert inv.pairs == {0: [None, way, None, None]}


# ----------------------------------------------------------------------
# Replay against core access
# ----------------------------------------------------------------------

@pytest.mark.parametrize("replay_first", [True, False])
def test_replay_and_lookup_order_is_free(system, replay_first):
    setup_line(system, X, OLD)
    system.dcu.load(0, 0, X)
    system.send_all()

    if replay_first:
        system.dcu.replay(0)
        outcome = system.dcu.load(0, 1, X)
        assert isinstance(outcome, m.Response)
    else:
        outcome = system.dcu.load(0, 1, X)
        assert isinstance(outcome, m.LoadRequest) and not outcome.install
        system.send_all()
        system.drain()
        outcome = system.dcu.parts[0].responses[-1]
    assert outcome.data == OLD


# ----------------------------------------------------------------------
# Full buffers and credits
# ----------------------------------------------------------------------

def test_full_store_buffer_holds_thread():
    system = System(sab_depth=4)
    for index in range(4):
        assert system.dcu.core_ready(0, 0)
        system.dcu.store(0, 0, addr(0x600 + index, 3), index)
        system.send_all()
    assert not system.dcu.core_ready(0, 0)
    assert system.dcu.core_ready(0, 1)

    system.dcu.replay(0)
    assert system.dcu.core_ready(0, 0)


def test_busy_load_miss_holds_thread(system):
    system.dcu.load(0, 0, X)
    assert not system.dcu.core_ready(0, 0)
    system.send_all()
    assert not system.dcu.core_ready(0, 0)
    system.dcu.replay(0)
    assert system.dcu.core_ready(0, 0)


def test_store_share_holds_stores_only():
    # The share first takes effect at a depth of 8
    system = System(sab_depth=8)
    count = 0
    for thread in range(m.THREADS):
        for index in range(8):
            if count == m.STORE_SHARE:
                break
            system.dcu.store(0, thread, addr(0x700 + count, 7), count)
            count += 1
            system.send_all()
    assert count == m.STORE_SHARE
    assert not system.dcu.core_store_ready(0)
    assert system.dcu.core_ready(0, 7)
    assert isinstance(system.dcu.load(0, 7, X), m.LoadRequest)

    system.dcu.replay(0)
    assert system.dcu.core_store_ready(0)


def test_full_top_queue_holds_core(system):
    for index in range(m.REQ_QUEUE_DEPTH):
        system.dcu.store(0, index % m.THREADS, addr(0x800 + index, 2), index)
    assert not any(system.dcu.core_ready(0, thread) for thread in range(m.THREADS))
    assert system.dcu.core_ready(1, 0)

    system.dcu.send()
    assert system.dcu.core_ready(0, 2)


def test_request_credits_hold_loads_and_stores_not_acks(system):
    way = system.preload(0, 0, X)
    for core in range(m.XBAR_REQ_CREDITS + 1):
        system.dcu.store(core % m.CORES, 1, addr(0x900 + core, 4), core)
    for _ in range(m.XBAR_REQ_CREDITS):
        assert isinstance(system.dcu.send(), m.StoreRequest)
    assert system.dcu.send() is None

    inv = system.l2.write(X, NEW, writer=3)
    assert inv.ways_for(0)[1] == way
    system.dcu.deliver(inv)
    assert isinstance(system.dcu.send(), m.InvAck)


def test_acknowledgment_has_priority_then_loads(system):
    system.preload(0, 0, X)
    system.dcu.store(1, 0, addr(0xA00, 6), 1)
    system.dcu.load(2, 0, addr(0xB00, 6))
    inv = system.l2.write(X, NEW, writer=3)
    system.dcu.deliver(inv)
    order = [type(system.dcu.send()) for _ in range(3)]
    assert order == [m.InvAck, m.LoadRequest, m.StoreRequest]


def test_invalidation_limit_is_enforced(system):
    lines = [addr(0xC00 + index, index) for index in range(m.INV_QUEUE_DEPTH + 1)]
    for address in lines:
        system.preload(0, 0, address)

    invs = [system.l2.write(address, 1, writer=3) for address in lines[:-1]]
    with pytest.raises(m.ModelError):
        system.l2.write(lines[-1], 1, writer=3)

    for inv in invs:
        system.dcu.deliver(inv)
    with pytest.raises(m.ModelError):
        system.dcu.deliver(m.Invalidation(0, 0xEE, {0: [0, None, None, None]}))


def test_unexpected_returns_are_errors(system):
    system.dcu.load(0, 0, X)
    with pytest.raises(m.ModelError):
        system.dcu.deliver(m.Fill(1, 0, 0, bytes(16)))

    part = system.dcu.parts[0]
    part.receive(m.StoreAck(0, 3, part.epoch, 0))
    with pytest.raises(m.ModelError):
        part.replay()
