#!/usr/bin/env python3
"""Top-level testbench runner"""

import argparse
import bisect
import fcntl
import hashlib
import math
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field, replace
from fractions import Fraction
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
for extra in (REPO / "model", REPO / "tests" / "cases", REPO / "scripts"):
    if str(extra) not in sys.path:
        sys.path.insert(0, str(extra))

import numpy as np  # noqa: E402
import pytest  # noqa: E402

import hue_straddle  # noqa: E402
import masks  # noqa: E402
import merge_backlog  # noqa: E402
import merge_bypass  # noqa: E402
import merge_rows  # noqa: E402
import scenes  # noqa: E402
from region_grid import region_grid_frame  # noqa: E402
from tsd_model.blocks import HEADER_WORDS, MAGIC, VERSION, block_mismatches, block_words  # noqa: E402
from tsd_model.classes import BLUE_DEFAULT, RED_DEFAULT  # noqa: E402
from tsd_model.frames import write_frame  # noqa: E402
from tsd_model.labeler import NUM_LABELS, RECORD_WORDS, label_frame, record_from_int, record_words  # noqa: E402
from tsd_model.pipeline import Channel  # noqa: E402
from tsd_model.ring import RING_SLOT_BYTES, RING_SLOTS, ring_rule_accepts  # noqa: E402

BUILD = Path(os.environ.get("TOP_BUILD_DIR", REPO / "build" / "top"))
RTL_DIR = Path(os.environ.get("TOP_RTL_DIR", REPO / "rtl"))
TB_DIR = REPO / "tests" / "top"
MODEL_FILES = [
    REPO / "tests" / "models" / "sdram_model.sv",
    REPO / "tests" / "models" / "usb_bridge_model.sv",
    REPO / "tests" / "models" / "camera_model.sv",
]
BUILD_JOBS = 6
PASS_THROUGH_GATE = REPO / "fpga" / "lib" / "clock_gate.sv"
# ECP5 cells that the yosys models leave as black boxes
NETLIST_CELLS = REPO / "tests" / "netlist" / "ecp5_cells.v"


def say(text):
    print(f"top: {text}", flush=True)


# ----------------------------------------------------------------------
# scenarios
# ----------------------------------------------------------------------
@dataclass
class Camera:
    scene: str
    width: int
    height: int
    frames: int
    hblank: int
    vblank: int
    period_ns: float
    drift_ppm: float
    # start offset as a fraction of the frame period
    phase: float = 0.0
    drift_period_ns: float = 2.0e6
    faults: dict = field(default_factory=dict)


@dataclass
class Scenario:
    name: str
    cameras: list
    plusargs: dict = field(default_factory=dict)
    limit_us: float = 20_000.0
    timeout_s: float = 600.0
    ci: bool = True
    # camera frames the channel must lose, and the LOSS_CAUSE each channel ends with
    losses: set = field(default_factory=set)
    causes: dict = field(default_factory=dict)
    # channel and scene of the frames replayed from SDRAM
    replay: tuple = None
    # reason of a known failure, which CI runs as an expected failure
    known_failure: str = ""
    # camera frames lost without a fault at the pins, such as a line bridge overflow
    lost_frames: set = field(default_factory=set)
    # "none" or "infer": skipped frames are then taken from the gaps in the header frame numbers
    skips: str = "none"
    # at least this many skipped frames over all channels
    min_skips: int = 0
    # channels whose full-table frames must end together, and whether replay must read at its
    # line rate while their blocks drain
    together: tuple = ()
    replay_at_line_rate: bool = False
    # hue windows written before the first frame, by (channel, class), and the hue centres (red, blue)
    # that the headers of a channel must carry, worked out by hand
    hue_windows: dict = field(default_factory=dict)
    hue_centres: dict = field(default_factory=dict)
    # host responses with status 2 (time-out) that a domain reset may cause
    allowed_timeouts: int = 0
    # whether the ring reader must read while the planned blocks drain, and whether the testbench
    # sends its own host accesses at the drain starts instead
    drain_host_reads: bool = True
    drain_accesses: bool = False
    # labelers, by (channel, class), in which each merge bypass term must be true in some cycle
    bypass_labelers: tuple = ()
    # GEOMETRY (width, height) that the testbench writes to the replayed channel during the run, so
    # the replay slots hold enough pixels for it too
    geometry_change: tuple = ()


def short_cameras(frames, faults=None):
    # Horizontal blanking covers a row of width / 2 pairs, width / 2 merges and the 23 fixed
    # cycles, and the vertical blanking stays above 800 us at the fastest drifted clock.
    faults = faults or {}
    cameras = [
        Camera("cluttered", 128, 24, frames, 176, 205, 13.468, 400.0, 0.0, 1.7e6),
        Camera("dusk", 160, 16, frames, 176, 185, 13.468, 600.0, 1.0 / 3.0, 2.3e6),
        Camera("city_day", 128, 24, frames, 176, 200, 14.0, 900.0, 2.0 / 3.0, 3.1e6),
    ]
    for index, camera_faults in faults.items():
        cameras[index].faults = camera_faults
    return cameras


# Loss causes as LOSS_CAUSE bits
CAUSE_CLOCK = 1 << 0
CAUSE_LINE = 1 << 1
CAUSE_OVERFLOW = 1 << 3
CAUSE_UNDERRUN = 1 << 4
CAUSE_STOPPED = 1 << 5

# Row cost of the specification (Row time and horizontal blanking), in core cycles beyond the
# pairs and merges of the row, and the pixel clock of its CEA-861 case.
ROW_FIXED_CYCLES = 23
CORE_MHZ = 50.0
PIXEL_MHZ = 74.25
OTSU_BLANK_US = 800.0

# Frames of 1080 rows whose rows from row 1 on all hold the same merge count
BUDGET_HEIGHT = 1080

# Shortest horizontal blanking that kept up in runs/sim-04-scenarios.md and runs/sim-09-keep-up.md,
# by width and merge count. One pixel clock less overflows the line bridge.
BUDGET_EDGES = {(128, 20): 30, (640, 100): 18}


def shortest_hblank(width, merges):
    """Shortest horizontal blanking whose line period covers the row cost"""
    cycles = width // 2 + merges + ROW_FIXED_CYCLES
    clocks = cycles * Fraction(str(PIXEL_MHZ)) / Fraction(str(CORE_MHZ))
    return math.ceil(clocks) - width


def row_budget_cameras(hblank, width=128, merges=20, frames=2):
    line_us = (width + hblank) / PIXEL_MHZ
    vblank = math.ceil((OTSU_BLANK_US + 5.0) / line_us)
    budget = Camera(f"merge_rows_{merges}", width, BUDGET_HEIGHT, frames, hblank, vblank, 1e3 / PIXEL_MHZ, 0.0)
    others = short_cameras(8)
    return [budget, others[1], others[2]]


def row_budget_scenario(name, width, merges, hblank, frames=2):
    """Camera 0 at hblank, which must keep up at the measured edge or above and lose every frame below it"""
    cameras = row_budget_cameras(hblank, width, merges, frames)
    frame_us = (BUDGET_HEIGHT + cameras[0].vblank) * (width + hblank) / PIXEL_MHZ
    limit_us = max(20_000.0, frames * frame_us + 10_000.0)
    loses = hblank < BUDGET_EDGES[(width, merges)]
    return Scenario(name, cameras, {"usb_stall": 0}, limit_us=limit_us,
                    lost_frames={(0, frame) for frame in range(frames)} if loses else set(),
                    causes={0: CAUSE_OVERFLOW} if loses else {})


def drain_cameras(frames, vblank):
    """The replay load's own channel with its sensor held, and two cameras of full tables ending together"""
    return [
        Camera("dot_grid", 128, 32, 1, 176, vblank, 13.468, 0.0),
        Camera("dot_grid", 128, 32, frames, 176, vblank, 13.468, 400.0, 0.0, 1.7e6),
        Camera("dot_grid", 128, 32, frames, 176, vblank, 13.468, 600.0, 0.0, 2.3e6),
    ]


# channel 1 replays while its sensor is held in reset
REPLAY_ONE = {"usb_stall": 0, "hold_cameras": 0b010, "replay_channel": 1, "replay_frames": 3,
              "replay_hblank": 176}
# the replay load of the drain scenarios, into channel 0 with its camera selected and held
REPLAY_LOAD = {"usb_stall": 0, "hold_cameras": 0b001, "replay_channel": 0, "replay_frames": 1, "replay_hblank": 0}

# Sensor raster of the camera model (its default sync widths and front porches)
CAMERA_HSYNC = 44
CAMERA_HFRONT = 88
CAMERA_VSYNC = 5
CAMERA_VFRONT = 4

# Replay pacing, one pair per wrap of an accumulator that adds 297 modulo 400 at 50 MHz
CORE_PERIOD_NS = 20.0
REPLAY_TICK_NS = CORE_PERIOD_NS * 400 / 297

# Time from the CAMERA_CONTROL write to the sensor leaving reset
RELEASE_LATENCY_US = 2.0


def switch_cameras(frames):
    """Camera 0 at 64 x 40 with 250 lines (808 us) of vertical blanking, the others as in the short runs"""
    others = short_cameras(4)
    return [Camera("city_day", 64, 40, frames, 176, 250, 13.468, 400.0, 0.0, 1.7e6), others[1], others[2]]


# Replay of one 64 x 40 slot into channel 0, with 903 us of vertical blanking and frames 1,045 us apart
SWITCH_REPLAY = {"usb_stall": 0, "clock_settle": 400, "replay_channel": 0, "replay_frames": 1,
                 "replay_hblank": 200, "replay_vblank": 254}


def geometry_cameras(frames):
    """The replayed channel 1 at 64 x 16, its sensor held, beside two short cameras"""
    cameras = short_cameras(frames)
    cameras[1] = Camera("dusk", 64, 16, 1, 176, 185, 13.468, 600.0, 1.0 / 3.0, 2.3e6)
    return cameras


def hue_cameras(frames):
    cameras = short_cameras(frames)
    for camera in cameras:
        camera.scene = "hue_straddle"
    return cameras


def cea_camera(scene, drift_ppm, phase, drift_period_ns, frames=3):
    return Camera(scene, 1920, 1080, frames, 280, 45, 1e3 / 74.25, drift_ppm, phase, drift_period_ns)


def camera_last_pixel_us(camera):
    """Time from a sensor's release to the last pixel of its first frame"""
    hsync = min(CAMERA_HSYNC, camera.hblank)
    first_pixel = camera.hblank - min(CAMERA_HFRONT, camera.hblank - hsync)
    vsync = min(CAMERA_VSYNC, camera.vblank)
    first_line = camera.vblank - min(CAMERA_VFRONT, camera.vblank - vsync)
    clocks = (first_line + camera.height - 1) * (camera.width + camera.hblank) + first_pixel + camera.width - 1
    return clocks * camera.period_ns / 1000.0


def replay_active_ns(camera, hblank):
    """Time from the first to the last pair of a replayed frame"""
    slots = camera.width // 2 + (hblank + 1) // 2
    return ((camera.height - 1) * slots + camera.width // 2 - 1) * REPLAY_TICK_NS


def aligned_releases(cameras, channel, hblank, vblank, lead_lines):
    """Sensor release delays after the replay start, so camera frames end lead_lines before the replayed one"""
    replayed = cameras[channel]
    slots = replayed.width // 2 + (hblank + 1) // 2
    first_pair_ns = vblank * slots * REPLAY_TICK_NS
    line_us = slots * REPLAY_TICK_NS / 1000.0
    target = (first_pair_ns + replay_active_ns(replayed, hblank)) / 1000.0 - lead_lines * line_us
    delays = [max(0.0, target - camera_last_pixel_us(camera) - RELEASE_LATENCY_US) for camera in cameras]
    return ",".join(f"{delay:.3f}" for delay in delays)


def acceptance_scenario(name, channel, sequence, scenes_of_cameras, held):
    """Three busy 1080p frames loaded through the host port and replayed, the other cameras at CEA timing"""
    drifts = ((100.0, 7.0e6), (150.0, 11.0e6), (200.0, 13.0e6))
    cameras = [cea_camera(scene, drift, 0.1 * index, period)
               for index, (scene, (drift, period)) in enumerate(zip(scenes_of_cameras, drifts))]
    plusargs = {"usb_stall": 0, "replay_channel": channel, "replay_frames": 3, "replay_hblank": 280,
                "replay_vblank": 45}
    if held:
        plusargs["hold_cameras"] = 1 << channel
    return Scenario(name, cameras, plusargs, limit_us=900_000.0, timeout_s=14_400.0, ci=False,
                    replay=(channel, sequence))


# End the replayed frame two lines after the camera frames, so its reader still fetches at the
# line rate while the camera blocks drain. Its blanking follows at once and stops the reads.
REPLAY_LEAD_LINES = 2


def deadline_scenario(name, lead_lines, together, replay_at_line_rate):
    """Full tables on every channel, one replayed, the camera frames ending lead_lines before it"""
    cameras = [cea_camera("full_table", 100.0, 0.0, 7.0e6), cea_camera("full_table", 150.0, 0.0, 11.0e6),
               cea_camera("full_table", 0.0, 0.0, 0.0)]
    plusargs = {"usb_stall": 0, "hold_cameras": 0b100, "replay_channel": 2, "replay_frames": 4, "replay_slots": 1,
                "replay_hblank": 280, "replay_vblank": 45,
                "align_us": aligned_releases(cameras, 2, 280, 45, lead_lines)}
    return Scenario(name, cameras, plusargs, limit_us=400_000.0, timeout_s=14_400.0, ci=False,
                    replay=(2, "full_table"), together=together, replay_at_line_rate=replay_at_line_rate)


# End the camera frames at line 540 of the next replayed frame, so two full camera blocks drain
# while replay reads for the third channel at its line rate.
MID_FRAME_LEAD_LINES = -(45 + 541)


def host_wait_scenario():
    """Full tables on all three cameras ending together, with replay reading at its line rate"""
    cameras = [cea_camera("full_table", 100.0, 0.0, 7.0e6), cea_camera("full_table", 150.0, 0.0, 11.0e6),
               cea_camera("full_table", 0.0, 0.0, 0.0)]
    # Channel 2 keeps its camera selected and drops the replay stream at the pacer's rate.
    plusargs = {"usb_stall": 0, "replay_channel": 2, "replay_frames": 4, "replay_slots": 1,
                "replay_hblank": 280, "replay_vblank": 45,
                "align_us": aligned_releases(cameras, 2, 280, 45, MID_FRAME_LEAD_LINES)}
    return Scenario("host_wait_drain", cameras, plusargs, limit_us=400_000.0, timeout_s=14_400.0, ci=False,
                    replay=(2, "full_table"), together=(0, 1, 2), replay_at_line_rate=True,
                    drain_host_reads=False, drain_accesses=True)


# Short horizontal blanking, so the next row's first words wait in the line bridge while the
# labelers finish a row and then reach them back to back
BYPASS_WIDTH = 128
BYPASS_HEIGHT = 48


def bypass_cameras(frames=8):
    cameras = []
    for scene, hblank in (("merge_bypass_red", 8), ("merge_bypass_blue", 12)):
        line_us = (BYPASS_WIDTH + hblank) / PIXEL_MHZ
        vblank = math.ceil((OTSU_BLANK_US + 5.0) / line_us)
        cameras.append(Camera(scene, BYPASS_WIDTH, BYPASS_HEIGHT, frames, hblank, vblank, 1e3 / PIXEL_MHZ, 0.0,
                              len(cameras) / 3.0))
    return cameras + [short_cameras(frames)[2]]


SCENARIOS = {
    "basic": Scenario("basic", short_cameras(4), {"usb_stall": 0}),
    "stalls": Scenario("stalls", short_cameras(4), {"usb_stall": 25, "poll": 1}),
    "bad_line": Scenario(
        "bad_line", short_cameras(5, {0: {"drop_pixels": "2,9,6"}}), {"usb_stall": 0},
        losses={(0, 2)}, causes={0: CAUSE_LINE}),
    "replay": Scenario(
        "replay", short_cameras(4),
        {"usb_stall": 0, "hold_cameras": 0b010, "replay_channel": 1, "replay_frames": 3,
         "replay_hblank": 176, "replay_vblank": 185},
        replay=(1, "blue_sky")),
    # The register read during the core reset and the memory read cut by the SDRAM reset time out.
    "resets": Scenario(
        "resets", short_cameras(16), {"usb_stall": 0, "no_sdram_reset": None}, limit_us=40_000.0,
        losses=None, causes={2: "any"}, allowed_timeouts=1),
    "sdram_reset": Scenario(
        "sdram_reset", short_cameras(16),
        {"usb_stall": 0, "no_core_reset": None, "no_camera_reset": None, "no_usb_reset": None},
        limit_us=40_000.0, losses=None, allowed_timeouts=1),
    "stopped_clock": Scenario(
        "stopped_clock", short_cameras(5, {1: {"stop_clock": "2,4,10,200000"}}), {"usb_stall": 0},
        losses={(1, 2)}, causes={1: CAUSE_CLOCK}),
    "replay_loop": Scenario(
        "replay_loop", short_cameras(9), {**REPLAY_ONE, "replay_vblank": 185},
        causes={1: CAUSE_STOPPED}, replay=(1, "blue_sky")),
    "replay_underrun": Scenario(
        "replay_underrun", short_cameras(5), {**REPLAY_ONE, "replay_vblank": 100},
        causes={1: CAUSE_UNDERRUN}, replay=(1, "blue_sky")),
    "select_dead_camera": Scenario(
        "select_dead_camera", short_cameras(8, {0: {"stop_clock": "2,4,10,1500000"}}),
        {"usb_stall": 0, "replay_channel": 0, "replay_frames": 2, "replay_hblank": 176, "replay_vblank": 185},
        losses={(0, 2)}, causes={0: CAUSE_CLOCK}, replay=(0, "plain_signs")),
    "channel_enable": Scenario("channel_enable", short_cameras(9), {"usb_stall": 0}),
    "skip": Scenario(
        "skip", drain_cameras(5, 160), {**REPLAY_LOAD, "replay_vblank": 0},
        limit_us=40_000.0, replay=(0, "dot_grid"), skips="infer", min_skips=1, ci=False),
    "no_skip": Scenario(
        "no_skip", drain_cameras(5, 197), {**REPLAY_LOAD, "replay_vblank": 7},
        limit_us=40_000.0, replay=(0, "dot_grid")),
    "replay_sdram_reset": Scenario(
        "replay_sdram_reset", short_cameras(1), {**REPLAY_ONE, "hold_cameras": 0b111, "replay_vblank": 185},
        replay=(1, "blue_sky")),
    # Labeler corner cases on camera 0, and on camera 1 a dot grid of 640 regions per class,
    # beyond the 512 labels
    "masks": Scenario(
        "masks",
        [
            Camera("pathological", 128, 24, 8, 176, 205, 13.468, 400.0, 0.0, 1.7e6),
            Camera("dot_grid", 128, 40, 3, 176, 197, 13.468, 600.0, 1.0 / 3.0, 2.3e6),
            Camera("city_day", 128, 24, 3, 176, 200, 14.0, 900.0, 2.0 / 3.0, 3.1e6),
        ],
        {"usb_stall": 0}),
    # An SDRAM reset of 3 ms stops the drain for more than two frame periods, so every channel
    # finds both banks busy at least once.
    "skip_reset": Scenario(
        "skip_reset", short_cameras(9), {"usb_stall": 0, "sdram_hold_us": 3000},
        skips="infer", min_skips=3),
    # Every camera shows a red block of hue 250 on one half and 6 on the other. Channel 0 has the
    # default plateau with a steeper upper ramp, channel 1 a plateau of 244 to 12, channel 2 the
    # reset values.
    "hue_straddle": Scenario(
        "hue_straddle", hue_cameras(3), {"usb_stall": 0},
        hue_windows={(0, 0): hue_straddle.STRADDLE_WINDOW, (1, 0): hue_straddle.ZERO_CENTRE_WINDOW},
        hue_centres={0: (252, 170), 1: (0, 170), 2: (252, 170)}),
    "row_budget": row_budget_scenario("row_budget", 128, 20, shortest_hblank(128, 20)),
    "row_budget_over": row_budget_scenario("row_budget_over", 128, 20, BUDGET_EDGES[(128, 20)] - 1),
    "row_budget_wide": row_budget_scenario("row_budget_wide", 640, 100, shortest_hblank(640, 100), frames=1),
    "row_budget_wide_over": row_budget_scenario("row_budget_wide_over", 640, 100, BUDGET_EDGES[(640, 100)] - 1,
                                                frames=1),
    "full": Scenario(
        "full",
        [
            Camera("city_day", 1920, 1080, 3, 280, 45, 1e3 / 74.25, 100.0, 0.0, 7.0e6),
            Camera("forest_road", 1920, 1080, 3, 280, 45, 1e3 / 74.25, 150.0, 0.1, 11.0e6),
            Camera("dusk", 1920, 1080, 3, 280, 45, 1e3 / 74.25, 200.0, 0.2, 13.0e6),
        ],
        {"usb_stall": 0}, limit_us=150_000.0, timeout_s=3600.0, ci=False),
    "xcheck": Scenario(
        "xcheck",
        [
            Camera("cluttered", 128, 8, 1, 176, 40, 13.468, 400.0, 0.0, 1.7e6),
            Camera("dusk", 128, 8, 1, 176, 40, 13.468, 600.0, 0.0, 2.3e6),
            Camera("city_day", 128, 8, 1, 176, 40, 14.0, 900.0, 0.0, 3.1e6),
        ],
        {"usb_stall": 0, "check_unknown": None, "drain_us": 150}, limit_us=2_000.0, timeout_s=1800.0,
        ci=False),
    "acceptance0": acceptance_scenario("acceptance0", 0, "busy_0", ("city_day", "forest_road", "dusk"),
                                       held=True),
    "acceptance1": acceptance_scenario("acceptance1", 1, "busy_1", ("city_day", "cluttered", "dusk"),
                                       held=False),
    "acceptance2": acceptance_scenario("acceptance2", 2, "busy_2", ("city_day", "forest_road", "blue_sky"),
                                       held=False),
    "deadline": deadline_scenario("deadline", REPLAY_LEAD_LINES, (0, 1, 2), False),
    "deadline_line_rate": deadline_scenario("deadline_line_rate", MID_FRAME_LEAD_LINES, (0, 1), True),
    "host_wait_drain": host_wait_scenario(),
    "merge_bypass": Scenario("merge_bypass", bypass_cameras(), {"usb_stall": 0}, bypass_labelers=((0, 0), (1, 1))),
    # Source switches whose new source starts inside the old source's Otsu run
    "switch_to_replay": Scenario(
        "switch_to_replay", switch_cameras(8), SWITCH_REPLAY, replay=(0, "plain_signs")),
    "switch_to_camera": Scenario(
        "switch_to_camera", switch_cameras(3), {**SWITCH_REPLAY, "late_cameras": 0b001}, replay=(0, "plain_signs")),
    # GEOMETRY written in the vertical blanking after replay has queued its next frame
    "replay_geometry": Scenario(
        "replay_geometry", geometry_cameras(4),
        {**REPLAY_ONE, "replay_frames": 1, "replay_hblank": 300, "replay_vblank": 400},
        limit_us=30_000.0, replay=(1, "blue_sky"), geometry_change=(48, 24)),
    # Replay stopped three times while its reader fills the pair FIFO
    "replay_prime_stop": Scenario(
        "replay_prime_stop", short_cameras(3), {**REPLAY_LOAD, "replay_vblank": 185}, replay=(0, "plain_signs")),
    "merge_comb": Scenario(
        "merge_comb",
        [cea_camera("merge_comb", 100.0, 0.0, 7.0e6), cea_camera("merge_comb", 150.0, 0.1, 11.0e6),
         cea_camera("merge_comb", 200.0, 0.2, 13.0e6)],
        {"usb_stall": 0}, limit_us=150_000.0, timeout_s=7200.0, ci=False),
}

CI_SCENARIOS = [name for name, scenario in SCENARIOS.items() if scenario.ci]


# ----------------------------------------------------------------------
# build
# ----------------------------------------------------------------------
def rtl_sources():
    rtl = RTL_DIR
    files = sorted(rtl.glob("*.sv")) + sorted(rtl.glob("*/*.sv"))
    packages = [path for path in files if path.name.endswith("_pkg.sv")]
    packages.sort(key=lambda path: path.name != "tsd_pkg.sv")
    library = [path for path in files if path.parent.name == "lib" and path not in packages]
    units = [path for path in files if path not in packages and path not in library
             and path.name != "tsd_top.sv"]
    return packages + library + units + [rtl / "tsd_top.sv"]


def missing_inputs():
    return [str(path) for path in MODEL_FILES + [TB_DIR / "tb_top.sv"] if not path.is_file()]


def netlist_sources(netlist):
    """A gate-level tsd_top with the yosys ECP5 cell models and the local models of the rest"""
    if shutil.which("yosys-config") is None:
        raise RuntimeError("yosys-config is not on the path")
    share = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip()) / "ecp5"
    sources = [Path(netlist).resolve(), share / "common_sim.vh", share / "ccu2c_sim.vh", NETLIST_CELLS]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise RuntimeError(f"missing netlist inputs: {', '.join(missing)}")
    return sources, share


def build(coverage=False, log=say, netlist=None):
    missing = missing_inputs()
    if missing:
        raise RuntimeError(f"missing testbench inputs: {', '.join(missing)}")
    if shutil.which("verilator") is None:
        raise RuntimeError("verilator is not on the path")

    design = rtl_sources()
    if netlist:
        design, share = netlist_sources(netlist)
    # Measure coverage with the prototype's pass-through clock gate, because only there does a
    # gated register see an edge with its clock enable low.
    if coverage:
        design = [PASS_THROUGH_GATE if path.name == "clock_gate.sv" else path for path in design]
    sources = design + MODEL_FILES + [TB_DIR / "tb_top.sv"]
    flags = [
        "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "tb_top",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SYMRSVDWORD",
        "-j", str(BUILD_JOBS), "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2",
        "-o", "Vtb_top",
    ]
    if coverage:
        flags += ["--coverage-line"]
    # Probe the channel clock gate only where the RTL has one, so the testbench builds either way.
    channel_rtl = RTL_DIR / "channel" / "channel.sv"
    if not netlist and channel_rtl.is_file() and "u_clock_gate" in channel_rtl.read_text():
        flags += ["-DCHANNEL_CLOCK_GATE"]
        if coverage:
            flags += ["-DCLOCK_GATE_PASS_THROUGH"]
    # Internal probes only where the RTL names exist
    if not netlist:
        flags += ["-DRTL_PROBES"]
    if netlist:
        flags += ["-I" + str(share), "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN"]

    # Hash the tool, the flags and every source
    digest = hashlib.sha256()
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    digest.update(version.encode())
    digest.update(" ".join(flags).encode())
    for path in sources:
        digest.update(str(path.relative_to(REPO) if path.is_relative_to(REPO) else path).encode())
        digest.update(path.read_bytes())
    tag = ("coverage_" if coverage else "netlist_" if netlist else "sim_") + digest.hexdigest()[:16]
    folder = BUILD / tag
    binary = folder / "obj" / "Vtb_top"

    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if binary.is_file():
            log(f"build {tag}: cached")
            return binary
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        command = ["verilator"] + flags + ["--Mdir", str(folder / "obj")] + [str(path) for path in sources]
        log(f"build {tag}: verilator on {len(sources)} files")
        started = time.monotonic()
        with open(folder / "build.log", "w") as out:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=folder)
        if done.returncode != 0 or not binary.is_file():
            tail = (folder / "build.log").read_text(errors="replace").splitlines()[-30:]
            raise RuntimeError(f"verilator build failed, see {folder / 'build.log'}:\n" + "\n".join(tail))
        log(f"build {tag}: done in {time.monotonic() - started:.0f} s")
        return binary


def build_icarus(log=say):
    """The RTL of tsd_top compiled with the models in Icarus"""
    missing = missing_inputs()
    if missing:
        raise RuntimeError(f"missing testbench inputs: {', '.join(missing)}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise RuntimeError(f"{tool} is not on the path")

    sources = rtl_sources() + MODEL_FILES + [TB_DIR / "tb_top.sv"]
    flags = ["-g2012", "-s", "tb_top"]
    # Probe the channel clock gate only where the RTL has one, as in the Verilator build.
    channel_rtl = RTL_DIR / "channel" / "channel.sv"
    if channel_rtl.is_file() and "u_clock_gate" in channel_rtl.read_text():
        flags += ["-DCHANNEL_CLOCK_GATE"]

    # Hash the tool, the flags and every source
    digest = hashlib.sha256()
    digest.update(subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.encode())
    digest.update(" ".join(flags).encode())
    for path in sources:
        digest.update(str(path.relative_to(REPO) if path.is_relative_to(REPO) else path).encode())
        digest.update(path.read_bytes())
    folder = BUILD / ("icarus_" + digest.hexdigest()[:16])
    image = folder / "tb_top.vvp"
    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if image.is_file():
            log(f"build {folder.name}: cached")
            return image
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)

        command = ["iverilog"] + flags + ["-o", str(image)] + [str(path) for path in sources]
        log(f"build {folder.name}: iverilog on {len(sources)} files")
        started = time.monotonic()
        with open(folder / "iverilog.log", "w") as out:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=folder)
        if done.returncode != 0 or not image.is_file():
            tail = (folder / "iverilog.log").read_text(errors="replace").splitlines()[-20:]
            raise RuntimeError(f"iverilog failed, see {folder / 'iverilog.log'}:\n" + "\n".join(tail))
        log(f"build {folder.name}: done in {time.monotonic() - started:.0f} s")
        return image


# ----------------------------------------------------------------------
# frames and simulation
# ----------------------------------------------------------------------
def merge_rows_check(rgb, merges):
    """Count the merges of every row with the model, on the red mask that the channel sees"""
    outcome = Channel(0).process_frame(rgb)
    counts = label_frame(outcome.masks[0]).merges_per_row
    if outcome.masks[1].any() or counts[1:] != [merges] * (len(counts) - 1):
        raise ValueError(f"merge_rows_{merges} frame gives merges per row {sorted(set(counts[1:]))} "
                         f"and {int(outcome.masks[1].sum())} blue pixels")


# Labeler corner cases in red, each at an even and an odd pair alignment, one per frame
PATHOLOGICAL_FRAMES = [("notch", 0), ("notch", 1), ("two_region_start", 0), ("two_region_start", 1),
                       ("successive_merges", 0), ("successive_merges", 1), ("comb", 0), ("comb", 1)]


def pathological_frame(width, height, number):
    name, offset = PATHOLOGICAL_FRAMES[number % len(PATHOLOGICAL_FRAMES)]
    return masks.rgb_from_mask(masks.PATHOLOGICAL[name](width, height, offset=offset))


def merge_comb_frame(width, height, number):
    """A frame of the worst legal merge sequence, checked against its masks and the row cost"""
    try:
        import merge_comb
    except ImportError as error:
        raise ValueError(f"the merge_comb scene cannot be made: {error}") from error
    rgb = merge_comb.comb_frame(width, height, number)
    if number == 0:
        red, blue = merge_comb.comb_masks(width, height)
        outcome = Channel(0).process_frame(rgb)
        for name, want, got in (("red", red, outcome.masks[0]), ("blue", blue, outcome.masks[1])):
            if not np.array_equal(np.asarray(want, dtype=bool), got):
                raise ValueError(f"merge_comb frame gives a {name} mask other than comb_masks, "
                                 f"{int(np.sum(np.asarray(want, dtype=bool) != got))} pixels differ")
    return rgb


def scene_frame(name, width, height, number):
    if name == "pathological":
        return pathological_frame(width, height, number)
    if name == "hue_straddle":
        return hue_straddle.hue_straddle_frame(width, height, number)
    if name == "merge_comb":
        return merge_comb_frame(width, height, number)
    rgb = merge_bypass.make_frame(name, width, height, number)
    if rgb is not None:
        return rgb
    rgb = merge_rows.make_frame(name, width, height, number)
    if rgb is None:
        return scenes.make_frame(name, width, height, number)
    if name.startswith("merge_rows_") and number == 0:
        merge_rows_check(rgb, int(name[len("merge_rows_"):]))
    return rgb


def make_frames(scenario, folder, log=say):
    frames = []
    for index, camera in enumerate(scenario.cameras):
        camera_dir = folder / f"camera{index}"
        camera_dir.mkdir(parents=True, exist_ok=True)
        sequence = []
        for number in range(camera.frames):
            rgb = scene_frame(camera.scene, camera.width, camera.height, number)
            path = camera_dir / scenes.frame_file_name(camera.scene, camera.width, camera.height, number)
            write_frame(path, rgb)
            sequence.append((path, rgb))
        frames.append(sequence)
        log(f"{scenario.name}: camera {index} has {camera.frames} frames of {camera.scene} "
            f"at {camera.width} x {camera.height}")
    return frames


def make_replay_frames(scenario, folder, log=say):
    channel, scene = scenario.replay
    camera = scenario.cameras[channel]
    count = scenario.plusargs["replay_frames"]
    folder.mkdir(parents=True, exist_ok=True)

    # Add rows when a later geometry reads more pixels from the slot start.
    rows = camera.height
    if scenario.geometry_change:
        width, height = scenario.geometry_change
        rows = max(rows, -(-width * height // camera.width))
    sequence = []
    for number in range(count):
        rgb = scene_frame(scene, camera.width, rows, number)
        path = folder / scenes.frame_file_name(scene, camera.width, rows, number)
        write_frame(path, rgb)
        sequence.append((path, rgb))
    listing = folder / "frames.txt"
    listing.write_text("".join(f"{path}\n" for path, _ in sequence))
    log(f"{scenario.name}: {count} frames of {scene} to replay into channel {channel}")
    return sequence, listing


def class_configs(scenario, channel):
    """Red and blue configuration of a channel, with the hue windows that the testbench writes"""
    return tuple(replace(config, hue=scenario.hue_windows[(channel, index)]) if (channel, index) in scenario.hue_windows
                 else config for index, config in enumerate((RED_DEFAULT, BLUE_DEFAULT)))


def format_plusargs(scenario):
    """Ring geometry and block format from the model, and the hue windows to write"""
    args = [f"+ring_slots={RING_SLOTS}", f"+ring_slot_bytes={RING_SLOT_BYTES}", f"+record_words={RECORD_WORDS}",
            f"+block_version={VERSION}"]
    for (channel, class_index), window in sorted(scenario.hue_windows.items()):
        value = window.lo | window.hi << 8 | window.slope_lo << 16 | window.slope_hi << 24
        args.append(f"+hue_window_{channel}_{class_index}={value:08x}")
    if scenario.geometry_change:
        args += [f"+new_width={scenario.geometry_change[0]}", f"+new_height={scenario.geometry_change[1]}"]
    return args


def camera_plusargs(scenario, frames):
    args = []
    for index, camera in enumerate(scenario.cameras):
        listing = frames[index][0][0].parent / "frames.txt"
        listing.write_text("".join(f"{path}\n" for path, _ in frames[index]))
        name = f"camera{index}"
        args += [
            f"+list{index}={listing}",
            f"+phase{index}={camera.phase}",
            f"+{name}_frames={camera.frames}",
            f"+{name}_timing={camera.width},{camera.hblank},{camera.height},{camera.vblank}",
            f"+{name}_period={camera.period_ns}",
            f"+{name}_drift={camera.drift_ppm}",
            f"+{name}_drift_period_ns={camera.drift_period_ns}",
        ]
        for fault, value in camera.faults.items():
            args.append(f"+{name}_{fault}={value}")
    return args


def simulate(command, scenario, folder, frames, extra=(), log=say):
    out = folder / "tb_top.out"
    sim_log = folder / "sim.log"
    for path in (out, sim_log):
        if path.exists():
            path.unlink()
    # Let the run go on past a model or assertion error, so every later check still reports.
    args = [str(item) for item in command]
    args += [f"+scenario={scenario.name}", f"+out={out}", f"+limit_us={scenario.limit_us}",
             "+verilator+error+limit+1000"]
    args += [f"+{key}" if value is None else f"+{key}={value}" for key, value in scenario.plusargs.items()]
    args += camera_plusargs(scenario, frames)
    args += list(extra)
    args += format_plusargs(scenario)

    log(f"{scenario.name}: simulating, log in {sim_log}")
    started = time.monotonic()
    last_report = started
    with open(sim_log, "w") as handle:
        process = subprocess.Popen(args, stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
        while True:
            try:
                process.wait(timeout=5)
                break
            except subprocess.TimeoutExpired:
                pass
            elapsed = time.monotonic() - started
            if elapsed > scenario.timeout_s:
                process.kill()
                process.wait()
                raise TimeoutError(f"{scenario.name}: simulation exceeded {scenario.timeout_s:.0f} s")
            if time.monotonic() - last_report >= 30:
                last_report = time.monotonic()
                blocks = 0
                if out.exists():
                    blocks = sum(1 for line in out.read_text(errors="replace").splitlines()
                                 if line.startswith("block "))
                log(f"{scenario.name}: {elapsed:.0f} s, {blocks} blocks read so far")
    seconds = time.monotonic() - started
    log(f"{scenario.name}: simulation ended with code {process.returncode} after {seconds:.0f} s")
    return out, sim_log, process.returncode, seconds


# ----------------------------------------------------------------------
# testbench output
# ----------------------------------------------------------------------
@dataclass
class Output:
    done: bool = False
    errors: list = field(default_factory=list)
    checks: dict = field(default_factory=dict)
    blocks: list = field(default_factory=list)
    discards: list = field(default_factory=list)
    registers: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    losses: dict = field(default_factory=dict)
    frames: dict = field(default_factory=dict)
    frame_done: list = field(default_factory=list)
    events: list = field(default_factory=list)
    replays: dict = field(default_factory=dict)
    feeds: dict = field(default_factory=dict)
    values: dict = field(default_factory=dict)
    unparsed: list = field(default_factory=list)
    # blocks cut by an SDRAM reset: phase, sequence, camera, frame
    abandons: list = field(default_factory=list)


# Feed items and their argument counts: camera frames first to end, a replayed slot (with the width and
# height read from it when they are not the slot's own), a loss inside a frame or outside one, a source
# switch and a restart after the channel was disabled.
FEED_ITEMS = {"camera": (2,), "replay": (1, 3), "lose": (0,), "lose_idle": (0,), "source": (1,), "restart": (0,)}


def parse_output(path):
    result = Output()
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        parts = line.split()
        if not parts:
            continue
        kind = parts[0]
        try:
            if kind == "scenario":
                result.values["scenario"] = parts[1]
            elif kind == "done":
                result.done = True
                result.values["tb_errors"] = int(parts[2])
            elif kind == "error":
                result.errors.append(" ".join(parts[1:]))
            elif kind == "check":
                result.checks.setdefault(parts[1], []).append((parts[2] == "pass", " ".join(parts[3:])))
            elif kind == "block":
                words = [int(item, 16) for item in parts[3:]]
                result.blocks.append((int(parts[1]), int(parts[2]), words))
            elif kind == "discard":
                result.discards.append((int(parts[1]), int(parts[2]), " ".join(parts[3:])))
            elif kind == "abandon":
                if len(parts) != 5:
                    raise ValueError(line)
                result.abandons.append(tuple(int(item) for item in parts[1:5]))
            elif kind == "register":
                result.registers[(parts[1], int(parts[2]))] = int(parts[3], 16)
            elif kind == "range":
                # phase, camera, first frame, end frame
                phase, camera, first, end = (int(item) for item in parts[1:5])
                result.ranges[(phase, camera)] = (first, end)
            elif kind == "lose":
                camera, frame = int(parts[1]), int(parts[2])
                result.losses.setdefault(camera, []).append((frame, " ".join(parts[3:])))
            elif kind == "frame":
                camera, index = int(parts[1]), int(parts[2])
                result.frames[(camera, index)] = (float(parts[3]), float(parts[4]), int(parts[5]))
            elif kind == "frame_done":
                result.frame_done.append(float(parts[2]))
            elif kind == "feed":
                # phase, channel, then one item of what the channel was given, in order
                if parts[3] not in FEED_ITEMS or len(parts) - 4 not in FEED_ITEMS[parts[3]]:
                    raise ValueError(line)
                item = (parts[3],) + tuple(int(value) if value.isdigit() else value for value in parts[4:])
                result.feeds.setdefault((int(parts[1]), int(parts[2])), []).append(item)
            elif kind == "replay":
                result.replays[(int(parts[1]), int(parts[2]))] = int(parts[3])
            elif kind == "event":
                result.events.append((parts[1], float(parts[2]), " ".join(parts[3:])))
            elif kind == "value":
                result.values[parts[1]] = " ".join(parts[2:])
            else:
                result.unparsed.append(f"line {number}: {line[:80]}")
        except (IndexError, ValueError):
            result.unparsed.append(f"line {number}: {line[:80]}")
    return result


# ----------------------------------------------------------------------
# expected blocks
# ----------------------------------------------------------------------
@dataclass
class Expected:
    skips: dict = field(default_factory=dict)
    blocks: dict = field(default_factory=dict)
    channels: dict = field(default_factory=dict)
    losses: dict = field(default_factory=dict)
    frame_numbers: dict = field(default_factory=dict)


def slot_frame(rgb, width, height):
    """The frame that replay reads from a slot at another geometry, its first width x height pixels"""
    pixels = np.asarray(rgb).reshape(-1, 3)
    if width * height > len(pixels):
        raise ValueError(f"a {width} x {height} frame needs {width * height} pixels, the slot holds {len(pixels)}")
    return pixels[:width * height].reshape(height, width, 3)


def expected_blocks(scenario, result, frames, log=say, replay_frames=None):
    expected = Expected()
    phases = sorted({phase for phase, _ in result.ranges})
    for phase in phases:
        for camera in range(len(scenario.cameras)):
            if (phase, camera) not in result.ranges:
                continue
            first, end = result.ranges[(phase, camera)]
            lost = {frame for frame, _ in result.losses.get(camera, [])}
            lost |= {frame for index, frame in scenario.lost_frames if index == camera}
            channel = Channel(camera, *class_configs(scenario, camera))
            blocks = []
            numbers = []
            losses = 0
            skipped = []
            written = {words[1] for block_phase, _, words in result.blocks
                       if block_phase == phase and len(words) >= 8 and words[0] & 3 == camera}

            cut = {frame for cut_phase, _, cut_camera, frame in result.abandons
                   if cut_phase == phase and cut_camera == camera}

            # A frame whose number has no block was skipped, when the scenario allows skips. A frame
            # whose block an SDRAM reset cut was labeled, so it counts as no skip.
            def take(rgb, label):
                number = (channel.frame_count + 1) & 0xFFFFFFFF
                skip = scenario.skips == "infer" and number not in written and label not in cut
                outcome = channel.process_frame(rgb, skipped=skip)
                if skip:
                    skipped.append(label)
                    return
                if label in cut:
                    return
                words = block_words(outcome.block, 0)
                words[7] = None
                blocks.append(words)
                numbers.append(label)

            if (phase, camera) in result.feeds:
                for item in result.feeds[(phase, camera)]:
                    kind = item[0]
                    if kind == "camera":
                        for index in range(item[1], item[2]):
                            if index in lost:
                                channel.lose_frame()
                                losses += 1
                            else:
                                take(frames[camera][index][1], index)
                    elif kind == "replay":
                        if replay_frames is None or item[1] >= len(replay_frames):
                            raise ValueError(f"channel {camera} was fed replay slot {item[1]}, which was not loaded")
                        rgb = replay_frames[item[1]][1]
                        if len(item) == 4:
                            rgb = slot_frame(rgb, item[2], item[3])
                        take(rgb, f"replay {item[1]}")
                    elif kind in ("lose", "lose_idle"):
                        channel.lose_frame(started=kind == "lose")
                        losses += 1
                    elif kind == "source":
                        channel.switch_source(item[1] == "replay")
                    else:
                        channel.thresholds = None
                source = "fed " + " ".join("".join(str(part) for part in item) for item in result.feeds[(phase, camera)])
            elif (phase, camera) in result.replays:
                if first != end or replay_frames is None:
                    raise ValueError(f"channel {camera} mixes camera and replay frames in phase {phase}")
                channel.switch_source(True)
                for index in range(result.replays[(phase, camera)]):
                    take(replay_frames[index][1], f"replay {index}")
                source = f"{result.replays[(phase, camera)]} replayed frames"
            else:
                source = f"camera frames {first} to {end - 1}"
            if (phase, camera) not in result.feeds:
                for index in range(first, end):
                    if index in lost:
                        channel.lose_frame()
                        losses += 1
                        continue
                    take(frames[camera][index][1], index)
            expected.blocks[(phase, camera)] = blocks
            expected.channels[(phase, camera)] = channel
            expected.losses[(phase, camera)] = losses
            expected.frame_numbers[(phase, camera)] = numbers
            expected.skips[(phase, camera)] = skipped
            shown = f", skipped {skipped}" if skipped else ""
            log(f"{scenario.name}: phase {phase} channel {camera}: {source}, "
                f"{len(blocks)} blocks expected, {losses} lost{shown}")
    return expected


# ----------------------------------------------------------------------
# comparison
# ----------------------------------------------------------------------
def hex_word(word):
    return word if isinstance(word, str) else f"{word:08x}"


# block version of the previous release, whose ring rule must reject every block
OLD_VERSION = 1


def compare_blocks(scenario, result, expected):
    failures = []
    by_channel = {}
    for phase, sequence, words in result.blocks:
        if len(words) < HEADER_WORDS:
            failures.append(f"phase {phase} block {sequence}: only {len(words)} words")
            continue
        if words[7] != sequence:
            failures.append(f"phase {phase} block {sequence}: sequence word is {words[7]}")

        # The testbench checked RING_RESERVED when it read the block, so only the header is left here.
        if not ring_rule_accepts(words, sequence, sequence, VERSION):
            failures.append(f"phase {phase} block {sequence}: header word 0 {words[0]:08x} fails the ring rule "
                            f"of version {VERSION} (magic {MAGIC:04x})")
        if ring_rule_accepts(words, sequence, sequence, OLD_VERSION):
            failures.append(f"phase {phase} block {sequence}: the ring rule of version {OLD_VERSION} accepts it")
        by_channel.setdefault((phase, words[0] & 3), []).append((sequence, words))

    for key, want in sorted(expected.blocks.items()):
        phase, camera = key
        got = by_channel.pop(key, [])
        if len(got) != len(want):
            failures.append(f"phase {phase} channel {camera}: {len(got)} blocks read, {len(want)} expected "
                            f"(frames {expected.frame_numbers[key]})")
        for position, (words_want, (sequence, words_got)) in enumerate(zip(want, got)):
            mismatches = block_mismatches(words_want, words_got)
            if mismatches:
                shown = ", ".join(f"word {index}: {hex_word(want_word)} expected, {hex_word(got_word)} read"
                                  for index, want_word, got_word in mismatches[:4])
                frame = expected.frame_numbers[key][position]
                failures.append(f"phase {phase} channel {camera} block {position} (ring {sequence}, frame "
                                f"{frame}): {len(mismatches)} words differ: {shown}")
        timestamps = [words[2] for _, words in got]
        steps = [(later - earlier) & 0xFFFFFFFF for earlier, later in zip(timestamps, timestamps[1:])]
        if any(step >= 0x80000000 for step in steps):
            failures.append(f"phase {phase} channel {camera}: timestamps are not increasing: {timestamps}")
    for (phase, camera), got in sorted(by_channel.items()):
        failures.append(f"phase {phase} channel {camera}: {len(got)} blocks read, none expected")
    return failures


def compare_registers(scenario, result, expected, causes):
    failures = []
    if not expected.channels:
        return ["no channel expectations: the testbench reported no frame ranges"]
    last_phase = max(phase for phase, _ in expected.channels)

    def register(name, index):
        if (name, index) not in result.registers:
            failures.append(f"register {name} {index} was not reported")
            return None
        return result.registers[(name, index)]

    def want(name, index, value, mask=0xFFFFFFFF):
        got = register(name, index)
        if got is not None and (got & mask) != value:
            failures.append(f"register {name} {index} reads {got:#010x}, {value:#x} expected "
                            f"under mask {mask:#x}")

    blocks_in_phase = sum(1 for phase, _, _ in result.blocks if phase == last_phase)
    discards_in_phase = sum(1 for phase, _, _ in result.discards if phase == last_phase)
    # An abandoned block keeps its slot and sequence number, so both counts go on past it.
    abandoned_in_phase = sum(1 for phase, *_ in result.abandons if phase == last_phase)
    want("RING_COMPLETED", 0, blocks_in_phase + discards_in_phase + abandoned_in_phase)
    want("RING_RESERVED", 0, blocks_in_phase + discards_in_phase + abandoned_in_phase)

    for camera in range(len(scenario.cameras)):
        key = (last_phase, camera)
        if key not in expected.channels:
            continue
        channel = expected.channels[key]
        want("FRAME_COUNT", camera, channel.frame_count)
        want("LOSS_COUNT", camera, expected.losses[key])
        want("SKIP_COUNT", camera, len(expected.skips.get(key, [])))
        if causes.get(camera) is None:
            want("LOSS_CAUSE", camera, 0)
        elif causes[camera] == "any":
            got = register("LOSS_CAUSE", camera)
            if got is not None and got == 0:
                failures.append(f"register LOSS_CAUSE {camera} is zero after a loss")
        else:
            want("LOSS_CAUSE", camera, causes[camera])
        # A channel whose last camera frame was lost still waits for a clean start.
        last_frame = (camera, scenario.cameras[camera].frames - 1)
        lost_at_end = last_frame in (scenario.lost_frames | (scenario.losses or set()))
        want("CH_STATUS", camera, 0x4 if lost_at_end else 0, mask=0xD)
        blocks = expected.blocks[key]
        if blocks:
            # The threshold in use is the one the last frame started with.
            last = blocks[-1]
            for class_index in range(2):
                default = channel.configs[class_index].threshold_default
                used = (last[4] >> (8 * class_index)) & 0xFF
                want("THRESHOLD", 2 * camera + class_index, default | used << 8)
            red, blue = last[5] & 0x3FF, (last[5] >> 16) & 0x3FF
            want("REGION_COUNT", 2 * camera, red | (last[6] & 0xFFFF) << 16)
            want("REGION_COUNT", 2 * camera + 1, blue | (last[6] >> 16) << 16)
            overflow_red = sum(1 for words in blocks if words[3] & 2)
            overflow_blue = sum(1 for words in blocks if words[3] & 4)
            want("OVERFLOW_COUNT", 2 * camera, overflow_red)
            want("OVERFLOW_COUNT", 2 * camera + 1, overflow_blue)
    return failures


def log_errors(sim_log):
    """Error and assertion lines of the simulator log"""
    lines = [line.strip() for line in Path(sim_log).read_text(errors="replace").splitlines()
             if "%Error" in line or "%Fatal" in line or "Assertion failed" in line
             or line.startswith(("ERROR:", "FATAL:"))]
    distinct = list(dict.fromkeys(re.sub(r"^\[\d+\] ", "", line) for line in lines))
    failures = [f"simulator: {line}" for line in distinct[:5]]
    if len(distinct) > 5:
        failures.append(f"simulator: {len(distinct) - 5} more distinct error lines")
    return failures


# testbench checks that every run makes
REQUIRED_CHECKS = ("version", "ring_geometry", "old_version_rule")


def host_timeouts(result):
    """Host responses with status 2, unexpected and expected, or None when the testbench gave no count"""
    fields = result.values.get("host_timeouts", "").split()
    return (int(fields[0]), int(fields[1])) if len(fields) == 2 else None


def timeout_failures(scenario, result):
    counts = host_timeouts(result)
    if counts is None:
        return ["the testbench reported no count of host time-outs"]
    unexpected, expected = counts
    failures = []
    if unexpected:
        failures.append(f"{unexpected} host responses with status 2 (time-out) where none was expected")
    if expected > scenario.allowed_timeouts:
        failures.append(f"{expected} host time-outs in domain resets, {scenario.allowed_timeouts} allowed")
    return failures


def judge(scenario, result, frames, log=say, replay_frames=None):
    failures = []
    if not result.done:
        failures.append("the testbench did not finish (no done line)")
    failures += [f"unparsed {line}" for line in result.unparsed]
    failures += [f"testbench error: {text}" for text in result.errors]
    for name, outcomes in sorted(result.checks.items()):
        failures += [f"check {name} failed: {detail}" for passed, detail in outcomes if not passed]
    failures += [f"check {name} did not run" for name in REQUIRED_CHECKS if name not in result.checks]
    failures += timeout_failures(scenario, result)
    failures += [f"block {sequence} of phase {phase} discarded: {detail}"
                 for phase, sequence, detail in result.discards]

    # frames sent against frames planned
    held = scenario.plusargs.get("hold_cameras", 0)
    for camera, plan in enumerate(scenario.cameras):
        sent = sum(1 for (index, _) in result.frames if index == camera)
        if sent != (0 if held >> camera & 1 else plan.frames):
            failures.append(f"camera {camera} sent {sent} complete frames, {plan.frames} planned")

    planned = scenario.losses
    reported = {(camera, frame) for camera, items in result.losses.items() for frame, _ in items}
    if planned is not None and reported != planned:
        failures.append(f"lost frames {sorted(reported)} reported, {sorted(planned)} planned")

    if scenario.replay and scenario.replay[0] not in {channel for _, channel in result.replays}:
        failures.append("the testbench reported no replayed frames")
    try:
        expected = expected_blocks(scenario, result, frames, log, replay_frames)
    except ValueError as error:
        failures.append(str(error))
        return failures, Expected()
    failures += compare_blocks(scenario, result, expected)
    for phase, sequence, camera, frame in result.abandons:
        if any(block_phase == phase and block_sequence == sequence for block_phase, block_sequence, _ in result.blocks):
            failures.append(f"block {sequence} of phase {phase} (camera {camera} frame {frame}) was read, "
                            f"although the SDRAM reset cut it")
    failures += compare_registers(scenario, result, expected, scenario.causes)
    skips = sum(len(items) for items in expected.skips.values())
    if skips < scenario.min_skips:
        failures.append(f"{skips} frames skipped, at least {scenario.min_skips} expected")
    total = sum(len(blocks) for blocks in expected.blocks.values())
    if total == 0:
        failures.append("no block was expected, so nothing was compared")
    log(f"{scenario.name}: {len(result.blocks)} blocks read, {total} expected, "
        f"{sum(len(items) for items in result.checks.values())} testbench checks, {len(failures)} failures")
    return failures, expected


RECORD_DEADLINE_US = 2000.0


def latency_report(scenario, result):
    """Pixel rates and the time from each frame's last pixel to its block's frame-done pulse"""
    lines = []
    failures = []
    completions = result.frame_done
    for phase, sequence, words in result.blocks:
        camera = words[0] & 3
        index = result.ranges.get((phase, camera), (0, 0))[0] + words[1] - 1
        if (camera, index) not in result.frames or sequence >= len(completions):
            failures.append(f"block {sequence}: camera {camera} frame {index} has no timing")
            continue
        start, last_pixel, _ = result.frames[(camera, index)]
        latency = (completions[sequence] - last_pixel) / 1000.0
        lines.append(f"block {sequence}: camera {camera} frame {index}, header written {latency:.1f} us "
                     f"after the last pixel")
        if latency > RECORD_DEADLINE_US:
            failures.append(f"block {sequence} landed {latency:.1f} us after the last pixel, "
                            f"{RECORD_DEADLINE_US:.0f} us allowed")
    for camera, plan in enumerate(scenario.cameras):
        spans = sorted(value for (index, _), value in result.frames.items() if index == camera)
        if len(spans) < 2:
            continue
        pixels = plan.width * plan.height
        active = pixels / (spans[0][1] - spans[0][0]) * 1000.0
        sustained = pixels * (len(spans) - 1) / (spans[-1][1] - spans[0][1]) * 1000.0
        lines.append(f"camera {camera}: {active:.2f} Mpixel/s within a frame, {sustained:.2f} Mpixel/s "
                     f"sustained over {len(spans)} frames")
    return lines, failures


SDRAM_PEAK_MB_S = 400.0
# Record deadline derivation of the specification: the drain bound of three full blocks, the
# longest host wait behind it, and the bridge time-out of 131,072 usb_clk cycles at 60 MHz
DRAIN_BOUND_US = 1490.0
HOST_WAIT_BOUND_US = 1500.0
BRIDGE_TIMEOUT_US = 131_072 / 60.0
HOST_COMMANDS = {1: "register write", 2: "register read", 3: "memory write", 4: "memory read"}
# the deadline runs need their frames to end within this many lines
TOGETHER_LINES = 5
# Replay reads 194.4 MB/s over its active lines (1920 x 1125 x 30 packed 24-bit pixels a second).
# Its FIFO of 3 KB can run ahead or behind within a drain window of a few hundred microseconds,
# so a window at the line rate is taken as one above 90 % of it.
REPLAY_LINE_MB_S = 0.9 * 194.4
TRAFFIC_NAMES = ("replay read", "host write", "record write", "host read")


def traffic_samples(result):
    samples = []
    for key, text in result.values.items():
        if key.startswith("traffic_"):
            fields = text.split()
            samples.append((float(fields[0]), [int(item) for item in fields[1:7]]))
    return sorted(samples)


def traffic_between(samples, start, end):
    """Bytes per client between two times, taken from the samples just before them"""
    times = [time for time, _ in samples]

    def counters(at):
        return samples[max(0, bisect.bisect_right(times, at) - 1)][1]

    first, last = counters(start), counters(end)
    slot_read, slot_write, ring_read, ring_write = (4 * (last[i] - first[i]) for i in range(4))
    return {"replay read": slot_read, "host write": slot_write, "record write": ring_write,
            "host read": ring_read, "refreshes": last[5] - first[5]}


def traffic_line(label, traffic, start, end):
    seconds = (end - start) * 1e-9
    rates = [f"{name} {traffic[name] / seconds / 1e6:.1f}" for name in TRAFFIC_NAMES]
    total = sum(traffic[name] for name in TRAFFIC_NAMES) / seconds / 1e6
    return (f"{label}, {(end - start) / 1000.0:.1f} us: " + ", ".join(rates) +
            f" MB/s, total {total:.1f} MB/s ({100.0 * total / SDRAM_PEAK_MB_S:.0f}% of {SDRAM_PEAK_MB_S:.0f}), "
            f"{traffic['refreshes']} refreshes")


def record_timing_report(scenario, result):
    """Time from each frame's last pixel to its block's last record word and header, and the SDRAM traffic"""
    lines = []
    failures = []
    if "core_release" not in result.values:
        return lines, ["the testbench reported no core reset release, so no block can be timed"]
    release = float(result.values["core_release"])
    hblank = scenario.plusargs.get("replay_hblank", 280)

    # Place each frame's last pixel. A camera frame has it at the pins. A replayed frame has it
    # from its header timestamp, the core cycle that took its first pair, plus the pacing.
    timed = []
    for phase, sequence, words in result.blocks:
        camera = words[0] & 3
        plan = scenario.cameras[camera]
        taken = release + CORE_PERIOD_NS * words[2]
        if words[3] & 1:
            source = "replay"
            last_pixel = taken + replay_active_ns(plan, hblank)
        else:
            index = result.ranges.get((phase, camera), (0, 0))[0] + words[1] - 1
            if (camera, index) not in result.frames:
                failures.append(f"block {sequence}: camera {camera} frame {index} has no timing")
                continue
            source = "camera"
            first_pixel, last_pixel, _ = result.frames[(camera, index)]
            line_ns = (plan.width + plan.hblank) * plan.period_ns
            if not 0.0 <= taken - first_pixel <= line_ns:
                failures.append(f"block {sequence}: its timestamp puts the first pixel "
                                f"{(taken - first_pixel) / 1000.0:.2f} us after the pins, outside one line")

        fields = result.values.get(f"block_time_{sequence}", "").split()
        if len(fields) != 5:
            failures.append(f"block {sequence}: no SDRAM write times")
            continue
        count = int(fields[0])
        last_record, latest_record, first_record, header = (float(item) for item in fields[1:])
        red, blue = words[5] & 0x3FF, (words[5] >> 16) & 0x3FF
        if count != RECORD_WORDS * (red + blue):
            failures.append(f"block {sequence}: {count} record words in SDRAM, {RECORD_WORDS * (red + blue)} "
                            f"in its header")
        if header < 0 or (count and first_record < 0):
            failures.append(f"block {sequence}: a record or header word was never written")
            continue
        if header < latest_record:
            failures.append(f"block {sequence}: header written {(latest_record - header) / 1000.0:.2f} us "
                            f"before its last record word")
        record_us = (max(last_record, latest_record) - last_pixel) / 1000.0 if count else None
        header_us = (header - last_pixel) / 1000.0
        timed.append((sequence, camera, source, words, last_pixel, record_us, header_us, header))
        shown = f"last record word {record_us:.1f} us, " if count else "no records, "
        lines.append(f"block {sequence}: channel {camera} {source} frame {words[1]}, {red} red and {blue} blue "
                     f"records, {shown}header {header_us:.1f} us after the last pixel")
        for name, latency in (("last record word", record_us), ("header", header_us)):
            if latency is not None and not 0.0 < latency <= RECORD_DEADLINE_US:
                failures.append(f"block {sequence}: {name} {latency:.1f} us after the last pixel, "
                                f"0 to {RECORD_DEADLINE_US:.0f} us allowed")
    if not timed:
        return lines, failures + ["no block could be timed"]
    worst = max(timed, key=lambda item: item[6])
    lines.append(f"worst: block {worst[0]} (channel {worst[1]} {worst[2]}), last record word "
                 f"{worst[5] or 0.0:.1f} us and header {worst[6]:.1f} us after the last pixel, "
                 f"{RECORD_DEADLINE_US:.0f} us allowed")

    # Host accesses wait behind the drain, and none may time out.
    wait = result.values.get("host_wait", "").split()
    counts = host_timeouts(result)
    if len(wait) != 5 or counts is None:
        failures.append("the testbench reported no host wait or no count of host time-outs")
    else:
        lines.append(f"longest host wait: {float(wait[0]):.1f} us, a {HOST_COMMANDS.get(int(wait[1]), 'request')} "
                     f"at {wait[2]} answered at {float(wait[3]) / 1e6:.3f} ms, {sum(counts)} of {wait[4]} responses "
                     f"timed out; specification: drain bound {DRAIN_BOUND_US:.0f} us, longest host wait "
                     f"{HOST_WAIT_BOUND_US:.0f} us, limit {RECORD_DEADLINE_US:.0f} us, bridge time-out "
                     f"{BRIDGE_TIMEOUT_US:.0f} us")
        if sum(counts):
            failures.append(f"{sum(counts)} host responses with status 2 (time-out), none allowed in a timed run")

    # camera rates
    for camera, plan in enumerate(scenario.cameras):
        spans = sorted(value for (index, _), value in result.frames.items() if index == camera)
        if len(spans) >= 2:
            sustained = plan.width * plan.height * (len(spans) - 1) / (spans[-1][1] - spans[0][1]) * 1000.0
            lines.append(f"camera {camera}: {len(spans)} frames at {sustained:.2f} Mpixel/s")

    # traffic over each replayed frame period, and from each group of frame ends to its last header
    samples = traffic_samples(result)
    if len(samples) < 2:
        return lines, failures + ["the testbench reported no SDRAM traffic samples"]
    replayed = sorted(item[4] for item in timed if item[2] == "replay")
    for start, end in zip(replayed, replayed[1:]):
        lines.append(traffic_line(f"replayed frame period from {start / 1e6:.3f} ms",
                                  traffic_between(samples, start, end), start, end))
    # Group the frame ends that lie within a quarter of a frame period.
    plan = scenario.cameras[0]
    group_ns = (plan.width + plan.hblank) * (plan.height + plan.vblank) * plan.period_ns / 4
    groups = []
    for item in sorted(timed, key=lambda entry: entry[4]):
        if groups and item[4] - groups[-1][0][4] < group_ns:
            groups[-1].append(item)
        else:
            groups.append([item])
    together_groups = 0
    windows = []
    for group in groups:
        start = min(item[4] for item in group)
        end = max(item[7] for item in group)
        spread = max(item[4] for item in group) - start
        traffic = traffic_between(samples, start, end)
        label = (f"frame ends at {start / 1e6:.3f} ms, {len(group)} blocks, last pixels within "
                 f"{spread / 1000.0:.1f} us, to the last header")
        lines.append(traffic_line(label, traffic, start, end))
        members = [item for item in group if item[1] in scenario.together]
        if not scenario.together or len(members) < len(scenario.together):
            continue

        # Every planned channel ends a frame here, so this must be the worst case.
        line_ns = (plan.width + plan.hblank) * plan.period_ns
        full = all((item[3][5] & 0x3FF) == 512 and (item[3][5] >> 16) & 0x3FF == 512 and not item[3][3] & 6
                   for item in members)
        member_spread = max(item[4] for item in members) - min(item[4] for item in members)
        replay_rate = traffic["replay read"] / ((end - start) * 1e-9) / 1e6
        replay_enough = replay_rate >= REPLAY_LINE_MB_S if scenario.replay_at_line_rate else replay_rate > 0
        host_enough = traffic["host read"] > 0 or not scenario.drain_host_reads
        if full and member_spread <= TOGETHER_LINES * line_ns and replay_enough and host_enough:
            together_groups += 1
            windows.append((start, end, group))
        else:
            failures.append(f"frame ends at {start / 1e6:.3f} ms: {len(members)} planned blocks within "
                            f"{member_spread / 1000.0:.1f} us, full tables {full}, replay read {replay_rate:.1f} MB/s, "
                            f"host read {traffic['host read']} bytes, so not the worst case")
    wanted = min(camera.frames for index, camera in enumerate(scenario.cameras)
                 if not scenario.plusargs.get("hold_cameras", 0) >> index & 1)
    if scenario.together and together_groups < wanted:
        failures.append(f"{together_groups} frame ends had channels {scenario.together} with full tables, "
                        f"{wanted} planned")
    if scenario.drain_accesses:
        access_lines, access_failures = drain_access_report(result, windows, wanted)
        lines += access_lines
        failures += access_failures
    return lines, failures


def drain_access_report(result, windows, wanted):
    """Host accesses sent at the first drain read of each worst drain, with their waits"""
    lines = []
    failures = []
    accesses = []
    for key, text in result.values.items():
        if key.startswith("drain_access_"):
            fields = text.split()
            if len(fields) != 7:
                failures.append(f"{key}: {len(fields)} fields, 7 expected")
                continue
            accesses.append((int(key[len("drain_access_"):]), int(fields[0]), fields[1], int(fields[2]),
                             *(float(item) for item in fields[3:])))
    accesses.sort()
    if len(accesses) != wanted:
        failures.append(f"{len(accesses)} host accesses at a drain start reported, {wanted} planned")
    for group, kind, address, status, drain_start, issued, last_byte, answered in accesses:
        name = f"{HOST_COMMANDS.get(kind, 'request')} at drain {group}"
        wait_us = (answered - last_byte) / 1000.0
        inside = [window for window in windows if window[0] <= drain_start <= window[1]]
        if len(inside) != 1:
            failures.append(f"{name}: its drain start at {drain_start / 1e6:.6f} ms lies in no frame end with "
                            f"every planned table full")
            continue
        start, end, blocks = inside[0]
        first_records = []
        for item in blocks:
            fields = result.values.get(f"block_time_{item[0]}", "").split()
            if len(fields) == 5 and float(fields[3]) >= 0:
                first_records.append(float(fields[3]))
        first_record = min(first_records) if first_records else float("nan")
        lines.append(f"{name} to {address}: drain start {(drain_start - start) / 1000.0:.1f} us after the first "
                     f"last pixel, request sent {issued - drain_start:.0f} ns after it, its last byte taken "
                     f"{(last_byte - drain_start) / 1000.0:.2f} us after it, first record word in SDRAM "
                     f"{(first_record - drain_start) / 1000.0:.2f} us after it, last header "
                     f"{(end - drain_start) / 1000.0:.1f} us after it; status {status}, host wait {wait_us:.1f} us "
                     f"against {HOST_WAIT_BOUND_US:.0f} us in the specification and a bridge time-out of "
                     f"{BRIDGE_TIMEOUT_US:.0f} us")
        if status != 0:
            failures.append(f"{name}: status {status}, 0 expected")
        if not 0.0 <= issued - drain_start <= CORE_PERIOD_NS:
            failures.append(f"{name}: sent {issued - drain_start:.0f} ns after the drain start, within one core "
                            f"cycle expected")
        if wait_us > HOST_WAIT_BOUND_US:
            failures.append(f"{name}: host wait {wait_us:.1f} us, above the specification's {HOST_WAIT_BOUND_US:.0f} us")
    return lines, failures


# ----------------------------------------------------------------------
# scene checks
# ----------------------------------------------------------------------
# regions per class of a busy frame
BUSY_REGIONS = (250, 450)


def busy_replay_failures(scenario, replay_frames, log=say):
    """Label the replayed busy frames as the channel will, before they are simulated"""
    channel_index, scene = scenario.replay
    channel = Channel(channel_index, *class_configs(scenario, channel_index), replay=True)
    low, high = BUSY_REGIONS
    failures = []
    for number, (_, rgb) in enumerate(replay_frames):
        result = channel.process_frame(rgb)
        for class_index, (mask, labels) in enumerate(zip(result.masks, result.label_results)):
            regions, merges = len(labels.records), sum(labels.merges_per_row)
            name = f"{scene} frame {number} {('red', 'blue')[class_index]}"
            if labels.overflow or labels.dropped_runs:
                failures.append(f"{name} overflows the region table with {labels.dropped_runs} dropped runs")
                continue
            peak = scenes.label_peak(mask, labels.merges_per_row)
            log(f"{scenario.name}: {name}: {regions} regions, {merges} merges, at most {peak} labels in use")
            if peak >= NUM_LABELS or not low <= regions <= high or merges == 0:
                failures.append(f"{name} has {regions} regions ({low} to {high} wanted), {merges} merges and "
                                f"{peak} labels in use at once (below {NUM_LABELS} wanted)")
    return failures


# The mean offset of the straddling block may differ from the hand value by this many codes.
HUE_TOLERANCE = 2.0


def block_records(words):
    """Red and blue records of a block, decoded by the model"""
    counts = (words[5] & 0x3FF, (words[5] >> 16) & 0x3FF)
    records = []
    for index in range(counts[0] + counts[1]):
        start = HEADER_WORDS + RECORD_WORDS * index
        value = sum(word << (32 * position) for position, word in enumerate(words[start:start + RECORD_WORDS]))
        records.append(record_from_int(value))
    return records[:counts[0]], records[counts[0]:]


def hue_straddle_failures(scenario, result, log=say):
    """Header hue centres, and the mean hue offset of the block across the wrap against the hand value"""
    failures = []
    checked = 0
    for phase, sequence, words in result.blocks:
        channel = words[0] & 3
        if channel not in scenario.hue_centres or len(words) < HEADER_WORDS:
            continue
        red_centre, blue_centre = scenario.hue_centres[channel]
        got = ((words[4] >> 16) & 0xFF, words[4] >> 24)
        if got != (red_centre, blue_centre):
            failures.append(f"block {sequence}: channel {channel} header carries hue centres {got}, "
                            f"{(red_centre, blue_centre)} expected")

        # hand value of the mean offset from the centre
        plan = scenario.cameras[channel]
        region = hue_straddle.straddle_region(plan.width, plan.height)
        count = region["low"] + region["high"]
        low = ((hue_straddle.LOW_HUE - red_centre + 128) % 256) - 128
        high = ((hue_straddle.HIGH_HUE - red_centre + 128) % 256) - 128
        hand = (low * region["low"] + high * region["high"]) / count
        try:
            red, _ = block_records(words)
        except ValueError as error:
            failures.append(f"block {sequence}: {error}")
            continue
        found = [record for record in red if (record.x_min, record.x_max, record.y_min, record.y_max) == region["box"]]
        if len(found) != 1:
            failures.append(f"block {sequence}: {len(found)} red records have the box {region['box']} of the "
                            f"straddling block, 1 expected")
            continue
        record = found[0]
        mean = record.sum_dh / record.count
        log(f"{scenario.name}: block {sequence}: channel {channel} red centre {got[0]}, straddling block of "
            f"{record.count} pixels with mean offset {mean:+.2f} (hand value {hand:+.2f}), mean hue "
            f"{(got[0] + mean) % 256:.1f}")
        if record.count != count or abs(mean - hand) > HUE_TOLERANCE:
            failures.append(f"block {sequence}: straddling block of channel {channel} has {record.count} pixels and "
                            f"mean hue offset {mean:+.2f}, {count} pixels and {hand:+.2f} expected")
        checked += 1
    if not checked:
        failures.append("no block of a channel with hand hue centres was read")
    return failures


# ----------------------------------------------------------------------
# one scenario
# ----------------------------------------------------------------------
def run_scenario(name, coverage=False, log=say, netlist=None):
    scenario = SCENARIOS[name]
    folder = BUILD / (f"run_coverage_{name}" if coverage else f"run_netlist_{name}" if netlist else f"run_{name}")
    folder.mkdir(parents=True, exist_ok=True)
    try:
        frames = make_frames(scenario, folder / "frames", log)
    except ValueError as error:
        log(f"{name}: FAIL {error}")
        return [str(error)], 0.0
    extra = [f"+verilator+coverage+file+{folder / 'coverage.dat'}"] if coverage else []
    replay_frames = None
    if scenario.replay:
        replay_frames, listing = make_replay_frames(scenario, folder / "replay", log)
        extra.append(f"+replay_list={listing}")

        # Refuse a busy sequence that overflows before spending a simulation on it.
        if scenario.replay[1] in scenes.BUSY_SEEDS:
            failures = busy_replay_failures(scenario, replay_frames, log)
            if failures:
                for failure in failures:
                    log(f"{name}: FAIL {failure}")
                return failures, 0.0
    if name == "xcheck":
        command = ["vvp", "-n", build_icarus(log=log)]
    else:
        command = [build(coverage=coverage, log=log, netlist=netlist)]
    out, sim_log, code, seconds = simulate(command, scenario, folder, frames, extra, log)
    if not out.exists():
        return [f"the testbench wrote no output file (exit code {code}), see {sim_log}"], seconds
    result = parse_output(out)
    failures, expected = judge(scenario, result, frames, log, replay_frames)
    failures += log_errors(sim_log)
    if name == "xcheck" and "unknown_outputs" not in result.checks:
        failures.append("the unknown-output check did not run")
    if name == "masks":
        overflowing = [words for words in expected.blocks.get((0, 1), []) if words[3] & 6 == 6]
        if not overflowing or len(overflowing) != len(expected.blocks.get((0, 1), [])):
            failures.append(f"{len(overflowing)} blocks of channel 1 overflow in both classes, every one expected")
    if scenario.hue_centres:
        failures += hue_straddle_failures(scenario, result, log)
    if name == "switch_to_replay":
        lines, late = switch_report(scenario, result)
        for line in lines:
            log(f"{name}: {line}")
        failures += late
    if name == "skip_reset":
        if len(result.abandons) != 1:
            failures.append(f"{len(result.abandons)} blocks cut by the SDRAM reset reported, 1 expected")
        if "skip_reset_old_header" not in result.checks:
            failures.append("the ring reader never reached the abandoned block")
    if code != 0:
        failures.append(f"simulation exit code {code}, see {sim_log}")
    lines, probe_failures = probe_report(scenario, result, frames)
    reset_lines, reset_failures = client_reset_report(scenario, result, netlist)
    for line in lines + reset_lines:
        log(f"{name}: {line}")
    failures += probe_failures + reset_failures
    if name == "full":
        lines, late = latency_report(scenario, result)
        for line in lines:
            log(f"{name}: {line}")
        failures += late
    elif name.startswith(("deadline", "acceptance", "host_wait")):
        lines, late = record_timing_report(scenario, result)
        for line in lines:
            log(f"{name}: {line}")
        failures += late
    for failure in failures[:40]:
        log(f"{name}: FAIL {failure}")
    if len(failures) > 40:
        log(f"{name}: {len(failures) - 40} more failures")
    return failures, seconds


def probe_values(result):
    """Line bridge peak and bypass counts per channel from the RTL probes, None without them"""
    probes = {}
    for channel in range(3):
        fields = result.values.get(f"probe_{channel}", "").split()
        if len(fields) != 5:
            return None
        peak, red_new, red_held, blue_new, blue_held = (int(item) for item in fields)
        probes[channel] = (peak, (red_new, red_held), (blue_new, blue_held))
    return probes


def probe_report(scenario, result, frames):
    """Bypass counts against the scenario's minimum, and the line bridge peaks beside the row cost"""
    lines = []
    failures = []
    wanted = bool(scenario.bypass_labelers) or scenario.name == "merge_comb"
    probes = probe_values(result)
    if probes is None:
        return lines, (["the testbench reported no RTL probe values"] if wanted else [])
    for channel, (peak, *counts) in probes.items():
        shown = ", ".join(f"{('red', 'blue')[index]} d_new_hit {new} held_hit {held}"
                          for index, (new, held) in enumerate(counts))
        lines.append(f"channel {channel}: line bridge peak {peak} of 512 words, {shown}")
    for channel, class_index in scenario.bypass_labelers:
        counts = probes[channel][1 + class_index]
        for term, count in zip(("d_new_hit", "held_hit"), counts):
            if count < 1:
                failures.append(f"{term} never true in the {('red', 'blue')[class_index]} labeler of channel "
                                f"{channel}, at least 1 cycle expected")
    if scenario.name == "merge_comb":
        # Hold the measured bridge fill to the specification's count for this sequence, taken at
        # the fastest pixel clock that the drift reaches.
        for channel, plan in enumerate(scenario.cameras):
            outcome = Channel(channel).process_frame(frames[channel][0][1])
            per_class = [label_frame(mask).merges_per_row for mask in outcome.masks]
            merges = [max(row) for row in zip(*per_class)]
            pixel_mhz = Fraction(1000 * (1e6 + plan.drift_ppm) / plan.period_ns / 1e6).limit_denominator(100_000)
            timing = merge_backlog.Timing(pixel_mhz=pixel_mhz, line=plan.width + plan.hblank, width=plan.width)
            fill = merge_backlog.bridge_fill(merges, timing)
            peak = probes[channel][0]
            lines.append(f"channel {channel}: at most {max(merges)} merges in a row, {sum(merges)} in the frame, "
                         f"{'' if merge_backlog.legal(merges) else 'not '}legal, line bridge peak {peak} words "
                         f"against {fill.peak_seen} counted")
            if not merge_backlog.legal(merges):
                failures.append(f"channel {channel}: the merge sequence breaks the label table bound")
            if fill.overflow or peak > fill.peak_seen:
                failures.append(f"channel {channel}: line bridge peak {peak} words, above the {fill.peak_seen} "
                                f"that the specification's count gives")
    return lines, failures


# The testbench predicts the pacer's release of a first pair from REPLAY_STATUS polls a few
# microseconds apart, and a channel that does not hold it takes it within a few core cycles.
SWITCH_TAKE_US = 10.0


def switch_report(scenario, result):
    """Time from the predicted release of the first replayed pair after the switch to the channel taking it"""
    channel = scenario.replay[0]
    try:
        predicted = float(result.values["switch_first_pair"])
        release = float(result.values["core_release"])
    except (KeyError, ValueError):
        return [], ["the testbench reported no predicted first pair or no core reset release"]
    replayed = [words for _, _, words in result.blocks if len(words) > 3 and words[0] & 3 == channel and words[3] & 1]
    if not replayed:
        return [], [f"no replayed block of channel {channel} was read"]
    late_us = (release + CORE_PERIOD_NS * replayed[0][2] - predicted) / 1000.0
    lines = [f"channel {channel} took its first replayed pair {late_us:.1f} us after the predicted release"]
    if abs(late_us) > SWITCH_TAKE_US:
        return lines, [f"channel {channel} took its first replayed pair {late_us:.1f} us after its predicted "
                       f"release, within {SWITCH_TAKE_US:.0f} us expected"]
    return lines, []


# Scenarios whose testbench asserts a core reset, unless the scenario leaves it out
CORE_RESET_SCENARIOS = ("resets", "sdram_reset")


def client_reset_report(scenario, result, netlist=None):
    """Client reset assertions checked in front of the SDRAM controller, which a core reset or a replay
    stop or restart must give"""
    core_reset = scenario.name in CORE_RESET_SCENARIOS and "no_core_reset" not in scenario.plusargs
    wanted = core_reset or scenario.replay is not None
    fields = result.values.get("client_resets", "").split()
    if len(fields) != 4:
        if not wanted:
            return [], []
        if netlist:
            return [], ["the client reset checks need RTL probes, which a netlist run does not have"]
        return [], ["the testbench reported no client reset checks"]
    record, replay, off_edge, busy = (int(item) for item in fields)
    lines = [f"client resets: {record} record sink and {replay} replay reader assertions checked"]
    failures = []
    if off_edge or busy:
        failures.append(f"{record + replay} client reset assertions checked, {off_edge} between sdram_clk edges "
                        f"and {busy} with the client's request or write still valid")
    if wanted and record + replay == 0:
        failures.append("no client reset assertion was checked, although the stimulus "
                        f"{'resets the core' if core_reset else 'stops or restarts replay'}")
    return lines, failures


COVERAGE_TARGET = 90.0


def coverage_summary(files, log=say):
    """Line coverage per RTL file (block and branch points), covered in any instance"""
    if shutil.which("verilator_coverage") is None:
        raise RuntimeError("verilator_coverage is not on the path")
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        raise RuntimeError(f"coverage data missing: {', '.join(missing)}")
    merged = BUILD / "coverage_merged.dat"
    subprocess.run(["verilator_coverage", "--write", str(merged)] + [str(path) for path in files],
                   check=True, capture_output=True)

    points = {}
    pattern = re.compile(r"^C '(.*)' (\d+)$")
    for line in merged.read_text(errors="replace").splitlines():
        match = pattern.match(line)
        if not match:
            continue
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
        source = fields.get("f", "")
        if "/rtl/" not in source or fields.get("t") not in ("line", "branch"):
            continue
        key = (Path(source).relative_to(REPO) if source.startswith(str(REPO)) else Path(source),
               fields.get("l"), fields.get("n"), fields.get("S"))
        points[key] = max(points.get(key, 0), int(match.group(2)))
    if not points:
        raise RuntimeError(f"no RTL line coverage points in {merged}")

    per_file = {}
    for (source, *_), count in points.items():
        covered, total = per_file.get(source, (0, 0))
        per_file[source] = (covered + (count > 0), total + 1)
    lines = [f"{'file':44s} {'covered':>8s} {'points':>7s} {'percent':>8s}"]
    for source, (covered, total) in sorted(per_file.items()):
        mark = "" if 100.0 * covered / total >= COVERAGE_TARGET else "  below target"
        lines.append(f"{str(source):44s} {covered:8d} {total:7d} {100.0 * covered / total:7.1f}%{mark}")
    covered = sum(value[0] for value in per_file.values())
    total = sum(value[1] for value in per_file.values())
    percent = 100.0 * covered / total
    lines.append(f"{'total':44s} {covered:8d} {total:7d} {percent:7.1f}%")
    (BUILD / "coverage_summary.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        log(f"coverage: {line}")
    return percent


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the top-level testbench scenarios.")
    parser.add_argument("scenarios", nargs="*", help="scenario names, the CI set when none is given")
    parser.add_argument("--coverage", action="store_true",
                        help=f"build with line coverage, summarize it per RTL file and fail below "
                             f"{COVERAGE_TARGET:.0f}%%")
    parser.add_argument("--list", action="store_true", help="list the scenarios")
    parser.add_argument("--netlist", metavar="PATH",
                        help="simulate this ECP5 netlist of tsd_top with the cell models instead of the RTL")
    args = parser.parse_args(argv)

    if args.list:
        for name, scenario in SCENARIOS.items():
            say(f"{name}{'' if scenario.ci else ' (outside CI)'}")
        return 0
    names = args.scenarios or CI_SCENARIOS
    unknown = [name for name in names if name not in SCENARIOS]
    if unknown:
        parser.error(f"unknown scenarios {', '.join(unknown)}")
    if args.coverage and "xcheck" in names:
        parser.error("xcheck runs in Icarus and has no line coverage")
    if args.netlist and (args.coverage or "xcheck" in names):
        parser.error("a netlist runs in Verilator without coverage, so not with --coverage or xcheck")

    # Build once, then run the scenarios side by side.
    if any(name != "xcheck" for name in names):
        build(coverage=args.coverage, netlist=args.netlist)
    with ThreadPoolExecutor(max_workers=len(names)) as pool:
        futures = {name: pool.submit(run_scenario, name, args.coverage, say, args.netlist) for name in names}
        outcomes = {name: future.result() for name, future in futures.items()}

    passed = failed = expected = 0
    for name, (failures, seconds) in outcomes.items():
        known = SCENARIOS[name].known_failure
        if failures and known:
            expected += 1
            say(f"{name}: failed as expected in {seconds:.0f} s ({known})")
        elif failures:
            failed += 1
            say(f"{name}: FAILED with {len(failures)} failures in {seconds:.0f} s")
        elif known:
            failed += 1
            say(f"{name}: passed although listed as a known failure ({known})")
        else:
            passed += 1
            say(f"{name}: passed in {seconds:.0f} s")
    code = 1 if failed else 0
    if args.coverage:
        percent = coverage_summary([BUILD / f"run_coverage_{name}" / "coverage.dat" for name in names])
        if percent < COVERAGE_TARGET:
            say(f"coverage: {percent:.1f}% is below the {COVERAGE_TARGET:.0f}% target")
            code = 1
    say(f"{passed} passed, {failed} failed" + (f", {expected} failed as expected" if expected else ""))
    return code


# ----------------------------------------------------------------------
# pytest
# ----------------------------------------------------------------------
@pytest.fixture
def report(request):
    """Print a progress line on the terminal while the test runs."""
    plugins = request.config.pluginmanager
    terminal = plugins.getplugin("terminalreporter")
    capture = plugins.getplugin("capturemanager")

    def write(message):
        if terminal is None or capture is None:
            print(message, flush=True)
            return
        with capture.global_and_fixture_disabled():
            terminal.write_line(message)

    return write


class Runs:
    """CI scenarios started side by side, each in its own simulator process"""

    def __init__(self, names):
        self.lines = {name: [] for name in names}
        self.lock = threading.Lock()
        self.pool = ThreadPoolExecutor(max_workers=max(1, len(names)))
        self.futures = {name: self.pool.submit(self.run, name) for name in names}

    def run(self, name):
        def log(text):
            with self.lock:
                self.lines[name].append(f"top: {text}")
        return run_scenario(name, log=log)

    def take_lines(self, name):
        with self.lock:
            lines, self.lines[name] = self.lines[name], []
        return lines


@pytest.fixture(scope="module")
def runs(request):
    wanted = []
    for item in request.session.items:
        callspec = getattr(item, "callspec", None)
        if item.originalname == "test_scenario" and callspec is not None:
            wanted.append(callspec.params["name"])
    build()
    started = Runs(wanted)
    yield started
    started.pool.shutdown(wait=True)


@pytest.mark.parametrize("name", [
    pytest.param(name, marks=pytest.mark.xfail(strict=True, reason=SCENARIOS[name].known_failure))
    if SCENARIOS[name].known_failure else name
    for name in CI_SCENARIOS])
def test_scenario(name, runs, report):
    future = runs.futures[name]
    while True:
        for line in runs.take_lines(name):
            report(line)
        if future.done():
            break
        time.sleep(2)
    for line in runs.take_lines(name):
        report(line)
    failures, seconds = future.result()
    assert not failures, f"{name}: {len(failures)} failures after {seconds:.0f} s:\n" + "\n".join(failures[:40])


def synthetic_output(folder):
    """A clean testbench output made from the model, with its scenario and frames"""
    cameras = [
        Camera("plain_signs", 32, 8, 2, 176, 200, 13.468, 0.0),
        Camera("dusk", 32, 8, 2, 176, 200, 13.468, 0.0),
        Camera("blue_sky", 32, 8, 2, 176, 200, 13.468, 0.0),
    ]
    scenario = Scenario("synthetic", cameras)
    frames = make_frames(scenario, folder / "frames", log=lambda text: None)
    lines = ["scenario synthetic"]
    registers = []
    sequence = 0
    for frame in range(2):
        for camera in range(3):
            lines.append(f"frame {camera} {frame} {1000.0 * frame:.1f} {1000.0 * frame + 500:.1f} 8")
    for camera in range(3):
        channel = Channel(camera)
        for frame in range(2):
            block = channel.process_frame(frames[camera][frame][1]).block
            block.timestamp = 1000 * (frame + 1)
            words = block_words(block, camera * 2 + frame)
            lines.append(f"block 0 {camera * 2 + frame} " + " ".join(f"{word:08x}" for word in words))
            sequence += 1
        last = block_words(block, 0)
        registers += [
            f"register FRAME_COUNT {camera} {channel.frame_count:08x}",
            f"register LOSS_COUNT {camera} 00000000",
            f"register SKIP_COUNT {camera} 00000000",
            f"register LOSS_CAUSE {camera} 00000000",
            f"register CH_STATUS {camera} 00000000",
        ]
        for class_index in range(2):
            threshold = 64 | ((last[4] >> (8 * class_index)) & 0xFF) << 8
            count = (last[5] >> (16 * class_index)) & 0x3FF
            dropped = (last[6] >> (16 * class_index)) & 0xFFFF
            registers += [
                f"register THRESHOLD {2 * camera + class_index} {threshold:08x}",
                f"register REGION_COUNT {2 * camera + class_index} {count | dropped << 16:08x}",
                f"register OVERFLOW_COUNT {2 * camera + class_index} 00000000",
            ]
        lines.append(f"range 0 {camera} 0 2")
    lines += [f"register RING_RESERVED 0 {sequence:08x}", f"register RING_COMPLETED 0 {sequence:08x}"]
    lines += registers + ["check id pass 0x000 reads 0x54534431",
                          f"check version pass 0x004 reads {VERSION << 16:08x}",
                          f"check ring_geometry pass 0x018 reads {RING_SLOTS << 16 | RING_SLOT_BYTES:08x}",
                          f"check old_version_rule pass {sequence} of {sequence} blocks rejected",
                          "value host_timeouts 0 0", "value host_wait 12.000 4 0x03b53800 5000.0 40",
                          "done errors 0"]
    return scenario, frames, lines


def checker_failures(scenario, frames, text_lines, folder):
    """Failures that the checker finds in a testbench output of these lines"""
    path = folder / "tb_top.out"
    path.write_text("\n".join(text_lines) + "\n")
    return judge(scenario, parse_output(path), frames, log=lambda text: None)[0]


def test_checker_rejects_bad_output(tmp_path, report):
    scenario, frames, lines = synthetic_output(tmp_path)

    def failures_of(text_lines):
        return checker_failures(scenario, frames, text_lines, tmp_path)

    clean = failures_of(lines)
    assert clean == [], clean
    report("top: clean synthetic output passes the checker")

    # Each fault must be caught with a message that names it.
    record_line = next(index for index, line in enumerate(lines)
                       if line.startswith("block ") and len(line.split()) > 12)
    parts = lines[record_line].split()
    parts[12] = f"{int(parts[12], 16) ^ 0x10:08x}"
    faults = {
        "record word": (lines[:record_line] + [" ".join(parts)] + lines[record_line + 1:], "words differ"),
        "no done line": ([line for line in lines if not line.startswith("done")], "did not finish"),
        "missing block": ([line for line in lines if not line.startswith("block 0 3 ")], "blocks read"),
        "sequence word": ([line.replace(" 00000002", " 00000009") if line.startswith("block 0 2 ") else line
                           for line in lines], "sequence word"),
        "unparsed line": (lines + ["bloc 0 0 0"], "unparsed"),
        "register": ([line.replace("LOSS_COUNT 1 00000000", "LOSS_COUNT 1 00000001") for line in lines],
                     "LOSS_COUNT"),
        "failed check": (lines + ["check id fail 0x000 reads 0"], "check id failed"),
        "no ranges": ([line for line in lines if not line.startswith("range")], "no channel expectations"),
        "status-2 response": ([line.replace("host_timeouts 0 0", "host_timeouts 1 0") for line in lines],
                              "status 2"),
        "time-out beyond the allowed": ([line.replace("host_timeouts 0 0", "host_timeouts 0 1") for line in lines],
                                        "0 allowed"),
        "no time-out count": ([line for line in lines if "host_timeouts" not in line], "no count of host time-outs"),
        "no geometry check": ([line for line in lines if "ring_geometry" not in line], "ring_geometry did not run"),
    }
    for name, (text_lines, needle) in faults.items():
        found = failures_of(text_lines)
        assert any(needle in failure for failure in found), f"{name}: {found}"
        report(f"top: checker rejects a {name}: {found[0][:100]}")


def test_checker_rejects_old_version(tmp_path, report):
    scenario, frames, lines = synthetic_output(tmp_path)

    def failures_of(text_lines):
        return checker_failures(scenario, frames, text_lines, tmp_path)

    # A block whose header says version 1, as a design of the previous release writes it.
    old = f" {MAGIC << 16 | OLD_VERSION << 8 | 1:08x} "
    new = f" {MAGIC << 16 | VERSION << 8 | 1:08x} "
    index = next(index for index, line in enumerate(lines) if line.startswith("block 0 2 "))
    assert new in lines[index]
    changed = lines[:index] + [lines[index].replace(new, old, 1)] + lines[index + 1:]
    found = failures_of(changed)
    for needle in (f"fails the ring rule of version {VERSION}", f"the ring rule of version {OLD_VERSION} accepts it",
                   "words differ"):
        assert any(needle in failure for failure in found), f"{needle}: {found}"
    report(f"top: checker rejects a version-1 header: {next(item for item in found if 'ring rule' in item)[:100]}")

    # The testbench's own version checks fail, or did not run.
    faults = {
        "VERSION read": ([line.replace("check version pass", "check version fail") for line in lines],
                         "check version failed"),
        "old rule accepting": ([line.replace("check old_version_rule pass", "check old_version_rule fail")
                                for line in lines], "check old_version_rule failed"),
        "missing version check": ([line for line in lines if not line.startswith("check version ")],
                                  "check version did not run"),
    }
    for name, (text_lines, needle) in faults.items():
        found = failures_of(text_lines)
        assert any(needle in failure for failure in found), f"{name}: {found}"
        report(f"top: checker rejects a {name}: {next(item for item in found if needle in item)[:100]}")


def test_hue_checker_rejects_bad_centres(report):
    scenario = SCENARIOS["hue_straddle"]
    result = Output()
    sequence = 0
    for camera, plan in enumerate(scenario.cameras):
        channel = Channel(camera, *class_configs(scenario, camera))
        frame = scene_frame(plan.scene, plan.width, plan.height, 0)
        for _ in range(2):
            block = channel.process_frame(frame).block
            block.timestamp = 0
            result.blocks.append((0, sequence, block_words(block, sequence)))
            sequence += 1
    assert hue_straddle_failures(scenario, result, log=lambda text: None) == []
    report("top: clean hue blocks pass the hue checker")

    # The centre of the points where the ramps reach zero, 246, instead of the plateau's
    def ramp_centre(result):
        phase, number, words = result.blocks[0]
        result.blocks[0] = (phase, number, words[:4] + [(words[4] & 0xFF00FFFF) | 246 << 16] + words[5:])

    # a plain hue sum, whose mean is 128, read as an offset from 252
    def plain_sum(result):
        phase, number, words = result.blocks[1]
        plan = scenario.cameras[0]
        box = hue_straddle.straddle_region(plan.width, plan.height)["box"]
        for index in range(words[5] & 0x3FF):
            start = HEADER_WORDS + RECORD_WORDS * index
            record = record_from_int(sum(word << (32 * position)
                                         for position, word in enumerate(words[start:start + RECORD_WORDS])))
            if (record.x_min, record.x_max, record.y_min, record.y_max) == box:
                words[start:start + RECORD_WORDS] = record_words(replace(record, sum_dh=(128 - 252) * record.count))
        result.blocks[1] = (phase, number, words)

    faults = {
        "centre of the ramp ends": (ramp_centre, "hue centres (246, 170)"),
        "plain hue sum": (plain_sum, "mean hue offset -124.00"),
        "no block": (lambda result: result.blocks.clear(), "no block of a channel"),
    }
    for name, (change, needle) in faults.items():
        changed = Output(blocks=[(phase, number, list(words)) for phase, number, words in result.blocks])
        change(changed)
        found = hue_straddle_failures(scenario, changed, log=lambda text: None)
        assert any(needle in failure for failure in found), f"{name}: {found}"
        report(f"top: hue checker rejects a {name}: {next(item for item in found if needle in item)[:100]}")


def test_busy_check_rejects_overflow(report):
    scenario = SCENARIOS["acceptance0"]
    channel, scene = scenario.replay
    assert scene in scenes.BUSY_SEEDS
    reduced = [(None, scenes.make_frame(scene, 960, 540, number)) for number in range(2)]
    assert busy_replay_failures(scenario, reduced, log=lambda text: None) == []
    report(f"top: reduced {scene} frames pass the busy check of {scenario.name}")

    # One blob more than the table holds, and a frame with no merge at all
    overflowing = [(None, region_grid_frame(1920, 1080, 0, per_class=NUM_LABELS + 1))]
    found = busy_replay_failures(scenario, overflowing, log=lambda text: None)
    assert any("overflows the region table" in failure for failure in found), found
    report(f"top: busy check rejects an overflowing frame: {found[0][:100]}")
    quiet = [(None, region_grid_frame(1920, 1080, 0, per_class=300))]
    found = busy_replay_failures(scenario, quiet, log=lambda text: None)
    assert any("0 merges" in failure for failure in found), found
    report(f"top: busy check rejects a frame without merges: {found[0][:100]}")


def test_checker_follows_feeds_and_skips(tmp_path, report):
    scenario, frames, lines = synthetic_output(tmp_path)

    def failures_of(text_lines, **changes):
        changed = Scenario(scenario.name, scenario.cameras, **changes)
        return checker_failures(changed, frames, text_lines, tmp_path)

    # The same frames given as feed items, and with skips allowed, still pass.
    fed = lines + ["feed 0 1 camera 0 2"]
    assert failures_of(fed) == [], failures_of(fed)
    assert failures_of(lines, skips="infer") == []
    report("top: clean synthetic output passes with feed items and with skips allowed")

    # Each fault must be caught with a message that names it.
    without_first = [line for line in lines if not line.startswith("block 0 0 ")]
    faults = {
        "loss fed before the frames": (["feed 0 1 lose"] + fed, {}, "words differ"),
        "unknown feed item": (lines + ["feed 0 1 jump 3"], {}, "unparsed"),
        "skip without its count": (without_first, {"skips": "infer"}, "words differ"),
        "skip count register": (without_first, {"skips": "infer"}, "SKIP_COUNT"),
        "missing skip": (lines, {"skips": "infer", "min_skips": 1}, "frames skipped"),
        "frame that must be lost": (lines, {"lost_frames": {(2, 1)}}, "blocks read"),
    }
    for name, (text_lines, changes, needle) in faults.items():
        found = failures_of(text_lines, **changes)
        assert any(needle in failure for failure in found), f"{name}: {found}"
        report(f"top: checker rejects a {name}: {next(item for item in found if needle in item)[:100]}")


def test_simulator_errors_fail(tmp_path):
    log = tmp_path / "sim.log"
    log.write_text("tb_top: 1.0 us: resets released\n"
                   "[2759000] %Error: host_pin_interface.sv:213: Assertion failed in tb_top.dut\n")
    assert log_errors(log) and "Assertion failed" in log_errors(log)[0]
    log.write_text("tb_top: 1.0 us: resets released\n")
    assert log_errors(log) == []


# replay words per 100 us sample of the made-up runs, in the blanking and at the line rate
SYNTHETIC_BLANKING_WORDS = 47
SYNTHETIC_LINE_RATE_WORDS = 5_000


def synthetic_deadline_run(name="deadline", header_us=900.0):
    """Output of a deadline run with full tables ending as the scenario plans, made up from the pacing"""
    scenario = SCENARIOS[name]
    replay_offset_ns = 16.0e6 if scenario.replay_at_line_rate else 20_000.0
    replay_words = SYNTHETIC_LINE_RATE_WORDS if scenario.replay_at_line_rate else SYNTHETIC_BLANKING_WORDS
    result = Output()
    release = 200.0
    result.values["core_release"] = f"{release}"
    camera = scenario.cameras[0]
    active = (camera.width * (camera.height - 1) + camera.width - 1 + camera.hblank * (camera.height - 1))
    active_ns = active * camera.period_ns
    period_ns = (camera.width + camera.hblank) * (camera.height + camera.vblank) * camera.period_ns
    sequence = 0
    for frame in range(3):
        end = 40.0e6 + frame * period_ns
        for channel in range(3):
            last_pixel = end + (10_000.0 if channel < 2 else replay_offset_ns)
            if channel < 2:
                first_pixel = last_pixel - active_ns
                result.frames[(channel, frame)] = (first_pixel, last_pixel, camera.height)
                timestamp, flags = round((first_pixel + 1_000.0 - release) / CORE_PERIOD_NS), 0
            else:
                taken = last_pixel - replay_active_ns(camera, 280)
                timestamp, flags = round((taken - release) / CORE_PERIOD_NS), 1
            words = [MAGIC << 16 | VERSION << 8 | channel, frame + 1, timestamp, flags, 0, 512 | 512 << 16, 0,
                     sequence]
            result.blocks.append((0, sequence, words))
            header = last_pixel + 1000.0 * header_us
            result.values[f"block_time_{sequence}"] = (f"{RECORD_WORDS * 1024} {header - 6_000.0} "
                                                       f"{header - 6_000.0} {header - 400_000.0} {header}")
            sequence += 1
    for channel in range(2):
        result.ranges[(0, channel)] = (0, 3)
    for step in range(1200):
        at = 39.0e6 + step * 100_000.0
        result.values[f"traffic_{step}"] = f"{at} {replay_words * step} 0 {9 * step} {8 * step} {3 * step} {step}"
    result.values["host_timeouts"] = "0 0"
    result.values["host_wait"] = "420.500 4 0x03b58200 40400000.0 900"
    return scenario, result


@pytest.mark.parametrize("name", ["deadline", "deadline_line_rate"])
def test_record_timing_rejects_bad_runs(report, name):
    scenario, result = synthetic_deadline_run(name)
    lines, failures = record_timing_report(scenario, result)
    assert failures == [], failures
    assert any(line.startswith("worst: ") for line in lines), lines
    assert any(line.startswith("longest host wait: 420.5 us") for line in lines), lines
    report(f"top: clean {name} output passes: {lines[-5][:100]}")

    # Each fault must be caught with a message that names it.
    def late(result):
        result.values["block_time_4"] = result.values["block_time_4"].rsplit(" ", 1)[0] + " 1.0e12"

    def header_first(result):
        fields = result.values["block_time_4"].split()
        result.values["block_time_4"] = " ".join(fields[:4] + [str(float(fields[2]) - 10.0)])

    def apart(result):
        result.frames = {key: (first + 1.0e6, last + 1.0e6, lines_sent) if key[0] == 0
                         else (first, last, lines_sent) for key, (first, last, lines_sent) in result.frames.items()}
        result.blocks = [(phase, sequence, words[:2] + [words[2] + 50_000] + words[3:]) if words[0] & 3 == 0
                         else (phase, sequence, words) for phase, sequence, words in result.blocks]

    def replay_slowed(result):
        for key in [key for key in result.values if key.startswith("traffic_")]:
            fields = result.values[key].split()
            step = int(key.split("_")[1])
            result.values[key] = " ".join(fields[:1] + [str(SYNTHETIC_BLANKING_WORDS * step if scenario.replay_at_line_rate else 0)]
                                          + fields[2:])

    def mapping(result):
        phase, sequence, words = result.blocks[0]
        result.blocks[0] = (phase, sequence, words[:2] + [words[2] - 100] + words[3:])

    def partial_table(result):
        phase, sequence, words = result.blocks[3]
        result.blocks[3] = (phase, sequence, words[:5] + [511 | 512 << 16] + words[6:])
        fields = result.values["block_time_3"].split()
        result.values["block_time_3"] = " ".join([str(RECORD_WORDS * 1023)] + fields[1:])

    faults = {
        "late header": (late, "allowed"),
        "header before records": (header_first, "before its last record word"),
        "missing write times": (lambda result: result.values.pop("block_time_5"), "no SDRAM write times"),
        "frames apart": (apart, "not the worst case"),
        "replay below the planned rate": (replay_slowed, "not the worst case"),
        "table not full": (partial_table, "not the worst case"),
        "timestamp mapping": (mapping, "outside one line"),
        "no core release": (lambda result: result.values.pop("core_release"), "core reset release"),
        "status-2 response": (lambda result: result.values.update(host_timeouts="1 0"), "status 2 (time-out)"),
        "expected time-out": (lambda result: result.values.update(host_timeouts="0 1"), "status 2 (time-out)"),
        "no host wait": (lambda result: result.values.pop("host_wait"), "no host wait"),
    }
    for fault, (change, needle) in faults.items():
        scenario, result = synthetic_deadline_run(name)
        change(result)
        found = record_timing_report(scenario, result)[1]
        assert any(needle in failure for failure in found), f"{fault}: {found}"
        report(f"top: {name} timing report rejects {fault}: {found[0][:100]}")


def synthetic_drain_access_run():
    """A made-up line-rate run with a host access sent at each drain start, 700 us long"""
    scenario, result = synthetic_deadline_run("deadline_line_rate")
    scenario = replace(scenario, name="host_wait_drain", drain_host_reads=False, drain_accesses=True)
    camera = scenario.cameras[0]
    period_ns = (camera.width + camera.hblank) * (camera.height + camera.vblank) * camera.period_ns
    for group in range(3):
        drain = 40.0e6 + group * period_ns + 40_000.0
        kind = 3 if group == 1 else 4
        result.values[f"drain_access_{group}"] = (f"{kind} 0x03b53800 0 {drain} {drain} {drain + 200.0} "
                                                  f"{drain + 700_000.0}")
    return scenario, result


def test_drain_access_report_rejects_bad_accesses(report):
    scenario, result = synthetic_drain_access_run()
    lines, failures = record_timing_report(scenario, result)
    assert failures == [], failures
    assert sum("host wait 699.8 us" in line for line in lines) == 3, lines
    report(f"top: clean drain accesses pass: {next(line for line in lines if 'drain 1' in line)[:100]}")

    def change(group, field, value):
        def apply(result):
            fields = result.values[f"drain_access_{group}"].split()
            fields[field] = value(fields[field])
            result.values[f"drain_access_{group}"] = " ".join(fields)
        return apply

    faults = {
        "time-out status": (change(0, 2, lambda text: "2"), "status 2, 0 expected"),
        "wait above the specification": (change(1, 6, lambda text: str(float(text) + 900_000.0)),
                                         "above the specification's 1500 us"),
        "late request": (change(2, 4, lambda text: str(float(text) + 1_000.0)), "within one core cycle"),
        "drain start outside the frame ends": (change(1, 3, lambda text: str(float(text) - 5.0e6)),
                                               "lies in no frame end"),
        "missing access": (lambda result: result.values.pop("drain_access_2"), "2 host accesses"),
        "short line": (change(0, 6, lambda text: ""), "7 expected"),
    }
    for fault, (apply, needle) in faults.items():
        scenario, result = synthetic_drain_access_run()
        apply(result)
        found = record_timing_report(scenario, result)[1]
        assert any(needle in failure for failure in found), f"{fault}: {found}"
        report(f"top: drain access report rejects a {fault}: {next(item for item in found if needle in item)[:100]}")


def test_probe_report_rejects_missing_bypasses(report):
    scenario = SCENARIOS["merge_bypass"]
    result = Output()
    for channel in range(3):
        result.values[f"probe_{channel}"] = "40 0 0 0 0"
    result.values["probe_0"] = "40 12 30 0 0"
    result.values["probe_1"] = "40 0 0 12 30"
    assert probe_report(scenario, result, None)[1] == []
    report("top: bypass counts above zero pass the probe report")

    faults = {
        "d_new_hit never true": ("probe_0", "40 0 30 0 0", "d_new_hit never true in the red labeler of channel 0"),
        "held_hit never true": ("probe_1", "40 0 0 12 0", "held_hit never true in the blue labeler of channel 1"),
        "missing probe line": ("probe_1", None, "no RTL probe values"),
        "short probe line": ("probe_2", "40 1 1", "no RTL probe values"),
    }
    for fault, (key, value, needle) in faults.items():
        changed = Output(values=dict(result.values))
        if value is None:
            changed.values.pop(key)
        else:
            changed.values[key] = value
        found = probe_report(scenario, changed, None)[1]
        assert any(needle in failure for failure in found), f"{fault}: {found}"
        report(f"top: probe report rejects {fault}: {found[0][:100]}")


def test_probe_report_holds_the_comb_to_the_counted_fill(report):
    import merge_comb
    comb = SCENARIOS["merge_comb"]
    scenario = replace(comb, cameras=[replace(camera, width=64, height=24) for camera in comb.cameras])
    frames = {channel: [(0, merge_comb.comb_frame(64, 24))] for channel in range(3)}
    result = Output()
    for channel in range(3):
        result.values[f"probe_{channel}"] = "5 0 0 0 0"
    lines, failures = probe_report(scenario, result, frames)
    assert failures == [], failures
    report(f"top: a fill within the count passes: {lines[-1][:100]}")

    result.values["probe_1"] = "500 0 0 0 0"
    failures = probe_report(scenario, result, frames)[1]
    assert any("line bridge peak 500 words" in failure for failure in failures), failures
    report(f"top: a fill above the count fails: {failures[0][:100]}")


def test_client_reset_report_rejects_unchecked_runs(report):
    result = Output(values={"client_resets": "1 2 0 0"})
    for name in ("resets", "replay_prime_stop", "basic"):
        assert client_reset_report(SCENARIOS[name], result)[1] == [], name
    report("top: checked client resets pass the client reset report")

    faults = {
        "core reset with no check": ("resets", "0 0 0 0", "resets the core"),
        "replay stop with no check": ("replay_prime_stop", "0 0 0 0", "stops or restarts replay"),
        "missing line": ("replay_loop", None, "no client reset checks"),
        "reset between edges": ("basic", "1 0 1 0", "1 between sdram_clk edges"),
        "reset with a waiting request": ("replay", "0 1 0 1", "1 with the client's request"),
    }
    for fault, (name, value, needle) in faults.items():
        changed = Output(values={} if value is None else {"client_resets": value})
        found = client_reset_report(SCENARIOS[name], changed)[1]
        assert any(needle in failure for failure in found), f"{fault}: {found}"
        report(f"top: client reset report rejects a {fault}: {found[0][:100]}")
    found = client_reset_report(SCENARIOS["replay_loop"], Output(), netlist="netlist.v")[1]
    assert any("need RTL probes" in failure for failure in found), found
    report(f"top: client reset report rejects a netlist run that needs the check: {found[0][:100]}")


def test_switch_report_rejects_a_held_first_pair(report):
    scenario = SCENARIOS["switch_to_replay"]
    camera_block = [MAGIC << 16 | VERSION << 8, 4, 150_000, 0, 0, 0, 0, 0]
    replay_block = [MAGIC << 16 | VERSION << 8, 5, 200_000, 1, 0, 0, 0, 1]

    def result_with(predicted_ns):
        return Output(blocks=[(0, 0, camera_block), (0, 1, replay_block)],
                      values={"switch_first_pair": f"{predicted_ns}", "core_release": "200.0"})

    lines, failures = switch_report(scenario, result_with(4_000_200.0 - 3_000.0))
    assert failures == [], failures
    report(f"top: a first pair taken at once passes the switch report: {lines[0]}")

    faults = {
        "first pair held": (result_with(4_000_200.0 - 377_000.0), "377.0 us after its predicted release"),
        "missing prediction": (Output(blocks=[(0, 1, replay_block)]), "no predicted first pair"),
        "no replayed block": (Output(blocks=[(0, 0, camera_block)], values=result_with(0.0).values),
                              "no replayed block"),
    }
    for fault, (result, needle) in faults.items():
        found = switch_report(scenario, result)[1]
        assert any(needle in failure for failure in found), f"{fault}: {found}"
        report(f"top: switch report rejects a {fault}: {found[0][:100]}")


@pytest.mark.parametrize("width, merges", sorted(BUDGET_EDGES))
def test_row_budget_rule_is_never_short(width, merges, report):
    edge = BUDGET_EDGES[(width, merges)]
    rule = shortest_hblank(width, merges)
    report(f"top: {width} pixels, {merges} merges: rule {rule} pixel clocks, kept up down to {edge}")
    assert rule >= edge

    # hold the cycle count of the specification to the measured edge
    sequence = [0] + [merges] * (BUDGET_HEIGHT - 1)
    for hblank, overflow in ((edge, False), (edge - 1, True)):
        timing = merge_backlog.Timing(pixel_mhz=Fraction(str(PIXEL_MHZ)), line=width + hblank, width=width)
        fill = merge_backlog.bridge_fill(sequence, timing)
        report(f"top: {merge_backlog.describe(f'{hblank} pixel clocks', fill, timing)}")
        assert fill.overflow == overflow


if __name__ == "__main__":
    sys.exit(main())
