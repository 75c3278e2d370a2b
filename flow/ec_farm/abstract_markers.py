"""Whether a detailed route's leftover violations all lie against a partition.

usage: abstract_markers.py REPORT PREFIX

The top's router sees each partition as its abstract view, whose obstruction
covers the partition on M1 to M5 to within 31 nm of its edge. A violation
whose sources name a partition instance lies against that abstract, not
against a shape that the merged layout is known to hold there; sign-off's
drc judges the merged layout.

Exit status 0, with a summary line, when the report holds at least one
violation and every violation names an instance whose name starts with
PREFIX among its sources. Exit status 1, naming the first violation that
does not, when one does not or when the report holds none. Exit status 2
when the report is missing or a violation lacks its sources or its box.
"""
import sys


def read_violations(path):
    """The report's violations as (type, sources, box) triples."""
    try:
        with open(path) as report:
            lines = [line.strip() for line in report if line.strip()]
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")
    violations = []
    current = None
    for number, line in enumerate(lines, 1):
        if line.startswith("violation type:"):
            if current is not None:
                violations.append(current)
            current = {"type": line.split(":", 1)[1].strip(), "srcs": None, "bbox": None}
        elif current is None:
            raise ValueError(f"{path}:{number}: '{line}' before any violation")
        elif line.startswith("srcs:"):
            current["srcs"] = line.split()[1:]
        elif line.startswith("bbox"):
            current["bbox"] = line
        else:
            raise ValueError(f"{path}:{number}: unread line '{line}'")
    if current is not None:
        violations.append(current)
    for violation in violations:
        if not violation["srcs"] or violation["bbox"] is None:
            raise ValueError(f"{path}: violation '{violation['type']}' without its sources or box")
    return violations


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    path, prefix = sys.argv[1], sys.argv[2]
    try:
        violations = read_violations(path)
    except ValueError as error:
        print(f"abstract_markers: {error}")
        return 2
    if not violations:
        print(f"abstract_markers: {path} holds no violation")
        return 1
    for violation in violations:
        if not any(src.startswith("inst:" + prefix) for src in violation["srcs"]):
            print(f"abstract_markers: {violation['type']} between {' '.join(violation['srcs'])} "
                  f"({violation['bbox']}) names no instance {prefix}*")
            return 1
    print(f"abstract_markers: all {len(violations)} violations lie against instances {prefix}*: "
          + "; ".join(f"{v['type']}, {' '.join(v['srcs'])}, {v['bbox']}" for v in violations))
    return 0


if __name__ == "__main__":
    sys.exit(main())
