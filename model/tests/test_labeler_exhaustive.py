"""Labeling of every small mask"""

import pytest

from label_checks import check_all_masks


@pytest.mark.parametrize("width, height", [(4, 4), (5, 4)])
def test_every_mask_matches_flood_fill(width, height, report):
    report(f"labeling all {1 << (width * height)} masks of {width}x{height} against flood fill")
    checked, failures, seconds = check_all_masks(width, height, report=report)
    report(f"  {width}x{height}: {checked} masks in {seconds:.1f} s")

    assert checked == 1 << (width * height)
    assert not failures, f"{len(failures)} masks differ, first: {failures[:3]}"
