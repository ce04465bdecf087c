"""Count the gaps that flow/signoff/short_edge_gaps.drc reported.

short_gaps_report.py REPORT.lyrdb LABEL [--expect FILE]

Prints one line for each rule the script judges, with its number of gaps and the places of the
first five, and exits 1 if any gap was found. With --expect, it exits 0 only if the counts are
exactly those in FILE (lines 'RULE COUNT'; rules not named there must have none). A report that
can't be read, or lacks one of the rules, fails.
"""

import argparse
import sys

import klayout.rdb as rdb

RULES = [f"M{n}.S.{rule}" for n in (1, 2, 3) for rule in ("1", "2", "3", "4", "5")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("label")
    parser.add_argument("--expect")
    args = parser.parse_args()
    report = rdb.ReportDatabase("")
    try:
        report.load(args.report)
    except RuntimeError as error:
        print(f"short_gaps: {args.label}: the report can't be read: {error}")
        return 1
    categories = {category.name(): category for category in report.each_category()}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        print(f"short_gaps: {args.label}: the report has no category {', '.join(missing)}")
        return 1
    counts = {}
    for rule in RULES:
        items = list(report.each_item_per_category(categories[rule].rdb_id()))
        counts[rule] = len(items)
        places = []
        for item in items[:5]:
            values = [str(value) for value in item.each_value()]
            places.append(values[0] if values else "?")
        print(f"short_gaps: {args.label}: {rule} {len(items)} gaps" + (f", first at {'; '.join(places)}" if places else ""))
    total = sum(counts.values())
    if args.expect:
        expected = {rule: 0 for rule in RULES}
        for line in open(args.expect):
            rule, count = line.split()
            if rule not in expected:
                print(f"short_gaps: {args.label}: the expectation names an unknown rule {rule}")
                return 1
            expected[rule] = int(count)
        wrong = [rule for rule in RULES if counts[rule] != expected[rule]]
        if wrong:
            print(f"short_gaps: {args.label}: counts differ from the expectation in {', '.join(wrong)}")
            return 1
        print(f"short_gaps: {args.label}: {total} gaps, as expected")
        return 0
    print(f"short_gaps: {args.label}: {total} gaps under their bars")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
