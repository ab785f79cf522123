"""Region record layout"""

import numpy as np
import pytest

from spec_tables import record_layout
from tsd_model.labeler import Record, label_frame, record_from_int, record_to_int, record_words

WIDTH, HEIGHT = 1920, 1080


def full_frame_sums():
    xs = range(WIDTH)
    ys = range(HEIGHT)
    return {
        "count": WIDTH * HEIGHT,
        "sum_x": HEIGHT * sum(xs),
        "sum_y": WIDTH * sum(ys),
        "sum_xx": HEIGHT * sum(x * x for x in xs),
        "sum_yy": WIDTH * sum(y * y for y in ys),
        "sum_xy": sum(xs) * sum(ys),
        "x_min": 0,
        "x_max": WIDTH - 1,
        "y_min": 0,
        "y_max": HEIGHT - 1,
    }


@pytest.fixture(scope="module")
def full_frame_record():
    result = label_frame(np.ones((HEIGHT, WIDTH), dtype=bool))
    assert not result.overflow and len(result.records) == 1
    return result.records[0][1]


def test_full_frame_record_values(full_frame_record):
    for name, value in full_frame_sums().items():
        assert getattr(full_frame_record, name) == value, name


def largest_values():
    # Take the sums from the whole frame and the box corners from its last pixel
    largest = full_frame_sums()
    largest.update(x_min=WIDTH - 1, y_min=HEIGHT - 1)
    return largest


def test_corner_pixel_record():
    mask = np.zeros((HEIGHT, WIDTH), dtype=bool)
    mask[HEIGHT - 1, WIDTH - 1] = True
    (_, record), = label_frame(mask).records
    assert (record.x_min, record.x_max, record.y_min, record.y_max) == (WIDTH - 1, WIDTH - 1, HEIGHT - 1, HEIGHT - 1)
    assert record_from_int(record_to_int(record)) == record


def test_largest_values_fit_their_widths():
    largest = largest_values()
    for name, low, width, _ in record_layout():
        if name in largest:
            assert largest[name].bit_length() == width, f"{name} needs {largest[name].bit_length()} bits, field has {width}"


def test_specification_table_lists_largest_values():
    largest = largest_values()
    wrong = {name: (value, largest[name]) for name, _, _, value in record_layout()
             if value is not None and value != largest[name]}
    assert not wrong, f"table value differs from the full-frame value (table, derived): {wrong}"


def test_each_field_at_its_bit_position():
    layout = record_layout()
    assert sum(width for _, _, width, _ in layout) == 256
    for name, low, width, _ in layout:
        for value in (1, (1 << width) - 1):
            fields = {other: 0 for other, _, _, _ in layout}
            fields[name] = value
            packed = record_to_int(Record(**fields))
            assert packed == value << low, f"{name} = {value:#x} packs to {packed:#066x}"


def test_full_frame_record_packs_and_unpacks(full_frame_record):
    packed = record_to_int(full_frame_record)
    assert 0 <= packed < 1 << 256
    for name, low, width, _ in record_layout():
        assert (packed >> low) & ((1 << width) - 1) == getattr(full_frame_record, name), name
    assert record_from_int(packed) == full_frame_record

    words = record_words(full_frame_record)
    assert list(words) == [(packed >> (32 * i)) & 0xFFFFFFFF for i in range(8)]


def test_random_records_round_trip():
    rng = np.random.default_rng(256)
    layout = record_layout()
    for _ in range(500):
        fields = {name: int(rng.integers(0, 1 << width, dtype=np.uint64)) for name, _, width, _ in layout}
        record = Record(**fields)
        packed = record_to_int(record)
        assert packed == sum(fields[name] << low for name, low, _, _ in layout)
        assert record_from_int(packed) == record
        assert list(record_words(record)) == [(packed >> (32 * i)) & 0xFFFFFFFF for i in range(8)]
