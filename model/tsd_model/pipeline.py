"""Camera channel frame by frame"""

from dataclasses import dataclass

import numpy as np

from .blocks import Block
from .classes import BLUE_DEFAULT, RED_DEFAULT, gray, hue_centre
from .hsv import rgb_to_hsv
from .labeler import hue_offsets, label_frame
from .otsu import otsu_threshold

@dataclass
class FrameResult:
    channel: int
    frame_number: int
    source_replay: bool
    skipped: bool
    skipped_before: int
    lost_before: int
    thresholds_used: tuple
    hue_centres: tuple
    masks: tuple
    label_results: tuple
    next_thresholds: tuple
    histograms: tuple
    block: Block = None


class Channel:
    def __init__(self, channel_index, red_cfg=RED_DEFAULT, blue_cfg=BLUE_DEFAULT, replay=False):
        if not 0 <= channel_index <= 3:
            raise ValueError(f"channel index {channel_index} does not fit in 2 bits")
        self.channel_index = channel_index
        self.configs = (red_cfg, blue_cfg)
        self.replay = bool(replay)
        self.frame_count = 0
        self.skipped_count = 0
        self.lost_count = 0
        self.thresholds = None

    def defaults(self):
        return tuple(cfg.threshold_default for cfg in self.configs)

    def process_frame(self, rgb, skipped=False):
        rgb = np.asarray(rgb)
        if rgb.ndim != 3 or rgb.shape[2] != 3 or rgb.dtype != np.uint8:
            raise ValueError(f"frame must be a (height, width, 3) uint8 array, got {rgb.shape} {rgb.dtype}")

        used = self.defaults() if self.thresholds is None else self.thresholds
        h, s, v = rgb_to_hsv(rgb[..., 0], rgb[..., 1], rgb[..., 2])

        # classes
        masks = []
        histograms = []
        labels = []
        following = []
        centres = tuple(hue_centre(cfg.hue) for cfg in self.configs)
        for class_index, (cfg, threshold) in enumerate(zip(self.configs, used)):
            values = gray(h, s, v, cfg)
            histogram = np.bincount(values.ravel(), minlength=256).tolist()
            mask = values > threshold
            masks.append(mask)
            histograms.append(histogram)
            following.append(otsu_threshold(histogram, threshold))
            if not skipped:
                offsets = hue_offsets(h, centres[class_index])
                labels.append(label_frame(mask, class_index, self.channel_index, offsets, s))
            else:
                labels.append(None)

        # frame state
        self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
        self.thresholds = tuple(following)
        result = FrameResult(
            channel=self.channel_index,
            frame_number=self.frame_count,
            source_replay=self.replay,
            skipped=bool(skipped),
            skipped_before=self.skipped_count,
            lost_before=self.lost_count,
            thresholds_used=tuple(used),
            hue_centres=centres,
            masks=tuple(masks),
            label_results=tuple(labels),
            next_thresholds=tuple(following),
            histograms=tuple(histograms),
        )
        if skipped:
            self.skipped_count += 1
        else:
            result.block = Block.from_result(result)
            self.skipped_count = 0
            self.lost_count = 0
        return result

    def lose_frame(self, started=True):
        if started:
            self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
        self.lost_count += 1
        self.thresholds = None

    def switch_source(self, replay=None):
        self.replay = (not self.replay) if replay is None else bool(replay)
        self.thresholds = None
