"""Hue and saturation sums"""

from collections import Counter

import numpy as np
import pytest

import masks
import reference
from spec_tables import record_fields
from tsd_model.blocks import block_words
from tsd_model.classes import RED_DEFAULT, ClassConfig, Window, gray, hue_centre, weight
from tsd_model.hsv import rgb_to_hsv
from tsd_model.labeler import label_frame
from tsd_model.pipeline import Channel

HEADER_WORDS = 8
RECORD_WORDS = 10
WRAPPED_RED = ClassConfig(Window(240, 8, 16, 64), RED_DEFAULT.sat, RED_DEFAULT.val, 70)
NARROW_BLUE = ClassConfig(Window(150, 185, 16, 16), RED_DEFAULT.sat, RED_DEFAULT.val, 90)


def colours_with_hue(hue, cfg, count=1):
    """RGB triples of exactly this hue that pass the class weights, with distinct saturations."""
    levels = np.arange(0, 256, dtype=np.int64)
    r, g, b = (plane.ravel() for plane in np.meshgrid(levels[160::5], levels, levels[::3], indexing="ij"))
    for order in ((r, g, b), (g, r, b), (b, g, r), (r, b, g), (g, b, r), (b, r, g)):
        h, s, v = rgb_to_hsv(*order)
        passing = np.flatnonzero((h == hue) & (gray(h, s, v, cfg) > cfg.threshold_default))
        if passing.size == 0:
            continue
        _, first = np.unique(s[passing], return_index=True)
        if first.size >= count:
            return [tuple(int(plane[i]) for plane in order) for i in passing[first[-count:]]]
    raise LookupError(f"no {count} colours of hue {hue} pass the class weights")


def sign_extend(value, width):
    return value - (1 << width) if value >> (width - 1) & 1 else value


def decode_record(words):
    packed = sum(word << (32 * i) for i, word in enumerate(words))
    fields = {}
    for name, low, width, _ in record_fields():
        fields[name] = (packed >> low) & ((1 << width) - 1)
    fields["sum_dh"] = sign_extend(fields["sum_dh"], 29)
    return packed, fields


# Region across hue zero

def test_wrapped_red_region_sums_offsets_from_the_plateau_centre(report):
    window = WRAPPED_RED.hue
    centre = hue_centre(window)

    # Find where the ramps reach zero, to show that they would move the centre
    table = weight(np.arange(256), window, True)
    low_zero = next((window.lo - n) % 256 for n in range(1, 256) if table[(window.lo - n) % 256] == 0)
    high_zero = next((window.hi + n) % 256 for n in range(1, 256) if table[(window.hi + n) % 256] == 0)
    ramp_centre = reference.plateau_centre(low_zero, high_zero)
    report(f"  plateau centre {centre}, centre between the ramp zeros {low_zero} and {high_zero}: {ramp_centre}")
    assert centre == reference.plateau_centre(window.lo, window.hi) == 252
    assert (low_zero, high_zero, ramp_centre) == (224, 12, 246)

    # Paint the left half at H = 250 and the right half at H = 6
    (left,), (right,) = colours_with_hue(250, WRAPPED_RED), colours_with_hue(6, WRAPPED_RED)
    report(f"  rgb {left} has H 250, rgb {right} has H 6")
    rgb = np.zeros((12, 24, 3), dtype=np.uint8)
    rgb[2:10, 4:12] = left
    rgb[2:10, 12:20] = right
    result = Channel(1, WRAPPED_RED, NARROW_BLUE).process_frame(rgb)

    (_, record), = result.label_results[0].records
    half = 8 * 8
    assert record.count == 2 * half
    assert record.sum_dh == half * -2 + half * 10 == 512
    saturation = [reference.hsv_scalar(*colour)[1] for colour in (left, right)]
    assert record.sum_s == half * sum(saturation)

    # Compare the mean offset with a plain mean of the hues
    h, _, _ = rgb_to_hsv(rgb[..., 0], rgb[..., 1], rgb[..., 2])
    plain_mean = h[result.masks[0]].astype(np.int64).mean()
    report(f"  mean dH {record.sum_dh / record.count}, plain hue mean {plain_mean}")
    assert record.sum_dh == 4 * record.count
    assert abs(plain_mean - 128) < 1
    assert (centre + record.sum_dh // record.count) % 256 == 0

    # Read the centre and the sum back from the block
    words = block_words(result.block, 0)
    assert (words[4] >> 16) & 0xFF == 252
    assert words[HEADER_WORDS + 9] == 512 and words[HEADER_WORDS + 8] == record.sum_s


# Merges

def random_colour(shape, seed):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 256, shape), rng.integers(-128, 128, shape)


def random_mask(width, height, fill, seed):
    return np.random.default_rng(seed).random((height, width)) < fill


MERGE_MASKS = {
    "notch_0": lambda: masks.notch(200, 6, 0),
    "notch_1": lambda: masks.notch(200, 6, 1),
    "two_region_start": lambda: masks.two_region_start(200, 5, 1),
    "two_region_start_mirror": lambda: masks.two_region_start(200, 5, 2, mirror=True),
    "comb_0": lambda: masks.comb(200, 8, 0),
    "comb_3": lambda: masks.comb(200, 12, 3),
    "columns_0": lambda: masks.columns(200, 6, 0),
    "columns_1": lambda: masks.columns(200, 6, 1),
    "successive_merges_0": lambda: masks.successive_merges(1920, 6, 0),
    "successive_merges_1": lambda: masks.successive_merges(1920, 8, 1),
    "random_64x16": lambda: random_mask(64, 16, 0.55, 7),
    "random_320x24": lambda: random_mask(320, 24, 0.6, 8),
}


@pytest.mark.parametrize("name", sorted(MERGE_MASKS))
def test_colour_sums_follow_merges(name, report):
    mask = MERGE_MASKS[name]()
    saturation, offset = random_colour(mask.shape, sorted(MERGE_MASKS).index(name))
    result = label_frame(mask, 1, 2, offset, saturation)
    report(f"  {name}: {len(result.records)} regions after {sum(result.merges_per_row)} merges")

    assert not result.overflow
    assert sum(result.merges_per_row) > 0
    want = reference.flood_fill_colour_sums(mask, saturation, offset)
    assert Counter(reference.record_colour_sums(result)) == Counter(want)


@pytest.mark.parametrize("offset", [0, 1])
def test_dropped_runs_add_to_no_colour_sum(offset):
    # The columns from x = offset + 1024 on find no label in every row but the last
    mask = masks.columns(1920, 8, offset)
    dropped = np.zeros_like(mask)
    dropped[:7, offset + 1024::2] = True
    saturation, hue_offset = random_colour(mask.shape, 40 + offset)
    result = label_frame(mask, 0, 0, hue_offset, saturation)

    assert result.overflow and result.dropped_runs == 448 * 7
    (_, record), = result.records
    (moments, sum_s, sum_dh), = reference.flood_fill_colour_sums(mask & ~dropped, saturation, hue_offset)
    assert (record.sum_s, record.sum_dh) == (sum_s, sum_dh)
    assert record.sum_s != int(saturation[mask].sum())


# Blocks

def two_class_frame():
    rng = np.random.default_rng(23)
    rgb = np.zeros((24, 64, 3), dtype=np.uint8)
    red_below = colours_with_hue(250, WRAPPED_RED, 3)
    red_across = colours_with_hue(250, WRAPPED_RED, 2) + colours_with_hue(6, WRAPPED_RED, 2)
    blue = [colour for hue in (152, 160, 175, 185) for colour in colours_with_hue(hue, NARROW_BLUE, 2)]

    # Paint two red regions and one blue ring, each pixel from its palette
    for (y0, y1, x0, x1), palette in (((2, 10, 2, 20), red_below), ((14, 22, 4, 28), red_across)):
        picks = rng.integers(0, len(palette), (y1 - y0, x1 - x0))
        rgb[y0:y1, x0:x1] = np.asarray(palette, dtype=np.uint8)[picks]
    ring = np.zeros((24, 64), dtype=bool)
    ring[3:21, 36:60] = True
    ring[7:17, 41:55] = False
    rgb[ring] = np.asarray(blue, dtype=np.uint8)[rng.integers(0, len(blue), int(ring.sum()))]
    return rgb


def test_block_of_both_classes_layout(report):
    rgb = two_class_frame()
    result = Channel(2, WRAPPED_RED, NARROW_BLUE).process_frame(rgb)
    words = block_words(result.block, 77)
    red_count, blue_count = (len(labels.records) for labels in result.label_results)
    report(f"  {red_count} red and {blue_count} blue records, {len(words)} words")

    # Check the header
    assert (red_count, blue_count) == (2, 1)
    assert len(words) == HEADER_WORDS + RECORD_WORDS * (red_count + blue_count)
    assert words[0] == 0x5453 << 16 | 2 << 8 | 2
    assert words[4] == 70 | 90 << 8 | 252 << 16 | 167 << 24
    assert words[5] == red_count | blue_count << 16
    assert words[7] == 77

    # Decode every record from its ten words and compare with the reference sums
    h, s, _ = reference.hsv_vector(rgb[..., 0], rgb[..., 1], rgb[..., 2])
    decoded = []
    for index in range(red_count + blue_count):
        first = HEADER_WORDS + RECORD_WORDS * index
        record_words = words[first:first + RECORD_WORDS]
        packed, fields = decode_record(record_words)
        assert record_words[8] >> 29 == 0 and record_words[9] >> 29 == 0
        assert (packed >> 285) & 7 == 0 and packed >> 317 == 0
        assert record_words[8] == fields["sum_s"]
        assert sign_extend(record_words[9] & 0x1FFFFFFF, 29) == fields["sum_dh"]
        assert (record_words[9] >> 28 & 1) == (fields["sum_dh"] < 0)
        assert fields["flags"] == 1 | (index >= red_count) << 1 | 2 << 2
        decoded.append(fields)

    for class_index, (cfg, records) in enumerate(((WRAPPED_RED, decoded[:red_count]),
                                                   (NARROW_BLUE, decoded[red_count:]))):
        mask = reference.gray_of_rgb(rgb, cfg) > cfg.threshold_default
        offset = reference.hue_offset_bytes(h, reference.plateau_centre(cfg.hue.lo, cfg.hue.hi))
        want = reference.flood_fill_colour_sums(mask, s, offset)
        got = [(tuple(fields[name] for name in reference.MOMENT_FIELDS), fields["sum_s"], fields["sum_dh"])
               for fields in records]
        assert Counter(got) == Counter(want), f"class {class_index}"

    signs = {fields["sum_dh"] < 0 for fields in decoded}
    assert signs == {True, False}, "the block must hold sums of both signs"
