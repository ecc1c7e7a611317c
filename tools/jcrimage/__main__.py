import argparse
import sys

from .build import build_scenario, write_scenario
from .errors import ImageError
from .layout import IMAGE_BYTES


def main(argv=None):
    parser = argparse.ArgumentParser(prog="jcrimage",
                                     description="Build a replay scenario from captures and a stream definition.")
    parser.add_argument("definition", help="stream definition file (TOML)")
    parser.add_argument("-o", "--output", required=True, help="scenario folder to write")
    arguments = parser.parse_args(argv)

    try:
        scenario = build_scenario(arguments.definition)
    except ImageError as exc:
        print(f"jcrimage: error: {exc}", file=sys.stderr)
        return 1

    write_scenario(scenario, arguments.output)

    placement = scenario.placement
    frames = sum(len(image.frames) for image in scenario.images)
    print(f"{len(scenario.images)} streams, {frames} frames, "
          f"image {placement.image_end:,} of {IMAGE_BYTES:,} bytes "
          f"({placement.skipped_bytes:,} skipped for bank placement)")
    for port, (channel_a, channel_b) in enumerate(placement.port_channel_bytes):
        if channel_a or channel_b:
            print(f"port {port}: channel A {channel_a:,} bytes, channel B {channel_b:,} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
