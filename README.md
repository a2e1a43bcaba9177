# Pseudowire termination subsystem

RTL of a router chip's pseudowire termination subsystem, written as the ASIC
will carry it and prototyped on a Lattice LFE5U-85F (grade 8, CABGA756). Four
gigabit MPLS network ports are terminated into four gigabit attachment ports.
A packet's label stack is walked to one of 512 pseudowire contexts, its
control word's sequence number places its payload in one of the context's 16
slots in three external SRAMs, and payloads are released in order with
loss skipping.

The design is described in `doc/specification.rst`, its pins, ports and
registers in `doc/interface.rst`, its verification in `doc/verification.rst`
and its review findings in `doc/design_review.rst`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/pkg`, `rtl/common` | package of formats, synchronizers, FIFOs, timebase |
| `rtl/wrap/asic`, `rtl/wrap/fpga` | RAM, clock gate and clock divider wrappers, one side each |
| `rtl/mac`, `rtl/classify`, `rtl/sram`, `rtl/engine`, `rtl/release`, `rtl/host` | the units |
| `rtl/subsystem` | `pwe_subsystem`, the ASIC deliverable |
| `rtl/fpga` | `pwe_fpga_top` with the PLL, DDR and I/O cells |
| `flow` | pin plan, constraints, synthesis script |
| `model` | bit-exact Python reference model |
| `formal/murphi` | protocol models |
| `tb` | top-level testbench and pin models |
| `tests` | model tests, unit testbenches, generated cases, planted faults |
| `runs` | records of the runs that decided something |

## Build and test

The test command that CI runs is

    bash .ci/run

which installs what it needs and runs `make ci`: the pin plan check, lint,
the model's tests, the unit testbenches, the short top-level testbench,
synthesis, packing for the device and the planted-fault check. It ends with
a line `N passed, N failed`.

| Target | What it does |
|---|---|
| `make ci` | every CI check |
| `make synth` | synthesizes `pwe_fpga_top` with `synth_ecp5` |
| `make pnr SEED=n` | places and routes one seed and summarizes its timing |
| `make pnr-seeds` | places and routes seeds 1 to 4 side by side |
| `make bitstream` | packs the routed design with `ecppack` |
| `make ooc` | times every unit alone, out of context |
| `make model` | runs the Murphi protocol models |
| `make test-full` | full-length Verilator run at line rate |
| `make netlist-smoke`, `make xcheck`, `make coverage` | netlist smoke test, four-state run, line coverage |
| `make release` | every result above from an empty build folder |

A stage is rebuilt only when the content of its inputs changes. `build/`
can be a link to a folder elsewhere.

## Status

This section says what is met and what is open, and which commit and run
every figure comes from.

## Known issues
