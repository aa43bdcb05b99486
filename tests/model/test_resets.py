# ======================================================================
# test_resets.py  Resets, registers, clamps and the L2 directory
# ======================================================================

import pytest

import dcu_model as m
from conftest import System, addr

X = addr(0x100, 5)
Y = addr(0x200, 5)


# ----------------------------------------------------------------------
# clk_core reset
# ----------------------------------------------------------------------

def test_core_reset_closes_ports_and_sets_registers():
    dcu = m.Dcu()
    assert not dcu.rtn_ready
    assert not dcu.core_ready(0, 0)
    assert dcu.read_reg(m.REG_CLAMP) == 0xFF
    assert dcu.read_reg(m.REG_PART_RESET) == 0xFF
    assert dcu.read_reg(m.REG_ID) == m.ID_VALUE
    with pytest.raises(m.ModelError):
        dcu.deliver(m.Fill(0, 0, 0, bytes(16)))


def test_core_reset_mid_traffic_and_first_access_after(system):
    system.preload(0, 0, X)
    system.dcu.store(0, 1, Y, 5)
    system.dcu.load(0, 2, addr(0x300, 5))
    inv = system.l2.write(X, 9, writer=3)
    system.dcu.deliver(inv)

    system.dcu.reset_core()
    assert system.dcu.req_credits == m.XBAR_REQ_CREDITS
    assert system.dcu.ack_credits == m.XBAR_ACK_CREDITS
    assert not system.dcu.responder
    assert not any(system.dcu.parts[0].valid[5])

    resend = system.l2.reset_exchange()
    assert [p.ident for p in resend] == [inv.ident]
    system.dcu.release_core_reset()
    for packet in resend:
        system.dcu.deliver(packet)
    system.dcu.write_reg(m.REG_CLAMP, 0)
    system.dcu.write_reg(m.REG_PART_RESET, 0)
    system.dcu.advance()

    assert system.dcu.core_ready(0, 2)
    request = system.dcu.load(0, 2, X)
    assert isinstance(request, m.LoadRequest)
    assert request.epoch == 0
    system.send_all()
    assert not system.l2.unacked
    assert system.drain()[0].response.data == 9


# ----------------------------------------------------------------------
# clk_reg reset
# ----------------------------------------------------------------------

@pytest.mark.parametrize("completes", [True, False])
def test_reg_reset_keeps_clamp_state(system, completes):
    system.dcu.load(0, 0, X)
    system.dcu.reg_pending = (m.REG_CLAMP, 0x04)
    system.dcu.reset_reg(completes)
    assert system.dcu.read_reg(m.REG_CLAMP) == (0x04 if completes else 0)
    assert system.dcu.read_reg(m.REG_PART_RESET) == 0
    system.send_all()
    assert system.dcu.replay(0).installed


# ----------------------------------------------------------------------
# Partition reset and clamps
# ----------------------------------------------------------------------

def test_partition_reset_waits_for_drain(system):
    system.dcu.load(1, 0, X)
    system.dcu.send()
    assert system.dcu.read_reg(m.REG_STATUS) >> 8 & 0xFF == 0x02

    system.dcu.write_reg(m.REG_PART_RESET, 0x02)
    system.dcu.write_reg(m.REG_PART_RESET, 0x00)
    system.dcu.advance(3)
    assert system.dcu.read_reg(m.REG_STATUS) & 0xFF == 0x02
    assert not system.dcu.core_ready(1, 0)

    old_epoch = system.dcu.parts[1].epoch ^ 1
    system.dcu.deliver(m.Fill(1, 0, old_epoch, bytes(16)))
    assert not system.dcu.parts[1].fillq
    system.dcu.advance()
    assert system.dcu.read_reg(m.REG_STATUS) == 0
    assert system.dcu.core_ready(1, 0)
    assert isinstance(system.dcu.load(1, 0, X), m.LoadRequest)


def test_old_epoch_return_is_dropped():
    part = m.Partition(0)
    part.load(0, X)
    part.reset()
    assert part.receive(m.Fill(0, 0, part.epoch ^ 1, bytes(16))) == "dropped"
    assert not part.fillq


def test_invalidation_done_forced_in_reset_and_guard(system):
    system.dcu.write_reg(m.REG_PART_RESET, 0x01)
    assert system.dcu.inv_done_forced(0)
    system.dcu.write_reg(m.REG_PART_RESET, 0x00)
    system.dcu.advance()
    for _ in range(m.INV_GUARD):
        assert system.dcu.inv_done_forced(0)
        system.dcu.advance()
    assert not system.dcu.inv_done_forced(0)

    system.dcu.write_reg(m.REG_CLAMP, 0x01)
    assert system.dcu.inv_done_forced(0)
    assert not system.dcu.core_ready(0, 0)


def test_grant_to_reset_queue_returns_credit(system):
    system.dcu.store(2, 0, X, 1)
    grant = system.dcu.grant()
    assert grant.core == 2
    assert system.dcu.req_credits == m.XBAR_REQ_CREDITS - 1

    system.dcu.write_reg(m.REG_PART_RESET, 0x04)
    assert system.dcu.complete(grant) is None
    assert system.dcu.req_credits == m.XBAR_REQ_CREDITS
    assert system.dcu.outstanding[2] == 0


def test_clamped_partition_still_acknowledges(system):
    way = system.preload(3, 0, X)
    system.dcu.write_reg(m.REG_CLAMP, 0x08)
    system.dcu.write_reg(m.REG_PART_RESET, 0x08)
    inv = system.l2.write(X, 1, writer=0)
    assert inv.ways_for(3)[1] == way
    system.dcu.deliver(inv)
    system.send_all()
    assert not system.l2.unacked


# ----------------------------------------------------------------------
# L2 directory
# ----------------------------------------------------------------------

def test_install_replaces_record_and_drops_other_ways(system):
    first = system.preload(0, 0, X)

    # The error drops the way without telling the L2, and the next miss
    # installs the line elsewhere.
    system.dcu.load(0, 1, X, parity_error_ways=(first,))
    system.send_all()
    system.drain()
    assert list(system.l2.directory[0]) == [(5, first)]
    system.preload(0, 2, X, way=(first + 1) % m.WAYS)
    records = system.l2.directory[0]
    assert list(records.values()) == [m.line_of(X)]
    second = next(way for (set_index, way) in records)
    assert second != first

    inv = system.l2.write(X, 1, writer=4)
    assert inv.ways_for(0) == [None, second, None, None]


def test_non_allocating_load_keeps_records(system):
    way = system.preload(0, 0, X)
    system.dcu.store(0, 1, X, 3)
    system.dcu.load(0, 1, X)
    before = dict(system.l2.directory[0])
    system.send_all()
    assert system.l2.directory[0] == before
    assert before == {(5, way): m.line_of(X)}


def test_acknowledgments_in_order_and_once(system):
    system.preload(0, 0, X)
    system.preload(0, 1, addr(0x300, 6))
    first = system.l2.write(X, 1, writer=2)
    second = system.l2.write(addr(0x300, 6), 1, writer=2)
    with pytest.raises(m.ModelError):
        system.l2.acknowledge(second.ident)
    system.l2.acknowledge(first.ident)
    system.l2.acknowledge(second.ident)
    with pytest.raises(m.ModelError):
        system.l2.acknowledge(second.ident)
