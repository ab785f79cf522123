"""Region labeler against the model"""

import os

import numpy as np
import pytest

import labeler_bench as bench
from labeler_bench import COLOR_KINDS, FrameCase, assign_banks

import masks
import scenes
from tsd_model.classes import BLUE_DEFAULT, RED_DEFAULT, Window, gray, hue_centre, weight_table
from tsd_model.hsv import rgb_to_hsv
from tsd_model.labeler import hue_offsets, label_frame
from tsd_model.otsu import otsu_threshold

FULL = os.environ.get("FULL") == "1"
SEED = int(os.environ.get("LABELER_SEED", "1"))
CHANNEL = 2
CLASS_INDEX = 1


def simulate(simulators, report, name, frames, channel=CHANNEL, class_index=CLASS_INDEX, **options):
    binary = simulators(channel, class_index)
    outcome = bench.run(binary, frames, name, channel, class_index, report=report, **options)
    return outcome


def assert_clean(outcome):
    assert outcome.frames > 0
    if outcome.problems:
        pytest.fail(f"{len(outcome.problems)} problems, first: " + "\n".join(outcome.problems[:5]), pytrace=False)


def with_gaps(name, mask, profiles, seed, **options):
    return [FrameCase(f"{name} {profile}", mask, gaps=profile, seed=seed + number, **options)
            for number, profile in enumerate(profiles)]


def random_mask(rng, width, height, fill, kind="pixels"):
    if kind == "pixels":
        return rng.random((height, width)) < fill

    # Blur a random field so that regions grow branches and holes
    field = rng.random((height + 6, width + 6))
    blurred = np.zeros((height, width))
    for dy in range(7):
        for dx in range(7):
            blurred += field[dy:dy + height, dx:dx + width]
    return blurred > np.quantile(blurred, 1.0 - fill)


def scene_masks(width, height, indices):
    """Yield the thresholded masks of every scene with the pixels' own hue offsets and saturations."""
    for name in sorted(scenes.SCENES):
        for index in indices:
            rgb = scenes.make_frame(name, width, height, index)
            hue, sat, val = rgb_to_hsv(rgb[..., 0], rgb[..., 1], rgb[..., 2])
            for color, cfg in (("red", RED_DEFAULT), ("blue", BLUE_DEFAULT)):
                level = gray(hue, sat, val, cfg)
                threshold = otsu_threshold(np.bincount(level.ravel(), minlength=256), cfg.threshold_default)
                colors = (hue_offsets(hue, hue_centre(cfg.hue)), sat.astype(np.int64))
                yield f"{name}[{index}] {color} T={threshold}", level > threshold, colors


def color_kind(number):
    return COLOR_KINDS[number % len(COLOR_KINDS)]


def region_sums(outcome, fid):
    """Return the decoded records that the RTL drained for one frame, by label."""
    assert fid in outcome.drained, f"frame {fid} was not drained"
    return {label: bench.record_fields(value) for label, value in outcome.drained[fid]}


def dots(width, height, offset=0):
    mask = np.zeros((height, width), dtype=bool)
    mask[0::2, offset::2] = True
    return mask


# Small masks at every pair alignment

def test_basic_masks(simulators, report):
    frames = []
    single = {
        "one pair, one row": np.array([[1, 0]]),
        "one pair, odd pixel": np.array([[0, 1]]),
        "one pair column": np.array([[1, 1], [0, 1], [1, 0], [1, 1], [0, 0], [1, 0]]),
        "two pairs, one row": np.array([[0, 1, 1, 0]]),
        "all zero": np.zeros((6, 32)),
        "all one": np.ones((6, 32)),
        "first row only": np.vstack([np.ones((1, 32)), np.zeros((5, 32))]),
        "last row only": np.vstack([np.zeros((5, 32)), np.ones((1, 32))]),
    }
    for name, mask in single.items():
        frames += with_gaps(name, mask.astype(bool), ("none", "heavy"), SEED)
    for kind in COLOR_KINDS:
        frames += with_gaps(f"all one, {kind} colors", np.ones((6, 32), dtype=bool), ("none",), SEED, colors=kind)

    # Diagonal contacts, each at every offset in a pair
    for x in range(1, 9):
        for step in (-1, 1):
            mask = np.zeros((4, 12), dtype=bool)
            mask[1, x] = True
            mask[2, x + step] = True
            mask[3, x] = True
            frames += with_gaps(f"diagonal x={x} step={step}", mask, ("none",), SEED)
            near = np.zeros((3, 12), dtype=bool)
            near[1, x] = True
            near[2, x + 2 * step] = True
            frames += with_gaps(f"gap of one x={x} step={step}", near, ("none",), SEED)

    # Single pixels at the frame edges
    for y, x in ((0, 0), (0, 31), (5, 0), (5, 31), (2, 15), (2, 16)):
        mask = np.zeros((6, 32), dtype=bool)
        mask[y, x] = True
        frames += with_gaps(f"pixel ({y}, {x})", mask, ("light",), SEED)

    assert_clean(simulate(simulators, report, "basic", assign_banks(frames)))


def test_pathological_alignments(simulators, report):
    profiles = ("none", "heavy", "light")
    frames = []
    for offset in range(8):
        for mirror in (False, True):
            for height in (3, 6):
                mask = masks.two_region_start(96, height, offset, mirror)
                frames += with_gaps(f"R1 two_region_start offset={offset} mirror={mirror}", mask, profiles[:2],
                                    SEED + offset)
    for offset in range(10):
        for height in (3, 5):
            frames += with_gaps(f"R2 notch offset={offset}", masks.notch(100, height, offset), profiles[:2],
                                SEED + offset)
    for offset in range(4):
        for height in (4, 9, 16):
            frames += with_gaps(f"R3 comb offset={offset}", masks.comb(64, height, offset), profiles[:2],
                                SEED + offset)
    for offset in range(50):
        for height in (5, 8):
            frames += with_gaps(f"S1 successive_merges offset={offset}", masks.successive_merges(150, height, offset),
                                profiles[:2], SEED + offset)
    for offset in (0, 1):
        # the disc's second run must start ahead of its first contact
        assert masks.late_contact_lead(320, 64, offset) >= 3
        for regions in (511, 512):
            mask = masks.late_contact_disc(320, 64, offset, regions)
            frames += with_gaps(f"R4 late_contact_disc offset={offset} regions={regions}", mask, profiles,
                                SEED + offset)
    for offset in (0, 1):
        frames += with_gaps(f"R5 columns offset={offset}", masks.columns(64, 8, offset), profiles[:2], SEED)
        frames += with_gaps(f"R5 checkerboard offset={offset}", masks.checkerboard(64, 8, offset), profiles[:2], SEED)

    assert_clean(simulate(simulators, report, "pathological", assign_banks(frames)))


def test_random_masks(simulators, report):
    rng = np.random.default_rng([SEED, 11])
    widths = (32, 64, 96, 160, 256, 320)
    heights = (1, 2, 5, 16, 33, 64)
    profiles = tuple(bench.GAP_PROFILES)
    per_fill = 200 if FULL else 12
    frames = []
    for fill in np.round(np.arange(0.1, 0.91, 0.1), 1):
        for number in range(per_fill):
            width = int(rng.choice(widths))
            height = int(rng.choice(heights))
            kind = "blobs" if number % 2 else "pixels"
            seed = int(rng.integers(1 << 30))
            mask = random_mask(np.random.default_rng(seed), width, height, fill, kind)
            frames.append(FrameCase(f"random {kind} fill={fill} mask_seed={seed}", mask,
                                    gaps=profiles[number % len(profiles)], seed=seed, colors=color_kind(number)))
        for number in range(6 if FULL else 0):
            seed = int(rng.integers(1 << 30))
            mask = random_mask(np.random.default_rng(seed), 1920, int(rng.choice((8, 24, 48))), fill,
                               ("pixels", "blobs")[number % 2])
            frames.append(FrameCase(f"random 1920 fill={fill} mask_seed={seed}", mask,
                                    gaps=profiles[number % len(profiles)], seed=seed, colors=color_kind(number)))
    assert_clean(simulate(simulators, report, "random", assign_banks(frames)))


def test_scene_masks(simulators, report):
    size = (640, 120) if FULL else (320, 48)
    indices = (0, 1, 2, 3) if FULL else (0, 1)
    profiles = tuple(bench.GAP_PROFILES)
    frames = []
    for number, (name, mask, colors) in enumerate(scene_masks(*size, indices)):
        frames.append(FrameCase(f"scene {name}", mask, gaps=profiles[number % len(profiles)], seed=SEED + number,
                                colors=colors))
    assert_clean(simulate(simulators, report, "scenes", assign_banks(frames)))


def test_overflow_masks(simulators, report):
    rng = np.random.default_rng([SEED, 12])
    frames = []
    frames += with_gaps("dots offset=0", dots(320, 64), ("none", "heavy"), SEED)
    frames += with_gaps("dots offset=1", dots(320, 64, 1), ("light",), SEED)
    for regions in (513, 700):
        frames += with_gaps(f"late_contact_disc regions={regions}", masks.late_contact_disc(320, 64, 0, regions),
                            ("none", "light"), SEED)
    frames += with_gaps("sparse random", random_mask(rng, 320, 64, 0.12), ("heavy",), SEED)
    frames += with_gaps("after overflow", random_mask(rng, 64, 16, 0.4), ("none",), SEED)
    for offset in (0, 1):
        frames += with_gaps(f"R5 columns 1920 offset={offset}", masks.columns(1920, 8, offset), ("none", "light"), SEED)
        frames += with_gaps(f"R5 checkerboard 1920 offset={offset}", masks.checkerboard(1920, 6, offset),
                            ("none", "light"), SEED)
        frames += with_gaps(f"R4 late_contact_disc 1920 regions=513 offset={offset}",
                            masks.late_contact_disc(1920, 48, offset, 513), ("none",), SEED)
    frames += with_gaps("after overflow", random_mask(rng, 64, 16, 0.4), ("none",), SEED)
    outcome = simulate(simulators, report, "overflow", assign_banks(frames))
    assert_clean(outcome)


def test_full_width_masks(simulators, report):
    frames = []
    comb_heights = (8, 16, 33) if FULL else (8, 13)
    for offset in range(4):
        for height in comb_heights:
            frames += with_gaps(f"R3 comb 1920 offset={offset}", masks.comb(1920, height, offset), ("none",), SEED)
    for offset in (0, 1):
        frames += with_gaps(f"R4 late_contact_disc 1920 offset={offset}", masks.late_contact_disc(1920, 48, offset),
                            ("none", "heavy") if FULL else ("none",), SEED)
    for offset in range(8):
        for mirror in (False, True):
            frames += with_gaps(f"R1 two_region_start 1920 offset={offset} mirror={mirror}",
                                masks.two_region_start(1920, 4, offset, mirror), ("none",), SEED)
    for offset in range(10):
        frames += with_gaps(f"R2 notch 1920 offset={offset}", masks.notch(1920, 4, offset), ("none",), SEED)
    for offset in (range(50) if FULL else range(0, 50, 7)):
        frames += with_gaps(f"S1 successive_merges 1920 offset={offset}", masks.successive_merges(1920, 5, offset),
                            ("none",), SEED)
    for number, frame in enumerate(frames):
        frame.colors = color_kind(number)
    assert_clean(simulate(simulators, report, "full_width", assign_banks(frames)))


def test_large_frames(simulators, report):
    rng = np.random.default_rng([SEED, 18])
    frames = [
        FrameCase("whole 1920 x 1080 frame, largest moment sums", np.ones((1080, 1920), dtype=bool), gaps="none"),
        FrameCase("tall blobs", random_mask(rng, 64, 1080, 0.5, "blobs"), gaps="light", seed=SEED, colors="extreme"),
        FrameCase("tall pixels", random_mask(rng, 32, 1080, 0.55), gaps="heavy", seed=SEED, colors="position"),
        FrameCase("one-pair column", np.ones((1080, 2), dtype=bool), gaps="none", colors="sign"),
        FrameCase("dropped runs beyond 16 bits", dots(1920, 160), gaps="none", colors="extreme"),
        FrameCase("after saturation", random_mask(rng, 64, 16, 0.4), gaps="none"),
    ]
    assert_clean(simulate(simulators, report, "large", assign_banks(frames)))


def check_whole_frames(outcome, frames, report, name):
    """Check the one record of each all-foreground frame against the sums of its colors."""
    records = []
    for fid, frame in enumerate(frames):
        hue_offset, saturation = bench.pixel_colors(frame)
        labels = region_sums(outcome, fid)
        assert list(labels) == [0], f"{frame.name}: labels {list(labels)}"
        record = labels[0]
        report(f"{name}: {frame.name}: count {record['count']}, sum_s {record['sum_s']}, sum_dh {record['sum_dh']}")
        assert record["count"] == frame.mask.size
        assert record["sum_s"] == int(saturation.sum())
        assert record["sum_dh"] == int(hue_offset.sum())
        records.append(record)
    return records


def test_largest_sums(simulators, report):
    whole = np.ones((1080, 1920), dtype=bool)
    frames = [FrameCase("whole 1920 x 1080 frame, S 255, dH -128", whole, gaps="none", colors="extreme")]
    outcome = simulate(simulators, report, "largest_sums", assign_banks(frames))
    assert_clean(outcome)
    record = check_whole_frames(outcome, frames, report, "largest_sums")[0]

    # the largest sums of the record table in the specification
    assert record["count"] == 2_073_600
    assert record["sum_s"] == 528_768_000
    assert record["sum_dh"] == -265_420_800


@pytest.mark.full
def test_largest_frame_sums(simulators, report):
    whole = np.ones((1080, 1920), dtype=bool)
    frames = assign_banks([
        FrameCase("whole 1920 x 1080 frame, S 255, dH 127", whole, gaps="none", colors="ceiling"),
        FrameCase("whole 1920 x 1080 frame, random extremes", whole, gaps="light", seed=SEED, colors="sign"),
        FrameCase("whole 1920 x 1080 frame, colors by position", whole, gaps="none", colors="position"),
    ])
    outcome = simulate(simulators, report, "largest_frame_sums", frames)
    assert_clean(outcome)
    highest = check_whole_frames(outcome, frames, report, "largest_frame_sums")[0]
    assert highest["sum_s"] == 528_768_000
    assert highest["sum_dh"] == 127 * 2_073_600


# Hue offsets around a window that wraps across zero

STRADDLE_WINDOW = Window(240, 8, 16, 64)
STRADDLE_HUES = (250, 6)


def straddle_frames(offset):
    """Red regions whose pixels take hue 250 or 6, each region with as many of one as of the other."""
    width, height = 96, 20
    hue = np.zeros((height, width), dtype=np.int64)
    mask = np.zeros((height, width), dtype=bool)
    low, high = STRADDLE_HUES
    y, x = np.mgrid[0:height, 0:width]

    # alternate along the row, so each lane keeps one hue
    mask[1:7, 2:18] = True
    hue[1:7, 2:18] = np.where(x[1:7, 2:18] % 2, high, low)

    # checkerboard of hues
    mask[1:7, 20:36] = True
    hue[1:7, 20:36] = np.where((x + y)[1:7, 20:36] % 2, high, low)

    # left half and right half
    mask[1:7, 38:54] = True
    hue[1:7, 38:46] = low
    hue[1:7, 46:54] = high

    # two arms of different hue that merge in their last row
    mask[1:9, 56:60] = True
    mask[1:9, 64:68] = True
    mask[9, 56:68] = True
    hue[1:10, 56:62] = low
    hue[1:10, 62:68] = high

    # teeth of alternating hue joined by one row, many merges in it
    mask[11:17, 2:42:2] = True
    mask[17, 2:42] = True
    hue[11:18, 2:42] = np.where((x[11:18, 2:42] // 2) % 2, high, low)
    hue[17, 2:42] = np.where(x[17, 2:42] % 2, high, low)

    mask = np.roll(mask, offset, axis=1)
    hue = np.roll(hue, offset, axis=1)
    hue[~mask] = np.where(x[~mask] % 2, high, low)
    return mask, hue


def test_hue_straddle(simulators, report):
    centre = hue_centre(STRADDLE_WINDOW)
    table = weight_table(STRADDLE_WINDOW, True)
    low, high = STRADDLE_HUES

    # The centre is the middle of the plateau 240 to 8, whatever the slopes
    assert centre == 252
    assert centre == hue_centre(Window(240, 8, 16, 16))
    assert table[low] == 255 and table[high] == 255

    rng = np.random.default_rng([SEED, 21])
    frames = []
    plain_means = []
    for offset in (0, 1):
        for gaps in ("none", "light"):
            mask, hue = straddle_frames(offset)
            saturation = rng.integers(0, 256, mask.shape)
            frames.append(FrameCase(f"straddle offset={offset}", mask, gaps=gaps, seed=SEED + offset,
                                    colors=(hue_offsets(hue, centre), saturation)))

            # the plain hue mean of each region, from the model with the hue shifted into range
            shifted = label_frame(mask, hue_offset=hue - 128)
            plain_means.append({label: 128 + rec.sum_dh / rec.count for label, rec in shifted.records})

    blobs = random_mask(rng, 96, 24, 0.5, "blobs")
    hue = rng.choice(STRADDLE_HUES, blobs.shape)
    frames.append(FrameCase("straddle random hues", blobs, gaps="heavy", seed=SEED,
                            colors=(hue_offsets(hue, centre), rng.integers(0, 256, blobs.shape))))
    assign_banks(frames)
    outcome = simulate(simulators, report, "hue_straddle", frames)
    assert_clean(outcome)

    expected = bench.expectations(frames, CHANNEL, CLASS_INDEX)
    for fid, frame in enumerate(frames):
        records = region_sums(outcome, fid)
        model = {label: rec for label, rec in expected[fid].records}
        assert sorted(records) == sorted(model), f"{frame.name}: labels differ"
        means = []
        for label, record in records.items():
            assert record["sum_dh"] == model[label].sum_dh, f"{frame.name} label {label}: sum_dh"
            mean = record["sum_dh"] / record["count"]
            means.append(mean)

            # every offset is -2 or +10, so the mean hue lies within 10 of zero
            hue_mean = (centre + mean) % 256
            assert abs(mean) <= 10, f"{frame.name} label {label}: mean dH {mean}"
            assert min(hue_mean, 256 - hue_mean) <= 10, f"{frame.name} label {label}: mean hue {hue_mean}"
            if fid < len(plain_means):
                assert abs(plain_means[fid][label] - 128) <= 8, f"{frame.name} label {label}: region is not balanced"

        line = (f"hue_straddle: {frame.name} gaps={frame.gaps}: {len(records)} regions, "
                f"mean dH {min(means):+.2f} to {max(means):+.2f}")
        if fid < len(plain_means):
            plain = list(plain_means[fid].values())
            line += f", plain hue mean {min(plain):.1f} to {max(plain):.1f}"
        report(line)


# Merged color sums

def test_merge_color_sums(simulators, report):
    # Send the review masks at every pair alignment, back to back and with
    # gaps, so that the color sums of merging regions pass the fetch, held,
    # forwarding and write-back paths of the accumulator.
    shapes = []
    for offset in range(8):
        for mirror in (False, True):
            shapes.append((f"R1 two_region_start offset={offset} mirror={mirror}",
                           masks.two_region_start(96, 6, offset, mirror)))
    for offset in range(10):
        shapes.append((f"R2 notch offset={offset}", masks.notch(100, 5, offset)))
    for offset in range(4):
        shapes.append((f"R3 comb offset={offset}", masks.comb(64, 9, offset)))
    for offset in (0, 1):
        shapes.append((f"R5 columns offset={offset}", masks.columns(320, 8, offset)))
        shapes.append((f"R5 checkerboard offset={offset}", masks.checkerboard(64, 8, offset)))
    for offset in range(50):
        shapes.append((f"S1 successive_merges offset={offset}", masks.successive_merges(150, 5, offset)))

    # every mask must merge, or it tests nothing here
    merges = [sum(label_frame(mask).merges_per_row) for _, mask in shapes]
    idle = [name for (name, _), count in zip(shapes, merges) if count == 0]
    assert not idle, f"masks without merges: {idle[:5]}"

    kinds = ("random", "sign", "position")
    frames = []
    for name, mask in shapes:
        for gaps in ("none", "heavy"):
            kind = kinds[len(frames) % 3]
            frames.append(FrameCase(f"{name} {kind}", mask, gaps=gaps, seed=SEED + len(frames), colors=kind))

    # No review mask reloads the held record from the write-back, so add
    # random 18 x 3 masks at both pair alignments, which do.
    rng = np.random.default_rng([SEED, 22])
    count = 1500
    tiles = list(rng.random((count, 3, 18)) < 0.5)
    spans = np.full(count, 18)
    blanks = np.ones(count, dtype=int)
    columns = np.r_[band_columns(spans, 640, blanks), band_columns(spans, 640, blanks, first=1)]
    packed = dense_frames("merge tiles", pack_tiles(tiles + tiles, 640, columns))
    for number, frame in enumerate(packed):
        frame.colors = ("random", "sign")[number % 2]
    report(f"merge_color_sums: {len(shapes)} review masks with {sum(merges)} merges, each with and without gaps, "
           f"{2 * count} random 18 x 3 masks in {len(packed)} frames")
    assert_clean(simulate(simulators, report, "merge_colors", assign_banks(frames + packed)))


# Small masks packed into wide frames

def label_demand(tiles):
    """Count the runs of each mask in a stack that touch nothing in the row above."""
    tiles = np.asarray(tiles, dtype=bool)
    above = np.zeros_like(tiles)
    above[:, 1:] = tiles[:, :-1]
    near = above.copy()
    near[:, :, 1:] |= above[:, :, :-1]
    near[:, :, :-1] |= above[:, :, 1:]
    touched = tiles & near

    # spread each contact over its run
    for _ in range(tiles.shape[2] - 1):
        spread = touched.copy()
        spread[:, :, 1:] |= touched[:, :, :-1]
        spread[:, :, :-1] |= touched[:, :, 1:]
        touched = spread & tiles

    starts = tiles.copy()
    starts[:, :, 1:] &= ~tiles[:, :, :-1]
    return (starts & ~touched).sum(axis=(1, 2))


def band_columns(spans, width, blanks, first=0):
    """Place masks left to right with the given blank columns, wrapping to a new band at the frame edge."""
    columns = np.zeros(len(spans), dtype=np.int64)
    cursor = first
    for index, span in enumerate(spans):
        if cursor + span > width:
            cursor = first
        columns[index] = cursor
        cursor += int(span) + int(blanks[index])
    return columns


def pack_tiles(tiles, width, columns, tops=None, rows=64, labels=500):
    """Build frames of bands, each one row taller than the tallest mask.

    A column that is not to the right of the previous one starts a new band.
    A frame is closed before its masks need more than the given number of new
    labels. Below 512 no run can be dropped, and above it the losers freed
    earlier in the frame are handed out again.
    """
    band_height = max(tile.shape[0] for tile in tiles) + 1
    by_shape = {}
    for index, tile in enumerate(tiles):
        by_shape.setdefault(tile.shape, []).append(index)
    demand = np.zeros(len(tiles), dtype=np.int64)
    for indices in by_shape.values():
        demand[indices] = label_demand(np.stack([tiles[index] for index in indices]))

    frames = []
    bands = []
    band = None
    used = 0
    previous = width
    for index, tile in enumerate(tiles):
        height, span = tile.shape
        column = int(columns[index])
        full = used + demand[index] > labels
        if band is not None and (column <= previous or full):
            bands.append(band)
            band = None
        if band is None and bands and (full or (len(bands) + 1) * band_height > rows):
            frames.append(np.vstack(bands))
            bands = []
            used = 0
        if band is None:
            band = np.zeros((band_height, width), dtype=bool)
        top = 0 if tops is None else int(tops[index])
        band[top:top + height, column:column + span] = tile
        used += int(demand[index])
        previous = column
    bands.append(band)
    frames.append(np.vstack(bands))
    return frames


def dense_frames(name, packed):
    return assign_banks([FrameCase(f"{name} {number}", mask, gaps="none", seed=SEED + number, start_delay=0)
                         for number, mask in enumerate(packed)])


def test_dense_small_masks(simulators, report):
    rng = np.random.default_rng([SEED, 20])
    count = 300_000 if FULL else 60_000
    fills = (0.3, 0.45, 0.6, 0.75)
    spans = rng.integers(6, 17, count)
    heights = rng.integers(2, 6, count)
    tiles = [rng.random((int(height), int(span))) < fills[number % len(fills)]
             for number, (height, span) in enumerate(zip(heights, spans))]

    # One or two blank columns between masks give both pair alignments
    width = 640
    columns = band_columns(spans, width, rng.integers(1, 3, count))
    tops = rng.integers(0, 6 - heights)

    # Allow 600 new labels so that freed losers are reused, which leaves about 420 regions a frame
    packed = pack_tiles(tiles, width, columns, tops=tops, labels=600)
    report(f"dense: {count} masks of 6 to 16 x 2 to 5 pixels in {len(packed)} frames")
    assert_clean(simulate(simulators, report, "dense", dense_frames("dense", packed)))


def test_merge_beside_second_arm(simulators, report):
    # Two arms of one region, joined in the row above, lie to the right of a
    # third run, and the contact row takes every pattern. A run can then end,
    # the next run can merge the third run's region with the arms one pair
    # later, and the second arm enters while the first run's record is written.
    arms = ("#.#.#...", ".#.#.#..", "..#.#.#.", ".#.##.#.", "##.#.#..", ".#..#.#.")
    tiles = []
    for row in arms:
        middle = np.array([pixel == "#" for pixel in row])
        edges = np.flatnonzero(np.diff(np.r_[0, middle.astype(int), 0]))
        bridge = np.zeros(8, dtype=bool)
        bridge[edges[2]:edges[5]] = True

        # The third run's region is the older one when it reaches the top row
        for older in (False, True):
            top = bridge.copy()
            if older:
                top[:edges[1]] = middle[:edges[1]]
            for code in range(256):
                bottom = ((code >> np.arange(8)) & 1).astype(bool)
                tiles.append(np.vstack([top, middle, bottom]))

    # Send every mask at both pair alignments
    width = 640
    spans = np.full(len(tiles), 8)
    blanks = np.full(len(tiles), 2)
    columns = np.r_[band_columns(spans, width, blanks), band_columns(spans, width, blanks, first=1)]
    packed = pack_tiles(tiles + tiles, width, columns)
    report(f"second arm: {2 * len(tiles)} masks in {len(packed)} frames")
    assert_clean(simulate(simulators, report, "second_arm", dense_frames("second arm", packed)))


@pytest.mark.full
def test_every_small_mask(simulators, report):
    codes = np.arange(1 << 18)
    tiles = list(((codes[:, None] >> np.arange(18)) & 1).astype(bool).reshape(-1, 3, 6))

    # Send every 6 x 3 mask twice, the second time one column later, so it meets both pair alignments
    width = 640
    spans = np.full(len(tiles), 6)
    blanks = np.ones(len(tiles), dtype=int)
    columns = np.r_[band_columns(spans, width, blanks), band_columns(spans, width, blanks, first=1)]
    packed = pack_tiles(tiles + tiles, width, columns)
    report(f"every 6 x 3 mask: {2 * len(tiles)} masks in {len(packed)} frames")
    assert_clean(simulate(simulators, report, "every_6x3", dense_frames("every 6x3", packed)))


# Frame sequences

def test_frame_sequences(simulators, report):
    rng = np.random.default_rng([SEED, 13])

    def mask(width=64, height=16, fill=0.45):
        return random_mask(rng, width, height, fill, "blobs")

    frames = [
        FrameCase("back to back", mask(), gaps="none", start_delay=0),
        FrameCase("back to back", mask(), gaps="none", start_delay=0),
        FrameCase("empty", np.zeros((16, 64), dtype=bool), gaps="none", start_delay=0),
        FrameCase("full", np.ones((16, 64), dtype=bool), gaps="none", start_delay=0),
        FrameCase("empty after full", np.zeros((16, 64), dtype=bool), gaps="light"),
        FrameCase("wide", mask(320, 20), gaps="light"),
        FrameCase("narrow after wide", mask(32, 8), gaps="none", start_delay=0),
        FrameCase("wide after narrow", mask(320, 20), gaps="heavy"),
        FrameCase("one row", mask(320, 1), gaps="none", start_delay=0),

        # keep a labeled bank undrained while unlabeled frames point at it
        FrameCase("held bank", mask(96, 24), defer=True, gaps="light"),
        FrameCase("unlabeled, same bank", mask(96, 24, 0.6), label=False, gaps="none", start_delay=0),
        FrameCase("unlabeled, other bank", mask(96, 24, 0.6), label=False, gaps="heavy"),
        FrameCase("labeled after unlabeled", mask(96, 24), gaps="light"),
        FrameCase("both banks full", mask(96, 24), defer=True, gaps="none", start_delay=0),
        FrameCase("other bank while held", mask(96, 24), gaps="light"),
        FrameCase("after held", mask(96, 24), gaps="none", start_delay=0),
    ]
    assign_banks(frames)
    held = next(frame for frame in frames if frame.name == "held bank")
    for frame in frames:
        if frame.name == "unlabeled, same bank":
            frame.bank = held.bank
        elif frame.name == "unlabeled, other bank":
            frame.bank = held.bank ^ 1
    for number, frame in enumerate(frames):
        frame.seed = SEED * 1000 + number
    outcome = simulate(simulators, report, "sequences", frames)
    assert_clean(outcome)


def test_abort_and_reset(simulators, report):
    rng = np.random.default_rng([SEED, 14])

    def mask(width=96, height=12, fill=0.45):
        return random_mask(rng, width, height, fill, "blobs")

    frames = [
        FrameCase("good", mask()),
        FrameCase("abort inside a row", mask(), cut=("abort", 5, 17, 0)),
        FrameCase("good in the aborted bank", mask()),
        FrameCase("abort before row_done", mask(), gaps="none", cut=("abort", 3, 48, 0)),
        FrameCase("good", mask()),
        FrameCase("abort between rows", mask(), cut=("abort", 4, 0, 3)),
        FrameCase("good", mask(), start_delay=0),
        FrameCase("abort in the last pair", mask(), cut=("abort", 11, 47, 1)),
        FrameCase("good", mask()),
        FrameCase("abort on the first pair", mask(), cut=("abort", 0, 1, 0)),
        FrameCase("good", mask(), start_delay=0),
        FrameCase("unlabeled, abort", mask(), label=False, cut=("abort", 6, 20, 2)),
        FrameCase("good", mask()),
        FrameCase("reset inside a row", mask(), cut=("reset", 6, 30, 0, 3)),
        FrameCase("good after reset", mask()),
        FrameCase("good", mask()),
        FrameCase("reset between rows", mask(), cut=("reset", 2, 0, 5, 1)),
        FrameCase("good after reset", mask(), start_delay=0),
        FrameCase("reset after the last eol", mask(), gaps="none", cut=("reset", 11, 48, 0, 2)),
        FrameCase("good after reset", mask(320, 30)),
    ]
    labeled = [frame for frame in frames if frame.label]
    assign_banks(labeled)
    frames[1].bank = frames[0].bank ^ 1
    frames[2].bank = frames[1].bank
    for number, frame in enumerate(frames):
        frame.seed = SEED * 1000 + number
    outcome = simulate(simulators, report, "abort_reset", frames)
    assert_clean(outcome)


def test_random_sequence(simulators, report):
    rng = np.random.default_rng([SEED, 19])
    frames = []
    count = 1500 if FULL else 80
    for number in range(count):
        width = int(rng.choice((2, 8, 32, 64, 128, 320)))
        height = int(rng.choice((1, 3, 12, 40)))
        fill = float(rng.uniform(0.1, 0.9))
        mask = random_mask(rng, width, height, fill, ("pixels", "blobs")[number % 2])
        frame = FrameCase(f"sequence item fill={fill:.2f}", mask, gaps=str(rng.choice(tuple(bench.GAP_PROFILES))),
                          seed=SEED * 10000 + number, start_delay=int(rng.choice((0, 1, 2, 17))),
                          colors=color_kind(number))
        pairs = width // 2
        frame.label = rng.random() >= 0.12
        cut = rng.random()
        row = int(rng.integers(height))
        last = pairs - 1 if row == height - 1 else pairs
        first = 1 if row == 0 else 0
        if cut < 0.13 and first <= last:
            # an abort comes after the sof pair and before the eof pair
            frame.cut = ("abort", row, int(rng.integers(first, last + 1)), int(rng.integers(4)))
        elif cut < 0.2:
            frame.cut = ("reset", row, int(rng.integers(pairs + 1)), int(rng.integers(4)), int(rng.integers(1, 4)))
        elif frame.label and rng.random() < 0.15:
            frame.defer = True
        frames.append(frame)
    assign_banks(frames)
    for frame in frames:
        if not frame.label:
            frame.bank = int(rng.integers(2))
    assert_clean(simulate(simulators, report, "random_sequence", frames))


# The checks themselves

def test_checker_catches_wrong_output(simulators, report, tmp_path):
    rng = np.random.default_rng([SEED, 15])
    frames = assign_banks([FrameCase(f"check {n}", random_mask(rng, 64, 12, 0.5, "blobs"), seed=n) for n in range(3)])
    outcome = simulate(simulators, report, "checker", frames)
    assert_clean(outcome)

    out_path = os.path.join(bench.work_folder("checker"), "output.txt")
    with open(out_path) as handle:
        lines = handle.read().splitlines()
    expected = bench.expectations(frames, CHANNEL, CLASS_INDEX)

    def problems_after(edit):
        changed = edit(list(lines))
        path = tmp_path / "edited.txt"
        path.write_text("\n".join(changed) + "\n")
        per_frame, general = bench.parse_output(str(path))
        if per_frame is None:
            return general
        return bench.check(frames, expected, per_frame, general, bench.Outcome(frames=len(frames))).problems

    digits = bench.RECORD_BITS // 4

    def edit_record(change):
        def edit(items):
            index = next(n for n, line in enumerate(items) if line.startswith("record "))
            words = items[index].split()
            words[3] = change(words[3])
            items[index] = " ".join(words)
            return items
        return edit

    def flip(bit):
        return edit_record(lambda value: f"{int(value, 16) ^ (1 << bit):0{digits}x}")

    def add_to_sum_dh(step):
        def change(value):
            record = int(value, 16)
            field = ((record >> 288) + step) & ((1 << 29) - 1)
            return f"{(record & ~(((1 << 29) - 1) << 288)) | (field << 288):0{digits}x}"
        return edit_record(change)

    def drop(prefix):
        def edit(items):
            index = next(n for n, line in enumerate(items) if line.startswith(prefix))
            del items[index]
            return items
        return edit

    def slow_row(items):
        index = next(n for n, line in enumerate(items) if line.startswith("row "))
        words = items[index].split()
        words[3] = "400"
        items[index] = " ".join(words)
        return items

    def wrong_regions(items):
        index = next(n for n, line in enumerate(items) if line.startswith("frame "))
        words = items[index].split()
        words[2] = str(int(words[2]) + 1)
        items[index] = " ".join(words)
        return items

    cases = {
        "unchanged": lambda items: items,
        "flipped record bit": flip(40),
        "flipped sum_s bit": flip(256),
        "sum_dh one higher": add_to_sum_dh(1),
        "sum_dh one lower": add_to_sum_dh(-1),
        "sum_dh sign bit": flip(316),
        "zero bit 287 set": flip(287),
        "zero bit 319 set": flip(319),
        "record of 256 bits": edit_record(lambda value: value[-64:]),
        "missing record": drop("record "),
        "missing row_done": drop("row "),
        "missing frame_done": drop("frame "),
        "missing end": drop("end "),
        "slow row_done": slow_row,
        "wrong frame_regions": wrong_regions,
        "testbench error": lambda items: items[:-1] + ["error 10 row_done without a pending eol"] + items[-1:],
        "unparsed line": lambda items: items + ["garbage"],
    }
    # the problem each color edit must be named by
    named = {
        "flipped sum_s bit": "sum_s",
        "sum_dh one higher": "sum_dh",
        "sum_dh one lower": "sum_dh",
        "sum_dh sign bit": "sum_dh",
        "zero bit 287 set": "reserved_s = 4",
        "zero bit 319 set": "reserved_dh = 4",
        "record of 256 bits": "unparsed",
    }
    for name, edit in cases.items():
        problems = problems_after(edit)
        report(f"checker: {name}: {len(problems)} problems" + (f", first: {problems[0]}" if problems else ""))
        if name == "unchanged":
            assert not problems
        else:
            assert problems, f"the checker missed a {name}"
        if name in named:
            assert any(named[name] in problem for problem in problems), f"{name}: {problems[:2]}"

    assert bench.parse_output(str(tmp_path / "absent.txt"))[0] is None


def test_simulator_error_fails(simulators, report):
    # An $error anywhere in the simulation, as an RTL assertion would raise, must fail the run.
    # The frame is empty, so only the injected error can stop it.
    frames = assign_banks([FrameCase("error", np.zeros((12, 64), dtype=bool), seed=1)])
    outcome = simulate(simulators, lambda message: report(f"expected to fail, {message}"), "injected_error", frames,
                       extra_args=["+inject_error=200"])
    assert any("injected error" in problem for problem in outcome.problems), outcome.problems[:5]
    assert any("did not reach" in problem for problem in outcome.problems), outcome.problems[:5]


@pytest.mark.full
def test_second_parameter_set(simulators, report):
    rng = np.random.default_rng([SEED, 17])
    frames = []
    for number in range(60):
        fill = 0.1 + 0.8 * number / 59
        frames.append(FrameCase(f"random fill={fill:.2f}", random_mask(rng, 128, 32, fill, ("pixels", "blobs")[number % 2]),
                                gaps=tuple(bench.GAP_PROFILES)[number % 4], seed=number))
    for offset in (0, 1):
        frames += with_gaps(f"R1 two_region_start offset={offset}", masks.two_region_start(96, 6, offset), ("none",), SEED)
        frames += with_gaps(f"R2 notch offset={offset}", masks.notch(100, 5, offset), ("none",), SEED)
        frames += with_gaps(f"R4 late_contact_disc offset={offset}", masks.late_contact_disc(320, 64, offset), ("none",),
                            SEED)
        frames += with_gaps(f"S1 successive_merges offset={offset}", masks.successive_merges(150, 5, offset), ("none",),
                            SEED)
    frames += with_gaps("overflow dots", dots(320, 64), ("light",), SEED, colors="extreme")

    # red regions around the wrapping hue window, as the class 0 pipeline would send them
    centre = hue_centre(STRADDLE_WINDOW)
    for offset in (0, 1):
        mask, hue = straddle_frames(offset)
        frames.append(FrameCase(f"straddle offset={offset}", mask, gaps="light", seed=SEED + offset,
                                colors=(hue_offsets(hue, centre), np.full(mask.shape, 255))))
    outcome = simulate(simulators, report, "channel1_class0", assign_banks(frames), channel=1, class_index=0)
    assert_clean(outcome)


@pytest.mark.full
def test_full_frame_scene(simulators, report):
    frames = []
    for number, (name, mask, colors) in enumerate(scene_masks(1920, 1080, (0,))):
        frames.append(FrameCase(f"scene {name}", mask, gaps=("none", "light")[number % 2], seed=SEED + number,
                                colors=colors))
    outcome = simulate(simulators, report, "full_frame", assign_banks(frames))
    assert_clean(outcome)
