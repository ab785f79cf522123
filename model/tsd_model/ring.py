"""SDRAM map and frame slot packing"""

import numpy as np

SDRAM_BYTES = 64 * 1024 * 1024
FRAME_SLOT_BYTES = 6_220_800
NUM_FRAME_SLOTS = 10
RING_BASE = 62_208_000
SDRAM_ROW_BYTES = 2048
HEADER_BYTES = 32
RECORD_BYTES = 40
MAX_BLOCK_BYTES = HEADER_BYTES + 2 * 512 * RECORD_BYTES
RING_SLOT_BYTES = -(-MAX_BLOCK_BYTES // SDRAM_ROW_BYTES) * SDRAM_ROW_BYTES
RING_SLOTS = (SDRAM_BYTES - RING_BASE) // RING_SLOT_BYTES
RING_END = RING_BASE + RING_SLOTS * RING_SLOT_BYTES


def slot_address(k):
    return RING_BASE + (k % RING_SLOTS) * RING_SLOT_BYTES


def ring_rule_accepts(header, k, reserved, version):
    """Ring rule for block k, read after RING_COMPLETED passed k"""
    magic = header[0] >> 16
    return (
        magic == 0x5453
        and (header[0] >> 8) & 0xFF == version
        and reserved <= k + RING_SLOTS
        and header[7] == k & 0xFFFFFFFF
    )


def frame_slot_address(f):
    if not 0 <= f < NUM_FRAME_SLOTS:
        raise ValueError(f"frame slot {f} does not exist")
    return f * FRAME_SLOT_BYTES


def pack_frame(rgb):
    rgb = np.asarray(rgb)
    if rgb.ndim != 3 or rgb.shape[2] != 3 or rgb.dtype != np.uint8:
        raise ValueError(f"frame must be a (height, width, 3) uint8 array, got {rgb.shape} {rgb.dtype}")
    if rgb.shape[0] * rgb.shape[1] * 3 > FRAME_SLOT_BYTES:
        raise ValueError("frame does not fit in a frame slot")
    return np.ascontiguousarray(rgb[..., ::-1]).tobytes()


def unpack_frame(data, width, height):
    size = width * height * 3
    if len(data) < size:
        raise ValueError(f"frame slot data has {len(data)} bytes, {size} needed")
    bgr = np.frombuffer(bytes(data[:size]), dtype=np.uint8).reshape(height, width, 3)
    return np.ascontiguousarray(bgr[..., ::-1])


def words_to_bytes(words):
    return b"".join(int(word).to_bytes(4, "little") for word in words)
