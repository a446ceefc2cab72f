#!/usr/bin/env python3
"""Compare a testbench's observed file with the reference model for one test case."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))

from kobmodel import check as ck  # noqa: E402
from kobmodel import engine as en  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('case', help='case folder, for example tests/cases/basic')
    parser.add_argument('observed', help='observed file written by the top-level testbench')
    parser.add_argument('--expected', help='saved model result to use instead of running the model')
    parser.add_argument('--save-expected', metavar='FILE', help='write the model result to FILE')
    parser.add_argument('--errors', type=int, default=40, help='mismatches to print (default 40)')
    args = parser.parse_args()

    try:
        result = None
        if args.expected is None and args.save_expected:
            result = en.simulate(en.load_case(args.case))
            with open(args.save_expected, 'w') as handle:
                json.dump(result.to_json(), handle)
        report = ck.check(args.case, args.observed, expected=args.expected, result=result)
    except (ck.ParseError, OSError, ValueError, KeyError) as error:
        print('check_case: cannot read the input: %s' % error, file=sys.stderr)
        return 2

    for text in report.errors[:args.errors]:
        print('mismatch: %s' % text)
    if len(report.errors) > args.errors:
        print('mismatch: %d more not shown' % (len(report.errors) - args.errors))
    print(report.summary())
    return 1 if report.errors else 0


if __name__ == '__main__':
    sys.exit(main())
