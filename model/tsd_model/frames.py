"""Raw frame files"""

import json
import re
from pathlib import Path

import numpy as np

GEOMETRY_IN_NAME = re.compile(r"_(\d+)x(\d+)(?:_|\.)")


def natural_key(path):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", str(path))]


def frame_paths(items):
    paths = []
    for item in items:
        path = Path(item)
        if path.is_dir():
            found = sorted(path.glob("*.rgb"), key=natural_key)
            if not found:
                raise FileNotFoundError(f"no .rgb files in {path}")
            paths.extend(found)
        elif path.is_file():
            if path.suffix != ".rgb":
                raise ValueError(f"{path} is not a .rgb frame file")
            paths.append(path)
        else:
            raise FileNotFoundError(f"{path} does not exist")
    return paths


def frame_geometry(path, width=None, height=None):
    path = Path(path)
    if width is not None and height is not None:
        return width, height

    # sidecar, then the name
    sidecar = path.with_suffix(".json")
    if sidecar.is_file():
        geometry = json.loads(sidecar.read_text())
        return int(geometry["width"]), int(geometry["height"])
    match = GEOMETRY_IN_NAME.search(path.name)
    if match:
        return int(match.group(1)), int(match.group(2))
    raise ValueError(f"no geometry for {path}: give --width and --height or a {sidecar.name} sidecar")


def read_frame(path, width=None, height=None):
    width, height = frame_geometry(path, width, height)
    data = Path(path).read_bytes()
    if len(data) != width * height * 3:
        raise ValueError(f"{path} has {len(data)} bytes, {width} x {height} needs {width * height * 3}")
    return np.frombuffer(data, dtype=np.uint8).reshape(height, width, 3).copy()


def write_frame(path, rgb, sidecar=False):
    rgb = np.asarray(rgb)
    if rgb.ndim != 3 or rgb.shape[2] != 3 or rgb.dtype != np.uint8:
        raise ValueError(f"frame must be a (height, width, 3) uint8 array, got {rgb.shape} {rgb.dtype}")
    path = Path(path)
    path.write_bytes(np.ascontiguousarray(rgb).tobytes())
    if sidecar:
        geometry = {"width": rgb.shape[1], "height": rgb.shape[0]}
        path.with_suffix(".json").write_text(json.dumps(geometry) + "\n")
