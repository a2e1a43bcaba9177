# Run 24: retiming proofs

The terms that were split into registers of their own to close clk_sram
were checked only by simulation assertions. SymbiYosys proofs in
`formal/retime` now cover them (Verification guide, Retiming proofs). All
runs below were on 23 December 2026, on a 2.0 GHz machine shared with the
release run, with the proofs at `nice`.

The first checker of the return queue was not inductive. Bounds on the
headroom register and the room flag, and a strict reserved-below-free
check outside reset, made the induction close at one step, and the margin
of 128 words keeps the words held and reserved at 509 or fewer against
511. A task that proved the queue pointers alone never ended, so every
invariant is an assert of the one task.

| Run | Commit | Result |
|---|---|---|
| `make formal-retime`, two tasks at a time | 190d5e5 | 6 passed, 0 failed; `return_queue` 1,802 s, the others 1 to 2 s |
| `make formal-retime`, beside the fault run | 190d5e5 | 5 passed, 1 failed; `return_queue` timed out at 3,600 s |
| `make formal-retime`, six tasks at a time | 074aa6b | 5 passed, 1 failed; `return_queue` timed out at 3,600 s in the induction, basecase passed |
| `return_queue` with yices, yices on bit-vectors and z3 side by side | 074aa6b | timed out at 3,000 s |
| `return_queue` with ABC `pdr` | 074aa6b | no result, at frame 143 after 380 s, stopped by hand after about 13 minutes |
| `make formal-retime-faults` | 32c048a | 6 passed, 1 failed in 1,204 s |

The last induction line of the timed-out run:

    engine_0.induction: ##   0:30:00  waiting for solver (30 minutes)
    summary: engine_0 (smtbmc yices) returned pass for basecase
    DONE (TIMEOUT, rc=8)

Every planted fault but one fails its own assert in a trace from reset:
`fresh_limit` at step 31, the stage flags at 27, an inverted `sram_dq_off`
copy at 1, `tail_full` at 21, `keep_room` at 55, and a headroom register
that ignores the reserved words at step 39 on `return_headroom`. The fault
that sets `RETURN_MARGIN` to 0 is missed: its first refused write comes
about 540 cycles from reset on a filling schedule, which an Icarus
simulation of the checker showed, and neither the bounded check from step
560 (1,200 s), ABC `bmc3` (20 minutes) nor ABC `sim3` (1,000 s) reached
it.

## Not checked or not met

- The return queue proof is not reliable within an hour, and the margin
  fault is missed, so both targets fail and `make release` fails with them
  (README known issue 33).
- The idle terms gathered in three registers are not proven.
- Synchronizers are modelled as sampling exactly, so metastability is not
  covered.
