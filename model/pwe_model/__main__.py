# Command line of the reference model

import argparse
import sys
import time

from .case import run_case, write_expect
from .records import RecordError
from .simulator import ModelError


def main():
    parser = argparse.ArgumentParser(prog="pwe_model",
                                     description="expected frames and counters of a test case")
    parser.add_argument("stimulus")
    parser.add_argument("-o", "--output", help="expect.txt to write")
    parser.add_argument("--nominal-only", action="store_true",
                        help="skip the corner runs of the ambiguity check")
    parser.add_argument("--digest", action="store_true",
                        help="write one att_digest per port instead of every frame")
    parser.add_argument("--trace", action="store_true", help="print every model event")
    arguments = parser.parse_args()

    started = time.time()
    trace = print if arguments.trace else None
    try:
        outcome = run_case(arguments.stimulus, check=not arguments.nominal_only,
                           keep_frames=not arguments.digest, trace=trace)
    except (ModelError, RecordError, OSError) as error:
        print(f"pwe_model: {error}", file=sys.stderr)
        return 2
    for problem in outcome.problems():
        print(f"pwe_model: {problem}", file=sys.stderr)
    if arguments.output:
        write_expect(arguments.output, outcome, [f"pwe_model from {arguments.stimulus}"])
    frames = sum(len(frames) for frames in outcome.frames.values())
    print(f"pwe_model: {frames} frames, {outcome.runs} runs, "
          f"{len(outcome.problems())} problems, {time.time() - started:.1f} s")
    return 0 if outcome.valid else 1


if __name__ == "__main__":
    sys.exit(main())
