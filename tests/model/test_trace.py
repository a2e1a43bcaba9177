# Trace capture in the model

from conftest import US, Run, start
from pwe_model import constants as c
from pwe_model.trace import parse_commands


def reads(run):
    return {address: value for address, value in run.result.reads}


def traffic(builder, context, sequences, port=0):
    for sequence in sequences:
        builder.pw(port, context, sequence, 100)
        builder.wait(port, builder.free(port) + 5 * US)


def configure(builder, pre, post, trigger=1 << 17 | 40, mask=0xFFF8):
    builder.context(40, port=1, loss=10)
    builder.write(c.REG_TRACE_TRIGGER, trigger)
    builder.write(c.REG_TRACE_PRE, pre)
    builder.write(c.REG_TRACE_POST, post)
    builder.write(c.REG_TRACE_MASK, mask)


def read_registers(builder, time):
    for address in (c.REG_TRACE_STATUS, c.REG_TRACE_POSITION, c.REG_TRACE_WRITTEN):
        builder.read(address, time)
    builder.end(builder.host_free + 10 * US)


def test_bridge_commands_are_parsed_with_their_counts():
    commands, rest = parse_commands(bytes.fromhex("53 52 0010 00 5a 41 52 00".replace(" ", "")))
    assert commands == [(0x53, 0), (0x52, 16), (0x5A, 0), (0x41, 0)]
    assert rest == bytes.fromhex("5200")


def test_skip_triggers_with_fewer_records_than_kept(builder):
    configure(builder, pre=100, post=6)
    builder.write(c.REG_TRACE_COMMAND, 1)
    start(builder, 2 * US)
    traffic(builder, 40, [1, 2, 4])
    builder.wait(0, builder.free(0) + 30 * US)
    traffic(builder, 40, [5, 6])
    read_registers(builder, builder.free(0) + 40 * US)
    run = Run(builder)
    values = reads(run)

    # two frames of five records, the frame end and commit of 4, then the skip
    assert values[c.REG_TRACE_POSITION] & 0x1FFF == 12
    assert values[c.REG_TRACE_STATUS] == c.TRACE_STOPPED | 1 << 3 | 19 << 16
    assert values[c.REG_TRACE_WRITTEN] == 19
    trigger = [fields for index, _, fields in run.result.trace_window if index == 0]
    assert trigger == [(c.TRACE_SKIP, 40, 2, 3, 1, 1)]


def test_kept_records_are_bounded_by_the_records_after(builder):
    configure(builder, pre=8190, post=8188)
    builder.write(c.REG_TRACE_COMMAND, 1)
    start(builder, 2 * US)
    traffic(builder, 40, range(1, 4))
    builder.write(c.REG_TRACE_COMMAND, 2, builder.free(0) + 10 * US)
    read_registers(builder, builder.host_free + US)
    values = reads(Run(builder))

    # P is 8,191 less 8,188, so a disarm before any trigger keeps 3 records
    assert values[c.REG_TRACE_STATUS] == c.TRACE_STOPPED | 3 << 16
    assert values[c.REG_TRACE_POSITION] == 3 << 16
    assert values[c.REG_TRACE_WRITTEN] == 15


def test_host_trigger_and_mask(builder):
    configure(builder, pre=4, post=2, mask=1 << c.TRACE_HOST_TRIGGER | 1 << c.TRACE_RELEASE)
    builder.write(c.REG_TRACE_COMMAND, 1)
    start(builder, 2 * US)
    traffic(builder, 40, range(1, 7))
    builder.write(c.REG_TRACE_COMMAND, 4, builder.free(0) + 10 * US)
    builder.wait(0, builder.host_free + 2 * US)
    traffic(builder, 40, range(7, 10))
    read_registers(builder, builder.free(0) + 10 * US)
    values = reads(Run(builder))

    # six releases, four of them kept, the host trigger, then two more releases
    assert values[c.REG_TRACE_STATUS] == c.TRACE_STOPPED | 1 << 3 | 1 << 4 | 7 << 16
    assert values[c.REG_TRACE_POSITION] == 4 | 7 << 16
    assert values[c.REG_TRACE_WRITTEN] == 9


def test_bridge_trigger_stops_a_capture_with_no_trigger_set(builder):
    configure(builder, pre=c.TRACE_RECORDS - 1, post=0, trigger=0, mask=c.TRACE_MASK_RESET)
    arm = builder.host_free + 2 * US
    builder.raw(arm, f"usb {arm:.0f} 41")
    start(builder, 4 * US)
    traffic(builder, 40, range(1, 4))
    trigger = builder.free(0) + 10 * US
    builder.raw(trigger, f"usb {trigger:.0f} 54")
    builder.raw(trigger + 5 * US, f"usb {trigger + 5 * US:.0f} 520000")
    builder.end(trigger + 20 * US)
    run = Run(builder)

    # the trigger record is the command's own and meets nothing
    assert run.result.unsupported == []
    held = [entry.fields() for entry in run.result.trace_held]
    assert held[-1] == (c.TRACE_HOST_TRIGGER, 0, 0, 0, 0, 1)
    assert [fields[3] for fields in held if fields[0] == c.TRACE_RELEASE] == [1, 2, 3]
    assert run.result.trace_responses[-1][:3] == (c.USB_READ, len(held),
                                                  c.TRACE_STOPPED | 1 << 2 | 1 << 3)


def test_a_command_that_may_meet_a_record_is_refused(builder):
    configure(builder, pre=4, post=2)
    start(builder, 2 * US)
    first = builder.pw(0, 40, 1, 100)[1]
    builder.raw(first + 100, f"usb {first + 100:.0f} 41")
    builder.end(first + 40 * US)
    run = Run(builder)
    assert any("trace command" in text for text in run.result.unsupported)
