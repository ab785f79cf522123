"""Model command line"""

import argparse
import sys
import time

from .blocks import block_words, format_block
from .frames import frame_paths, read_frame
from .pipeline import Channel


def expect(args):
    paths = frame_paths(args.frames)
    channel = Channel(args.channel, replay=args.source == "replay")
    sequence = None if args.first_sequence == "none" else int(args.first_sequence, 0)
    skipped = {int(item) for item in args.skip.split(",") if item} if args.skip else set()

    lines = []
    for index, path in enumerate(paths):
        started = time.time()
        rgb = read_frame(path, args.width, args.height)
        result = channel.process_frame(rgb, skipped=index in skipped)

        # block for labeled frames only
        if result.block is None:
            status = "skipped, no block"
        else:
            words = block_words(result.block, 0 if sequence is None else sequence)
            if sequence is None:
                words[7] = None
            lines.append(format_block(words, sequence))
            status = (
                f"block {'?' if sequence is None else sequence}, "
                f"regions {result.block.red_count} red {result.block.blue_count} blue"
            )
            if sequence is not None:
                sequence += 1
        red, blue = result.thresholds_used
        print(
            f"frame {index + 1}/{len(paths)} {path.name}: thresholds {red} {blue}, {status}, "
            f"{time.time() - started:.2f} s",
            file=sys.stderr,
            flush=True,
        )

    with open(args.out, "w") as out:
        out.write("".join(line + "\n" for line in lines))
    print(f"wrote {len(lines)} blocks to {args.out}", file=sys.stderr)
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m tsd_model")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("expect", help="write the expected record blocks of one channel")
    command.add_argument("--frames", nargs="+", required=True, help=".rgb files or folders of them")
    command.add_argument("--channel", type=int, required=True, choices=range(4))
    command.add_argument("--out", required=True)
    command.add_argument("--width", type=int)
    command.add_argument("--height", type=int)
    command.add_argument("--source", choices=("camera", "replay"), default="camera")
    command.add_argument("--first-sequence", default="0", help="sequence number of the first block, or none")
    command.add_argument("--skip", help="comma-separated frame indices (from 0) that are not labeled")
    args = parser.parse_args(argv)

    if (args.width is None) != (args.height is None):
        parser.error("give both --width and --height or neither")
    try:
        return expect(args)
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
