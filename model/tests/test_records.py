"""Region record layout"""

import numpy as np
import pytest

from spec_tables import record_fields, record_layout, signed_fields
from tsd_model.labeler import (RECORD_LAYOUT, Record, label_frame, record_flags, record_from_int, record_to_int,
                               record_words)

WIDTH, HEIGHT = 1920, 1080
RECORD_BITS = 320
RECORD_WORDS = 10
SATURATION_LARGEST = 255
OFFSET_LOWEST, OFFSET_HIGHEST = -128, 127


def full_frame_sums(saturation=SATURATION_LARGEST, offset=OFFSET_LOWEST):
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
        "sum_s": WIDTH * HEIGHT * saturation,
        "sum_dh": WIDTH * HEIGHT * offset,
    }


def label_full_frame(class_index, offset):
    shape = (HEIGHT, WIDTH)
    result = label_frame(np.ones(shape, dtype=bool), class_index, 3,
                         np.full(shape, offset, dtype=np.int16), np.full(shape, SATURATION_LARGEST, dtype=np.uint8))
    assert not result.overflow and len(result.records) == 1
    return result.records[0][1]


@pytest.fixture(scope="module")
def full_frame_record():
    return label_full_frame(0, OFFSET_LOWEST)


def signed_width(value):
    return (value if value >= 0 else -value - 1).bit_length() + 1


def sign_extend(value, width):
    return value - (1 << width) if value >> (width - 1) & 1 else value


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
    signed = signed_fields()
    assert signed == {"sum_dh"}
    for name, low, width, _ in record_fields():
        if name not in largest:
            continue
        needed = signed_width(largest[name]) if name in signed else largest[name].bit_length()
        assert needed == width, f"{name} needs {needed} bits, field has {width}"


def test_specification_table_lists_largest_values():
    largest = largest_values()
    wrong = {name: (value, largest[name]) for name, _, _, value in record_fields()
             if value is not None and value != largest[name]}
    assert not wrong, f"table value differs from the full-frame value (table, derived): {wrong}"


def test_model_layout_matches_specification_table():
    table = [("zero" if name.startswith("reserved") else name, width) for name, width in RECORD_LAYOUT]
    assert table == [(name, width) for name, _, width, _ in record_layout()]


def test_each_field_at_its_bit_position():
    layout = record_fields()
    signed = signed_fields()
    assert sum(width for _, _, width, _ in record_layout()) == RECORD_BITS
    for name, low, width, _ in layout:
        values = [1, (1 << width) - 1]
        if name in signed:
            values = [1, (1 << (width - 1)) - 1, -1, -(1 << (width - 1))]
        for value in values:
            fields = {other: 0 for other, _, _, _ in layout}
            fields[name] = value
            packed = record_to_int(Record(**fields))
            want = (value & ((1 << width) - 1)) << low
            assert packed == want, f"{name} = {value:#x} packs to {packed:#082x}"
            assert record_from_int(packed) == Record(**fields), f"{name} = {value} does not unpack"


def test_values_beyond_a_field_are_refused():
    signed = signed_fields()
    for name, _, width, _ in record_fields():
        low, high = (-(1 << (width - 1)), (1 << (width - 1)) - 1) if name in signed else (0, (1 << width) - 1)
        for value in (low - 1, high + 1):
            with pytest.raises(ValueError):
                record_to_int(Record(**{name: value}))


def test_reserved_bits_are_refused_on_unpacking():
    reserved = [(low, width) for name, low, width, _ in record_layout() if name == "zero"]
    assert [low for low, _ in reserved] == [285, 317]
    for low, width in reserved:
        for bit in range(low, low + width):
            with pytest.raises(ValueError):
                record_from_int(1 << bit)


def test_full_frame_record_packs_and_unpacks(full_frame_record):
    packed = record_to_int(full_frame_record)
    assert 0 <= packed < 1 << RECORD_BITS
    signed = signed_fields()
    for name, low, width, _ in record_fields():
        value = (packed >> low) & ((1 << width) - 1)
        if name in signed:
            value = sign_extend(value, width)
        assert value == getattr(full_frame_record, name), name
    assert record_from_int(packed) == full_frame_record

    words = record_words(full_frame_record)
    assert list(words) == [(packed >> (32 * i)) & 0xFFFFFFFF for i in range(RECORD_WORDS)]


@pytest.mark.parametrize("offset", [OFFSET_LOWEST, OFFSET_HIGHEST])
@pytest.mark.parametrize("class_index", [0, 1])
def test_full_frame_colour_sums_fit_the_record(class_index, offset, report):
    record = label_full_frame(class_index, offset)
    sum_dh = WIDTH * HEIGHT * offset
    report(f"  class {class_index}, dH {offset}: sum_s {record.sum_s}, sum_dh {record.sum_dh}")
    assert record.sum_s == 528_768_000
    assert record.sum_dh == {OFFSET_LOWEST: -265_420_800, OFFSET_HIGHEST: 263_347_200}[offset] == sum_dh
    assert record.flags == record_flags(class_index, 3)

    # Check words 8 and 9 and their reserved bits, then the round trip
    words = record_words(record)
    assert len(words) == RECORD_WORDS
    assert words[8] == 528_768_000 and words[8] >> 29 == 0
    assert words[9] >> 29 == 0
    assert sign_extend(words[9], 29) == sum_dh
    assert (words[9] >> 28 & 1) == (sum_dh < 0)
    assert record_from_int(record_to_int(record)) == record


def test_random_records_round_trip():
    rng = np.random.default_rng(256)
    layout = record_fields()
    signed = signed_fields()
    for _ in range(500):
        fields = {name: int(rng.integers(0, 1 << width, dtype=np.uint64)) for name, _, width, _ in layout}
        fields.update({name: sign_extend(fields[name], width) for name, _, width, _ in layout if name in signed})
        record = Record(**fields)
        packed = record_to_int(record)
        assert packed == sum((fields[name] & ((1 << width) - 1)) << low for name, low, width, _ in layout)
        assert record_from_int(packed) == record
        assert list(record_words(record)) == [(packed >> (32 * i)) & 0xFFFFFFFF for i in range(RECORD_WORDS)]
