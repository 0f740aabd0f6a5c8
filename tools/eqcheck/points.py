import json
import sys


def problems(report):
    found = []
    if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
        found.append(f"verdict {report.get('verdict')} exit {report.get('exit_code')}")
    comparison = report["comparison"]
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        found.append(
            f"compared {comparison['compare_points_compared']} of {comparison['compare_points_comparable']}"
        )
    for design in report["designs"]:
        points = design["compare_points"]
        for key in ("open", "agreed_open", "broken", "one_sided", "cell_mismatch"):
            if points[key] != 0:
                found.append(f"{design['role']} {key} {points[key]}")
        for key, count in points["skipped"].items():
            if count != 0:
                found.append(f"{design['role']} skipped {key} {count}")
    return found


def main():
    path = sys.argv[1]
    try:
        with open(path) as handle:
            report = json.load(handle)
        golden, candidate = report["designs"]
        comparison = report["comparison"]
        print(
            f"compare points: golden {golden['compare_points']['collected']}, "
            f"candidate {candidate['compare_points']['collected']}, "
            f"compared {comparison['compare_points_compared']} of {comparison['compare_points_comparable']}, "
            f"box pins {report['counted']['box_pins_compared']}, "
            f"wall {report['resources']['wall_s']:.1f} s"
        )
        found = problems(report)
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"{path}: unreadable report: {error!r}")
    for line in found:
        print(f"undecided or refused: {line}")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
