# ======================================================================
# test_arbiter.py  Request port order, alternation and wait bound
# ======================================================================

import dcu_model as m

CYCLES = 3000


def requests(port: m.RequestPort) -> int:
    return sum(1 for pick in port.picks if pick not in (None, "ack"))


# ----------------------------------------------------------------------
# One arbitration
# ----------------------------------------------------------------------

def test_acknowledgment_yields_one_cycle_to_an_aged_head():
    aged = [None, m.Head(3, store=True, aged=True)] + [None] * 6
    young = [None, m.Head(3, store=True)] + [None] * 6
    assert m.arbitrate(aged, True, True, last_ack=False) == "ack"
    assert m.arbitrate(aged, True, True, last_ack=True) == 1
    assert m.arbitrate(young, True, True, last_ack=True) == "ack"
    assert m.arbitrate(aged, True, False, last_ack=True) == "ack"
    assert m.arbitrate(aged, True, True, last_ack=True, acks_yield=False) == "ack"


def test_aged_class_goes_first_and_oldest_first():
    heads = [m.Head(90, store=False), m.Head(40, store=True, aged=True),
             m.Head(20, store=True, aged=True), m.Head(20, store=False, aged=True),
             None, None, None, None]
    assert m.arbitrate(heads, False, True, last_ack=False) == 2
    heads[2] = None
    assert m.arbitrate(heads, False, True, last_ack=False) == 3
    heads[1] = heads[3] = None
    assert m.arbitrate(heads, False, True, last_ack=False) == 0
    assert m.arbitrate(heads, False, False, last_ack=False) is None


# ----------------------------------------------------------------------
# Wait bound with the queues full
# ----------------------------------------------------------------------

def test_wait_bound_at_the_l2_rate():
    port = m.RequestPort().run(CYCLES)
    assert port.invalidations >= CYCLES * m.INV_RATE_COUNT // m.INV_RATE_WINDOW - m.INV_RATE_COUNT
    assert port.most_queued >= m.CORES * (m.REQ_QUEUE_DEPTH - 1)
    assert max(port.waits) <= m.REQ_WAIT_MAX
    assert max(port.queue_waits) < 2 ** m.AGE_W
    assert port.oldest_waiting() <= m.REQ_WAIT_MAX


def test_wait_bound_with_an_invalidation_every_cycle():
    port = m.RequestPort(inv_rate=None).run(CYCLES)
    assert port.invalidations > CYCLES // 2
    assert port.most_queued == m.CORES * m.REQ_QUEUE_DEPTH
    assert max(port.waits) <= m.REQ_WAIT_MAX
    assert max(port.queue_waits) < 2 ** m.AGE_W
    assert port.oldest_waiting() <= m.REQ_WAIT_MAX
    assert requests(port) >= CYCLES // 2 - m.AGE_LIMIT
    assert port.picks.count("ack") >= CYCLES // 2 - m.AGE_LIMIT


def test_acknowledgments_always_first_starve_requests():
    port = m.RequestPort(inv_rate=None, acks_yield=False).run(CYCLES)
    assert port.oldest_waiting() > m.REQ_WAIT_MAX
    assert requests(port) < m.CORES


# ----------------------------------------------------------------------
# Acknowledgment credit loop
# ----------------------------------------------------------------------

def acknowledgment_share(credit_return: int) -> float:
    port = m.RequestPort(ack_credit_return=credit_return, inv_rate=None, cores=()).run(CYCLES)
    picks = port.picks[CYCLES // 4:]
    return picks.count("ack") / len(picks)


def test_acknowledgment_credits_back_in_three_cycles_carry_one_a_cycle():
    assert acknowledgment_share(3) == 1.0
    assert acknowledgment_share(4) < 1.0


def test_acknowledgment_credits_back_in_eight_cycles_carry_eight_in_thirteen():
    share = acknowledgment_share(m.REQ_CREDIT_RETURN)
    loop = m.REQ_CREDIT_RETURN + m.CREDIT_COUNTED + m.PICK_TO_PACKET
    assert abs(share - m.XBAR_ACK_CREDITS / loop) < 0.01
    assert share > m.INV_RATE_COUNT / m.INV_RATE_WINDOW


def test_late_request_credits_break_the_bound():
    port = m.RequestPort(credit_return=4 * m.REQ_CREDIT_RETURN, inv_rate=None).run(CYCLES)
    assert max(port.waits) > m.REQ_WAIT_MAX
