#!/usr/bin/env python3
# Throughput bound check of a case

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import crg_model as crg  # noqa: E402


def check(case_dir, phases=None):
    model = crg.CrgModel(phases)
    crg.run_script(crg.parse_hex(pathlib.Path(case_dir) / "script.hex"), model)
    inside = model.inside_bounds()
    return inside, model


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a case's offset field against the throughput bounds")
    parser.add_argument("cases", nargs="+", type=pathlib.Path, help="case directories")
    parser.add_argument("--expect", choices=("inside", "outside"), help="fail unless every case gives this")
    parser.add_argument("--phases", type=int, help="override PHASES from model/config")
    args = parser.parse_args(argv)

    failed = 0
    for case_dir in args.cases:
        try:
            inside, model = check(case_dir, args.phases)
        except crg.UnspecifiedError as error:
            print(f"{case_dir.name}: cannot check: {error}")
            failed += 1
            continue

        verdict = "inside" if inside else "outside"
        print(f"{case_dir.name}: field {verdict} the throughput bounds "
              f"(horizontal step at most {crg.H_STEP_BOUND}, vertical span over "
              f"{crg.V_SPAN_WINDOW} pixels below {crg.V_SPAN_BOUND}, in 1/32 pixel)")
        for name, (h_step, v_span) in zip(("red", "green", "blue"), model.field_stats):
            print(f"  {name:5s} largest horizontal step {h_step:4d}, largest vertical span {v_span:4d}")
        if args.expect and verdict != args.expect:
            print(f"  FAIL: expected {args.expect}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
