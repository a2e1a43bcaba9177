# Run 12: scanner and engine with the release timer, out of context

The scanners kept four timer fields per context (77 bits) and four
per-context flag arrays in flip-flops, with per-row update logic and 128:1
read multiplexers, and the release of a head with a jitter delay waited for
the 1 us tick and a 64-cycle sweep. The release timer now counts sixteenths
of a microsecond, the shadow holds one 21-bit deadline with a ready bit, the
scanner keeps no per-context state and sweeps four banks of 32 rows, and
the engine marks a due head ready and caps slot ages by a scrub request.

`scripts/run_ooc.py pwe_scanner pwe_engine`, seed 1, 67 MHz target, FPGA
wrappers. Before is a clean export of 040934c, after is the work at
040934c that was committed as 7a7b66d.

| Unit | LUT4 (TRELLIS_COMB) | FF | DP16KD | Reached / aimed |
|---|---|---|---|---|
| pwe_scanner, before | 2,468 | 1,032 | 6 | 82.3 / 67 MHz |
| pwe_scanner, after | 901 | 300 | 4 | 79.9 / 67 MHz |
| pwe_engine, before | 3,130 | 1,697 | 21 | 73.8 / 67 MHz |
| pwe_engine, after | 3,328 | 1,715 | 21 | 79.0 / 67 MHz |

    ooc: pwe_engine           3328   1715     21  clk 79.0/67  met
    ooc: pwe_scanner           901    300      4  clk 79.9/67  met

For the four scanners together that is 6,268 LUT4, 2,928 FF and 8 DP16KD
less. The engine grows by 198 LUT4 for the wider times, the ready mark, the
loss-start cap and the scrub. Each scanner bank still takes a whole DP16KD
for 32 rows of 26 bits, because the RAM wrapper asks for block RAM.

Not run: the full design's synthesis, place and route with this change, so
the effect on congestion and the device totals (181 of 208 DP16KD before,
173 expected) is not yet shown.
