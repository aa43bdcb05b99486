# ======================================================================
# test_store_rate.py  One core's store rate at the request port
# ======================================================================

import pytest

import dcu_model as m

NO_INVALIDATIONS = (0, m.INV_RATE_WINDOW)
CREDIT_LOOP = 5 + m.REQ_CREDIT_RETURN


def test_short_credit_loop_takes_a_store_every_cycle():
    assert m.store_acceptance(credit_return=3, inv_rate=NO_INVALIDATIONS) == 1.0


def test_credits_at_the_interface_limit():
    rate = m.store_acceptance(inv_rate=NO_INVALIDATIONS)
    assert rate == pytest.approx(m.XBAR_REQ_CREDITS / CREDIT_LOOP, abs=0.005)


def test_invalidations_at_the_l2_rate():
    rate = m.store_acceptance()
    share = 1 - m.INV_RATE_COUNT / m.INV_RATE_WINDOW
    assert rate == pytest.approx(share, abs=0.005)
    assert rate < m.XBAR_REQ_CREDITS / CREDIT_LOOP


def test_invalidations_and_short_credits():
    assert m.store_acceptance(credit_return=3) == pytest.approx(0.5, abs=0.005)
