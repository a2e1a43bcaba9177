# Latency draws for nominal and corner runs

import random

from . import constants as c


class Timing:
    """Draws every latency of one run.

    choice maps a latency kind to "mid", "min", "max" or "random". Kinds not
    named take mid.
    """

    def __init__(self, name="nominal", choice=None, seed=None, tick_phase=0.0,
                 scan_phase=(0.0, 0.0, 0.0, 0.0)):
        self.name = name
        self.choice = dict(choice or {})
        self.random = random.Random(seed)
        self.return_random = random.Random(None if seed is None else seed + 1)
        self.tick_phase = tick_phase
        self.scan_phase = tuple(scan_phase)

    def draw(self, kind):
        low, high = c.BOUNDS[kind]
        # The two parts of the allocation latency move together in a corner
        # that names only the allocation.
        how = self.choice.get(kind, self.choice.get(LINKED.get(kind), "mid"))
        if how == "min":
            return low
        if how == "max":
            return high
        if how == "random":
            # The return direction draws from its own stream, so its events
            # leave the draws of the network direction as they were.
            source = self.return_random if kind in RETURN_KINDS else self.random
            pick = source.random()
            if pick < 0.2:
                return low
            if pick > 0.8:
                return high
            return source.uniform(low, high)
        return (low + high) / 2


RETURN_KINDS = ("encap_end", "grant", "net_start")
LINKED = {"alloc_wire": "alloc"}
KINDS = ("alloc_wire", "alloc", "commit", "read", "host", "config", "clock_loss", "clock_back", "reset_end", "hold",
         "encap_end", "grant", "net_start", "core_release")


def corners(random_runs=6, seed=1):
    """nominal first, then the corner runs of the ambiguity check"""
    runs = [Timing()]
    runs.append(Timing("all min", {k: "min" for k in KINDS}))
    runs.append(Timing("all max", {k: "max" for k in KINDS}, tick_phase=999.0,
                       scan_phase=(1270.0,) * 4))
    for kind in ("alloc", "commit", "read", "host", "config", "hold"):
        runs.append(Timing(f"{kind} min", {kind: "min"}))
        runs.append(Timing(f"{kind} max", {kind: "max"}))
    runs.append(Timing("alloc min commit max", {"alloc": "min", "commit": "max"}))
    runs.append(Timing("alloc max commit min", {"alloc": "max", "commit": "min"}))
    runs.append(Timing("commit max read min", {"commit": "max", "read": "min"},
                       tick_phase=500.0, scan_phase=(640.0,) * 4))
    runs.append(Timing("commit min read max", {"commit": "min", "read": "max"},
                       tick_phase=250.0, scan_phase=(320.0, 960.0, 0.0, 1200.0)))
    runs.append(Timing("return early", {"encap_end": "min", "grant": "min", "net_start": "max"}))
    runs.append(Timing("return late", {"encap_end": "max", "grant": "max", "net_start": "min"}))
    picker = random.Random(seed)
    for index in range(random_runs):
        runs.append(Timing(f"random {index}", {k: "random" for k in KINDS},
                           seed=picker.randrange(1 << 30),
                           tick_phase=picker.uniform(0, c.TICK_NS),
                           scan_phase=tuple(picker.uniform(0, c.SWEEP_NS) for _ in range(4))))
    return runs
