import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from hiz_pair_model import (  # noqa: E402
    EVEN, LANES, LATENCY_CYCLES, LATENCY_LIMIT, ODD, OWNER_FIFO_DEPTH, UNIT_IN_FLIGHT,
    BusError, ModelError, PairModel, owner, unit_address, unit_model,
)

ALL_TILES = unit_model.ALL_TILES
CTRL_ENABLE = unit_model.CTRL_ENABLE
CTRL_PARITY = unit_model.CTRL_PARITY
CTRL_CULL_OFF = unit_model.CTRL_CULL_OFF
ERROR_BBOX = unit_model.ERROR_BBOX
ERROR_FOREIGN = unit_model.ERROR_FOREIGN
ERROR_LAST = unit_model.ERROR_LAST
GREATER = unit_model.GREATER
ID_VALUE = unit_model.ID_VALUE
LESS = unit_model.LESS
REG_CTRL = unit_model.REG_CTRL
REG_CULLS = unit_model.REG_CULLS
REG_ERROR = unit_model.REG_ERROR
REG_ID = unit_model.REG_ID
REG_PARAMS = unit_model.REG_PARAMS
REG_RECORDS = unit_model.REG_RECORDS
REG_RELOADS = unit_model.REG_RELOADS
REG_STATUS = unit_model.REG_STATUS
REG_TESTS = unit_model.REG_TESTS
Primitive = unit_model.Primitive
TilePattern = unit_model.TilePattern
epoch_record = unit_model.epoch_record
tile_number = unit_model.tile_number

ODD_BASE = 0x100
FAR = TilePattern(0x400000)


def started(even_parity=0, odd_parity=1):
    pair = PairModel()
    pair.reg_write(REG_CTRL, CTRL_ENABLE | (CTRL_PARITY if even_parity else 0))
    pair.reg_write(ODD_BASE + REG_CTRL, CTRL_ENABLE | (CTRL_PARITY if odd_parity else 0))
    return pair


def reload(pair, x, y, pattern=FAR, func=LESS):
    pair.announce(tile_number(x, y), pair.epoch, func)
    return pair.tile_data(pattern)


def mask(pair, *args, **kwargs):
    return pair.record(Primitive(*args, **kwargs).record) >> 128


def depth(value):
    return 16 * value


# ADDRESS MAP

@pytest.mark.parametrize("addr, index, local", [
    (0x000, EVEN, 0x000), (0x024, EVEN, 0x024), (0x0FC, EVEN, 0x0FC),
    (0x100, ODD, 0x000), (0x104, ODD, 0x004), (0x124, ODD, 0x024), (0x1FC, ODD, 0x0FC),
    (0x200, EVEN, 0x200), (0x304, ODD, 0x204), (0xFFC, ODD, 0xEFC),
])
def test_window_select_and_cleared_bit(addr, index, local):
    assert unit_address(addr) == (index, local)


def test_both_windows_hold_their_own_registers():
    pair = PairModel()
    for base in (0, ODD_BASE):
        assert pair.reg_read(base + REG_ID) == ID_VALUE
        assert pair.reg_read(base + REG_PARAMS) == 4
        assert pair.reg_read(base + REG_STATUS) == 0x2001
    pair.reg_write(REG_CTRL, CTRL_ENABLE)
    assert pair.reg_read(REG_CTRL) == CTRL_ENABLE
    assert pair.reg_read(ODD_BASE + REG_CTRL) == 0
    pair.reg_write(ODD_BASE + REG_CTRL, CTRL_ENABLE | CTRL_PARITY | CTRL_CULL_OFF)
    assert pair.reg_read(ODD_BASE + REG_CTRL) == 0x7
    assert pair.reg_read(REG_CTRL) == CTRL_ENABLE
    assert pair.lanes == LANES


@pytest.mark.parametrize("addr", [0x028, 0x040, 0x0FC, 0x128, 0x1FC, 0x200, 0x224, 0x304, 0x800, 0xFFC, 0x102])
def test_unmapped_offsets_answer_error(addr):
    pair = PairModel()
    with pytest.raises(BusError):
        pair.reg_read(addr)
    with pytest.raises(BusError):
        pair.reg_write(addr, 0xFFFFFFFF)
    assert pair.reg_read(REG_CTRL) == 0
    assert pair.reg_read(ODD_BASE + REG_CTRL) == 0


# PORTS CLOSED

@pytest.mark.parametrize("enabled", [(), (EVEN,), (ODD,)])
def test_nothing_taken_until_both_units_are_enabled(enabled):
    pair = PairModel()
    for index in enabled:
        pair.reg_write(index * ODD_BASE + REG_CTRL, CTRL_ENABLE | (index << 1))
    assert not pair.prim_open
    assert not pair.announce_open
    with pytest.raises(ModelError):
        pair.record(Primitive(LESS, 0, 0, 0, 0).record)
    with pytest.raises(ModelError):
        pair.announce(tile_number(2 * len(enabled), 0), 0, LESS)
    assert pair.idle()
    for index in (EVEN, ODD):
        assert pair.reg_read(index * ODD_BASE + REG_RECORDS) == 0


def test_beats_need_only_their_owner():
    pair = started()
    pair.announce(tile_number(3, 0), 0, LESS)
    pair.reg_write(REG_CTRL, 0)
    assert not pair.prim_open
    assert pair.announce_open
    assert pair.beats_open
    assert pair.tile_data(FAR).outcome == "written"
    pair.reg_write(REG_CTRL, CTRL_ENABLE)
    pair.announce(tile_number(4, 0), 0, LESS)
    pair.reg_write(REG_CTRL, 0)
    assert not pair.beats_open
    with pytest.raises(ModelError):
        pair.tile_data(FAR)


def test_announces_go_on_while_a_unit_is_disabled():
    # Once both units have been enabled, clearing ENABLE closes records and beats but not
    # announces, so an announce taken then is tracked by its unit and the stale rule holds.
    pair = started()
    pair.reg_write(REG_CTRL, 0)
    assert pair.announce(tile_number(4, 0), 1, LESS) == EVEN
    assert pair.reg_read(REG_STATUS) >> 8 & 0x1F == 1
    assert not pair.beats_open
    with pytest.raises(ModelError):
        pair.record(Primitive(LESS, 0, 0, 0, 0).record)
    pair.reg_write(REG_CTRL, CTRL_ENABLE)
    for epoch in range(1, 16):
        pair.record(epoch_record(epoch))
    assert pair.tile_data(FAR).outcome == "stale"
    assert mask(pair, LESS, 4, 0, 4, 0, z0=depth(0x600000)) == 1


# RELOAD STEERING

def test_reloads_go_to_the_owner_of_their_column():
    pair = started()
    assert owner(tile_number(6, 3)) == EVEN
    assert owner(tile_number(7, 3)) == ODD
    assert reload(pair, 6, 3).outcome == "written"
    assert reload(pair, 7, 3).outcome == "written"
    assert pair.reg_read(REG_RELOADS) == 1
    assert pair.reg_read(ODD_BASE + REG_RELOADS) == 1
    assert pair.tile_state(tile_number(6, 3))[0].valid
    assert pair.tile_state(tile_number(7, 3))[0].valid
    assert pair.reg_read(REG_ERROR) == 0
    assert pair.reg_read(ODD_BASE + REG_ERROR) == 0


def test_beats_follow_interleaved_announces_in_order():
    pair = started()
    tiles = [(0, 0), (1, 0), (3, 0), (2, 0), (5, 1), (4, 1)]
    for x, y in tiles:
        pair.announce(tile_number(x, y), 0, LESS)
    assert pair.owners == [x & 1 for x, _ in tiles]
    assert [reload.tile for reload in pair.pending] == [tile_number(x, y) for x, y in tiles]
    for index, (x, y) in enumerate(tiles):
        result = pair.tile_data(TilePattern(0x100000 * (index + 1)))
        assert result.reload.tile == tile_number(x, y)
        assert pair.tile_state(tile_number(x, y))[1].tile_min == 0x1000 * (index + 1)
    assert pair.idle()


def test_owner_fifo_covers_both_units_in_flight():
    pair = started()
    for column in range(UNIT_IN_FLIGHT):
        pair.announce(tile_number(2 * column, 0), 0, LESS)
        pair.announce(tile_number(2 * column + 1, 0), 0, LESS)
    assert len(pair.owners) == 2 * UNIT_IN_FLIGHT < OWNER_FIFO_DEPTH
    assert not pair.announce_open
    with pytest.raises(ModelError):
        pair.announce(tile_number(0, 1), 0, LESS)
    pair.tile_data(FAR)
    with pytest.raises(ModelError):
        pair.announce(tile_number(3, 1), 0, LESS)
    assert not pair.announce_open
    pair.tile_data(FAR)
    assert pair.announce_open


def test_framing_error_reaches_only_the_owner():
    pair = started()
    reload(pair, 9, 2, TilePattern(0x100000, last_early=True))
    assert pair.reg_read(ODD_BASE + REG_ERROR) == ERROR_LAST
    assert pair.reg_read(REG_ERROR) == 0


# BROADCAST AND JOIN

def test_four_by_two_box_tests_eight_tiles():
    pair = started()
    for x in range(4):
        for y in range(2):
            reload(pair, x, y)
    result = pair.record_result(Primitive(LESS, 0, 0, 3, 1, z0=depth(0x800000)).record)
    assert result.tested == 8
    assert result.culled == 8
    assert result.mask == 0
    assert [unit.tested for unit in result.units] == [4, 4]
    result = pair.record_result(Primitive(LESS, 0, 0, 3, 1, z0=depth(0x100000)).record)
    assert result.mask == 0x0F0F
    assert result.units[EVEN].mask == 0x0505
    assert result.units[ODD].mask == 0x0A0A
    for base in (0, ODD_BASE):
        assert pair.reg_read(base + REG_TESTS) == 8
        assert pair.reg_read(base + REG_CULLS) == 4
        assert pair.reg_read(base + REG_RECORDS) == 2


def test_a_box_across_both_parities_culls_in_each_unit():
    pair = started()
    reload(pair, 5, 4, TilePattern(0x200000))
    reload(pair, 6, 4, TilePattern(0x600000))
    # between the two tiles' depths: only the shallow odd tile hides it
    assert mask(pair, LESS, 5, 4, 6, 4, z0=depth(0x400000)) == 0b10
    assert mask(pair, LESS, 5, 4, 6, 4, z0=depth(0x700000)) == 0b00
    assert mask(pair, LESS, 5, 4, 7, 4, z0=depth(0x700000)) == 0b100


def test_commands_and_untested_boxes():
    pair = started()
    command = epoch_record(3, 0x1234)
    assert pair.record(command) == command
    assert pair.epoch == 3
    assert pair.unit(ODD).epoch == 3
    assert mask(pair, LESS, 0, 0, 8, 0) == ALL_TILES
    assert mask(pair, LESS, 0, 0, 0, 8) == ALL_TILES
    assert pair.reg_read(REG_ERROR) == 0
    assert mask(pair, LESS, 4, 0, 3, 0) == ALL_TILES
    assert pair.reg_read(REG_ERROR) == ERROR_BBOX
    assert pair.reg_read(ODD_BASE + REG_ERROR) == ERROR_BBOX
    assert mask(pair, LESS, 0, 0, 7, 7) == ALL_TILES


def test_the_joined_record_is_the_input_record():
    pair = started()
    record = Primitive(GREATER, 10, 10, 11, 11, z0=-5, dzdx=-3, dzdy=7, tag=0xBEEF).record
    out = pair.record(record)
    assert out & ((1 << 128) - 1) == record
    assert out >> 128 == 0x0303


# WRONG PARITY

def test_unit_set_to_the_wrong_parity():
    pair = started(odd_parity=0)
    assert reload(pair, 3, 0).outcome == "foreign"
    assert pair.reg_read(ODD_BASE + REG_ERROR) == ERROR_FOREIGN
    assert reload(pair, 2, 0).outcome == "written"
    assert pair.reg_read(REG_ERROR) == 0
    # u_odd tests the even columns with no state, so they survive, and nobody tests x = 3
    assert mask(pair, LESS, 2, 0, 3, 0, z0=depth(0x800000)) == 0b01
    assert pair.reg_read(ODD_BASE + REG_TESTS) == 1
    assert pair.reg_read(REG_CULLS) == 1
    assert pair.reg_read(ODD_BASE + REG_CULLS) == 0


# IN FLIGHT

def test_in_flight_alternatives_go_to_the_steered_unit():
    pair = started()
    reload(pair, 0, 0)
    reload(pair, 1, 0)
    alternatives = {tile_number(1, 0): [pair.tile_state(tile_number(1, 0))]}
    result = pair.record_result(Primitive(LESS, 0, 0, 1, 0, z0=depth(0x800000)).record, alternatives)
    assert result.mask == 0
    assert result.undecided == 0b10
    assert pair.unit(EVEN).read_care(REG_TESTS) != 0
    assert pair.unit(ODD).read_care(REG_TESTS) == 0


# FIGURES AND RESET

def test_figures():
    assert LANES == 8
    assert LATENCY_CYCLES == 12 <= LATENCY_LIMIT


def test_core_reset_loses_announced_reloads():
    pair = started()
    pair.announce(tile_number(0, 0), 0, LESS)
    pair.announce(tile_number(1, 0), 0, LESS)
    pair.reset()
    assert pair.idle()
    assert not pair.prim_open
    for base in (0, ODD_BASE):
        assert pair.reg_read(base + REG_CTRL) == 0
        assert (pair.reg_read(base + REG_STATUS) >> 8) & 0x1F == 0
