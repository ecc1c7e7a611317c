"""Host-side image builder for the capture-replay tester."""

from .build import build_scenario, write_scenario
from .capture import read_capture
from .errors import ImageError

__all__ = ["ImageError", "build_scenario", "read_capture", "write_scenario"]
