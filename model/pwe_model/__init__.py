# Pseudowire termination reference model

from .case import ModelError, Outcome, expect_lines, run_case, run_records, write_expect
from .simulator import simulate
from .timing import Timing, corners

__all__ = ["ModelError", "Outcome", "Timing", "corners", "expect_lines", "run_case",
           "run_records", "simulate", "write_expect"]
