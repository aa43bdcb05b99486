# ======================================================================
# test_combining.py  Combining buffer of release 1.1
# ======================================================================

import pytest

import dcu_model as m
from conftest import System, addr

X = addr(0x100, 5)
Y = addr(0x200, 5)
OLD = 0x1111_1111_1111_1111
FULL = 0x2222_2222_2222_2222
LOW = 0x0000_0000_3333_3333
LOW_MASK = 0x0F
HIGH_MASK = 0xF0


def eco(**rules) -> System:
    return System(m.SAB_DEPTH_ECO, m.COMBINE_ROWS, **rules)


def resident(system: System, address: int, value: int = OLD, thread: int = 0) -> int:
    assert system.l2.write(address, value) is None
    return system.preload(0, thread, address)


def load_value(system: System, address: int, thread: int = 7) -> int:
    response = system.dcu.load(0, thread, address)
    assert isinstance(response, m.Response)
    return response.data


# ----------------------------------------------------------------------
# Merge, overlay and slots per acknowledgment
# ----------------------------------------------------------------------

def test_merge_frees_entry_and_load_sees_row():
    system = eco()
    part = system.dcu.parts[0]
    way = resident(system, X)

    system.dcu.store(0, 1, X, LOW, mask=LOW_MASK)
    system.send_all()
    assert system.dcu.store_pending(0, 1)
    before = part.slots.ack_slots
    assert part.replay().written
    assert not system.dcu.store_pending(0, 1)
    assert part.slots.ack_slots == before

    assert [row.key for row in part.rows] == [(5, way, 0)]
    assert part.sram_dword(5, way, 0) == OLD
    assert load_value(system, X) == m.merge(OLD, LOW, LOW_MASK)


def test_slots_per_acknowledgment_kind_in_1_0():
    system = System()
    part = system.dcu.parts[0]
    resident(system, X)
    resident(system, addr(0x300, 9), thread=1)

    def slots_for(address: int, mask: int) -> int:
        before = part.slots.ack_slots
        system.dcu.store(0, 2, address, LOW, mask=mask)
        system.send_all()
        part.replay()
        return part.slots.ack_slots - before

    assert slots_for(X, 0xFF) == 1
    assert slots_for(addr(0x300, 9), LOW_MASK) == 2
    assert slots_for(addr(0x300, 9), HIGH_MASK) == 1
    assert slots_for(addr(0x400, 11), LOW_MASK) == 0


def test_full_row_takes_one_write_slot():
    system = eco()
    part = system.dcu.parts[0]
    way = resident(system, X)

    system.dcu.store(0, 1, X, LOW, mask=LOW_MASK)
    system.dcu.store(0, 2, X, FULL, mask=HIGH_MASK)
    system.send_all()
    system.drain()
    assert part.rows[0].full
    assert part.slots.ack_slots == 0

    part.step()
    assert not part.rows
    assert part.slots.row_write == 1
    assert part.sram_dword(5, way, 0) == m.merge(LOW, FULL, HIGH_MASK)


# ----------------------------------------------------------------------
# R9 and R10
# ----------------------------------------------------------------------

@pytest.mark.parametrize("rule", [True, False])
def test_non_installing_fill_keeps_rows(rule):
    system = eco(only_installing_fills_drop=rule)
    part = system.dcu.parts[0]
    way = resident(system, X)

    system.dcu.store(0, 0, X, LOW, mask=LOW_MASK)
    request = system.dcu.load(0, 0, X)
    assert not request.install
    assert part.lmb[0].way == way
    system.send_all()

    ack, fill = system.drain()
    assert ack.written
    assert not fill.installed
    assert fill.response.data == m.merge(OLD, LOW, LOW_MASK)

    expected = m.merge(OLD, LOW, LOW_MASK)
    assert (load_value(system, X) == expected) is rule


@pytest.mark.parametrize("rule", [True, False])
def test_merge_in_write_cycle_keeps_row(rule):
    system = eco(merged_row_stays=rule)
    part = system.dcu.parts[0]
    way = resident(system, X)

    system.dcu.store(0, 0, X, FULL, mask=0xFF)
    system.dcu.store(0, 1, X, LOW, mask=LOW_MASK)
    system.send_all()

    assert part.step().written
    assert part.rows[0].full
    assert part.step().written
    expected = m.merge(FULL, LOW, LOW_MASK)
    if rule:
        assert part.rows[0].data == expected
        part.step()
    assert not part.rows
    assert (part.sram_dword(5, way, 0) == expected) is rule
    assert (load_value(system, X) == expected) is rule
    assert part.slots.row_write == (2 if rule else 1)


# ----------------------------------------------------------------------
# Eviction
# ----------------------------------------------------------------------

def test_partial_row_eviction_reads_then_writes():
    system = System(m.SAB_DEPTH_ECO, 2)
    part = system.dcu.parts[0]
    lines = [addr(0x500 + index, 20 + index) for index in range(3)]
    ways = [resident(system, address, OLD + index, thread=index) for index, address in
            enumerate(lines)]

    for thread, address in enumerate(lines):
        system.dcu.store(0, thread, address, LOW, mask=LOW_MASK)
    system.send_all()
    part.replay()
    part.replay()
    assert len(part.rows) == 2

    assert part.eviction_needed()
    assert part.step() is None
    assert part.rows[0].read
    assert part.step() is None
    assert part.replay().written
    assert part.slots.row_read == 1
    assert part.slots.row_write == 1

    assert part.sram_dword(20, ways[0], 0) == m.merge(OLD, LOW, LOW_MASK)
    assert [row.set for row in part.rows] == [21, 22]
    for index, address in enumerate(lines):
        assert load_value(system, address) == m.merge(OLD + index, LOW, LOW_MASK)


def test_oldest_row_is_evicted():
    system = System(m.SAB_DEPTH_ECO, 2)
    part = system.dcu.parts[0]
    lines = [addr(0x600 + index, 30 + index) for index in range(3)]
    for index, address in enumerate(lines):
        resident(system, address, thread=index)

    order = [(0, lines[0], LOW_MASK), (1, lines[1], LOW_MASK), (2, lines[0] + 4, 0x30),
             (3, lines[2], LOW_MASK)]
    for thread, address, mask in order:
        system.dcu.store(0, thread, address, LOW << 32 if mask == 0x30 else LOW, mask=mask)
    system.send_all()
    for _ in range(3):
        part.replay()
    assert [row.set for row in part.rows] == [30, 31]
    assert part.rows[0].mask == LOW_MASK | 0x30

    part.replay()
    assert [row.set for row in part.rows] == [31, 32]
    assert part.slots.row_read == 1 and part.slots.row_write == 1


def test_idle_drain_empties_partial_rows():
    system = eco()
    part = system.dcu.parts[0]
    way = resident(system, X)
    system.dcu.store(0, 1, X, LOW, mask=LOW_MASK)
    system.send_all()
    part.replay()
    part.step()
    assert part.rows

    part.drain_rows()
    assert not part.rows
    assert part.sram_dword(5, way, 0) == m.merge(OLD, LOW, LOW_MASK)
    assert part.slots.row_read == 1 and part.slots.row_write == 1


# ----------------------------------------------------------------------
# Fills, invalidations, tag parity and reset
# ----------------------------------------------------------------------

@pytest.mark.parametrize("rule", [True, False])
def test_installing_fill_drops_rows_of_its_way(rule):
    system = eco(install_drops_rows=rule)
    part = system.dcu.parts[0]
    way = resident(system, X)
    system.dcu.store(0, 1, X, LOW, mask=LOW_MASK)
    system.send_all()
    part.replay()

    inv = system.l2.write(X, FULL, writer=3)
    system.dcu.deliver(inv)
    system.send_all()
    assert not part.valid[5][way]
    assert [row.key for row in part.rows] == [(5, way, 0)]

    assert system.l2.write(Y, OLD) is None
    request = system.dcu.load(0, 2, Y, way=way)
    assert request.install and request.way == way
    system.send_all()
    assert part.replay().installed
    assert (not part.rows) is rule
    assert (load_value(system, Y) == OLD) is rule


def test_tag_parity_error_leaves_rows():
    system = eco()
    part = system.dcu.parts[0]
    way = resident(system, X)
    system.dcu.store(0, 1, X, LOW, mask=LOW_MASK)
    system.send_all()
    part.replay()

    request = system.dcu.load(0, 2, X, parity_error_ways=(way,))
    assert isinstance(request, m.LoadRequest)
    assert not part.valid[5][way]
    assert [row.key for row in part.rows] == [(5, way, 0)]


def test_partition_reset_empties_buffer():
    system = eco()
    part = system.dcu.parts[0]
    resident(system, X)
    system.dcu.store(0, 1, X, LOW, mask=LOW_MASK)
    system.send_all()
    part.replay()
    assert part.rows

    system.dcu.reset_partition(0)
    assert not part.rows
    assert part.merge_buffer is None


# ----------------------------------------------------------------------
# Store rate
# ----------------------------------------------------------------------

def stream(system: System, rounds: int, stride: int, mask: int) -> m.SlotUse:
    """Eight threads store on every turn, thread t to its own lines, one
    word of stride bytes after another, and the queue is replayed after
    every four turns."""
    part = system.dcu.parts[0]
    bases = [addr(0x40 + thread, 4 * thread) for thread in range(m.THREADS)]
    lines = {m.line_of(base + stride * turn) for base in bases for turn in range(rounds)}
    for index, line in enumerate(sorted(lines)):
        resident(system, line << 4, thread=index % m.THREADS)
    part.slots = m.SlotUse()

    for turn in range(rounds):
        for thread, base in enumerate(bases):
            address = base + stride * turn
            offset = address & 7
            system.dcu.store(0, thread, address, turn + 1 << 8 * offset, mask=mask << offset)
        system.send_all()
        if turn % 4 == 3:
            system.drain()
    system.drain()
    part.drain_rows()
    assert part.slots.acks == m.THREADS * rounds
    return part.slots


def test_streaming_words_need_half_a_slot_per_acknowledgment():
    combining = stream(eco(), 16, 4, LOW_MASK)
    released = stream(System(), 16, 4, LOW_MASK)
    assert combining.per_ack() <= 0.5
    assert 1.5 <= released.per_ack() <= 2.0


def test_streaming_full_dwords():
    combining = stream(eco(), 16, 8, 0xFF)
    released = stream(System(), 16, 8, 0xFF)
    assert combining.per_ack() <= 1.0
    assert released.per_ack() == 1.0


def test_scattered_partial_stores_no_worse_than_1_0():
    combining = stream(eco(), 8, 16, LOW_MASK)
    released = stream(System(), 8, 16, LOW_MASK)
    assert combining.per_ack() <= released.per_ack()
    assert released.per_ack() == 2.0
