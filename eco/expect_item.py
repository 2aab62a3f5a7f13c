#!/usr/bin/env python3
"""Passes when a sign-off report holds a failing item of a check, named with a given word."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("check", help="the check, such as goals")
    parser.add_argument("word", help="a word of the item's name")
    args = parser.parse_args()

    report = json.load(open(args.report))
    check = report.get("checks", {}).get(args.check)
    if check is None:
        sys.exit(f"expect_item: the run has no check {args.check}")
    failed = [item for item in check["items"] if args.word in item["name"] and item["status"] == "fail"]
    if not failed:
        sys.exit(f"expect_item: no failing item {args.word} in {args.check} ({check['status']})")
    for item in failed:
        print(f"{args.check}: {item['status']} {item['name']}: {item['text']}")


if __name__ == "__main__":
    main()
