"""Hue scene across the wrap against the model"""

import os
import sys
from dataclasses import replace

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
for extra in (HERE, os.path.join(HERE, "..", "..", "model")):
    if extra not in sys.path:
        sys.path.insert(0, extra)

import hue_straddle  # noqa: E402
from tsd_model.classes import RED_DEFAULT, hue_centre  # noqa: E402
from tsd_model.hsv import rgb_to_hsv  # noqa: E402
from tsd_model.pipeline import Channel  # noqa: E402

WIDTH, HEIGHT = 128, 24


def test_colours_have_exactly_the_two_hues():
    for hue in (hue_straddle.LOW_HUE, hue_straddle.HIGH_HUE):
        colour = hue_straddle.colour_of_hue(hue)
        h, s, v = (int(item) for item in rgb_to_hsv(*colour))
        print(f"hue {hue}: RGB {colour}, model HSV {h} {s} {v}")
        assert h == hue and s >= 96 and v >= 64


@pytest.mark.parametrize("window, centre", [(RED_DEFAULT.hue, 252), (hue_straddle.STRADDLE_WINDOW, 252),
                                            (hue_straddle.ZERO_CENTRE_WINDOW, 0)])
def test_straddling_block_mean_offset(window, centre):
    frame = hue_straddle.hue_straddle_frame(WIDTH, HEIGHT)
    region = hue_straddle.straddle_region(WIDTH, HEIGHT)
    assert hue_centre(window) == centre

    # Hand value of the mean offset, against the plain mean hue of 128.
    low = ((hue_straddle.LOW_HUE - centre + 128) % 256) - 128
    high = ((hue_straddle.HIGH_HUE - centre + 128) % 256) - 128
    count = region["low"] + region["high"]
    hand = (low * region["low"] + high * region["high"]) / count
    plain = (hue_straddle.LOW_HUE * region["low"] + hue_straddle.HIGH_HUE * region["high"]) / count
    assert plain == 128.0

    channel = Channel(0, replace(RED_DEFAULT, hue=window))
    for number in range(2):
        result = channel.process_frame(frame)
        assert result.hue_centres[0] == centre
        records = {(rec.x_min, rec.x_max, rec.y_min, rec.y_max): rec for _, rec in result.label_results[0].records}
        assert region["box"] in records, sorted(records)
        record = records[region["box"]]
        print(f"centre {centre}, frame {number}: {record.count} pixels, sum_dh {record.sum_dh}, "
              f"mean offset {record.sum_dh / record.count:.2f}, hand {hand:.2f}")
        assert record.count == count and record.sum_dh == low * region["low"] + high * region["high"]
        assert len(result.label_results[0].records) == 2 and len(result.label_results[1].records) == 1


def test_frame_is_the_same_at_every_index():
    first = hue_straddle.hue_straddle_frame(WIDTH, HEIGHT, 0)
    assert first.shape == (HEIGHT, WIDTH, 3) and first.dtype == np.uint8
    assert (first == hue_straddle.hue_straddle_frame(WIDTH, HEIGHT, 2)).all()
    with pytest.raises(ValueError):
        hue_straddle.hue_straddle_frame(16, 4)
