# Alignment records of the worst-case latency case

import os
import sys

import pytest

from conftest import ROOT, on_time
from pwe_model.records import read_lines

sys.path.insert(0, os.path.join(ROOT, "scripts"))
import gen_cases  # noqa: E402
from check_case import Bringup, Report, check_alignment  # noqa: E402

NAME = "latency_worst_case"
CASE = os.path.join(ROOT, "tests", "cases", NAME, "stimulus.txt")


def records(path, kind):
    return [text.split(" ") for _, text in read_lines(path) if text.startswith(kind + " ")]


def judge(path, observed, capsys):
    """failures of the checker's alignment rule and what it printed"""
    report = Report(NAME)
    check_alignment(report, Bringup(list(read_lines(path)), [], list(enumerate(observed, 1))))
    return report.failures, capsys.readouterr().out


def as_run(path, shift=0):
    """results of a design that commits shift ns after the case's commits, its scanners
    finding each head due where the generator counts the sweep"""
    lines = [f"check_edge 0 {gen_cases.CASE_ZERO_EDGE}"]
    for fields in records(path, "check_commit"):
        commit = float(fields[1]) + shift
        reach = gen_cases.reach_edge(commit, gen_cases.WORST_DELAY)
        row = int(fields[2]) // 16
        request = gen_cases.time_of(gen_cases.evaluation_edge(row, reach))
        lines.append(f"check_commit {commit:.0f} {fields[2]} {fields[3]}")
        lines.append(f"check_request {request:.0f} {fields[2]} {fields[3]}")
    return lines


def shifted(lines, kind, shift, count=None):
    result = []
    for line in lines:
        fields = line.split(" ")
        if fields[0] == kind and count != 0:
            fields[1] = f"{float(fields[1]) + shift:.0f}"
            count = None if count is None else count - 1
        result.append(" ".join(fields))
    return result


def test_case_checks_every_measured_frame():
    commits = records(CASE, "check_commit")
    requests = records(CASE, "check_request")
    assert records(CASE, "check_edge") == [["check_edge", "0", str(gen_cases.CASE_ZERO_EDGE)]]
    assert len(commits) == len(requests) == gen_cases.WORST_ROUNDS
    assert [f[2:] for f in commits] == [f[2:] for f in requests]
    assert len({f[2] for f in commits}) == gen_cases.WORST_ROUNDS
    assert {f[4] for f in commits} == {"40"}


def test_requests_follow_from_the_commits():
    assert sorted(as_run(CASE)) == sorted(on_time(read_lines(CASE)))


def test_passes_on_time(capsys):
    failures, output = judge(CASE, on_time(read_lines(CASE)), capsys)
    assert failures == 0
    assert "12 check_commit offsets 0 to 0 cycles" in output


def test_passes_two_cycles_off_and_fails_three(capsys):
    lines = on_time(read_lines(CASE))
    failures, _ = judge(CASE, shifted(lines, "check_commit", 40), capsys)
    assert failures == 0
    failures, output = judge(CASE, shifted(lines, "check_request", -60, count=1), capsys)
    assert failures == 1
    assert "check_request of context" in output and "within 40 ns" in output


def test_fails_on_a_missing_result(capsys):
    lines = [line for line in on_time(read_lines(CASE)) if not line.startswith("check_commit")]
    failures, output = judge(CASE, lines[:-1], capsys)
    assert failures == gen_cases.WORST_ROUNDS + 1
    assert "has no result" in output


def test_fails_on_another_zero_edge(capsys):
    lines = [line.replace("check_edge 0 8", "check_edge 0 9") for line in on_time(read_lines(CASE))]
    failures, output = judge(CASE, lines, capsys)
    assert failures == 1
    assert "is core edge 9 after the core reset, the case assumes edge 8" in output


@pytest.fixture(scope="module")
def moved(tmp_path_factory):
    """the case written with its commit assumed 10 cycles later than the design gives it"""
    folder = tmp_path_factory.mktemp("moved")
    assumed = gen_cases.WORST_COMMIT_NS
    gen_cases.WORST_COMMIT_NS = assumed + 10 * 20
    try:
        gen_cases.write_case(str(folder), NAME, gen_cases.SHORT[NAME], 1, True)
    finally:
        gen_cases.WORST_COMMIT_NS = assumed
    return os.path.join(folder, NAME, "stimulus.txt")


def test_fails_with_the_commit_moved_10_cycles(moved, capsys):
    failures, output = judge(moved, as_run(moved, -10 * 20), capsys)
    commits = output.count("check_commit of context")
    requests = output.count("check_request of context")
    print(output)
    assert commits == gen_cases.WORST_ROUNDS
    assert requests >= 1
    assert failures == commits + requests
