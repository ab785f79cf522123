"""Labeling of random masks"""

import numpy as np
import pytest

import reference
from label_checks import result_problems
from tsd_model.labeler import NUM_LABELS, label_frame

SIZES = [(8, 8), (16, 16), (64, 8), (320, 24), (640, 16), (1920, 2), (1920, 4), (1920, 16)]
SEEDS = range(3)


def overflow_problems(result, mask):
    """Checks that hold for a frame that overflowed."""
    problems = []
    labels = [label for label, _ in result.records]
    if result.dropped_runs < 1:
        problems.append("overflow without a dropped run")
    if labels != sorted(set(labels)) or len(labels) > NUM_LABELS:
        problems.append(f"bad label list {labels[:16]}")
    counted = sum(record.count for _, record in result.records)
    if counted > int(mask.sum()) - result.dropped_runs:
        problems.append(f"{counted} pixels counted with {result.dropped_runs} runs dropped of {int(mask.sum())}")

    # Check that every record lies inside one flood-fill region
    boxes = [region[6:10] for region in reference.flood_fill_regions(mask)]
    for label, record in result.records:
        if not any(box[0] <= record.x_min and record.x_max <= box[1]
                   and box[2] <= record.y_min and record.y_max <= box[3] for box in boxes):
            problems.append(f"label {label} lies in no region")
            break
    return problems


@pytest.mark.parametrize("fill", [0.1, 0.3, 0.5, 0.7, 0.9])
def test_random_masks_match_flood_fill(fill, report):
    compared = overflowed = 0
    failures = []
    for width, height in SIZES:
        for seed in SEEDS:
            rng = np.random.default_rng([int(fill * 10), width, height, seed])
            mask = rng.random((height, width)) < fill
            result = label_frame(mask)

            # Never overflow below 513 runs, since no more labels are ever taken
            runs = reference.total_runs(mask)
            if runs <= NUM_LABELS and result.overflow:
                failures.append((width, height, seed, f"overflow with only {runs} runs"))
                continue

            if result.overflow:
                overflowed += 1
                problems = overflow_problems(result, mask)
            else:
                compared += 1
                problems = result_problems(result, mask, merges=True)
                if len(reference.flood_fill_regions(mask)) > NUM_LABELS:
                    problems.append("more than 512 regions without an overflow")
            if problems:
                failures.append((width, height, seed, problems))
        report(f"  fill {fill}: {width}x{height} done, {compared} compared, {overflowed} overflowed")

    assert not failures, failures[:3]
    assert compared >= len(SIZES), f"only {compared} masks were free of overflow at fill {fill}"

