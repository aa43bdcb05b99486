# ======================================================================
# dcu_model.py  Transaction-level reference model of the DCU
# ======================================================================

from __future__ import annotations

from collections import deque
from dataclasses import dataclass, field

# ----------------------------------------------------------------------
# Sizes and register values
# ----------------------------------------------------------------------

CORES             = 8
THREADS           = 8
SETS              = 128
WAYS              = 4
LINE_BYTES        = 16
SAB_DEPTH         = 6
SAB_DEPTH_ECO     = 5
COMBINE_ROWS      = 8
FILLQ_DEPTH       = 64
FILLQ_LOAD_SHARE  = 8
STORE_SHARE       = FILLQ_DEPTH - FILLQ_LOAD_SHARE
REQ_QUEUE_DEPTH   = 9
XBAR_REQ_CREDITS  = 8
XBAR_ACK_CREDITS  = 8
INV_QUEUE_DEPTH   = 16
INV_GUARD         = 4

# Arbiter ages and the request port's rules
AGE_W             = 8
AGE_LIMIT         = 64
INV_RATE_COUNT    = 4
INV_RATE_WINDOW   = 8
REQ_CREDIT_RETURN = 8
REQ_WAIT_MAX      = 220

REG_CLAMP      = 0x00
REG_PART_RESET = 0x04
REG_STATUS     = 0x08
REG_ID         = 0x0C
ID_VALUE       = 0x0DC0_0001

REQ_LOAD, REQ_STORE, REQ_INV_ACK = 0, 1, 2
RTN_FILL, RTN_ACK, RTN_INV = 0, 1, 2


class ModelError(Exception):
    """A packet or request that the interface does not allow."""


# ----------------------------------------------------------------------
# Address fields
# ----------------------------------------------------------------------

def word_of(addr: int) -> int:
    return (addr >> 3) & 1


def set_of(addr: int) -> int:
    return (addr >> 4) & (SETS - 1)


def tag_of(addr: int) -> int:
    return addr >> 11


def line_of(addr: int) -> int:
    return addr >> 4


def dword_of(addr: int) -> int:
    return addr >> 3


def line_set(line: int) -> int:
    return line & (SETS - 1)


def line_tag(line: int) -> int:
    return line >> 7


def merge(old: int, data: int, mask: int) -> int:
    out = old
    for byte in range(8):
        if mask >> byte & 1:
            out &= ~(0xFF << 8 * byte)
            out |= data & (0xFF << 8 * byte)
    return out


def dword_from_line(line_data: bytes, word: int) -> int:
    return int.from_bytes(line_data[8 * word:8 * word + 8], "little")


def line_with_dword(line_data: bytes, word: int, value: int) -> bytes:
    row = bytearray(line_data)
    row[8 * word:8 * word + 8] = value.to_bytes(8, "little")
    return bytes(row)


# ----------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------

@dataclass
class LoadRequest:
    core: int
    thread: int
    epoch: int
    install: bool
    way: int | None
    word: int
    line: int

    def encode(self) -> int:
        value = REQ_LOAD << 128 | self.core << 125 | self.thread << 122
        value |= self.epoch << 121 | int(self.install) << 120
        value |= (self.way or 0) << 118 | self.word << 117 | self.line << 81
        return value


@dataclass
class StoreRequest:
    core: int
    thread: int
    epoch: int
    entry: int
    mask: int
    dword: int
    data: int

    @property
    def line(self) -> int:
        return self.dword >> 1

    def encode(self) -> int:
        value = REQ_STORE << 128 | self.core << 125 | self.thread << 122
        value |= self.epoch << 121 | self.entry << 117 | self.mask << 109
        value |= self.dword << 72 | self.data
        return value


@dataclass
class InvAck:
    ident: int

    def encode(self) -> int:
        return REQ_INV_ACK << 128 | self.ident


@dataclass
class Fill:
    core: int
    thread: int
    epoch: int
    data: bytes

    def encode(self) -> int:
        value = RTN_FILL << 143 | self.core << 140 | self.thread << 137
        return value | self.epoch << 136 | int.from_bytes(self.data, "little")


@dataclass
class StoreAck:
    core: int
    thread: int
    epoch: int
    entry: int

    def encode(self) -> int:
        value = RTN_ACK << 143 | self.core << 140 | self.thread << 137
        return value | self.epoch << 136 | self.entry << 132


@dataclass
class Invalidation:
    base: int
    ident: int
    pairs: dict[int, list[int | None]] = field(default_factory=dict)

    def ways_for(self, core: int) -> list[int | None]:
        return self.pairs.get(core, [None] * 4)

    def encode(self) -> int:
        value = RTN_INV << 143 | self.ident << 104 | self.base << 96
        for core, ways in self.pairs.items():
            for pair, way in enumerate(ways):
                if way is not None:
                    value |= (4 | way) << (12 * core + 3 * pair)
        return value


def decode_request(value: int):
    kind = value >> 128 & 3
    core = value >> 125 & 7
    thread = value >> 122 & 7
    epoch = value >> 121 & 1
    if kind == REQ_LOAD:
        install = bool(value >> 120 & 1)
        way = value >> 118 & 3 if install else None
        line = value >> 81 & (1 << 36) - 1
        return LoadRequest(core, thread, epoch, install, way, value >> 117 & 1, line)
    if kind == REQ_STORE:
        dword = value >> 72 & (1 << 37) - 1
        return StoreRequest(core, thread, epoch, value >> 117 & 0xF, value >> 109 & 0xFF,
                            dword, value & (1 << 64) - 1)
    if kind == REQ_INV_ACK:
        return InvAck(value & 0xFF)
    return None


def decode_return(value: int):
    kind = value >> 143 & 3
    core = value >> 140 & 7
    thread = value >> 137 & 7
    epoch = value >> 136 & 1
    if kind == RTN_FILL:
        data = (value & (1 << 128) - 1).to_bytes(LINE_BYTES, "little")
        return Fill(core, thread, epoch, data)
    if kind == RTN_ACK:
        return StoreAck(core, thread, epoch, value >> 132 & 0xF)
    if kind == RTN_INV:
        inv = Invalidation(value >> 96 & 0x1F, value >> 104 & 0xFF)
        for core in range(CORES):
            ways = []
            for pair in range(4):
                field_bits = value >> (12 * core + 3 * pair) & 7
                ways.append(field_bits & 3 if field_bits & 4 else None)
            if any(way is not None for way in ways):
                inv.pairs[core] = ways
        return inv
    return None


# ----------------------------------------------------------------------
# Partition state
# ----------------------------------------------------------------------

@dataclass
class LoadMiss:
    line: int
    word: int
    install: bool
    way: int | None
    mark: bool = False
    error: bool = False
    slot_a: bool = False


@dataclass
class StoreEntry:
    entry: int
    dword: int
    mask: int
    data: int
    hit: bool
    way: int | None
    mark: bool = False

    @property
    def line(self) -> int:
        return self.dword >> 1


@dataclass
class Lookup:
    thread: int
    store: bool
    addr: int
    data: int
    mask: int
    hit: bool = False
    way: int | None = None
    read_data: int | None = None
    lmb_match: bool = False
    own_store: bool = False
    error: bool = False
    mark: bool = False

    @property
    def line(self) -> int:
        return line_of(self.addr)


@dataclass
class Response:
    thread: int
    data: int
    error: bool = False


@dataclass
class Replay:
    kind: str
    installed: bool = False
    written: bool = False
    response: Response | None = None


@dataclass
class Row:
    set: int
    way: int
    word: int
    data: int = 0
    mask: int = 0
    read: bool = False
    sram: int = 0

    @property
    def key(self) -> tuple[int, int, int]:
        return self.set, self.way, self.word

    @property
    def full(self) -> bool:
        return self.mask == 0xFF


@dataclass
class SlotUse:
    fill: int = 0
    ack_write: int = 0
    ack_read: int = 0
    row_write: int = 0
    row_read: int = 0
    acks: int = 0

    @property
    def ack_slots(self) -> int:
        return self.ack_write + self.ack_read + self.row_write + self.row_read

    def per_ack(self) -> float:
        return self.ack_slots / self.acks if self.acks else 0.0


class Partition:
    """One core's L1 and its buffers, as seen at the partition ports.
    combine_rows = 0 is release 1.0 with its one-row merge buffer, and
    any other count is the 1.1 combining buffer. The three rule switches
    are true in the design and are turned off only to show a failure."""

    def __init__(self, core: int, sab_depth: int = SAB_DEPTH, combine_rows: int = 0,
                 only_installing_fills_drop: bool = True, merged_row_stays: bool = True,
                 install_drops_rows: bool = True):
        if not 4 <= sab_depth <= 12:
            raise ValueError("SAB_DEPTH must be within 4 to 12")
        if combine_rows < 0:
            raise ValueError("combine_rows must not be negative")
        self.core = core
        self.sab_depth = sab_depth
        self.combine_rows = combine_rows
        self.only_installing_fills_drop = only_installing_fills_drop
        self.merged_row_stays = merged_row_stays
        self.install_drops_rows = install_drops_rows
        self.epoch = 0
        self.slots = SlotUse()
        self.clear()

    def clear(self) -> None:
        self.valid = [[False] * WAYS for _ in range(SETS)]
        self.tags = [[0] * WAYS for _ in range(SETS)]
        self.data = [[bytes(LINE_BYTES)] * WAYS for _ in range(SETS)]
        self.lmb: list[LoadMiss | None] = [None] * THREADS
        self.sab: list[deque[StoreEntry]] = [deque() for _ in range(THREADS)]
        self.next_entry = [0] * THREADS
        self.fillq: deque = deque()
        self.pipeline: list[Lookup] = []
        self.credits = REQ_QUEUE_DEPTH
        self.responses: list[Response] = []
        self.rows: list[Row] = []
        self.merge_buffer: tuple[int, int, int] | None = None
        self.ack_read_done = False
        self.merged_row: Row | None = None

    def reset(self, new_epoch: int | None = None) -> None:
        self.clear()
        self.epoch = self.epoch ^ 1 if new_epoch is None else new_epoch

    # Readiness

    def store_reservations(self) -> int:
        held = sum(len(entries) for entries in self.sab)
        return held + sum(1 for item in self.pipeline if item.store)

    def ready(self, thread: int) -> bool:
        if any(item.thread == thread for item in self.pipeline):
            return False
        if self.lmb[thread] is not None:
            return False
        if len(self.sab[thread]) >= self.sab_depth:
            return False
        return self.credits > 0

    def store_ready(self) -> bool:
        return self.store_reservations() < STORE_SHARE

    def store_pending(self, thread: int) -> bool:
        return len(self.sab[thread]) > 0

    # Lookup functions

    def hit_way(self, line: int) -> int | None:
        set_index = line_set(line)
        for way in range(WAYS):
            if self.valid[set_index][way] and self.tags[set_index][way] == line_tag(line):
                return way
        return None

    def allocating_miss_to(self, line: int) -> bool:
        return any(entry is not None and entry.install and entry.line == line
                   for entry in self.lmb)

    def ways_held(self, set_index: int) -> set[int]:
        return {entry.way for entry in self.lmb
                if entry is not None and entry.install and line_set(entry.line) == set_index}

    def legal_ways(self, set_index: int) -> list[int]:
        held = self.ways_held(set_index)
        return [way for way in range(WAYS) if way not in held]

    def mark_stores_on(self, set_index: int, way: int) -> None:
        for entries in self.sab:
            for entry in entries:
                if entry.hit and line_set(entry.line) == set_index and entry.way == way:
                    entry.mark = True

    # P1 lookup

    def begin(self, thread: int, addr: int, store: bool = False, data: int = 0,
              mask: int = 0xFF, parity_error_ways: tuple[int, ...] = ()) -> Lookup:
        if not self.ready(thread):
            raise ModelError(f"thread {thread} is not ready")
        if store and not self.store_ready():
            raise ModelError("store offered while req_store_ready is low")

        self.credits -= 1
        item = Lookup(thread, store, addr, data, mask)
        set_index = set_of(addr)

        if not store:
            for way in parity_error_ways:
                if self.valid[set_index][way]:
                    self.valid[set_index][way] = False
                    item.error = True

        way = self.hit_way(item.line)
        if way is not None:
            item.hit = True
            item.way = way
            if not store:
                item.read_data = self.view(set_index, way, word_of(addr))
        item.lmb_match = self.allocating_miss_to(item.line)
        item.own_store = any(entry.line == item.line for entry in self.sab[thread])
        self.pipeline.append(item)
        return item

    # P3 response or allocation

    def finish(self, item: Lookup, way: int | None = None):
        self.pipeline.remove(item)
        if item.store:
            return self._allocate_store(item)

        # A tag parity error anywhere in the set turns a load into a
        # non-installing miss, even with its line in an error-free way.
        if item.hit and not item.own_store and not item.error:
            self.credits += 1
            response = Response(item.thread, item.read_data, item.error)
            self.responses.append(response)
            return response

        set_index = set_of(item.addr)
        legal = self.legal_ways(set_index)
        install = not (item.own_store or item.lmb_match or item.error or
                       self.allocating_miss_to(item.line) or not legal)
        if install:
            if way is None:
                free = [w for w in legal if not self.valid[set_index][w]]
                way = (free or legal)[0]
            if way not in legal:
                raise ModelError(f"way {way} is held by an outstanding load miss")
            self.valid[set_index][way] = False
            self.mark_stores_on(set_index, way)
            entry_way = way
        else:
            way = None
            entry_way = item.way if item.hit else None

        self.lmb[item.thread] = LoadMiss(item.line, word_of(item.addr), install, entry_way,
                                         error=item.error)
        return LoadRequest(self.core, item.thread, self.epoch, install, way,
                           word_of(item.addr), item.line)

    def _allocate_store(self, item: Lookup) -> StoreRequest:
        set_index = set_of(item.addr)
        hit = item.hit and self.valid[set_index][item.way]
        entry_id = self.next_entry[item.thread]
        self.next_entry[item.thread] = (entry_id + 1) % self.sab_depth
        entry = StoreEntry(entry_id, dword_of(item.addr), item.mask, item.data,
                           hit, item.way if hit else None, item.mark)
        self.sab[item.thread].append(entry)

        for miss in self.lmb:
            if miss is not None and miss.line == item.line:
                miss.mark = True

        return StoreRequest(self.core, item.thread, self.epoch, entry_id,
                            item.mask, dword_of(item.addr), item.data)

    def load(self, thread: int, addr: int, way: int | None = None,
             parity_error_ways: tuple[int, ...] = ()):
        item = self.begin(thread, addr, parity_error_ways=parity_error_ways)
        return self.finish(item, way)

    def store(self, thread: int, addr: int, data: int, mask: int = 0xFF) -> StoreRequest:
        item = self.begin(thread, addr, store=True, data=data, mask=mask)
        return self.finish(item)

    def credit(self) -> None:
        if self.credits >= REQ_QUEUE_DEPTH:
            raise ModelError("request credit returned with none taken")
        self.credits += 1

    # Return port

    def receive(self, packet) -> str:
        if isinstance(packet, Invalidation):
            self.invalidate(packet)
            return "applied"
        if packet.core != self.core:
            return "ignored"
        if packet.epoch != self.epoch:
            return "dropped"
        if len(self.fillq) >= FILLQ_DEPTH:
            raise ModelError("fill queue overflow")
        self.fillq.append(packet)
        return "queued"

    def invalidate(self, packet: Invalidation) -> None:
        for pair, way in enumerate(packet.ways_for(self.core)):
            if way is None:
                continue
            set_index = packet.base << 2 | pair
            self.valid[set_index][way] = False
            for miss in self.lmb:
                if (miss is not None and miss.install and miss.way == way
                        and line_set(miss.line) == set_index):
                    miss.mark = True
            self.mark_stores_on(set_index, way)
            for item in self.pipeline:
                if item.hit and item.way == way and set_of(item.addr) == set_index:
                    item.mark = True

    # Combining buffer and merge buffer

    def find_row(self, set_index: int, way: int, word: int) -> Row | None:
        for row in self.rows:
            if row.key == (set_index, way, word):
                return row
        return None

    def sram_dword(self, set_index: int, way: int, word: int) -> int:
        return dword_from_line(self.data[set_index][way], word)

    def view(self, set_index: int, way: int, word: int) -> int:
        """The way's SRAM dword with its row laid over it, as a load sees it."""
        value = self.sram_dword(set_index, way, word)
        row = self.find_row(set_index, way, word)
        return value if row is None else merge(value, row.data, row.mask)

    def _write_sram(self, set_index: int, way: int, word: int, value: int) -> None:
        self.data[set_index][way] = line_with_dword(self.data[set_index][way], word, value)

    def drop_rows(self, set_index: int, way: int) -> None:
        self.rows = [row for row in self.rows if (row.set, row.way) != (set_index, way)]

    def _head_entry(self, packet: StoreAck) -> StoreEntry:
        entries = self.sab[packet.thread]
        if not entries:
            raise ModelError(f"acknowledgment for thread {packet.thread} with no store")
        if entries[0].entry != packet.entry:
            raise ModelError("store acknowledgment out of order")
        return entries[0]

    @staticmethod
    def _entry_row(entry: StoreEntry) -> tuple[int, int, int]:
        return line_set(entry.line), entry.way, entry.dword & 1

    def eviction_needed(self) -> bool:
        if not self.combine_rows or not self.fillq or not isinstance(self.fillq[0], StoreAck):
            return False
        entry = self._head_entry(self.fillq[0])
        if not entry.hit or entry.mark:
            return False
        return (self.find_row(*self._entry_row(entry)) is None
                and len(self.rows) >= self.combine_rows)

    def _pop_ack(self, packet: StoreAck, written: bool) -> Replay:
        self.fillq.popleft()
        self.sab[packet.thread].popleft()
        self.slots.acks += 1
        return Replay("ack", written=written)

    # Replay engine

    def replay(self, invalidation: Invalidation | None = None) -> Replay | None:
        """Replays the head of the fill queue, taking as many cycles with a
        free slot as it needs. An invalidation passed here arrives on the
        edge that completes the head."""
        if not self.fillq:
            return None
        for _ in range(self.combine_rows + 4):
            result = self.step()
            if result is not None:
                break
        else:
            raise ModelError("the head of the fill queue made no progress")
        if invalidation is not None:
            self.invalidate(invalidation)
        return result

    def drain_rows(self) -> None:
        """Empty slots with the queue idle, until every row is written."""
        while self.rows and not self.fillq:
            self.step(drain=True)

    def step(self, slot: bool = True, drain: bool = False) -> Replay | None:
        """One cycle of the replay engine. slot is false when a load holds
        P1, and drain lets an idle queue read a partial row. Returns the
        head's outcome in the cycle that completes it."""
        if not self.combine_rows:
            return self._step_merge_buffer(slot)

        # row write or read, from the rows before the edge
        write = None
        if slot:
            due = next((row for row in self.rows if row.full or row.read), None)
            if due is not None:
                write = (due, due.data, due.mask)
                self.slots.row_write += 1
                slot = False
            elif self.rows and (self.eviction_needed() or (drain and not self.fillq)):
                oldest = self.rows[0]
                oldest.read = True
                oldest.sram = self.sram_dword(*oldest.key)
                self.slots.row_read += 1
                slot = False

        # head
        self.merged_row = None
        result = None
        if self.fillq:
            head = self.fillq[0]
            if isinstance(head, Fill):
                if slot:
                    result = self._fill_slot(head)
            else:
                result = self._merge_ack(head)

        # A row that took a merge in its write cycle stays and is written again.
        if write is not None:
            row, data, mask = write
            value = data if mask == 0xFF else merge(row.sram, data, mask)
            self._write_sram(*row.key, value)
            if self.merged_row is row and self.merged_row_stays:
                row.read = False
            else:
                self.rows = [other for other in self.rows if other is not row]
        return result

    def _merge_ack(self, packet: StoreAck) -> Replay | None:
        entry = self._head_entry(packet)
        writes = entry.hit and not entry.mark
        if writes:
            key = self._entry_row(entry)
            row = self.find_row(*key)
            if row is None:
                if len(self.rows) >= self.combine_rows:
                    return None
                row = Row(*key)
                self.rows.append(row)
            row.data = merge(row.data, entry.data, entry.mask)
            row.mask |= entry.mask
            self.merged_row = row
        return self._pop_ack(packet, writes)

    def _step_merge_buffer(self, slot: bool) -> Replay | None:
        if not self.fillq:
            return None
        head = self.fillq[0]
        if isinstance(head, Fill):
            return self._fill_slot(head) if slot else None

        entry = self._head_entry(head)
        if not entry.hit or entry.mark:
            return self._pop_ack(head, False)
        if not slot:
            return None

        # A partial mask reads its row first unless the merge buffer holds it.
        key = self._entry_row(entry)
        if entry.mask != 0xFF and key != self.merge_buffer and not self.ack_read_done:
            self.ack_read_done = True
            self.slots.ack_read += 1
            return None
        self.ack_read_done = False
        self.slots.ack_write += 1
        self._write_sram(*key, merge(self.sram_dword(*key), entry.data, entry.mask))
        self.merge_buffer = key
        return self._pop_ack(head, True)

    def _fill_slot(self, packet: Fill) -> Replay | None:
        miss = self.lmb[packet.thread]
        if miss is None:
            raise ModelError(f"fill for thread {packet.thread} with no load miss")
        set_index = line_set(miss.line)
        self.slots.fill += 1

        # slot A of an installing fill
        if miss.install and not miss.slot_a:
            miss.slot_a = True
            if self.combine_rows and self.install_drops_rows:
                self.drop_rows(set_index, miss.way)
            self.merge_buffer = None
            self._write_sram(set_index, miss.way, 0, dword_from_line(packet.data, 0))
            return None

        # slot B, or the one slot of a non-installing fill
        if (not miss.install and self.combine_rows and not self.only_installing_fills_drop
                and miss.way is not None):
            self.drop_rows(set_index, miss.way)
        store_in_pipeline = any(item.store and item.line == miss.line
                                for item in self.pipeline)
        installed = miss.install and not miss.mark and not store_in_pipeline
        if miss.install:
            self.data[set_index][miss.way] = bytes(packet.data)
            self.merge_buffer = None
        if installed:
            self.tags[set_index][miss.way] = line_tag(miss.line)
            self.valid[set_index][miss.way] = True
        response = Response(packet.thread, dword_from_line(packet.data, miss.word), miss.error)
        self.responses.append(response)
        self.lmb[packet.thread] = None
        self.fillq.popleft()
        return Replay("fill", installed=installed, response=response)


# ----------------------------------------------------------------------
# Top: queues, arbiter, responder, registers and clamps
# ----------------------------------------------------------------------

@dataclass
class Grant:
    source: str
    core: int | None = None


@dataclass
class Head:
    enqueued: int
    store: bool
    aged: bool = False


def arbitrate(heads: list[Head | None], ack_ready: bool, request_credit: bool,
              last_ack: bool, acks_yield: bool = True) -> str | int | None:
    """One arbitration: "ack", the granted queue, or None. heads holds
    each queue's head that may take a grant, or None."""
    candidates = [(core, head) for core, head in enumerate(heads)
                  if head is not None] if request_credit else []
    aged_waiting = any(head.aged for _, head in candidates)
    if ack_ready and not (acks_yield and last_ack and aged_waiting):
        return "ack"

    classes = ([item for item in candidates if item[1].aged],
               [item for item in candidates if not item[1].aged and not item[1].store],
               [item for item in candidates if not item[1].aged and item[1].store])
    for members in classes:
        if members:
            return min(members, key=lambda item: (item[1].enqueued, item[0]))[0]
    return None


class Dcu:
    """The eight partitions and the always-on top."""

    def __init__(self, sab_depth: int = SAB_DEPTH, combine_rows: int = 0, **rules):
        self.parts = [Partition(core, sab_depth, combine_rows, **rules) for core in range(CORES)]
        self.status_missed = False
        self.reg_pending: tuple[int, int] | None = None
        self.reset_core()

    # Resets

    def reset_core(self) -> None:
        for part in self.parts:
            part.clear()
            part.epoch = 0
        self.queues = [deque() for _ in range(CORES)]
        self.sequence = 0
        self.req_credits = XBAR_REQ_CREDITS
        self.ack_credits = XBAR_ACK_CREDITS
        self.responder: deque[int] = deque()
        self.outstanding = [0] * CORES
        self.clamp = 0xFF
        self.part_reset = 0xFF
        self.held = [True] * CORES
        self.guard = [0] * CORES
        self.rtn_ready = False

    def release_core_reset(self) -> None:
        self.rtn_ready = True

    def reset_reg(self, completes: bool) -> None:
        """rst_reg_n alone. A write in progress is applied in full or not
        at all, and the clamp and partition-reset state is kept."""
        if self.reg_pending is not None and completes:
            self._apply_write(*self.reg_pending)
        self.reg_pending = None

    def reset_partition(self, core: int) -> None:
        self.parts[core].reset()
        self.queues[core].clear()
        self.held[core] = True

    def advance(self, cycles: int = 1) -> None:
        for _ in range(cycles):
            for core in range(CORES):
                if self.guard[core] > 0:
                    self.guard[core] -= 1
                if (self.held[core] and not self.part_reset >> core & 1
                        and self.outstanding[core] == 0):
                    self.held[core] = False
                    self.guard[core] = INV_GUARD

    # Registers

    def write_reg(self, addr: int, value: int) -> None:
        self.reg_pending = (addr, value)
        self._apply_write(addr, value)
        self.reg_pending = None

    def _apply_write(self, addr: int, value: int) -> None:
        if addr == REG_CLAMP:
            self.clamp = value & 0xFF
        elif addr == REG_PART_RESET:
            self.part_reset = value & 0xFF
            for core in range(CORES):
                if self.part_reset >> core & 1 and not self.held[core]:
                    self.reset_partition(core)
        elif addr == REG_STATUS and value >> 16 & 1:
            self.status_missed = False

    def read_reg(self, addr: int) -> int:
        if addr == REG_CLAMP:
            return self.clamp
        if addr == REG_PART_RESET:
            return self.part_reset
        if addr == REG_STATUS:
            in_reset = sum(1 << core for core in range(CORES) if self.held[core])
            busy = sum(1 << core for core in range(CORES) if self.outstanding[core])
            return in_reset | busy << 8 | int(self.status_missed) << 16
        if addr == REG_ID:
            return ID_VALUE
        return 0

    # Core ports

    def open(self, core: int) -> bool:
        return not (self.clamp >> core & 1) and not self.held[core] and self.rtn_ready

    def core_ready(self, core: int, thread: int) -> bool:
        return self.open(core) and self.parts[core].ready(thread)

    def core_store_ready(self, core: int) -> bool:
        return self.open(core) and self.parts[core].store_ready()

    def store_pending(self, core: int, thread: int) -> bool:
        return self.open(core) and self.parts[core].store_pending(thread)

    def _enqueue(self, core: int, request) -> None:
        if len(self.queues[core]) >= REQ_QUEUE_DEPTH:
            raise ModelError(f"top request queue {core} overflow")
        self.sequence += 1
        self.queues[core].append((self.sequence, request))

    def begin(self, core: int, thread: int, addr: int, **kwargs) -> Lookup:
        if not self.open(core):
            raise ModelError(f"core {core} port is closed")
        return self.parts[core].begin(thread, addr, **kwargs)

    def finish(self, core: int, item: Lookup, way: int | None = None):
        outcome = self.parts[core].finish(item, way)
        if isinstance(outcome, (LoadRequest, StoreRequest)):
            self._enqueue(core, outcome)
        return outcome

    def load(self, core: int, thread: int, addr: int, way: int | None = None, **kwargs):
        return self.finish(core, self.begin(core, thread, addr, **kwargs), way)

    def store(self, core: int, thread: int, addr: int, data: int, mask: int = 0xFF):
        item = self.begin(core, thread, addr, store=True, data=data, mask=mask)
        return self.finish(core, item)

    # Arbiter and crossbar request port

    def grant(self) -> Grant | None:
        """Acknowledgments first, then loads, then stores, and the oldest
        queue head within a class. This model has no clock, so no head
        ages and no acknowledgment yields (see RequestPort)."""
        heads = [Head(queue[0][0], isinstance(queue[0][1], StoreRequest)) if queue else None
                 for queue in self.queues]
        choice = arbitrate(heads, bool(self.responder) and self.ack_credits > 0,
                           self.req_credits > 0, last_ack=False)
        if choice == "ack":
            self.ack_credits -= 1
            return Grant("ack")
        if choice is None:
            return None
        self.req_credits -= 1
        return Grant("request", choice)

    def complete(self, grant: Grant):
        if grant.source == "ack":
            return InvAck(self.responder.popleft())
        queue = self.queues[grant.core]
        if not queue:
            self.req_credits += 1
            return None
        _, request = queue.popleft()
        self.parts[grant.core].credit()
        self.outstanding[grant.core] += 1
        return request

    def send(self):
        grant = self.grant()
        return None if grant is None else self.complete(grant)

    def credit(self, request: int = 0, ack: int = 0) -> None:
        self.req_credits += request
        self.ack_credits += ack
        if self.req_credits > XBAR_REQ_CREDITS or self.ack_credits > XBAR_ACK_CREDITS:
            raise ModelError("crossbar credit returned with none taken")

    # Crossbar return port

    def deliver(self, packet) -> None:
        if not self.rtn_ready:
            raise ModelError("return sent while xbar_rtn_ready is low")
        if isinstance(packet, Invalidation):
            for core, part in enumerate(self.parts):
                if not self.held[core]:
                    part.receive(packet)
            if len(self.responder) >= INV_QUEUE_DEPTH:
                raise ModelError("responder queue overflow")
            self.responder.append(packet.ident)
            return
        if self.outstanding[packet.core] == 0:
            raise ModelError(f"return for core {packet.core} with nothing outstanding")
        self.outstanding[packet.core] -= 1
        if not self.held[packet.core]:
            self.parts[packet.core].receive(packet)

    def inv_done_forced(self, core: int) -> bool:
        return bool(self.clamp >> core & 1) or self.held[core] or self.guard[core] > 0

    def replay(self, core: int, invalidation: Invalidation | None = None):
        """Replays one core's queue head. An invalidation passed here
        arrives on the edge that sets the fill's valid bit."""
        result = self.parts[core].replay(invalidation)
        if invalidation is not None:
            for other, part in enumerate(self.parts):
                if other != core and not self.held[other]:
                    part.receive(invalidation)
            if len(self.responder) >= INV_QUEUE_DEPTH:
                raise ModelError("responder queue overflow")
            self.responder.append(invalidation.ident)
        return result


# ----------------------------------------------------------------------
# Request port, cycle by cycle
# ----------------------------------------------------------------------

# Latencies in edges
ACCEPT_TO_WRITE = 4
PICK_TO_PACKET  = 3
CREDIT_COUNTED  = 2
QUEUE_CREDIT    = 5
INV_TO_ACK      = 6


class RequestPort:
    """The top queues, the arbiter and both crossbar credit loops, cycle
    by cycle. Cycle n runs from edge n to edge n + 1, and a request
    accepted on edge n is a candidate from cycle n + ACCEPT_TO_WRITE.
    Every core of cores offers a request on every edge at which it holds
    a queue credit, so those queues run full. The L2 sends an
    invalidation in every cycle that its rate and its window allow, and
    a rate of (0, n) sends none."""

    def __init__(self, credit_return: int = REQ_CREDIT_RETURN, ack_credit_return: int = 1,
                 inv_rate: tuple[int, int] | None = (INV_RATE_COUNT, INV_RATE_WINDOW),
                 stores: tuple[int, ...] = (1, 3, 5, 7), acks_yield: bool = True,
                 cores: tuple[int, ...] = tuple(range(CORES))):
        self.credit_return = credit_return
        self.ack_credit_return = ack_credit_return
        self.inv_rate = inv_rate
        self.stores = stores
        self.acks_yield = acks_yield
        self.cores = cores
        self.cycle = 0

        self.queue_credits = [REQ_QUEUE_DEPTH] * CORES
        self.pipeline: deque[tuple[int, int, int]] = deque()
        self.queues: list[deque[tuple[int, int]]] = [deque() for _ in range(CORES)]
        self.req_credits = XBAR_REQ_CREDITS
        self.ack_credits = XBAR_ACK_CREDITS
        self.returns: list[tuple[int, str, int]] = []

        self.acks: deque[int] = deque()
        self.unacked = 0
        self.inv_cycles: deque[int] = deque()
        self.last_ack = False

        self.waits: list[int] = []
        self.queue_waits: list[int] = []
        self.picks: list[str | int | None] = []
        self.invalidations = 0
        self.most_queued = 0

    def _collect(self) -> None:
        due = [item for item in self.returns if item[0] <= self.cycle]
        self.returns = [item for item in self.returns if item[0] > self.cycle]
        for _, kind, core in due:
            if kind == "request":
                self.req_credits += 1
            elif kind == "ack":
                self.ack_credits += 1
            elif kind == "queue":
                self.queue_credits[core] += 1
            elif kind == "window":
                self.unacked -= 1

    def _accept_and_write(self) -> None:
        for core in self.cores:
            if self.queue_credits[core] > 0:
                self.queue_credits[core] -= 1
                self.pipeline.append((self.cycle + ACCEPT_TO_WRITE, core, self.cycle))
        while self.pipeline and self.pipeline[0][0] <= self.cycle:
            write_edge, core, accept_edge = self.pipeline.popleft()
            self.queues[core].append((write_edge, accept_edge))
        self.most_queued = max(self.most_queued, sum(len(queue) for queue in self.queues))

    def _invalidate(self) -> None:
        if self.unacked >= INV_QUEUE_DEPTH:
            return
        if self.inv_rate is not None:
            count, window = self.inv_rate
            while self.inv_cycles and self.inv_cycles[0] <= self.cycle - window:
                self.inv_cycles.popleft()
            if len(self.inv_cycles) >= count:
                return
            self.inv_cycles.append(self.cycle)
        self.unacked += 1
        self.invalidations += 1
        self.acks.append(self.cycle + INV_TO_ACK)

    def _arbitrate(self) -> None:
        heads: list[Head | None] = []
        for core, queue in enumerate(self.queues):
            if queue:
                write_edge = queue[0][0]
                heads.append(Head(write_edge, core in self.stores,
                                  self.cycle - write_edge >= AGE_LIMIT))
            else:
                heads.append(None)
        ack_ready = bool(self.acks) and self.acks[0] <= self.cycle and self.ack_credits > 0
        choice = arbitrate(heads, ack_ready, self.req_credits > 0, self.last_ack, self.acks_yield)
        self.picks.append(choice)
        self.last_ack = choice == "ack"

        packet = self.cycle + PICK_TO_PACKET
        if choice == "ack":
            self.acks.popleft()
            self.ack_credits -= 1
            self.returns.append((packet + self.ack_credit_return + CREDIT_COUNTED, "ack", 0))
            self.returns.append((packet + 1, "window", 0))
        elif choice is not None:
            write_edge, accept_edge = self.queues[choice].popleft()
            self.req_credits -= 1
            self.returns.append((packet + self.credit_return + CREDIT_COUNTED, "request", choice))
            self.returns.append((self.cycle + QUEUE_CREDIT, "queue", choice))
            self.waits.append(packet - accept_edge)
            self.queue_waits.append(self.cycle + 1 - write_edge)

    def run(self, cycles: int) -> "RequestPort":
        for _ in range(cycles):
            self._collect()
            self._accept_and_write()
            self._invalidate()
            self._arbitrate()
            self.cycle += 1
        return self

    def grant_rate(self, core: int, warmup: int = 0) -> float:
        """Grants to one core per cycle after warmup cycles. With its queue
        full this is also the rate at which the core's requests are
        accepted."""
        picks = self.picks[warmup:]
        return picks.count(core) / len(picks)

    def oldest_waiting(self) -> int:
        """Cycles since acceptance of the oldest request not yet sent."""
        accepted = [entry[1] for queue in self.queues for entry in queue]
        accepted += [entry[2] for entry in self.pipeline]
        return self.cycle - min(accepted) if accepted else 0


# ----------------------------------------------------------------------
# L2 with a directory of each core's sets and ways
# ----------------------------------------------------------------------

class L2:
    def __init__(self):
        self.mem: dict[int, bytes] = {}
        self.directory: list[dict[tuple[int, int], int]] = [{} for _ in range(CORES)]
        self.unacked: deque[Invalidation] = deque()
        self.next_ident = 0

    def line_data(self, line: int) -> bytes:
        return self.mem.get(line, bytes(LINE_BYTES))

    def take(self, request) -> list:
        """Answers one request. Returns the packets for the return port,
        an invalidation first if other cores held the line."""
        if isinstance(request, InvAck):
            self.acknowledge(request.ident)
            return []
        if isinstance(request, LoadRequest):
            if request.install:
                records = self.directory[request.core]
                for key in [key for key, line in records.items() if line == request.line]:
                    del records[key]
                records[(line_set(request.line), request.way)] = request.line
            data = self.line_data(request.line)
            return [Fill(request.core, request.thread, request.epoch, data)]

        out = []
        inv = self.write(request.dword << 3, request.data, request.mask, request.core)
        if inv is not None:
            out.append(inv)
        out.append(StoreAck(request.core, request.thread, request.epoch, request.entry))
        return out

    def write(self, addr: int, data: int, mask: int = 0xFF, writer: int | None = None):
        line = line_of(addr)
        row = bytearray(self.line_data(line))
        word = word_of(addr)
        old = int.from_bytes(row[8 * word:8 * word + 8], "little")
        row[8 * word:8 * word + 8] = merge(old, data, mask).to_bytes(8, "little")
        self.mem[line] = bytes(row)
        cores = [core for core in range(CORES) if core != writer]
        return self.invalidate([line], cores)

    def invalidate(self, lines: list[int], cores: list[int]) -> Invalidation | None:
        base = line_set(lines[0]) >> 2
        if any(line >> 2 != lines[0] >> 2 for line in lines):
            raise ModelError("an invalidation names one 64-byte block")
        inv = Invalidation(base, self.next_ident)
        for core in cores:
            records = self.directory[core]
            ways: list[int | None] = [None] * 4
            for (set_index, way), line in list(records.items()):
                if line in lines:
                    pair = set_index & 3
                    if ways[pair] is not None:
                        raise ModelError("the directory holds one line in two ways")
                    ways[pair] = way
                    del records[(set_index, way)]
            if any(way is not None for way in ways):
                inv.pairs[core] = ways
        if not inv.pairs:
            return None
        if len(self.unacked) >= INV_QUEUE_DEPTH:
            raise ModelError("more than INV_QUEUE_DEPTH invalidations unacknowledged")
        self.next_ident = (self.next_ident + 1) % 256
        self.unacked.append(inv)
        return inv

    def acknowledge(self, ident: int) -> None:
        if not self.unacked:
            raise ModelError(f"acknowledgment {ident} with no invalidation outstanding")
        if self.unacked[0].ident != ident:
            raise ModelError(f"acknowledgment {ident} out of order")
        self.unacked.popleft()

    def reset_exchange(self) -> list[Invalidation]:
        """The clk_core reset exchange. Held requests and returns are
        dropped by the crossbar, and every unacknowledged invalidation is
        sent again once xbar_rtn_ready rises."""
        return list(self.unacked)


# ----------------------------------------------------------------------
# Store rate at the request port
# ----------------------------------------------------------------------

def store_acceptance(credit_return: int = REQ_CREDIT_RETURN,
                     inv_rate: tuple[int, int] | None = (INV_RATE_COUNT, INV_RATE_WINDOW),
                     ack_credit_return: int = REQ_CREDIT_RETURN, cycles: int = 4000) -> float:
    """Share of cycles in which one core, offering a store every cycle and
    alone on the request port, has a store accepted. The partition is not
    the limit, because 1.1 needs at most half a slot per acknowledgment."""
    port = RequestPort(credit_return=credit_return, ack_credit_return=ack_credit_return,
                       inv_rate=inv_rate, stores=(0,), cores=(0,)).run(cycles)
    return port.grant_rate(0, warmup=cycles // 4)
