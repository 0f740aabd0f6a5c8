"""Holds the routed figures of both levels to the specification's targets that
the sign-off command does not measure: skew, SLVT share, utilization, channels
and the clock offset between the levels."""
import argparse
import sys


def read_figures(path):
    figures = {}
    try:
        report = open(path)
    except OSError as error:
        raise SystemExit(f"FAIL missing input {path}: {error.strerror}")
    with report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            # the top's clock table lines carry names and several values
            if len(fields) == 2 and "." in fields[0]:
                try:
                    figures[fields[0]] = float(fields[1])
                except ValueError:
                    raise SystemExit(f"FAIL {path}:{number}: unparsed value '{fields[1]}'")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="routed tile figures")
    parser.add_argument("--top", required=True, help="routed top figures")
    parser.add_argument("--flat", required=True, help="flat timing figures of the slice")
    parser.add_argument("--offset-limit", type=float, default=40.0,
                        help="bound on the tiles' mean register arrival against the top's, ps")
    args = parser.parse_args()

    tile = read_figures(args.tile)
    top = read_figures(args.top)
    flat = read_figures(args.flat)

    # figure, where, bound, kind
    checks = []
    for corner in ("slow", "fast", "typical"):
        checks.append((f"{corner}.clock_skew_ps", tile, 80.0, "max"))
    for corner in ("slow", "fast"):
        checks.append((f"func.{corner}.slice_clock_skew_ps", flat, 100.0, "max"))
        checks.append((f"func.{corner}.worst_tile_clock_offset_ps", flat, args.offset_limit, "abs"))
    checks.append(("slow.slvt_pct", tile, 28.0, "max"))
    checks.append(("func.slow.slvt_pct", top, 28.0, "max"))
    # the outline is sized for 52% after routing, and one point either way is allowed
    checks.append(("slow.utilization_pct", tile, (51.0, 53.0), "range"))
    checks.append(("func.slow.tile_channel_max_um", top, 10.0, "max"))

    failed = 0
    for name, figures, bound, kind in checks:
        if name not in figures:
            print(f"FAIL {name}: not reported")
            failed += 1
            continue
        value = figures[name]
        if kind == "max":
            good = value <= bound
            text = f"at most {bound:g}"
        elif kind == "abs":
            good = abs(value) <= bound
            text = f"within +-{bound:g}"
        else:
            good = bound[0] <= value <= bound[1]
            text = f"{bound[0]:g} to {bound[1]:g}"
        print(f"{'PASS' if good else 'FAIL'} {name} {value:g} ({text})")
        failed += not good

    print(f"targets: {len(checks) - failed} of {len(checks)} met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
