# ======================================================================
# conftest.py  Fixtures for the reference model tests
# ======================================================================

import pathlib
import sys

import pytest

sys.path.append(str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import dcu_model as m  # noqa: E402


def addr(tag: int, set_index: int, word: int = 0) -> int:
    return tag << 11 | set_index << 4 | word << 3


class System:
    """A DCU with its partitions open, connected to an L2."""

    def __init__(self, sab_depth: int = m.SAB_DEPTH, combine_rows: int = 0, **rules):
        self.dcu = m.Dcu(sab_depth, combine_rows, **rules)
        self.l2 = m.L2()
        self.sent: list = []
        self.dcu.release_core_reset()
        self.dcu.write_reg(m.REG_CLAMP, 0)
        self.dcu.write_reg(m.REG_PART_RESET, 0)
        self.dcu.advance(m.INV_GUARD + 1)

    def send_all(self) -> None:
        while True:
            packet = self.dcu.send()
            if packet is None:
                return
            self.sent.append(packet)
            for reply in self.l2.take(packet):
                self.dcu.deliver(reply)
            if isinstance(packet, m.InvAck):
                self.dcu.credit(ack=1)
            else:
                self.dcu.credit(request=1)

    def drain(self, core: int = 0) -> list:
        results = []
        while self.dcu.parts[core].fillq:
            results.append(self.dcu.replay(core))
        return results

    def preload(self, core: int, thread: int, address: int, way: int | None = None) -> int:
        request = self.dcu.load(core, thread, address, way=way)
        assert isinstance(request, m.LoadRequest) and request.install
        self.send_all()
        self.drain(core)
        return request.way


RELEASES = {"1.0": (m.SAB_DEPTH, 0), "1.1": (m.SAB_DEPTH_ECO, m.COMBINE_ROWS)}


@pytest.fixture(params=list(RELEASES))
def system(request) -> System:
    sab_depth, combine_rows = RELEASES[request.param]
    return System(sab_depth, combine_rows)
