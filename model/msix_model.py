# ============================================================================
# msix_model.py : transaction-level reference model of msix_top
# ============================================================================

from __future__ import annotations

from collections import deque
from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------
VECTORS       = 4096
PF_VECTORS    = 64
VF_VECTORS    = 2
LAST_FUNCTION = 2016
BANKS         = 4
ENTRIES       = 1024
QUEUE_SPARE   = 2
SWEEP_FIFO    = 4
COUNTER_MAX   = 0xFFFF

SPACE_TABLE   = 0
SPACE_PBA     = 1
SPACE_CONTROL = 2

STATUS_OK     = 0
STATUS_ERROR  = 1

CONTROL_ENABLE = 15
CONTROL_FMASK  = 14

RING_NODE       = 1
RING_READ       = 0
RING_WRITE      = 1
RING_RESP_OK    = 2
RING_RESP_ERROR = 3

REG_ID            = 0x00
REG_EVT_DROP      = 0x01
REG_REQ_UNSUP     = 0x02
REG_PARITY_ERR    = 0x03
REG_PARITY_STATUS = 0x04
REG_PARITY_INJECT = 0x05
REG_REPLAY_DEFER  = 0x06

ID_VALUE  = 0x4D58_0001
REVISIONS = ("base", "eco")

# Slots after a replay in which revision B merges an event into it
MERGE_WINDOW = 2

SENT    = "sent"
PENDING = "pending"
DROPPED = "dropped"
PARITY  = "parity"
NOTHING = "nothing"
MERGED  = "merged"

ADDRESS_BITS = 0xFFFF_FFFF_FFFF_FFFC
LOW_GROUP    = 0x0000_0001_FFFF_FFFC
HIGH_GROUP   = 0xFFFF_FFFE_0000_0000


class PortNotReady(Exception):
    pass


# ----------------------------------------------------------------------------
# Numbering
# ----------------------------------------------------------------------------
def vector_count(function: int) -> int:
    if function == 0:
        return PF_VECTORS
    if 1 <= function <= LAST_FUNCTION:
        return VF_VECTORS
    return 0


def vector_index(function: int, vector: int) -> int | None:
    if not 0 <= vector < vector_count(function):
        return None
    if function == 0:
        return vector
    return PF_VECTORS + VF_VECTORS * (function - 1) + vector


def function_of(index: int) -> int:
    if index < PF_VECTORS:
        return 0
    return (index - PF_VECTORS) // VF_VECTORS + 1


def bank_of(index: int) -> int:
    return index & 3


def entry_of(index: int) -> int:
    return index >> 2


def parity(value: int) -> int:
    return bin(value).count("1") & 1


def byte_mask(be: int, first: int, last: int) -> int:
    mask = 0
    for byte in range(first, last + 1):
        if be >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def bytes_all(be: int, first: int, last: int) -> bool:
    return all(be >> byte & 1 for byte in range(first, last + 1))


def bytes_any(be: int, first: int, last: int) -> bool:
    return any(be >> byte & 1 for byte in range(first, last + 1))


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
@dataclass
class Entry:
    address: int = 0
    data: int = 0
    mask: bool = True
    parity_low: int = 0
    parity_high: int = 0
    parity_data: int = 1

    def low_good(self) -> bool:
        return parity(self.address & LOW_GROUP) == self.parity_low

    def high_good(self) -> bool:
        return parity(self.address & HIGH_GROUP) == self.parity_high

    def data_good(self) -> bool:
        return parity(self.data | int(self.mask) << 32) == self.parity_data

    def parity_good(self) -> bool:
        return self.low_good() and self.high_good() and self.data_good()

    def qword(self, number: int) -> int:
        if number == 0:
            return self.address
        return int(self.mask) << 32 | self.data


@dataclass
class Message:
    address: int
    data: int
    function: int
    bank: int
    sequence: int


@dataclass
class Completion:
    tag: int
    data: int
    status: int
    messages_before: int
    sequence: int


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
class MsixModel:
    """Outcome of every port transaction, taken one at a time in arrival order."""

    def __init__(self, revision: str = "base", auto_settle: bool = True):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.auto_settle = auto_settle
        self.core_in_reset = False
        self.messages: list[Message] = []
        self.completions: list[Completion] = []
        self.outputs: list[Message | Completion] = []
        self.core_reset()

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------
    def core_reset(self) -> None:
        self.entries = [Entry() for _ in range(VECTORS)]
        self.pending = [False] * VECTORS
        self.enable = [False] * 2048
        self.function_mask = [False] * 2048
        self.counters = {"evt_drop": 0, "req_unsup": 0, "parity_err": 0, "replay_defer": 0}
        self.parity_status: tuple[int, int] | None = None
        self.inject_armed = False
        self.spare_free = [True] * BANKS
        self.sweep_fifo: deque[int] = deque()
        self.full_sweep = False
        self.replays: deque[tuple[int, int]] = deque()
        self.replay_slot: dict[int, int] = {}

    def hold_core_reset(self) -> None:
        self.core_in_reset = True

    def release_core_reset(self) -> None:
        self.core_in_reset = False
        self.core_reset()

    def ring_reset(self) -> None:
        """The ring client holds no state that outlives an access, and the core keeps its own."""

    def _check_ready(self) -> None:
        if self.core_in_reset:
            raise PortNotReady("core is in reset")

    # ------------------------------------------------------------------------
    # Outputs and errors
    # ------------------------------------------------------------------------
    def _send(self, index: int, function: int) -> None:
        entry = self.entries[index]
        message = Message(entry.address, entry.data, function, bank_of(index), len(self.outputs))
        self.messages.append(message)
        self.outputs.append(message)

    def _complete(self, tag: int, data: int, status: int) -> Completion:
        if status != STATUS_OK:
            data = 0
        completion = Completion(tag, data, status, len(self.messages), len(self.outputs))
        self.completions.append(completion)
        self.outputs.append(completion)
        return completion

    def _count(self, name: str) -> None:
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    def _parity_error(self, index: int) -> None:
        self._count("parity_err")
        if self.parity_status is None:
            self.parity_status = (bank_of(index), entry_of(index))

    # ------------------------------------------------------------------------
    # Events
    # ------------------------------------------------------------------------
    def event(self, function: int, vector: int, slot: int | None = None) -> str:
        """slot is the bank's dispatch cycle, needed only where the forwarding window matters."""
        self._check_ready()
        index = vector_index(function, vector)
        if index is None or not self.enable[function]:
            self._count("evt_drop")
            return DROPPED

        entry = self.entries[index]
        if not entry.parity_good():
            self._parity_error(index)
            return PARITY
        if entry.mask or self.function_mask[function]:
            self.pending[index] = True
            return PENDING
        if self._merged(index, slot):
            return MERGED
        self._send(index, function)
        self.pending[index] = False
        return SENT

    def _merged(self, index: int, slot: int | None) -> bool:
        if self.revision != "eco" or slot is None or index not in self.replay_slot:
            return False
        return 1 <= slot - self.replay_slot[index] <= MERGE_WINDOW

    def _replayed(self, index: int, function: int, slot: int | None) -> None:
        self._send(index, function)
        self.pending[index] = False
        if slot is None:
            self.replay_slot.pop(index, None)
        else:
            self.replay_slot[index] = slot

    # ------------------------------------------------------------------------
    # Replays
    # ------------------------------------------------------------------------
    def _live(self, function: int, index: int) -> bool:
        return (self.enable[function] and not self.function_mask[function]
                and not self.entries[index].mask)

    def replay(self, function: int, vector: int, slot: int | None = None) -> str:
        index = vector_index(function, vector)
        if not (self.pending[index] and self._live(function, index)):
            return NOTHING
        if not self.entries[index].parity_good():
            self._parity_error(index)
            return PARITY
        self._replayed(index, function, slot)
        return SENT

    def _request_sweep(self, function: int) -> None:
        if len(self.sweep_fifo) == SWEEP_FIFO:
            self.full_sweep = True
        else:
            self.sweep_fifo.append(function)

    def sweep_busy(self) -> bool:
        return bool(self.replays or self.sweep_fifo or self.full_sweep)

    def step_sweep(self, slot: int | None = None) -> str | None:
        """Run the sweep engine's next replay; None when it has nothing to do."""
        if not self.replays:
            if self.sweep_fifo:
                functions = [self.sweep_fifo.popleft()]
            elif self.full_sweep:
                self.full_sweep = False
                functions = range(LAST_FUNCTION + 1)
            else:
                return None
            for function in functions:
                self.replays.extend((function, vector) for vector in range(vector_count(function)))
        function, vector = self.replays.popleft()
        return self.replay(function, vector, slot)

    def settle(self) -> None:
        while self.step_sweep() is not None:
            pass

    # ------------------------------------------------------------------------
    # Transaction-layer requests
    # ------------------------------------------------------------------------
    def request(self, write: bool, space: int, function: int, offset: int,
                be: int = 0xFF, data: int = 0, tag: int = 0, slot: int | None = None) -> Completion | None:
        self._check_ready()
        if not self._supported(space, function, offset):
            self._count("req_unsup")
            if write:
                return None
            return self._complete(tag, 0, STATUS_ERROR)

        if space == SPACE_TABLE:
            index = vector_index(function, offset >> 1)
            if write:
                self._table_write(function, index, offset & 1, be, data, slot)
                return None
            return self._table_read(tag, index, offset & 1)

        if space == SPACE_PBA:
            if write:
                return None
            return self._complete(tag, self.pba_qword(function), STATUS_OK)

        if write:
            self._control_write(function, be, data)
            return None
        return self._complete(tag, self.control_word(function), STATUS_OK)

    def write(self, space: int, function: int, offset: int, data: int, be: int = 0xFF,
              slot: int | None = None) -> None:
        self.request(True, space, function, offset, be, data, slot=slot)

    def read(self, space: int, function: int, offset: int, tag: int = 0) -> Completion:
        return self.request(False, space, function, offset, tag=tag)

    @staticmethod
    def _supported(space: int, function: int, offset: int) -> bool:
        if function > LAST_FUNCTION:
            return False
        if space == SPACE_TABLE:
            return offset < 2 * vector_count(function)
        if space in (SPACE_PBA, SPACE_CONTROL):
            return offset == 0
        return False

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------
    def _table_read(self, tag: int, index: int, qword: int) -> Completion:
        entry = self.entries[index]
        if qword == 0:
            good = entry.low_good() and entry.high_good()
        else:
            good = entry.data_good()
        if not good:
            self._parity_error(index)
        return self._complete(tag, entry.qword(qword), STATUS_OK if good else STATUS_ERROR)

    def _table_write(self, function: int, index: int, qword: int, be: int, data: int,
                     slot: int | None = None) -> None:
        entry = self.entries[index]
        inject = self.inject_armed
        self.inject_armed = False
        old_mask = entry.mask

        if qword == 0:
            low_bad = not entry.low_good()
            high_bad = not entry.high_good()
            bits = byte_mask(be, 0, 7) & ADDRESS_BITS
            entry.address = entry.address & ~bits & ADDRESS_BITS | data & bits
            entry.parity_low = parity(entry.address & LOW_GROUP) ^ self._stored_bad(
                low_bad, inject, bytes_any(be, 0, 4), bytes_all(be, 0, 4))
            entry.parity_high = parity(entry.address & HIGH_GROUP) ^ self._stored_bad(
                high_bad, inject, bytes_any(be, 4, 7), bytes_all(be, 4, 7))
        else:
            data_bad = not entry.data_good()
            bits = byte_mask(be, 0, 3)
            entry.data = entry.data & ~bits | data & bits
            if be >> 4 & 1:
                entry.mask = bool(data >> 32 & 1)
            entry.parity_data = parity(entry.data | int(entry.mask) << 32) ^ self._stored_bad(
                data_bad, inject, bytes_any(be, 0, 4), bytes_all(be, 0, 4))

        unmasked = old_mask and not entry.mask
        if not (unmasked and self.pending[index] and self.enable[function]
                and not self.function_mask[function]):
            return
        if not entry.parity_good():
            self._parity_error(index)
        elif self.spare_free[bank_of(index)]:
            self._replayed(index, function, slot)
        else:
            self._count("replay_defer")
            self.full_sweep = True
            if self.auto_settle:
                self.settle()

    @staticmethod
    def _stored_bad(old_bad: bool, inject: bool, touched: bool, covered: bool) -> int:
        # A partial write keeps a bad group bad, so that it cannot hide an error.
        return int(touched and inject or not covered and old_bad)

    # ------------------------------------------------------------------------
    # PBA
    # ------------------------------------------------------------------------
    def bank_pba_bits(self, bank: int, group: int) -> int:
        bits = 0
        for j in range(16):
            index = group << 6 | j << 2 | bank
            bits |= int(self.pending[index]) << j
        return bits

    def pba_qword(self, function: int) -> int:
        base = vector_index(function, 0)
        count = vector_count(function)
        group = base >> 6
        word = 0
        for bank in range(BANKS):
            bits = self.bank_pba_bits(bank, group)
            for j in range(16):
                word |= (bits >> j & 1) << (4 * j + bank)
        word >>= base & 63
        return word & ((1 << count) - 1)

    # ------------------------------------------------------------------------
    # Control word
    # ------------------------------------------------------------------------
    def control_word(self, function: int) -> int:
        return (int(self.enable[function]) << CONTROL_ENABLE
                | int(self.function_mask[function]) << CONTROL_FMASK
                | vector_count(function) - 1)

    def _control_write(self, function: int, be: int, data: int) -> None:
        if not be >> 1 & 1:
            return
        was_live = self.enable[function] and not self.function_mask[function]
        self.enable[function] = bool(data >> CONTROL_ENABLE & 1)
        self.function_mask[function] = bool(data >> CONTROL_FMASK & 1)
        if not was_live and self.enable[function] and not self.function_mask[function]:
            self._request_sweep(function)
            if self.auto_settle:
                self.settle()

    # ------------------------------------------------------------------------
    # Register ring
    # ------------------------------------------------------------------------
    def register_read(self, address: int) -> int:
        if address == REG_ID:
            return ID_VALUE
        if address == REG_EVT_DROP:
            return self.counters["evt_drop"]
        if address == REG_REQ_UNSUP:
            return self.counters["req_unsup"]
        if address == REG_PARITY_ERR:
            return self.counters["parity_err"]
        if address == REG_PARITY_STATUS:
            if self.parity_status is None:
                return 0
            bank, entry = self.parity_status
            return 1 << 31 | bank << 12 | entry
        if address == REG_PARITY_INJECT:
            return int(self.inject_armed)
        if address == REG_REPLAY_DEFER:
            return self.counters["replay_defer"]
        return 0

    def register_write(self, address: int, data: int) -> None:
        clears = {REG_EVT_DROP: "evt_drop", REG_REQ_UNSUP: "req_unsup",
                  REG_PARITY_ERR: "parity_err", REG_REPLAY_DEFER: "replay_defer"}
        if address in clears:
            self.counters[clears[address]] = 0
        elif address == REG_PARITY_STATUS:
            self.parity_status = None
        elif address == REG_PARITY_INJECT and data & 1:
            self.inject_armed = True

    def ring_frame(self, frame: int, busy: bool = False) -> int:
        """Return the frame sent on ring_out for one frame taken from ring_in."""
        kind = frame >> 46 & 3
        node = frame >> 40 & 0x3F
        address = frame >> 32 & 0xFF
        data = frame & 0xFFFF_FFFF
        if kind not in (RING_READ, RING_WRITE) or node != RING_NODE:
            return frame

        if busy or self.core_in_reset:
            return ring_pack(RING_RESP_ERROR, node, address, 0)
        if kind == RING_READ:
            return ring_pack(RING_RESP_OK, node, address, self.register_read(address))
        self.register_write(address, data)
        return ring_pack(RING_RESP_OK, node, address, data)


def ring_pack(kind: int, node: int, address: int, data: int) -> int:
    return kind << 46 | node << 40 | address << 32 | data & 0xFFFF_FFFF
