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


# trace capture read back through the bridge

sys.path.insert(0, os.path.join(ROOT, "scripts"))

from gen_cases import SHORT, write_case  # noqa: E402
from pwe_model.records import read_stimulus  # noqa: E402
from pwe_model.trace import (decode_record, encode_record, encode_response,  # noqa: E402
                             split_responses)


@pytest.fixture(scope="module")
def trace_case(tmp_path_factory):
    folder = tmp_path_factory.mktemp("trace")
    write_case(str(folder), "trace_gap", SHORT["trace_gap"], 1, True)
    outcome = run_records(read_stimulus(str(folder / "trace_gap" / "stimulus.txt")), check=False)
    return folder / "trace_gap", observed_lines(outcome)


def responses_of(lines):
    data = b"".join(bytes.fromhex(line.split(" ")[2]) for line in lines
                    if line.startswith("usb_in"))
    responses, fault = split_responses(data)
    assert fault is None
    return responses


def with_responses(lines, responses):
    """observed lines with the bridge bytes replaced, one usb_in line per response"""
    kept = [line for line in lines if not line.startswith("usb_in")]
    for index, response in enumerate(responses):
        data = encode_response(response["command"], response["records"], response["status"],
                               response["remaining"], response["position"])
        kept.append(f"usb_in {index} {data.hex()}")
    return kept


def edit_record(record, **fields):
    decoded = decode_record(record)
    values = dict(kind=decoded.kind, context=decoded.context, slot=decoded.slot,
                  sequence=decoded.sequence, port=decoded.port, detail=decoded.detail)
    stamp = fields.pop("stamp", decoded.stamp)
    values.update(fields)
    return encode_record(stamp, (values["kind"], values["context"], values["slot"],
                                 values["sequence"], values["port"], values["detail"]))


def first_read(responses):
    return next(r for r in responses if r["command"] == c.USB_READ and r["count"])


def find(records, kind, context=None, after=None):
    for index, record in enumerate(records):
        decoded = decode_record(record)
        if decoded.kind == kind and (context is None or decoded.context == context) and (
                after is None or index > after):
            return index
    raise AssertionError(f"no record of kind {kind}")


def test_trace_passes_on_the_nominal_observation(trace_case, tmp_path):
    folder, lines = trace_case
    code, output = check(folder, lines, tmp_path)
    assert code == 0
    assert "65 trace records read" in output


def test_trace_fails_on_a_wrong_header(trace_case, tmp_path):
    folder, lines = trace_case
    responses = responses_of(lines)
    responses[0]["status"] = c.TRACE_TRIGGERED | 4
    code, output = check(folder, with_responses(lines, responses), tmp_path)
    assert code == 1
    assert "bridge response 0 has command" in output


def test_trace_fails_on_a_missing_response(trace_case, tmp_path):
    folder, lines = trace_case
    responses = responses_of(lines)
    del responses[2]
    code, output = check(folder, with_responses(lines, responses), tmp_path)
    assert code == 1
    assert "3 bridge responses seen, 4 expected" in output


def test_trace_fails_on_a_cut_response(trace_case, tmp_path):
    folder, lines = trace_case
    index = [i for i, line in enumerate(lines) if line.startswith("usb_in")][-1]
    lines = list(lines)
    lines[index] = lines[index][:-18]
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "cut short" in output


def test_trace_fails_on_a_wrong_trigger_record(trace_case, tmp_path):
    folder, lines = trace_case
    responses = responses_of(lines)
    read = first_read(responses)
    position = read["position"]
    read["records"][position] = edit_record(read["records"][position], sequence=8)
    code, output = check(folder, with_responses(lines, responses), tmp_path)
    assert code == 1
    assert "trigger record 32 is kind 6" in output


def test_trace_fails_on_stamps_out_of_order(trace_case, tmp_path):
    folder, lines = trace_case
    responses = responses_of(lines)
    records = first_read(responses)["records"]
    earlier = decode_record(records[9]).stamp - 3
    records[10] = edit_record(records[10], stamp=earlier)
    code, output = check(folder, with_responses(lines, responses), tmp_path)
    assert code == 1
    assert "trace record 10 is stamped before record 9" in output


def test_trace_fails_on_a_field_that_must_be_zero(trace_case, tmp_path):
    folder, lines = trace_case
    responses = responses_of(lines)
    records = first_read(responses)["records"]
    index = find(records, c.TRACE_NET_RX_END)
    records[index] = edit_record(records[index], context=300)
    code, output = check(folder, with_responses(lines, responses), tmp_path)
    assert code == 1
    assert f"trace record {index} of kind 10 has context 300" in output


def test_trace_fails_on_a_kind_never_written(trace_case, tmp_path):
    folder, lines = trace_case
    responses = responses_of(lines)
    records = first_read(responses)["records"]
    records[3] = edit_record(records[3], kind=14)
    code, output = check(folder, with_responses(lines, responses), tmp_path)
    assert code == 1
    assert "trace record 3 has kind 14" in output


def test_trace_fails_on_releases_out_of_order(trace_case, tmp_path):
    folder, lines = trace_case
    responses = responses_of(lines)
    read = first_read(responses)
    records = read["records"]
    first = find(records, c.TRACE_RELEASE, 300, after=read["position"])
    second = find(records, c.TRACE_RELEASE, 300, after=first)
    one, two = decode_record(records[first]), decode_record(records[second])
    records[first] = edit_record(records[first], slot=two.slot, sequence=two.sequence)
    records[second] = edit_record(records[second], slot=one.slot, sequence=one.sequence)
    code, output = check(folder, with_responses(lines, responses), tmp_path)
    assert code == 1
    assert f"trace record {first} is kind 5 context 300" in output


def test_trace_fails_on_a_wrong_frame_end_length(trace_case, tmp_path):
    folder, lines = trace_case
    responses = responses_of(lines)
    records = first_read(responses)["records"]
    index = find(records, c.TRACE_ATT_TX_SENT)
    records[index] = edit_record(records[index], detail=decode_record(records[index]).detail + 4)
    code, output = check(folder, with_responses(lines, responses), tmp_path)
    assert code == 1
    assert f"trace record {index} is kind 13" in output


def test_trace_fails_on_a_record_left_out(trace_case, tmp_path):
    folder, lines = trace_case
    responses = responses_of(lines)
    read = first_read(responses)
    records = [decode_record(record) for record in read["records"]]

    # drop the newest record of a track that ends well inside the capture
    tracks = set()
    for index in range(len(records) - 1, read["position"], -1):
        record = records[index]
        key = (record.kind, record.context, record.port)
        if key not in tracks and records[-1].stamp - record.stamp > 300:
            break
        tracks.add(key)
    del read["records"][index]
    read["count"] -= 1
    code, output = check(folder, with_responses(lines, responses), tmp_path)
    assert code == 1
    assert "inside the capture" in output


def test_trace_fails_on_a_stamp_far_from_the_model(trace_case, tmp_path):
    folder, lines = trace_case
    responses = responses_of(lines)
    read = first_read(responses)
    records = read["records"]
    position = read["position"]
    index = position + 1
    late = decode_record(records[index + 1]).stamp
    records[index] = edit_record(records[index], stamp=late)
    for later in range(index + 1, len(records)):
        stamp = decode_record(records[later]).stamp
        records[later] = edit_record(records[later], stamp=max(stamp, late))
    shifted = decode_record(records[position]).stamp + 400
    records[index] = edit_record(records[index], stamp=shifted)
    for later in range(index + 1, len(records)):
        stamp = decode_record(records[later]).stamp
        records[later] = edit_record(records[later], stamp=max(stamp, shifted))
    code, output = check(folder, with_responses(lines, responses), tmp_path)
    assert code == 1
    assert f"trace record {index} (kind 5" in output and "is stamped" in output


def test_trace_fails_when_a_rewound_read_differs(trace_case, tmp_path):
    folder, lines = trace_case
    responses = responses_of(lines)
    last = responses[-1]
    last["records"][2] = edit_record(last["records"][2], detail=1)
    code, output = check(folder, with_responses(lines, responses), tmp_path)
    assert code == 1
    assert "record 2 differs from the same record read before" in output


def test_trace_fails_on_a_wrong_written_count(trace_case, tmp_path):
    folder, lines = trace_case
    index = next(i for i, line in enumerate(lines) if " 0x00031c " in line)
    fields = lines[index].split(" ")
    fields[3] = str(int(fields[3]) + 1)
    lines = list(lines)
    lines[index] = " ".join(fields)
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "read 0x00031c" in output


def test_fails_on_bridge_bytes_that_no_command_asked_for(case, tmp_path):
    folder, lines = case
    lines = lines + ["usb_in 1000 a553000000000000"]
    code, output = check(folder, lines, tmp_path)
    assert code == 1
    assert "bytes after response 0 are no header" in output or "bridge responses seen" in output


# counter 13 bounded by the timing runs

def test_bounds_the_retried_counter(tmp_path):
    builder = CaseBuilder()
    builder.setup()
    builder.context(8, port=0, loss=50)
    start(builder)
    builder.pw(0, 8, 1, 1000)
    builder.pw(0, 8, 2, 40)
    builder.end(builder.last_in + 50 * US)
    folder = tmp_path / "retried"
    folder.mkdir()
    (folder / "stimulus.txt").write_text(builder.text())
    outcome = run_records(builder.parsed())
    assert outcome.valid, outcome.problems()
    write_expect(folder / "expect.txt", outcome, ["test"])
    address = c.REG_CLASS_COUNTERS + 4 * c.CLS_RETRIED
    assert f"counter {address:#08x} 0..1" in (folder / "expect.txt").read_text()
    lines = observed_lines(outcome)
    index = next(i for i, line in enumerate(lines) if line.startswith(f"counter {address:#08x}"))

    # take each end of the range, then a value past it
    for value, passes in ((0, True), (1, True), (2, False)):
        lines[index] = f"counter {address:#08x} {value}"
        code, output = check(folder, lines, tmp_path)
        assert (code == 0) == passes, output
    assert "expected 0 to 1" in output
