# Run 22: alignment check of the worst-case latency case

Case `latency_worst_case` places each measured frame's deadline one cycle
after its scanner row was evaluated. It was written from two assumptions
that no run checked: case time zero is core edge 8, and the engine commits
a measured frame 340 ns after its last byte in. The case now carries a
`check_edge` record and, for each of its twelve frames, a `check_commit`
and a `check_request` record, which the testbench checks through its RTL
probes with a tolerance of two core cycles (Verification guide, Worst
sweep point). Both runs below used `tb/run_case.sh` on the Verilator build
of the RTL with the middle pin delays.

## Passing run

The committed case passed with every check on its cycle:

    [0.000 ns] alignment: case time 0 ns is core edge 8 after the core reset
    testbench: 12 check_commit records seen, offsets 0 to 0 cycles
    testbench: 12 check_request records seen, offsets 0 to 0 cycles
    check_case: latency_worst_case: latency beyond the jitter delay: 56 frames checked, worst 3947 ns (L411, 1492-byte payload)
    check_case: latency_worst_case: PASSED

## Planted commit

A copy of the case was written with `WORST_COMMIT_NS` raised by 200 ns (10
cycles), as if the commit had moved, and run on the same build. Every
commit came 10 cycles before its record, and seven of the twelve row
evaluations came a whole sweep (32 cycles) early, because the deadline had
moved by a timer step:

    [464340.000 ns] error alignment: check_commit of context 468 sequence 2 at 464540 ns (line 121) seen at 464340 ns, -10 cycles off, beyond 40 ns
    [480460.000 ns] error alignment: check_request of context 468 sequence 2 at 481100 ns (line 132) seen at 480460 ns, -32 cycles off, beyond 40 ns
    check_case: latency_worst_case: FAILED with 38 mismatches

The copy measured 3,387 ns at worst beyond the jitter delay, 560 ns less
than the committed case, and without the check it would have passed.

| Case | Commit offsets | Evaluation offsets | Edge at case time 0 | Worst latency beyond the delay | Result |
|---|---|---|---|---|---|
| committed | 0 to 0 | 0 to 0 | 8 | 3,947 ns | pass |
| commit assumed 10 cycles late | -10 to -10 | -32 to 0 | 8 | 3,387 ns | fail, 19 alignment errors |

A first version took the request where the engine is offered it. In the
planted copy one request reached the engine 12 cycles after its row's
evaluation instead of 3, held by the arbiters while the engine served the
load, so the check now takes the request where the scanner queues it. A first count of the core edges
started at 1 with the first edge out of reset and gave edge 9 at case time
zero, while every request fell on its record's cycle. The generator counts
that edge as 0, as its sweep formula needs, and the testbench now does
too.
