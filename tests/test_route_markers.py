"""Tests of flow/ec_farm/abstract_markers.py on the cases in tests/cases/route_markers.

partition_only.rpt holds the one violation that r22's wire ECO route left
after its third pass (M3 spacing against u_cluster_nw); net_to_net.rpt adds a
short between two nets; no_box.rpt lacks a box; empty.rpt holds nothing.
"""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "ec_farm" / "abstract_markers.py"
CASES = ROOT / "tests" / "cases" / "route_markers"


def run(name):
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / name), "u_cluster_"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_partition_only_passes():
    code, out = run("partition_only.rpt")
    assert code == 0, out
    assert "all 1 violations" in out


def test_net_to_net_fails():
    code, out = run("net_to_net.rpt")
    assert code == 1, out
    assert "Short" in out


def test_no_box_is_unread():
    code, out = run("no_box.rpt")
    assert code == 2, out


def test_empty_report_fails():
    code, out = run("empty.rpt")
    assert code == 1, out


def test_missing_report_is_unread():
    code, out = run("missing.rpt")
    assert code == 2, out


def test_other_prefix_fails():
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / "partition_only.rpt"), "u_ram"],
                            capture_output=True, text=True)
    assert result.returncode == 1, result.stdout
