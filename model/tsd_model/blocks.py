"""Record blocks"""

from dataclasses import dataclass, field

from .labeler import record_words

MAGIC = 0x5453
VERSION = 2
HEADER_WORDS = 8
TIMESTAMP_WORD = 2
SEQUENCE_WORD = 7


@dataclass
class Block:
    channel: int
    frame_number: int
    source_replay: bool = False
    skipped: int = 0
    lost: int = 0
    red_threshold: int = 0
    blue_threshold: int = 0
    red_hue_centre: int = 0
    blue_hue_centre: int = 0
    red_overflow: bool = False
    blue_overflow: bool = False
    red_dropped: int = 0
    blue_dropped: int = 0
    red_records: list = field(default_factory=list)
    blue_records: list = field(default_factory=list)
    timestamp: int = None

    @property
    def red_count(self):
        return len(self.red_records)

    @property
    def blue_count(self):
        return len(self.blue_records)

    @classmethod
    def from_result(cls, result):
        red, blue = result.label_results
        if red is None or blue is None:
            raise ValueError("a skipped frame has no block")
        return cls(
            channel=result.channel,
            frame_number=result.frame_number,
            source_replay=result.source_replay,
            skipped=result.skipped_before,
            lost=result.lost_before,
            red_threshold=result.thresholds_used[0],
            blue_threshold=result.thresholds_used[1],
            red_hue_centre=result.hue_centres[0],
            blue_hue_centre=result.hue_centres[1],
            red_overflow=red.overflow,
            blue_overflow=blue.overflow,
            red_dropped=red.dropped_runs,
            blue_dropped=blue.dropped_runs,
            red_records=[rec for _, rec in red.records],
            blue_records=[rec for _, rec in blue.records],
        )


def header_words(block, sequence):
    status = (
        int(block.source_replay)
        | int(block.red_overflow) << 1
        | int(block.blue_overflow) << 2
        | min(block.skipped, 255) << 8
        | min(block.lost, 255) << 16
    )
    timestamp = None if block.timestamp is None else block.timestamp & 0xFFFFFFFF
    return [
        MAGIC << 16 | VERSION << 8 | (block.channel & 3),
        block.frame_number & 0xFFFFFFFF,
        timestamp,
        status,
        (block.red_threshold & 0xFF)
        | (block.blue_threshold & 0xFF) << 8
        | (block.red_hue_centre & 0xFF) << 16
        | (block.blue_hue_centre & 0xFF) << 24,
        block.red_count | block.blue_count << 16,
        min(block.red_dropped, 0xFFFF) | min(block.blue_dropped, 0xFFFF) << 16,
        sequence & 0xFFFFFFFF,
    ]


def block_words(block, sequence):
    words = header_words(block, sequence)
    for rec in block.red_records + block.blue_records:
        words.extend(record_words(rec))
    return words


def block_mismatches(expected, actual):
    mismatches = []
    for index in range(max(len(expected), len(actual))):
        want = expected[index] if index < len(expected) else "missing"
        got = actual[index] if index < len(actual) else "missing"

        # An unknown timestamp is never compared, and an unknown sequence
        # number only when the expected block was written without one.
        if want is None and index in (TIMESTAMP_WORD, SEQUENCE_WORD):
            continue
        if want is None:
            raise ValueError(f"expected word {index} is unknown")
        if want != got:
            mismatches.append((index, want, got))
    return mismatches


def format_block(words, sequence):
    items = ["-" if word is None else f"{word:08x}" for word in words]
    return " ".join(["block", "?" if sequence is None else str(sequence)] + items)


def parse_block_line(line):
    parts = line.split()
    if len(parts) < 9 or parts[0] != "block":
        raise ValueError(f"not a block line: {line.strip()[:60]}")
    sequence = None if parts[1] == "?" else int(parts[1])
    words = [None if item == "-" else int(item, 16) for item in parts[2:]]
    return sequence, words
