#!/usr/bin/env python3
"""Write the loopback self-test case and the observed records it must give."""
import sys
from pathlib import Path


def frame(seed, length):
    return bytes((seed * 7 + i) & 0xFF for i in range(length)).hex()


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    stimulus = [
        "# loopback self-test",
        "write 0 0x000014 0x12345678",
        "read 1000 0x000014",
        "read 1000 0x000000",
        "drift 2000 4 100",
        "drift 2000 5 -100",
        f"net 5000 0 {frame(1, 60)}",
        f"net 5000 1 {frame(2, 64)} badfcs",
        f"net 5000 2 {frame(3, 100)} rxer",
        f"net 5000 3 {frame(4, 60)}",
        f"net 6000 3 {frame(5, 1500)}",
        f"att 5000 0 {frame(6, 60)}",
        f"att 5200 1 {frame(7, 60)}",
        f"att 19000 2 {frame(8, 1500)}",
        "clock_stop 25000 6 3000",
        f"att 26000 2 {frame(9, 60)}",
        f"att 30000 2 {frame(10, 60)}",
        "end 60000",
    ]
    (out / "stimulus.txt").write_text("\n".join(stimulus) + "\n")

    # frames received good and with a bad FCS per MAC, as the stand-in counts them
    good = [1, 0, 1, 2, 1, 1, 1, 0]
    bad = [0, 1, 0, 0, 0, 0, 1, 0]
    expect = ["latency_limit 5000"] + [f"att_frame {p} x -" for p in range(4)]
    observed = []
    for mac in range(8):
        side = "net" if mac < 4 else "att"
        data = bytes((mac * 16 + i) & 0xFF for i in range(60)).hex()
        observed.append(f"{side}_frame {mac % 4} 2088 {data} 1")
    observed += ["read 1000 0x000014 0x12345678", "read 1000 0x000000 0x50574531"]
    for mac in range(8):
        for offset, values in ((0, good), (8, bad)):
            address = 0x1000 + 64 * mac + offset
            expect.append(f"counter 0x{address:06x} 0")
            observed.append(f"counter 0x{address:06x} {values[mac]}")
    for device in range(3):
        expect.append(f"counter 0x{0xFF0 + 4 * device:06x} 0")
        observed.append(f"counter 0x{0xFF0 + 4 * device:06x} 0")
    (out / "expect.txt").write_text("\n".join(expect) + "\n")
    (out / "reference.txt").write_text("\n".join(observed) + "\n")


if __name__ == "__main__":
    main()
