# Board reset and first cycles after a reset

import os
import random
import sys

from conftest import ROOT, US, Run, start
from pwe_model import constants as c
from pwe_model.build import CaseBuilder, config_word

sys.path.insert(0, os.path.join(ROOT, "scripts"))
import gen_cases  # noqa: E402


def core_reset_run():
    builder = CaseBuilder()
    gen_cases.SHORT["reset_core_mid_traffic"](builder, random.Random("1:reset_core_mid_traffic:0"))
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    return run


def sequence(frame):
    return int.from_bytes(frame.data[2:4], "big")


def test_board_reset_loses_frames_in_flight():
    run = core_reset_run()
    lost = [ident for ident, text in run.result.dispositions.items()
            if text == "lost to board reset"]
    network = [ident for ident in lost if ident.startswith("L")]
    assert len(network) >= 5, "held frames of context 462, the cut frame and one in reset"
    assert any(ident.startswith("A") for ident in lost), "attachment frame cut by the reset"

    # context 462 holds its frames 15 us, so the last three never leave
    sent = [sequence(frame) for frame in run.outcome.frames[2]]
    before = [number for number in sent if number < 300]
    assert before == list(range(1, len(before) + 1))
    assert sent[len(before)] == 300


def test_board_reset_clears_counters_and_tables():
    run = core_reset_run()

    # counters count from the reset only, the destination drop included
    assert run.classifier(0, c.CLS_DESTINATION) == 1
    for port, context in enumerate(range(460, 464)):
        assert run.context(context, c.CTX_ACCEPTED) == sum(
            1 for frame in run.outcome.frames[port] if sequence(frame) >= 300)

    # the refusal flag set before the reset is gone, the map clear runs again
    reads = run.result.reads
    assert reads[0] == [c.REG_TABLE_STATUS, c.TABLE_MAP_REFUSED]
    assert reads[1] == [c.REG_LABEL_BASE, 0], "the release write is ignored"
    assert reads[2] == [c.REG_TABLE_STATUS, 0x2]
    assert reads[3] == [c.REG_CONTEXT + 16 * 462, 0]
    assert reads[5] == [c.REG_VLAN_MAP + 16384 * 1, 0]
    assert reads[6] == [c.REG_TABLE_STATUS, 0x2 | c.TABLE_MAP_REFUSED]
    assert reads[8] == [c.REG_VLAN_MAP + 16384 * 3 + 4 * 9, 0], \
        "a VLAN_MAP write during the clear is refused"
    assert reads[-1] == [c.REG_TABLE_STATUS, 0]


def test_host_access_across_a_board_reset_is_refused():
    builder = CaseBuilder()
    builder.setup()
    builder.raw(20 * US, "board_reset 20000 5000")
    builder.read(c.REG_ID, 18 * US)
    builder.end(60 * US)
    run = Run(builder)
    assert any("meets the board reset" in text for text in run.outcome.unsupported)


def test_context_write_in_the_clear_after_a_board_reset_is_refused():
    builder = CaseBuilder()
    builder.setup()
    builder.context(7, port=1, loss=50)
    builder.raw(120 * US, "board_reset 120000 2000")
    builder.write(c.REG_CONTEXT + 16 * 7, config_word(port=1), 122 * US + 700)
    builder.read(c.REG_TABLE_STATUS, 132 * US)
    builder.read(c.REG_CONTEXT + 16 * 7, builder.host_free)
    builder.end(builder.host_free + 10 * US)
    run = Run(builder)
    assert run.outcome.valid, run.outcome.problems()
    assert [value for _, value in run.result.reads] == [c.TABLE_CONTEXT_REFUSED | 0x2, 0]


def test_access_at_the_end_of_a_clear_after_a_board_reset_is_unsupported():
    builder = CaseBuilder()
    builder.setup()
    builder.raw(120 * US, "board_reset 120000 2000")
    builder.write(c.REG_CONTEXT + 16 * 7, config_word(), 122 * US + 3600)
    builder.end(builder.host_free + 10 * US)
    run = Run(builder)
    assert any("end of a clear" in problem for problem in run.outcome.problems())


def test_frame_across_the_release_is_refused():
    builder = CaseBuilder()
    builder.setup()
    builder.context(7, port=1)
    start(builder)
    builder.raw(100 * US, "board_reset 100000 3000")
    builder.pw(0, 7, 1, 1000, time=102 * US)
    builder.end(130 * US)
    run = Run(builder)
    assert any("runs across the end of the board reset" in text
               for text in run.outcome.unsupported)


def test_first_cycle_frame_counts_as_discarded():
    builder = CaseBuilder()
    gen_cases.SHORT["reset_rx2"](builder, random.Random("1:reset_rx2:0"))
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert "first cycle after the port reset" in run.result.dispositions.values()
    assert run.values[c.REG_MAC_COUNTERS + 64 * 2 + 4 * c.MAC_RX_RESET_DISCARD] == 2
