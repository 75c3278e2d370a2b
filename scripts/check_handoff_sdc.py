#!/usr/bin/env python3
# =============================================================================
# check_handoff_sdc.py  Hand-off SDC stands alone, scan_en hold at launch
# =============================================================================
"""Loads each hand-off SDC in a fresh OpenSTA run, with an empty environment
and no file but the netlist and Liberty, and checks that it reads without an
error or warning, sources nothing, takes nothing from a variable, and times
hold from scan_en to every clock at the launch edge.

The modes hold scan_en by case analysis, which leaves its paths untimed. The
check lifts that case analysis, so that a multicycle or other exception on
those paths shows in the hold check.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

TCL = r"""
foreach library $libraries { read_liberty $library }
read_verilog $netlist
link_design $top

# Nothing outside the SDC may be read while it loads
rename ::source ::sta_source
proc ::source {args} { error "sources [lindex $args end]" }
rename ::exec ::sta_exec
proc ::exec {args} { error "runs [lindex $args 0]" }
rename ::open ::sta_open
proc ::open {args} {
    if {[file normalize [lindex $args 0]] ne [file normalize $::sdc]} { error "opens [lindex $args 0]" }
    ::sta_open {*}$args
}
puts "==== read_sdc begin"
set failed [catch {read_sdc $sdc} message]
puts "==== read_sdc end"
rename ::source {}
rename ::sta_source ::source
foreach command {exec open} {
    rename ::$command {}
    rename ::sta_$command ::$command
}
if {$failed} {
    puts "==== read_sdc error: $message"
    exit 1
}

catch {unset_case_analysis [get_ports $from]}
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
    puts "==== hold $clock begin"
    report_checks -path_delay min -from [get_ports $from] -to [get_clocks $clock] \
        -format full_clock_expanded -digits 2
    puts "==== hold $clock end"
}
puts "==== done"
"""

EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)\s*$")


def tcl_list(items):
    return "{" + " ".join("{%s}" % item for item in items) + "}"


def run_sta(sdc, netlist, top, libraries, start):
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "check.tcl")
        with open(script, "w") as stream:
            stream.write("set libraries %s\n" % tcl_list(libraries))
            stream.write("set netlist {%s}\nset top {%s}\nset sdc {%s}\nset from {%s}\n"
                         % (netlist, top, sdc, start))
            stream.write(TCL)
        sta = shutil.which("sta")
        if sta is None:
            return None, "sta is not on PATH"
        result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", script],
                                cwd=work, env={"PATH": os.environ.get("PATH", "")},
                                capture_output=True, text=True, timeout=1800)
        return result, None


def check(sdc, netlist, top, libraries, start):
    results = []

    def verdict(ok, name, detail):
        results.append(ok)
        print("%-5s %-28s %s" % ("PASS" if ok else "FAIL", name, detail))

    with open(sdc) as stream:
        text = stream.read()
    variables = sorted(set(re.findall(r"::env\(\w+\)|\$::\w+|SIGNOFF_MODE", text)))
    verdict(not variables, "no variable", ", ".join(variables) or "none read")

    result, problem = run_sta(sdc, netlist, top, libraries, start)
    if result is None:
        verdict(False, "OpenSTA run", problem)
        return results
    lines = (result.stdout + result.stderr).splitlines()

    if "==== read_sdc end" not in lines:
        verdict(False, "loads", "OpenSTA ended before the SDC was read (exit %d): %s"
                % (result.returncode, " | ".join(lines[-5:])))
        return results
    begin, end = lines.index("==== read_sdc begin"), lines.index("==== read_sdc end")
    loading = [line for line in lines[begin + 1:end] if re.match(r"^(Warning|Error)", line)]
    errors = [line for line in lines if line.startswith("==== read_sdc error")]
    verdict(not errors and not loading, "loads standalone",
            " | ".join(errors + loading[:5]) or "no error or warning")
    if errors:
        return results

    clocks = [re.match(r"==== hold (\S+) begin", line).group(1)
              for line in lines if re.match(r"==== hold \S+ begin", line)]
    if "==== done" not in lines or not clocks:
        verdict(False, "hold reports", "no hold report (exit %d)" % result.returncode)
        return results
    for clock in clocks:
        first = lines.index("==== hold %s begin" % clock)
        last = lines.index("==== hold %s end" % clock)
        report = lines[first + 1:last]
        edges = [EDGE.match(line) for line in report]
        edges = [(float(m.group(2)), m.group(3)) for m in edges if m]
        if any("No paths found" in line for line in report):
            verdict(False, "hold %s to %s" % (start, clock), "no path found")
        elif len(edges) != 2 or edges[1][1] != clock:
            verdict(False, "hold %s to %s" % (start, clock),
                    "report not understood: %d clock edge lines" % len(edges))
        else:
            launch, capture = edges[0][0], edges[1][0]
            verdict(abs(capture - launch) < 0.005, "hold %s to %s" % (start, clock),
                    "launch %s at %.2f, capture edge %s at %.2f" % (edges[0][1], launch, clock, capture))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--from", dest="start", default="scan_en")
    arguments = parser.parse_args()

    missing = [path for path in arguments.sdc + arguments.liberty + [arguments.netlist]
               if not os.path.isfile(path)]
    if missing:
        print("FAIL  inputs                       missing: %s" % " ".join(missing))
        print("0 passed, 1 failed")
        return 1

    results = []
    for sdc in arguments.sdc:
        print("== %s" % sdc)
        results += check(os.path.abspath(sdc), os.path.abspath(arguments.netlist), arguments.top,
                         [os.path.abspath(path) for path in arguments.liberty], arguments.start)
    passed = sum(results)
    failed = len(results) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
