import copy
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from slc_model import (  # noqa: E402
    CLEAN, DIRTY, ERROR, FILL, FILL_BYPASS, FILL_WAY, FREE, GENERATIONS, INVAL, INVAL_HIT,
    INVAL_MISS,
    MEMORY_READ, MEMORY_WRITEBACK, READ, READ_HIT, READ_MISS, RETRY, STALE, WAITING, WRITE,
    WRITE_AROUND, WRITE_HIT, WRITEBACK, ByteCounter, Line, Slice, StackDistanceCounters,
    TokenBucket, command_payload, line_address, memory_id, memory_payload, partial_tag,
    plru_choose, plru_touch, request_payload, split_command,
)


def send(model, opcode, tag, set_index, class_id=0, ident=0, slice_number=None, quad=None):
    slice_number = model.slice_number if slice_number is None else slice_number
    quad = model.quad_id if quad is None else quad
    line = line_address(tag, set_index, quad, slice_number)
    command, memory = model.request(request_payload(opcode, class_id, line, ident))
    return split_command(command), memory


def fill(model, tag, set_index, entry, generation=None):
    generation = model.generation if generation is None else generation
    ident = memory_id(entry, model.slice_number, model.quad_id, generation)
    return send(model, FILL, tag, set_index, ident=ident)


def place(model, set_index, way, tag, state=CLEAN, owner=0):
    model.tags[set_index][way] = Line(tag, state, owner)
    model.occupancy[owner] += 1


def fields(code, set_index=0, way=0, entry=0, evict=0, sequence=None):
    expected = split_command(command_payload(code, set_index, way, entry, evict, sequence or 0))
    if sequence is None:
        expected.pop("sequence")
    return expected


def same(result, expected):
    return {key: result[key] for key in expected} == expected


# tree pseudo-LRU

def test_plru_choice_after_reset_is_way_zero():
    assert plru_choose(0, 0xFFFF) == 0


def test_plru_touch_points_path_away_from_way():
    assert plru_touch(0, 0) == 0x008B
    assert plru_touch(0x7FFF, 15) == 0x3FBA
    assert plru_touch(0, 5) == (1 << 0) | (1 << 4)


def test_plru_choice_follows_pointers():
    nodes = plru_touch(0, 0)
    assert plru_choose(nodes, 0xFFFF) == 8
    nodes = plru_touch(nodes, 8)
    assert plru_choose(nodes, 0xFFFF) == 4


def test_plru_choice_takes_other_child_without_group_way():
    assert plru_choose(0, (1 << 5) | (1 << 6)) == 5
    assert plru_choose(plru_touch(0, 0), (1 << 1) | (1 << 2)) == 2


def test_plru_after_touching_every_way_in_order_chooses_way_zero():
    nodes = 0
    for way in range(16):
        nodes = plru_touch(nodes, way)
    assert plru_choose(nodes, 0xFFFF) == 0


# replacement

def test_lowest_invalid_candidate_wins():
    model = Slice(0, 0)
    for way in range(16):
        if way not in (3, 9):
            place(model, 2, way, 0x100 + way)
    result, _ = send(model, READ, 0x55, 2)
    assert same(result, fields(READ_MISS, 2, 3, 0))


def test_owner_quota_counts_reserved_ways():
    model = Slice(0, 0)
    model.set_mask(1, 0x000F)
    for way in range(3):
        place(model, 3, way, 0x10 + way, owner=1)
    for way in range(3, 16):
        place(model, 3, way, 0x10 + way, owner=0)

    # share 3 of 4: another class's line goes first
    result, _ = send(model, READ, 0x40, 3, class_id=1)
    assert same(result, fields(READ_MISS, 3, 3, 0))

    # share 3 lines plus 1 reserved: own lines, by PLRU
    result, _ = send(model, READ, 0x41, 3, class_id=1)
    assert same(result, fields(READ_MISS, 3, 0, 1))
    result, _ = send(model, READ, 0x42, 3, class_id=1)
    assert same(result, fields(READ_MISS, 3, 1, 2))
    result, _ = send(model, READ, 0x43, 3, class_id=1)
    assert same(result, fields(READ_MISS, 3, 2, 3))

    # every allowed way reserved
    result, memory = send(model, READ, 0x44, 3, class_id=1)
    assert same(result, fields(READ_MISS, 3, 0, 4))
    assert model.tracker[4].way is None
    assert len(memory) == 1


def test_empty_preferred_group_falls_back_to_all_candidates():
    def setup():
        model = Slice(0, 0)
        model.set_mask(1, 0x000F)
        model.set_mask(2, 0x0008)
        for way in range(3):
            place(model, 7, way, 0x10 + way, owner=1)
        place(model, 7, 3, 0x13, owner=3)
        for way in range(4, 16):
            place(model, 7, way, 0x10 + way, owner=0)
        model.plru[7] = plru_touch(plru_touch(0, 0), 1)
        return model

    model = setup()
    result, _ = send(model, READ, 0x20, 7, class_id=1)
    assert result["way"] == 3

    model = setup()
    result, _ = send(model, READ, 0x21, 7, class_id=2)
    assert same(result, fields(READ_MISS, 7, 3, 0))
    result, _ = send(model, READ, 0x20, 7, class_id=1)
    assert same(result, fields(READ_MISS, 7, 2, 1))


def test_share_counts_reservations_outside_the_mask():
    model = Slice(0, 0)
    for way in range(3):
        place(model, 3, way, 0x10 + way, owner=1)
    for way in range(3, 16):
        place(model, 3, way, 0x10 + way, owner=0)
    model.set_mask(1, 0x0080)
    result, _ = send(model, READ, 0x40, 3, class_id=1)
    assert same(result, fields(READ_MISS, 3, 7, 0))

    # share 3 lines plus way 7: own lines, although way 3 belongs to class 0
    model.set_mask(1, 0x000F)
    result, _ = send(model, READ, 0x41, 3, class_id=1)
    assert same(result, fields(READ_MISS, 3, 0, 1))


def test_inval_does_not_change_replacement_order():
    model = Slice(0, 0)
    place(model, 1, 4, 0x30)
    model.plru[1] = 0x1234
    send(model, INVAL, 0x30, 1)
    assert model.plru[1] == 0x1234


def test_hits_touch_their_way():
    model = Slice(0, 0)
    place(model, 1, 4, 0x30)
    place(model, 1, 9, 0x31)
    send(model, READ, 0x30, 1)
    assert model.plru[1] == plru_touch(0, 4)
    send(model, WRITE, 0x31, 1)
    assert model.plru[1] == plru_touch(plru_touch(0, 4), 9)


# READ

def test_read_hit_answers_way():
    model = Slice(0, 0)
    place(model, 9, 12, 0x77)
    result, memory = send(model, READ, 0x77, 9)
    assert same(result, fields(READ_HIT, 9, 12, 0))
    assert memory == []


def test_read_miss_on_full_tracker_gets_retry():
    model = Slice(1, 4)
    place(model, 200, 3, 0x99)
    for entry in range(model.tracker_entries):
        result, memory = send(model, READ, 0x50, entry, class_id=2)
        assert same(result, fields(READ_MISS, entry, 0, entry))
        line = line_address(0x50, entry, 4, 1)
        ident = memory_id(entry, 1, 4, 0)
        assert memory == [memory_payload(MEMORY_READ, 2, line, ident)]

    result, memory = send(model, READ, 0x51, 0, class_id=2)
    assert result == fields(RETRY, sequence=0)
    assert memory == []
    result, _ = send(model, WRITE, 0x52, 0)
    assert same(result, fields(RETRY))
    result, _ = send(model, READ, 0x99, 200)
    assert same(result, fields(READ_HIT, 200, 3, 0))


def test_read_of_line_waiting_for_fill_gets_retry():
    model = Slice(0, 0)
    send(model, READ, 0x60, 6)
    result, memory = send(model, READ, 0x60, 6)
    assert same(result, fields(RETRY))
    assert memory == []


def test_read_of_line_with_unsent_writeback_gets_retry():
    model = Slice(0, 0)
    place(model, 4, 6, 0xD0, state=DIRTY, owner=3)
    result, memory = send(model, INVAL, 0xD0, 4)
    assert same(result, fields(INVAL_HIT, 4, 6, 0, evict=1))
    assert memory == [memory_payload(MEMORY_WRITEBACK, 3, line_address(0xD0, 4, 0, 0), 0)]

    for opcode in (READ, WRITE, INVAL):
        result, memory = send(model, opcode, 0xD0, 4)
        assert same(result, fields(RETRY))
        assert memory == []

    model.accept_memory(0)
    result, _ = send(model, READ, 0xD0, 4)
    assert same(result, fields(READ_MISS, 4, 0, 0))


# WRITE

def test_write_miss_writes_around():
    model = Slice(2, 5)
    plru_before = model.plru[9]
    result, memory = send(model, WRITE, 0xAB, 9, class_id=5)
    assert same(result, fields(WRITE_AROUND, 9, 0, 0))
    line = line_address(0xAB, 9, 5, 2)
    assert memory == [memory_payload(MEMORY_WRITEBACK, 5, line, 0x2C0)]
    assert model.find_way(9, 0xAB) is None
    assert model.occupancy == [0] * 16
    assert model.plru[9] == plru_before
    assert model.tracker[0].state == WRITEBACK

    result, _ = send(model, READ, 0xAB, 9)
    assert same(result, fields(RETRY))
    model.accept_memory(0)
    assert model.tracker[0].state == FREE
    result, _ = send(model, READ, 0xAB, 9)
    assert same(result, fields(READ_MISS, 9, 0, 0))


def test_write_hit_makes_line_dirty_and_keeps_owner():
    model = Slice(0, 0)
    place(model, 2, 5, 0x44, owner=6)
    result, memory = send(model, WRITE, 0x44, 2, class_id=1)
    assert same(result, fields(WRITE_HIT, 2, 5, 0))
    assert memory == []
    assert model.tags[2][5] == Line(0x44, DIRTY, 6)
    assert model.occupancy[6] == 1 and model.occupancy[1] == 0


# INVAL

def test_inval_miss():
    model = Slice(0, 0)
    result, memory = send(model, INVAL, 0x12, 33)
    assert same(result, fields(INVAL_MISS, 33, 0, 0))
    assert memory == []


def test_inval_of_clean_line_names_no_entry():
    model = Slice(0, 0)
    place(model, 33, 7, 0x12, owner=2)
    result, memory = send(model, INVAL, 0x12, 33)
    assert same(result, fields(INVAL_HIT, 33, 7, 0, evict=0))
    assert memory == []
    assert not model.tags[33][7].valid
    assert model.occupancy[2] == 0


def test_inval_of_dirty_line_with_full_tracker_gets_retry():
    model = Slice(0, 0)
    place(model, 33, 7, 0x12, state=DIRTY, owner=2)
    for entry in range(model.tracker_entries):
        send(model, READ, 0x80, entry)
    result, memory = send(model, INVAL, 0x12, 33)
    assert same(result, fields(RETRY))
    assert memory == []
    assert model.tags[33][7].state == DIRTY


# FILL

def test_fill_installs_clean_line_of_entry_class():
    model = Slice(0, 0)
    send(model, READ, 0x31, 8, class_id=4)
    result, memory = fill(model, 0x31, 8, 0)
    assert same(result, fields(FILL_WAY, 8, 0, 0, evict=0))
    assert memory == []
    assert model.tags[8][0] == Line(0x31, CLEAN, 4)
    assert model.occupancy[4] == 1
    assert model.plru[8] == plru_touch(0, 0)
    assert model.tracker[0].state == FREE


def test_fill_class_is_ignored():
    model = Slice(0, 0)
    send(model, READ, 0x31, 8, class_id=4)
    line = line_address(0x31, 8, 0, 0)
    model.request(request_payload(FILL, 9, line, 0))
    assert model.tags[8][0].owner == 4


def test_fill_with_dirty_victim_gets_one_command_with_evict():
    model = Slice(0, 0)
    place(model, 5, 0, 0xA0, state=DIRTY, owner=2)
    model.set_mask(0, 0x0001)
    result, _ = send(model, READ, 0xB0, 5, class_id=0)
    assert same(result, fields(READ_MISS, 5, 0, 0))

    result, memory = fill(model, 0xB0, 5, 0)
    assert same(result, fields(FILL_WAY, 5, 0, 0, evict=1))
    assert memory == [memory_payload(MEMORY_WRITEBACK, 2, line_address(0xA0, 5, 0, 0), 0)]
    assert model.occupancy[2] == 0 and model.occupancy[0] == 1
    assert model.sequence == 2

    result, _ = send(model, READ, 0xB1, 6)
    assert result["entry"] == 1
    model.accept_memory(0)
    assert model.tracker[0].state == FREE


def test_write_to_reserved_victim_before_fill_is_written_back():
    model = Slice(0, 0)
    model.set_mask(1, 0x0020)
    for way in range(6):
        place(model, 10, way, 0x100 + way)
    result, _ = send(model, READ, 0x200, 10, class_id=1)
    assert same(result, fields(READ_MISS, 10, 5, 0))
    result, _ = send(model, READ, 0x105, 10)
    assert same(result, fields(READ_HIT, 10, 5, 0))
    result, _ = send(model, WRITE, 0x105, 10)
    assert same(result, fields(WRITE_HIT, 10, 5, 0))

    result, memory = fill(model, 0x200, 10, 0)
    assert same(result, fields(FILL_WAY, 10, 5, 0, evict=1))
    assert memory == [memory_payload(MEMORY_WRITEBACK, 0, line_address(0x105, 10, 0, 0), 0)]
    assert model.tags[10][5] == Line(0x200, CLEAN, 1)
    assert model.occupancy[0] == 5 and model.occupancy[1] == 1


def test_inval_of_reserved_victim_before_fill():
    model = Slice(0, 0)
    model.set_mask(1, 0x0020)
    for way in range(6):
        place(model, 10, way, 0x100 + way)
    send(model, READ, 0x200, 10, class_id=1)
    result, _ = send(model, INVAL, 0x105, 10)
    assert same(result, fields(INVAL_HIT, 10, 5, 0))
    result, memory = fill(model, 0x200, 10, 0)
    assert same(result, fields(FILL_WAY, 10, 5, 0, evict=0))
    assert memory == []
    assert model.occupancy[0] == 5 and model.occupancy[1] == 1


def test_fill_without_candidate_gets_bypass():
    model = Slice(0, 0)
    model.set_mask(4, 0x0100)
    result, _ = send(model, READ, 0x70, 70, class_id=4)
    assert same(result, fields(READ_MISS, 70, 8, 0))
    result, _ = send(model, READ, 0x71, 70, class_id=4)
    assert same(result, fields(READ_MISS, 70, 0, 1))

    result, memory = fill(model, 0x71, 70, 1)
    assert same(result, fields(FILL_BYPASS, 70, 0, 1))
    assert memory == []
    assert model.tracker[1].state == FREE
    assert model.find_way(70, 0x71) is None
    assert model.occupancy[4] == 0

    result, _ = fill(model, 0x70, 70, 0)
    assert same(result, fields(FILL_WAY, 70, 8, 0))
    assert model.occupancy[4] == 1


def test_fills_in_order_share_the_single_way():
    model = Slice(0, 0)
    model.set_mask(4, 0x0100)
    send(model, READ, 0x70, 70, class_id=4)
    send(model, READ, 0x71, 70, class_id=4)
    result, _ = fill(model, 0x70, 70, 0)
    assert same(result, fields(FILL_WAY, 70, 8, 0))
    result, _ = fill(model, 0x71, 70, 1)
    assert same(result, fields(FILL_WAY, 70, 8, 1, evict=0))
    assert model.occupancy[4] == 1


def test_fill_with_empty_mask_bypasses():
    model = Slice(0, 0)
    model.set_mask(5, 0)
    result, memory = send(model, READ, 0x80, 80, class_id=5)
    assert same(result, fields(READ_MISS, 80, 0, 0))
    assert len(memory) == 1
    result, _ = fill(model, 0x80, 80, 0)
    assert same(result, fields(FILL_BYPASS, 80, 0, 0))


def test_fill_whose_way_left_the_mask_chooses_again():
    model = Slice(0, 0)
    model.set_mask(6, 0x00FF)
    send(model, READ, 0x90, 90, class_id=6)
    send(model, READ, 0x91, 90, class_id=6)
    model.set_mask(6, 0x0006)
    result, _ = fill(model, 0x90, 90, 0)
    assert same(result, fields(FILL_WAY, 90, 2, 0))
    result, _ = fill(model, 0x91, 90, 1)
    assert same(result, fields(FILL_WAY, 90, 1, 1))


def test_stale_fill_by_generation():
    model = Slice(0, 0)
    send(model, READ, 0x33, 12)
    result, memory = fill(model, 0x33, 12, 0, generation=1)
    assert result == fields(STALE, sequence=1)
    assert memory == []
    assert model.stale_count == 1
    assert model.tracker[0].state == WAITING
    result, _ = fill(model, 0x33, 12, 0)
    assert same(result, fields(FILL_WAY, 12, 0, 0))


def test_fill_after_core_reset_is_stale():
    model = Slice(3, 1)
    _, memory = send(model, READ, 0x33, 12)
    old_ident = memory[0] & 0xFFFF_FFFF
    model.core_reset()
    assert model.generation == 1
    _, memory = send(model, READ, 0x33, 12)
    assert memory[0] & 0xFFFF_FFFF == old_ident | (1 << 12)

    line = line_address(0x33, 12, 1, 3)
    command, _ = model.request(request_payload(FILL, 0, line, old_ident))
    assert split_command(command)["code"] == STALE
    result, _ = fill(model, 0x33, 12, 0)
    assert result["code"] == FILL_WAY


def test_no_reset_clears_the_generation():
    model = Slice(0, 0, generation=0x5A3C7)
    model.register_reset()
    assert model.generation == 0x5A3C7
    model.core_reset()
    assert model.generation == 0x5A3C8

    # both resets together
    model.core_reset()
    model.register_reset()
    assert model.generation == 0x5A3C9


def test_fill_of_read_before_both_resets_is_stale():
    model = Slice(2, 7)
    result, memory = send(model, READ, 0x33, 12, class_id=3)
    assert same(result, fields(READ_MISS, 12, 0, 0))
    old_ident = memory[0] & 0xFFFF_FFFF
    assert old_ident >> 12 == 0

    model.core_reset()
    model.register_reset()
    assert send(model, WRITE, 0x33, 12, class_id=3)[0]["code"] == WRITE_AROUND
    model.accept_memory(0)
    result, memory = send(model, READ, 0x33, 12, class_id=3)
    assert same(result, fields(READ_MISS, 12, 0, 0))
    assert memory[0] & 0xFFFF_FFFF == old_ident | (1 << 12)

    line = line_address(0x33, 12, 7, 2)
    command, _ = model.request(request_payload(FILL, 0, line, old_ident))
    assert split_command(command)["code"] == STALE
    result, _ = fill(model, 0x33, 12, 0)
    assert same(result, fields(FILL_WAY, 12, 0, 0))


def test_fill_of_read_sixteen_core_resets_back_is_stale():
    model = Slice(0, 0)
    _, memory = send(model, READ, 0x33, 12)
    old_ident = memory[0] & 0xFFFF_FFFF
    for _ in range(16):
        model.core_reset()
    _, memory = send(model, READ, 0x33, 12)
    assert memory[0] & 0xFFFF_FFFF == old_ident | (16 << 12)
    command, _ = model.request(request_payload(FILL, 0, line_address(0x33, 12, 0, 0), old_ident))
    assert split_command(command)["code"] == STALE


def test_generation_fills_id_bits_31_to_12_and_wraps():
    model = Slice(3, 31, generation=GENERATIONS - 1)
    _, memory = send(model, READ, 0x33, 12)
    old_ident = memory[0] & 0xFFFF_FFFF
    assert old_ident == 0xFFFF_FFE0

    model.core_reset()
    assert model.generation == 0
    _, memory = send(model, READ, 0x33, 12)
    assert memory[0] & 0xFFFF_FFFF == 0xFE0
    line = line_address(0x33, 12, 31, 3)
    command, _ = model.request(request_payload(FILL, 0, line, old_ident))
    assert split_command(command)["code"] == STALE

    # a generation that differs in bit 31 of the ID only
    command, _ = model.request(request_payload(FILL, 0, line, 0x8000_0FE0))
    assert split_command(command)["code"] == STALE
    command, _ = model.request(request_payload(FILL, 0, line, 0xFE0))
    assert split_command(command)["code"] == FILL_WAY


def test_fill_for_free_entry_other_line_or_writeback_is_stale():
    model = Slice(0, 0)
    send(model, READ, 0x33, 12)
    send(model, WRITE, 0x34, 12)
    assert fill(model, 0x33, 12, 3)[0]["code"] == STALE
    assert fill(model, 0x35, 12, 0)[0]["code"] == STALE
    assert fill(model, 0x33, 12, 20)[0]["code"] == STALE
    assert fill(model, 0x34, 12, 1)[0]["code"] == STALE
    assert model.stale_count == 4
    assert model.tracker[0].state == WAITING


# misrouted and reserved requests

def test_misrouted_request_gets_error_and_changes_nothing():
    model = Slice(1, 2)
    place(model, 64, 0, 0x7, owner=1)
    before = (copy.deepcopy(model.tags), list(model.plru), list(model.occupancy))

    for opcode in (READ, WRITE, INVAL):
        result, memory = send(model, opcode, 0x7, 64, slice_number=0)
        assert result == fields(ERROR, sequence=result["sequence"])
        assert memory == []
    result, _ = send(model, READ, 0x7, 64, quad=3)
    assert same(result, fields(ERROR))
    result, _ = send(model, FILL, 0x7, 64, slice_number=2)
    assert same(result, fields(ERROR))

    assert (model.tags, model.plru, model.occupancy) == before
    assert model.error_count == 5 and model.stale_count == 0
    assert model.shadow == {} and model.events == []


def test_reserved_opcode_gets_error():
    model = Slice(0, 0)
    for opcode in (4, 9, 15):
        command, memory = model.request(request_payload(opcode, 0, line_address(1, 1, 0, 0)))
        assert split_command(command)["code"] == ERROR
        assert memory == []
    assert model.error_count == 3


def test_error_count_saturates():
    model = Slice(0, 0)
    model.error_count = 0xFFFE
    for _ in range(3):
        send(model, READ, 1, 1, slice_number=2)
    assert model.error_count == 0xFFFF


# command sequence and occupancy

def test_sequence_number_counts_commands_modulo_four():
    model = Slice(0, 0)
    sequences = [send(model, INVAL, 1, 1)[0]["sequence"] for _ in range(6)]
    assert sequences == [0, 1, 2, 3, 0, 1]
    model.core_reset()
    assert send(model, INVAL, 1, 1)[0]["sequence"] == 0


def test_occupancy_moves_on_fill_and_inval():
    model = Slice(0, 0)
    model.set_mask(3, 0x0001)
    send(model, READ, 0x10, 20, class_id=2)
    fill(model, 0x10, 20, 0)
    assert model.occupancy[2] == 1
    send(model, READ, 0x11, 20, class_id=3)
    fill(model, 0x11, 20, 0)
    assert model.occupancy[2] == 0 and model.occupancy[3] == 1
    send(model, INVAL, 0x11, 20)
    assert model.occupancy[3] == 0


# shadow tags

def test_partial_tag_folds_high_bits():
    assert partial_tag(0x5) == 0x5
    assert partial_tag((1 << 15) | 0x4) == 0x5
    assert partial_tag(0x1FFFFFF) == 0x7FFF ^ 0x3FF


def test_shadow_hit_sends_event_and_moves_to_front():
    model = Slice(0, 0)
    for tag in (0x5, 0x9, (1 << 15) | 0x4):
        send(model, READ, tag, 64, class_id=3)
    assert model.events == [(3, 1)]
    assert model.shadow[(1, 3)] == [0x5, 0x9]


def test_shadow_list_keeps_sixteen():
    model = Slice(0, 0)
    for tag in range(17):
        send(model, WRITE, tag, 128, class_id=1)
    assert len(model.shadow[(2, 1)]) == 16
    send(model, READ, 0, 128, class_id=1)
    assert model.events == []
    send(model, READ, 2, 128, class_id=1)
    assert model.events == [(1, 15)]


def test_shadow_counts_reads_and_writes_of_sampled_sets_only():
    model = Slice(0, 0)
    for entry in range(model.tracker_entries):
        send(model, READ, 0x100, 100 + entry)
    send(model, READ, 0x7, 192, class_id=2)
    assert send(model, READ, 0x7, 192, class_id=2)[0]["code"] == RETRY
    send(model, INVAL, 0x7, 192, class_id=2)
    send(model, READ, 0x7, 65, class_id=2)
    send(model, READ, 0x7, 192, class_id=2, slice_number=1)
    assert model.events == [(2, 0)]
    assert list(model.shadow) == [(3, 2)]


# bandwidth

def test_token_bucket_levels():
    bucket = TokenBucket(rate=64, burst=256)
    assert bucket.bucket == 256 and bucket.level == 0
    for _ in range(4):
        bucket.take()
    assert bucket.bucket == 0 and bucket.level == 0
    bucket.take()
    assert bucket.bucket == -64 and bucket.level == 1
    for _ in range(4):
        bucket.take()
    assert bucket.bucket == -320 and bucket.level == 2
    for _ in range(20):
        bucket.take()
    assert bucket.level == 7
    assert bucket.state == ((-1600) & 0xFFFF) | (7 << 16)


def test_token_bucket_refills_every_256_cycles_up_to_burst():
    bucket = TokenBucket(rate=100, burst=256)
    for _ in range(5):
        bucket.take()
    assert bucket.bucket == -64
    for _ in range(255):
        bucket.cycle()
    assert bucket.bucket == -64
    bucket.cycle()
    assert bucket.bucket == 36 and bucket.level == 0
    for _ in range(768):
        bucket.cycle()
    assert bucket.bucket == 256


def test_token_bucket_at_burst_charged_next_to_a_refill():
    bucket = TokenBucket(rate=0x100, burst=0x1000)
    for _ in range(254):
        bucket.cycle()
    bucket.cycle(accepted=True)
    assert bucket.bucket == 4032
    bucket.cycle()
    assert bucket.bucket == 4096
    for _ in range(255):
        bucket.cycle()
    bucket.cycle(accepted=True)
    assert bucket.bucket == 4032


def test_token_bucket_stops_at_floor():
    bucket = TokenBucket(rate=1, burst=0)
    for _ in range(600):
        bucket.take()
    assert bucket.bucket == -32768 and bucket.level == 7


def test_token_bucket_rate_zero_is_not_throttled():
    bucket = TokenBucket(rate=0, burst=0x1000)
    for _ in range(1000):
        bucket.take()
        bucket.cycle()
    assert bucket.bucket == 0x1000 and bucket.level == 0
    bucket.configure(burst=0x200)
    assert bucket.bucket == 0x200


def test_byte_counter_wraps_and_clears():
    counter = ByteCounter()
    counter.count = (1 << 32) - 64
    counter.add()
    assert counter.count == 0
    counter.add()
    assert counter.count == 64
    counter.clear()
    assert counter.count == 0


# stack-distance counters

def test_epoch_end_halves_live_counters():
    counters = StackDistanceCounters()
    for _ in range(5):
        counters.event(0, 1, 2)
    counters.event(0, 15, 15)
    counters.end_epoch()
    assert counters.read_snapshot(1, 2) == 5 and counters.read_snapshot(15, 15) == 1
    assert counters.live[1 * 16 + 2] == 2 and counters.live[255] == 0


def test_event_during_halving_is_dropped():
    counters = StackDistanceCounters()
    counters.end_epoch()
    assert not counters.event(2, 1, 2)
    assert counters.drops == [0, 0, 1, 0]
    for _ in range(256):
        counters.cycle()
    assert counters.event(2, 1, 2)
    assert counters.live[1 * 16 + 2] == 1


def test_counters_saturate():
    counters = StackDistanceCounters()
    counters.live[0] = (1 << 32) - 1
    counters.event(0, 0, 0)
    assert counters.live[0] == (1 << 32) - 1
    counters.end_epoch()
    assert counters.live[0] == (1 << 31) - 1


# generated cases

@pytest.fixture(scope="module")
def generated():
    return gen_cases.generate()


def test_generated_cases_are_repeatable(generated):
    again = gen_cases.generate()
    assert {name: case.text() for name, case in generated.items()} == \
           {name: case.text() for name, case in again.items()}


def test_generated_cases_are_current(generated):
    for name, case in generated.items():
        path = gen_cases.CASES_DIRECTORY / f"{name}.hex"
        assert path.read_text() == case.text(), f"{path.name} is out of date"


def test_generated_cases_are_well_formed(generated):
    for case in generated.values():
        lines = case.text().splitlines()
        assert lines[0] == gen_cases.HEADER
        words = lines[1:]
        assert 0 < len(words) < gen_cases.MAX_WORDS
        assert all(len(word) == 32 and int(word, 16) >= 0 for word in words)
        kinds = [int(word[0], 16) for word in words]
        assert kinds[-1] == gen_cases.KIND_END and kinds.count(gen_cases.KIND_END) == 1
        assert set(kinds) <= {0x1, 0x2, 0x3, 0x4, 0x5, 0x6, 0xF}
        assert kinds.count(0x1) == kinds.count(0x2)
