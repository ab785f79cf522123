"""Scene and mask generator checks"""

import os
import subprocess
import sys
import time

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import masks  # noqa: E402
import scenes  # noqa: E402

SHORT_SIZES = [(64, 16), (128, 32), (320, 24)]


@pytest.mark.parametrize("name", sorted(scenes.SCENES))
def test_full_size_frame(name):
    started = time.monotonic()
    frame = scenes.make_frame(name, 1920, 1080, 0)
    seconds = time.monotonic() - started
    print(f"{name}: 1920x1080 in {seconds:.2f} s")

    assert frame.shape == (1080, 1920, 3) and frame.dtype == np.uint8
    assert seconds < 5.0
    kinds = {sign["kind"] for sign in scenes.SCENES[name]["signs"]}
    r, g, b = (frame[..., n].astype(int) for n in range(3))
    if kinds & {"ring", "triangle"}:
        assert ((r > 120) & (g < 70) & (b < 70)).sum() > 1000
    if "disc" in kinds:
        assert ((b > 110) & (r < 60) & (g < 110)).sum() > 1000


@pytest.mark.parametrize("width, height", SHORT_SIZES)
@pytest.mark.parametrize("name", sorted(scenes.SCENES))
def test_short_frames_are_deterministic_sequences(name, width, height):
    first = scenes.make_frame(name, width, height, 0)
    again = scenes.make_frame(name, width, height, 0)
    later = scenes.make_frame(name, width, height, 1)

    assert first.shape == (height, width, 3) and first.dtype == np.uint8
    assert (first == again).all()
    assert (first != later).any()


def test_signs_move_between_frames():
    # Compare noise-free frames, where only the signs change
    first = scenes.make_frame("plain_signs", 320, 24, 0)
    later = scenes.make_frame("plain_signs", 320, 24, 1)
    changed = (first != later).any(axis=2)
    assert 0 < changed.sum() < changed.size // 4


def test_write_sequence(tmp_path):
    paths = scenes.write_sequence("dusk", 64, 16, 3, str(tmp_path), report=None)

    assert [os.path.basename(path) for path in paths] == [f"dusk_64x16_{n}.rgb" for n in range(3)]
    for index, path in enumerate(paths):
        assert os.path.getsize(path) == 64 * 16 * 3
        assert (scenes.read_frame(path, 64, 16) == scenes.make_frame("dusk", 64, 16, index)).all()


def test_command_line(tmp_path):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scenes.py")
    done = subprocess.run([sys.executable, script, "--scene", "city_day", "--width", "128",
                           "--height", "32", "--count", "2", "--out", str(tmp_path)],
                          capture_output=True, text=True)
    assert done.returncode == 0, done.stderr
    assert "city_day_128x32_1.rgb (2/2)" in done.stdout
    assert sorted(os.listdir(tmp_path)) == ["city_day_128x32_0.rgb", "city_day_128x32_1.rgb"]

    failed = subprocess.run([sys.executable, script, "--scene", "no_such_scene", "--out", str(tmp_path)],
                            capture_output=True, text=True)
    assert failed.returncode != 0 and "unknown scene" in failed.stderr


def test_bad_requests_fail():
    with pytest.raises(KeyError):
        scenes.make_frame("no_such_scene", 64, 16, 0)
    with pytest.raises(ValueError):
        scenes.make_frame("dusk", 0, 16, 0)
    with pytest.raises(ValueError):
        masks.late_contact_disc(64, 8)
    with pytest.raises(KeyError):
        masks.rgb_from_mask(np.ones((2, 2), dtype=bool), "green")


@pytest.mark.parametrize("name", sorted(masks.PATHOLOGICAL))
def test_masks_have_the_requested_size(name):
    height = 48 if name == "late_contact_disc" else 8
    for offset in (0, 1):
        mask = masks.PATHOLOGICAL[name](1920, height, offset)
        assert mask.shape == (height, 1920) and mask.dtype == bool and mask.any()


def test_mask_rows_by_hand():
    def row(mask, y):
        return "".join("#" if value else "." for value in mask[y])

    two = masks.two_region_start(8, 3, copies=1)
    assert [row(two, y) for y in range(3)] == [".#.#....", ".#.#....", "..#....."]
    assert row(masks.two_region_start(8, 3, copies=1, mirror=True), 2) == ".....#.."

    notch = masks.notch(10, 3, copies=1)
    assert [row(notch, y) for y in range(3)] == [".#.###....", ".#.#.#....", "########.."]

    comb = masks.comb(8, 4)
    assert [row(comb, y) for y in range(4)] == ["########", "..#...#.", "#.#.#.#.", "###.###."]

    merges = masks.successive_merges(47, 5)
    assert [np.flatnonzero(merges[y]).tolist() for y in range(5)] == [
        [0] + list(range(4, 47)), [0, 4, 46], [0, 4, 40, 41, 42, 43, 44, 46], [0, 4, 40, 45], [1, 2, 3, 40]]

    assert masks.late_contact_disc(1920, 48).sum() == 511 + int(
        (np.add.outer(np.arange(-20, 21) ** 2, np.arange(-20, 21) ** 2) <= 400).sum())
    assert masks.late_contact_lead(1920, 48) >= 3


def test_rgb_from_mask():
    mask = masks.checkerboard(4, 2)
    red = masks.rgb_from_mask(mask, "red")
    blue = masks.rgb_from_mask(mask, "blue")
    assert red.dtype == np.uint8 and red.shape == (2, 4, 3)
    assert (red[mask] == (255, 0, 0)).all() and (blue[mask] == (0, 0, 255)).all()
    assert not red[~mask].any() and not blue[~mask].any()
