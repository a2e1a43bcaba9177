# Run 04: short top-level set, end to end

`tb/run_cases.sh short` built the Verilator testbench around `pwe_fpga_top`
(FPGA wrappers, `rtl/files_fpga.f`) and ran the 38 cases of
`tests/cases/short.list`, eight at a time, each checked by
`scripts/check_case.py` against the reference model: every frame on every
attachment port in order and byte for byte, every MAC, classifier and
context counter, every register read, and the latency of each in-sequence
frame to an idle port against 5 us beyond its jitter delay. Commit c5dc4f3
(the RTL is the same at bd43689).

Result: 38 passed, 0 failed, in 428 s of wall time (build about 60 s, cases
51 to 73 s each) on the 15-core machine.

## Decisions on the way

The first run with the real engine (commit 5f43832) passed 29 of 38. The
failures and their causes:

| Cases | Cause | Fix |
|---|---|---|
| host_config (first 8 frames lost) | every receive port waited 100 us of steady clock after power-up | clock taken as present at reset (81e1543) |
| reorder_a, reorder_b, reorder_c | the engine dropped a window-full arrival over a busy slot at once, where the specification holds it | engine holds (32be09a) |
| r5_pause_sequence_zero, min_burst_drop | the model let a paused port's reader hold one frame, while the RTL reader keeps filling its transmit FIFO | model corrected, cases rebuilt to still exercise holds (32be09a) |
| reset_tx4 to reset_tx7 | a frame whole in a paused transmit FIFO was flushed by a transmit reset and counted nowhere | transmit port reports frames sent, reader counts the rest (68fe5b6) |

## Not checked here

Classifier counter 13 (packets that waited for a retry) is left out of the
comparison where the model's corner runs disagree. Cross-context order on
one attachment port is compared only where the contexts' release windows do
not overlap, as the specification makes it free there.
