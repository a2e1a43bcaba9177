# Checker against good and broken observations

import os
import subprocess
import sys

import pytest

from conftest import ROOT, US, start
from pwe_model import constants as c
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


# return direction

@pytest.fixture(scope="module")
def return_case(tmp_path_factory):
    builder = CaseBuilder()
    builder.setup()
    builder.write(c.REG_NEXT_HOP, 0x0210)
    builder.write(c.REG_NEXT_HOP + 32, 0x0212)
    builder.return_context(60, 0x600, port=0, tunnel=0x6000)
    builder.return_context(61, 0x610, port=2)
    builder.vlan_map(0, 0, 60)
    builder.vlan_map(1, 0, 61)
    for port in range(c.ATT_PORTS):
        builder.att_free[port] = builder.host_free + US
    for index in range(200):
        builder.send_att(0, 124)
        if index % 25 == 0:
            builder.send_att(1, 200, time=max(builder.att_free[0], builder.att_free[1]))
    builder.end(builder.last_in + 60 * US)
    folder = tmp_path_factory.mktemp("return") / "case"
    folder.mkdir()
    (folder / "stimulus.txt").write_text(builder.text(["generator: test_checker"]))
    outcome = run_records(builder.parsed())
    assert outcome.valid, outcome.problems()
    assert sorted(outcome.result.overload) == [0]
    write_expect(folder / "expect.txt", outcome, ["test"])
    return folder, observed_lines(outcome)


def net_lines(lines, port):
    return [i for i, line in enumerate(lines) if line.startswith(f"net_frame {port} ")]


def test_return_passes_on_the_nominal_observation(return_case, tmp_path):
    folder, lines = return_case
    code, output = check(folder, list(lines), tmp_path)
    assert code == 0
    assert "network port 0 is overloaded" in output


def test_return_fails_on_a_wrong_byte_on_an_exact_port(return_case, tmp_path):
    folder, lines = return_case
    lines = list(lines)
    index = net_lines(lines, 2)[3]
    fields = lines[index].split(" ")
    data = bytearray.fromhex(fields[3])
    data[40] ^= 0x01
    fields[3] = data.hex()
    lines[index] = " ".join(fields)
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "unexpected frame on network port 2" in output


def test_return_fails_on_a_missing_frame_on_an_exact_port(return_case, tmp_path):
    folder, lines = return_case
    lines = list(lines)
    del lines[net_lines(lines, 2)[-1]]
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "missing frame" in output


def test_return_fails_on_a_bad_fcs(return_case, tmp_path):
    folder, lines = return_case
    lines = list(lines)
    index = net_lines(lines, 0)[5]
    lines[index] = lines[index][:-1] + "0"
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "bad FCS" in output


def test_return_fails_on_a_planted_gap(return_case, tmp_path):
    folder, lines = return_case
    lines = list(lines)
    del lines[net_lines(lines, 0)[50]]
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "(a gap or a repeat)" in output


def test_return_fails_on_a_wrong_byte_on_an_overloaded_port(return_case, tmp_path):
    folder, lines = return_case
    lines = list(lines)
    index = net_lines(lines, 0)[70]
    fields = lines[index].split(" ")
    data = bytearray.fromhex(fields[3])
    data[-1] ^= 0x80
    fields[3] = data.hex()
    lines[index] = " ".join(fields)
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "is not one of the offered frames" in output


def test_return_fails_on_payloads_out_of_order(return_case, tmp_path):
    folder, lines = return_case
    lines = list(lines)
    first, second = net_lines(lines, 0)[10:12]
    frames = [lines[index].split(" ") for index in (first, second)]

    # swap the payloads behind the 30 bytes of header and control word
    payloads = [fields[3][60:] for fields in frames]
    frames[0][3] = frames[0][3][:60] + payloads[1]
    frames[1][3] = frames[1][3][:60] + payloads[0]
    lines[first], lines[second] = (" ".join(fields) for fields in frames)
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "is not one of the offered frames" in output


def test_return_fails_on_a_wrong_refusal_count(return_case, tmp_path):
    folder, lines = return_case
    lines = list(lines)
    address = f"counter {c.REG_ENCAP_COUNTERS + 4 * c.ENC_REFUSED:#08x} "
    index = next(i for i, line in enumerate(lines) if line.startswith(address))
    value = int(lines[index].split(" ")[2])
    lines[index] = f"{address}{value + 1}"
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "from the observed frames (refused)" in output


def test_return_fails_on_a_sent_count_that_misses_the_frames(return_case, tmp_path):
    folder, lines = return_case
    lines = list(lines)
    address = f"counter {c.REG_MAC_COUNTERS + 4 * c.MAC_TX_FRAMES:#08x} "
    index = next(i for i, line in enumerate(lines) if line.startswith(address))
    lines[index] = f"{address}{int(lines[index].split(' ')[2]) - 1}"
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "from the observed frames (sent)" in output


def test_return_fails_on_an_unknown_header(return_case, tmp_path):
    folder, lines = return_case
    lines = list(lines)
    lines.append("net_frame 0 1000 " + "ab" * 80 + " 1")
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "header of no offered context" in output
