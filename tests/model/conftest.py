# Shared helpers of the model unit tests

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import pytest  # noqa: E402

from pwe_model import constants as c  # noqa: E402
from pwe_model.build import CaseBuilder  # noqa: E402
from pwe_model.case import run_records  # noqa: E402

US = 1000


class Run:
    """nominal outcome of a built case with lookups by register"""

    def __init__(self, builder, check=False):
        self.outcome = run_records(builder.parsed(), check=check)
        self.result = self.outcome.result
        self.values = dict(self.result.counters)

    def context(self, index, counter):
        return self.values[c.REG_CONTEXT_COUNTERS + 32 * index + 4 * counter]

    def classifier(self, port, counter):
        return self.values[c.REG_CLASS_COUNTERS + 64 * port + 4 * counter]

    def mac(self, mac, counter):
        return self.values[c.REG_MAC_COUNTERS + 64 * mac + 4 * counter]

    def status(self, index):
        return self.values[c.REG_CONTEXT + 16 * index + 12]

    def sequences(self, port, context=None):
        """sequence numbers of the frames sent on an attachment port"""
        return [int.from_bytes(frame.data[2:4], "big") for frame in self.outcome.frames[port]
                if context is None or frame.context == context]


@pytest.fixture
def builder():
    case = CaseBuilder()
    case.setup()
    return case


def start(builder, gap=US):
    for port in range(c.NET_PORTS):
        builder.wait(port, builder.host_free + gap)


def settle(builder, port, gap=4 * US):
    builder.wait(port, builder.free(port) + gap)


def on_time(stimulus_lines):
    """results of the alignment records, each seen exactly when its record expects it"""
    lines = []
    for _, text in stimulus_lines:
        fields = text.split(" ")
        if fields[0] in ("check_commit", "check_request"):
            lines.append(" ".join(fields[:4]))
        elif fields[0] == "check_edge":
            lines.append(" ".join(fields[:3]))
    return lines
