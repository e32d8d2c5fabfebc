import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from hiz_model import (  # noqa: E402
    ALL_TILES, ALWAYS, CTRL_CULL_OFF, CTRL_DW_PASS, CTRL_ENABLE, CTRL_PARITY, EQUAL, ERROR_BBOX,
    ERROR_FOREIGN, ERROR_LAST, ERROR_STALE, GEQUAL, GREATER, ID_VALUE, LEQUAL, LESS, NEVER,
    NOTEQUAL, REG_CTRL, REG_CULLS, REG_ERROR, REG_ID, REG_RECORDS, REG_RELOADS, REG_STALLS,
    REG_STATUS, REG_TESTS, BusError, HizModel, ModelError, Primitive, Summary, TilePattern,
    TileState, epoch_record, summarize_beats, tile_number,
)

REPOSITORY = Path(__file__).resolve().parent.parent


def enabled(parity=0, cull_off=False):
    model = HizModel()
    ctrl = CTRL_ENABLE | (CTRL_PARITY if parity else 0) | (CTRL_CULL_OFF if cull_off else 0)
    model.reg_write(REG_CTRL, ctrl)
    return model


def reload(model, x, y, pattern, epoch=None, func=LESS):
    model.announce(tile_number(x, y), model.epoch if epoch is None else epoch, func)
    return model.tile_data(pattern)


def mask(model, *args, **kwargs):
    return model.record(Primitive(*args, **kwargs).record) >> 128


# RELOAD DATA AND SUMMARY

def test_beat_layout():
    pattern = TilePattern(0x100000, slope_x=1, slope_y=100)
    beats = pattern.beats()
    assert beats[0][0] & 0xFFFFFF == 0x100000
    assert beats[1][0] & 0xFFFFFF == 0x100000 + 16
    assert beats[2][3] & 0xFFFFFF == 0x100000 + 3 + 100
    assert beats[63][15] & 0xFFFFFF == 0x100000 + 31 + 3100


def test_stencil_is_hash_top_byte_and_not_summarized():
    pattern = TilePattern(0x123456, seed=0xDEADBEEF)
    beats = pattern.beats()
    assert {sample >> 24 for beat in beats for sample in beat} != {0}
    assert summarize_beats(beats) == Summary(0x1234, (0x124,) * 4)


@pytest.mark.parametrize("depth, tile_min, quad_max", [
    (0x400000, 0x4000, 0x400),
    (0x400001, 0x4000, 0x401),
    (0x400FFF, 0x400F, 0x401),
    (0x4000FF, 0x4000, 0x401),
    (0x400100, 0x4001, 0x401),
    (0xFFE000, 0xFFE0, 0xFFE),
    (0xFFE001, 0xFFE0, 0xFFF),
    (0xFFFFFF, 0xFFFF, 0xFFF),
    (0x000000, 0x0000, 0x000),
])
def test_rounding(depth, tile_min, quad_max):
    summary = summarize_beats(TilePattern(depth).beats())
    assert summary == Summary(tile_min, (quad_max,) * 4)


def test_quadrant_order():
    # Maxima at pixels (15,15), (31,15), (15,31), (31,31): 0x300000 + 768 px + 1280 py.
    summary = summarize_beats(TilePattern(0x300000, 768, 1280).beats())
    assert summary.quad_max == (776, 779, 781, 784)
    assert summary.tile_min == 0x3000
    assert summary.word == (0x3000 << 48) | (784 << 36) | (781 << 24) | (779 << 12) | 776


def test_clamping():
    low = summarize_beats(TilePattern(10, -5, 0).beats())
    high = summarize_beats(TilePattern(0xFFFFF0, 5, 0).beats())
    assert low.tile_min == 0 and low.quad_max == (1, 0, 1, 0)
    assert high.quad_max == (0xFFF,) * 4


# CULL RULE

def test_less_tolerance_boundary():
    model = enabled()
    reload(model, 4, 2, TilePattern(0x400000))
    # cull needs 16 * z0 - 4096 >= 0x400 << 20, so z0 >= 0x4000100
    assert mask(model, LESS, 4, 2, 4, 2, z0=0x40000FF) == 1
    assert mask(model, LESS, 4, 2, 4, 2, z0=0x4000100) == 0
    assert mask(model, LEQUAL, 4, 2, 4, 2, z0=0x4000100) == 1
    assert mask(model, LEQUAL, 4, 2, 4, 2, z0=0x4000101) == 0


def test_greater_tolerance_boundary():
    model = enabled()
    reload(model, 4, 2, TilePattern(0x600000), func=GREATER)
    # cull needs 16 * z0 + 4096 <= 0x6000 << 16, so z0 <= 0x5FFFF00
    assert mask(model, GREATER, 4, 2, 4, 2, z0=0x5FFFF00) == 0
    assert mask(model, GREATER, 4, 2, 4, 2, z0=0x5FFFF01) == 1
    assert mask(model, GEQUAL, 4, 2, 4, 2, z0=0x5FFFF00) == 1
    assert mask(model, GEQUAL, 4, 2, 4, 2, z0=0x5FFFEFF) == 0


def test_sloped_plane_uses_the_far_corner():
    model = enabled()
    reload(model, 4, 2, TilePattern(0x400000))
    # Window tile dx = 1 from a foreign origin. The least corner of quadrant qx = 1 is at
    # px = 64, where Z = 16 * z0 - 256 * 64, so the cull needs z0 >= 0x4000100 + 1024.
    assert mask(model, LESS, 3, 2, 4, 2, z0=0x40004FF, dzdx=-256) == 0b10
    assert mask(model, LESS, 3, 2, 4, 2, z0=0x4000500, dzdx=-256) == 0


def test_greater_uses_the_greatest_tile_corner():
    model = enabled()
    reload(model, 4, 2, TilePattern(0x600000), func=GREATER)
    # The greatest corner is py = 32 for dzdy = 512: Z = 16 * z0 + 16384
    assert mask(model, GREATER, 4, 2, 4, 2, z0=0x5FFFF00 - 1024, dzdy=512) == 0
    assert mask(model, GREATER, 4, 2, 4, 2, z0=0x5FFFF00 - 1023, dzdy=512) == 1


def test_one_open_quadrant_blocks_less():
    model = enabled()
    summary = reload(model, 4, 2, TilePattern(0x200000, 0x3C000, 0x3C000)).summary
    assert summary.quad_max[3] == 0xFFF
    assert mask(model, LESS, 4, 2, 4, 2, z0=(1 << 31) - 1) == 1


def test_negative_and_huge_z0():
    model = enabled()
    reload(model, 4, 2, TilePattern(0x400000))
    reload(model, 6, 2, TilePattern(0x000000), func=GREATER)
    assert mask(model, LESS, 4, 2, 4, 2, z0=-(1 << 31)) == 1
    assert mask(model, LESS, 4, 2, 4, 2, z0=(1 << 31) - 1, dzdx=0x7FFFFF, dzdy=0x7FFFFF) == 0
    assert mask(model, GREATER, 6, 2, 6, 2, z0=-256) == 0
    assert mask(model, GREATER, 6, 2, 6, 2, z0=-255) == 1


@pytest.mark.parametrize("state_func, prim_func, culled", [
    (LESS, LESS, True), (LESS, LEQUAL, True), (LEQUAL, LESS, True),
    (GREATER, LESS, False), (EQUAL, LESS, False), (ALWAYS, LEQUAL, False),
    (LESS, EQUAL, False), (LESS, NOTEQUAL, False), (LESS, NEVER, False), (LESS, ALWAYS, False),
])
def test_direction_must_match(state_func, prim_func, culled):
    model = enabled()
    reload(model, 4, 2, TilePattern(0x400000), func=state_func)
    assert mask(model, prim_func, 4, 2, 4, 2, z0=16 * 0xC00000) == (0 if culled else 1)


# SURVIVE MASK

def test_masks_and_bboxes():
    model = enabled(parity=0)
    assert mask(model, LESS, 5, 0, 5, 0) == 0
    assert mask(model, LESS, 4, 0, 11, 7) == 0x5555555555555555
    assert mask(model, LESS, 5, 0, 12, 7) == 0xAAAAAAAAAAAAAAAA
    assert mask(model, LESS, 4, 0, 12, 1) == ALL_TILES
    assert mask(model, LESS, 4, 0, 5, 8) == ALL_TILES
    assert mask(model, LESS, 0, 0, 15, 7) == ALL_TILES
    assert mask(model, LESS, 124, 60, 127, 63) == 0x05050505
    assert model.error == 0

    assert mask(model, LESS, 6, 0, 4, 0) == ALL_TILES
    assert model.error == ERROR_BBOX
    model.reg_write(REG_ERROR, ERROR_BBOX)
    assert mask(model, LESS, 4, 3, 4, 2) == ALL_TILES
    assert model.error == ERROR_BBOX


def test_no_cull_cull_off_and_command():
    model = enabled(parity=1)
    reload(model, 5, 3, TilePattern(0x100000))
    behind = 16 * 0x800000
    assert mask(model, LESS, 4, 3, 6, 3, z0=behind) == 0
    assert mask(model, LESS, 4, 3, 6, 3, z0=behind, no_cull=True) == 0b010
    model.reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CULL_OFF)
    assert model.parity == 1
    assert mask(model, LESS, 4, 3, 6, 3, z0=behind) == 0b010

    command = epoch_record(3, payload=0x123456789)
    assert model.record(command) == command


def test_dw_pass_exempts_depth_writing_primitives():
    model = enabled()
    reload(model, 4, 2, TilePattern(0x400000))
    reload(model, 6, 2, TilePattern(0x400000))
    behind = 16 * 0x800000
    model.reg_write(REG_CTRL, CTRL_ENABLE | CTRL_DW_PASS)
    assert model.dw_pass and not model.cull_off

    # depth-writing: every own tile survives untested, FALL still set
    assert mask(model, LESS, 4, 2, 6, 2, z0=behind, depth_write=True) == 0b101
    assert model.counters[REG_TESTS] == 0 and model.counters[REG_CULLS] == 0
    assert (model.rise, model.fall) == (False, True)

    # without depth write the tiles are tested and culled as before
    assert mask(model, LESS, 4, 2, 6, 2, z0=behind) == 0
    assert model.counters[REG_TESTS] == 2 and model.counters[REG_CULLS] == 2

    # no_cull, size and malformed boxes are unchanged
    assert mask(model, LESS, 4, 2, 6, 2, z0=behind, no_cull=True) == 0b101
    assert mask(model, LESS, 4, 2, 14, 2, z0=behind, depth_write=True) == ALL_TILES
    assert mask(model, LESS, 6, 2, 4, 2, z0=behind, depth_write=True) == ALL_TILES
    assert model.error == ERROR_BBOX
    assert model.counters[REG_TESTS] == 2

    # a depth-writing GREATER under DW_PASS still sets RISE, which stops less culling
    assert mask(model, GREATER, 4, 2, 4, 2, z0=16 * 0x100000, depth_write=True) == 1
    assert (model.rise, model.fall) == (True, True)
    assert mask(model, LESS, 4, 2, 6, 2, z0=behind) == 0b101
    assert model.counters[REG_TESTS] == 4 and model.counters[REG_CULLS] == 2

    # cleared: depth-writing primitives are tested again
    model.record(epoch_record(0))
    model.reg_write(REG_CTRL, CTRL_ENABLE)
    assert mask(model, LESS, 4, 2, 6, 2, z0=behind, depth_write=True) == 0
    assert model.counters[REG_TESTS] == 6 and model.counters[REG_CULLS] == 4


def test_dw_pass_with_cull_off():
    model = enabled()
    reload(model, 4, 2, TilePattern(0x400000))
    behind = 16 * 0x800000
    model.reg_write(REG_CTRL, CTRL_ENABLE | CTRL_DW_PASS | CTRL_CULL_OFF)
    assert mask(model, LESS, 4, 2, 4, 2, z0=behind) == 1
    assert mask(model, LESS, 4, 2, 4, 2, z0=behind, depth_write=True) == 1
    assert model.counters[REG_TESTS] == 0
    model.reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CULL_OFF)
    assert mask(model, LESS, 4, 2, 4, 2, z0=behind, depth_write=True) == 1
    assert model.counters[REG_TESTS] == 0


# FLAGS AND EPOCHS

def test_depth_writing_always_before_the_first_less():
    # A LESS tile at 0x4CCCCC, an ALWAYS primitive writing 0xCCCCCC, then LESS at 0x800000.
    model = enabled()
    reload(model, 4, 4, TilePattern(0x4CCCCC))
    assert mask(model, LESS, 4, 4, 4, 4, z0=16 * 0x800000) == 0
    assert mask(model, ALWAYS, 4, 4, 4, 4, z0=16 * 0xCCCCCC, depth_write=True) == 1
    assert (model.rise, model.fall) == (True, True)
    assert mask(model, LESS, 4, 4, 4, 4, z0=16 * 0x800000) == 1
    model.record(epoch_record(0))
    assert (model.rise, model.fall) == (False, False)
    assert mask(model, LESS, 4, 4, 4, 4, z0=16 * 0x800000) == 0


@pytest.mark.parametrize("func, rise, fall", [
    (NEVER, False, False), (LESS, False, True), (EQUAL, False, False), (LEQUAL, False, True),
    (GREATER, True, False), (NOTEQUAL, True, True), (GEQUAL, True, False), (ALWAYS, True, True),
])
def test_flags_per_function(func, rise, fall):
    for no_cull, x1 in ((False, 0), (True, 0), (False, 20)):
        model = enabled()
        mask(model, func, 0, 0, x1, 0, no_cull=no_cull)
        assert (model.rise, model.fall) == (False, False)
        mask(model, func, 0, 0, x1, 0, no_cull=no_cull, depth_write=True)
        assert (model.rise, model.fall) == (rise, fall)
        assert model.reg_read(REG_STATUS) >> 14 == rise | (fall << 1)


def test_epoch_pass_clears_two_ahead():
    model = enabled()
    reload(model, 4, 4, TilePattern(0x100000), epoch=1)
    model.record(epoch_record(1))
    assert mask(model, LESS, 4, 4, 4, 4, z0=16 * 0x800000) == 0
    for epoch in list(range(2, 16)) + [0, 1]:
        model.record(epoch_record(epoch))
    assert model.tile_state(tile_number(4, 4))[0] == TileState()
    assert mask(model, LESS, 4, 4, 4, 4, z0=16 * 0x800000) == 1


def test_stale_and_foreign_reloads_are_discarded():
    model = enabled()
    reload(model, 4, 4, TilePattern(0x400000))
    result = reload(model, 4, 4, TilePattern(0x100000), epoch=2)
    assert result.outcome == "stale" and model.error == ERROR_STALE
    assert model.tile_state(tile_number(4, 4))[0] == TileState(True, LESS, 0)
    result = reload(model, 5, 4, TilePattern(0x100000))
    assert result.outcome == "foreign" and model.error == ERROR_STALE | ERROR_FOREIGN
    assert mask(model, LESS, 4, 4, 5, 4, z0=16 * 0x200000) == 1
    assert model.counters[REG_RELOADS] == 1


def test_reload_held_across_fifteen_epochs_is_discarded():
    # Tile (4, 4) announced in epoch 0 gets its data after EPOCH 1 to 15, when epoch 0 looks
    # like the next epoch. EPOCH 14 made it stale, so it is discarded and never used.
    for data_after in (15, 0):
        model = enabled()
        model.announce(tile_number(4, 4), 0, LESS)
        for epoch in list(range(1, 16)) + [0]:
            model.record(epoch_record(epoch))
            if epoch == data_after:
                result = model.tile_data(TilePattern(0x100000))
        assert result.outcome == "stale" and model.error == ERROR_STALE
        assert model.tile_state(tile_number(4, 4))[0] == TileState()
        assert mask(model, LESS, 4, 4, 4, 4, z0=16 * 0x400000) == 1
        assert model.counters[REG_RELOADS] == 0


def test_stale_mark_stays_whatever_follows():
    # Epoch 2 is announced while epoch 0 is current and marked at once. Its data comes
    # after EPOCH 2, when the epoch is current, and it is still discarded.
    model = enabled()
    model.announce(tile_number(4, 4), 2, LESS)
    model.record(epoch_record(1))
    model.record(epoch_record(2))
    assert model.tile_data(TilePattern(0x100000)).outcome == "stale"
    assert mask(model, LESS, 4, 4, 4, 4, z0=16 * 0x400000) == 1


def test_reloads_of_the_next_and_previous_epoch_are_kept():
    model = enabled()
    model.record(epoch_record(5))
    model.announce(tile_number(4, 4), 6, LESS)
    model.announce(tile_number(6, 4), 5, LESS)
    model.record(epoch_record(6))
    assert model.tile_data(TilePattern(0x100000)).outcome == "written"
    assert model.tile_data(TilePattern(0x100000)).outcome == "written"
    assert model.error == 0
    assert mask(model, LESS, 4, 4, 7, 4, z0=16 * 0x400000) == 0b0100


def test_mark_only_from_the_epoch_two_ahead():
    # Every EPOCH but 14 leaves a reload of epoch 0 unmarked.
    for epoch in range(16):
        model = enabled()
        model.announce(tile_number(4, 4), 0, LESS)
        model.record(epoch_record(epoch))
        outcome = model.tile_data(TilePattern(0x100000)).outcome
        assert outcome == ("stale" if epoch == 14 else "written")


def test_announce_port_stays_open_once_enabled():
    model = HizModel()
    with pytest.raises(ModelError):
        model.announce(tile_number(4, 4), 0, LESS)
    model.reg_write(REG_CTRL, CTRL_ENABLE)
    model.reg_write(REG_CTRL, 0)
    model.announce(tile_number(4, 4), 1, LESS)
    with pytest.raises(ModelError):
        model.tile_data(TilePattern(0x100000))
    with pytest.raises(ModelError):
        model.record(epoch_record(1))
    model.reg_write(REG_CTRL, CTRL_ENABLE)
    for epoch in range(1, 16):
        model.record(epoch_record(epoch))
    assert model.tile_data(TilePattern(0x100000)).outcome == "stale"
    assert model.error == ERROR_STALE
    model.reset()
    with pytest.raises(ModelError):
        model.announce(tile_number(4, 4), 0, LESS)


def test_last_on_the_wrong_beat_still_writes():
    model = enabled()
    result = reload(model, 4, 4, TilePattern(0x100000, last_early=True))
    assert result.outcome == "written" and model.error == ERROR_LAST
    assert mask(model, LESS, 4, 4, 4, 4, z0=16 * 0x200000) == 0


def test_in_flight_tiles_are_undecided():
    model = enabled()
    old = reload(model, 4, 4, TilePattern(0x100000)).summary
    new = Summary(0x7000, (0x701,) * 4)
    choices = {tile_number(4, 4): [(TileState(True, LESS, 0), old), (TileState(True, LESS, 0), new)]}
    record = Primitive(LESS, 4, 4, 6, 4, z0=16 * 0x400000).record
    result = model.record_result(record, choices)
    assert result.undecided == 0b001 and result.mask & 0b100
    assert REG_CULLS in model.uncertain and REG_TESTS in model.uncertain


# REGISTERS

def test_registers():
    model = HizModel()
    assert model.reg_read(REG_ID) == ID_VALUE == 0x48495A02
    assert ID_VALUE & 0xFF == 2
    with pytest.raises(ModelError):
        model.record(epoch_record(1))
    model.reg_write(REG_CTRL, CTRL_PARITY)
    model.reg_write(REG_CTRL, CTRL_ENABLE)
    assert model.reg_read(REG_CTRL) == CTRL_ENABLE
    model.reg_write(REG_CTRL, CTRL_ENABLE | CTRL_PARITY)
    assert model.reg_read(REG_CTRL) == CTRL_ENABLE
    model.reg_write(REG_CTRL, 0)
    model.reg_write(REG_CTRL, CTRL_ENABLE | CTRL_PARITY)
    assert model.reg_read(REG_CTRL) == CTRL_ENABLE | CTRL_PARITY
    assert model.reg_read(REG_STATUS) == 0x2003
    model.reg_write(REG_ID, 0)
    assert model.reg_read(REG_ID) == ID_VALUE

    # DW_PASS reads back, ignores ENABLE and goes with the core reset
    model.reg_write(REG_CTRL, CTRL_ENABLE | CTRL_DW_PASS)
    assert model.reg_read(REG_CTRL) == CTRL_ENABLE | CTRL_PARITY | CTRL_DW_PASS
    model.reg_write(REG_CTRL, 0xFFFFFFFF)
    assert model.reg_read(REG_CTRL) == 0xF
    model.reg_write(REG_CTRL, CTRL_DW_PASS)
    assert model.reg_read(REG_CTRL) == CTRL_PARITY | CTRL_DW_PASS
    model.reset()
    assert model.reg_read(REG_CTRL) == 0
    model.reg_write(REG_CTRL, CTRL_DW_PASS)
    model.reg_write(REG_CTRL, CTRL_ENABLE | CTRL_PARITY)
    assert model.reg_read(REG_CTRL) == CTRL_ENABLE | CTRL_PARITY

    model.error = ERROR_FOREIGN | ERROR_BBOX
    model.reg_write(REG_ERROR, ERROR_FOREIGN | ERROR_LAST)
    assert model.reg_read(REG_ERROR) == ERROR_BBOX

    mask(model, LESS, 1, 0, 4, 1)
    model.record(epoch_record(1))
    assert model.reg_read(REG_RECORDS) == 2
    assert model.reg_read(REG_TESTS) == 4
    assert model.read_care(REG_STALLS) != 0
    model.reg_write(REG_TESTS, 0x1234)
    assert model.reg_read(REG_TESTS) == 0

    for addr in (0x002, 0x028, 0x100, 0xFFC):
        with pytest.raises(BusError):
            model.reg_read(addr)


# CASE FILES

def test_case_words():
    case = gen_cases.CaseWriter("probe", "probe", 1)
    case.start(parity=1)
    case.announce(5, 3, epoch=7, func=GEQUAL)
    case.data(TilePattern(0xABCDEF, -2, 3, 0x89ABCDEF, 24, last_early=True))
    lines = case.text().splitlines()
    words = [int(line, 16) for line in lines[2:]]
    assert words[0] == (0x01 << 248) | (0x004 << 32) | 3
    assert words[2] == (0x03 << 248) | (6 << 17) | (7 << 13) | (3 << 7) | 5
    assert words[3] == ((0x04 << 248) | (1 << 109) | (24 << 104) | (0x89ABCDEF << 72)
                        | (0x000003 << 48) | (0xFFFFFE << 24) | 0xABCDEF)
    assert words[-1] == 0
    assert all(len(line) == 64 for line in lines[2:])


def test_timed_read_gets_a_barrier():
    case = gen_cases.CaseWriter("probe", "probe", 1)
    case.start()
    case.prim(LESS, 6, 0, 4, 0)
    case.read(REG_ERROR)
    words = [int(line, 16) for line in case.text().splitlines()[2:]]
    ops = [value >> 248 for value in words]
    assert ops == [0x01, 0x09, 0x05, 0x06, 0x08, 0x02, 0x08, 0x00]
    assert words[5] & 0xFFFFFFFF == ERROR_BBOX


def test_generation_is_repeatable():
    assert gen_cases.generate() == gen_cases.generate()


def test_committed_cases_match_the_generator():
    directory = REPOSITORY / "tests" / "cases"
    assert gen_cases.check(directory, gen_cases.generate()) == []


def test_check_sees_an_edited_case(tmp_path):
    texts = gen_cases.generate()
    for name, text in texts.items():
        (tmp_path / name).write_text(text)
    (tmp_path / "README.rst").write_text(" ".join(f"``{name}``" for name in texts))
    assert gen_cases.check(tmp_path, texts) == []
    path = tmp_path / "cull_less.mem"
    lines = path.read_text().splitlines()
    lines[10] = lines[10][:-1] + ("0" if lines[10][-1] != "0" else "1")
    path.write_text("\n".join(lines) + "\n")
    assert gen_cases.check(tmp_path, texts) == ["cull_less.mem: differs from a fresh generation"]



# COMMITTED CASES AGAINST HAND-WORKED EXPECTATIONS

def case_words(name):
    lines = (REPOSITORY / "tests" / "cases" / f"{name}.mem").read_text().splitlines()
    return [int(line, 16) for line in lines if not line.startswith("//")]


def case_outputs(name, **fields):
    """Survive mask and EXPECT_ANY bits of each primitive in a case whose fields match."""
    words = case_words(name)
    found = []
    for k, value in enumerate(words):
        if value >> 248 != 0x06:
            continue
        record = value & ((1 << 128) - 1)
        assert words[k - 1] == (0x05 << 248) | record
        if record >> 127:
            continue
        prim = Primitive.from_record(record)
        if all(getattr(prim, key) == want for key, want in fields.items()):
            loose = words[k + 1] & ALL_TILES if words[k + 1] >> 248 == 0x07 else 0
            found.append(((value >> 128) & ALL_TILES, loose))
    return found


def case_reads(name, addr):
    return [value & 0xFFFFFFFF for value in case_words(name)
            if value >> 248 == 0x02 and (value >> 32) & 0xFFF == addr]


def test_cull_less_case_at_the_boundary():
    # Tile (4, 2) flat at 0x400000 has quad_max 0x400. LESS culls from z0 = 0x4000100.
    for func, z0, bit in ((LESS, 0x40000FF, 1), (LESS, 0x4000100, 0), (LESS, 0x4000101, 0),
                          (LEQUAL, 0x40000FF, 1), (LEQUAL, 0x4000100, 1), (LEQUAL, 0x4000101, 0)):
        assert case_outputs("cull_less", func=func, x0=4, y0=2, z0=z0, dzdx=0) == [(bit, 0)]


def test_cull_rounding_case_tile_min():
    # Tile (8, 9) flat at 0x4000FF under GREATER: tile_min 0x4000, culled up to z0 = 0x3FFFF00.
    # Tile (10, 9) flat at 0x400100: tile_min 0x4001, culled up to z0 = 0x4000F00.
    assert case_outputs("cull_rounding", func=GREATER, x0=8, y0=9, z0=0x3FFFF00) == [(0, 0)]
    assert case_outputs("cull_rounding", func=GREATER, x0=8, y0=9, z0=0x3FFFF01) == [(1, 0)]
    assert case_outputs("cull_rounding", func=GREATER, x0=10, y0=9, z0=0x4000F00) == [(0, 0)]
    assert case_outputs("cull_rounding", func=GREATER, x0=10, y0=9, z0=0x4000F01) == [(1, 0)]


def test_bbox_case_masks():
    # Parity 0: (1, 0) is the other unit's, 9 x 2 is not tested, and the 8 x 8 at the
    # foreign origin (1, 1) has own columns 2, 4, 6, 8 at bits 1, 3, 5, 7 of each row.
    assert case_outputs("bbox_parity0", x0=1, y0=0, x1=1, y1=0) == [(0, 0)]
    assert case_outputs("bbox_parity0", x0=3, y0=1, x1=3, y1=1) == [(0, 0)]
    assert case_outputs("bbox_parity0", x0=0, y0=0, x1=8, y1=1) == [(ALL_TILES, 0)]
    (mask_88, loose), = case_outputs("bbox_parity0", x0=1, y0=1, x1=8, y1=8)
    assert loose == 0 and mask_88 & 0x5555555555555555 == 0
    assert case_reads("bbox_parity0", REG_ERROR) == [0, ERROR_BBOX, 0, ERROR_BBOX]


def test_flags_case_always_before_less():
    # LESS tile (4, 4) at 0x4CCCCC. Once an ALWAYS primitive at 0xCCCCCC has written
    # depth, the LESS primitive at 0x800000 behind the summary must survive.
    plain = case_outputs("flags", func=LESS, x0=4, y0=4, z0=16 * 0x800000, depth_write=False)
    assert (0, 0) in plain and (1, 0) in plain
    always = case_outputs("flags", func=ALWAYS, x0=4, y0=4, z0=16 * 0xCCCCCC, depth_write=True)
    assert always == [(1, 0)]


def test_stale_case_errors():
    assert case_reads("stale", REG_ERROR) == [ERROR_STALE, 0, 0]
    assert case_reads("stale", REG_RELOADS) == [3, 5]


def test_race_case_leaves_racing_bits_open():
    outputs = [loose for name in ("race", "workload") for _, loose in case_outputs(name)]
    assert sum(1 for loose in outputs if loose) > 500


def test_held_beats_keep_a_reload_in_flight():
    case = gen_cases.CaseWriter("probe", "probe", 1)
    case.start()
    case.reload(4, 4, TilePattern(0x100000))
    case.barrier()
    case.announce(4, 4)
    case.hold()
    case.barrier()
    case.prim(LESS, 4, 4, z0=16 * 0x400000)
    with pytest.raises(gen_cases.HazardError):
        case.data(TilePattern(0x100000))
    case.release()
    case.data(TilePattern(0x100000))
    words = [int(line, 16) for line in case.text().splitlines()[2:]]
    ops = [value >> 248 for value in words]
    assert ops.index(0x0A) < ops.index(0x0B) < len(ops) - 1 - ops[::-1].index(0x04)
    held = [value for value in words if value >> 248 == 0x06]
    assert [(value >> 128) & ALL_TILES for value in held] == [1]


def test_stale_hold_case():
    # Both held reloads are discarded. The primitive on (12, 24) behind the summary survives
    # after the sixteenth EPOCH, and culls once the same data is announced in time.
    assert case_reads("stale_hold", REG_ERROR) == [ERROR_STALE, ERROR_STALE]
    assert case_reads("stale_hold", REG_RELOADS) == [0, 2]
    first = case_outputs("stale_hold", func=LESS, x0=12, y0=24, x1=12, y1=24)
    assert first == [(1, 0), (0, 0)]
    both = case_outputs("stale_hold", func=LESS, x0=12, y0=24, x1=14, y1=24)
    assert both == [(0b101, 0), (0b101, 0), (0b001, 0)]


def test_window_order_case():
    # In each segment the LESS primitives ahead of the last EPOCH survive and the one
    # behind it culls.
    segments = [[]]
    for value in case_words("window_order"):
        if value >> 248 == 0x08:
            segments.append([])
        elif value >> 248 == 0x06:
            segments[-1].append(value)
    checked = 0
    for outputs in segments:
        kinds = [value >> 127 & 1 for value in outputs]
        if 1 not in kinds or len(outputs) < 3:
            continue
        split = len(kinds) - 1 - kinds[::-1].index(1)
        for k, value in enumerate(outputs):
            prim = Primitive.from_record(value & ((1 << 128) - 1))
            if kinds[k] or prim.func != LESS:
                continue
            assert (value >> 128) & ALL_TILES == (0x505 if k < split else 0)
            checked += 1
    assert checked == 20


def test_tracker_case():
    # The held tile (42, 21) survives in all 16 entries, its twelve neighbours cull, and so
    # does the same tile while the foreign (43, 21) is held. Likewise (84, 42).
    assert case_outputs("tracker", x0=42, y0=21) == [(1, 0)] * 16 + [(0, 0)] * 16
    assert case_outputs("tracker", x0=84, y0=42) == [(1, 0)] * 16
    for x, y in ((40, 21), (106, 21), (42, 20), (42, 53), (86, 42), (20, 42), (84, 43), (84, 10)):
        assert case_outputs("tracker", x0=x, y0=y) == [(0, 0)] * 16
    assert case_reads("tracker", REG_ERROR) == [ERROR_FOREIGN]
    assert case_reads("tracker", REG_RELOADS) == [26 + 32]


def test_summary_macros_case():
    # Blocks at rows 6, 22, 54 and 38 share their banks and addresses. Each keeps its own
    # outcome when the next block is written: the shallow ones cull, the deep ones survive.
    for y0, mask in ((6, 0), (22, 0x505), (54, 0), (38, 0x505)):
        assert case_outputs("summary_macros", x0=20, y0=y0, x1=22, y1=y0 + 1) == [(mask, 0)] * 3


def test_dw_pass_case():
    # Under DW_PASS the depth-writing LESS box over the shallow tiles keeps both own
    # tiles in each row, and the plain one beside it is culled. Clear, both are culled.
    writing = case_outputs("dw_pass", func=LESS, x0=41, y0=10, x1=43, y1=11, depth_write=True, no_cull=False)
    assert writing == [(0, 0)] + [(0x505, 0)] * 3
    toggled = case_outputs("dw_pass", func=LESS, x0=40, y0=10, x1=44, y1=11, depth_write=True)
    assert toggled == [(0xA0A, 0), (0, 0)] * 3
    plain = case_outputs("dw_pass", func=LEQUAL, x0=41, y0=10, x1=43, y1=11)
    assert plain == [(0, 0)] * 6
    ctrl = case_reads("dw_pass", REG_CTRL)
    assert ctrl == [CTRL_ENABLE | CTRL_PARITY | CTRL_DW_PASS,
                    CTRL_ENABLE | CTRL_PARITY | CTRL_DW_PASS | CTRL_CULL_OFF,
                    CTRL_ENABLE | CTRL_PARITY | CTRL_CULL_OFF, CTRL_ENABLE | CTRL_PARITY]
    # 32 tests in the first sweep, 20 in the second with the two depth writers exempted
    assert case_reads("dw_pass", REG_TESTS)[:2] == [32, 52]
    assert case_reads("registers", REG_ID) == [0x48495A02, 0x48495A02]
