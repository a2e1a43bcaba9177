# Checker against good and broken observations

import os
import subprocess
import sys

import pytest

from conftest import ROOT, US, start
from pwe_model.build import CaseBuilder
from pwe_model.case import observed_lines, run_records, write_expect

CHECKER = os.path.join(ROOT, "scripts", "check_case.py")


@pytest.fixture
def case(tmp_path):
    builder = CaseBuilder()
    builder.setup()
    builder.context(30, port=1, loss=40)
    builder.context(31, port=2, loss=40)
    start(builder)
    for index, sequence in enumerate(range(1, 9)):
        builder.pw(0, 30, sequence, 100)
        builder.pw(3, 31, sequence, 200)
        if index == 0:
            builder.wait(0, builder.free(0) + 4 * US)
            builder.wait(3, builder.free(3) + 4 * US)
    builder.read(0x000000, builder.free(0))
    builder.end(builder.last_in + 50 * US)
    folder = tmp_path / "case"
    folder.mkdir()
    (folder / "stimulus.txt").write_text(builder.text(["generator: test_checker"]))
    outcome = run_records(builder.parsed())
    assert outcome.valid, outcome.problems()
    write_expect(folder / "expect.txt", outcome, ["test"])
    lines = observed_lines(outcome)
    return folder, lines


def check(folder, lines, tmp_path):
    observed = tmp_path / "observed.txt"
    observed.write_text("\n".join(lines) + "\n")
    run = subprocess.run([sys.executable, CHECKER, str(folder), str(observed)],
                         capture_output=True, text=True)
    print(run.stdout, run.stderr)
    return run.returncode, run.stdout


def test_passes_on_the_nominal_observation(case, tmp_path):
    folder, lines = case
    code, output = check(folder, lines, tmp_path)
    assert code == 0
    assert "PASSED" in output


def test_fails_on_a_wrong_frame(case, tmp_path):
    folder, lines = case
    index = next(i for i, line in enumerate(lines) if line.startswith("att_frame 1"))
    fields = lines[index].split(" ")
    data = bytearray.fromhex(fields[3])
    data[20] ^= 0x40
    fields[3] = data.hex()
    lines[index] = " ".join(fields)
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "unexpected frame" in output


def test_fails_on_a_missing_frame(case, tmp_path):
    folder, lines = case
    index = max(i for i, line in enumerate(lines) if line.startswith("att_frame 2"))
    del lines[index]
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "missing frame" in output


def test_fails_on_frames_swapped_within_a_context(case, tmp_path):
    folder, lines = case
    indices = [i for i, line in enumerate(lines) if line.startswith("att_frame 1")]
    lines[indices[2]], lines[indices[3]] = lines[indices[3]], lines[indices[2]]
    code, output = check(folder, lines, tmp_path)
    assert code == 1


def test_fails_on_a_bad_fcs(case, tmp_path):
    folder, lines = case
    index = next(i for i, line in enumerate(lines) if line.startswith("att_frame"))
    lines[index] = lines[index][:-1] + "0"
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "bad FCS" in output


def test_fails_on_a_wrong_counter(case, tmp_path):
    folder, lines = case
    index = next(i for i, line in enumerate(lines) if line.startswith("counter 0x001000"))
    lines[index] = "counter 0x001000 7"
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "counter 0x001000 is 7" in output


def test_fails_on_a_missing_counter(case, tmp_path):
    folder, lines = case
    lines = [line for line in lines if not line.startswith("counter 0x002004")]
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "not read" in output


def test_fails_on_a_wrong_read(case, tmp_path):
    folder, lines = case
    index = next(i for i, line in enumerate(lines) if line.startswith("read"))
    lines[index] = "read 100 0x000000 0"
    code, output = check(folder, lines, tmp_path)
    assert code == 1


def test_fails_on_a_garbled_line(case, tmp_path):
    folder, lines = case
    lines.insert(3, "att_frame 1 12x4 00 1")
    code, output = check(folder, lines, tmp_path)
    assert code == 2
    assert "unparsable" in output or "not a" in output


def test_fails_on_an_error_record(case, tmp_path):
    folder, lines = case
    lines.append("error sram0 write data changed in the hold window")
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "error sram0" in output


def test_fails_on_a_late_frame(case, tmp_path):
    folder, lines = case
    index = next(i for i, line in enumerate(lines) if line.startswith("att_frame 2"))
    fields = lines[index].split(" ")
    fields[2] = str(int(fields[2]) + 9000)
    lines[index] = " ".join(fields)
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "latency" in output


def test_fails_on_a_missing_file(case, tmp_path):
    folder, lines = case
    run = subprocess.run([sys.executable, CHECKER, str(folder), str(tmp_path / "none.txt")],
                         capture_output=True, text=True)
    assert run.returncode == 2


def test_fails_on_a_stale_expect(case, tmp_path):
    folder, lines = case
    expect = folder / "expect.txt"
    text = "\n".join("counter 0x001000 15" if line.startswith("counter 0x001000 ") else line
                     for line in expect.read_text().splitlines())
    assert text != expect.read_text()
    expect.write_text(text + "\n")
    index = next(i for i, line in enumerate(lines) if line.startswith("counter 0x001000"))
    lines[index] = "counter 0x001000 15"
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "regenerate" in output


def test_fails_on_an_ambiguous_case(tmp_path):
    builder = CaseBuilder()
    builder.setup()
    builder.context(32, port=1, loss=10)
    start(builder)
    builder.pw(0, 32, 1, 100)
    builder.wait(0, builder.free(0) + 4 * US)
    builder.pw(0, 32, 2, 100)
    builder.pw(0, 32, 4, 100)
    builder.pw(0, 32, 3, 100, time=builder.free(0) + 10 * US)
    builder.end(builder.last_in + 60 * US)
    folder = tmp_path / "ambiguous"
    folder.mkdir()
    (folder / "stimulus.txt").write_text(builder.text())
    outcome = run_records(builder.parsed())
    assert not outcome.valid
    write_expect(folder / "expect.txt", outcome, ["test"])
    code, output = check(folder, observed_lines(outcome), tmp_path)
    assert code == 1
    assert "ambiguous" in output
