# Run 05: full-length line-rate run, cut short

`tb/run_case.sh full_line_rate` ran the full-length case of
`tests/cases/full.list`: one million 128-byte frames into each network
port at line rate as `stream` records (frame *k* at *k* x 148 byte times),
cycling over the case's contexts, with the reference model's digests of the
expected attachment frames. The Verilator testbench was built from commit
c5dc4f3 and stopped by its 45-minute time limit.

| Figure | Value |
|---|---|
| simulated time reached | 32.2 ms of 1.184 s |
| frames into the network ports | 108,388 (about 27,100 per port) |
| frames out of the attachment ports | 108,376, the other 12 in flight |
| errors from the pin models | 0 |
| rate in, from 0.2 to 32.2 ms | 3.378 M frames/s, 844,600 per port, which is line rate for 148 byte times per frame |
| rate out over the same interval | the same within the 12 frames in flight |
| simulation speed | about 0.72 ms of traffic per minute of wall time |

The run was cut before its end, so the digests were not compared and the
latency summary of the testbench was not printed. At this speed the full
length needs about 27 hours on this machine, more than a session, so the
full-length figures remain open. An earlier run of the same case, on the
work tree of 09:25 while the engine and the transmit reset were being
changed, stopped at the same point with the same counts.

## What would make it feasible

About 29% of the simulation time goes to the 108-bit SRAM data tristate
net. Verilator threads and a simpler DQ model behind a flag would be the
first things to try.
