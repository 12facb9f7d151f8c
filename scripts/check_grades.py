#!/usr/bin/env python3
import argparse
import json
import sys

# Keys of the first clock that a speed grade may change; everything else of
# its design file is the 1.0 GHz grade's.
GRADE_KEYS = {"period_ns", "target_ns"}


def differences(base, grade, path=""):
    if isinstance(base, dict) and isinstance(grade, dict):
        for key in sorted(set(base) | set(grade)):
            where = f"{path}.{key}" if path else key
            if key not in grade:
                yield f"{where} missing"
            elif key not in base:
                yield f"{where} added"
            else:
                yield from differences(base[key], grade[key], where)
    elif isinstance(base, list) and isinstance(grade, list):
        if len(base) != len(grade):
            yield f"{path} has {len(grade)} entries, was {len(base)}"
        for index, (first, second) in enumerate(zip(base, grade)):
            yield from differences(first, second, f"{path}[{index}]")
    elif base != grade:
        yield f"{path} is {json.dumps(grade)}, was {json.dumps(base)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairs", nargs="+", metavar="BASE=GRADE",
                        help="the 1.0 GHz grade's design file and a speed grade's")
    arguments = parser.parse_args()
    passed = failed = 0
    for pair in arguments.pairs:
        base_path, _, grade_path = pair.partition("=")
        try:
            with open(base_path) as channel:
                base = json.load(channel)
            with open(grade_path) as channel:
                grade = json.load(channel)
            clocks = grade["clocks"]
            if base["clocks"][0]["port"] != "clk" or clocks[0]["port"] != "clk":
                raise ValueError("the first clock is not clk")
        except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
            print(f"CHECK FAIL: cannot read {pair}: {error}")
            failed += 1
            continue
        period = clocks[0].get("period_ns")
        for key in GRADE_KEYS:
            base["clocks"][0].pop(key, None)
            clocks[0].pop(key, None)
        found = list(differences(base, grade))
        for line in found:
            print(f"CHECK FAIL: {grade_path}: {line}")
        print(f"grade: {grade_path} against {base_path}, clk at {period} ns, {len(found)} other differences")
        if found:
            failed += 1
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
