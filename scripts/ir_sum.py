#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_sum.py
# Static drop of the tile and the top added per rail
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys

# Specification, section 8.4: 3% a rail for both levels together
LIMIT_PCT = 3.0

DROP_ITEM = re.compile(r"^drop/(?P<net>.+)$")
DROP_TEXT = re.compile(r"^\s*(?P<value>[-+0-9.eE]+)\s*%")


# =============================================================================
# Reports
# =============================================================================

def read_level(path):
    """Drop in percent of each rail of one level, and the level's name."""
    try:
        report = json.load(open(path))
    except FileNotFoundError:
        raise ValueError(f"no report at {path}")
    except json.JSONDecodeError as error:
        raise ValueError(f"{path} is not readable: {error}")

    name = report.get("top") or report.get("name") or path
    if report.get("early"):
        raise ValueError(f"{path} is from an early run, which has no drop")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path} has no figure ir_drop_pct")

    items = report.get("checks", {}).get("ir", {}).get("items", [])
    rails = {}
    for item in items:
        match = DROP_ITEM.match(item.get("name", ""))
        if not match:
            continue
        value = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise ValueError(f"{path}: the drop of {match.group('net')} was not measured: {item.get('text')}")
        rails[match.group("net")] = float(value.group("value"))
    if not rails:
        raise ValueError(f"{path} has no drop for any rail")

    # The item texts are rounded to five digits, so the figure decides when
    # it is the larger.
    worst = max(rails, key=rails.get)
    if abs(rails[worst] - figure) > 1e-3 * max(1.0, figure):
        raise ValueError(f"{path}: ir_drop_pct {figure:.5g} differs from the worst rail "
                         f"({worst}, {rails[worst]:.5g})")
    rails[worst] = max(rails[worst], figure)
    return name, report.get("verdict", "?"), rails


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Add the static drop of two levels per rail.")
    parser.add_argument("reports", nargs="+", help="sign-off report of each level")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest sum in percent")
    args = parser.parse_args()

    levels = []
    failures = []
    for path in args.reports:
        try:
            levels.append(read_level(path))
        except ValueError as error:
            failures.append(str(error))
    for text in failures:
        print(f"FAIL: {text}")
    if failures:
        return 1

    rails = sorted({rail for _, _, drops in levels for rail in drops})
    names = [name for name, _, _ in levels]
    print(f"{'rail':<8} " + " ".join(f"{name:>14}" for name in names) + f" {'sum':>10} {'limit':>8}")
    failed = False
    for rail in rails:
        missing = [name for name, _, drops in levels if rail not in drops]
        if missing:
            print(f"{rail:<8} no drop at {', '.join(missing)}")
            failed = True
            continue
        values = [drops[rail] for _, _, drops in levels]
        total = sum(values)
        verdict = "ok" if total <= args.limit else "over"
        failed |= total > args.limit
        print(f"{rail:<8} " + " ".join(f"{value:>13.3f}%" for value in values)
              + f" {total:>9.3f}% {args.limit:>7g}%  {verdict}")
    for name, verdict, _ in levels:
        print(f"report of {name}: SIGNOFF {verdict}")

    if failed:
        print(f"FAIL: the drops of {' and '.join(names)} add to more than {args.limit:g}% on a rail")
        return 1
    print(f"PASS: the drops of {' and '.join(names)} add to at most {args.limit:g}% on every rail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
