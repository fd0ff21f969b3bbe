#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eqcheck.py
# Equivalence of a layout netlist against the RTL
# ----------------------------------------------------------------------
"""Usage: tools/eqcheck.py NETLIST

Run from the project root by tools.mk. Reads DESIGN, RTL_FILES,
RESULTS_DIR and NUM_THREADS from the environment, writes the reference
with gatesyn and proves NETLIST against it with eqcheck in
RESULTS_DIR/eqcheck. Exits with eqcheck's status; only 0 is a pass.
"""

import os
import re
import shutil
import subprocess
import sys

# ======================================================================
# Settings
# ======================================================================

CLOCKS = ["core_clk", "hclk", "scan_clk"]
SCAN_OUTPUT = "scan_out"

# Scan shifting and the scan clock are off: the scan flops then act as
# the plain registers of the RTL, and the scan outputs, tied low there,
# are left out of both designs.
CONSTANTS = {"scan_en": 0, "scan_mode": 0}

# Findings of the reference under which an x of the RTL may take any
# value in the netlist
LOOSE_FINDINGS = ("x", "undriven", "full_case", "parallel_case")
WALL_SECONDS = 3600


def platform_libraries():
    script = "source flow/settings/platform.tcl; puts [join $SLOW_LIB_FILES \\n]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.split()


def drop_port(source, target, port):
    text = open(source).read()
    header_end = text.index(");")
    header = text[:header_end]
    header = re.sub(r",\s*\b%s\b" % port, "", header)
    header = re.sub(r"\b%s\b\s*,\s*" % port, "", header)
    text = header + text[header_end:]
    text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % port, r"wire\1 %s;" % port, text, count=1)
    open(target, "w").write(text)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    netlist = sys.argv[1]
    design = os.environ["DESIGN"]
    results = os.path.realpath(os.environ["RESULTS_DIR"])
    threads = os.environ.get("NUM_THREADS", "8")
    rtl_files = os.environ["RTL_FILES"].split()

    # eqcheck runs in a real folder, with its inputs one folder below
    work = os.path.join(results, "eqcheck")
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)

    libraries = []
    for library in platform_libraries():
        target = os.path.join(inputs, os.path.basename(library).removesuffix(".gz"))
        if library.endswith(".gz"):
            subprocess.run("gzip -dc %s > %s" % (library, target), shell=True, check=True)
        else:
            shutil.copy(library, target)
        libraries.append(os.path.relpath(target, work))

    reference = os.path.join(inputs, "reference.v")
    command = ["gatesyn", "ref", "--top", design, "-o", reference,
               "--findings", os.path.join(inputs, "reference.findings"),
               "--remove-port", SCAN_OUTPUT, "--threads", threads]
    for library in libraries:
        command += ["--lib", os.path.join(work, library)]
    subprocess.run(command + [os.path.abspath(path) for path in rtl_files], check=True)

    findings = open(os.path.join(inputs, "reference.findings")).read().splitlines()
    loose = [line for line in findings if line.split(" ", 1)[0] in LOOSE_FINDINGS]
    for line in loose:
        print("Equivalence: the reference holds %s, so an x of the RTL may take any value" % line)

    drop_port(netlist, os.path.join(inputs, "netlist.v"), SCAN_OUTPUT)
    stages = os.path.join(results, "1_synth_stages")
    if os.path.isdir(stages):
        shutil.copytree(stages, os.path.join(inputs, "stages"))

    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        "verilog_design1_top: '%s'" % design,
        "verilog_design2_top: '%s'" % design,
        "liberty_files: [%s]" % ", ".join("'%s'" % library for library in libraries),
        "mode: replace",
        "golden_x: %s" % ("dont_care" if loose else "free"),
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in CLOCKS),
        "control_rule: off",
        "constants: {%s}" % ", ".join("%s: %d" % item for item in CONSTANTS.items()),
        "budget_wall_s: %d" % WALL_SECONDS,
        "threads: %s" % threads,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if os.path.isdir(stages):
        job.append("hints: ['in/stages']")
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")

    status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work).returncode
    print("Equivalence: %s (eqcheck exit %d)" % ("pass" if status == 0 else "fail", status))
    sys.exit(status)


if __name__ == "__main__":
    main()
