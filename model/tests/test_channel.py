"""Channel on short generated frames"""

from collections import Counter

import numpy as np
import pytest

import masks
import reference
import scenes
from tsd_model.blocks import Block, block_words
from tsd_model.classes import BLUE_DEFAULT, RED_DEFAULT
from tsd_model.labeler import record_to_int
from tsd_model.pipeline import Channel
from tsd_model.ring import pack_frame, slot_address, unpack_frame

CONFIGS = (RED_DEFAULT, BLUE_DEFAULT)
DEFAULTS = tuple(cfg.threshold_default for cfg in CONFIGS)
CENTRES = (252, 170)
RECORD_WORDS = 10


def expected_frame(rgb, thresholds):
    """Gray, histogram, mask, next threshold, S and dH of each class from the reference."""
    h, s, _ = reference.hsv_vector(rgb[..., 0], rgb[..., 1], rgb[..., 2])
    classes = []
    for cfg, threshold in zip(CONFIGS, thresholds):
        gray = reference.gray_of_rgb(rgb, cfg)
        hist = np.bincount(gray.ravel(), minlength=256)
        classes.append({
            "hist": hist,
            "mask": gray > threshold,
            "next": reference.otsu_reference(hist.tolist(), threshold),
            "saturation": s,
            "hue_offset": reference.hue_offset_bytes(h, reference.plateau_centre(cfg.hue.lo, cfg.hue.hi)),
        })
    return classes


def check_result(result, rgb, thresholds, channel_index):
    assert tuple(result.thresholds_used) == tuple(thresholds)
    classes = expected_frame(rgb, thresholds)
    for k, want in enumerate(classes):
        assert (np.asarray(result.histograms[k]) == want["hist"]).all(), f"class {k} histogram"
        assert (np.asarray(result.masks[k]) == want["mask"]).all(), f"class {k} mask"
        assert result.next_thresholds[k] == want["next"], f"class {k} next threshold"
        labels = result.label_results[k]
        assert not labels.overflow
        assert Counter(reference.model_regions(labels)) == Counter(reference.flood_fill_regions(want["mask"]))
        colours = reference.flood_fill_colour_sums(want["mask"], want["saturation"], want["hue_offset"])
        assert Counter(reference.record_colour_sums(labels)) == Counter(colours), f"class {k} colour sums"
    check_block(result, channel_index)
    return tuple(want["next"] for want in classes)


def check_block(result, channel_index, sequence=5):
    red, blue = result.label_results
    words = list(block_words(result.block, sequence))
    assert len(words) == 8 + RECORD_WORDS * (len(red.records) + len(blue.records))

    # The model cannot know the cycle count, so it leaves the timestamp open
    # unless the block carries one
    timestamp = result.block.timestamp
    assert words[2] == (None if timestamp is None else timestamp & 0xFFFFFFFF)
    assert all(0 <= word <= 0xFFFFFFFF for n, word in enumerate(words) if n != 2)

    # Check the header fields word by word
    assert words[0] == (0x5453 << 16) | (2 << 8) | channel_index
    assert words[1] == result.frame_number
    status = (int(result.source_replay) | int(red.overflow) << 1 | int(blue.overflow) << 2
              | min(result.skipped_before, 255) << 8 | min(result.lost_before, 255) << 16)
    assert words[3] == status
    assert words[4] == (result.thresholds_used[0] | result.thresholds_used[1] << 8
                        | CENTRES[0] << 16 | CENTRES[1] << 24)
    assert words[5] == len(red.records) | len(blue.records) << 16
    assert words[6] == min(red.dropped_runs, 0xFFFF) | min(blue.dropped_runs, 0xFFFF) << 16
    assert words[7] == sequence

    # Check red then blue records with valid, class and channel flags
    position = 8
    for class_index, labels in enumerate((red, blue)):
        for _, record in labels.records:
            packed = sum(word << (32 * i) for i, word in enumerate(words[position:position + RECORD_WORDS]))
            moments = record_to_int(record) & ((1 << 249) - 1)
            assert packed & ((1 << 249) - 1) == moments
            assert (packed >> 249) & 0x7F == 1 | class_index << 1 | channel_index << 2
            assert (packed >> 256) & ((1 << 29) - 1) == record.sum_s
            assert (packed >> 288) & ((1 << 29) - 1) == record.sum_dh & ((1 << 29) - 1)
            assert (packed >> 285) & 7 == 0 and packed >> 317 == 0
            position += RECORD_WORDS


@pytest.mark.parametrize("scene", ["city_day", "forest_road", "cluttered"])
def test_thresholds_follow_the_previous_frame(scene, report):
    channel = Channel(2, RED_DEFAULT, BLUE_DEFAULT)
    thresholds = DEFAULTS
    numbers = []
    for index in range(3):
        rgb = scenes.make_frame(scene, 128, 32, index)
        result = channel.process_frame(rgb)
        next_thresholds = check_result(result, rgb, thresholds, 2)
        report(f"  {scene} frame {index}: thresholds used {thresholds}, next {next_thresholds}, "
               f"regions {[len(labels.records) for labels in result.label_results]}")
        numbers.append(result.frame_number)
        thresholds = next_thresholds
    assert numbers == [numbers[0], numbers[0] + 1, numbers[0] + 2]


def test_loss_and_source_switch_restore_defaults():
    channel = Channel(1, RED_DEFAULT, BLUE_DEFAULT)
    first = scenes.make_frame("blue_sky", 64, 16, 0)
    second = scenes.make_frame("blue_sky", 64, 16, 1)

    result = channel.process_frame(first)
    learned = check_result(result, first, DEFAULTS, 1)
    assert learned != DEFAULTS
    number = result.frame_number

    # Count the lost frame as started, and report it in the next block only
    channel.lose_frame()
    result = channel.process_frame(second)
    assert result.lost_before == 1 and result.frame_number == number + 2
    learned = check_result(result, second, DEFAULTS, 1)

    result = channel.process_frame(first)
    assert result.lost_before == 0 and result.frame_number == number + 3
    check_result(result, first, learned, 1)

    channel.switch_source()
    check_result(channel.process_frame(second), second, DEFAULTS, 1)


def test_pure_colour_masks_pass_unchanged():
    channel = Channel(0, RED_DEFAULT, BLUE_DEFAULT)
    red_mask = masks.two_region_start(64, 8, 1)
    blue_mask = masks.notch(64, 8, 0)
    rgb = masks.rgb_from_mask(red_mask, "red") | masks.rgb_from_mask(blue_mask & ~red_mask, "blue")
    thresholds = DEFAULTS
    for _ in range(2):
        result = channel.process_frame(rgb)
        thresholds = check_result(result, rgb, thresholds, 0)
        assert (np.asarray(result.masks[0]) == red_mask).all()
        assert (np.asarray(result.masks[1]) == (blue_mask & ~red_mask)).all()


def test_header_fields_saturate():
    block = Block(channel=3, frame_number=0x1234_5678, source_replay=True, skipped=300, lost=256,
                  red_threshold=7, blue_threshold=250, red_hue_centre=252, blue_hue_centre=170,
                  red_overflow=True, blue_overflow=False,
                  red_dropped=70000, blue_dropped=65535, timestamp=0x9ABC_DEF0)
    words = list(block_words(block, 0xFFFF_FFFF))

    assert words == [
        (0x5453 << 16) | (2 << 8) | 3,
        0x1234_5678,
        0x9ABC_DEF0,
        1 | 1 << 1 | 255 << 8 | 255 << 16,
        7 | 250 << 8 | 252 << 16 | 170 << 24,
        0,
        0xFFFF | 0xFFFF << 16,
        0xFFFF_FFFF,
    ]


@pytest.mark.parametrize("k", [0, 1, 112, 113, 114, 225, 226, 12345, 0xFFFF_FFFF])
def test_ring_slot_addresses(k):
    address = slot_address(k)
    assert address == 62_208_000 + (k % 113) * 43_008
    assert address + 40_992 <= 67_067_904


def test_frame_slot_packing():
    rgb = scenes.make_frame("cluttered", 64, 16, 2)
    data = pack_frame(rgb)
    assert len(data) == 64 * 16 * 3
    flat = rgb.reshape(-1, 3)
    for p in (0, 1, 63, 64, 1023):
        assert tuple(data[3 * p:3 * p + 3]) == (flat[p, 2], flat[p, 1], flat[p, 0])
    assert (unpack_frame(data, 64, 16) == rgb).all()


def test_skipped_frame_updates_thresholds_without_a_block():
    channel = Channel(3, RED_DEFAULT, BLUE_DEFAULT)
    frames = [scenes.make_frame("dusk", 64, 16, index) for index in range(3)]

    first = channel.process_frame(frames[0])
    thresholds = check_result(first, frames[0], DEFAULTS, 3)

    # Label nothing in the skipped frame but still learn its thresholds
    skipped = channel.process_frame(frames[1], skipped=True)
    assert skipped.block is None
    assert tuple(skipped.thresholds_used) == thresholds
    thresholds = tuple(expected["next"] for expected in expected_frame(frames[1], thresholds))
    assert tuple(skipped.next_thresholds) == thresholds

    result = channel.process_frame(frames[2])
    assert result.skipped_before == 1 and result.frame_number == first.frame_number + 2
    check_result(result, frames[2], thresholds, 3)
