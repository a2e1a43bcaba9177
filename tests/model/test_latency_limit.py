# Latency limit of the worst-case case

import os
import shutil
import subprocess
import sys

import pytest

from conftest import ROOT, on_time
from pwe_model import constants as c
from pwe_model.case import observed_lines, run_case
from pwe_model.records import read_lines

CHECKER = os.path.join(ROOT, "scripts", "check_case.py")
CASE = os.path.join(ROOT, "tests", "cases", "latency_worst_case")

# Every checked frame is made to leave this long after its last byte in,
# beyond its jitter delay, which lies between the two limits below.
LATENCY_NS = 4300


@pytest.fixture(scope="module")
def worst_case(tmp_path_factory):
    """the committed case, observed with every checked frame late and every commit on time"""
    outcome = run_case(os.path.join(CASE, "stimulus.txt"))
    assert outcome.valid, outcome.problems()
    late = {}
    for port, frames in outcome.frames.items():
        for frame in frames:
            if frame.checked:
                late[(port, frame.data.hex())] = frame.last_in + frame.jitter * c.TICK_NS + LATENCY_NS
    assert any(frame.checked and frame.jitter for frames in outcome.frames.values()
               for frame in frames), "no jitter-delayed frame is checked"
    lines = []
    for line in observed_lines(outcome):
        fields = line.split(" ")
        if fields[0] == "att_frame" and (int(fields[1]), fields[3]) in late:
            fields[2] = f"{late[(int(fields[1]), fields[3])]:.0f}"
        lines.append(" ".join(fields))
    lines += on_time(read_lines(os.path.join(CASE, "stimulus.txt")))
    folder = tmp_path_factory.mktemp("worst")
    observed = folder / "observed.txt"
    observed.write_text("\n".join(lines) + "\n")
    return folder, observed


def check(folder, observed, limit):
    """run the checker on a copy of the case whose latency limit is set to limit"""
    copy = folder / f"limit_{limit}"
    shutil.copytree(CASE, copy)
    expect = copy / "expect.txt"
    text = expect.read_text().replace("latency_limit 4800\n", f"latency_limit {limit}\n")
    assert f"latency_limit {limit}\n" in text
    expect.write_text(text)
    run = subprocess.run([sys.executable, CHECKER, str(copy), str(observed)],
                         capture_output=True, text=True)
    print(run.stdout, run.stderr)
    return run.returncode, run.stdout


def test_case_carries_the_design_bound():
    with open(os.path.join(CASE, "expect.txt")) as handle:
        assert "latency_limit 4800\n" in handle.read()


def test_passes_within_the_design_bound(worst_case):
    folder, observed = worst_case
    code, output = check(folder, observed, 4800)
    assert code == 0
    assert f"worst {LATENCY_NS} ns" in output


def test_fails_with_a_limit_1_us_lower(worst_case):
    folder, observed = worst_case
    code, output = check(folder, observed, 3800)
    assert code == 1
    assert "exceeds" in output
    assert f"worst {LATENCY_NS} ns" in output
