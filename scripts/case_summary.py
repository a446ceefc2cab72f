#!/usr/bin/env python3
"""Print one line per run entry and the closing count, judging each known miss by the checks it waives."""

import argparse
import os
import re
import sys

CASE_LINE = re.compile(r"^(\w+)$")
WAIVE_LINE = re.compile(r"^    waive (\S+) (at least|at most) (\d+)$")
REASON_LINE = re.compile(r"^    reason (\S.*)$")
CHECK_LINE = re.compile(r"^check_case (\S+): FAIL, (\d+) mismatches \(.*\)$")
MISMATCH_LINE = re.compile(r"^mismatch: (.+)$")
LIMIT_TEXT = re.compile(r"^(\S+) at \d+ ns is \d+, expected (at least|at most) (\d+)$")


class Unreadable(Exception):
    pass


def waiver_text(limit):
    return "%s %s %s" % limit


def read_known_misses(path):
    """Map each listed case to its waived limits (name, bound, value) and its reason."""
    misses = {}
    name = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    for number, text in enumerate(lines, 1):
        where = "%s line %d" % (path, number)
        case = CASE_LINE.match(text)
        waive = WAIVE_LINE.match(text)
        reason = REASON_LINE.match(text)
        if not text:
            name = None
        elif case:
            name = case.group(1)
            if name in misses:
                raise Unreadable("%s: %s is listed twice" % (where, name))
            misses[name] = {"waived": set(), "reason": None}
        elif name is None and text.startswith(" "):
            raise Unreadable("%s: '%s' belongs to no case" % (where, text))
        elif name is None:
            raise Unreadable("%s: unparsed '%s'" % (where, text))
        elif waive:
            limit = (waive.group(1), waive.group(2), int(waive.group(3)))
            if limit in misses[name]["waived"]:
                raise Unreadable("%s: %s is waived twice" % (where, waiver_text(limit)))
            misses[name]["waived"].add(limit)
        elif reason and misses[name]["reason"] is None:
            misses[name]["reason"] = reason.group(1)
        else:
            raise Unreadable("%s: unparsed '%s'" % (where, text))
    for name, miss in misses.items():
        if not miss["waived"] or miss["reason"] is None:
            raise Unreadable("%s: %s needs at least one waive line and one reason line" % (path, name))
    return misses


def waived_failures(folder, name, miss):
    """The checker's mismatches of a run, or the reason why they are not exactly the waived limits."""
    path = os.path.join(folder, "check.log")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, "checker failed, but its log cannot be read (%s)" % error
    mismatches = []
    closing = None
    for number, text in enumerate(lines, 1):
        mismatch = MISMATCH_LINE.match(text)
        check = CHECK_LINE.match(text)
        if closing is not None:
            return None, "check.log line %d follows the checker's closing line: %s" % (number, text)
        if mismatch:
            mismatches.append(mismatch.group(1))
        elif check and check.group(1) == name:
            closing = int(check.group(2))
        else:
            return None, "check.log line %d unparsed: %s" % (number, text)
    if closing is None:
        return None, "check.log has no closing line of the checker for %s" % name
    if closing != len(mismatches):
        return None, "check.log lists %d of %d mismatches" % (len(mismatches), closing)

    failed = set()
    for text in mismatches:
        limit = LIMIT_TEXT.match(text)
        found = limit and (limit.group(1), limit.group(2), int(limit.group(3)))
        if found not in miss["waived"]:
            return None, "checker: mismatch: %s (not waived by its known miss)" % text
        failed.add(found)
    passing = sorted(miss["waived"] - failed)
    if passing:
        return None, ("its known miss waives %s, which did not fail; update tests/known_misses.txt"
                      % " and ".join(waiver_text(limit) for limit in passing))
    return mismatches, None


def summarize(folders, misses):
    """Lines to print and the number of failed entries."""
    lines = []
    passed = failed = known = 0
    for folder in folders:
        name = os.path.basename(os.path.normpath(folder))
        try:
            text = open(os.path.join(folder, "result")).read().strip()
        except OSError:
            text = "failed no result"
        if not text:
            text = "failed empty result"
        miss = misses.get(name)

        if text.startswith("passed"):
            if miss:
                failed += 1
                lines.append("FAILED %s: passes but is listed in tests/known_misses.txt" % name)
            else:
                passed += 1
                lines.append("passed %s%s" % (name, text[len("passed"):]))
            continue
        reason = text[len("failed "):] if text.startswith("failed ") else text
        if not miss:
            failed += 1
            lines.append("FAILED %s: %s" % (name, reason))
            continue

        # a known miss holds only for a completed run whose checker failed on exactly the waived limits
        if text.startswith("failed checker:"):
            mismatches, problem = waived_failures(folder, name, miss)
        else:
            mismatches, problem = None, reason
        if problem:
            failed += 1
            lines.append("FAILED %s: %s" % (name, problem))
        else:
            known += 1
            lines.append("KNOWN MISS %s: %s (waived: %s)" % (name, miss["reason"], "; ".join(mismatches)))

    if known:
        lines.append("%d known misses, listed in tests/known_misses.txt and the README" % known)
    lines.append("%d passed, %d failed" % (passed, failed))
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("known_misses", help="list of known misses, for example tests/known_misses.txt")
    parser.add_argument("folders", nargs="*", help="entry folders, each holding a result file")
    args = parser.parse_args()

    try:
        misses = read_known_misses(args.known_misses)
    except Unreadable as error:
        print("case_summary: %s" % error)
        return 2
    lines, failed = summarize(args.folders, misses)
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
