# Run 14: pin timing in the testbench models

The I/O cell and board models had no delay, so the testbench ran the SRAM
clock at 34 eighths while the image uses 26. The models now carry the
assumed figures of `doc/budgets.rst` as transport delays (the figures and
the two corners are in `doc/verification.rst`, Pin models), and the
testbench runs the top's own phase. `make test-corners` builds each end of
the ranges and runs `tests/cases/corners.list`. The light pin models of
`make test-full` keep no delay and the SRAM clock at 34.

## Cause and fix on the way

The first models gave every I/O cell its own delayed process and ran about
8 times slower. A second version scheduled each output register's pin from
its clocked block and checked each input register's window in the register.
On the current testbench that version made `reorder_a` take 286 s against
114 s without pin timing, run side by side. A profile showed two causes:

    17.90%  Vtb_top___024root___eval_act
    16.63%  VL_SHIFTL_WWI
    11.49%  Vtb_top___024root___eval_triggers_vec__act
     4.85%  VlTriggerScheduler::moveToResumeQueue

The delay in the clocked block turned the 300 SRAM output registers into
coroutines that Verilator resumed at every SRAM clock edge, and each of the
148 input checks added a trigger that is evaluated in every time step.
`VL_SHIFTL_WWI` is the resolution of the 108-bit tristate net `sram_dq`,
which already took 40 % of the run without pin timing.

The models now work per group of pins. The SRAM data bus is a two-state
net, as it already was in the light models, so nothing resolves it. The
testbench top delays each group that shares a clock and a delay as one
vector, and one window check covers each bus. With the output delays but no
input checks `reorder_a` took 84 s, and with a check in each input register
147 s. The same case takes 100 s with one check per bus, against 111 s
without pin timing, both run at once.

Verilator 5.046 lost values in two forms of delay. A delayed nonblocking
assignment and a forked delay both sent a later value when the next change
came within the delay, which is the case of a 150 MHz clock delayed by
3.5 ns, and a fork on every change of a clock stopped with
`Active region did not converge`. The delay line therefore keeps its changes
in a queue served by one process, checked on a small test of a 150 MHz
clock and a counter delayed by 3.5 ns.

An earlier maximum-delay run of `reorder_a` had failed on SRAM read
capture:

    error pin_timing tb_top.dut.sram_io[0].data[0].in_register.register D changed 0.167 ns before the clock edge
    error pin_timing tb_top.dut.sram_io[0].data[33].in_register.register D changed 0.133 ns after the clock edge

Read data arrived half an SRAM period late, because the forwarded clock left
its ODDRX1F inverted through the same loss of values.

## Results

| Check | Build | Result | Wall time |
|---|---|---|---|
| `tb/run_cases.sh -j 4 short`, the cases of `make test-short` 4 at a time | middle, setting 26 | PASS, 56 of 56 cases | 1,082 s with the build |
| `make test-corners` | `IO_DELAY_MIN`, setting 26 | PASS, `both_directions` and `return_headers`, no pin model error | 104 s with the build |
| `make test-corners` | `IO_DELAY_MAX`, setting 26 | PASS, both cases, no pin model error | 97 s with the build |
| `tb/run_cases.sh -d IO_DELAY_MAX corners`, `SRAM_CLOCK_PHASE=34` | maximum delay, setting 34 | FAIL as the budget gives (-0.33 ns of read setup): `both_directions` has SRAM read window errors up to the print limit of 200, `return_headers` reads no SRAM and passes | 95 s |
| corners set with the PHY's receive hold cut to 0.3 ns, in a copy | middle, setting 26 | FAIL as planted: both cases, window errors on every receive port | 136 s |
| `make xcheck` (Icarus, four-state) | tristate pads, no checks | PASS, 0 signals elaborate to x, 0 unknown samples of address and transmit data | 130 s |
| `tb/selftest/run_selftests.sh` | loopback with `IO_DELAY_NONE` | PASS after the fix below: SRAM model checks, block RAM shapes and planted bit, PHY loop at both delays, loopback against its reference, and the planted read into write caught | 24 s with cached builds, 194 s for the first run |
| light pin models against the commit before, `TB_LIGHT_PINS`, setting 34 | `both_directions`, `clear_vlan_map`, `return_headers` | PASS, `observed.txt` identical to the one from the commit before, frame times included | 185 s with both builds |

The read window errors at setting 34 read as follows, and the planted hold
fault as the second line:

    error pin_timing tb_top.sram[0].window input changed 0.167 ns before the rising clock edge
    error pin_timing tb_top.net[0].window input changed 0.300 ns after the clock edge

The SRAM self-test failed at first on its own clean traffic. The budget's
tCLZ of 1.0 ns, which the SRAM model now takes instead of 1.3 ns, turned the
SRAM on at the moment its test driver let go of the write data before a
read. The test driver now lets go 0.8 ns after the edge.

## Short set before and after

Both runs used `tb/run_cases.sh -j 4 short` with 56 cases on this machine,
which was shared with place and route runs and other testbenches. The run
after had less of the machine (362 % of a core against 384 %), so the pair
runs below, made at the same time, compare the models better.

| Run | Wall time | Build | CPU time | Share of a core |
|---|---|---|---|---|
| before, commit 713b8dd | 999 s | 55 s | 3,825 s | 384 % |
| after | 1,082 s | 60 s | 3,898 s | 362 % |

| Case, run side by side | Before, CPU | After, CPU |
|---|---|---|
| `host_config` | 79.7 s | 63.8 s |
| `reorder_a` | 111.3 s | 100.2 s |
| `reorder_a`, second models (a delay and a check in each register) | 114.4 s | 286.1 s |

The same binary took 58 to 80 s of CPU for `host_config` depending on the
load, so only the pairs compare the models. With pin timing the cases run
10 to 20 % faster than without, so CI keeps the 1,000 s or so of the short
set that it had.

## Not run

`make test-full` was not run. Its light pin models are unchanged in
behaviour: three short cases built with `TB_LIGHT_PINS` at setting 34 gave
the same `observed.txt` as on the commit before, but the full-length case
itself was not repeated. `tb/smoke_netlist.sh` was not run, because it
needs `make synth` of the full design. The coverage run, the whole of `make
ci` and `.ci/run` were not run, and no build was made in the corners with
another SRAM clock phase than 26 and 34.
