import random

import pytest

from depth_merge_model import (
    ALWAYS, EQUAL, GEQUAL, GREATER, LEQUAL, LESS, NEVER, NOTEQUAL, WORDS,
    DepthMergeModel, ModelError, nop, packet, quad, sample_location, set_clear,
    set_compare, tile_close, tile_open, tile_sample,
)

FULL = 0xFFFF


def last_mask(model, port=0):
    return model.pass_masks[port][-1][1]


def test_reset_state_is_a_cleared_tile():
    model = DepthMergeModel()
    model.step(quad(0, 0, FULL, 0xFFFFFE, tag=1))
    model.step(quad(1, 0, FULL, 0xFFFFFF, tag=1))
    assert model.masks(0) == [FULL, 0]


def test_storage_map_is_one_to_one():
    seen = set()
    for x in range(16):
        for y in range(16):
            for sample in range(16):
                seen.add(sample_location(x, y, sample))
    assert len(seen) == 8 * WORDS * 2


@pytest.mark.parametrize("function, expected", [
    (NEVER, 0b000), (LESS, 0b001), (EQUAL, 0b010), (LEQUAL, 0b011),
    (GREATER, 0b100), (NOTEQUAL, 0b101), (GEQUAL, 0b110), (ALWAYS, 0b111),
])
def test_compare_functions(function, expected):
    model = DepthMergeModel()
    model.step(set_clear(0x800000), tile_open(0))
    model.step(set_compare(function, write_enable=False))
    depths = [0x7FFFFF, 0x800000, 0x800001] + [0] * 13
    model.step(quad(5, 9, 0b111, depths))
    assert last_mask(model) == expected


def plan_partial_cover_case():
    model = DepthMergeModel()
    model.step(quad(2, 0, FULL, 0x100000))
    model.step(tile_open(0))
    model.step(quad(2, 0, 0x0001, 0x800000))
    model.step(quad(2, 0, 0x0002, 0x800000))
    return model


def test_partial_cover_on_cleared_tile_compares_with_clear_value():
    model = plan_partial_cover_case()
    assert model.masks(0)[-1] == 0x0002


# The stale-contents outcome of the plan before valid bits were added, kept
# to show that the expectation is really checked.
@pytest.mark.xfail(strict=True, reason="expects the stale word contents")
def test_partial_cover_wrong_expectation():
    model = plan_partial_cover_case()
    assert model.masks(0)[-1] == 0


def test_port_order_within_one_edge():
    model = DepthMergeModel()
    model.step(quad(3, 3, 1, 0x500000), quad(3, 3, 1, 0x300000))
    model.step(quad(3, 3, 1, 0x200000), quad(3, 3, 1, 0x250000))
    assert model.masks(0) == [1, 1]
    assert model.masks(1) == [1, 0]

    model.step(set_compare(ALWAYS), quad(4, 4, 1, 0xFFFFFF))
    model.step(quad(4, 4, 1, 0xFFFFFF), set_compare(NEVER))
    assert model.masks(1)[-1] == 1
    assert model.masks(0)[-1] == 1


def test_write_enable_off_writes_nothing():
    model = DepthMergeModel()
    model.step(set_clear(0xABCDEF), tile_open(0))
    model.step(set_compare(LESS, write_enable=False))
    model.step(quad(0, 0, 1, 0x100000, tag=9))
    model.step(quad(0, 0, 1, 0x200000, tag=9))
    assert model.masks(0) == [1, 1]
    model.step(tile_close(4, flush=True))
    assert tile_sample(model.writeback_beats(), 0, 0, 0) == (0xABCDEF, 0)


def test_clear_value_is_latched_at_open():
    model = DepthMergeModel()
    model.step(tile_open(0), set_clear(0x000010))
    model.step(tile_close(0, flush=True), set_clear(0x000020))
    assert tile_sample(model.writeback_beats(), 7, 7, 3) == (0xFFFFFF, 0)
    model.step(tile_open(0))
    model.step(quad(7, 7, 1 << 3, 0x000015))
    assert model.masks(0)[-1] == 1 << 3


def test_flush_then_reload_restores_tile():
    model = DepthMergeModel()
    rng = random.Random(1)
    for _ in range(200):
        model.step(quad(rng.randrange(16), rng.randrange(16), rng.randrange(1 << 16),
                        [rng.randrange(1 << 24) for _ in range(16)], rng.randrange(256)))
    model.step(tile_close(9, flush=True))
    saved = model.writeback_beats()
    assert len(saved) == WORDS

    for beat in saved:
        model.offer_reload(beat)
    model.step(set_compare(EQUAL, write_enable=False), tile_open(9, reload=True))
    model.step(tile_close(10, flush=True))
    assert model.writeback_beats()[WORDS:] == saved
    assert model.slices[3].store[10] == model.slices[3].store[9]


def test_reload_words_write_whatever_the_compare_function():
    model = DepthMergeModel()
    model.step(tile_close(1, flush=True))
    for word in range(WORDS):
        model.offer_reload(0x0012345601234567 * (word % 3 + 1))
    model.step(set_compare(NEVER, write_enable=False), tile_open(1, reload=True))
    model.step(set_compare(EQUAL, write_enable=False))
    model.step(quad(0, 0, 0x0003, 0x234567))
    assert last_mask(model) == 0x0001


def test_reload_of_unwritten_slot_is_refused():
    model = DepthMergeModel()
    with pytest.raises(ModelError):
        model.step(tile_open(2, reload=True))


def test_reset_drops_state_but_not_the_reset_values():
    model = DepthMergeModel()
    model.step(set_compare(GREATER, write_enable=False), set_clear(0x10))
    model.step(tile_open(0), tile_close(5, flush=True))
    model.reset()
    assert model.function == LESS and model.write_enable
    model.step(quad(0, 0, FULL, 0xFFFFFE))
    assert model.masks(0) == [FULL]
    with pytest.raises(ModelError):
        model.step(tile_open(5, reload=True))


def test_unused_opcodes_have_no_effect():
    model = DepthMergeModel()
    model.step(packet(5, (1 << 48) | 0x123), packet(6, 0))
    model.step(packet(11, 0x3FFFF), nop())
    model.step(quad(0, 0, FULL, 0xFFFFFE))
    assert model.masks(0) == [FULL]


def test_coarse_reject_matches_full_test():
    model = DepthMergeModel()
    model.step(set_clear(0x400000), tile_open(0))
    for function in (LESS, LEQUAL, GREATER, GEQUAL):
        model.step(set_compare(function))
        model.step(quad(1, 1, FULL, 0x900000 if function in (LESS, LEQUAL) else 0x100000))
        assert last_mask(model) == 0
    assert model.coarse_rejects == 4


def test_latency_follows_issue_cycles():
    model = DepthMergeModel()
    model.step(set_clear(0x400000), tile_open(0))
    model.step(quad(0, 0, FULL, 0x100000))
    model.step(quad(0, 0, 0x00F0, 0x100000))
    model.step(quad(0, 0, 0x0000, 0x100000))
    model.step(quad(1, 0, 0x0101, 0x500000))
    assert [model.latency(0, index) for index in range(4)] == [7, 6, 6, 6]
    assert model.coarse_rejects == 1
