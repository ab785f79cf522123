"""Labeling checks shared by the tests"""

import os
import time
from collections import Counter
from multiprocessing import get_context

import numpy as np

import reference
from tsd_model.labeler import NUM_LABELS, label_frame


def result_problems(result, mask, merges=False):
    """Differences between a label result and the flood-fill reference, for a mask that cannot overflow."""
    problems = []
    if result.overflow or result.dropped_runs:
        problems.append(f"overflow {result.overflow}, dropped runs {result.dropped_runs}")
    labels = [label for label, _ in result.records]
    if labels != sorted(set(labels)) or any(not 0 <= label < NUM_LABELS for label in labels):
        problems.append(f"labels not ascending and unique in range: {labels[:16]}")
    if any(not record.flags & 1 for _, record in result.records):
        problems.append("record without the valid flag")
    regions = reference.flood_fill_regions(mask)
    if Counter(reference.model_regions(result)) != Counter(regions):
        problems.append(f"regions differ: {reference.region_difference(result, mask)}")
    if len(result.merges_per_row) != mask.shape[0]:
        problems.append(f"{len(result.merges_per_row)} merge counts for {mask.shape[0]} rows")
    elif merges:
        expected = reference.expected_merges_per_row(mask)
        if list(result.merges_per_row) != expected:
            problems.append(f"merges per row {list(result.merges_per_row)}, expected {expected}")
    else:
        total = sum(reference.new_runs_per_row(mask)) - len(regions)
        if sum(result.merges_per_row) != total:
            problems.append(f"{sum(result.merges_per_row)} merges, expected {total}")
    return problems


def masks_of_codes(codes, width, height):
    bits = (codes[:, None] >> np.arange(width * height, dtype=np.int64)) & 1
    return bits.astype(bool).reshape(-1, height, width)


def check_code_range(job):
    width, height, first, last = job
    codes = np.arange(first, last, dtype=np.int64)
    failures = []
    for code, mask in zip(codes.tolist(), masks_of_codes(codes, width, height)):
        problems = result_problems(label_frame(mask), mask)
        if problems and len(failures) < 5:
            failures.append((code, mask.astype(int).tolist(), problems))
        elif problems:
            failures.append((code, None, problems))
    return last - first, failures


def check_all_masks(width, height, chunk=8192, report=print):
    """Label every width x height mask in parallel and return (masks checked, failures, seconds)."""
    total = 1 << (width * height)
    jobs = [(width, height, first, min(first + chunk, total)) for first in range(0, total, chunk)]
    workers = min(len(jobs), os.cpu_count() or 1)
    started = time.monotonic()
    checked = 0
    failures = []
    with get_context("fork").Pool(workers) as pool:
        for done, (count, found) in enumerate(pool.imap_unordered(check_code_range, jobs), 1):
            checked += count
            failures.extend(found)
            if done % max(1, len(jobs) // 8) == 0 or done == len(jobs):
                report(f"  {width}x{height}: {checked}/{total} masks, {len(failures)} failing, "
                       f"{time.monotonic() - started:.1f} s")
    return checked, failures, time.monotonic() - started
