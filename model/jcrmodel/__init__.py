"""Bit-exact model of the jacinth-pcr replay path."""

from .replay import Replay, replay
from .scenario import Scenario, ScenarioError

__all__ = ["Replay", "Scenario", "ScenarioError", "replay"]
