# ============================================================================
# test_msix_model.py : directed cases for the reference model
# ============================================================================

import pytest

from msix_model import (
    COUNTER_MAX, DROPPED, ID_VALUE, MERGED, NOTHING, PARITY, PENDING, PortNotReady,
    REG_EVT_DROP, REG_ID, REG_PARITY_ERR, REG_PARITY_INJECT, REG_PARITY_STATUS,
    REG_REPLAY_DEFER, REG_REQ_UNSUP, RING_READ, RING_RESP_ERROR, RING_RESP_OK,
    RING_WRITE, SENT, SPACE_CONTROL, SPACE_PBA, SPACE_TABLE, STATUS_ERROR,
    STATUS_OK, MsixModel, bank_of, entry_of, function_of, ring_pack, vector_index,
)


# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------
def control(model, function, enable, fmask):
    model.write(SPACE_CONTROL, function, 0, int(enable) << 15 | int(fmask) << 14, be=0x02)


def program(model, function, vector, address, data, mask):
    model.write(SPACE_TABLE, function, 2 * vector, address)
    model.write(SPACE_TABLE, function, 2 * vector + 1, int(mask) << 32 | data, be=0x1F)


def set_mask(model, function, vector, mask):
    model.write(SPACE_TABLE, function, 2 * vector + 1, int(mask) << 32, be=0x10)


def ring_read(model, address):
    frame = model.ring_frame(ring_pack(RING_READ, 1, address, 0))
    assert frame >> 46 == RING_RESP_OK
    return frame & 0xFFFF_FFFF


def ring_write(model, address, data):
    frame = model.ring_frame(ring_pack(RING_WRITE, 1, address, data))
    assert frame >> 46 == RING_RESP_OK


def table_read(model, function, offset):
    return model.read(SPACE_TABLE, function, offset)


def pend_masked(model, function, vector):
    """Leave a vector pending under its own mask, with the function live."""
    control(model, function, True, False)
    assert model.event(function, vector) == PENDING


# ----------------------------------------------------------------------------
# Numbering and reset state
# ----------------------------------------------------------------------------
def test_vector_numbering():
    assert vector_index(0, 0) == 0
    assert vector_index(0, 63) == 63
    assert vector_index(1, 0) == 64
    assert vector_index(2016, 1) == 4095
    assert vector_index(5, 0) == 72
    assert (bank_of(72), entry_of(72)) == (0, 18)
    assert (bank_of(66), bank_of(67), entry_of(66)) == (2, 3, 16)
    assert vector_index(0, 64) is None
    assert vector_index(7, 2) is None
    assert vector_index(2017, 0) is None
    assert function_of(4095) == 2016
    assert function_of(63) == 0


def test_reset_state(model):
    assert table_read(model, 0, 0).data == 0
    assert table_read(model, 0, 1).data == 1 << 32
    assert table_read(model, 2016, 3).data == 1 << 32
    assert model.read(SPACE_PBA, 0, 0).data == 0
    assert model.read(SPACE_CONTROL, 0, 0).data == 63
    assert model.read(SPACE_CONTROL, 9, 0).data == 1
    for address in range(1, 7):
        assert ring_read(model, address) == 0


# ----------------------------------------------------------------------------
# Events
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("function", [2017, 2047])
def test_event_for_missing_function_is_dropped(model, function):
    assert model.event(function, 0) == DROPPED
    assert ring_read(model, REG_EVT_DROP) == 1
    assert model.messages == []


def test_event_with_enable_clear_is_dropped(model):
    program(model, 3, 0, 0x1000, 7, False)
    control(model, 3, False, False)
    assert model.event(3, 0) == DROPPED
    assert not model.pending[vector_index(3, 0)]
    assert ring_read(model, REG_EVT_DROP) == 1


def test_event_for_missing_vector_is_dropped(model):
    control(model, 8, True, False)
    control(model, 0, True, False)
    assert model.event(8, 2) == DROPPED
    assert model.event(8, 63) == DROPPED
    assert model.event(0, 63) == PENDING
    assert ring_read(model, REG_EVT_DROP) == 2


def test_event_on_masked_vector_sets_pending(model):
    control(model, 0, True, False)
    assert model.event(0, 9) == PENDING
    assert model.pending[9]
    assert model.messages == []


def test_event_under_function_mask_sets_pending(model):
    program(model, 4, 1, 0x2000, 1, False)
    control(model, 4, True, True)
    assert model.event(4, 1) == PENDING
    assert model.messages == []


def test_event_sends_current_address_and_data(model):
    program(model, 0, 5, 0xFEE0_1000, 0x45, False)
    control(model, 0, True, False)
    assert model.event(0, 5) == SENT
    message = model.messages[-1]
    assert (message.address, message.data, message.function, message.bank) == (0xFEE0_1000, 0x45, 0, 1)

    program(model, 5, 0, 0x1_2345_6780, 0xDEAD_BEEF, False)
    control(model, 5, True, False)
    assert model.event(5, 0) == SENT
    message = model.messages[-1]
    assert (message.address, message.data, message.function, message.bank) == (0x1_2345_6780, 0xDEAD_BEEF, 5, 0)
    assert not model.pending[72]


# ----------------------------------------------------------------------------
# Table writes
# ----------------------------------------------------------------------------
def test_address_low_bits_read_zero(model):
    model.write(SPACE_TABLE, 0, 0, 0xFFFF_FFFF_FFFF_FFFF)
    assert table_read(model, 0, 0).data == 0xFFFF_FFFF_FFFF_FFFC


def test_byte_enables_merge(model):
    model.write(SPACE_TABLE, 0, 2, 0x1122_3344_5566_7788)
    model.write(SPACE_TABLE, 0, 2, 0xAAAA_AAAA_AAAA_AAAA, be=0x81)
    assert table_read(model, 0, 2).data == 0xAA22_3344_5566_77A8
    model.write(SPACE_TABLE, 0, 3, 0x0000_0000_1234_5678, be=0x0F)
    model.write(SPACE_TABLE, 0, 3, 0x0000_0000_FF00_0000, be=0x08)
    assert table_read(model, 0, 3).data == 1 << 32 | 0xFF34_5678


def test_vector_control_upper_bits_ignored(model):
    model.write(SPACE_TABLE, 0, 1, 0xFFFF_FFFE_0000_0000 | 0x1234)
    assert table_read(model, 0, 1).data == 0x1234


def test_mask_needs_byte_enable_four(model):
    model.write(SPACE_TABLE, 0, 1, 0x99, be=0x0F)
    assert table_read(model, 0, 1).data == 1 << 32 | 0x99
    model.write(SPACE_TABLE, 0, 1, 0, be=0x10)
    assert table_read(model, 0, 1).data == 0x99


# ----------------------------------------------------------------------------
# Unmask replay
# ----------------------------------------------------------------------------
def test_unmask_replays_pending_vector(model):
    model.write(SPACE_TABLE, 0, 16, 0xFEE0_0000)
    pend_masked(model, 0, 8)
    model.write(SPACE_TABLE, 0, 17, 0x77, be=0x1F)
    assert len(model.messages) == 1
    assert (model.messages[0].address, model.messages[0].data) == (0xFEE0_0000, 0x77)
    assert not model.pending[8]


def test_unmask_without_pending_sends_nothing(model):
    control(model, 0, True, False)
    set_mask(model, 0, 8, False)
    assert model.messages == []


def test_rewriting_a_clear_mask_does_not_replay():
    model = MsixModel(auto_settle=False)
    pend_masked(model, 0, 8)
    model.settle()
    model.spare_free[0] = False
    set_mask(model, 0, 8, False)
    model.spare_free[0] = True
    set_mask(model, 0, 8, False)
    assert model.messages == []
    model.settle()
    assert len(model.messages) == 1


def test_unmask_under_function_mask_waits_for_the_clear(model):
    program(model, 5, 0, 0x5000, 5, True)
    control(model, 5, True, True)
    assert model.event(5, 0) == PENDING
    set_mask(model, 5, 0, False)
    assert model.messages == []
    assert model.pending[72]
    control(model, 5, True, False)
    assert len(model.messages) == 1
    assert not model.pending[72]


def test_unmask_with_enable_clear_waits_for_enable(model):
    program(model, 5, 1, 0x5000, 5, True)
    control(model, 5, True, False)
    assert model.event(5, 1) == PENDING
    control(model, 5, False, False)
    set_mask(model, 5, 1, False)
    assert model.messages == []
    control(model, 5, True, False)
    assert len(model.messages) == 1


def test_replay_and_event_in_base_revision_send_two_messages(model):
    model.write(SPACE_TABLE, 0, 16, 0xFEE0_0000)
    pend_masked(model, 0, 8)
    set_mask(model, 0, 8, False)
    assert model.event(0, 8) == SENT
    assert len(model.messages) == 2


# ----------------------------------------------------------------------------
# Replay and event in the forwarding window
# ----------------------------------------------------------------------------
# The replay is dispatched to its bank in slot 100 and the event in slot
# 100 + distance. A negative distance puts the event first.
def replay_then_event(revision, kind, distance, function=0, vector=8):
    model = MsixModel(revision=revision, auto_settle=False)
    index = vector_index(function, vector)
    program(model, function, vector, 0xFEE0_0000, 0x55, True)
    control(model, function, True, False)
    model.settle()
    assert model.event(function, vector) == PENDING
    if kind == "sweep":
        control(model, function, True, True)
        set_mask(model, function, vector, False)
    outcomes = {}
    for slot in sorted((100, 100 + distance)):
        if slot != 100:
            outcomes["event"] = model.event(function, vector, slot=slot)
        elif kind == "write":
            model.write(SPACE_TABLE, function, 2 * vector + 1, 0x55, be=0x1F, slot=slot)
        else:
            control(model, function, True, False)
            while model.sweep_busy():
                model.step_sweep(slot=slot if model.replays and model.replays[0][1] == vector else None)
    return model, index, outcomes


@pytest.mark.parametrize("kind", ["write", "sweep"])
@pytest.mark.parametrize("revision, distance, messages", [
    ("base", -1, 1), ("base", 1, 2), ("base", 2, 2), ("base", 3, 2),
    ("eco", -1, 1), ("eco", 1, 1), ("eco", 2, 1), ("eco", 3, 2),
])
def test_replay_and_event_by_slot_distance(kind, revision, distance, messages):
    model, index, outcomes = replay_then_event(revision, kind, distance)
    assert len(model.messages) == messages
    assert not model.pending[index]
    assert model.read(SPACE_PBA, 0, 0).data == 0
    if distance < 0:
        assert outcomes["event"] == PENDING
    else:
        assert outcomes["event"] == (MERGED if messages == 1 else SENT)
    for address in (REG_EVT_DROP, REG_PARITY_ERR, REG_REPLAY_DEFER):
        assert ring_read(model, address) == 0


def test_events_without_slots_are_never_merged():
    model = MsixModel(revision="eco")
    model.write(SPACE_TABLE, 0, 16, 0xFEE0_0000)
    pend_masked(model, 0, 8)
    set_mask(model, 0, 8, False)
    assert model.event(0, 8) == SENT
    assert len(model.messages) == 2


def test_second_event_in_the_window_is_merged_too():
    model, index, _ = replay_then_event("eco", "write", 1)
    assert model.event(0, 8, slot=102) == MERGED
    assert model.event(0, 8, slot=103) == SENT
    assert len(model.messages) == 2


def test_event_under_function_mask_in_the_window_pends():
    model, index, _ = replay_then_event("eco", "write", 1)
    control(model, 0, True, True)
    assert model.event(0, 8, slot=102) == PENDING
    assert model.pending[index]


def test_replay_that_sent_nothing_merges_nothing():
    model = MsixModel(revision="eco", auto_settle=False)
    program(model, 0, 8, 0xFEE0_0000, 0x55, True)
    control(model, 0, True, False)
    model.settle()
    model.write(SPACE_TABLE, 0, 17, 0x55, be=0x1F, slot=100)
    assert model.event(0, 8, slot=101) == SENT
    assert len(model.messages) == 1


def test_replay_of_another_vector_merges_nothing():
    model, _, _ = replay_then_event("eco", "write", 5)
    program(model, 0, 12, 0x1000, 0x12, False)
    assert model.event(0, 12, slot=106) == SENT
    assert len(model.messages) == 3


# ----------------------------------------------------------------------------
# Sweeps
# ----------------------------------------------------------------------------
def test_function_mask_clear_replays_only_unmasked_vectors(model):
    for vector in (1, 2):
        program(model, 0, vector, 0x100 * vector, vector, vector == 1)
    control(model, 0, True, True)
    assert model.event(0, 1) == PENDING
    assert model.event(0, 2) == PENDING
    control(model, 0, True, False)
    assert [message.data for message in model.messages] == [2]
    assert model.pending[1]
    assert not model.pending[2]


def test_enable_rise_after_function_mask_clear_sweeps(model):
    program(model, 0, 0, 0x100, 1, False)
    control(model, 0, True, True)
    assert model.event(0, 0) == PENDING
    control(model, 0, False, False)
    assert model.messages == []
    control(model, 0, True, False)
    assert len(model.messages) == 1


def test_enable_and_function_mask_in_one_write_sweep(model):
    program(model, 12, 1, 0x100, 1, False)
    control(model, 12, True, True)
    assert model.event(12, 1) == PENDING
    control(model, 12, False, True)
    control(model, 12, True, False)
    assert len(model.messages) == 1


def test_control_write_without_byte_one_changes_nothing(model):
    model.write(SPACE_CONTROL, 0, 0, 1 << 15, be=0xFD)
    assert model.read(SPACE_CONTROL, 0, 0).data == 63
    assert not model.sweep_busy()


def test_function_mask_set_and_cleared_without_pending_sends_nothing(model):
    program(model, 0, 3, 0x100, 1, False)
    control(model, 0, True, False)
    control(model, 0, True, True)
    control(model, 0, True, False)
    assert model.messages == []


def test_event_before_and_after_function_mask_clear():
    for order in ("before", "after"):
        model = MsixModel()
        program(model, 0, 5, 0x500, 5, False)
        control(model, 0, True, True)
        if order == "before":
            assert model.event(0, 5) == PENDING
            control(model, 0, True, False)
        else:
            control(model, 0, True, False)
            assert model.event(0, 5) == SENT
        assert len(model.messages) == 1, order


def test_event_between_control_write_and_sweep_sends_once():
    model = MsixModel(auto_settle=False)
    program(model, 0, 3, 0x300, 3, False)
    control(model, 0, True, True)
    assert model.event(0, 3) == PENDING
    control(model, 0, True, False)
    assert model.sweep_busy()
    assert model.event(0, 3) == SENT
    model.settle()
    assert len(model.messages) == 1


def test_sweep_request_during_a_running_sweep_is_queued():
    model = MsixModel(auto_settle=False)
    program(model, 0, 0, 0x100, 1, False)
    control(model, 0, True, False)
    assert model.step_sweep() == NOTHING
    control(model, 0, True, True)
    assert model.event(0, 0) == PENDING
    control(model, 0, True, False)
    model.settle()
    assert len(model.messages) == 1
    assert not model.pending[0]


def test_sweep_fifo_overflow_becomes_full_sweep():
    model = MsixModel(auto_settle=False)
    functions = range(1, 6)
    for function in functions:
        program(model, function, 0, 0x100 * function, function, False)
        control(model, function, True, True)
        assert model.event(function, 0) == PENDING
    for function in functions:
        control(model, function, True, False)
    assert len(model.sweep_fifo) == 4
    assert model.full_sweep
    model.settle()
    assert sorted(message.function for message in model.messages) == list(functions)


# ----------------------------------------------------------------------------
# Deferred replay
# ----------------------------------------------------------------------------
def test_deferred_replay_is_sent_by_a_full_sweep():
    model = MsixModel(auto_settle=False)
    pend_masked(model, 0, 8)
    model.settle()
    model.spare_free[bank_of(8)] = False
    set_mask(model, 0, 8, False)
    assert model.messages == []
    assert model.pending[8]
    assert ring_read(model, REG_REPLAY_DEFER) == 1
    assert model.full_sweep
    model.settle()
    assert len(model.messages) == 1
    assert not model.pending[8]


def test_deferred_replay_with_auto_settle(model):
    pend_masked(model, 0, 8)
    model.spare_free[0] = False
    set_mask(model, 0, 8, False)
    assert len(model.messages) == 1
    assert ring_read(model, REG_REPLAY_DEFER) == 1


# ----------------------------------------------------------------------------
# Parity
# ----------------------------------------------------------------------------
def test_injection_is_armed_and_used_by_the_next_table_write(model):
    ring_write(model, REG_PARITY_INJECT, 1)
    assert ring_read(model, REG_PARITY_INJECT) == 1
    program(model, 5, 0, 0x5000, 5, False)
    assert ring_read(model, REG_PARITY_INJECT) == 0

    control(model, 5, True, False)
    assert model.event(5, 0) == PARITY
    assert model.messages == []
    assert not model.pending[72]
    assert ring_read(model, REG_PARITY_ERR) == 1
    assert ring_read(model, REG_PARITY_STATUS) == 1 << 31 | 0 << 12 | 18
    assert table_read(model, 5, 0).status == STATUS_ERROR
    assert table_read(model, 5, 1).status == STATUS_OK


def test_injection_write_of_zero_does_not_disarm(model):
    ring_write(model, REG_PARITY_INJECT, 1)
    ring_write(model, REG_PARITY_INJECT, 0)
    assert ring_read(model, REG_PARITY_INJECT) == 1


def test_injection_survives_writes_that_are_not_dispatched(model):
    ring_write(model, REG_PARITY_INJECT, 1)
    model.write(SPACE_TABLE, 7, 4, 0)
    model.write(SPACE_PBA, 0, 0, 0)
    model.write(SPACE_CONTROL, 0, 0, 0)
    assert ring_read(model, REG_PARITY_INJECT) == 1


def test_injection_touches_only_written_groups(model):
    ring_write(model, REG_PARITY_INJECT, 1)
    model.write(SPACE_TABLE, 0, 0, 0x1234, be=0x0F)
    entry = model.entries[0]
    assert not entry.low_good()
    assert entry.high_good()
    assert entry.data_good()

    ring_write(model, REG_PARITY_INJECT, 1)
    model.write(SPACE_TABLE, 0, 3, 0, be=0x10)
    assert not model.entries[1].data_good()
    assert model.entries[1].low_good()


def test_injection_on_ignored_bytes_corrupts_nothing(model):
    ring_write(model, REG_PARITY_INJECT, 1)
    model.write(SPACE_TABLE, 0, 1, 0xFF << 40, be=0xE0)
    assert model.entries[0].parity_good()
    assert ring_read(model, REG_PARITY_INJECT) == 0


def test_partial_write_keeps_a_bad_group_bad(model):
    ring_write(model, REG_PARITY_INJECT, 1)
    model.write(SPACE_TABLE, 0, 0, 0x1_0000_1000)
    entry = model.entries[0]
    assert not entry.low_good() and not entry.high_good()

    model.write(SPACE_TABLE, 0, 0, 0x2000, be=0x02)
    assert not entry.low_good() and not entry.high_good()

    model.write(SPACE_TABLE, 0, 0, 0x3000, be=0x1F)
    assert entry.low_good() and not entry.high_good()

    model.write(SPACE_TABLE, 0, 0, 0, be=0xF0)
    assert entry.high_good()
    assert table_read(model, 0, 0).data == 0x3000


def test_byte_four_is_shared_by_both_address_groups(model):
    ring_write(model, REG_PARITY_INJECT, 1)
    model.write(SPACE_TABLE, 0, 0, 0, be=0x10)
    entry = model.entries[0]
    assert not entry.low_good() and not entry.high_good()
    model.write(SPACE_TABLE, 0, 0, 0, be=0xF0)
    assert entry.high_good() and not entry.low_good()
    model.write(SPACE_TABLE, 0, 0, 0, be=0x1F)
    assert entry.low_good()


def test_partial_data_write_keeps_bad_parity(model):
    ring_write(model, REG_PARITY_INJECT, 1)
    model.write(SPACE_TABLE, 0, 1, 0x55, be=0x1F)
    model.write(SPACE_TABLE, 0, 1, 0x66, be=0x01)
    assert table_read(model, 0, 1).status == STATUS_ERROR
    model.write(SPACE_TABLE, 0, 1, 1 << 32 | 0x66, be=0x1F)
    assert table_read(model, 0, 1).data == 1 << 32 | 0x66


def test_table_read_parity_error_completes_with_error(model):
    ring_write(model, REG_PARITY_INJECT, 1)
    model.write(SPACE_TABLE, 0, 127, 0x5A, be=0x1F)
    completion = model.request(False, SPACE_TABLE, 0, 127, tag=0x3C)
    assert (completion.tag, completion.status, completion.data) == (0x3C, STATUS_ERROR, 0)
    assert ring_read(model, REG_PARITY_ERR) == 1
    assert ring_read(model, REG_PARITY_STATUS) == 1 << 31 | 3 << 12 | 15


def test_parity_status_holds_the_first_error_until_cleared(model):
    for vector in (1, 6):
        ring_write(model, REG_PARITY_INJECT, 1)
        model.write(SPACE_TABLE, 0, 2 * vector + 1, 0, be=0x1F)
        assert table_read(model, 0, 2 * vector + 1).status == STATUS_ERROR
    assert ring_read(model, REG_PARITY_STATUS) == 1 << 31 | 1 << 12 | 0
    assert ring_read(model, REG_PARITY_ERR) == 2
    ring_write(model, REG_PARITY_STATUS, 0)
    assert ring_read(model, REG_PARITY_STATUS) == 0
    assert table_read(model, 0, 13).status == STATUS_ERROR
    assert ring_read(model, REG_PARITY_STATUS) == 1 << 31 | 2 << 12 | 1


def test_parity_checked_before_the_mask(model):
    ring_write(model, REG_PARITY_INJECT, 1)
    model.write(SPACE_TABLE, 0, 0, 0x100)
    control(model, 0, True, False)
    assert model.event(0, 0) == PARITY
    assert not model.pending[0]


def test_sweep_replay_with_bad_parity_keeps_pending(model):
    program(model, 0, 2, 0x200, 2, False)
    control(model, 0, True, True)
    assert model.event(0, 2) == PENDING
    ring_write(model, REG_PARITY_INJECT, 1)
    model.write(SPACE_TABLE, 0, 4, 0x200)
    control(model, 0, True, False)
    assert model.messages == []
    assert model.pending[2]
    assert ring_read(model, REG_PARITY_ERR) == 1


def test_unmask_replay_checks_the_new_entry(model):
    pend_masked(model, 0, 4)
    ring_write(model, REG_PARITY_INJECT, 1)
    model.write(SPACE_TABLE, 0, 9, 0x44, be=0x1F)
    assert model.messages == []
    assert model.pending[4]
    assert ring_read(model, REG_PARITY_ERR) == 1
    assert ring_read(model, REG_REPLAY_DEFER) == 0


# ----------------------------------------------------------------------------
# PBA
# ----------------------------------------------------------------------------
def make_pending(model, indexes):
    for index in indexes:
        model.pending[index] = True


def test_pba_of_the_pf(model):
    make_pending(model, [0, 5, 63, 64, 65])
    assert model.read(SPACE_PBA, 0, 0).data == 1 << 63 | 1 << 5 | 1


@pytest.mark.parametrize("function", [1, 2, 31, 32, 1000, 2016])
def test_pba_of_a_vf_with_neighbours_pending(model, function):
    base = vector_index(function, 0)
    make_pending(model, range(max(base - 3, 0), base))
    make_pending(model, range(base + 2, min(base + 5, 4096)))
    assert model.read(SPACE_PBA, function, 0).data == 0
    model.pending[base + 1] = True
    assert model.read(SPACE_PBA, function, 0).data == 0b10
    model.pending[base] = True
    assert model.read(SPACE_PBA, function, 0).data == 0b11


def test_pba_assembly_from_bank_bits(model):
    make_pending(model, [66, 67])
    assert model.bank_pba_bits(2, 1) == 1 << 0
    assert model.bank_pba_bits(3, 1) == 1 << 0
    assert model.bank_pba_bits(0, 1) == 0
    assert model.read(SPACE_PBA, 2, 0).data == 0b11


def test_pba_after_unmask_shows_the_bit_cleared(model):
    model.write(SPACE_TABLE, 0, 16, 0xFEE0_0000)
    pend_masked(model, 0, 8)
    assert model.read(SPACE_PBA, 0, 0).data == 1 << 8
    set_mask(model, 0, 8, False)
    assert model.read(SPACE_PBA, 0, 0).data == 0


def test_pba_write_is_ignored_without_error(model):
    make_pending(model, [3])
    model.write(SPACE_PBA, 0, 0, 0)
    assert model.read(SPACE_PBA, 0, 0).data == 1 << 3
    assert ring_read(model, REG_REQ_UNSUP) == 0


def test_pba_offset_other_than_zero_is_unsupported(model):
    completion = model.read(SPACE_PBA, 0, 1)
    assert (completion.status, completion.data) == (STATUS_ERROR, 0)
    model.write(SPACE_PBA, 0, 1, 0)
    assert ring_read(model, REG_REQ_UNSUP) == 2


# ----------------------------------------------------------------------------
# Range checks
# ----------------------------------------------------------------------------
def test_vf_offset_beyond_its_entries_is_unsupported(model):
    model.write(SPACE_TABLE, 7, 4, 0xABCD_0000)
    model.write(SPACE_TABLE, 7, 5, 0x1234, be=0x1F)
    assert table_read(model, 8, 0).data == 0
    assert table_read(model, 8, 1).data == 1 << 32
    completion = table_read(model, 7, 4)
    assert (completion.status, completion.data) == (STATUS_ERROR, 0)
    assert ring_read(model, REG_REQ_UNSUP) == 3


@pytest.mark.parametrize("function", [2017, 2047])
def test_missing_function_is_unsupported(model, function):
    model.write(SPACE_TABLE, function, 0, 0xFFFF_0000)
    model.write(SPACE_CONTROL, function, 0, 1 << 15)
    for space in (SPACE_TABLE, SPACE_PBA, SPACE_CONTROL):
        completion = model.read(space, function, 0)
        assert (completion.status, completion.data) == (STATUS_ERROR, 0)
    assert table_read(model, 0, 120).data == 0
    assert ring_read(model, REG_REQ_UNSUP) == 5


def test_every_pf_offset_is_supported(model):
    model.write(SPACE_TABLE, 0, 126, 0x7E00)
    assert table_read(model, 0, 126).data == 0x7E00
    assert table_read(model, 0, 127).status == STATUS_OK
    assert ring_read(model, REG_REQ_UNSUP) == 0


def test_reserved_space_and_control_offset_are_unsupported(model):
    assert model.read(3, 0, 0).status == STATUS_ERROR
    assert model.read(SPACE_CONTROL, 0, 1).status == STATUS_ERROR
    model.write(3, 0, 0, 0)
    model.write(SPACE_CONTROL, 0, 1, 1 << 15)
    assert model.read(SPACE_CONTROL, 0, 0).data == 63
    assert ring_read(model, REG_REQ_UNSUP) == 4


# ----------------------------------------------------------------------------
# Control word and completions
# ----------------------------------------------------------------------------
def test_control_word_layout(model):
    control(model, 0, True, True)
    control(model, 77, True, False)
    assert model.read(SPACE_CONTROL, 0, 0).data == 1 << 15 | 1 << 14 | 63
    assert model.read(SPACE_CONTROL, 77, 0).data == 1 << 15 | 1


def test_completions_keep_request_order_and_tags(model):
    tags = [0x10, 0x11, 0xFE, 0x00]
    model.request(False, SPACE_TABLE, 0, 0, tag=tags[0])
    model.request(False, SPACE_PBA, 3, 0, tag=tags[1])
    model.request(False, SPACE_TABLE, 2047, 0, tag=tags[2])
    model.request(False, SPACE_CONTROL, 9, 0, tag=tags[3])
    assert [completion.tag for completion in model.completions] == tags
    assert [completion.status for completion in model.completions] == [0, 0, 1, 0]


def test_completion_follows_every_older_message(model):
    program(model, 0, 1, 0x100, 1, False)
    control(model, 0, True, False)
    model.event(0, 1)
    completion = model.read(SPACE_PBA, 0, 0)
    model.event(0, 1)
    assert completion.messages_before == 1
    assert model.messages[0].sequence < completion.sequence < model.messages[1].sequence


# ----------------------------------------------------------------------------
# Counters and ring
# ----------------------------------------------------------------------------
def test_counters_saturate(model):
    model.counters["evt_drop"] = COUNTER_MAX - 1
    model.event(2047, 0)
    model.event(2047, 0)
    assert ring_read(model, REG_EVT_DROP) == COUNTER_MAX


def test_counter_write_clears(model):
    model.event(2047, 0)
    model.read(3, 0, 0)
    ring_write(model, REG_EVT_DROP, 0x1234)
    assert ring_read(model, REG_EVT_DROP) == 0
    assert ring_read(model, REG_REQ_UNSUP) == 1


def test_ring_id_is_the_same_in_both_revisions():
    assert ring_read(MsixModel(), REG_ID) == ID_VALUE == 0x4D58_0001
    assert ring_read(MsixModel(revision="eco"), REG_ID) == 0x4D58_0001


def test_unknown_revision_is_refused():
    with pytest.raises(ValueError):
        MsixModel(revision="c")


def test_ring_id_write_is_ignored(model):
    ring_write(model, REG_ID, 0)
    assert ring_read(model, REG_ID) == 0x4D58_0001


def test_ring_unknown_register(model):
    frame = model.ring_frame(ring_pack(RING_WRITE, 1, 0x40, 0xCAFE))
    assert frame == ring_pack(RING_RESP_OK, 1, 0x40, 0xCAFE)
    assert ring_read(model, 0x40) == 0
    assert ring_read(model, 0xFF) == 0


def test_ring_passes_other_frames(model):
    for frame in (ring_pack(RING_READ, 2, 1, 0), ring_pack(RING_WRITE, 0, 5, 1),
                  ring_pack(RING_RESP_OK, 1, 1, 9), ring_pack(RING_RESP_ERROR, 3, 0, 0)):
        assert model.ring_frame(frame) == frame
    assert not model.inject_armed


def test_ring_request_while_one_is_in_progress(model):
    frame = model.ring_frame(ring_pack(RING_WRITE, 1, REG_PARITY_INJECT, 1), busy=True)
    assert frame == ring_pack(RING_RESP_ERROR, 1, REG_PARITY_INJECT, 0)
    assert not model.inject_armed


def test_core_reset_answers_ring_with_error_and_blocks_ports(model):
    model.hold_core_reset()
    frame = model.ring_frame(ring_pack(RING_READ, 1, REG_ID, 0))
    assert frame == ring_pack(RING_RESP_ERROR, 1, REG_ID, 0)
    with pytest.raises(PortNotReady):
        model.event(0, 0)
    with pytest.raises(PortNotReady):
        model.read(SPACE_PBA, 0, 0)
    model.release_core_reset()
    assert ring_read(model, REG_ID) == 0x4D58_0001


def test_core_reset_clears_core_state(model):
    program(model, 0, 2, 0x200, 2, False)
    control(model, 0, True, True)
    model.event(0, 2)
    model.event(2047, 0)
    ring_write(model, REG_PARITY_INJECT, 1)
    model.hold_core_reset()
    model.release_core_reset()
    assert table_read(model, 0, 4).data == 0
    assert table_read(model, 0, 5).data == 1 << 32
    assert model.read(SPACE_PBA, 0, 0).data == 0
    assert model.read(SPACE_CONTROL, 0, 0).data == 63
    assert ring_read(model, REG_EVT_DROP) == 0
    assert ring_read(model, REG_PARITY_INJECT) == 0


def test_ring_reset_keeps_core_state(model):
    model.event(2047, 0)
    program(model, 0, 2, 0x200, 2, False)
    model.ring_reset()
    assert ring_read(model, REG_EVT_DROP) == 1
    assert table_read(model, 0, 4).data == 0x200
