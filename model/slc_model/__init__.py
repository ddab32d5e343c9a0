"""Bit-exact reference model of the slice compositor."""

from .frame import Counters, Result, run
from .registers import Config, Layer, Pose

__all__ = ["Config", "Counters", "Layer", "Pose", "Result", "run"]
