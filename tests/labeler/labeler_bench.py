"""Region labeler testbench runner"""

import argparse
import os
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
for path in (os.path.join(REPO, "model"), os.path.join(REPO, "tests", "cases")):
    if path not in sys.path:
        sys.path.append(path)

from tsd_model.labeler import RECORD_BITS, RECORD_LAYOUT, RECORD_WORDS, SIGNED_FIELDS  # noqa: E402
from tsd_model.labeler import label_frame, record_to_int  # noqa: E402

BUILD = os.environ.get("LABELER_BUILD_DIR") or os.path.join(REPO, "build", "labeltest")
BYPASS_COUNTS = os.environ.get("LABELER_BYPASS_COUNTS") == "1"

# The specification allows 64 cycles for the front end, the color pipeline
# (about 24) and the labeler, so the labeler itself gets 40 beyond the merges.
ROW_MARGIN = 40

# pair gap probability, pair gap range, row delay range, frame delay range
GAP_PROFILES = {
    "none": (0.0, (0, 0), (0, 0), (0, 0)),
    "light": (0.05, (1, 2), (0, 3), (0, 8)),
    "heavy": (0.4, (1, 12), (0, 40), (0, 60)),
    "bursty": (0.02, (20, 200), (0, 200), (0, 300)),
}

# Pixel color sets: uniform over the whole range, the largest sums of either
# sign, random extremes, and values that follow the pixel position
COLOR_KINDS = ("random", "extreme", "ceiling", "sign", "position")

# A stimulus token holds the gap before a pair and its foreground bits
GAP_SHIFT = 2
TOKEN_DIGITS = 3
HEX_DIGITS = np.frombuffer(b"0123456789abcdef", dtype=np.uint8)


@dataclass
class FrameCase:
    name: str
    mask: np.ndarray
    label: bool = True
    bank: int = 0
    gaps: str = "light"
    seed: int = 0
    defer: bool = False
    cut: tuple = None  # ("abort", row, pairs, delay) or ("reset", row, pairs, delay, hold)
    start_delay: int = None
    colors: object = "random"  # a kind from COLOR_KINDS or (hue_offset, saturation) arrays


@dataclass
class Outcome:
    problems: list = field(default_factory=list)
    failed_frames: list = field(default_factory=list)
    frames: int = 0
    cycles: int = 0
    seconds: float = 0.0
    worst_row_margin: int = None
    worst_row: str = ""
    frame_done_latency: int = 0
    drain_latency: int = None
    records: int = 0
    bypass_counts: dict = None
    drained: dict = field(default_factory=dict)


def rtl_sources(rtl_dir=None):
    rtl = os.path.join(REPO, "rtl")
    labeler = rtl_dir or os.environ.get("LABELER_RTL_DIR") or os.path.join(rtl, "labeler")
    units = sorted(os.path.join(labeler, name) for name in os.listdir(labeler) if name.endswith(".sv"))
    if not any(os.path.basename(name) == "region_labeler.sv" for name in units):
        raise FileNotFoundError(f"no region_labeler.sv in {labeler}")
    wrappers = [os.path.join(rtl, "lib", name) for name in ("sram_1r1w.sv", "sram_2c.sv")]
    return [os.path.join(rtl, "tsd_pkg.sv")] + wrappers + units + [os.path.join(HERE, "tb_region_labeler.sv")]


def variant_name(rtl_dir=None):
    """Name a labeler copy other than rtl/labeler, so its builds and runs are kept apart."""
    alternative = rtl_dir or os.environ.get("LABELER_RTL_DIR")
    return os.path.basename(os.path.normpath(alternative)) if alternative else None


def build(channel=2, class_index=1, rtl_dir=None, tag=None, report=print):
    """Verilate the testbench for one parameter set and return the binary."""
    if shutil.which("verilator") is None:
        raise RuntimeError("verilator is not on the path")
    variant = variant_name(rtl_dir)
    tag = tag or f"ch{channel}_class{class_index}" + (f"_{variant}" if variant else "")
    defines = []
    if BYPASS_COUNTS:
        # Keep the counting build in a folder of its own to avoid replacing the normal binary.
        tag += "_bypass"
        defines.append("+define+BYPASS_COUNTS")
    obj_dir = os.path.join(BUILD, f"obj_{tag}")
    binary = os.path.join(obj_dir, "Vtb")
    command = [
        "verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "tb_region_labeler",
        f"-GCHANNEL_INDEX={channel}", f"-GCLASS_INDEX={class_index}",
        "--Mdir", obj_dir, "-o", "Vtb", "--build-jobs", str(min(8, os.cpu_count() or 1)),
    ] + defines + rtl_sources(rtl_dir)
    os.makedirs(obj_dir, exist_ok=True)
    report(f"build: verilating {tag} into {obj_dir}")
    started = time.monotonic()
    log_path = os.path.join(obj_dir, "build.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=900)
    if result.returncode != 0 or not os.path.isfile(binary):
        with open(log_path) as log:
            tail = "".join(log.readlines()[-30:])
        raise RuntimeError(f"verilator failed with code {result.returncode}, see {log_path}\n{tail}")
    report(f"build: {tag} done in {time.monotonic() - started:.1f} s")
    return binary


def pair_values(mask):
    mask = np.asarray(mask, dtype=bool)
    if mask.ndim != 2 or mask.shape[1] % 2:
        raise ValueError(f"mask must be 2-D with an even width, got {mask.shape}")
    return mask[:, 0::2].astype(np.int64) | (mask[:, 1::2].astype(np.int64) << 1)


def pixel_colors(frame):
    """Return the hue offset and saturation of every pixel of a frame."""
    height, width = frame.mask.shape
    if not isinstance(frame.colors, str):
        hue_offset, saturation = (np.asarray(item, dtype=np.int64) for item in frame.colors)
        if hue_offset.shape != (height, width) or saturation.shape != (height, width):
            raise ValueError(f"frame {frame.name}: color arrays do not match the mask {frame.mask.shape}")
        return hue_offset, saturation

    kind = frame.colors
    rng = np.random.default_rng([frame.seed & 0x7fffffff, 9])
    if kind == "random":
        return rng.integers(-128, 128, (height, width)), rng.integers(0, 256, (height, width))
    if kind == "extreme":
        return np.full((height, width), -128, dtype=np.int64), np.full((height, width), 255, dtype=np.int64)
    if kind == "ceiling":
        return np.full((height, width), 127, dtype=np.int64), np.full((height, width), 255, dtype=np.int64)
    if kind == "sign":
        hue_offset = np.where(rng.random((height, width)) < 0.5, -128, 127)
        saturation = np.where(rng.random((height, width)) < 0.5, 0, 255)
        return hue_offset.astype(np.int64), saturation.astype(np.int64)
    if kind == "position":
        y, x = np.mgrid[0:height, 0:width]
        return ((x // 2 + 7 * y) % 256) - 128, (x + 3 * y) % 256
    raise ValueError(f"unknown color kind {kind}")


def color_pairs(hue_offset, saturation):
    """Pack the colors of each pixel pair as in_color: {dH1, S1, dH0, S0}."""
    lanes = (np.asarray(hue_offset, dtype=np.int64) & 0xFF) << 8 | np.asarray(saturation, dtype=np.int64)
    return lanes[:, 0::2] | (lanes[:, 1::2] << 16)


def assign_banks(frames):
    """Give every labeled frame the bank after the previous labeled one."""
    bank = 1
    for frame in frames:
        if frame.label:
            bank ^= 1
            frame.bank = bank
    return frames


def hex_rows(rows, per_line=32):
    """Format the tokens of each row in hexadecimal, per_line to a line, and return one text per row."""
    counts = np.array([len(row) for row in rows], dtype=np.int64)
    if not counts.sum():
        return [b""] * len(rows)
    tokens = np.concatenate(rows).astype(np.uint64)
    if int(tokens.max()) >> (4 * TOKEN_DIGITS):
        raise ValueError("a stimulus token does not fit in its digits")

    # all digits, then the significant ones and a separator after each token
    shifts = np.arange(4 * (TOKEN_DIGITS - 1), -1, -4, dtype=np.uint64)
    chars = np.empty((len(tokens), TOKEN_DIGITS + 1), dtype=np.uint8)
    chars[:, :TOKEN_DIGITS] = HEX_DIGITS[((tokens[:, None] >> shifts) & np.uint64(15)).astype(np.intp)]
    limits = np.uint64(16) ** np.arange(1, TOKEN_DIGITS, dtype=np.uint64)
    digits = 1 + (tokens[:, None] >= limits).sum(axis=1)
    position = np.arange(len(tokens)) - np.repeat(np.cumsum(counts) - counts, counts)
    line_end = (position % per_line == per_line - 1) | (position == np.repeat(counts, counts) - 1)
    chars[:, TOKEN_DIGITS] = np.where(line_end, ord("\n"), ord(" "))
    keep = np.arange(TOKEN_DIGITS + 1) >= (TOKEN_DIGITS - digits)[:, None]
    text = chars[keep].tobytes()

    # split the text at the row ends
    row_bytes = np.zeros(len(rows), dtype=np.int64)
    np.add.at(row_bytes, np.repeat(np.arange(len(rows)), counts), digits + 1)
    ends = np.cumsum(row_bytes)
    return [text[stop - size:stop] for stop, size in zip(ends.tolist(), row_bytes.tolist())]


def write_stimulus(frames, path, colors_path):
    chunks = []
    color_words = []
    for fid, frame in enumerate(frames):
        probability, pair_gap, row_delay, frame_delay = GAP_PROFILES[frame.gaps]
        rng = np.random.default_rng([frame.seed, 7])
        pairs_of = pair_values(frame.mask)
        colors_of = color_pairs(*pixel_colors(frame))
        height, pairs = pairs_of.shape
        if pairs > 960 or height > 1080:
            raise ValueError(f"frame {frame.name} is larger than 1920 x 1080")
        start = frame.start_delay if frame.start_delay is not None else int(rng.integers(frame_delay[0], frame_delay[1] + 1))
        chunks.append(f"frame {fid} {pairs} {height} {int(frame.label)} {frame.bank} {int(frame.defer)} "
                      f"{frame.seed & 0x7fffffff} {start}\n".encode())

        # draw the gaps row by row, then format the rows in batches
        cut_row, cut_pairs = (frame.cut[1], frame.cut[2]) if frame.cut else (height, 0)
        headers = []
        rows = []
        for y in range(min(height, cut_row + 1)):
            count = pairs if y < cut_row else cut_pairs
            gaps = np.where(rng.random(count) < probability,
                            rng.integers(pair_gap[0], pair_gap[1] + 1, count), 0)
            delay = int(rng.integers(row_delay[0], row_delay[1] + 1))
            headers.append(f"row {y} {delay} {count}\n".encode())
            rows.append((gaps << GAP_SHIFT) | pairs_of[y, :count])
            color_words.append(colors_of[y, :count].astype(">u4"))
        batch = max(1, 65536 // max(pairs, 1))
        for first in range(0, len(rows), batch):
            for header, body in zip(headers[first:first + batch], hex_rows(rows[first:first + batch])):
                chunks += (header, body)

        if frame.cut:
            if frame.cut[0] == "abort":
                chunks.append(f"abort {frame.cut[3]}\n".encode())
            elif frame.cut[0] == "reset":
                chunks.append(f"reset {frame.cut[3]} {frame.cut[4]}\n".encode())
            else:
                raise ValueError(f"unknown cut {frame.cut[0]}")
    chunks.append(b"end\n")
    with open(path, "wb") as handle:
        handle.write(b"".join(chunks))
    with open(colors_path, "wb") as handle:
        handle.write(b"".join(words.tobytes() for words in color_words))


def expectations(frames, channel, class_index):
    expected = []
    for frame in frames:
        hue_offset, saturation = pixel_colors(frame)
        result = label_frame(frame.mask, class_index, channel, hue_offset, saturation)
        expected.append(result)
    return expected


def describe(frame):
    height, width = frame.mask.shape
    colors = frame.colors if isinstance(frame.colors, str) else "given"
    text = f"{frame.name} {width}x{height} gaps={frame.gaps} colors={colors} seed={frame.seed} bank={frame.bank}"
    if not frame.label:
        text += " unlabeled"
    if frame.defer:
        text += " deferred-drain"
    if frame.cut:
        text += f" cut={frame.cut}"
    return text


def record_fields(value):
    """Split a record into its fields, the zero fields included."""
    items = {}
    position = 0
    for name, width in RECORD_LAYOUT:
        item = (value >> position) & ((1 << width) - 1)
        if name in SIGNED_FIELDS and item >> (width - 1):
            item -= 1 << width
        items[name] = item
        position += width
    return items


def words_of(value):
    return [(value >> (32 * index)) & 0xFFFFFFFF for index in range(RECORD_WORDS)]


def record_difference(expected, actual):
    words = [index for index, (want, got) in enumerate(zip(words_of(expected), words_of(actual))) if want != got]
    want = record_fields(expected)
    got = record_fields(actual)
    fields = [name for name in want if want[name] != got[name]]
    return (f"words {words}: " + ", ".join(f"{name} {got[name]} (model {want[name]})" for name in fields))


def zero_field_mask():
    mask = 0
    position = 0
    for name, width in RECORD_LAYOUT:
        if name.startswith("reserved"):
            mask |= ((1 << width) - 1) << position
        position += width
    return mask


ZERO_FIELDS = zero_field_mask()


def reserved_bits(value):
    """Name the zero fields of a record that hold ones."""
    if not value & ZERO_FIELDS:
        return []
    return [f"{name} = {item}" for name, item in record_fields(value).items() if name.startswith("reserved") and item]


def parse_output(path):
    """Split the testbench log into per-frame items and global lines."""
    per_frame = {}
    general = []
    if not os.path.isfile(path):
        return None, [f"output file {path} is missing"]

    def item(fid):
        return per_frame.setdefault(fid, {"rows": [], "late_rows": [], "frame": [], "records": [], "drained": []})

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "row":
                    fid, y, latency = map(int, words[1:4])
                    item(fid)["rows"].append((y, latency))
                elif kind == "row_after_abort":
                    fid, y = map(int, words[1:3])
                    item(fid)["late_rows"].append(y)
                elif kind == "frame":
                    fid, regions, overflow, dropped, latency = map(int, words[1:6])
                    item(fid)["frame"].append((regions, overflow, dropped, latency))
                elif kind == "record":
                    fid, label = int(words[1]), int(words[2])
                    if len(words) != 4 or len(words[3]) != RECORD_BITS // 4:
                        raise ValueError("record width")
                    item(fid)["records"].append((label, int(words[3], 16)))
                elif kind == "drained":
                    fid, live, latency = map(int, words[1:4])
                    item(fid)["drained"].append((live, latency))
                elif kind in ("config", "abort", "reset"):
                    general.append(words)
                elif kind in ("error", "fatal"):
                    general.append(words)
                elif kind == "end":
                    general.append(words)
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                general.append(["unparsed", str(number), line.rstrip()])
    return per_frame, general


def check(frames, expected, per_frame, general, outcome):
    problems = outcome.problems
    ends = [words for words in general if words[0] == "end"]
    if not ends:
        problems.append("the simulation did not reach its end command")
    else:
        outcome.cycles = int(ends[-1][1])
    for words in general:
        if words[0] in ("error", "fatal"):
            problems.append(f"testbench {words[0]} at cycle {words[1]}: {' '.join(words[2:])}")
        elif words[0] == "unparsed":
            problems.append(f"unparsed output line {words[1]}: {words[2]}")
    known = set(range(len(frames)))
    for fid in sorted(set(per_frame) - known):
        problems.append(f"output names frame {fid}, which was not sent")

    for fid, (frame, result) in enumerate(zip(frames, expected)):
        found = per_frame.get(fid, {"rows": [], "late_rows": [], "frame": [], "records": [], "drained": []})
        frame_problems = []
        height = frame.mask.shape[0]
        pairs = frame.mask.shape[1] // 2

        # rows that sent an eol and their row_done latency
        if frame.cut:
            full_rows = frame.cut[1] + (1 if frame.cut[2] == pairs else 0)
            optional = {frame.cut[1]} if frame.cut[2] == pairs else set()
            required = set(range(frame.cut[1]))
        else:
            full_rows = height
            optional = set()
            required = set(range(height))
        rows = [y for y, _ in found["rows"]] + found["late_rows"]
        if len(rows) != len(set(rows)):
            frame_problems.append(f"row_done repeated for rows {sorted(y for y in set(rows) if rows.count(y) > 1)}")
        missing = required - set(rows)
        if missing:
            frame_problems.append(f"no row_done for {len(missing)} rows, first {min(missing)}")
        extra = set(rows) - required - optional
        if extra:
            frame_problems.append(f"row_done for rows {sorted(extra)[:5]} that sent no eol")
        for y, latency in found["rows"]:
            if y >= full_rows:
                continue
            merges = result.merges_per_row[y]
            margin = latency - merges
            if outcome.worst_row_margin is None or margin > outcome.worst_row_margin:
                outcome.worst_row_margin = margin
                outcome.worst_row = f"frame {fid} ({frame.name}) row {y}: {latency} cycles with {merges} merges"
            if margin > ROW_MARGIN:
                frame_problems.append(f"row {y}: row_done {latency} cycles after eol with {merges} merges "
                                      f"(limit {merges + ROW_MARGIN})")

        # frame status and records
        complete = frame.label and not frame.cut
        eof_sent = frame.cut and frame.cut[1] == height - 1 and frame.cut[2] == pairs
        if not complete:
            if found["frame"] and not (frame.label and eof_sent):
                frame_problems.append("frame_done for a frame that was not labeled to its end")
            if found["records"] or found["drained"]:
                frame_problems.append("records drained for a frame that was not labeled to its end")
        else:
            want = [(label, record_to_int(rec)) for label, rec in result.records]
            if len(found["frame"]) != 1:
                frame_problems.append(f"{len(found['frame'])} frame_done pulses")
            else:
                regions, overflow, dropped, latency = found["frame"][0]
                outcome.frame_done_latency = max(outcome.frame_done_latency, latency)
                if regions != len(want):
                    frame_problems.append(f"frame_regions {regions}, model {len(want)}")
                if overflow != int(result.overflow):
                    frame_problems.append(f"frame_overflow {overflow}, model {int(result.overflow)}")
                # the block header saturates the count at 16 bits, and the labeler feeds it directly
                if dropped != min(result.dropped_runs, 0xFFFF):
                    frame_problems.append(f"frame_dropped_runs {dropped}, model {result.dropped_runs}")
            if len(found["drained"]) != 1:
                frame_problems.append(f"bank drained {len(found['drained'])} times")
            else:
                outcome.drain_latency = found["drained"][0][1]
            got = found["records"]
            outcome.records += len(got)
            outcome.drained[fid] = got
            for label, value in got:
                ones = reserved_bits(value)
                if ones:
                    frame_problems.append(f"label {label}: zero bits set, {', '.join(ones)}")
                    break
            # compare whole records, and report a difference by word
            if got != want:
                frame_problems.append(f"{len(got)} live records, model {len(want)}")
                got_labels = [label for label, _ in got]
                want_labels = [label for label, _ in want]
                if got_labels != want_labels:
                    only_rtl = sorted(set(got_labels) - set(want_labels))
                    only_model = sorted(set(want_labels) - set(got_labels))
                    frame_problems.append(f"labels only in the RTL {only_rtl[:8]}, only in the model {only_model[:8]}")
                model_of = dict(want)
                shown = 0
                for label, value in got:
                    if label in model_of and model_of[label] != value and shown < 4:
                        frame_problems.append(f"label {label}: {record_difference(model_of[label], value)}")
                        shown += 1
        if frame_problems:
            outcome.failed_frames.append(fid)
            problems.append(f"frame {fid} [{describe(frame)}]: " + "; ".join(frame_problems))
    return outcome


def work_folder(name):
    variant = variant_name()
    return os.path.join(BUILD, "variants", variant, name) if variant else os.path.join(BUILD, name)


def run(binary, frames, name, channel=2, class_index=1, report=print, extra_args=(), timeout=1200):
    """Simulate a list of frames in one run and compare them with the model."""
    work = work_folder(name)
    os.makedirs(work, exist_ok=True)
    stim_path = os.path.join(work, "stimulus.txt")
    colors_path = os.path.join(work, "colors.bin")
    out_path = os.path.join(work, "output.txt")
    log_path = os.path.join(work, "sim.log")
    for path in (out_path, log_path):
        if os.path.exists(path):
            os.remove(path)

    report(f"{name}: {len(frames)} frames, model and stimulus")
    expected = expectations(frames, channel, class_index)
    write_stimulus(frames, stim_path, colors_path)

    outcome = Outcome(frames=len(frames))
    if not os.path.isfile(binary):
        outcome.problems.append(f"simulator binary {binary} is missing")
        return outcome
    started = time.monotonic()
    shown = started
    command = [binary, f"+stim={stim_path}", f"+colors={colors_path}", f"+out={out_path}"] + list(extra_args)
    report(f"{name}: simulating")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
        simulator_errors = []
        try:
            for line in process.stdout:
                log.write(line)
                if "%Error" in line or "%Fatal" in line or "%Warning" in line or "Assertion failed" in line:
                    simulator_errors.append(line.strip())
                    report(f"{name}: {line.strip()}")
                elif line.startswith("tb: error") or line.startswith("tb: fatal"):
                    report(f"{name}: {line.strip()}")
                elif line.startswith("labeler: bypass counts"):
                    words = line.split()
                    outcome.bypass_counts = dict(zip(words[3::2], map(int, words[4::2])))
                elif line.startswith("tb: frame") and time.monotonic() - shown > 2.0:
                    shown = time.monotonic()
                    report(f"{name}: {line[4:].strip()}")
                if time.monotonic() - started > timeout:
                    process.kill()
                    simulator_errors.append(f"time-out after {timeout} s")
                    break
            code = process.wait(timeout=60)
        finally:
            if process.poll() is None:
                process.kill()
    outcome.seconds = time.monotonic() - started
    if code != 0:
        outcome.problems.append(f"simulator exit code {code}")
    for line in simulator_errors:
        outcome.problems.append(f"simulator: {line}")
    if BYPASS_COUNTS and outcome.bypass_counts is None:
        outcome.problems.append("LABELER_BYPASS_COUNTS=1 but the simulator printed no bypass counts")

    per_frame, general = parse_output(out_path)
    if per_frame is None:
        outcome.problems.extend(general)
        return outcome
    check(frames, expected, per_frame, general, outcome)

    for fid in outcome.failed_frames:
        frame = frames[fid]
        np.save(os.path.join(work, f"failed_frame_{fid}.npy"), frame.mask)
        hue_offset, saturation = pixel_colors(frame)
        np.savez(os.path.join(work, f"failed_frame_{fid}_colors.npz"), hue_offset=hue_offset, saturation=saturation)
    report(f"{name}: {outcome.frames} frames, {outcome.cycles} cycles, {outcome.records} records "
           f"in {outcome.seconds:.1f} s; largest row_done margin over the merges "
           f"{outcome.worst_row_margin} ({outcome.worst_row}); frame_done {outcome.frame_done_latency} "
           f"cycles after eof at most; drain latency {outcome.drain_latency}")
    if outcome.bypass_counts is not None:
        report(f"{name}: bypass counts " + " ".join(f"{term} {count}" for term, count in outcome.bypass_counts.items()))
    for problem in outcome.problems[:40]:
        report(f"{name}: FAIL {problem}")
    if len(outcome.problems) > 40:
        report(f"{name}: ... {len(outcome.problems) - 40} more problems")
    return outcome


def shrink(binary, mask, gaps="none", seed=0, name="shrink", report=print, budget=600, colors="random"):
    """Make a failing mask smaller while it keeps failing, cropping its colors with it."""
    attempts = 0
    mask = np.asarray(mask, dtype=bool)
    hue_offset, saturation = pixel_colors(FrameCase(name, mask, seed=seed, colors=colors))

    def fails(candidate, hue, sat):
        nonlocal attempts
        attempts += 1
        frame = FrameCase(name, candidate, gaps=gaps, seed=seed, colors=(hue, sat))
        return bool(run(binary, [frame], name, report=lambda message: None).problems)

    if not fails(mask, hue_offset, saturation):
        raise ValueError("the mask does not fail")
    changed = True
    while changed and attempts < budget:
        changed = False

        # crop rows and pairs from each side, largest cuts first
        for axis, unit in ((0, 1), (1, 2)):
            size = mask.shape[axis] // unit
            step = size // 2
            while step >= 1 and attempts < budget:
                trimmed = False
                for keep in (slice(step * unit, None), slice(None, (size - step) * unit)):
                    index = keep if axis == 0 else (slice(None), keep)
                    candidate = mask[index]
                    if candidate.shape[axis] >= unit and fails(candidate, hue_offset[index], saturation[index]):
                        mask, hue_offset, saturation = candidate, hue_offset[index], saturation[index]
                        size, trimmed, changed = size - step, True, True
                        report(f"shrink: {mask.shape[1]}x{mask.shape[0]} after {attempts} runs")
                        break
                if not trimmed:
                    step //= 2
                else:
                    step = min(step, size // 2)

        # clear foreground pixels in blocks
        pixels = np.argwhere(mask)
        block = max(1, len(pixels) // 2)
        while block >= 1 and attempts < budget:
            cleared = False
            for first in range(0, len(pixels), block):
                candidate = mask.copy()
                chosen = pixels[first:first + block]
                candidate[chosen[:, 0], chosen[:, 1]] = False
                if fails(candidate, hue_offset, saturation):
                    mask, cleared, changed = candidate, True, True
                    pixels = np.argwhere(mask)
                    report(f"shrink: {int(mask.sum())} pixels after {attempts} runs")
                    break
                if attempts >= budget:
                    break
            if not cleared:
                block //= 2
    report(f"shrink: stopped at {mask.shape[1]}x{mask.shape[0]}, {int(mask.sum())} pixels, {attempts} runs")
    return mask, hue_offset, saturation


def mask_text(mask):
    return "\n".join("".join("#" if value else "." for value in row) for row in mask)


def load_colors(option):
    """Return a color kind or the arrays of a saved color file."""
    if option in COLOR_KINDS:
        return option
    saved = np.load(option)
    return saved["hue_offset"], saved["saturation"]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run saved masks through the labeler testbench")
    parser.add_argument("masks", nargs="+", help=".npy masks")
    parser.add_argument("--gaps", default="none", choices=sorted(GAP_PROFILES))
    parser.add_argument("--seed", type=int, default=0)
    parser.add_argument("--colors", default="random",
                        help=f"color kind ({', '.join(COLOR_KINDS)}) or a saved _colors.npz file")
    parser.add_argument("--rtl", help="folder with the labeler RTL")
    parser.add_argument("--name", default="rerun")
    parser.add_argument("--shrink", action="store_true", help="shrink the first mask while it fails")
    args = parser.parse_args(argv)
    colors = load_colors(args.colors)

    binary = build(rtl_dir=args.rtl, tag=f"{args.name}_build")
    if args.shrink:
        smallest, hue_offset, saturation = shrink(binary, np.load(args.masks[0]), args.gaps, args.seed,
                                                  f"{args.name}_shrink", colors=colors)
        path = os.path.join(BUILD, f"{args.name}_minimal.npy")
        np.save(path, smallest)
        np.savez(os.path.join(BUILD, f"{args.name}_minimal_colors.npz"), hue_offset=hue_offset, saturation=saturation)
        print(f"minimal mask {smallest.shape[1]} x {smallest.shape[0]}, gaps {args.gaps}, seed {args.seed}, saved to {path}")
        print(mask_text(smallest))
        frames = [FrameCase("minimal", smallest, gaps=args.gaps, seed=args.seed, colors=(hue_offset, saturation))]
        return 1 if run(binary, frames, args.name).problems else 0

    frames = [FrameCase(os.path.basename(path), np.load(path), gaps=args.gaps, seed=args.seed, colors=colors)
              for path in args.masks]
    outcome = run(binary, assign_banks(frames), args.name)
    print("PASS" if not outcome.problems else f"FAIL, {len(outcome.problems)} problems")
    return 0 if not outcome.problems else 1


if __name__ == "__main__":
    sys.exit(main())
