# Accesses during the table clears after reset

from conftest import US, Run
from pwe_model import constants as c
from pwe_model.build import CaseBuilder, config_word

STATUS = c.REG_CONTEXT + 16 * 12 + 12
MAP_ENTRY = c.REG_VLAN_MAP + 4 * 9


def reads(builder):
    builder.end(builder.host_free + 10 * US)
    run = Run(builder)
    assert run.outcome.valid, run.outcome.problems()
    return [value for _, value in run.result.reads]


def test_ctx_status_reads_zero_in_the_clear():
    builder = CaseBuilder()
    builder.read(STATUS, 0)
    builder.read(c.REG_TABLE_STATUS, 0)
    builder.read(STATUS, 0)
    assert reads(builder) == [0, 0x2, 0x2]


def test_context_write_in_the_clear_is_refused():
    builder = CaseBuilder()
    builder.write(c.REG_CONTEXT + 16 * 12, config_word(), 0)
    builder.read(c.REG_TABLE_STATUS, 12 * US)
    builder.read(c.REG_CONTEXT + 16 * 12, builder.host_free)
    builder.write(c.REG_TABLE_STATUS, c.TABLE_CONTEXT_REFUSED, builder.host_free)
    builder.read(c.REG_TABLE_STATUS, builder.host_free)
    assert reads(builder) == [0x102, 0, 0x2]


def test_vlan_map_write_in_the_clear_is_refused():
    builder = CaseBuilder()
    builder.write(MAP_ENTRY, 0x8005, 40 * US)
    builder.read(MAP_ENTRY, builder.host_free)
    builder.read(c.REG_TABLE_STATUS, c.RETURN_CLEAR_NS)
    builder.write(MAP_ENTRY, 0x8005, builder.host_free)
    builder.read(MAP_ENTRY, builder.host_free)
    assert reads(builder) == [0, 0x200, 0x8005]


def test_access_at_the_end_of_a_clear_is_unsupported():
    for address, time in ((c.REG_CONTEXT + 16 * 12, 3700), (MAP_ENTRY, 75300)):
        builder = CaseBuilder()
        builder.write(address, 0x8005, time)
        builder.end(builder.host_free + 10 * US)
        run = Run(builder)
        assert not run.outcome.valid
        assert any("end of a clear" in problem for problem in run.outcome.problems())
