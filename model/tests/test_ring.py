"""Record ring and its sizes"""

import pytest

from spec_tables import SPECIFICATION
from tsd_model import ring
from tsd_model.blocks import Block, block_words
from tsd_model.ring import ring_rule_accepts, slot_address

RING_BASE = 62_208_000
SLOTS = 113
VERSION_ONE_SLOTS = 140
VERSION_ONE_SLOT_BYTES = 34_816
SHARED_K = (0, 2_345, 4_102)


def version_one_address(k):
    return RING_BASE + (k % VERSION_ONE_SLOTS) * VERSION_ONE_SLOT_BYTES


def header_of(k):
    block = Block(channel=1, frame_number=k + 1, red_threshold=64, blue_threshold=64,
                  red_hue_centre=252, blue_hue_centre=170, timestamp=0x1000)
    return block_words(block, k)[:8]


def stated(phrase):
    with open(SPECIFICATION, encoding="utf-8") as handle:
        text = " ".join(handle.read().split())
    assert phrase in text, f"the specification no longer states {phrase!r}"


# Ring rule

def test_version_one_and_two_slots_coincide(report):
    period = VERSION_ONE_SLOTS * SLOTS
    shared = [k for k in range(period) if slot_address(k) == version_one_address(k)]
    report(f"  slots shared within {period} blocks at k = {shared}")

    stated("21 x 34,816 = 17 x 43,008")
    assert 21 * VERSION_ONE_SLOT_BYTES == 17 * 43_008
    assert set(SHARED_K) <= set(shared)
    assert len(shared) == 7 and 1 not in shared


@pytest.mark.parametrize("k", SHARED_K)
def test_ring_rule_checks_the_version(k):
    header = header_of(k)
    assert header[0] >> 8 & 0xFF == 2
    assert ring_rule_accepts(header, k, k + 1, version=2)
    assert not ring_rule_accepts(header, k, k + 1, version=1)


@pytest.mark.parametrize("k", SHARED_K)
def test_ring_rule_discards_reused_and_abandoned_slots(k):
    header = header_of(k)

    # Check the sequence word against the next and the previous owner of the slot
    assert not ring_rule_accepts(header_of(k + SLOTS), k, k + 1, version=2)
    if k >= SLOTS:
        assert not ring_rule_accepts(header_of(k - SLOTS), k, k + 1, version=2)
    assert not ring_rule_accepts(header_of(k + 1), k, k + 1, version=2)

    # Check the reserved count at its limit and one past it
    assert ring_rule_accepts(header, k, k + SLOTS, version=2)
    assert not ring_rule_accepts(header, k, k + SLOTS + 1, version=2)

    damaged = [header[0] ^ 1 << 16] + header[1:]
    assert not ring_rule_accepts(damaged, k, k + 1, version=2)


# Derived sizes

def test_block_fits_in_21_sdram_rows():
    stated("32 + 1,024 x 40 = 40,992 bytes")
    assert ring.MAX_BLOCK_BYTES == 32 + 1024 * 40 == 40_992
    assert 20 * 2048 < 40_992 <= 21 * 2048 == ring.RING_SLOT_BYTES == 43_008


def test_113_slots_fit_after_the_frame_slots():
    stated("113 slots of 43,008 bytes")
    assert ring.RING_BASE == RING_BASE == 10 * 6_220_800
    assert ring.RING_SLOTS == SLOTS
    assert RING_BASE + SLOTS * 43_008 <= 64 << 20 < RING_BASE + (SLOTS + 1) * 43_008
    assert ring.RING_END == 67_067_904


def test_record_drain_takes_1_44_ms_beside_replay():
    stated("85.6 MB/s is left for records")
    stated("122,976 bytes of their blocks are written within 1.44 ms")
    left = 280 - 222.75 * 1920 / 2200
    assert round(left, 1) == 85.6
    assert 3 * 40_992 == 122_976
    assert round(122_976 / 85.6e6 * 1e3, 2) == 1.44


def test_bridge_timeout_is_above_the_deadline():
    stated("131,072 ``usb_clk`` cycles (2.18 ms)")
    timeout_ms = 131_072 / 60e6 * 1e3
    assert round(timeout_ms, 2) == 2.18
    assert timeout_ms > 2.0 > 1.50
